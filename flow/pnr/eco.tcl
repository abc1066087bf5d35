# =============================================================================
# eco.tcl : timing repair on the routed block
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl

set reports $out/reports
set routed  $::env(PNR_ECO_INPUT)

# -----------------------------------------------------------------------------
# Parasitics of the routed block
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the block, so it runs in a
# session of its own and this one reads only the SPEF. The vias get the
# platform's resistance first, as in the final stage.
set spef    $out/eco_input.spef
set extract $out/logs/eco_extract.tcl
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
  > $out/logs/eco_extract.log 2>@1
if {![file exists $spef]} {
  error "eco.tcl: extraction wrote no SPEF, see $out/logs/eco_extract.log"
}

load_clocked_stage $routed
set block [ord::get_db_block]

read_parasitics

# The global router loads its guides before the first edit. Without that,
# its callbacks crashed on the first resized cell (signal 11 in
# GRouteDbCbk).
if {![grt::have_routes]} {
  error "eco.tcl: $routed.odb holds no global routes"
}

proc slack_summary {label} {
  set line [format "%-8s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup %6.1f ps (TNS %7.1f ps) hold %6.1f ps (TNS %7.1f ps)" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  return $line
}

# Each pass keeps a report of its own.
set summary_file $reports/eco_$::env(PNR_ECO_EDITED).rpt
set summary [open $summary_file w]
fconfigure $summary -buffering line
puts $summary [slack_summary before]

# -----------------------------------------------------------------------------
# Snapshot of cells and connections
# -----------------------------------------------------------------------------

# A cell's state leaves out its Vt flavour, since the twins share footprint
# and pins, and a swap between them needs no new routing.
proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set states [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set cells_before [cell_states]
set pins_before  [net_pins]

# -----------------------------------------------------------------------------
# Clock gates ahead of late launches
# -----------------------------------------------------------------------------

# The tree balances gated branches against the free registers with delay
# buffers ahead of the gates, and the worst paths started at registers behind
# such a gate. A gate that heads the start of a failing path moves its clock
# pin up past one delay buffer, and keeps the move only if worst slack holds
# and total slack gains. Hold at its registers is repaired below.
proc gate_of {register} {
  # A path from an input port names the port's first cell, which has no
  # clock pin.
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc balance_buffer_ahead {gate} {
  set net [[$gate findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc late_gates {} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {![llength $cell]} continue
    set gate [gate_of [sta::sta_to_db_inst $cell]]
    if {$gate ne "" && [lsearch $gates $gate] < 0} {
      lappend gates $gate
    }
  }
  return $gates
}

set advanced 0
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach gate [late_gates] {
    set buffer [balance_buffer_ahead $gate]
    if {$buffer eq ""} continue
    set before [worst_slack -corner slow -max]
    set total_before [total_negative_slack -corner slow -max]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    set after [worst_slack -corner slow -max]
    set total_after [total_negative_slack -corner slow -max]
    set kept [expr {$after >= $before && $total_after > $total_before}]
    puts $summary [format "gate %s past %s: worst %.1f to %.1f ps, total %.1f to %.1f ps, %s" \
      [$gate getName] [$buffer getName] $before $after $total_before $total_after [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
      $clock_pin disconnect
      $clock_pin connect $old_net
      continue
    }
    incr moved
    incr advanced

    # A delay buffer left without loads goes, since the router stops on a
    # net that has only a driver (DRT-0222).
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  if {!$moved} break
}
puts $summary "clock gates advanced: $advanced"

# -----------------------------------------------------------------------------
# Clock gates on late enables
# -----------------------------------------------------------------------------

# The gates are RVT, whose enable needs about 57 ps of setup at SS, against
# about 36 ps in SLVT. Run 14's one setup miss (-14.5 ps) was the enable of
# a parser gate fed from in_tvalid, which arrives 360 ps after the mean
# while the gate's clock comes 259 ps before it. A gate whose enable misses
# setup takes its SLVT twin, which needs no new routing, and keeps it only
# if worst setup slack gains and worst hold at both corners holds.
# The paths are read before the first swap, since a swap frees them.
set late_enables {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  if {[string match */ENA [get_full_name $endpoint]]} {
    lappend late_enables $endpoint
  }
}
set gate_swaps 0
foreach endpoint $late_enables {
  set cell [get_cells -of_objects $endpoint]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(ICG[A-Za-z0-9]+)_ASAP7_75t_(R|L)$} $master -> footprint]} continue
  set worst_before [worst_slack -corner slow -max]
  set before [get_property $endpoint slack_max]
  set hold_before [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
  replace_cell $cell ${footprint}_ASAP7_75t_SL
  read_parasitics
  set after [get_property $endpoint slack_max]
  set worst_after [worst_slack -corner slow -max]
  set hold_after [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
  set kept [expr {$after > $before && $worst_after >= $worst_before
                  && $hold_after >= min($hold_before, $::env(PNR_ECO_HOLD_MARGIN))}]
  puts $summary [format "gate %s to SLVT: enable slack %.1f to %.1f ps, worst hold %.1f to %.1f ps, %s" \
    [get_full_name $cell] $before $after $hold_before $hold_after [expr {$kept ? "kept" : "undone"}]]
  if {!$kept} {
    replace_cell $cell $master
    read_parasitics
    continue
  }
  incr gate_swaps
}
puts $summary "clock gates in SLVT: $gate_swaps"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Repair does not start an incremental route, because that rebuilt changed
# nets from the old guides and stopped where they no longer reached every
# pin (RSZ-0074). Buffer removal is left out, since merging two nets stopped
# the global router's callbacks (GRT-0013). Setup is repaired in rounds, each
# judged on the SPEF read again, while the worst slack gains a picosecond.
set setup_margin $::env(PNR_ECO_SETUP_MARGIN)
set hold_margin  $::env(PNR_ECO_HOLD_MARGIN)

# A round that only resizes keeps every cell and net, so it is taken back
# by restoring the masters when it loses worst slack. Run 12's second pass
# went from -111.5 to -130.9 ps in its second round and kept it.
proc cell_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc repair_setup_rounds {label resize_only args} {
  global setup_margin summary block
  for {set round 0} {$round < 3} {incr round} {
    set before [worst_slack -corner slow -max]
    set total_before [total_negative_slack -corner slow -max]
    if {$before >= $setup_margin} break
    if {$resize_only} {
      set masters [cell_masters]
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal {*}$args
    read_parasitics
    set after [worst_slack -corner slow -max]
    puts $summary [format "%s setup round %d: worst slack %.1f to %.1f ps" $label $round $before $after]
    if {$resize_only && $after < $before} {
      if {[llength [$block getInsts]] != [dict size $masters]} {
        error "eco.tcl: a resize-only round changed the cell count"
      }
      set restored 0
      dict for {name master} $masters {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
          replace_cell [get_cells $name] $master
          incr restored
        }
      }
      read_parasitics
      puts $summary [format "%s setup round %d taken back: %d cells restored, worst slack %.1f ps (TNS %.1f to %.1f ps)" \
        $label $round $restored [worst_slack -corner slow -max] $total_before [total_negative_slack -corner slow -max]]
      break
    }
    # The worst path can be a control clock path that two corners in one
    # session misjudge, and that no round moves, so a round that still
    # gains total slack goes on.
    set total_after [total_negative_slack -corner slow -max]
    if {$after - $before < 1.0 && $total_after - $total_before < 5.0} break
  }
}

# Slew first, on the extracted wires: no stage after the tree repairs it,
# and routing left scan inputs at the end of long chain hops over the limit.
# repair_design read those nets without their SPEF and left them, so the
# driver of each pin over the limit is sized up one step in its family, in
# up to three rounds.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
      error "eco.tcl: unparsed line in $file: $line"
    }
    lappend pins [lindex $line 0]
  }
  close $channel
  return [lsort -unique $pins]
}

proc drive_strength {size} {
  regsub {f$} $size {} size
  regsub {^xp} $size {0.} size
  regsub {^x} $size {} size
  return $size
}

proc next_size {master_name} {
  if {![regexp {^(.*?)(xp[0-9]+|x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> family size flavour]} {
    return ""
  }
  set current [drive_strength $size]
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^(.*?)(xp[0-9]+|x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> other_family other_size other_flavour]} continue
      if {$other_family ne $family || $other_flavour ne $flavour} continue
      set strength [drive_strength $other_size]
      if {$strength > $current && $strength < $best_strength} {
        set best [$master getName]
        set best_strength $strength
      }
    }
  }
  return $best
}

set slew_before [llength [slew_violators $reports/eco_electrical_before.rpt]]
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_violators $reports/eco_electrical_round$round.rpt] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set changed 0
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set bigger [next_size [get_property [get_lib_cells -of_objects $cell] name]]
    if {$bigger eq ""} continue
    replace_cell $cell $bigger
    incr changed
  }
  if {!$changed} break
  incr upsized $changed
  read_parasitics
}

set slew_after [llength [slew_violators $reports/eco_electrical_sized.rpt]]
puts $summary [format "slew: %d pins over the limit, %d drivers sized up, %d pins left" \
  $slew_before $upsized $slew_after]

# Sign-off holds the registers' clock pin slew to 60 ps at TT, a corner
# that the flow does not load. The lane's fourth run read 63.3 ps at TT on
# 7 pins where the flow read 67.1 ps at SS, so the driver of every register
# clock pin over 58 ps at SS is sized up one step, in up to three rounds.
set clock_limit 58.0
set clock_upsized 0
for {set round 0} {$round < 3} {incr round} {
  set clock_drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend clock_drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set changed 0
  foreach name [lsort -unique $clock_drivers] {
    set cell [get_cells $name]
    set bigger [next_size [get_property [get_lib_cells -of_objects $cell] name]]
    if {$bigger eq ""} continue
    replace_cell $cell $bigger
    incr changed
  }
  if {!$changed} break
  incr clock_upsized $changed
  read_parasitics
}
puts $summary [format "clock pins over %.0f ps at SS: %d drivers sized up, worst now %.1f ps" \
  $clock_limit $clock_upsized [clock_pin_slew]]
puts $summary [slack_summary electrical]

# The first hold repair may take the kit's hold buffers, which the dont-use
# list bars with every *xp* cell. At FF HB4xp67 gives about 40 ps where BUFx2
# gives 17, so a miss takes fewer cells. Run 11's ECO put 160 BUFx2 among the
# 251 already at the ingress pins (20 x 17 um on the west edge), and the
# detailed route of the edited top still had 478 shorts there after 12
# iterations. The second repair goes back to the plain buffers, since with
# the hold buffers alone the repair left 55 endpoints at the lanes' inputs,
# where the slow corner has no room for their delay.
set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# A pass with PNR_ECO_SIZE_ONLY set only resizes cells. The lane's second
# pass inserted a buffer at the far end of a 100 um net, whose new net had
# no wire in the session: it read +5.7 ps there and -13.8 ps once routed.
# Without buffering it swapped the inputs of five cells, whose nets the SPEF
# then no longer matched (STA-1651), and read +5.7 ps against -13.2 ps.
if {[info exists ::env(PNR_ECO_SIZE_ONLY)]} {
  repair_setup_rounds first 1 -skip_buffering -skip_gate_cloning -skip_pin_swap
} else {
  repair_setup_rounds first 0
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use $hold_buffers
read_parasitics
# The second rounds only resize. In the lane's second routed run a second
# round with buffering read 21 ps worse on the SPEF read again (a split net
# keeps its old RC tree on the driver). A resized cell keeps its nets and
# their extracted wires, where a pin swap leaves the SPEF unmatched.
repair_setup_rounds second 1 -skip_buffering -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
read_parasitics

# -----------------------------------------------------------------------------
# Repeaters on long nets
# -----------------------------------------------------------------------------

# A pin still over the slew limit after sizing sits at the end of a wire too
# long for any driver: run 12 read 0.416 ns at loads 140 um from a BUFx24.
# Its net gets a repeater halfway between the driver and the centre of the
# loads that stand over 30 um from it. Clock nets are left out. The step
# comes after the repairs: run 13 inserted them before, the repairs then ran
# without parasitics for the new nets (EST-0027), and the saved block's new
# nets had no guides, so the route of the edits found none (have_routes).
set repeater_cell BUFx12f_ASAP7_75t_SL
# The nets are listed before the first repeater, so that a net with
# several pins over the limit gets one repeater and not a chain.
set repeaters 0
set far_limit [expr {30.0 * [$block getDbUnitsPerMicron]}]
set slow_nets {}
foreach name [slew_violators $reports/eco_electrical_sized.rpt] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "eco.tcl: slew violator $name matches [llength $pin] pins"
  }
  if {[llength [get_property $pin clocks]]} continue
  lappend slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
}
foreach net [lsort -unique $slow_nets] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} continue
  lassign [$driver getAvgXY] -> driver_x driver_y
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $far_limit} continue
    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $far]} continue
  set micron [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $micron}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $micron}]
  insert_buffer -buffer_cell $repeater_cell -load_pins $far \
    -location [list $x $y] -buffer_name eco_slew_repeater_$repeaters -net_name eco_slew_repeater_${repeaters}_net
  puts $summary [format "slew repeater %d on %s at (%.1f, %.1f) um for %d loads" $repeaters [$net getName] $x $y [llength $far]]
  incr repeaters
}
if {$repeaters} {
  read_parasitics
}
puts $summary [format "slew: %d repeaters, %d pins left" $repeaters \
  [llength [slew_violators $reports/eco_electrical_after.rpt]]]


puts $summary [slack_summary repaired]

# -----------------------------------------------------------------------------
# SLVT recovery
# -----------------------------------------------------------------------------

# The repairs leave the lane near the specification's 25% of SLVT cells.
# SLVT cells whose output keeps 25 ps of setup slack go back to their LVT
# twins, most slack first, 500 at a time, and a batch that costs worst or
# total slack is undone. The twins share the footprint and pins, so the
# swaps need no new routing and the extracted parasitics stay valid.
proc slvt_share {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

set slvt_before [slvt_share]
set slvt_margin 25.0
set batch_size  500
set db [ord::get_db]

# Cells of the clock tree and the clock gates stay as they are. A gate's
# output is a clock, whose slack says nothing of its enable, and run 15's
# first pass took the gates that the step above had put in SLVT back to
# LVT, which left an enable 4 ps short at the final stage.
proc drives_clock {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} continue
  if {[drives_clock $inst]} continue
  set twin [string range $master 0 end-2]L
  if {[$db findMaster $twin] eq "NULL"} continue
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $output] != 1} continue
  set slack [get_property $output slack_max]
  if {$slack >= $slvt_margin} {
    lappend candidates [list [$inst getName] $slack $master $twin]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]

set worst_floor [expr {min($setup_margin, [worst_slack -corner slow -max])}]
set total_floor [total_negative_slack -corner slow -max]
set recovered 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
  foreach candidate $batch {
    replace_cell [get_cells [lindex $candidate 0]] [lindex $candidate 3]
  }
  read_parasitics
  if {[worst_slack -corner slow -max] < $worst_floor - 0.5 || [total_negative_slack -corner slow -max] < $total_floor - 5.0} {
    foreach candidate $batch {
      replace_cell [get_cells [lindex $candidate 0]] [lindex $candidate 2]
    }
    read_parasitics
    break
  }
  incr recovered [llength $batch]
}
puts $summary [format "SLVT recovery: %d of %d candidates to LVT, SLVT cells %.1f%% to %.1f%%" \
  $recovered [llength $candidates] $slvt_before [slvt_share]]
puts $summary [slack_summary recovered]

# -----------------------------------------------------------------------------
# Hold pads where the repair gave up
# -----------------------------------------------------------------------------

# With PNR_ECO_HOLD_PADS set (the top): the repair leaves endpoints that it
# cannot mend (RSZ-0064), at the top the AXI4-Lite registers behind rst_n
# and s_axil_aresetn, 22 to 27 ps short in sign-off at every corner. The
# control clock is generated at a divider, and with both corners loaded the
# timer mixes their latencies up to the divider, so hold on it is judged
# here as sign-off judges it: the edited block is written, and a session for
# each corner (hold_judge.tcl) lists the endpoints under the margin. Each
# gets a chain of buffers at its pin long enough at both corners.
source $::env(PNR_DIR)/hold_pads.tcl

proc judge_hold {corner sdc {pins {}}} {
  global out spef hold_margin
  judge_hold_session $out/logs/eco_hold $out/logs/eco_hold_input.odb $spef $hold_margin $corner $sdc $pins
}

if {[info exists ::env(PNR_ECO_HOLD_PADS)]} {
  set pad_cell BUFx2_ASAP7_75t_R
  # A BUFx2 driving the next one: about 28 ps at SS and 15 ps at FF. The
  # chain's length is set from the lower figures and its setup cost from
  # the higher one.
  set pad_delays {SS 25.0 FF 13.0}
  set pad_setup_cost 28.0
  # Every mode that sign-off times is judged: the shift mode clocks the
  # control registers through the divider's gate and times the inputs from
  # the mean arrival, so its hold misses differ from the flow SDC's.
  write_db $out/logs/eco_hold_input.odb
  set needed [dict create]
  foreach sdc $::env(PNR_ECO_HOLD_SDCS) {
    foreach corner {FF SS} {
      dict for {pin slack} [judge_hold $corner $sdc] {
        set count [expr {int(ceil(($hold_margin - $slack) / [dict get $pad_delays $corner]))}]
        if {![dict exists $needed $pin] || [dict get $needed $pin] < $count} {
          dict set needed $pin $count
        }
      }
    }
  }
  set setup_slow [dict create]
  if {[dict size $needed]} {
    lassign [judge_hold SS $::env(PNR_SDC) [dict keys $needed]] hold_slow setup_slow
  }
  file delete $out/logs/eco_hold_input.odb

  # A chain stops where it would take the endpoint's setup slack at SS under
  # the setup margin; such endpoints are counted as short.
  set pads 0
  set ports 0
  set short 0
  dict for {pin count} $needed {
    # An output port's hold is the budget's, with no cell of the block to pad.
    if {[llength [get_ports -quiet $pin]]} {
      incr ports
      continue
    }
    if {[dict exists $setup_slow $pin]} {
      set room [expr {int(floor(([dict get $setup_slow $pin] - $setup_margin) / $pad_setup_cost))}]
      if {$room < $count} {
        incr short
        set count [expr {max(0, $room)}]
      }
    }
    set load [get_pins -quiet $pin]
    if {![llength $load]} {
      set load [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {[llength $load] != 1} {
      error "eco.tcl: the hold judge's endpoint $pin matches [llength $load] pins"
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $pad_cell -load_pins $load \
        -buffer_name eco_hold_pad_${pads} -net_name eco_hold_pad_${pads}_net
      incr pads
    }
  }
  read_parasitics
  puts $summary [format "hold pads judged at SS and FF alone in each mode: %d endpoints, %d buffers, %d short of setup room, %d output ports left unpadded" \
    [dict size $needed] $pads $short $ports]
  puts $summary [slack_summary padded]
}

# -----------------------------------------------------------------------------
# Legalization of new and resized cells
# -----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move and the routing of the rest stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  if {[lindex [dict get $cells_before $name] 0] ne $footprint} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

detailed_placement
check_placement -verbose

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

# A net is rerouted when its pins changed, or when one of its cells is new,
# resized or moved.
set cells_after [cell_states]
set pins_after  [net_pins]

set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  }
}

set touched [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

set added 0
set resized 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
puts $summary [format "cells added %d, resized %d, removed %d, moved or changed %d" \
  $added $resized $removed [llength $changed_cells]]
puts $summary [format "nets touched %d, wires destroyed %d" [dict size $touched] $destroyed]

# With PNR_ECO_EDITED set, the edited block is saved here and eco_route.tcl
# routes it in a session of its own. At the top, the global router of this
# session had loaded its nets before the repair, and the nets that the repair
# created got no guides: every net of 936 new cells was left unrouted
# (ODB-0232). A new session's router loads them with the rest.
if {[info exists ::env(PNR_ECO_EDITED)]} {
  close $summary
  save_stage $::env(PNR_ECO_EDITED)
  exit
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Each touched net is disconnected from one pin and joined again inside the
# incremental route, so that the global router takes it as changed. A full
# global route with the other wires in place overflowed (GRT-0116).
foreach item $::env(PNR_ROUTE_ADJUST) {
  lassign [split $item :] layer fraction
  set_global_routing_layer_adjustment $layer $fraction
}
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set violations 0
if {[dict size $touched] > 0} {
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -output_maze $out/logs/eco_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  set violations [detailed_route_num_drvs]
}
puts $summary "detailed route: $violations violations left"
close $summary

set summary [open $summary_file]
puts [read $summary]
close $summary

if {![design_is_routed -verbose]} {
  error "eco.tcl: nets are left unrouted"
}
if {$violations > 0} {
  error "eco.tcl: $violations violations left, see $reports/eco_drc.rpt"
}

save_stage 5_2_route
