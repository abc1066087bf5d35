# =============================================================================
# tree.tcl : clock tree steps shared by the lane and the top
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives SRAM clock pins a macro tree of their own, which
# clocked them 150 ps ahead of their flops. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
proc detach_memory_clocks {} {
  global block
  set detached {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "clock pins taken off the tree: [llength $detached]"
  return $detached
}

# Each SRAM clock pin joins the leaf net, below its own root, whose buffer
# lies nearest, so that it sees about the same insertion as the flops around
# it. Clock gates are not crossed, so the pin keeps its gating. Any buffer is
# followed, since the port's own repeater stands ahead of the tree's root.
proc register_leaves {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {iterm root_net} {
  set box [[$iterm getInst] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set pin_x $x
    set pin_y $y
  }
  set best $root_net
  set best_distance 1e30
  foreach net [register_leaves $root_net] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      if {!$found} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the SDC
# is read again now that the tree gives real arrivals.
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
  relax_test_inputs

  estimate_parasitics -placement

  foreach corner {slow fast} {
    puts [format "after the tree, %s: setup %.1f ps (TNS %.1f ns), hold %.1f ps (TNS %.1f ns)" $corner \
      [worst_slack -corner $corner -max] [expr {[total_negative_slack -corner $corner -max] / 1000.0}] \
      [worst_slack -corner $corner -min] [expr {[total_negative_slack -corner $corner -min] / 1000.0}]]
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc write_tree_reports {} {
  global reports
  estimate_parasitics -placement

  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/cts_setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/cts_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
  report_clock_skew -setup -digits 1 > $reports/cts_skew.rpt
  report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt

  write_timing_figures $reports/cts_figures.rpt
}

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

# Sign-off times one corner at a time on extracted wires, and the top's flat
# timing reads the block's internal hold 4 to 6 ps worse than the block
# alone, so hold is repaired with a margin on top of both.
proc repair_after_tree {setup_options} {
  set setup_margin $::env(PNR_SETUP_MARGIN)
  set hold_margin  $::env(PNR_HOLD_MARGIN)

  repair_design -slew_margin 10 -cap_margin 10

  for {set round 0} {$round < 3} {incr round} {
    set before [worst_slack -max]
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    set after [worst_slack -max]
    puts [format "setup round %d: worst slack %.1f to %.1f ps" $round $before $after]
    if {$after >= $setup_margin || $after - $before < 1.0} {
      break
    }
  }

  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
  repair_timing -setup -setup_margin $setup_margin {*}$setup_options
}
