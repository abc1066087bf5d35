# =============================================================================
# cts.tcl : clock tree, timing repair and legalization
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl
source $::env(PNR_DIR)/tree.tcl

load_stage 3_place

set block   [ord::get_db_block]
set reports $out/reports

# -----------------------------------------------------------------------------
# Clock sinks kept off the tree
# -----------------------------------------------------------------------------

set detached [detach_memory_clocks]
puts "clock pins taken off the tree: [llength $detached]"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# BUFx12 in LVT throughout, with clock wires estimated at M5 values. LVT
# keeps the tree out of the SLVT share.
set clock_buffer BUFx12_ASAP7_75t_L

repair_clock_inverters

# The tree takes no non-default rule, since repair_timing after it stopped
# with ODB-0445 on the rule's wires.
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# -----------------------------------------------------------------------------
# Clock port repeater
# -----------------------------------------------------------------------------

# The builder hangs the roots of the register branch and of the gated
# branches on the clk port's own net, so the branches parted at the port. The
# lane alone then timed their first wires from the SDC's driving cell: in
# the fifth run 37.6 ps to the register branch and 49.8 ps to the gated one
# at SS, a difference that the reconvergence credit cannot take back, since
# the port is the last common point. The top drives the pin with a BUFx12
# through a short wire, and flat timing read the lane path from
# u_aes.g_sbox[8].u_sbox.in_byte[1]_reg to u_ctl.enc_j0[1][87]_reg 9.3 ps
# worse than the lane alone (-3.6 against +5.7 ps). One buffer at the pin
# now drives every root, so that the branches part inside the lane and the
# driver outside counts on the common path only.
set clock_port_net [[$block findBTerm clk] getNet]
set root_loads [lmap iterm [$clock_port_net getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set micron [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {[$port_box yMax] / double($micron) + 1.0}]
insert_buffer -buffer_cell $clock_buffer -load_pins $root_loads -location [list $port_x $port_y] \
  -buffer_name clk_port_repeater -net_name clk_port_tree
set repeater [[lindex [$clock_port_net getITerms] 0] getInst]
[[$repeater findITerm Y] getNet] setSigType CLOCK
puts "clock port repeater [$repeater getName] at ([format %.2f $port_x], [format %.2f $port_y]) um for [llength $root_loads] roots"

# -----------------------------------------------------------------------------
# Leaf drivers at their registers
# -----------------------------------------------------------------------------

# The builder puts the leaf buffers of a gated net's tree at the taps of a
# regular grid over the net's whole extent. Where a gate's registers gather
# in a few places, a leaf buffer drove its 4 to 12 registers over up to 52 um
# of wire, and in the fourth run those registers' clock pins read 61.8 ps of
# slew at TT against 60. Such a buffer is moved to the centre of its
# registers: the long wire then carries only the buffer's input, driven by the
# stronger buffer above it. Legalization follows in the repair below.
proc move_leaf_drivers {limit_um} {
  global block
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sum_x 0
    set sum_y 0
    set count 0
    set registers_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        set driver_x $x
        set driver_y $y
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match SDFH* $master] && ![string match DFF* $master]} {
        set registers_only 0
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$driver eq "" || $count == 0 || !$registers_only} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $limit} continue
    set box [$driver getBBox]
    $driver setLocation [expr {$centre_x - ([$box xMax] - [$box xMin]) / 2}] \
                        [expr {$centre_y - ([$box yMax] - [$box yMin]) / 2}]
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "leaf drivers moved to their registers: $moved"
  return $moved
}

move_leaf_drivers 15

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

foreach item $detached {
  lassign $item iterm root_net
  set leaf [nearest_leaf $iterm $root_net]
  $iterm connect $leaf
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

save_stage 4_1_tree

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

constrain_built_tree

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

repair_after_tree {-repair_tns 100}

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

write_tree_reports
