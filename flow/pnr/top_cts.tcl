# =============================================================================
# top_cts.tcl : top clock tree, branch balance and repair
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl
source $::env(PNR_DIR)/tree.tcl

load_stage 3_place

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $out/reports

# -----------------------------------------------------------------------------
# Clock sinks kept off the tree
# -----------------------------------------------------------------------------

set detached [detach_memory_clocks]
puts "clock pins taken off the tree: [llength $detached]"

# Two kinds of clock gate head a long branch of their own: a hardened
# block's gate, which drives only the block's clock pin, and the control
# clock divider, which drives further gates. Left on the tree, the builder
# put them at its leaves like any gate, so that the lanes and the control
# domain were clocked 150 to 250 ps after the top's registers, and its delay
# buffers for balance made that worse. Their clock pins are taken off here
# and joined after the tree where the branch below them lands on the mean
# arrival of the top's registers.
proc heads_branch {inst} {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach iterm [$gated getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      return 1
    }
  }
  return 0
}

set root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![heads_branch $inst]} continue
  set clock_pin [$inst findITerm CLK]
  lappend root_gates [list $clock_pin [$clock_pin getNet]]
}
foreach item $root_gates {
  [lindex $item 0] disconnect
}
puts "branch gates taken off the tree: [llength $root_gates]"

# The placer put the lanes' gates near their enable logic, up to 100 um from
# the lane, and the gate's wire to the lane's clock pin then cost 150 ps. Each
# such gate moves to the channel just below its block's clock pin.
foreach item $root_gates {
  set gate [[lindex $item 0] getInst]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set row_height [expr {round(0.27 * $dbu)}]
    $gate setLocation $pin_x [expr {$pin_y - 2 * $row_height}]
    $gate setPlacementStatus PLACED
  }
}

# Each gate gets a buffer of its own beside it, so that the long net it is
# hung on later does not set the slew at its clock pin.
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_drivers {}
foreach item $root_gates {
  set clock_pin [lindex $item 0]
  set gate [$clock_pin getInst]
  set driver [odb::dbInst_create $block $driver_master [$gate getName]_driver]
  set driven [odb::dbNet_create $block [$gate getName]_driver_clk]
  $driven setSigType CLOCK
  set box [$gate getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $driven
  $clock_pin connect $driven
  lappend gate_drivers [$driver findITerm A]
}

# A lane's clock pin loads its gate with 19.6 fF, and the ICGx2 gave it a slew
# of 200 ps at SS. A buffer beside the pin drives it instead.
foreach item $root_gates {
  set gate [[lindex $item 0] getInst]
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set load [odb::dbInst_create $block $driver_master [$gate getName]_load]
    set loaded [odb::dbNet_create $block [$gate getName]_load_clk]
    $loaded setSigType CLOCK
    set box [$gate getBBox]
    $load setLocation [$box xMin] [expr {[$box yMax]}]
    $load setPlacementStatus PLACED
    $iterm disconnect
    [$load findITerm A] connect $gated
    [$load findITerm Y] connect $loaded
    $iterm connect $loaded
  }
}
detailed_placement

# The block clock pin below a gate, through buffers
proc block_clock_pin {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return [$inst getName]/[[$iterm getMTerm] getName]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# BUFx12 in LVT throughout, with clock wires estimated at M5 values. LVT
# keeps the tree out of the SLVT share.
set clock_buffer BUFx12_ASAP7_75t_L

repair_clock_inverters

# The tree takes no non-default rule, since repair_timing after it stopped
# with ODB-0445 on the rule's wires.
# Clusters of at most 10 sinks within 30 um, since the default clusters of
# small gated groups spread over 140 um and set 200 ps of slew at SS.
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_levels 0 \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load \
  -no_insertion_delay

drop_block_clock_model

# -----------------------------------------------------------------------------
# Wide leaves
# -----------------------------------------------------------------------------

# Gated groups whose registers lie far apart, such as the commit registers
# between the merge and the replay unit, still end on leaves over 100 um
# wide, which the builder's long-wire repair strung on a chain of buffers,
# and some leaf buffers stand far from their sinks. The long-wire buffers
# are taken out, and the sinks of each leaf that spans more than 50 um with
# its driver are cut in halves across the longer side until every part fits
# in 30 um. Each part gets a buffer at its centre, and a net whose parts
# then spread over more than 80 um is split once more. The extra stages are
# balanced with the rest of their group below.
proc split_box {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set low_x  [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y  [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  return [list $low_x $high_x $low_y $high_y]
}

proc split_points {points size} {
  lassign [split_box $points] low_x high_x low_y high_y
  if {$high_x - $low_x + $high_y - $low_y <= $size || [llength $points] < 2} {
    return [list $points]
  }
  if {$high_x - $low_x >= $high_y - $low_y} {
    set index 1
    set middle [expr {($low_x + $high_x) / 2}]
  } else {
    set index 2
    set middle [expr {($low_y + $high_y) / 2}]
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $index] <= $middle} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  return [concat [split_points $low $size] [split_points $high $size]]
}

proc register_clock_nets {} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master] && ![string match ICG* $master]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc split_wide_nets {nets wide part tag fewest} {
  global block dbu clock_buffer
  set master [[ord::get_db] findMaster $clock_buffer]
  set split {}
  set added 0
  foreach net [lsort -unique $nets] {
    set points {}
    set skip 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set skip 1
      }
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$skip || [llength $points] < $fewest} continue
    set spread $points
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend spread [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    lassign [split_box $spread] low_x high_x low_y high_y
    if {$high_x - $low_x + $high_y - $low_y <= $wide * $dbu} continue
    set driver_x ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set parts [split_points $points [expr {$part * $dbu}]]
    set index 0
    foreach part_points $parts {
      set name [$net getName]_$tag$index
      set buffer [odb::dbInst_create $block $master $name]
      set driven [odb::dbNet_create $block ${name}_clk]
      $driven setSigType CLOCK
      lassign [split_box $part_points] low_x high_x low_y high_y
      set buffer_x [expr {($low_x + $high_x) / 2}]
      set buffer_y [expr {($low_y + $high_y) / 2}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      foreach point $part_points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $driven
      }

      # A part over 60 um from the driver is fed through a buffer every
      # 100 um on the way. In run 10 a group buffer stood 218 um from its
      # driver, and the 377 um route to it took 210 ps at FF. Halfway
      # buffers alone left the shorter revision's commit_pn registers in
      # the south channel at 121 ps of slew behind a part buffer that
      # drove 120 um of wire.
      set source $net
      if {$driver_x ne ""} {
        set distance [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}]
        if {$distance > 60 * $dbu} {
          set feeds [expr {max(1, int($distance / (100.0 * $dbu)))}]
          for {set step 1} {$step <= $feeds} {incr step} {
            set fraction [expr {double($step) / ($feeds + 1)}]
            set feed [odb::dbInst_create $block $master ${name}_feed$step]
            set feed_net [odb::dbNet_create $block ${name}_feed${step}_clk]
            $feed_net setSigType CLOCK
            $feed setLocation [expr {int($driver_x + $fraction * ($buffer_x - $driver_x))}] \
              [expr {int($driver_y + $fraction * ($buffer_y - $driver_y))}]
            $feed setPlacementStatus PLACED
            [$feed findITerm A] connect $source
            [$feed findITerm Y] connect $feed_net
            set source $feed_net
            incr added
          }
        }
      }
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $driven
      incr index
    }
    lappend split $net
    incr added $index
  }
  puts [format "nets over %d um split in parts of %d um: %d, buffers added: %d" $wide $part [llength $split] $added]
  return $split
}

# The long-wire repair's buffers on leaves go first, so that their registers
# are split with the rest of the leaf.
set leaf_nets [register_clock_nets]
set dissolved 0
foreach net [lsort -unique $leaf_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match wire* [$driver getName]]} continue
  set source [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr dissolved
}
puts "long-wire buffers on leaves removed: $dissolved"

# The tree builder moved the control clock divider's gate from beside its
# enable register to the middle of its loads, 250 um away, and left the
# gate's driver behind: the wire between them was then split as a wide leaf,
# and its part buffer set 218 ps at FF and 433 ps of slew at the gate in the
# eighth run. Each branch gate's driver is put back beside its gate.
foreach item $root_gates driver_input $gate_drivers {
  set box [[[lindex $item 0] getInst] getBBox]
  set driver [$driver_input getInst]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
}

set parents [split_wide_nets [register_clock_nets] 50 30 part 1]
split_wide_nets $parents 80 60 group 2

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# The memories' clock pins load a leaf heavily, and hung on it directly the
# number and window memories saw 160 to 200 ps of slew at SS. Each pin gets
# a buffer of its own beside it, fed from the net ahead of the leaf's
# buffer, so that it keeps the leaf's depth.
set sram_buffer [[ord::get_db] findMaster $clock_buffer]
foreach item $detached {
  lassign $item iterm root_net
  set leaf [nearest_leaf $iterm $root_net]
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set leaf [[[$pin getInst] findITerm A] getNet]
    }
  }
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $sram_buffer [$inst getName]_clock]
  set driven [odb::dbNet_create $block [$inst getName]_clock_clk]
  $driven setSigType CLOCK
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $driven
  $iterm connect $driven
  puts "[$inst getName]/[[$iterm getMTerm] getName] on [$leaf getName] through [$buffer getName]"
}

# -----------------------------------------------------------------------------
# Branch gates
# -----------------------------------------------------------------------------

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Register clock pins below a gate, through buffers and, with
# through_gates, further gates, by their leaf net
proc gate_leaves {gate {through_gates 0}} {
  set leaves [dict create]
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$sink findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$sink findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        dict lappend leaves [$net getName] $iterm
      }
    }
  }
  return $leaves
}

# Mean arrival (ps) at the registers below a gate, through buffers and
# further gates.
proc branch_mean {inst {with_count 0}} {
  set total 0.0
  set count 0
  dict for {net_name pins} [gate_leaves $inst 1] {
    foreach pin $pins {
      set total [expr {$total + [arrival [[$pin getInst] getName]/CLK]}]
      incr count
    }
  }
  set mean [expr {$count ? $total / $count : 0.0}]
  if {$with_count} {
    return [list $mean $count]
  }
  return $mean
}

# -----------------------------------------------------------------------------
# Gated groups
# -----------------------------------------------------------------------------

# The builder balanced the free registers against the gated groups with a
# chain of delay buffers at the root of the register tree, which left the
# free registers 250 ps after most gated ones. The tree is built without
# that balance, and each gated group or free leaf is brought to the median
# arrival of its clock's registers: an early one is padded with buffers, and
# a late gate is moved up the tree.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The gate or port at the head of a clock pin's branch
proc branch_head {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return port
    }
    set net [[$driver findITerm A] getNet]
  }
  return port
}

proc pad_ahead {iterm count prefix} {
  global block pad_master
  set box [[$iterm getInst] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $pad_master ${prefix}_pad$index]
    set padded [odb::dbNet_create $block ${prefix}_pad${index}_clk]
    $padded setSigType CLOCK
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $padded
    $iterm connect $padded
  }
}

# Buffered nets below a root net, without crossing a gate, with the arrival
# at each driver output
proc tree_nets {root_net} {
  set nets {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      lappend nets [list $next [arrival [$inst getName]/Y] $inst]
      lappend queue $next
    }
  }
  return $nets
}

# Moves the given register clock pins of one net behind a chain of buffers,
# which stands at their centre, since the pins can span a whole leaf.
proc pad_sinks {net pins count prefix} {
  global block pad_master
  set source $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $pad_master ${prefix}_split$index]
    set padded [odb::dbNet_create $block ${prefix}_split${index}_clk]
    $padded setSigType CLOCK
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $padded
    set source $padded
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $source
  }
}

# Pads the given register clock pins of a leaf: ahead of the leaf's buffer
# where it drives only them, else behind a chain of their own.
proc pad_leaf {net_name pins count suffix} {
  global block
  set net [$block findNet $net_name]
  set driver ""
  set others 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[lsearch -exact $pins $pin] < 0} {
      incr others
    }
  }
  if {$driver ne "" && !$others && [string match BUF* [[$driver getMaster] getName]]} {
    pad_ahead [$driver findITerm A] $count [$driver getName]$suffix
  } else {
    pad_sinks $net $pins $count ${net_name}$suffix
  }
}

# Tree nets within reach of a gate that arrive by the wanted time, latest
# first
proc earlier_nets {tree clock_pin wanted reach} {
  set box [[$clock_pin getInst] getBBox]
  set tries {}
  foreach candidate $tree {
    lassign $candidate net net_arrival driver
    if {$net_arrival > $wanted || $net eq [$clock_pin getNet]} continue
    set driver_box [$driver getBBox]
    if {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin]) > $reach} continue
    lappend tries [list $net $net_arrival]
  }
  return [lsort -real -decreasing -index 1 $tries]
}

# Moves a gate's clock pin to each tried net in turn and keeps the one whose
# offset, measured by a script run in the caller's scope, is smallest; the
# offset before the move is given. Returns the net and its offset.
proc move_gate {clock_pin tries off measure} {
  set best [$clock_pin getNet]
  set best_off $off
  foreach try $tries {
    $clock_pin disconnect
    $clock_pin connect [lindex $try 0]
    estimate_parasitics -placement
    set try_off [uplevel 1 $measure]
    if {abs($try_off) < abs($best_off)} {
      set best [lindex $try 0]
      set best_off $try_off
    }
    if {abs($try_off) < 15.0} break
  }
  if {[$clock_pin getNet] ne $best} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  return [list $best $best_off]
}

proc balance_gated_groups {} {
  global block root_gates dbu
  set branch_gates [lmap item $root_gates { [[lindex $item 0] getInst] getName }]

  # Free registers by the head of their branch and by their leaf net
  set free [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set clock_pin [$inst findITerm CLK]
    set head [branch_head $clock_pin]
    if {$head eq "port" || $head in $branch_gates} {
      set time [arrival [$inst getName]/CLK]
      dict lappend free $head $time
      dict lappend leaves [list $head [[$clock_pin getNet] getName]] [list $clock_pin $time]
    }
  }

  # Gated groups by the head of the gate's own branch
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $branch_gates} continue
    lassign [branch_mean $inst 1] mean count
    if {$count == 0} continue
    dict lappend groups [branch_head [$inst findITerm CLK]] [list $inst $mean $count]
  }

  # A BUFx4 that drives the next one beside it takes about 28 ps at SS.
  set per_buffer 28.0
  set reach [expr {150 * $dbu}]
  set padded 0
  dict for {head members} $groups {
    set times {}
    if {[dict exists $free $head]} {
      set times [dict get $free $head]
    }
    foreach member $members {
      lassign $member inst mean count
      lappend times {*}[lrepeat $count $mean]
    }
    set times [lsort -real $times]
    set target [lindex $times [expr {int(0.5 * ([llength $times] - 1))}]]
    if {$head eq "port"} {
      set root_net [[$block findBTerm clk] getNet]
    } else {
      set root_net [[[$block findInst $head] findITerm GCLK] getNet]
    }
    set candidates [tree_nets $root_net]

    # Early groups are padded ahead of their gate. A late group's gate moves
    # up the tree, to the latest net within reach that arrives early enough.
    set pads 0
    set hoisted 0
    foreach member $members {
      lassign $member inst mean
      set clock_pin [$inst findITerm CLK]
      set items {}
      dict for {net_name pins} [gate_leaves $inst 1] {
        foreach pin $pins {
          lappend items [list $pin 0]
        }
      }
      set buffers [expr {int(round(($target - $mean) / $per_buffer))}]
      if {$buffers > 0 && [holds_launcher $items]} {
        continue
      }
      if {$buffers > 0} {
        pad_ahead $clock_pin $buffers [$inst getName]
        incr pads $buffers
        continue
      }
      if {$mean - $target < 20.0} continue
      set wanted [expr {[arrival [$inst getName]/CLK] - ($mean - $target)}]
      set box [$inst getBBox]
      set best ""
      set best_arrival -1e30
      foreach candidate $candidates {
        lassign $candidate net net_arrival driver
        if {$net_arrival > $wanted || $net_arrival <= $best_arrival} continue
        set driver_box [$driver getBBox]
        if {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin]) > $reach} continue
        set best $net
        set best_arrival $net_arrival
      }
      if {$best eq "" || $best eq [$clock_pin getNet]} continue
      $clock_pin disconnect
      $clock_pin connect $best
      incr hoisted
    }

    # Early free registers are padded by leaf: ahead of the leaf buffer where
    # it drives registers only, else behind a chain of their own.
    set leaf_pads 0
    dict for {key items} $leaves {
      lassign $key leaf_head net_name
      if {$leaf_head ne $head} continue
      incr leaf_pads [pad_launchers $net_name $items $target $per_buffer _launch]
      set items [without_launchers $items]
      if {![llength $items]} continue
      set pins [lmap item $items { lindex $item 0 }]
      set mean [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
      set buffers [expr {int(round(($target - $mean) / $per_buffer))}]
      if {$buffers <= 0} continue
      pad_leaf $net_name $pins $buffers {}
      incr leaf_pads $buffers
    }
    puts [format "groups under %s: %d, target %.1f ps, %d gate pads, %d gates moved up, %d leaf pads" \
      $head [llength $members] $target $pads $hoisted $leaf_pads]
    incr padded [expr {$pads + $leaf_pads}]
  }
  return $padded
}

# Registers on port paths, by instance. Only the ports that sign-off's func
# mode holds constant are left out. The chains' last registers drive
# scan_out and count as port registers there: in run 11 the worst of them
# stood 90 ps after the mean on the final layout, in a gated group that the
# tree had not counted.
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk scan_en test_mode}} continue
    lappend inputs $port
  }
  set outputs [all_outputs]
  set names {}
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    lappend names [get_full_name $inst]
  }
  foreach inst [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    lappend names [get_full_name $inst]
  }
  return [lsort -unique $names]
}

# Run 9's tree left its arrivals in two humps, most registers 20 to 50 ps
# under the mean and a dozen gated groups of port registers 30 to 60 ps over
# it, while sign-off holds port registers within 44 ps of the mean. Moving
# the late gates up the tree was tried on run 9's tree: the long wire to an
# early net and the load on its driver made more groups late in each pass
# (55, 60, 75 groups). Instead the early leaves are lifted to the 85th
# percentile of the registers' arrival, taken on the first pass. A gated
# group is first padded ahead of its gate by what its latest leaf lacks, and
# each leaf, gated or free, is then padded by what it still lacks, since the
# part buffers of split leaves spread one group over 60 ps. The lanes and
# the divider are hung after this, on the new mean.
proc leaves_of_clk {branch_gates} {
  global block
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set clock_pin [$inst findITerm CLK]
    set head [branch_head $clock_pin]
    if {$head ne "port"} {
      if {[lsearch -exact $branch_gates $head] >= 0} continue
      if {[branch_head [[$block findInst $head] findITerm CLK]] ne "port"} continue
    }
    dict lappend leaves [list $head [[$clock_pin getNet] getName]] [list $clock_pin [arrival [$inst getName]/CLK]]
  }
  return $leaves
}

proc mean_of {items} {
  return [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
}

# The ingress inputs arrive at the mean with a minimum delay of 0, so a
# register that captures them late needs hold buffers, and in run 11 about
# 300 of them crowded the 20 um beside the ingress pins. Leaves that hold
# such registers are lifted to 20 ps short of the others' target, inside the
# 44 ps that the port registers may stand from the mean.
set ingress_early 20.0

proc ingress_registers {} {
  set names [dict create]
  set inputs [get_ports in_* -filter "direction==input"]
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set names [string map {\\ {}} [get_full_name $inst]] 1
  }
  return $names
}

# Registers that start a path into a clock gate's enable are held short of
# their leaf's target. A gate's clock pin stands a branch's depth before its
# registers, so every pad on such a launch comes off the gating check. In
# run 22 the leaf of merge_rst_n_reg, which reaches the enables of most
# gates, was lifted from 677.8 to 744.1 ps, and its paths into the gates
# read -96.5 ps before the ECO (run 20: -45.1 ps). A launcher that is a
# port register is held 25 ps short of its target, inside the 30 ps before
# the mean under which a port register gets a pad back
# (settle_port_registers). One that is no port register gets no pad at all,
# nor does a gate above it: in run 25 of the shorter revision the 25 ps
# left merge_rst_n_reg (the merge's own reset stage, three registers from
# rst_n) behind 4 of its leaf's pads (120 ps), at -174.4 ps into gate
# _94161_ after the tree. A register counts as a launcher by its slack less
# what the balance will pad it by, taken as its distance before the mean:
# with the slack alone, u_merge.u_cnt_replay.increment_q_reg on the same
# leaf as merge_rst_n_reg read over 100 ps as built, was padded by 5
# buffers, and stood at -153.7 ps into the same gate.
set enable_early 25.0
set enable_launchers [dict create]
set launcher_hold [dict create]
set launcher_chains 0

# Registers that start a path into an ICG enable with under 100 ps of setup
# slack at SS, on the tree as built, less their distance before the mean
# arrival of the clock's registers
proc find_enable_launchers {} {
  global block enable_launchers
  set launcher_names [dict create]
  lassign [clock_spread clk slow] low mean high
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/ENA]
    }
  }
  set enable_launchers [dict create]
  # Each enable with under 400 ps gives every register of its fan-in, each
  # with its own worst path into it: one register can hold all of an
  # enable's worst paths (merge_rst_n_reg through the gate's OR tree), so
  # the worst paths of the endpoint alone missed the others. The paths are
  # read out before any other query, since a later query of the timer frees
  # them (a crash in getProperty).
  set enables {}
  foreach path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 4000 \
                  -endpoint_path_count 1 -slack_max 400] {
    lappend enables [get_full_name [get_property $path endpoint]]
  }
  set found {}
  foreach enable $enables {
    foreach cell [get_fanin -to [get_pins $enable] -startpoints_only -only_cells -flat] {
      if {![string match SDFH* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]]} continue
      set paths [find_timing_paths -from $cell -to [get_pins $enable] -path_delay max -corner slow]
      if {![llength $paths]} continue
      lappend found [list [get_full_name $cell] [get_property [lindex $paths 0] slack]]
    }
  }
  foreach item $found {
    lassign $item full path_slack
    set name [string map {\\ {}} $full]
    set clock_pins [get_pins -quiet -of_objects [get_cells $full] -filter "is_clock==1"]
    set early [expr {max(0.0, $mean - [get_property [lindex $clock_pins 0] arrival_max_rise])}]
    set slack [expr {$path_slack - $early}]
    if {$slack >= 100.0} continue
    if {![dict exists $enable_launchers $name] || [dict get $enable_launchers $name] > $slack} {
      dict set enable_launchers $name $slack
      dict set launcher_names $name $full
    }
  }
  # Each launcher is held back from its target by half the difference
  # between its capture slack and its enable slack, both as it would stand
  # at the mean, so that the two come out even, and by no more than brings
  # the enable to 100 ps. A port register is held back 25 ps at most. Run
  # 26's first try gave the launchers no pad at all, and
  # u_parse.seg_left[1]_reg, one of them, captured at 393 ps, 156.1 ps short
  # of its path from fm_config_n[2]_reg at global route.
  global launcher_hold
  set ports [dict create]
  foreach name [port_register_names] {
    dict set ports [string map {\\ {}} $name] 1
  }
  set launcher_hold [dict create]
  dict for {name enable} $enable_launchers {
    set full [dict get $launcher_names $name]
    set data_pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells $full] -filter "direction==input"] {
      if {[string match */D [get_full_name $pin]]} {
        lappend data_pins $pin
      }
    }
    set capture 1000.0
    if {[llength $data_pins]} {
      set paths [find_timing_paths -to $data_pins -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set capture [get_property [lindex $paths 0] slack]
      }
    }
    set at [get_property [get_pins -of_objects [get_cells $full] -filter "is_clock==1"] arrival_max_rise]
    set capture [expr {$capture + ($mean - $at)}]
    set hold [expr {min(($capture - $enable) / 2.0, 100.0 - $enable)}]
    set kind "no port register"
    if {[dict exists $ports $name]} {
      set hold [expr {min($hold, $::enable_early)}]
      set kind "port register"
    }
    puts [format "enable launcher %s (%s): enable %.1f ps, capture %.1f ps at the mean, held back %.1f ps" \
      $name $kind $enable $capture [expr {max(0.0, $hold)}]]
    if {$hold >= 10.0} {
      dict set launcher_hold $name $hold
    }
  }
  puts "enable launchers: [dict size $enable_launchers], held back: [dict size $launcher_hold]"
}

proc launcher_key {item} {
  return [string map {\\ {}} [[[lindex $item 0] getInst] getName]]
}

# Leaf items ({clock pin, arrival}) without the launchers held back
proc without_launchers {items} {
  global launcher_hold
  set kept {}
  foreach item $items {
    if {![dict exists $launcher_hold [launcher_key $item]]} {
      lappend kept $item
    }
  }
  return $kept
}

proc holds_launcher {items} {
  return [expr {[llength [without_launchers $items]] < [llength $items]}]
}

# Pads each held-back launcher of a leaf on a chain of its own, to its
# target less its hold-back. Returns the pads.
proc pad_launchers {net_name items target per_buffer suffix} {
  global launcher_hold
  set pads 0
  foreach item $items {
    set key [launcher_key $item]
    if {![dict exists $launcher_hold $key]} continue
    set buffers [expr {int(round(($target - [dict get $launcher_hold $key] - [lindex $item 1]) / $per_buffer))}]
    if {$buffers <= 0} continue
    pad_leaf $net_name [list [lindex $item 0]] $buffers ${suffix}_[incr ::launcher_chains]
    incr pads $buffers
  }
  return $pads
}

proc leaf_target {items target ingress} {
  global ingress_early
  foreach item $items {
    if {[dict exists $ingress [string map {\\ {}} [[[lindex $item 0] getInst] getName]]]} {
      return [expr {$target - $ingress_early}]
    }
  }
  return $target
}

proc lift_early_groups {} {
  global block root_gates
  set branch_gates [lmap item $root_gates { [[lindex $item 0] getInst] getName }]
  set per_buffer 28.0
  set gate_pads 0
  set leaf_pads 0

  estimate_parasitics -placement
  set leaves [leaves_of_clk $branch_gates]
  set times {}
  dict for {key items} $leaves {
    lappend times {*}[lmap item $items { lindex $item 1 }]
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int(0.85 * ([llength $times] - 1))}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "lift: %d registers of clk, mean %.1f ps, 85th percentile %.1f ps" [llength $times] $mean $target]

  # The lift stops 15 ps over the mean. Run 20's 85th percentile stood 12.3
  # ps over it; run 22's stood 39.1 ps over it, on a hump of 1,437
  # registers in seven large gated groups (_94166_, _94107_, _94114_ and
  # others, 150 to 400 registers each) whose gates hang on leaf nets, and
  # lifting every other leaf to that hump took 997 pads and 41 ps more
  # insertion at SS than run 20, which the gating checks and the input
  # paths from rst_n lost. The late groups that hold port registers move up
  # the tree below.
  if {$target > $mean + 15.0} {
    set target [expr {$mean + 15.0}]
    puts [format "lift target held at %.1f ps, 15 ps over the mean" $target]
  }

  # Gates by the leaf that lacks least
  set ingress [ingress_registers]
  set least [dict create]
  dict for {key items} $leaves {
    set head [lindex $key 0]
    if {$head eq "port"} continue
    set lack [expr {[leaf_target $items $target $ingress] - [mean_of $items]}]
    if {[holds_launcher $items]} {
      set lack 0.0
    }
    if {![dict exists $least $head] || [dict get $least $head] > $lack} {
      dict set least $head $lack
    }
  }
  dict for {head lack} $least {
    set buffers [expr {int(floor($lack / $per_buffer + 0.25))}]
    if {$lack <= 15.0 || $buffers <= 0} continue
    set gate [$block findInst $head]
    pad_ahead [$gate findITerm CLK] $buffers ${head}_lift
    incr gate_pads $buffers
  }

  # Leaves by what they still lack
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    dict for {key items} [leaves_of_clk $branch_gates] {
      set net_name [lindex $key 1]
      if {$pass == 0} {
        incr leaf_pads [pad_launchers $net_name $items $target $per_buffer _launch_lift]
      }
      set items [without_launchers $items]
      if {![llength $items]} continue
      set lack [expr {[leaf_target $items $target $ingress] - [mean_of $items]}]
      set buffers [expr {int(round($lack / $per_buffer))}]
      if {$lack <= 15.0 || $buffers <= 0} continue
      set pins [lmap item $items { lindex $item 0 }]
      pad_leaf $net_name $pins $buffers _lift$pass
      incr leaf_pads $buffers
      incr changed
    }
    puts "lift pass $pass: $changed leaves padded"
    if {!$changed} break
  }
  puts [format "early leaves lifted: %d gate pads, %d leaf pads" $gate_pads $leaf_pads]

  # The groups of port registers still over 35 ps late move their gate up
  # the tree: the two latest tree nets within 300 um that arrive early
  # enough are tried, each measured with its new wire, and the closest is
  # kept.
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $branch_gates} continue
    if {[branch_head [$inst findITerm CLK]] ne "port"} continue
    lappend gates $inst
  }
  set port_gates {}
  foreach name [port_register_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lappend port_gates [branch_head [$inst findITerm CLK]]
  }
  set port_gates [lsort -unique $port_gates]

  estimate_parasitics -placement
  set tree [tree_nets [[$block findBTerm clk] getNet]]
  set reach [expr {300 * [$block getDbUnitsPerMicron]}]
  foreach inst $gates {
    if {[lsearch -exact $port_gates [$inst getName]] < 0} continue
    set clock_pin [$inst findITerm CLK]
    lassign [branch_mean $inst 1] branch count
    set off [expr {$branch - $target}]
    if {$count == 0 || $off <= 35.0} continue
    set wanted [expr {[arrival [$inst getName]/CLK] - $off}]
    set tries [lrange [earlier_nets $tree $clock_pin $wanted $reach] 0 1]
    lassign [move_gate $clock_pin $tries $off {expr {[branch_mean $inst] - $target}}] best best_off
    puts [format "late gate %s: %d registers %.1f ps after the target, now %.1f ps on %s" \
      [$inst getName] $count $off $best_off [$best getName]]
  }
}

# The control clock is generated at the divider's gate, and with both corners
# loaded the timer gives it the slow corner's latency up to the gate at the
# fast one too: in the eighth run the flow read hold into the control
# registers 100 ps worse than sign-off, repaired paths that sign-off did
# not see, and left real misses. The gate is hung on the nearest tree net
# that arrives early, so that little delay lies ahead of it, and the rest of
# its branch's share is made up by buffers behind it, which the timer sees
# at each corner's own delay.
proc hang_divider {clock_pin driver_input target register_mean tree_drivers} {
  global block dbu padding_master
  set gate [$clock_pin getInst]
  set gate_name [$gate getName]
  set driver_name [[$driver_input getInst] getName]
  set gate_box [$gate getBBox]
  set best ""
  set best_distance 1e30
  foreach driver $tree_drivers {
    lassign $driver net driver_arrival inst
    if {$driver_arrival > $target} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 1 $tree_drivers] 0 0]
  }
  $driver_input disconnect
  $driver_input connect $best

  set gated [[$gate findITerm GCLK] getNet]
  set padding 0
  while {$padding < 16} {
    estimate_parasitics -placement
    if {[branch_mean $gate] >= $register_mean - 14.0} break
    set index $padding
    while {[$block findInst ${gate_name}_below$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $padding_master ${gate_name}_below$index]
    set padded [odb::dbNet_create $block ${gate_name}_below${index}_clk]
    $padded setSigType CLOCK
    $buffer setLocation [$gate_box xMin] [$gate_box yMax]
    $buffer setPlacementStatus PLACED
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $padded
      }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $padded
    incr padding
  }
  puts [format "%s on %s, %.1f um away, and %d buffers behind the gate: driver input at %.1f ps, branch mean %.1f ps, register mean %.1f ps" \
    $driver_name [$best getName] [expr {$best_distance / double($dbu)}] $padding [arrival $driver_name/A] \
    [branch_mean $gate] $register_mean]
}

# Each gate is first joined at the root to measure the branch below it, and
# then moved to the tree net, within reach, whose driver output arrives
# latest before the top's mean register arrival less that branch.
if {[llength $root_gates]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [clock_spread clk slow] low register_mean high

  # Only nets of the ungated tree are candidates, found from the root
  # through buffers, so that no gate is hung below itself.
  set port_net [[$block findBTerm clk] getNet]
  set tree_drivers {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      lappend tree_drivers [list $next [arrival [$inst getName]/Y] $inst]
      lappend queue $next
    }
  }

  # The branches are measured with the gates on the earliest tree net.
  set earliest [lindex [lsort -real -index 1 $tree_drivers] 0 0]
  foreach driver_input $gate_drivers {
    $driver_input connect $earliest
  }
  estimate_parasitics -placement
  find_enable_launchers
  balance_gated_groups
  lift_early_groups
  estimate_parasitics -placement

  set branches {}
  foreach item $root_gates driver_input $gate_drivers {
    lassign $item clock_pin root_net
    set gate [$clock_pin getInst]
    set start [arrival [[$driver_input getInst] getName]/A]
    set block_pin [block_clock_pin $gate]
    if {$block_pin ne ""} {
      set branch [expr {[arrival $block_pin] - $start + [block_insertion]}]
    } else {
      set branch [expr {[branch_mean $gate] - $start}]
    }
    lappend branches $branch
  }

  # The registers' mean is taken with the branch gates' drivers off the
  # root. On it, their inputs and wires to the south channel and the divider
  # slowed every register: run 11's tree set the lanes by a mean of 620 ps,
  # read 533 ps once they hung elsewhere, and the routed lanes' registers
  # stood about 130 ps after the top's, which took hold buffers on every
  # path into the lanes.
  foreach driver_input $gate_drivers {
    $driver_input disconnect
  }
  estimate_parasitics -placement
  lassign [clock_spread clk slow] low register_mean high
  puts [format "register mean without the branch gates: %.1f ps" $register_mean]

  # The divider hangs first, and the lanes are set by the mean taken again
  # with its wire on the tree: on the shorter revision's run 12 that wire
  # moved the mean by 35 ps, and the lanes set before it stood that much
  # early. Hung a second time on that mean, the divider moved to a later
  # net and stood 48 ps late, so it hangs once.
  set padding_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set lanes {}
  set dividers {}
  foreach item $root_gates branch $branches driver_input $gate_drivers {
    lassign $item clock_pin root_net
    if {[block_clock_pin [$clock_pin getInst]] eq ""} {
      lappend dividers [list $clock_pin $driver_input $branch]
    } else {
      lappend lanes [list $clock_pin $driver_input $branch]
    }
  }
  foreach divider $dividers {
    lassign $divider clock_pin driver_input branch
    hang_divider $clock_pin $driver_input [expr {$register_mean - $branch}] $register_mean $tree_drivers
  }
  if {[llength $dividers]} {
    estimate_parasitics -placement
    lassign [clock_spread clk slow] low register_mean high
    puts [format "register mean with the divider hung: %.1f ps" $register_mean]
  }
  set lanes [lmap lane $lanes {
    lassign $lane clock_pin driver_input branch
    list $clock_pin $driver_input [expr {$register_mean - $branch}]
  }]

  # The lanes' gates stand in the south channel, and in run 11 their drivers
  # hung directly on a tree net whose buffer stood 107 um north, so that the
  # routed net gave them 0.41 ns of slew. One feed buffer at the gates'
  # centre now drives the four drivers along the channel, and only its input
  # reaches up to the tree, on a net within 150 um.
  if {[llength $lanes]} {
    set sum_x 0
    set sum_y 0
    foreach lane $lanes {
      set box [[[lindex $lane 1] getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set feed_x [expr {$sum_x / [llength $lanes]}]
    set feed_y [expr {$sum_y / [llength $lanes]}]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] lane_clock_feed]
    set feed_net [odb::dbNet_create $block lane_clock_feed_clk]
    $feed_net setSigType CLOCK
    $feed setLocation $feed_x $feed_y
    $feed setPlacementStatus PLACED
    [$feed findITerm Y] connect $feed_net
    foreach lane $lanes {
      set driver_input [lindex $lane 1]
      $driver_input disconnect
      $driver_input connect $feed_net
    }
    set feed_input [$feed findITerm A]
    set target [expr {[tcl::mathop::+ {*}[lmap lane $lanes { lindex $lane 2 }]] / [llength $lanes]}]

    # The nets within reach are tried from the latest that arrives before
    # the target, and the first whose arrival at the drivers meets the
    # target within 15 ps is kept.
    set reach [expr {150 * $dbu}]
    set tries {}
    foreach driver $tree_drivers {
      lassign $driver net driver_arrival inst
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - $feed_x) + abs([$box yMin] - $feed_y)}]
      if {$distance > $reach || $driver_arrival > $target} continue
      lappend tries [list $net $driver_arrival]
    }
    set tries [lsort -real -decreasing -index 1 $tries]
    if {![llength $tries]} {
      set tries [list [lindex [lsort -real -index 1 $tree_drivers] 0]]
    }
    set best ""
    set best_arrival 1e30
    foreach try [lrange $tries 0 5] {
      set net [lindex $try 0]
      $feed_input disconnect
      $feed_input connect $net
      estimate_parasitics -placement
      set now [expr {[tcl::mathop::+ {*}[lmap lane $lanes { arrival [[[lindex $lane 1] getInst] getName]/A }]] / [llength $lanes]}]
      if {abs($now - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $now
      }
      if {$now <= $target + 15.0} break
    }

    # The clock pin stands in the south edge beside the feed. Where no tree
    # net within reach is early enough, the feed takes the port's own net:
    # in the shorter revision's run 12 the nearest nets left the lanes 54 ps
    # after their target.
    set port_net [[$block findBTerm clk] getNet]
    set port_box [[$block findBTerm clk] getBBox]
    if {$best_arrival > $target + 15.0 &&
        abs([$port_box xMin] - $feed_x) + abs([$port_box yMin] - $feed_y) <= $reach} {
      $feed_input disconnect
      $feed_input connect $port_net
      estimate_parasitics -placement
      set now [expr {[tcl::mathop::+ {*}[lmap lane $lanes { arrival [[[lindex $lane 1] getInst] getName]/A }]] / [llength $lanes]}]
      if {$now <= $target + 15.0 || abs($now - $target) < abs($best_arrival - $target)} {
        set best $port_net
        set best_arrival $now
      }
    }
    $feed_input disconnect
    $feed_input connect $best
    estimate_parasitics -placement
    puts [format "lane clock feed at (%.1f, %.1f) um on %s: driver inputs at %.1f ps, target %.1f ps, feed input slew %.1f ps" \
      [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}] [$best getName] $best_arrival $target \
      [get_property [get_pins lane_clock_feed/A] slew_max]]

    # Each lane is then brought to its own target by buffers ahead of its
    # driver, to within half a buffer's delay.
    foreach lane $lanes {
      lassign $lane clock_pin driver_input target
      set gate [$clock_pin getInst]
      set gate_name [$gate getName]
      set driver_name [[$driver_input getInst] getName]
      set padding 0
      while {$padding < 16} {
        estimate_parasitics -placement
        set now [arrival $driver_name/A]
        if {$now >= $target - 14.0} break
        pad_ahead $driver_input 1 ${gate_name}_feed$padding
        incr padding
      }
      puts [format "%s behind the feed and %d buffers: target %.1f ps, arrival %.1f ps, slew %.1f ps" \
        $driver_name $padding $target [arrival $driver_name/A] [get_property [get_pins $driver_name/A] slew_max]]
    }
  }

  estimate_parasitics -placement
  lassign [clock_spread clk slow] low register_mean high
  foreach item $root_gates branch $branches driver_input $gate_drivers {
    set driver_name [[$driver_input getInst] getName]
    puts [format "%s: input at %.1f ps for a target of %.1f ps on the final mean of %.1f ps" \
      $driver_name [arrival $driver_name/A] [expr {$register_mean - $branch}] $register_mean]
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, and the
# specification holds the registers on port paths within 5% of the period
# of that mean (44 ps on clk). In the eighth run 171 of 772 were further,
# up to 62 ps. Their spread is reported here. Moving single registers to
# other leaves or behind buffers was tried on that run's tree and left 168
# over: most of the late ones sit behind clock gates, whose own branch has
# no earlier net to move to.

# Arrival (ps) at the slow corner of each register of a clock, by instance,
# as sign-off measures it, and their mean
proc register_arrivals {clock} {
  set arrivals [dict create]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $registers $clock]} {
    return [list $arrivals 0.0]
  }
  set total 0.0
  dict for {pin corners} [dict get $registers $clock] {
    if {![dict exists $corners slow]} continue
    set time [expr {[dict get $corners slow] * 1e12}]
    dict set arrivals [get_full_name [$pin instance]] $time
    set total [expr {$total + $time}]
  }
  return [list $arrivals [expr {[dict size $arrivals] ? $total / [dict size $arrivals] : 0.0}]]
}

# -----------------------------------------------------------------------------
# Late port registers
# -----------------------------------------------------------------------------

# The port registers that still stand over 25 ps after their target on the
# final mean (the mean, or ingress_early before it for the ingress
# registers) sit in gated groups whose own tree spreads over 50 ps. Each
# such gate moves to an earlier tree net by its latest port register's
# lateness, and the group's leaves that then stand early are padded back to
# the mean.
proc settle_port_registers {} {
  global block ingress_early
  set dbu [$block getDbUnitsPerMicron]
  set ingress [ingress_registers]
  set reach [expr {300 * $dbu}]
  estimate_parasitics -placement
  lassign [register_arrivals clk] arrivals mean

  # Latest port register of each gate against its target
  set worst [dict create]
  foreach name [port_register_names] {
    set key [string map {\\ {}} $name]
    if {![dict exists $arrivals $name]} continue
    set target $mean
    if {[dict exists $ingress $key]} {
      set target [expr {$mean - $ingress_early}]
    }
    set off [expr {[dict get $arrivals $name] - $target}]
    if {$off <= 25.0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set head [branch_head [$inst findITerm CLK]]
    if {$head eq "port"} {
      puts [format "late free port register %s: %.1f ps after its target" $name $off]
      continue
    }
    if {![dict exists $worst $head] || [dict get $worst $head] < $off} {
      dict set worst $head $off
    }
  }

  # Gates up the tree
  set tree [tree_nets [[$block findBTerm clk] getNet]]
  set moved {}
  dict for {head off} $worst {
    set gate [$block findInst $head]
    if {[branch_head [$gate findITerm CLK]] ne "port"} {
      puts [format "late gated group %s: %.1f ps, its gate is below another gate" $head $off]
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set start [arrival $head/CLK]
    set wanted [expr {$start - $off + 10.0}]
    set tries [lrange [earlier_nets $tree $clock_pin $wanted $reach] 0 2]
    lassign [move_gate $clock_pin $tries $off {expr {$off + [arrival $head/CLK] - $start}}] best best_off
    if {$best_off < $off} {
      lappend moved $gate
    }
    puts [format "late gated group %s: latest port register %.1f ps after its target, now %.1f ps on %s" \
      $head $off $best_off [$best getName]]
  }

  # Early leaves of the moved groups back to the mean
  estimate_parasitics -placement
  lassign [register_arrivals clk] arrivals mean
  set per_buffer 28.0
  set pads 0
  foreach gate $moved {
    dict for {net_name pins} [gate_leaves $gate] {
      set pins [lmap item [without_launchers [lmap pin $pins { list $pin 0 }]] { lindex $item 0 }]
      if {![llength $pins]} continue
      set total 0.0
      set count 0
      set target $mean
      foreach pin $pins {
        set name [[$pin getInst] getName]
        set key [string map {\\ {}} $name]
        if {[dict exists $ingress $key]} {
          set target [expr {$mean - $ingress_early}]
        }
        if {[dict exists $::launcher_hold $key]} {
          set target [expr {$mean - [dict get $::launcher_hold $key]}]
        }
        foreach candidate [list $name $key] {
          if {[dict exists $arrivals $candidate]} {
            set total [expr {$total + [dict get $arrivals $candidate]}]
            incr count
            break
          }
        }
      }
      if {!$count} continue
      set lack [expr {$target - $total / $count}]
      set buffers [expr {int(round($lack / $per_buffer))}]
      if {$lack <= 15.0 || $buffers <= 0} continue
      pad_leaf $net_name $pins $buffers _settle
      incr pads $buffers
    }
  }
  puts "early leaves of moved groups: $pads pads"

  # Early port registers behind a chain of their own. Run 12's egress
  # registers stood 35 ps before the mean on placement parasitics and 60 ps
  # on the routed clock, where sign-off allows 44.4 ps. Run 14's ingress
  # registers stood 39 ps before the mean, inside 20 ps of their own
  # target, and 50 ps on the routed clock, so a register more than 30 ps
  # before the mean gets at least one pad whatever its target.
  estimate_parasitics -placement
  lassign [register_arrivals clk] arrivals mean
  set early [dict create]
  foreach name [port_register_names] {
    if {![dict exists $arrivals $name]} continue
    set key [string map {\\ {}} $name]
    set target $mean
    if {[dict exists $ingress $key]} {
      set target [expr {$mean - $ingress_early}]
    }
    if {[dict exists $::launcher_hold $key]} {
      set target [expr {$mean - [dict get $::launcher_hold $key]}]
    }
    set off [expr {[dict get $arrivals $name] - $target}]
    set from_mean [expr {[dict get $arrivals $name] - $mean}]
    if {$off >= -20.0 && $from_mean >= -30.0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    set net_name [[$clock_pin getNet] getName]
    dict lappend early $net_name [list $clock_pin [expr {-$off}]]
  }
  set early_pads 0
  dict for {net_name items} $early {
    set lack [mean_of $items]
    set buffers [expr {max(1, int(round($lack / $per_buffer)))}]
    pad_leaf $net_name [lmap item $items { lindex $item 0 }] $buffers _early
    incr early_pads $buffers
  }
  puts [format "early port registers: %d leaves, %d pads" [dict size $early] $early_pads]
}

settle_port_registers

if {[llength [get_clocks -quiet clk]]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [register_arrivals clk] arrivals mean
  set counted 0
  set early 0
  set late 0
  set worst 0.0
  foreach name [port_register_names] {
    if {![dict exists $arrivals $name]} continue
    incr counted
    set off [expr {[dict get $arrivals $name] - $mean}]
    set worst [expr {max($worst, abs($off))}]
    if {$off < -44.4} {
      incr early
    } elseif {$off > 44.4} {
      incr late
    }
    if {abs($off) > 44.4} {
      puts [format "port register %s: %.1f ps from the mean" $name $off]
    }
  }
  puts [format "port registers of clk at slow: %d, mean of all registers %.1f ps, worst %.1f ps off, %d early and %d late by over 44.4 ps" \
    $counted $mean $worst $early $late]
}

# A tree buffer left without loads goes, since it serves nothing: run 9's
# final layout kept six part buffers whose nets held only their driver.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
puts "tree buffers without loads removed: $removed"

save_stage 4_1_tree

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

constrain_built_tree

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

# With -repair_tns 100 the first pass had not ended after 25 minutes at
# 2,800 failing endpoints. Each round takes the worst paths only, in at most
# 20 passes (about 3 minutes).
repair_after_tree {-repair_tns 0 -max_passes 20}

# -----------------------------------------------------------------------------
# Tree buffers off the rows' macro ends
# -----------------------------------------------------------------------------

# Where a macro cuts a row, the nearest M5 strap can fall in the halo, and
# the rails then have no via at that end: the first cells draw their
# current along the thin rails from the next strap, up to 5.4 um away. Run
# 13's worst static drop (1.30%) sat on a BUFx16f of the tree on the first
# site of such a row. Tree buffers switch every cycle at the largest loads,
# so those within one strap pitch of a row end beside a macro move inward
# by that pitch before the last legalisation.
proc keep_tree_off_row_ends {pitch} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($pitch * $dbu)}]
  set core [$block getCoreArea]
  set rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set width [expr {[$box xMax] - $x}]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach span [dict get $rows_at [$box yMin]] {
      lassign $span low high
      if {$x < $low || $x >= $high} continue
      if {$high - $low < 2 * $reach + $width} break
      set new_x $x
      if {$low > [$core xMin] && $x - $low < $reach} {
        set new_x [expr {$low + $reach}]
      } elseif {$high < [$core xMax] && $high - ($x + $width) < $reach} {
        set new_x [expr {$high - $reach - $width}]
      }
      if {$new_x != $x} {
        $inst setLocation $new_x [$box yMin]
        $inst setPlacementStatus PLACED
        incr moved
      }
      break
    }
  }
  puts "tree buffers moved off row ends beside macros: $moved"
}

# The long-wire repair leaves some of its buffers unlegalized over a
# macro, where no row holds them, and legalization then puts them on the
# first free site beside it: run 15's wire19305 stood over the third flow
# memory at the step and on a row end after it. So the cells are legalized
# first, the step moves the tree's buffers, and they are legalized again.
detailed_placement
keep_tree_off_row_ends 5.4

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

write_tree_reports
