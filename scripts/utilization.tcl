# =============================================================================
# utilization.tcl : lane core utilization on the final layout
# =============================================================================

set odb    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rxdec_lane/6_final.odb"}]
set target 53.0
set margin 2.0

proc fail {message} {
  puts "FAIL: $message"
  puts "utilization: FAIL"
  exit 1
}

if {![file exists $odb]} {
  fail "$odb does not exist"
}
if {[catch {read_db $odb} message]} {
  fail "$odb could not be read: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rxdec_lane"} {
  fail "$odb holds no rxdec_lane block"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# Every placed standard cell counts, well taps included, apart from filler and
# decap cells, which only occupy space that the layout left free.
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set sram_area  0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$unplaced > 0} {
  fail "$unplaced instances of $odb are not placed"
}
if {$cell_area == 0.0 || $sram_area == 0.0 || $core_area == 0.0} {
  fail "$odb lacks standard cells, SRAM or a core area"
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]

puts "utilization: [$block getName] from $odb"
puts [format "  %-16s %10.1f um2" "standard cells" $cell_area]
puts [format "  %-16s %10.1f um2" "well taps"      $tap_area]
puts [format "  %-16s %10.1f um2" "SRAM"           $sram_area]
puts [format "  %-16s %10.1f um2  (not counted)" "filler, decap" $fill_area]
puts [format "  %-16s %10.1f um2" "core"           $core_area]
puts [format "  %-16s %10.2f %%   (target %.0f within %.0f points)" "utilization" $utilization $target $margin]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {abs($utilization - $target) > $margin} {
  fail [format "utilization %.2f%% is outside %.0f%% within %.0f points" $utilization $target $margin]
}
puts [format "utilization: PASS (%.2f%%)" $utilization]
exit 0
