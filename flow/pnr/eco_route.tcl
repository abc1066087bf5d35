# =============================================================================
# eco_route.tcl : routing of the nets that the ECO changed
# =============================================================================

# eco.tcl with PNR_ECO_EDITED destroys the wires of every net whose pins
# changed or moved and saves the block. Here the nets without wires are
# routed again: global routing starts from the saved guides, takes each such
# net as changed, and the detailed router works on the result.

source $::env(PNR_DIR)/clocked.tcl

load_clocked_stage $::env(PNR_ECO_EDITED)
set block   [ord::get_db_block]
set reports $out/reports

# Pin access is computed again before the router loads its guides. Run 23
# of the shorter revision resized and moved u_dispatch.entry_pn[0][146]_reg
# (SDFHx1 to SDFHx2, mirrored, 9.8 um east) in its first ECO, and the router
# of this session stopped on that register's D net in ensurePinsPositions
# (map::at in have_routes) until pin access had run on the edited block.
pin_access

if {![grt::have_routes]} {
  error "eco_route.tcl: $::env(PNR_ECO_EDITED).odb holds no global routes"
}

# Signal nets with two or more pins and no wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  lappend open_nets $net
}
puts "nets without wires: [llength $open_nets]"
if {![llength $open_nets]} {
  error "eco_route.tcl: no net lacks a wire, so the ECO changed nothing or its wires were not destroyed"
}

# Each open net is disconnected from one pin and joined again inside the
# incremental route, so that the global router takes it as changed.
foreach item $::env(PNR_ROUTE_ADJUST) {
  lassign [split $item :] layer fraction
  set_global_routing_layer_adjustment $layer $fraction
}
global_route -start_incremental
foreach net $open_nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -output_maze $out/logs/eco_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route after the ECO: $violations violations left"

if {![design_is_routed -verbose]} {
  error "eco_route.tcl: nets are left unrouted"
}
if {$violations > 0 && ![info exists ::env(PNR_ROUTE_KEEP_MARKERS)]} {
  error "eco_route.tcl: $violations violations left, see $reports/eco_drc.rpt"
}
if {$violations > 0} {
  puts "eco_route.tcl: $violations violations kept, see $reports/eco_drc.rpt"
}

# A second pass of the ECO writes a checkpoint of its own (PNR_ECO_ROUTED).
if {[info exists ::env(PNR_ECO_ROUTED)]} {
  save_stage $::env(PNR_ECO_ROUTED)
} else {
  save_stage 5_2_route
}
