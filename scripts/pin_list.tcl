# =============================================================================
# pin_list.tcl : die and pin boxes of a layout
# =============================================================================

set odb    $::env(PINS_ODB)
set output $::env(PINS_OUT)

if {![file exists $odb]} {
  puts "FAIL: $odb does not exist"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [join [list pin [$bterm getName] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
    }
  }
}
if {![llength $lines]} {
  puts "FAIL: $odb has no signal pins"
  exit 1
}

set file [open $output w]
puts $file [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] "\t"]
puts $file [join [lsort -dictionary $lines] "\n"]
close $file
puts "[llength $lines] pin boxes written to $output"
