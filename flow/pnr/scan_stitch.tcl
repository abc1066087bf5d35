# =============================================================================
# scan_stitch.tcl : scan chains stitched by clock gate and location
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

load_stage 3_1_global_place

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(PNR_CHAINS)

# -----------------------------------------------------------------------------
# Flops and their clock nets
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}
set flops [lsort -integer -index 1 $flops]
set row_height [expr {round(0.27 * $dbu)}]
set per_chain  [expr {int(ceil(double([llength $flops]) / $chains))}]

# A band of height sqrt(3 W H / n) over n flops in W x H gives the shortest
# serpentine, since its wire is about W H / band across and n band / 3 along.
proc serpentine {members direction} {
  global row_height
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $row_height}]
  set band [expr {max($row_height, int(sqrt(3.0 * $width * $height / [llength $members])))}]

  set keyed {}
  foreach member $members {
    set row [expr {[lindex $member 2] / $band}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set x [lindex $member 1]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $member]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Wire (um) and clock net changes along a set of chain orders
proc chain_figures {orders} {
  global dbu
  set wire 0.0
  set changes 0
  foreach order $orders {
    set last {}
    foreach member $order {
      if {[llength $last]} {
        set wire [expr {$wire + (abs([lindex $member 1] - [lindex $last 1]) + abs([lindex $member 2] - [lindex $last 2])) / double($dbu)}]
        if {[lindex $member 3] ne [lindex $last 3]} {
          incr changes
        }
      }
      set last $member
    }
  }
  return [list $wire $changes]
}

# -----------------------------------------------------------------------------
# Order by location alone
# -----------------------------------------------------------------------------

# The flops are split into equal chains from west to east, and each chain
# runs north through the west half of its share and back south through the
# east half. This order is only measured, as the reference for the one below.
set location_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $share] / 2}]
  set north [serpentine [lrange $share 0 [expr {$half - 1}]] north]
  set south [serpentine [lrange $share $half end] south]
  lappend location_orders [concat $north $south]
}

# -----------------------------------------------------------------------------
# Order by clock gate
# -----------------------------------------------------------------------------

# Consecutive flops on different gated branches see up to 60 ps of skew on a
# scan path with no logic, and hold repair then put a buffer on nearly every
# SI pin. The flops are therefore grouped by the net on their CLK pin, and
# each group is kept together in a serpentine of its own.
set members_of [dict create]
foreach flop $flops {
  dict lappend members_of [lindex $flop 3] $flop
}
set groups {}
dict for {clock members} $members_of {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set count [llength $members]
  lappend groups [list $clock $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
set groups [lsort -integer -index 2 $groups]

# The groups take the path that the flops take above, by their centres and
# flop counts: shares from west to east, north through the west half of a
# share and south through its east half.
set shares {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend shares {}
}
set counted 0
foreach group $groups {
  set middle [expr {$counted + [lindex $group 1] / 2.0}]
  set chain [expr {min($chains - 1, int($middle / $per_chain))}]
  lset shares $chain [concat [lindex $shares $chain] [list $group]]
  incr counted [lindex $group 1]
}

# Each group runs north or south, whichever starts nearer to where the last
# group ended.
proc append_group {members} {
  global gate_order
  set north [serpentine $members north]
  set south [serpentine $members south]
  if {[llength $gate_order]} {
    set last [lindex $gate_order end]
    set to_north [expr {abs([lindex $north 0 1] - [lindex $last 1]) + abs([lindex $north 0 2] - [lindex $last 2])}]
    set to_south [expr {abs([lindex $south 0 1] - [lindex $last 1]) + abs([lindex $south 0 2] - [lindex $last 2])}]
    if {$to_south < $to_north} {
      set north $south
    }
  }
  lappend gate_order {*}$north
}

set gate_order {}
foreach share $shares {
  set total [tcl::mathop::+ 0 {*}[lmap group $share { lindex $group 1 }]]
  set west {}
  set east {}
  set counted 0
  foreach group $share {
    if {$counted + [lindex $group 1] / 2.0 < $total / 2.0} {
      lappend west $group
    } else {
      lappend east $group
    }
    incr counted [lindex $group 1]
  }
  foreach group [lsort -integer -index 3 $west] {
    append_group [dict get $members_of [lindex $group 0]]
  }
  foreach group [lsort -integer -decreasing -index 3 $east] {
    append_group [dict get $members_of [lindex $group 0]]
  }
}

# A chain never ends on the first stage of a synchronizer, since its output
# would reach scan_out through a crossing. Such a flop trades places with
# the one before it.
proc keep_clear_end {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $::env(PNR_SYNC_FIRST) [[lindex $order $last 0] getName]]} {
    set previous [lindex $order [expr {$last - 1}]]
    lset order [expr {$last - 1}] [lindex $order $last]
    lset order $last $previous
    incr last -1
  }
  return $order
}

# Equal chains cut from the one order, so a group can span two chains
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend orders [keep_clear_end [lrange $gate_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $output connect $net
  }
  return $net
}

# Removes a net that drives nothing, with its drivers and, in turn, their
# own unloaded inputs.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

set chain_file [open $out/reports/scan_chains.txt w]
set report     [open $out/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_out [$block findBTerm "scan_out\[$chain\]"]

  # Where the port feeds a block's own chain, the block goes first and this
  # level's flops follow its scan_out, so that the block's scan_in stays on
  # the port as in the RTL and only scan_out moves.
  set block_first 0
  foreach iterm [$previous getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set block_first 1
    }
  }
  # The block's scan_out net keeps the port's name after the port leaves it,
  # and the written netlist then joined it to the port again, so that the
  # chain split there. The net is renamed for its block.
  if {$block_first} {
    set previous [$port_out getNet]
    $port_out disconnect
    $previous rename "scan_through_$chain"
  }

  set length 0
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_file "$chain $length [$inst getName]"
    incr length
  }

  # Without a block, scan_out comes from a tie cell in the netlist. The port
  # moves to the last flop, and the tie and its buffers go with their net.
  if {$block_first} {
    $port_out connect $previous
  } else {
    set tie_net [$port_out getNet]
    $port_out disconnect
    $port_out connect $previous
    remove_unloaded $tie_net
  }

  # Every SDFH stage passes QN on, so a chain of odd length delivers its
  # input inverted.
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  lassign [chain_figures [list $order]] wire changes
  puts $report [format "chain %d  length %5d  %-8s  wire %8.1f um  gate changes %4d  first %s  last %s" \
    $chain $length $polarity $wire $changes [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

lassign [chain_figures $location_orders] wire changes
puts $report [format "by location alone        wire %8.1f um  gate changes %4d" $wire $changes]
lassign [chain_figures $orders] wire changes
puts $report [format "by clock gate, stitched  wire %8.1f um  gate changes %4d" $wire $changes]
puts $report [format "clock nets               %d over %d flops" [llength $groups] [llength $flops]]
close $chain_file
close $report

set report [open $out/reports/scan_chains.rpt]
puts [read $report]
close $report

save_stage 3_2_scan_stitch
