# =============================================================================
# global_route.tcl : global routing and repair on routed parasitics
# =============================================================================

source $::env(PNR_DIR)/clocked.tcl

load_clocked_stage 4_cts

set reports $out/reports
set top     $::env(PNR_TOP_LAYER)

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Capacity is taken off each layer by PNR_ROUTE_ADJUST (LAYER:FRACTION),
# more on the low layers, where pin access and the rails crowd the tracks.
foreach item $::env(PNR_ROUTE_ADJUST) {
  lassign [split $item :] layer fraction
  set_global_routing_layer_adjustment $layer $fraction
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

pin_access

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/congestion.rpt \
  -verbose

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

set setup_margin $::env(PNR_SETUP_MARGIN)
set hold_margin  $::env(PNR_HOLD_MARGIN)

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "routed guides, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# A tree whose routed wires lost hundreds of picoseconds is not repaired
# here: the shorter revision's run 9 read hold at -416 ps on its guides,
# with its root net routed over 982 um in the channel south of the lanes
# (323 ps of wire to one branch), and its hold repair on 5,013 endpoints
# had not ended after half an hour. The stage stops instead.
set hold_floor -250.0
foreach corner {slow fast} {
  if {[worst_slack -corner $corner -min] < $hold_floor} {
    error [format "global_route.tcl: hold %.1f ps at %s on the routed guides, under %.0f ps; the clock tree's routes need a fix first" \
      [worst_slack -corner $corner -min] $corner $hold_floor]
  }
}

# The top repairs only its worst paths here, in a bounded number of passes,
# since a full pass over 2,800 failing endpoints did not end in 25 minutes.
set repair_effort {-repair_tns 100}
if {[info exists ::env(PNR_REPAIR_PASSES)]} {
  set repair_effort [list -repair_tns 0 -max_passes $::env(PNR_REPAIR_PASSES)]
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin {*}$repair_effort
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

save_stage 5_1_grt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/grt_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

write_timing_figures $reports/grt_figures.rpt
