# =============================================================================
# pnr.mk : floorplan and placement targets for the lane and the top
# =============================================================================

PNR_DIR      := flow/pnr
PNR_THREADS  := 8
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
STAMP        ?= flow/common/stamp.sh

export PNR_DIR PNR_THREADS PLATFORM_DIR OPENROAD

# Each stage reads the previous checkpoint and writes its own, with its log
# beside it. A stage runs again when the content of its inputs (the flow SDC
# among them) or one of its settings changes, whatever the file dates say.
# The settings are repeated on the command so that they enter the stamp's
# hash.
PNR_COMMON   := $(PNR_DIR)/setup.tcl $(PNR_DIR)/run_stage.sh
PNR_SETTINGS  = 'PNR_OUT=$(PNR_OUT)' 'PNR_NETLIST=$(PNR_NETLIST)' 'PNR_SDC=$(PNR_SDC)' \
                'PNR_FUNC_SDC=$(PNR_FUNC_SDC)' 'PNR_LEVEL=$(PNR_LEVEL)' \
                'PNR_MACROS=$(PNR_MACROS)' 'PNR_BLOCK_LEFS=$(PNR_BLOCK_LEFS)' \
                'PNR_BLOCK_SLOW_LIBS=$(PNR_BLOCK_SLOW_LIBS)' 'PNR_BLOCK_FAST_LIBS=$(PNR_BLOCK_FAST_LIBS)' \
                'PNR_TOP_LAYER=$(PNR_TOP_LAYER)' 'PNR_SLVT=$(PNR_SLVT)' 'PNR_GROWTH=$(PNR_GROWTH)' \
                'PNR_CHAINS=$(PNR_CHAINS)' 'PNR_SYNC_FIRST=$(PNR_SYNC_FIRST)' 'PNR_IMAGE=$(PNR_IMAGE)'

define pnr_stage
	@$(STAMP) $@.stamp $(filter-out pnr-force,$^) $(PNR_SDC) $(PNR_DIR)/$(1) $(PNR_COMMON) -- \
	  env $(PNR_SETTINGS) $(2) $(PNR_DIR)/run_stage.sh $@ $(PNR_DIR)/$(1)
endef

.PHONY: pnr-force
pnr-force:

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

LANE_OUT      ?= $(BUILD)/rxdec_lane
LANE_NETLIST  ?= $(LANE_OUT)/synth/rxdec_lane.v
LANE_SDC      ?= constraints/rxdec_lane_flow.sdc
LANE_FUNC_SDC ?= constraints/rxdec_lane_func.sdc

# The lane was sized with PNR_GROWTH for the tree, repair and hold buffers.
# Its fourth routed run grew the scan netlist by 0.24 to the final layout
# (3,574 to 4,425 um2 of cells, 52.9%), so the floorplan check predicts the
# final utilization with that figure, while the lane keeps the outline that
# 0.18 gave at RTL freeze.
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_OUT             = $(LANE_OUT)
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_NETLIST         = $(LANE_NETLIST)
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_SDC             = $(LANE_SDC)
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_FUNC_SDC        = $(LANE_FUNC_SDC)
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_LEVEL           = rxdec_lane
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_MACROS          = fakeram_256x128
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_BLOCK_LEFS      =
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_BLOCK_SLOW_LIBS =
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_BLOCK_FAST_LIBS =
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_TOP_LAYER       = M5
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_SLVT            = 1
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_GROWTH          = 0.18
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_FINAL_GROWTH    = 0.24
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_CHAINS          = 2
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_SYNC_FIRST      = *sync*
$(LANE_OUT)/%.odb $(LANE_OUT)/%.lef: export PNR_IMAGE           = runs/rxdec_lane_place.png

$(LANE_OUT)/2_1_floorplan.odb: $(LANE_NETLIST) $(LANE_SDC) pnr-force
	$(call pnr_stage,lane_floorplan.tcl)

$(LANE_OUT)/2_2_tapcell.odb: $(LANE_OUT)/2_1_floorplan.odb pnr-force
	$(call pnr_stage,tapcell.tcl)

$(LANE_OUT)/2_3_pdn.odb: $(LANE_OUT)/2_2_tapcell.odb pnr-force
	$(call pnr_stage,lane_pdn.tcl)

$(LANE_OUT)/2_floorplan.odb: $(LANE_OUT)/2_3_pdn.odb pnr-force
	$(call pnr_stage,scan_swap.tcl)

$(LANE_OUT)/rxdec_lane.lef: $(LANE_OUT)/2_floorplan.odb pnr-force
	$(call pnr_stage,abstract.tcl)

$(LANE_OUT)/3_1_global_place.odb: $(LANE_OUT)/2_floorplan.odb pnr-force
	$(call pnr_stage,global_place.tcl)

$(LANE_OUT)/3_2_scan_stitch.odb: $(LANE_OUT)/3_1_global_place.odb pnr-force
	$(call pnr_stage,scan_stitch.tcl)

$(LANE_OUT)/3_3_repair.odb: $(LANE_OUT)/3_2_scan_stitch.odb pnr-force
	$(call pnr_stage,repair.tcl)

$(LANE_OUT)/3_place.odb: $(LANE_OUT)/3_3_repair.odb $(LANE_FUNC_SDC) $(PNR_DIR)/layout_image.py pnr-force
	$(call pnr_stage,detail_place.tcl)

.PHONY: lane-floorplan lane-abstract lane-global-place lane-place
lane-floorplan:    $(LANE_OUT)/2_floorplan.odb
lane-abstract:     $(LANE_OUT)/rxdec_lane.lef
lane-global-place: $(LANE_OUT)/3_2_scan_stitch.odb
lane-place:        $(LANE_OUT)/3_place.odb

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# The top is placed against the lane's released timing models, so that it
# can start while the lane is made again, which takes over two hours. The
# models are the lane's own views of its final layout, copied by make
# lane-release, and the lane's sign-off holds them to the views it built.
LANE_MODELS   ?= $(PNR_DIR)/lane_models

TOP_OUT       ?= $(BUILD)/rxdec_top
TOP_NETLIST   ?= $(TOP_OUT)/synth/rxdec_top.v
TOP_SDC       ?= constraints/rxdec_top_flow.sdc
TOP_FUNC_SDC  ?= constraints/rxdec_top_func.sdc
TOP_LANE_LEF  ?= $(LANE_OUT)/rxdec_lane.lef
TOP_LANE_SLOW ?= $(LANE_MODELS)/rxdec_lane_SS.lib
TOP_LANE_FAST ?= $(LANE_MODELS)/rxdec_lane_FF.lib
TOP_FLOORPLAN ?= top_floorplan.tcl
TOP_BASE_FLOORPLAN ?=
TOP_PDN       ?= top_pdn.tcl
TOP_GRID      ?= 'PNR_GRID_M7_PITCH=5.4' 'PNR_GRID_LANE_M6_WIDTH=0.288'
TOP_IMAGE     ?= runs/rxdec_top_place.png
TOP_GLOBAL_PLACE ?= top_global_place.tcl

$(TOP_OUT)/%.odb: private export PNR_OUT             = $(TOP_OUT)
$(TOP_OUT)/%.odb: private export PNR_NETLIST         = $(TOP_NETLIST)
$(TOP_OUT)/%.odb: private export PNR_SDC             = $(TOP_SDC)
$(TOP_OUT)/%.odb: private export PNR_FUNC_SDC        = $(TOP_FUNC_SDC)
$(TOP_OUT)/%.odb: private export PNR_LEVEL           = rxdec_top
$(TOP_OUT)/%.odb: private export PNR_MACROS          = fakeram7_256x256 fakeram_256x64 fakeram7_128x64
$(TOP_OUT)/%.odb: private export PNR_BLOCK_LEFS      = $(TOP_LANE_LEF)
$(TOP_OUT)/%.odb: private export PNR_BLOCK_SLOW_LIBS = $(TOP_LANE_SLOW)
$(TOP_OUT)/%.odb: private export PNR_BLOCK_FAST_LIBS = $(TOP_LANE_FAST)
$(TOP_OUT)/%.odb: private export PNR_TOP_LAYER       = M7
$(TOP_OUT)/%.odb: private export PNR_SLVT            = 1
$(TOP_OUT)/%.odb: private export PNR_CHAINS          = 8
$(TOP_OUT)/%.odb: private export PNR_SYNC_FIRST      = *sync*
$(TOP_OUT)/%.odb: private export PNR_IMAGE           = $(TOP_IMAGE)

# The shorter revision takes its floorplan from the base one (TOP_FLOORPLAN =
# top_short.tcl with TOP_BASE_FLOORPLAN), and the rest of the flow unchanged.
# The base's command line does not name it, so its stamp stays as it was.
$(TOP_OUT)/2_1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_BASE_FLOORPLAN) pnr-force
	$(call pnr_stage,$(TOP_FLOORPLAN),$(if $(TOP_BASE_FLOORPLAN),'PNR_BASE_FLOORPLAN=$(TOP_BASE_FLOORPLAN)'))

$(TOP_OUT)/2_2_tapcell.odb: $(TOP_OUT)/2_1_floorplan.odb pnr-force
	$(call pnr_stage,tapcell.tcl)

$(TOP_OUT)/2_3_pdn.odb: $(TOP_OUT)/2_2_tapcell.odb pnr-force
	$(call pnr_stage,$(TOP_PDN),$(TOP_GRID))

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_3_pdn.odb pnr-force
	$(call pnr_stage,scan_swap.tcl)

$(TOP_OUT)/3_1_global_place.odb: $(TOP_OUT)/2_floorplan.odb $(TOP_LANE_SLOW) $(TOP_LANE_FAST) pnr-force
	$(call pnr_stage,$(TOP_GLOBAL_PLACE))

$(TOP_OUT)/3_2_scan_stitch.odb: $(TOP_OUT)/3_1_global_place.odb pnr-force
	$(call pnr_stage,scan_stitch.tcl)

$(TOP_OUT)/3_3_repair.odb: $(TOP_OUT)/3_2_scan_stitch.odb pnr-force
	$(call pnr_stage,repair.tcl)

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_3_repair.odb $(TOP_FUNC_SDC) $(PNR_DIR)/layout_image.py pnr-force
	$(call pnr_stage,detail_place.tcl)

.PHONY: top-floorplan top-global-place top-place
top-floorplan:    $(TOP_OUT)/2_floorplan.odb
top-global-place: $(TOP_OUT)/3_2_scan_stitch.odb
top-place:        $(TOP_OUT)/3_place.odb
