# =============================================================================
# reset_star.tcl : rst_n rebuilt as one branch per group of its loads
# =============================================================================

# rst_n enters on the south edge with half a period spent and feeds the
# ingress and egress hold registers, the reset unit and the AXI4-Lite
# readies, up to 360 um apart. Buffered as one Steiner tree, the shorter
# revision's reset ran from the pin through the north-west corner to the
# east column and missed setup by 181.6 ps at placement. Here the loads are
# cut into groups of at most 60 um, each group gets a buffer near its centre
# and a branch of its own from a buffer beside the port's buffer, and the
# old tree buffers, left without loads, are removed. The slew repair that
# follows puts repeaters on each branch.
proc reset_star {port_name span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set db    [ord::get_db]
  set master [$db findMaster BUFx12f_ASAP7_75t_SL]

  # The port's own buffer stays, and the tree below it is walked through buffers.
  set port_net [[$block findBTerm $port_name] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "reset_star: $port_name has no port buffer"
  }
  set root_net [[$root findITerm Y] getNet]
  set tree {}
  set loads {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend tree $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  # Groups by location, halved across their longer side
  set groups [list $loads]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span * $dbu || [llength $group] < 2} {
      lappend done $group
      continue
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set values [expr {$index == 1 ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
    set low {}
    set high {}
    foreach load $group {
      if {[lindex $load $index] <= $middle} {
        lappend low $load
      } else {
        lappend high $load
      }
    }
    lappend groups $low $high
  }

  # A branch buffer beside the port's buffer and a group buffer at the
  # group's centre
  set root_box [$root getBBox]
  set index 0
  foreach group $done {
    set branch [odb::dbInst_create $block $master ${port_name}_branch$index]
    set branch_net [odb::dbNet_create $block ${port_name}_branch${index}_net]
    $branch setLocation [$root_box xMin] [$root_box yMin]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net

    # The group's centre can fall on a macro, so the buffer stands at the
    # load nearest to it.
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap load $group {
      list [expr {abs([lindex $load 1] - $centre_x) + abs([lindex $load 2] - $centre_y)}] [lindex $load 1] [lindex $load 2]
    }]] 0]
    set local [odb::dbInst_create $block $master ${port_name}_group$index]
    set local_net [odb::dbNet_create $block ${port_name}_group${index}_net]
    $local setLocation [lindex $nearest 1] [lindex $nearest 2]
    $local setPlacementStatus PLACED
    [$local findITerm A] connect $branch_net
    [$local findITerm Y] connect $local_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $local_net
    }
    incr index
  }

  # The old tree buffers have lost their loads, deepest first.
  set removed 0
  foreach inst [lreverse $tree] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts [format "%s: %d loads in %d groups, %d tree buffers removed" $port_name [llength $loads] [llength $done] $removed]
}
