# =============================================================================
# top_floorplan.tcl : top outline, lanes, memories and pins
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

read_technology
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design rxdec_top
apply_settings
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc instances_of {master_name {pattern *}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
}

proc instance_named {master_name pattern} {
  set found [instances_of $master_name $pattern]
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0 1]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The lanes stand in a row on the south channel and reach up to the north
# strip, which is 12% of the height. The width follows at 1.9:1, so that
# the short revision without the strip is about 2.15:1.
set aspect      1.9
set north_strip 0.12
set margin      2.16
set grid_x      0.432
set grid_y      2.16
set channel     [expr {floor(12.0 / $grid_x) * $grid_x}]

set lanes [lmap item [instances_of rxdec_lane] { lindex $item 1 }]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

set lane_y     [expr {ceil(($margin + $channel) / $grid_y) * $grid_y}]
set die_height [expr {ceil(($lane_y + $lane_height) / (1.0 - $north_strip) / $grid_y) * $grid_y}]
set die_width  [expr {ceil($aspect * $die_height / $grid_x) * $grid_x}]
set strip_y    [expr {(1.0 - $north_strip) * $die_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Four lanes side by side east of the west third, u_lane0 to the west, with
# channels under 12 um. Their pins face the south channel, where the dispatch
# bus runs east and the record buses run to the merge.
set lane_x [expr {ceil($die_width / 3.0 / $grid_x) * $grid_x}]
set x $lane_x
foreach lane $lanes {
  $lane setOrient R0
  $lane setLocation [expr {round($x * $dbu)}] [expr {round($lane_y * $dbu)}]
  $lane setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $channel}]
}
set lanes_end [expr {$x - $channel}]
set east_column [expr {$die_width - $margin - $lanes_end}]

# The channels between lanes are kept for routing. In the first routed
# attempt the placer filled them with logic whose nets then crossed the
# lanes on M6 alone, and global routing overflowed in rows over the lanes.
# Soft blockages keep global placement out, and leave room for buffers.
set lane_top [expr {$lane_y + $lane_height}]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set channel_x [expr {$lane_x + $index * ($lane_width + $channel) - $channel}]
  set blockage [odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] [expr {round($lane_y * $dbu)}] \
    [expr {round(($channel_x + $channel) * $dbu)}] [expr {round($lane_top * $dbu)}]]
  $blockage setSoft
}

# The lane's abstract leaves its outer 0.432 um at each side and its top
# 1.06 um free of M5 obstruction, where its GDS has M5. Top wires routed
# there shorted to the lane's supply in LVS (two shorts), so the strips are
# obstructed on M1 to M5 at the top. No lane pin lies in them.
set lane_core [list 0.432 [expr {$lane_width - 0.432}] 197.663]
foreach lane $lanes {
  set box [$lane getBBox]
  set left   [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right  [um [$box xMax]]
  set top    [um [$box yMax]]
  lassign $lane_core inner_left inner_right inner_top
  set strips [list \
    [list $left $bottom [expr {$left + $inner_left}] $top] \
    [list [expr {$left + $inner_right}] $bottom $right $top] \
    [list $left [expr {$bottom + $inner_top}] $right $top]]
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach strip $strips {
      lassign $strip x1 y1 x2 y2
      odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
  }
}

# -----------------------------------------------------------------------------
# Flow memories
# -----------------------------------------------------------------------------

# The three flow memories stand side by side under the north strip, flush
# with the west core edge, pins east. The header key is westmost, next to
# the header AES, and the key and IV rows sit nearest the dispatcher.
set x $margin
foreach pattern {*u_hpkey_ram* *u_key_ram* *u_ivh_ram*} {
  set ram [instance_named fakeram7_256x256 $pattern]
  set ram_height [um [[$ram getMaster] getHeight]]
  place_facing $ram $x [expr {$strip_y - $ram_height}] east $grid_x $grid_y
  set x [expr {$x + [um [[$ram getMaster] getWidth]] + $channel}]
}
set flow_end [expr {$x - $channel}]

# The base leaves the north strip to the classifier's later table, so its
# rows are taken out and the logic takes the places that it has in the
# shorter revision. Run 34 placed the header AES in the strip, 29 um high
# along the die, and its round loop missed setup by 128 ps after the tree.
# A soft blockage there (run 36) left the rows in the placer's density
# target, which then spread the west logic over the whole die.
set rows_removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($strip_y * $dbu)} {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
puts "rows removed from the north strip: $rows_removed"

# -----------------------------------------------------------------------------
# Number and window memories
# -----------------------------------------------------------------------------

# The four window banks form one column against the lanes, and the number
# memory stands one channel west of it. Both face west to the replay logic,
# between them and the parser at the ingress pins. Both start level with the
# lanes, so that the south channel stays open to the west. Standing on the
# core's south edge, they closed its mouth, and global routing overflowed
# there (134 of 142 overflowing gcells at the third iteration). Abutted
# banks left three M4 spacing markers between each bank's lowest pin and
# the bank below, so one row of the grid separates them, under a hard
# blockage.
set windows [lmap item [instances_of fakeram7_128x64 *u_win_ram*] { lindex $item 1 }]
set window_width [um [[[lindex $windows 0] getMaster] getWidth]]
set window_x [expr {floor(($lane_x - $window_width) / $grid_x) * $grid_x}]
set y $lane_y
foreach window $windows {
  # Half a row on top, since place_facing rounds down to the grid, and the
  # sum in floating point had taken the eighth run's gap back to zero.
  place_facing $window $window_x [expr {$y + $grid_y / 2}] west $grid_x $grid_y
  set y [expr {$y + [um [[$window getMaster] getHeight]]}]
  if {$window ne [lindex $windows end]} {
    odb::dbBlockage_create $block [expr {round($window_x * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($window_x + $window_width) * $dbu)}] [expr {round(($y + $grid_y) * $dbu)}]
    set y [expr {$y + $grid_y}]
  }
}
set window_top $y

set number [instance_named fakeram_256x64 *u_pn_ram*]
set number_x [expr {$window_x - $channel - [um [[$number getMaster] getWidth]]}]
place_facing $number $number_x $lane_y west $grid_x $grid_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ingress on the west edge, egress on the east edge, both below the strip so
# that they keep their places in the short revision. AXI4-Lite pins sit on
# the north edge over the flow table, in bus order, and clock, reset, phase
# and test pins on the south edge under the lanes, clk in the middle.
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set side_low  [expr {2 * $margin}]
set side_high [expr {$strip_y - 2 * $margin}]
set clock_x   [expr {($lane_x + $lanes_end) / 2}]

place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_matching {in_*}]  -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [ports_matching {out_*}] -region right:$side_low-$side_high
set_io_pin_constraint -pin_names [ports_matching {s_axil_*}] -region top:$side_low-$flow_end
set_io_pin_constraint -pin_names [ports_matching {rst_n ctl_phase test_mode scan_*}] \
  -region bottom:$lane_x-$lanes_end
set_io_pin_constraint -group -order -pin_names [ports_matching {in_tdata*}]
set_io_pin_constraint -group -order -pin_names [ports_matching {out_tdata*}]
set_io_pin_constraint -group -order -pin_names [ports_matching {s_axil_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $out/reports/floorplan.rpt w]
set short_height [expr {$die_height - ($die_height - $strip_y)}]
puts $report [format "%-26s %9.3f x %.3f um (%.2f:1)" "die"           $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "%-26s %9.3f x %.3f um (%.2f:1)" "short revision" $die_width $strip_y [expr {$die_width / $strip_y}]]
puts $report [format "%-26s %9.3f um" "north strip from"     $strip_y]
puts $report [format "%-26s %9.3f x %.3f um" "lane"          $lane_width $lane_height]
puts $report [format "%-26s %9.3f um" "lane channel"         $channel]
puts $report [format "%-26s %9.3f um" "lanes from"           $lane_x]
puts $report [format "%-26s %9.3f um" "east column"          $east_column]
puts $report [format "%-26s %9.3f um" "flow memories to"     $flow_end]
puts $report [format "%-26s %9.3f um" "window column top"    $window_top]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-26s %-10s %-4s %9.3f %9.3f" [[$inst getMaster] getName] [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

if {$east_column < $channel} {
  error [format "east column of %.1f um is narrower than a channel" $east_column]
}

save_stage 2_1_floorplan
