# =============================================================================
# eco_launch.tcl : late launch registers moved up their clock leaf
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl

set reports $out/reports
set routed  $::env(PNR_ECO_INPUT)
set margin  $::env(PNR_ECO_HOLD_MARGIN)

# -----------------------------------------------------------------------------
# Parasitics of the routed block
# -----------------------------------------------------------------------------

# Extracted in a session of its own, with the platform's via resistance, as
# in the ECO passes.
set spef    $out/eco_launch_input.spef
set extract $out/logs/eco_launch_extract.tcl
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
  > $out/logs/eco_launch_extract.log 2>@1
if {![file exists $spef]} {
  error "eco_launch.tcl: extraction wrote no SPEF, see $out/logs/eco_launch_extract.log"
}

load_clocked_stage $routed
set block [ord::get_db_block]

# The global router loads its guides before the first edit, as in the ECO.
if {![grt::have_routes]} {
  error "eco_launch.tcl: $routed.odb holds no global routes"
}

proc read_parasitics {} {
  global spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_parasitics

set summary [open $reports/eco_launch.rpt w]
fconfigure $summary -buffering line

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
set starts [dict create]
set cells [dict create]
set count 0
foreach item [failing_paths] {
  lassign $item start end
  incr count
  if {[catch {get_cells -quiet -of_objects $start} cell] || ![llength $cell]} continue
  set name [get_full_name $cell]
  dict lappend starts $name $end
  dict set cells $name $cell
}
puts $summary [format "failing endpoints at SS: %d, %d of them from %d registers" \
  $count [tcl::mathop::+ 0 {*}[lmap item [dict values $starts] { llength $item }]] [dict size $starts]]

set touched {}
set moved 0
dict for {name endpoints} $starts {
  set inst [sta::sta_to_db_inst [dict get $cells $name]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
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
  lappend touched $leaf_net $upper_net
}
puts $summary "registers moved: $moved"

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# Pins of every net before the repair, so that the nets it splits are found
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

if {!$moved} {
  close $summary
  save_stage 5_4_route
  exit
}

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set hold_before [worst_hold]
if {$hold_before < $margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 1
  read_parasitics
}

# The repair's buffers are legalized with every other cell locked, so that
# the routing of the rest stays valid. Run 15's first try left three of
# them off the rows, and the fill stopped on them (DPL-0033).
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
puts $summary [format "hold repair: worst hold %.1f to %.1f ps, setup of the failing endpoints %.1f ps" \
  $hold_before [worst_hold] [worst_of [concat {*}[dict values $starts]]]]

set pins_after [net_pins]
dict for {name pins} $pins_after {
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
puts $summary "nets touched [llength [lsort -unique $touched]], wires destroyed $destroyed"
close $summary

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The nets that the hold repair creates get no guides from this session's
# router (ODB-0232 at the top), so the edited block is routed in a session
# of its own, as in the ECO passes.
save_stage 5_4_1_eco
exec env PNR_ECO_EDITED=5_4_1_eco PNR_ECO_ROUTED=5_4_route \
  $::env(OPENROAD) -no_init -no_splash -threads $::env(PNR_THREADS) -exit $::env(PNR_DIR)/eco_route.tcl \
  > $out/logs/5_4_route_session.log 2>@1
if {![file exists $out/5_4_route.odb]} {
  error "eco_launch.tcl: the route of the edits saved no block, see $out/logs/5_4_route_session.log"
}
