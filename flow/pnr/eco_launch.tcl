# =============================================================================
# eco_launch.tcl : port register arrivals and launches on the routed clock
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl

set reports $out/reports
set routed  $::env(PNR_ECO_INPUT)
set margin  $::env(PNR_ECO_HOLD_MARGIN)
set second  [info exists ::env(PNR_LAUNCH_SECOND)]

# -----------------------------------------------------------------------------
# Parasitics of the routed block
# -----------------------------------------------------------------------------

# Extracted in a session of its own, with the platform's via resistance, as
# in the ECO passes.
set spef    $out/eco_launch_[expr {$second ? "second" : "input"}].spef
set extract $out/logs/eco_launch_extract[expr {$second ? "_second" : ""}].tcl
set script [open $extract w]
puts $script "read_db $out/$routed.odb"
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $line -> layer kilohms]} {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kilohms * 1000.0}]"
  }
}
close $rc_file
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script
file delete $spef
exec $::env(OPENROAD) -no_init -no_splash -threads $::env(PNR_THREADS) -exit $extract \
  > [file rootname $extract].log 2>@1
if {![file exists $spef]} {
  error "eco_launch.tcl: extraction wrote no SPEF, see [file rootname $extract].log"
}

load_clocked_stage $routed
set block [ord::get_db_block]

# The global router loads its guides before the first edit, as in the ECO.
if {![grt::have_routes]} {
  error "eco_launch.tcl: $routed.odb holds no global routes"
}

read_parasitics

set summary [open $reports/eco_launch.rpt [expr {$second ? "a" : "w"}]]
fconfigure $summary -buffering line

# Pins of every net and every cell before the edits, so that the nets they
# change and the cells they add are found
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# New cells are legalized with every other cell locked, so that the routing
# of the rest stays valid. Run 15's first try left three hold buffers off
# the rows, and the fill stopped on them (DPL-0033).
proc legalize_new_cells {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of the given nets and of every net whose pins changed are
# destroyed, so that the route of the edits takes them. Returns the counts
# of nets touched and wires destroyed.
proc destroy_changed_wires {touched} {
  global block pins_before
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  set destroyed 0
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [llength [lsort -unique $touched]] $destroyed]
}

# New nets are local (a pad or hold buffer beside the cell it feeds), which
# the incremental global route leaves without guides, and the next
# session's router loads no guide at all while one net lacks them. Each
# gets guides on M1 to M4 over the gcells of its pins.
proc guide_local_net {net} {
  global block
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x0 [expr {int(floor(($x0 - [lindex $xs 0]) / double($step_x))) * $step_x + [lindex $xs 0]}]
  set y0 [expr {int(floor(($y0 - [lindex $ys 0]) / double($step_y))) * $step_y + [lindex $ys 0]}]
  set x1 [expr {int(ceil(($x1 - [lindex $xs 0]) / double($step_x))) * $step_x + [lindex $xs 0]}]
  set y1 [expr {int(ceil(($y1 - [lindex $ys 0]) / double($step_y))) * $step_y + [lindex $ys 0]}]
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  foreach {layer via} {M1 M2 M2 M3 M3 M4 M4 M4} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
  }
}

# A buffer left driving nothing goes, and so does a chain of single
# buffers above it, since the router stops on a net that has only a driver
# (DRT-0222). Run 22's second session moved fm_config_n[1] and [2] off the
# part buffer clknet_3_5__leaf__50628__part0, which was left driving an
# empty net, and its route stopped there.
proc drop_idle_chain {net} {
  set dropped 0
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set last [lindex [$net getITerms] 0]
    if {![$last isOutputSignal]} break
    set driver [$last getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $upper
  }
  return $dropped
}

proc guide_new_nets {} {
  global block
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]]} continue
    if {[llength [$net getBTerms]]} {
      error "eco_launch.tcl: new net [$net getName] reaches a port and has no guides"
    }
    guide_local_net $net
    incr unguided
  }
  puts "nets given local guides: $unguided"
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The first session balances the port registers on the routed clock. Its
# pads and moved clock pins change connections, which drops those nets'
# parasitics in the timer, so they are routed and extracted before the
# launches and hold are judged, in a second session on the routed block.
set padded  0
set swapped 0
set moves   {}
if {!$second} {

  # Run 16 of the shorter revision put the ingress registers of four parser
  # gates 45 to 97 ps before the mean arrival on its routed clock, where the
  # tree had read every port register within 40.5 ps on placement parasitics.
  # The gates themselves stood 186 ps before the mean, and the enables of
  # three of them missed setup from in_tvalid by up to 16.7 ps. A gate whose
  # enable fails and whose port registers all stand early gets buffers ahead
  # of its clock pin, which give the enable that much more time and move its
  # whole group later. Each leaf that still holds port registers more than
  # 30 ps early is then padded ahead of its buffer.
  #
  # Any change of a net's connections drops its parasitics in the timer, and
  # the SPEF read again does not fit the changed net, so a pad cannot be
  # judged by timing it. The pads are counted from the routed timing before
  # any edit instead: each adds the mean delay of the tree's own pads ahead of
  # a buffer, at each corner, no port register may end more than 35 ps after
  # the mean, and the worst setup slack of the paths that the moved registers
  # launch must keep 5 ps over the shift.
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pad_count 0

  proc port_register_names {} {
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] in {clk scan_en test_mode}} continue
      lappend inputs $port
    }
    set names {}
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      lappend names [get_full_name $inst]
    }
    foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
      lappend names [get_full_name $inst]
    }
    return [lsort -unique $names]
  }

  # Offset (ps) of each port register's clock pin from the mean arrival of the
  # core clock's registers, as {slow fast}, by clock pin name
  proc port_offsets {} {
    global port_pins
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $registers clk]} {
      error "eco_launch.tcl: no register arrivals of clk"
    }
    set sums [dict create slow 0.0 fast 0.0]
    set counts [dict create slow 0 fast 0]
    set times [dict create]
    dict for {pin corners} [dict get $registers clk] {
      foreach corner {slow fast} {
        if {![dict exists $corners $corner]} {
          error "eco_launch.tcl: [get_full_name $pin] has no arrival at the $corner corner"
        }
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $corners $corner]}]
        dict incr counts $corner
      }
      set name [get_full_name $pin]
      if {[dict exists $port_pins $name]} {
        dict set times $name $corners
      }
    }
    set offsets [dict create]
    dict for {name corners} $times {
      set pair {}
      foreach corner {slow fast} {
        set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
        lappend pair [expr {([dict get $corners $corner] - $mean) * 1e12}]
      }
      dict set offsets $name $pair
    }
    return $offsets
  }

  # Earliest and latest offset (ps) of the given port register clock pins,
  # over both corners
  proc offset_range {offsets names} {
    set earliest 1e9
    set latest -1e9
    foreach name $names {
      if {![dict exists $offsets $name]} continue
      foreach value [dict get $offsets $name] {
        set earliest [expr {min($earliest, $value)}]
        set latest [expr {max($latest, $value)}]
      }
    }
    return [list $earliest $latest]
  }

  # A buffer ahead of a clock input pin, placed on its cell for now
  proc pad_ahead {iterm} {
    global block pad_master pad_count
    set box [[$iterm getInst] getBBox]
    set buffer [odb::dbInst_create $block $pad_master late_pad$pad_count]
    set padded [odb::dbNet_create $block late_pad${pad_count}_clk]
    incr pad_count
    $padded setSigType CLOCK
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $padded
    $iterm connect $padded
    return $buffer
  }

  # Only the registers' clock pins count, since the gates and the lanes are no
  # sinks of the tree.
  set port_pins [dict create]
  foreach name [port_register_names] {
    dict set port_pins $name/CLK 1
  }
  set port_pins [dict map {name offset} [port_offsets] { set offset 1 }]

  # Port register clock pins by the gate at the head of their branch and by
  # their leaf net
  proc port_groups {} {
    global port_pins block
    set gates [dict create]
    set leaves [dict create]
    foreach name [dict keys $port_pins] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      dict lappend leaves [$net getName] $name
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          dict lappend gates [$driver getName] $name
          break
        }
        if {![string match BUF* $master]} break
        set net [[$driver findITerm A] getNet]
      }
    }
    return [list $gates $leaves]
  }

  # Mean delay (ps) of the tree's pads that stand ahead of a buffer, as
  # {slow fast}, midway between early and late as the arrivals are measured
  proc pad_delay {} {
    global block pad_master
    set sums {0.0 0.0}
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $pad_master || ![string match *_pad* [$inst getName]]} continue
      set sinks {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [[$iterm getInst] getMaster]
        }
      }
      if {[llength $sinks] != 1 || ![string match BUF* [[lindex $sinks 0] getName]]} continue
      set times {}
      foreach pin {A Y} {
        set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $found clk slow] || ![dict exists $found clk fast]} {
          set times {}
          break
        }
        lappend times [dict get $found clk slow] [dict get $found clk fast]
      }
      if {![llength $times]} continue
      lassign $times slow_a fast_a slow_y fast_y
      set sums [list [expr {[lindex $sums 0] + ($slow_y - $slow_a) * 1e12}] [expr {[lindex $sums 1] + ($fast_y - $fast_a) * 1e12}]]
      incr count
    }
    if {$count < 10} {
      error "eco_launch.tcl: only $count tree pads ahead of a buffer to time a pad by"
    }
    return [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}] $count]
  }

  # Registers below a clock net, through buffers and gates
  proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend found $inst
        }
      }
    }
    return $found
  }

  # Worst setup slack (ps) of the paths that the given registers launch
  proc launch_slack {registers} {
    set worst 1e9
    foreach inst $registers {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    return $worst
  }

  # Worst setup slack (ps) of the paths that the given registers capture
  proc capture_slack {registers} {
    set worst 1e9
    foreach inst $registers {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    return $worst
  }

  # Clock arrival (s) at a pin as {slow fast}
  proc pin_arrival {name} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $found clk slow] || ![dict exists $found clk fast]} {
      error "eco_launch.tcl: $name has no arrival of clk at both corners"
    }
    return [list [dict get $found clk slow] [dict get $found clk fast]]
  }

  # Reduces a count of pads until the group's latest port register stays
  # within 35 ps after the mean at each corner and its launch slack keeps 5 ps
  proc fit_pads {count latest slack delay} {
    while {$count > 0} {
      set fits [expr {$slack - $count * [lindex $delay 0] >= 5.0}]
      foreach corner {0 1} {
        if {[lindex $latest $corner] + $count * [lindex $delay $corner] > 35.0} {
          set fits 0
        }
      }
      if {$fits} break
      incr count -1
    }
    return $count
  }

  # Pads (at most four) that bring a group's earliest port register to within
  # 25 ps of the mean at each corner
  proc pads_for {earliest latest slack delay} {
    set count 0
    foreach corner {0 1} {
      set lack [expr {-25.0 - [lindex $earliest $corner]}]
      if {$lack > 0} {
        set count [expr {max($count, int(ceil($lack / [lindex $delay $corner])))}]
      }
    }
    return [fit_pads [expr {min($count, 4)}] $latest $slack $delay]
  }

  # Earliest and latest offset of a group at each corner, with the shift
  # that the pads so far give it
  proc corner_range {offsets shifts names} {
    set earliest {1e9 1e9}
    set latest {-1e9 -1e9}
    foreach name $names {
      if {![dict exists $offsets $name]} continue
      foreach corner {0 1} value [dict get $offsets $name] {
        if {[dict exists $shifts $name]} {
          set value [expr {$value + [lindex [dict get $shifts $name] $corner]}]
        }
        lset earliest $corner [expr {min([lindex $earliest $corner], $value)}]
        lset latest $corner [expr {max([lindex $latest $corner], $value)}]
      }
    }
    return [list $earliest $latest]
  }

  proc add_shift {names count delay} {
    global shifts
    foreach name $names {
      set shift {0.0 0.0}
      if {[dict exists $shifts $name]} {
        set shift [dict get $shifts $name]
      }
      dict set shifts $name [list [expr {[lindex $shift 0] + $count * [lindex $delay 0]}] \
        [expr {[lindex $shift 1] + $count * [lindex $delay 1]}]]
    }
  }

  lassign [port_groups] gate_groups leaf_groups

  # Gates whose port registers stand late take their SLVT twin, and then their
  # leaf buffer does, while the group's latest port register is over 38 ps
  # after the mean. In run 16 the egress gate _94188_ held 157 port registers
  # 43 to 50 ps after the mean, and the paths that they capture had 13.8 ps of
  # setup slack, which leaves room for a few ps but not for a whole leaf
  # buffer. A swap keeps every connection, so the SPEF read again fits it, and
  # it is kept only where the group's latest register gains, its earliest
  # stays within 35 ps before the mean, the paths that the group captures keep
  # 5 ps of setup slack and total setup slack does not fall.
  set swapped 0
  set offsets [port_offsets]
  dict for {gate names} $gate_groups {
    lassign [offset_range $offsets $names] earliest latest
    if {$latest <= 38.0} continue
    set gate_inst [$block findInst $gate]
    set registers [registers_below [[$gate_inst findITerm GCLK] getNet]]
    set candidates [list $gate_inst]
    foreach iterm [[[$gate_inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
    foreach inst $candidates {
      lassign [offset_range $offsets $names] earliest latest
      if {$latest <= 38.0} break
      set master [[$inst getMaster] getName]
      if {![regexp {^((?:ICG|BUF)[A-Za-z0-9]+)_ASAP7_75t_(R|L)$} $master -> footprint]} continue
      set capture_before [capture_slack $registers]
      set total_before [total_negative_slack -corner slow -max]
      set cell [get_cells [$inst getName]]
      replace_cell $cell ${footprint}_ASAP7_75t_SL
      read_parasitics
      set offsets_after [port_offsets]
      lassign [offset_range $offsets_after $names] earliest_after latest_after
      set capture_after [capture_slack $registers]
      set total_after [total_negative_slack -corner slow -max]
      set kept [expr {$latest_after < $latest && $earliest_after >= -35.0
                      && $capture_after >= min(5.0, $capture_before) && $total_after >= $total_before - 0.5}]
      puts $summary [format "late gate %s, %s to SLVT: %d port registers %.1f..%.1f to %.1f..%.1f ps off the mean, capture slack %.1f to %.1f ps, total %.1f to %.1f ps, %s" \
        $gate [$inst getName] [llength $names] $earliest $latest $earliest_after $latest_after \
        $capture_before $capture_after $total_before $total_after [expr {$kept ? "kept" : "undone"}]]
      if {!$kept} {
        replace_cell $cell $master
        read_parasitics
        continue
      }
      set offsets $offsets_after
      incr swapped
    }
  }

  set offsets [port_offsets]
  set shifts [dict create]
  lassign [offset_range $offsets [dict keys $port_pins]] earliest latest
  puts $summary [format "port registers: %d, from %.1f to %.1f ps off the mean" [dict size $port_pins] $earliest $latest]
  lassign [pad_delay] slow_delay fast_delay timed
  set delay [list $slow_delay $fast_delay]
  puts $summary [format "pad delay from %d tree pads: %.1f ps at SS, %.1f ps at FF" $timed $slow_delay $fast_delay]

  # Gates whose enable fails and whose port registers all stand early
  set edits {}
  dict for {gate names} $gate_groups {
    set enable [get_pins -quiet $gate/ENA]
    if {![llength $enable]} continue
    set slack [get_property $enable slack_max]
    if {$slack >= 0.0} continue
    lassign [corner_range $offsets $shifts $names] earliest latest
    if {max([lindex $latest 0], [lindex $latest 1]) > 0.0} continue
    set gate_inst [$block findInst $gate]
    set launch [launch_slack [registers_below [[$gate_inst findITerm GCLK] getNet]]]
    set count [fit_pads [expr {int(ceil((5.0 - $slack) / $slow_delay))}] $latest $launch $delay]
    puts $summary [format "gate %s: enable slack %.1f ps, %d port registers %.1f..%.1f ps at SS, launch slack %.1f ps, %d pads" \
      $gate $slack [llength $names] [lindex $earliest 0] [lindex $latest 0] $launch $count]
    if {!$count} continue
    lappend edits [list [$gate_inst findITerm CLK] $count]
    add_shift $names $count $delay
  }

  # Leaves that still hold port registers more than 30 ps early
  dict for {leaf names} $leaf_groups {
    lassign [corner_range $offsets $shifts $names] earliest latest
    if {min([lindex $earliest 0], [lindex $earliest 1]) >= -30.0} continue
    set net [$block findNet $leaf]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set launch [launch_slack [registers_below $net]]
    set count [pads_for $earliest $latest $launch $delay]
    puts $summary [format "leaf %s: %d port registers %.1f..%.1f ps at SS and %.1f..%.1f ps at FF, launch slack %.1f ps, %d pads" \
      $leaf [llength $names] [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1] $launch $count]
    if {!$count} continue
    lappend edits [list [$driver findITerm A] $count]
    add_shift $names $count $delay
  }

  # A gate whose port registers still stand over 42 ps after the mean moves
  # its clock pin from its leaf buffer's output to that buffer's input, and
  # gets back the fewest pads with which none of them stays over 35 ps after
  # the mean. The paths that its group captures lose that shift, so each
  # register that starts one of them with less than the shift and 5 ps to
  # spare moves up its own leaf as well, where the paths that it captures keep
  # 5 ps over its gain. The whole lift is left out where any such start
  # cannot move. In run 16 the egress gate _94188_ held 157 port registers up
  # to 51.4 ps after the mean at FF, which its SLVT twin brought only to 45.8
  # ps, and their paths from the merge's residue_bytes kept 13.8 ps.
  set moves {}
  set lifted {}
  dict for {gate names} $gate_groups {
    lassign [corner_range $offsets $shifts $names] earliest latest
    if {max([lindex $latest 0], [lindex $latest 1]) <= 42.0} continue
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm CLK]
    set leaf ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set saved {}
    foreach upper [pin_arrival [$leaf getName]/A] lower [pin_arrival $gate/CLK] {
      lappend saved [expr {($lower - $upper) * 1e12}]
    }
    set count -1
    for {set pads 0} {$pads < 4} {incr pads} {
      set fits 1
      foreach corner {0 1} {
        set shift [expr {[lindex $saved $corner] - $pads * [lindex $delay $corner]}]
        if {[lindex $latest $corner] - $shift > 35.0 || [lindex $earliest $corner] - $shift < -30.0 || $shift <= 0.0} {
          set fits 0
        }
      }
      if {$fits} {
        set count $pads
      }
    }
    if {$count < 0} {
      puts $summary [format "late gate %s: leaf %s takes %.1f / %.1f ps, no count of pads fits" $gate [$leaf getName] {*}$saved]
      continue
    }
    set shift [list [expr {[lindex $saved 0] - $count * $slow_delay}] [expr {[lindex $saved 1] - $count * $fast_delay}]]
    set need [expr {[lindex $shift 0] + 5.0}]

    # Starts of the captured paths that lack the shift
    set pins {}
    set group [dict create]
    foreach inst [registers_below [[$gate_inst findITerm GCLK] getNet]] {
      dict set group [$inst getName] 1
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {![get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
    set starts [dict create]
    set movable 1
    foreach path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 10 -slack_max $need] {
      set start [get_property $path startpoint]
      set cells [get_cells -quiet -of_objects $start]
      if {![llength $cells]} {
        puts $summary [format "late gate %s: a path from port %s has %.1f ps" $gate [get_full_name $start] [get_property $path slack]]
        set movable 0
        break
      }
      dict set starts [get_full_name $cells] 1
    }
    set start_moves {}
    set start_shifts {}
    foreach name [dict keys $starts] {
      if {!$movable} break
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {$inst ne "NULL" && [dict exists $group [$inst getName]]} continue
      set start_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
      if {$start_pin eq "NULL"} {
        puts $summary "late gate $gate: start $name has no clock pin CLK"
        set movable 0
        break
      }
      set own [capture_slack [list $inst]]
      set worst 1e9
      foreach path [find_timing_paths -from [get_cells $name] -to $pins -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }

      # Up one or two buffers of its branch, the fewest that serve
      set net [$start_pin getNet]
      set target ""
      for {set level 0} {$level < 2} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set gains {}
        foreach lower [pin_arrival $name/CLK] upper [pin_arrival [$driver getName]/A] {
          lappend gains [expr {($lower - $upper) * 1e12}]
        }
        set gain [lindex $gains 0]
        set net [[$driver findITerm A] getNet]
        if {$own - $gain < 5.0} break

        # A port register may stand up to 40 ps before the mean.
        if {[dict exists $port_pins $name/CLK]} {
          lassign [corner_range $offsets $shifts [list $name/CLK]] start_earliest
          if {[lindex $start_earliest 0] - [lindex $gains 0] < -40.0 || [lindex $start_earliest 1] - [lindex $gains 1] < -40.0} break
        }
        if {$worst + $gain >= $need} {
          set target $net
          break
        }
      }
      if {$target eq ""} {
        puts $summary [format "late gate %s: start %s, its own capture slack %.1f ps, its worst path into the group %.1f ps, no buffer of its branch serves" \
          $gate $name $own $worst]
        set movable 0
        break
      }
      puts $summary [format "late gate %s: start %s up %d buffers, gains %.1f ps, its own capture slack %.1f ps, its worst path into the group %.1f ps" \
        $gate $name [expr {$level + 1}] $gain $own $worst]
      lappend start_moves [list $start_pin $target]
      if {[dict exists $port_pins $name/CLK]} {
        lappend start_shifts [list $name/CLK [lmap value $gains { expr {-$value} }]]
      }
    }
    puts $summary [format "late gate %s: %d port registers %.1f..%.1f ps at SS and %.1f..%.1f ps at FF, leaf %s takes %.1f / %.1f ps, %d pads back, %d starts to lift, %s" \
      $gate [llength $names] [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1] \
      [$leaf getName] {*}$saved $count [llength $start_moves] [expr {$movable ? "lifted" : "left"}]]
    if {!$movable} continue
    lappend moves {*}$start_moves [list $clock_pin [[$leaf findITerm A] getNet]]
    foreach item $start_shifts {
      add_shift [list [lindex $item 0]] 1 [lindex $item 1]
    }
    if {$count} {
      lappend edits [list $clock_pin $count]
    }
    lappend lifted $gate
    add_shift $names 1 [lmap value $shift { expr {-$value} }]
  }

  foreach move $moves {
    lassign $move iterm net
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    drop_idle_chain $old_net
  }

  # Failing paths from input ports. Run 17's tree and ECO passes left
  # rst_n into egress_hold_reg at -31.7 ps (run 15: +4.9 ps at sign-off):
  # the half-period input crosses 370 um. The capturing register gets a pad
  # where it stays within 35 ps after the mean and its own paths keep 5 ps
  # over the pad. A repeater halfway along the path's longest wire was tried
  # in run 17 and cost 21.7 ps, since the wire's delay lay mostly before the
  # point halfway between its pins.

  # The paths are read out first, since a later query of the timer frees
  # them (a crash in getProperty on run 17's checkpoint).
  set input_paths {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property [get_property $path endpoint_clock] name] ne "clk"} continue
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} continue
    set end_pin [get_property $path endpoint]
    lappend input_paths [list [get_full_name $start] [get_full_name $end_pin] [get_full_name [get_cells -of_objects $end_pin]] \
      [get_property $path slack]]
  }
  foreach item $input_paths {
    lassign $item start_name end_name cell_name slack
    puts $summary [format "input path from %s to %s: %.1f ps" $start_name $end_name $slack]
    set register [sta::sta_to_db_inst [get_cells $cell_name]]
    set clock_pin [$register findITerm CLK]
    set name $cell_name/CLK
    if {$clock_pin eq "NULL" || ![dict exists $port_pins $name]} continue
    lassign [corner_range $offsets $shifts [list $name]] earliest latest
    set launch [launch_slack [list $register]]
    set fits [expr {$launch - $slow_delay >= 5.0 && [lindex $latest 0] + $slow_delay <= 35.0 && [lindex $latest 1] + $fast_delay <= 35.0}]
    puts $summary [format "  %s at %.1f / %.1f ps off the mean, launch slack %.1f ps, %s" $name {*}$latest $launch \
      [expr {$fits ? "1 pad" : "no pad"}]]
    if {$fits} {
      lappend edits [list $clock_pin 1]
      add_shift [list $name] 1 $delay
    }
  }

  set padded 0
  foreach edit $edits {
    lassign $edit iterm count
    for {set index 0} {$index < $count} {incr index} {
      pad_ahead $iterm
      incr padded
    }
  }
  lassign [corner_range $offsets $shifts [dict keys $port_pins]] earliest latest
  puts $summary [format "pads: %d, clock pins lifted: [llength $moves]; port registers expected from %.1f to %.1f ps at SS and %.1f to %.1f ps at FF off the mean" \
    $padded [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
}
if {$padded || [llength $moves]} {
  legalize_new_cells
  lassign [destroy_changed_wires {}] touched destroyed
  puts $summary "port register edits: nets touched $touched, wires destroyed $destroyed"
  close $summary
  guide_new_nets
  save_stage 5_4_0_eco
  exec env PNR_ECO_EDITED=5_4_0_eco PNR_ECO_ROUTED=5_4_0_route \
    $::env(OPENROAD) -no_init -no_splash -threads $::env(PNR_THREADS) -exit $::env(PNR_DIR)/eco_route.tcl \
    > $out/logs/5_4_0_route_session.log 2>@1
  if {![file exists $out/5_4_0_route.odb]} {
    error "eco_launch.tcl: the route of the port register edits saved no block, see $out/logs/5_4_0_route_session.log"
  }
  exec env PNR_ECO_INPUT=5_4_0_route PNR_LAUNCH_SECOND=1 \
    $::env(OPENROAD) -no_init -no_splash -threads $::env(PNR_THREADS) -exit $::env(PNR_DIR)/eco_launch.tcl \
    > $out/logs/5_4_second_session.log 2>@1
  if {![file exists $out/5_4_route.odb]} {
    error "eco_launch.tcl: the second session saved no block, see $out/logs/5_4_second_session.log"
  }
  exit
}

# -----------------------------------------------------------------------------
# Failing launches
# -----------------------------------------------------------------------------

# Run 15's last setup misses after both ECO passes (-13.2 ps in the flow)
# all started at merge_rst_n_reg, a port register on a leaf that the tree
# had padded to the mean, and ended at clock gate enables and reset inputs
# across the east of the block. A register that starts a failing path moves
# its clock pin from its leaf buffer's output to that buffer's input, which
# takes the buffer's delay off its launch. The move is kept only where the
# worst slack of the failing endpoints gains, total slack does not fall,
# and the register stays within 40 ps of the mean arrival at both corners,
# inside the 44.4 ps that sign-off allows a port register. Its loads then
# see it about 30 ps earlier, so hold is repaired after the moves.
proc failing_paths {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property [get_property $path endpoint_clock] name] ne "clk"} continue
    lappend found [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  return $found
}

proc worst_of {endpoints} {
  set worst 1e9
  foreach pin $endpoints {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc worst_hold {} {
  return [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
}

# Distance (ps) of a register's clock pin from the mean arrival of the core
# clock's registers, worst of the two corners, measured as sign-off does
proc off_mean {clock_pin_name} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $registers clk]} {
    error "eco_launch.tcl: no register arrivals of clk"
  }
  set sums [dict create]
  set counts [dict create]
  set own [dict create]
  dict for {pin corners} [dict get $registers clk] {
    set name [get_full_name $pin]
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
      if {$name eq $clock_pin_name} {
        dict set own $corner $time
      }
    }
  }
  if {[dict size $own] == 0} {
    error "eco_launch.tcl: $clock_pin_name has no arrival of clk"
  }
  set worst 0.0
  dict for {corner time} $own {
    set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
    set worst [expr {max($worst, abs($time - $mean) * 1e12)}]
  }
  return $worst
}

# Failing endpoints of clk by the register that starts them. The flow's
# control clock paths are misjudged with two corners loaded and stay out.
# Each endpoint gives its worst path only, so a second register that starts
# paths to the same endpoints shows only once the first has moved: run 18
# moved record_lane[0] and signed off at -9.5 ps from record_lane[1] into
# the same gate_hold registers. The search is repeated until it finds no
# register that was not tried.
proc failing_starts {tried} {
  set starts [dict create]
  set cells [dict create]
  set count 0
  foreach item [failing_paths] {
    lassign $item start end
    incr count
    if {[catch {get_cells -quiet -of_objects $start} cell] || ![llength $cell]} continue
    set name [get_full_name $cell]
    if {[dict exists $tried $name]} continue
    dict lappend starts $name $end
    dict set cells $name $cell
  }
  return [list $count $starts $cells]
}

set touched {}
set moved_from {}
set moved 0
set tried [dict create]
set failing_endpoints {}
for {set round 1} {$round <= 4} {incr round} {
  lassign [failing_starts $tried] count starts cells
  puts $summary [format "round %d, failing endpoints at SS: %d, %d of them from %d registers not yet tried" \
    $round $count [tcl::mathop::+ 0 {*}[lmap item [dict values $starts] { llength $item }]] [dict size $starts]]
  if {![dict size $starts]} break

  dict for {name endpoints} $starts {
    dict set tried $name 1
    lappend failing_endpoints {*}$endpoints
    set inst [sta::sta_to_db_inst [dict get $cells $name]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      puts $summary "$name: no CLK pin, left"
      continue
    }
    set leaf_net [$clock_pin getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts $summary "$name: leaf [$leaf_net getName] not driven by a buffer, left"
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]

    set worst_before [worst_of $endpoints]
    set total_before [total_negative_slack -corner slow -max]
    set hold_before  [worst_hold]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    set worst_after [worst_of $endpoints]
    set total_after [total_negative_slack -corner slow -max]
    set hold_after  [worst_hold]
    set off [off_mean $name/CLK]
    set kept [expr {$worst_after > $worst_before && $total_after >= $total_before && $off <= 40.0}]
    puts $summary [format "%s from %s to %s: failing endpoints %.1f to %.1f ps, total %.1f to %.1f ps, hold %.1f to %.1f ps, %.1f ps off the mean, %s" \
      $name [$leaf_net getName] [$upper_net getName] $worst_before $worst_after $total_before $total_after \
      $hold_before $hold_after $off [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      continue
    }
    incr moved
    lappend moved_from [$leaf_net getName]
    lappend touched [$upper_net getName]
  }
}
set failing_endpoints [lsort -unique $failing_endpoints]
puts $summary "registers moved: $moved"

# Leaves that the moves emptied lose their buffers; the others are routed
# again.
set idle 0
foreach name [lsort -unique $moved_from] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set count [drop_idle_chain $net]
  if {$count} {
    incr idle $count
  } else {
    lappend touched [$net getName]
  }
}
puts $summary "buffers left driving nothing and removed: $idle"
set names $touched
set touched {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# The second session judges hold whatever moved, since the pads of the
# first make their registers capture later.
if {!$moved && !$second} {
  close $summary
  save_stage 5_4_route
  exit
}

# The pads are judged in each sign-off mode at SS and FF alone
# (hold_pads.tcl). Run 18 repaired hold here on the flow SDC with both
# corners loaded: it read -1.4 to +10.0 ps, cost the failing endpoints
# 7.3 ps of setup, and sign-off read -6.5 ps in shift on ingress registers
# that the first session's pads made capture later.
source $::env(PNR_DIR)/hold_pads.tcl
set hold_before [worst_hold]
set count_before [llength [$block getInsts]]
lassign [pad_hold_misses $out/logs/launch_hold $spef $margin $::env(PNR_ECO_PORT_HOLD_MARGIN) $::env(PNR_ECO_SETUP_MARGIN) \
  $::env(PNR_ECO_HOLD_SDCS) [lindex $::env(PNR_ECO_HOLD_SDCS) 0]] judged pads short ports
set repaired [expr {[llength [$block getInsts]] - $count_before}]
puts $summary [format "hold pads judged at SS and FF alone in each mode, %.0f ps margin and %.0f ps after inputs: %d endpoints, %d buffers, %d short of setup room, %d output ports left unpadded" \
  $margin $::env(PNR_ECO_PORT_HOLD_MARGIN) $judged $pads $short $ports]
if {$repaired} {
  read_parasitics
}
if {!$moved && !$repaired} {
  puts $summary [format "hold: worst %.1f ps in the flow, nothing to pad" $hold_before]
  close $summary
  save_stage 5_4_route
  exit
}

legalize_new_cells
puts $summary [format "after the pads: worst hold %.1f to %.1f ps in the flow, setup of the failing endpoints %.1f ps" \
  $hold_before [worst_hold] [worst_of $failing_endpoints]]

lassign [destroy_changed_wires $touched] touched destroyed
puts $summary "nets touched $touched, wires destroyed $destroyed"
close $summary

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The nets that the hold repair creates get no guides from this session's
# router (ODB-0232 at the top), so the edited block is routed in a session
# of its own, as in the ECO passes.
guide_new_nets
save_stage 5_4_1_eco
exec env PNR_ECO_EDITED=5_4_1_eco PNR_ECO_ROUTED=5_4_route \
  $::env(OPENROAD) -no_init -no_splash -threads $::env(PNR_THREADS) -exit $::env(PNR_DIR)/eco_route.tcl \
  > $out/logs/5_4_route_session.log 2>@1
if {![file exists $out/5_4_route.odb]} {
  error "eco_launch.tcl: the route of the edits saved no block, see $out/logs/5_4_route_session.log"
}
