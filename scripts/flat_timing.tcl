# =============================================================================
# flat_timing.tcl : one corner and mode of the flat top
# =============================================================================

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
set trial        $::env(FLAT_TRIAL)
set out          $::env(FLAT_OUT)
set label        "flat_timing $corner $mode"

proc fail {message} {
  global label
  puts "FAIL: $message"
  puts "$label: FAIL"
  exit 1
}

# Any Tcl error ends the session as a failure, never as a pass.
proc guard {body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "session stopped: $message"
  }
}

foreach path [list $top_netlist $top_spef $lane_netlist $lane_spef constraints/rxdec_top_$mode.sdc] {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
}
if {$corner ni {SS FF TT}} {
  fail "unknown corner $corner"
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212

guard {
  foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The SRAM views have one corner, which serves all three.
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    read_liberty $libdir/$macro.lib
  }

  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design rxdec_top
}

guard {
  set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
  if {[llength $lanes] != 4} {
    error "the top holds [llength $lanes] lane instances, not 4"
  }
  foreach lane $lanes {
    if {[get_property $lane ref_name] ne "rxdec_lane" || [get_property $lane is_hierarchical] != 1} {
      error "[get_full_name $lane] is not linked to the lane's netlist"
    }
  }
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

guard {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
  read_spef $top_spef

  if {!$trial} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/rxdec_top_$mode.sdc
  if {!$trial} {
    set_propagated_clock [all_clocks]
  }

  # OpenSTA passes no rising edge through an ICG whose enable is held at 1,
  # which in shift mode leaves the lanes and the control registers without
  # a clock. test_mode is set free again, so a superset of the shift paths
  # is timed.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }

  # The staging SRAM has one view only, so it gets the 10% derate of the
  # lane's own constraints, which the top's constraints do not name.
  set staging [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -early 0.90 $staging
  set_timing_derate -cell_delay -late  1.10 $staging

  # set_load in the constraints is timed wrongly until the port nets are
  # annotated again, so the top's SPEF is read a second time.
  read_spef $top_spef
}

# -----------------------------------------------------------------------------
# Annotation and clocking
# -----------------------------------------------------------------------------

# A driver without loads times nothing, so only drivers with loads count.
# Brackets in an instance name are escaped for get_pins, and a bus index is
# kept as it is.
set failures {}
guard {
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set unannotated {}
  set partial 0
  set section ""
  foreach line [split [read [set file [open $out/annotation.rpt]]] "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind]} {
      set section [expr {$kind eq "" ? "none" : "partial"}]
      if {$section eq "partial"} {
        set partial $count
      }
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set pin "[string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]"
      if {[get_pins -quiet $pin] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        set others 1
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        set others 0
      } else {
        error "annotation report names $name, which is no pin or port"
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
        lappend unannotated $name
      }
    }
  }
  close $file
}

if {[llength $unannotated] > 0 || $partial > 0} {
  set message "[llength $unannotated] drivers with loads are not annotated and $partial are partly annotated ($out/annotation.rpt)"
  if {$trial} {
    puts "TRIAL: $message"
  } else {
    lappend failures $message
  }
}

# Registers without a clock and endpoints without a check would be missed
# by the slack figures below.
guard {
  check_setup -verbose -no_clock -unconstrained_endpoints > $out/check_setup.rpt
  set warnings [regexp -all -line {^Warning} [read [set file [open $out/check_setup.rpt]]]]
  close $file
}
if {$warnings > 0} {
  lappend failures "unclocked registers or unconstrained endpoints ($out/check_setup.rpt)"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

guard {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/setup_endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/hold_endpoints.rpt
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
}

foreach {check slack report} [list setup $setup setup_endpoints.rpt hold $hold hold_endpoints.rpt] {
  if {abs($slack) > 1e6} {
    lappend failures "no $check path was timed"
    continue
  }
  set worst ""
  regexp -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+ \((?:MET|VIOLATED)\)} [read [set file [open $out/$report]]] -> worst
  close $file
  puts [format "%s: %-5s worst slack %9.1f ps  at %s" $label $check $slack $worst]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps ($out/${check}_paths.rpt)" $check $slack]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures] > 0} {
  puts "$label: FAIL"
  exit 1
}
if {$trial} {
  puts "$label: TRIAL, no verdict"
  exit 2
}
puts "$label: PASS"
exit 0
