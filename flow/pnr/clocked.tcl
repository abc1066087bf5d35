# =============================================================================
# clocked.tcl : loading a checkpoint that has its clock tree
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

# -----------------------------------------------------------------------------
# Flow-only exceptions
# -----------------------------------------------------------------------------

# scan_en switches only in shift, where the clock period is 10 ns, and is held
# at 0 in func. The flow SDC leaves it free at the func period, and with a
# built tree the clock gates see their clock about 90 ps ahead of the
# registers, so SE setup at the gates fails by some 250 ps on paths that no
# sign-off mode has. Setup from scan_en gets a second cycle here, and its
# hold check stays on the launch edge. test_mode is held at one value in
# every mode, and at the top it reaches the lanes' clock gates, which are
# clocked near the root, so it is treated the same way. Neither reaches a
# ctl_clk register in a sign-off mode, since ctl_clk is replaced by clk in
# shift and both are 0 in func, so those paths are left out of the flow.
proc relax_test_inputs {} {
  foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {![llength $port]} continue
    set_multicycle_path -setup 2 -from $port
    set_multicycle_path -hold  1 -from $port
    set control [get_clocks -quiet ctl_clk]
    if {[llength $control]} {
      set_false_path -from $port -to $control
    }
  }
}

# -----------------------------------------------------------------------------
# Checkpoints after the tree
# -----------------------------------------------------------------------------

# The SDC is read with the tree marked as built, so the port budgets count
# from the mean arrival at the registers, as in sign-off.
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  set_propagated_clock [all_clocks]
  relax_test_inputs
}

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------

# Smallest, mean and largest insertion delay (ps) of the clock's registers at
# one corner, measured as sign-off does, midway between early and late.
proc clock_spread {clock corner} {
  set times {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $registers $clock]} {
    return {0 0 0}
  }
  dict for {pin corners} [dict get $registers $clock] {
    if {[dict exists $corners $corner]} {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Worst slew (ps) at the registers' clock pins over the loaded corners
proc clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc write_timing_figures {path} {
  set block [ord::get_db_block]
  set clocks [lmap clock [all_clocks] { get_property $clock name }]
  set figures [open $path w]
  foreach corner {slow fast} {
    puts $figures [format "%-32s %10.1f ps" "setup WNS, $corner" [worst_slack -corner $corner -max]]
    puts $figures [format "%-32s %10.1f ns" "setup TNS, $corner" [expr {[total_negative_slack -corner $corner -max] / 1000.0}]]
    puts $figures [format "%-32s %10.1f ps" "hold WNS, $corner" [worst_slack -corner $corner -min]]
    puts $figures [format "%-32s %10.1f ns" "hold TNS, $corner" [expr {[total_negative_slack -corner $corner -min] / 1000.0}]]
    foreach clock $clocks {
      lassign [clock_spread $clock $corner] low mean high
      puts $figures [format "%-32s %10.1f ps" "$clock insertion min, $corner" $low]
      puts $figures [format "%-32s %10.1f ps" "$clock insertion mean, $corner" $mean]
      puts $figures [format "%-32s %10.1f ps" "$clock insertion max, $corner" $high]
    }
  }
  puts $figures [format "%-32s %10.1f ps" "clock pin slew, worst" [clock_pin_slew]]
  set clock_cells 0
  set hold_cells 0
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
    incr cells
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      incr clock_cells
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts $figures [format "%-32s %10d" "cells" $cells]
  puts $figures [format "%-32s %10d" "clock buffers" $clock_cells]
  puts $figures [format "%-32s %10d" "hold buffers" $hold_cells]
  puts $figures [format "%-32s %10.1f %%" "SLVT cells" [expr {100.0 * $slvt / $cells}]]
  close $figures
  set figures [open $path]
  puts [read $figures]
  close $figures
}

# -----------------------------------------------------------------------------
# Parasitics and connections in the ECO stages
# -----------------------------------------------------------------------------

# The SPEF is read again after each batch of edits, because a resized or
# swapped cell drops the parasitics of its nets, and the timer then read
# them without wire. That flattered setup by some 20 ps in a trial, where
# the repaired block met timing in the session and missed by 15 ps once
# routed and extracted. Only nets that the edits created stay without wire.
proc read_parasitics {} {
  global spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
