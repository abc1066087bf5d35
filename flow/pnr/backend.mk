# =============================================================================
# backend.mk : clock tree, routing, layout and views
# =============================================================================

KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# The ECO stages share the hold judge's readers (hold_pads.tcl).
BACKEND_COMMON  := $(PNR_COMMON) $(PNR_DIR)/clocked.tcl $(PNR_DIR)/hold_pads.tcl
MARGIN_SETTINGS  = 'PNR_SETUP_MARGIN=$(PNR_SETUP_MARGIN)' 'PNR_HOLD_MARGIN=$(PNR_HOLD_MARGIN)'

# A stage's own settings come as the second argument, so that a routing
# setting does not send the clock tree round again.
define backend_stage
	@$(STAMP) $@.stamp $(filter-out pnr-force,$^) $(PNR_SDC) $(PNR_DIR)/$(1) $(BACKEND_COMMON) -- \
	  env $(PNR_SETTINGS) $(2) $(PNR_DIR)/run_stage.sh $@ $(PNR_DIR)/$(1)
endef

# One session a corner, since with several corners loaded every view got the
# slow corner's clock-to-output.
define view_stage
	@$(STAMP) $@.stamp $(filter-out pnr-force,$^) $(PNR_DIR)/views.tcl $(BACKEND_COMMON) -- \
	  env $(PNR_SETTINGS) PNR_VIEW_CORNER=$(1) PNR_VIEW_SDC=$(2) $(PNR_DIR)/run_stage.sh $@ $(PNR_DIR)/views.tcl
endef

define gds_stage
	@$(STAMP) $@.stamp $(filter-out pnr-force,$^) $(PNR_DIR)/gds.py -- \
	  $(KLAYOUT_PYTHON) $(PNR_DIR)/gds.py $(1) $@ $(PLATFORM_DIR) $(2)
endef

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

LANE_VIEWS_SDC ?= constraints/rxdec_lane_views.sdc

$(LANE_OUT)/%.odb: export PNR_SETUP_MARGIN     = 5
$(LANE_OUT)/%.odb: export PNR_HOLD_MARGIN      = 12
$(LANE_OUT)/%.odb: export PNR_ECO_SETUP_MARGIN = 5
$(LANE_OUT)/%.odb: export PNR_ECO_HOLD_MARGIN  = 6
$(LANE_OUT)/%.odb: export PNR_ROUTE_ADJUST     = M2:0.30 M3:0.15 M4:0.10 M5:0.15
$(LANE_OUT)/%.odb: export PNR_ROUTE_IMAGE      = runs/rxdec_lane_route.png
$(LANE_OUT)/%.lib: export PNR_OUT             = $(LANE_OUT)
$(LANE_OUT)/%.lib: export PNR_NETLIST         = $(LANE_NETLIST)
$(LANE_OUT)/%.lib: export PNR_SDC             = $(LANE_SDC)
$(LANE_OUT)/%.lib: export PNR_LEVEL           = rxdec_lane
$(LANE_OUT)/%.lib: export PNR_MACROS          = fakeram_256x128
$(LANE_OUT)/%.lib: export PNR_BLOCK_LEFS      =
$(LANE_OUT)/%.lib: export PNR_BLOCK_SLOW_LIBS =
$(LANE_OUT)/%.lib: export PNR_BLOCK_FAST_LIBS =
$(LANE_OUT)/%.lib: export PNR_TOP_LAYER       = M5
$(LANE_OUT)/%.lib: export PNR_SLVT            = 1

$(LANE_OUT)/4_cts.odb: $(LANE_OUT)/3_place.odb $(PNR_DIR)/tree.tcl pnr-force
	$(call backend_stage,cts.tcl,$(MARGIN_SETTINGS))

$(LANE_OUT)/5_1_grt.odb: $(LANE_OUT)/4_cts.odb pnr-force
	$(call backend_stage,global_route.tcl,$(MARGIN_SETTINGS) 'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

# The ECO's result is the checkpoint that finish.tcl reads (5_2_route), so
# the detailed route writes its own into a folder of its own. The ECO runs
# in two sessions as at the top: in one session the lane's third run stopped
# in the detailed route of the edited block on a scan pin without an access
# point (DRT-1231), and a new session computes pin access afresh.
LANE_ROUTE := $(LANE_OUT)/route

$(LANE_ROUTE)/5_2_route.odb: export PNR_OUT = $(LANE_ROUTE)
$(LANE_ROUTE)/5_2_route.odb: $(LANE_OUT)/5_1_grt.odb pnr-force
	@mkdir -p $(LANE_ROUTE)
	@ln -sfn ../5_1_grt.odb $(LANE_ROUTE)/5_1_grt.odb
	$(call backend_stage,detail_route.tcl)

$(LANE_OUT)/5_2_1_eco.odb: $(LANE_ROUTE)/5_2_route.odb pnr-force
	$(call backend_stage,eco.tcl,'PNR_ECO_INPUT=route/5_2_route' 'PNR_ECO_EDITED=5_2_1_eco' \
	  'PNR_ECO_SETUP_MARGIN=$(PNR_ECO_SETUP_MARGIN)' 'PNR_ECO_HOLD_MARGIN=$(PNR_ECO_HOLD_MARGIN)' \
	  'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

$(LANE_OUT)/5_2_route.odb: $(LANE_OUT)/5_2_1_eco.odb pnr-force
	$(call backend_stage,eco_route.tcl,'PNR_ECO_EDITED=5_2_1_eco' 'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

# A second pass of the ECO repairs on the extracted wires of the first, and
# only resizes and swaps, so that every net it times keeps its wire. In the
# lane's fifth run the first pass read +5.1 ps of setup at SS in its session
# and the routed lane -10.8 ps, since the nets that its buffers made had no
# wire while it judged them.
$(LANE_OUT)/5_3_1_eco.odb: $(LANE_OUT)/5_2_route.odb pnr-force
	$(call backend_stage,eco.tcl,'PNR_ECO_INPUT=5_2_route' 'PNR_ECO_EDITED=5_3_1_eco' 'PNR_ECO_SIZE_ONLY=1' \
	  'PNR_ECO_SETUP_MARGIN=$(PNR_ECO_SETUP_MARGIN)' 'PNR_ECO_HOLD_MARGIN=$(PNR_ECO_HOLD_MARGIN)' \
	  'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

$(LANE_OUT)/5_3_route.odb: $(LANE_OUT)/5_3_1_eco.odb pnr-force
	$(call backend_stage,eco_route.tcl,'PNR_ECO_EDITED=5_3_1_eco' 'PNR_ECO_ROUTED=5_3_route' \
	  'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

$(LANE_OUT)/6_final.odb: $(LANE_OUT)/5_3_route.odb pnr-force
	$(call backend_stage,finish.tcl,'PNR_FINAL_INPUT=5_3_route' 'PNR_ROUTE_IMAGE=$(PNR_ROUTE_IMAGE)')

$(LANE_OUT)/6_final.gds: $(LANE_OUT)/6_final.odb pnr-force
	$(call gds_stage,$(LANE_OUT)/6_final.def,fakeram_256x128)

$(LANE_OUT)/rxdec_lane_SS.lib: $(LANE_OUT)/6_final.odb $(LANE_VIEWS_SDC) pnr-force
	$(call view_stage,SS,$(LANE_VIEWS_SDC))

$(LANE_OUT)/rxdec_lane_TT.lib: $(LANE_OUT)/6_final.odb $(LANE_VIEWS_SDC) pnr-force
	$(call view_stage,TT,$(LANE_VIEWS_SDC))

$(LANE_OUT)/rxdec_lane_FF.lib: $(LANE_OUT)/6_final.odb $(LANE_VIEWS_SDC) pnr-force
	$(call view_stage,FF,$(LANE_VIEWS_SDC))

.PHONY: lane-cts lane-route lane-final lane-views
lane-cts:   $(LANE_OUT)/4_cts.odb
lane-route: $(LANE_OUT)/5_2_route.odb
lane-final: $(LANE_OUT)/6_final.odb $(LANE_OUT)/6_final.gds
lane-views: $(LANE_OUT)/rxdec_lane_SS.lib $(LANE_OUT)/rxdec_lane_TT.lib $(LANE_OUT)/rxdec_lane_FF.lib

# The top's copy of the lane's models, which sign-off holds to the built
# ones ([[rebuilt]] in the lane's configuration)
.PHONY: lane-release
LANE_MODEL_CORNERS := SS FF

lane-release: lane-views
	cp $(foreach corner,$(LANE_MODEL_CORNERS),$(LANE_OUT)/rxdec_lane_$(corner).lib) $(LANE_MODELS)/

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

TOP_LANE_GDS    ?= $(LANE_OUT)/6_final.gds
TOP_ROUTE_IMAGE ?= runs/rxdec_top_route.png

$(TOP_OUT)/%.odb: private export PNR_SETUP_MARGIN   = 5
$(TOP_OUT)/%.odb: private export PNR_HOLD_MARGIN    = 10
# The shorter revision leaves M6 and M7 whole (TOP_ROUTE_ADJUST in its
# settings): over the lanes the router already halves M6 for the wide VIA67
# enclosure, and with 15% off as well its run 12 detoured the tree's wires
# across the lane row (hold -398.5 ps at SS on the guides, -51.8 ps without).
TOP_ROUTE_ADJUST ?= M2:0.30 M3:0.25 M4:0.20 M5:0.20 M6:0.15 M7:0.15

$(TOP_OUT)/%.odb: private export PNR_ROUTE_ADJUST   = $(TOP_ROUTE_ADJUST)
$(TOP_OUT)/%.odb: private export PNR_ROUTE_IMAGE    = $(TOP_ROUTE_IMAGE)

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb $(TOP_LANE_SLOW) $(TOP_LANE_FAST) $(PNR_DIR)/tree.tcl pnr-force
	$(call backend_stage,top_cts.tcl,$(MARGIN_SETTINGS))

$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/4_cts.odb pnr-force
	$(call backend_stage,global_route.tcl,$(MARGIN_SETTINGS) 'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)' 'PNR_REPAIR_PASSES=20')

# Where the router cannot clear a marker (three M4 spacing markers where the
# window memories abutted), the top keeps it in its checkpoint, and sign-off's
# DRC judges it. The detailed route writes into a folder of its own, and the
# ECO repairs timing on its extracted wires in two sessions: the repair,
# which saves the edited block (5_2_1_eco), and the route of the changed
# nets (5_2_route). In one session, as at the lane, every net of the
# repair's 936 new cells was left without a route in run 8 (ODB-0232).
# PNR_ECO_HOLD_PADS pads the endpoints that the hold repair leaves short,
# judged one corner a session in each mode's SDC (PNR_ECO_HOLD_SDCS), as
# sign-off judges them.
TOP_ROUTE := $(TOP_OUT)/route

$(TOP_ROUTE)/5_2_route.odb: private export PNR_OUT = $(TOP_ROUTE)
$(TOP_ROUTE)/5_2_route.odb: $(TOP_OUT)/5_1_grt.odb pnr-force
	@mkdir -p $(TOP_ROUTE)
	@ln -sfn ../5_1_grt.odb $(TOP_ROUTE)/5_1_grt.odb
	$(call backend_stage,detail_route.tcl,'PNR_ROUTE_KEEP_MARKERS=1')

TOP_SHIFT_SDC ?= constraints/rxdec_top_shift.sdc

$(TOP_OUT)/5_2_1_eco.odb: $(TOP_ROUTE)/5_2_route.odb $(PNR_DIR)/hold_judge.tcl $(TOP_SHIFT_SDC) pnr-force
	$(call backend_stage,eco.tcl,'PNR_ECO_INPUT=route/5_2_route' 'PNR_ECO_EDITED=5_2_1_eco' 'PNR_ECO_HOLD_PADS=1' \
	  'PNR_ECO_HOLD_SDCS=$(TOP_SDC) $(TOP_SHIFT_SDC)' \
	  'PNR_ECO_SETUP_MARGIN=5' 'PNR_ECO_HOLD_MARGIN=10' 'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/5_2_1_eco.odb pnr-force
	$(call backend_stage,eco_route.tcl,'PNR_ECO_EDITED=5_2_1_eco' 'PNR_ROUTE_KEEP_MARKERS=1' \
	  'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

# A second pass, as at the lane, resizes on the extracted wires of the
# first. Run 11's first pass judged the lanes' inputs with the fourth lane's
# views and left hold at -15.0 ps, and its second pass closed hold at every
# corner in both modes (build/top_r11b).
$(TOP_OUT)/5_3_1_eco.odb: $(TOP_OUT)/5_2_route.odb $(PNR_DIR)/hold_judge.tcl $(TOP_SHIFT_SDC) pnr-force
	$(call backend_stage,eco.tcl,'PNR_ECO_INPUT=5_2_route' 'PNR_ECO_EDITED=5_3_1_eco' 'PNR_ECO_SIZE_ONLY=1' \
	  'PNR_ECO_HOLD_PADS=1' 'PNR_ECO_HOLD_SDCS=$(TOP_SDC) $(TOP_SHIFT_SDC)' \
	  'PNR_ECO_SETUP_MARGIN=5' 'PNR_ECO_HOLD_MARGIN=10' 'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

$(TOP_OUT)/5_3_route.odb: $(TOP_OUT)/5_3_1_eco.odb pnr-force
	$(call backend_stage,eco_route.tcl,'PNR_ECO_EDITED=5_3_1_eco' 'PNR_ECO_ROUTED=5_3_route' \
	  'PNR_ROUTE_KEEP_MARKERS=1' 'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

# On the routed clock, port registers are brought back within the skew that
# sign-off allows (pads, SLVT gates, lifted gates) and the edits routed,
# then registers that start the last failing paths move up their clock leaf,
# and hold is padded as judged in each sign-off mode, one corner a session,
# with a wider margin after inputs for flat timing's port reference.
TOP_FUNC_SDC ?= constraints/rxdec_top_func.sdc

$(TOP_OUT)/5_4_route.odb: $(TOP_OUT)/5_3_route.odb $(PNR_DIR)/eco_route.tcl $(PNR_DIR)/hold_pads.tcl \
                          $(PNR_DIR)/hold_judge.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) pnr-force
	$(call backend_stage,eco_launch.tcl,'PNR_ECO_INPUT=5_3_route' 'PNR_ECO_HOLD_MARGIN=10' \
	  'PNR_ECO_PORT_HOLD_MARGIN=40' 'PNR_ECO_SETUP_MARGIN=5' 'PNR_ECO_HOLD_SDCS=$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)' \
	  'PNR_ROUTE_ADJUST=$(PNR_ROUTE_ADJUST)')

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/5_4_route.odb pnr-force
	$(call backend_stage,finish.tcl,'PNR_FINAL_INPUT=5_4_route' 'PNR_ROUTE_IMAGE=$(PNR_ROUTE_IMAGE)')

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(TOP_LANE_GDS) pnr-force
	$(call gds_stage,$(TOP_OUT)/6_final.def,fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128 rxdec_lane=$(TOP_LANE_GDS))

# The top's views read the lanes' views of their own corner.
TOP_VIEWS_SDC ?= constraints/rxdec_top_views.sdc

define top_view_stage
	@$(STAMP) $@.stamp $(filter-out pnr-force,$^) $(PNR_DIR)/views.tcl $(BACKEND_COMMON) -- \
	  env $(PNR_SETTINGS) PNR_VIEW_CORNER=$(1) PNR_VIEW_SDC=$(TOP_VIEWS_SDC) PNR_VIEW_BLOCK_LIBS=$(2) \
	  $(PNR_DIR)/run_stage.sh $@ $(PNR_DIR)/views.tcl
endef

$(TOP_OUT)/%.lib: private export PNR_OUT             = $(TOP_OUT)
$(TOP_OUT)/%.lib: private export PNR_NETLIST         = $(TOP_NETLIST)
$(TOP_OUT)/%.lib: private export PNR_SDC             = $(TOP_SDC)
$(TOP_OUT)/%.lib: private export PNR_LEVEL           = rxdec_top
$(TOP_OUT)/%.lib: private export PNR_MACROS          = fakeram7_256x256 fakeram_256x64 fakeram7_128x64
$(TOP_OUT)/%.lib: private export PNR_BLOCK_LEFS      = $(TOP_LANE_LEF)
$(TOP_OUT)/%.lib: private export PNR_TOP_LAYER       = M7

$(TOP_OUT)/rxdec_top_SS.lib: $(TOP_OUT)/6_final.odb $(TOP_VIEWS_SDC) $(LANE_OUT)/rxdec_lane_SS.lib pnr-force
	$(call top_view_stage,SS,$(LANE_OUT)/rxdec_lane_SS.lib)

$(TOP_OUT)/rxdec_top_TT.lib: $(TOP_OUT)/6_final.odb $(TOP_VIEWS_SDC) $(LANE_OUT)/rxdec_lane_TT.lib pnr-force
	$(call top_view_stage,TT,$(LANE_OUT)/rxdec_lane_TT.lib)

$(TOP_OUT)/rxdec_top_FF.lib: $(TOP_OUT)/6_final.odb $(TOP_VIEWS_SDC) $(LANE_OUT)/rxdec_lane_FF.lib pnr-force
	$(call top_view_stage,FF,$(LANE_OUT)/rxdec_lane_FF.lib)

.PHONY: top-cts top-route top-final top-views
top-cts:   $(TOP_OUT)/4_cts.odb
top-route: $(TOP_OUT)/5_2_route.odb
top-final: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds
top-views: $(TOP_OUT)/rxdec_top_SS.lib $(TOP_OUT)/rxdec_top_TT.lib $(TOP_OUT)/rxdec_top_FF.lib
