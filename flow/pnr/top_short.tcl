# =============================================================================
# top_short.tcl : shorter outline from the base floorplan
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

read_technology
read_libraries
read_db $::env(PNR_BASE_FLOORPLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The base outline loses its north strip, 12% of its height, and keeps its
# origin and width. Lanes, number and window memories and the soft channel
# blockages stay where the base floorplan put them.
set north_strip 0.12
set margin      2.16
set grid_x      0.432
set grid_y      2.16

set base_die    [$block getDieArea]
set die_width   [um [$base_die xMax]]
set base_height [um [$base_die yMax]]
set die_height  [expr {round((1.0 - $north_strip) * $base_height * $dbu) / double($dbu)}]

# The base's placement blockages are taken off while the rows are made
# again, and put back after. Left in place, the soft channel blockages cut
# the new rows, and the tap stage's halo took the rest: run 9's shorter
# revision had no row in the channels between the lanes, its clock root
# buffers went to the channel south of the lanes, and the root net was
# routed over 982 um (323 ps of wire to one branch).
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}

# The lanes reach 0.95 um short of the new north edge, above the base's core
# margin, so the core runs up to one row below that edge.
set row_height 0.27
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $row_height}]] \
  -site asap7sc7p5t

foreach item $blockages {
  lassign $item x_low y_low x_high y_high soft
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  if {$soft} {
    $blockage setSoft
  }
}

source $platform/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_top [um [$core yMax]]

# -----------------------------------------------------------------------------
# South channel
# -----------------------------------------------------------------------------

# Without the north strip the south channel is the only way east below M6,
# and the lanes' record buses and the dispatch bus to the eastern lanes fill
# it. Logic placed there took its M2 and its pin access: the first global
# route of this outline overflowed only there, in the gcell columns at the
# east end of u_lane2's pins and at u_lane3's west edge. The rows under
# u_lane1 to u_lane3 are therefore cut above a band of four, which keeps a
# place within the legalizer's reach for the south pins' buffers and the
# bus repeaters.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxdec_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] { lindex $item 1 }]

set band_rows  4
set band_top   [expr {round(($margin + $band_rows * $row_height) * $dbu)}]
set lanes_low  [[[lindex $lanes 0] getBBox] yMin]
set cut_west   [[[lindex $lanes 1] getBBox] xMin]
set cut_east   [[[lindex $lanes end] getBBox] xMax]

set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top || [$box yMax] > $lanes_low} continue
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  set x_low      [$box xMin]
  set x_high     [$box xMax]
  set y          [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr {($cut_west - $x_low) / $site_width}]
  set east_x     [expr {$x_low + (($cut_east - $x_low + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($x_high - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  incr rows_cut
}

# -----------------------------------------------------------------------------
# Flow memories
# -----------------------------------------------------------------------------

# The flow memories stood under the strip, flush with the old core edge, so
# they move down under the new one and keep their x and orientation.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] <= $core_top} continue
  if {[$master getName] ne "fakeram7_256x256"} {
    error "[$inst getName] reaches above the shorter core and is not a flow memory"
  }
  set y [expr {floor(($core_top - [um [$master getHeight]]) / $grid_y) * $grid_y}]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# West, east and south pins keep their boxes. The AXI4-Lite pins move down
# onto the new north edge with their x, layer and size.
set shift [expr {[$base_die yMax] - round($die_height * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set north [lsearch -index 4 -integer -exact $boxes [$base_die yMax]]
    if {$north < 0} continue
    if {![string match s_axil_* [$bterm getName]]} {
      error "[$bterm getName] stands on the north edge of the base outline"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach item $boxes {
      lassign $item layer x_low y_low x_high y_high
      odb::dbBox_create $bpin $layer $x_low [expr {$y_low - $shift}] $x_high [expr {$y_high - $shift}]
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $out/reports/floorplan.rpt w]
puts $report [format "%-26s %9.3f x %.3f um (%.2f:1)" "die"        $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "%-26s %9.3f x %.3f um (%.2f:1)" "base die"   $die_width $base_height [expr {$die_width / $base_height}]]
puts $report [format "%-26s %9.3f um" "core top" $core_top]
puts $report [format "%-26s %9d" "north pins moved" $moved]
puts $report [format "%-26s %9d, %.3f to %.3f um" "south rows cut" $rows_cut [um $cut_west] [um $cut_east]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-26s %-10s %-4s %9.3f %9.3f" [[$inst getMaster] getName] [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

if {!$moved} {
  error "no AXI4-Lite pin found on the base outline's north edge"
}
if {!$rows_cut} {
  error "no row cut in the south channel"
}

save_stage 2_1_floorplan
