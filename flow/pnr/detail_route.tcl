# =============================================================================
# detail_route.tcl : detailed routing on the global guides
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl

load_clocked_stage 5_1_grt

set reports $out/reports

if {![grt::have_routes]} {
  error "detail_route.tcl: 5_1_grt.odb holds no global routes"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $out/logs/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"

if {![design_is_routed]} {
  error "detail_route.tcl: nets are left unrouted"
}

# Markers stop the stage. With PNR_ROUTE_KEEP_MARKERS set, for a level whose
# markers the router cannot remove, the checkpoint is written with them and
# sign-off's DRC judges the layout.
if {$violations > 0 && ![info exists ::env(PNR_ROUTE_KEEP_MARKERS)]} {
  error "detail_route.tcl: $violations violations left, see $reports/route_drc.rpt"
}
if {$violations > 0} {
  puts "detail_route.tcl: $violations violations kept, see $reports/route_drc.rpt"
}

save_stage 5_2_route
