# =============================================================================
# idle_power.tcl : standard-cell power of one bench window at TT
# =============================================================================

set window  $::env(POWER_WINDOW)
set out     $::env(POWER_OUT)
set label   "idle_power $window"

proc fail {message} {
  global label
  puts "FAIL: $message"
  puts "$label: FAIL"
  exit 1
}

proc guard {body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "session stopped: $message"
  }
}

foreach name {POWER_TOP_NETLIST POWER_TOP_SPEF POWER_LANE_NETLIST POWER_LANE_SPEF POWER_ACTIVITY} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212

guard {
  foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    read_liberty $libdir/$macro.lib
  }
  read_verilog $::env(POWER_LANE_NETLIST)
  read_verilog $::env(POWER_TOP_NETLIST)
  link_design rxdec_top

  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(POWER_LANE_SPEF)
  }
  read_spef $::env(POWER_TOP_SPEF)
  read_sdc constraints/rxdec_top_func.sdc

  # The constraints' set_load is taken up only once the port nets are
  # annotated again.
  read_spef $::env(POWER_TOP_SPEF)
}

# -----------------------------------------------------------------------------
# Activity from the bench
# -----------------------------------------------------------------------------

# Brackets in an instance name are escaped, because get_pins reads them as
# a pattern, while a bus pin or port keeps its index as it is.
proc exact {name} {
  set instance [file dirname $name]
  return "[string map {[ \\[ ] \\]} $instance]/[file tail $name]"
}

# Rates in the activity file are toggles per second.
set annotated 0
set missing   {}
guard {
  set unit [sta::time_ui_sta 1.0]
  set file [open $::env(POWER_ACTIVITY)]
  while {[gets $file line] >= 0} {
    lassign $line kind name rate duty
    if {$kind eq "port"} {
      set objects [get_ports -quiet $name]
    } else {
      set objects [get_pins -quiet [exact $name]]
    }
    if {[llength $objects] != 1} {
      lappend missing $name
      continue
    }
    if {$kind eq "port"} {
      set_power_activity -input_ports $objects -density [expr {$rate * $unit}] -duty $duty
    } else {
      set_power_activity -pins $objects -density [expr {$rate * $unit}] -duty $duty
    }
    incr annotated
  }
  close $file
}
if {[llength $missing] > 0} {
  fail "[llength $missing] names of the activity file are not in the netlist, first [lrange $missing 0 2]"
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

guard {
  report_power -digits 6 > $out/power_$window.rpt
}

# Groups of report_power, each with internal, switching, leakage and total
set groups {}
set file [open $out/power_$window.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    fail "report_power gave no $group line ($out/power_$window.rpt)"
  }
}

set standard_cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "%s: %d activities, standard cells %.3f mW, SRAM %.3f mW, clock %.3f mW" \
  $label $annotated [expr {$standard_cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}] \
  [expr {[dict get $groups Clock] * 1e3}]]
puts [format "POWER %s %.6e" $window $standard_cells]
exit 0
