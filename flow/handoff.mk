# =============================================================================
# handoff.mk : hand-off views of the lane and both top revisions
# =============================================================================

HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := SS TT FF
HANDOFF_PYTHON  ?= python3

.PHONY: handoff handoff-lane handoff-base handoff-short handoff-level handoff-compare handoff-force
handoff-force:

# The lane goes first, since the top's timing models read its models. A
# revision that fails does not stop the next one, and the last line counts
# both.
handoff:
	@passed=0; failed=0; \
	for step in handoff-lane handoff-base handoff-short; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "handoff: $$step failed"; \
	  fi; \
	done; \
	echo "handoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

handoff-lane:
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=rxdec_lane HANDOFF_SOURCE=$(LANE_OUT) \
	  HANDOFF_DEST=$(HANDOFF_OUT)/rxdec_lane

handoff-base:
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=rxdec_top HANDOFF_SOURCE=$(TOP_OUT) \
	  HANDOFF_DEST=$(HANDOFF_OUT)/base

handoff-short:
	@test -f $(TOP_SHORT_OUT)/6_final.odb || { \
	  echo "handoff: the shorter revision has no final layout ($(TOP_SHORT_OUT)/6_final.odb does not exist)"; \
	  exit 1; }
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=rxdec_top HANDOFF_SOURCE=$(TOP_SHORT_OUT) \
	  HANDOFF_DEST=$(HANDOFF_OUT)/short

# -----------------------------------------------------------------------------
# One level into one folder
# -----------------------------------------------------------------------------

ifneq ($(HANDOFF_LEVEL),)

LEVEL  := $(HANDOFF_LEVEL)
SOURCE := $(HANDOFF_SOURCE)
DEST   := $(HANDOFF_DEST)
WORK   := $(HANDOFF_OUT)/work/$(notdir $(DEST))

# The inputs belong to the flow, whose rules would rebuild them, so they are
# no prerequisites here. Each step checks that its inputs exist, and the
# stamp runs it again when the content of one of them changes or one of its
# outputs is missing. The command runs in a shell of its own under the
# stamp, and the stamps of delivered files stay in the work folder.
#   $(call handoff_step,INPUTS,COMMAND,OTHER OUTPUTS)
handoff_stamp = $(WORK)/stamps/$(subst /,-,$(patsubst $(HANDOFF_OUT)/%,%,$@)).stamp

define handoff_step
	@for input in $(1); do \
	  test -f $$input || { echo "handoff: $@ needs $$input, which does not exist"; exit 1; }; \
	done
	@mkdir -p $(WORK)/stamps $(@D)
	@for output in $@ $(3); do \
	  test -f $$output || rm -f $(handoff_stamp); \
	done
	@$(STAMP) $(handoff_stamp) $(1) -- $(SHELL) -c '$(strip $(2))'
endef

# Views run through the flow's own stage script, as the flow's view stages
# do, in a work folder that links the final database and its SPEF.
ifeq ($(LEVEL),rxdec_lane)
VIEW_MACROS := fakeram_256x128
VIEW_SDC    := constraints/rxdec_lane_views.sdc
view_blocks  =
else
VIEW_MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_128x64
VIEW_SDC    := constraints/rxdec_top_views.sdc
view_blocks  = $(HANDOFF_OUT)/rxdec_lane/rxdec_lane_$(1).lib
endif

VIEW_INPUTS := $(SOURCE)/6_final.odb $(SOURCE)/6_final.spef $(VIEW_SDC) $(PNR_DIR)/views.tcl \
               $(PNR_DIR)/setup.tcl $(PNR_DIR)/run_stage.sh

$(WORK)/$(LEVEL)_%.lib: handoff-force
	$(call handoff_step,$(VIEW_INPUTS) $(call view_blocks,$*), \
	  ln -sfn $(abspath $(SOURCE)/6_final.odb) $(WORK)/6_final.odb && \
	  ln -sfn $(abspath $(SOURCE)/6_final.spef) $(WORK)/6_final.spef && \
	  env PNR_OUT=$(WORK) PNR_LEVEL=$(LEVEL) "PNR_MACROS=$(VIEW_MACROS)" PNR_THREADS=$(HANDOFF_THREADS) \
	  PNR_VIEW_CORNER=$* PNR_VIEW_SDC=$(VIEW_SDC) $(if $(call view_blocks,$*),PNR_VIEW_BLOCK_LIBS=$(call view_blocks,$*)) \
	  $(PNR_DIR)/run_stage.sh $@ $(PNR_DIR)/views.tcl,$(if $(filter SS,$*),$(WORK)/$(LEVEL)_final.lef))

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(WORK)/$(LEVEL)_$(corner).lib)

$(DEST)/$(LEVEL)_%.lib: $(WORK)/$(LEVEL)_%.lib handoff-force
	$(call handoff_step,$<,cp $< $@)

# The SS session also writes the abstract, every used layer closed over the
# outline.
$(DEST)/$(LEVEL).lef: $(WORK)/$(LEVEL)_SS.lib handoff-force
	$(call handoff_step,$(WORK)/$(LEVEL)_final.lef,cp $(WORK)/$(LEVEL)_final.lef $@)

$(DEST)/$(LEVEL).gds: handoff-force
	$(call handoff_step,$(SOURCE)/6_final.gds,cp $(SOURCE)/6_final.gds $@)

$(DEST)/$(LEVEL).v: handoff-force
	$(call handoff_step,$(SOURCE)/6_final.odb scripts/handoff_netlist.tcl, \
	  env HANDOFF_ODB=$(SOURCE)/6_final.odb HANDOFF_NETLIST=$@ HANDOFF_NETLIST_PG=$(DEST)/$(LEVEL)_pg.v \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_netlist.tcl > $(WORK)/netlist.log 2>&1, \
	  $(DEST)/$(LEVEL)_pg.v)

$(DEST)/$(LEVEL)_pg.v: $(DEST)/$(LEVEL).v

DELIVERED := $(LEVEL).gds $(LEVEL).v $(LEVEL)_pg.v $(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).lib)

# -----------------------------------------------------------------------------
# Top only: SPEF, constraints and pins
# -----------------------------------------------------------------------------

ifeq ($(LEVEL),rxdec_top)

# One session a corner. The kit has one set of extraction rules, so the
# corners' SPEFs are alike, and each must equal the final stage's SPEF, which
# the views read, but for its date.
$(DEST)/$(LEVEL)_%.spef: handoff-force
	$(call handoff_step,$(SOURCE)/6_final.odb $(SOURCE)/6_final.spef scripts/handoff_extract.tcl, \
	  env HANDOFF_ODB=$(SOURCE)/6_final.odb HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_extract.tcl \
	  > $(WORK)/extract_$*.log 2>&1 && \
	  { cmp -s <(grep -v "^\*DATE" $@) <(grep -v "^\*DATE" $(SOURCE)/6_final.spef) || { \
	    echo "handoff: $@ differs from $(SOURCE)/6_final.spef that the timing models read"; rm -f $@; exit 1; }; })

$(DEST)/rxdec_top_func.sdc: handoff-force
	$(call handoff_step,signoff/rxdec_top.common.toml scripts/handoff_sdc.py $(wildcard constraints/rxdec_top_*.sdc), \
	  $(HANDOFF_PYTHON) scripts/handoff_sdc.py signoff/rxdec_top.common.toml $(DEST),$(DEST)/rxdec_top_shift.sdc)

$(DEST)/rxdec_top_shift.sdc: $(DEST)/rxdec_top_func.sdc

$(DEST)/pins.rst: handoff-force
	$(call handoff_step,$(SOURCE)/6_final.odb scripts/handoff_pins.tcl, \
	  env PINS_ODB=$(SOURCE)/6_final.odb PINS_OUT=$(DEST) \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_pins.tcl > $(WORK)/pins.log 2>&1, \
	  $(DEST)/pins.tsv)

$(DEST)/pins.tsv: $(DEST)/pins.rst

DELIVERED += $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).spef) rxdec_top_func.sdc rxdec_top_shift.sdc \
             pins.rst pins.tsv

endif

# The manifest is written last, and only over a complete folder.
handoff-level: $(addprefix $(DEST)/,$(DELIVERED))
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(DEST) $(DELIVERED)

endif

# -----------------------------------------------------------------------------
# Timing models against flat timing
# -----------------------------------------------------------------------------

# The base revision's models at SS and FF against flat timing of its final
# layout on the port paths, with the lanes' netlists and SPEF. A session
# that stops leaves no figures, and the comparison then fails on them.
COMPARE_REVISION ?= base
COMPARE_OUT       = $(HANDOFF_OUT)/compare/$(COMPARE_REVISION)
COMPARE_TOP       = $(HANDOFF_OUT)/$(COMPARE_REVISION)
COMPARE_CORNERS  := SS FF
COMPARE_INPUTS    = $(COMPARE_TOP)/rxdec_top.v $(HANDOFF_OUT)/rxdec_lane/rxdec_lane.v $(LANE_OUT)/6_final.spef \
                    $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_TOP)/rxdec_top_$(corner).lib $(COMPARE_TOP)/rxdec_top_$(corner).spef) \
                    constraints/rxdec_top_views.sdc scripts/flat_spef.py scripts/handoff_compare.tcl scripts/handoff_compare.py

handoff-compare:
	@for input in $(COMPARE_INPUTS); do \
	  test -f $$input || { echo "handoff-compare: $$input does not exist"; exit 1; }; \
	done
	@mkdir -p $(COMPARE_OUT)
	@for corner in $(COMPARE_CORNERS); do \
	  $(HANDOFF_PYTHON) scripts/flat_spef.py $(COMPARE_TOP)/rxdec_top_$$corner.spef $(LANE_OUT)/6_final.spef \
	    $(COMPARE_OUT)/rxdec_top_flat_$$corner.spef u_lane0 u_lane1 u_lane2 u_lane3 > $(COMPARE_OUT)/flat_spef_$$corner.log \
	    || { cat $(COMPARE_OUT)/flat_spef_$$corner.log; echo "handoff-compare: lane port nets not joined at $$corner"; exit 1; }; \
	  rm -f $(COMPARE_OUT)/flat_$$corner.tsv; \
	  COMPARE_CORNER=$$corner COMPARE_TOP_NETLIST=$(COMPARE_TOP)/rxdec_top.v \
	  COMPARE_TOP_SPEF=$(COMPARE_OUT)/rxdec_top_flat_$$corner.spef \
	  COMPARE_LANE_NETLIST=$(HANDOFF_OUT)/rxdec_lane/rxdec_lane.v COMPARE_LANE_SPEF=$(LANE_OUT)/6_final.spef \
	  COMPARE_SDC=constraints/rxdec_top_views.sdc COMPARE_OUT=$(COMPARE_OUT)/flat_$$corner.tsv \
	    timeout 3600 sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_compare.tcl \
	    > $(COMPARE_OUT)/session_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|handoff_compare)" $(COMPARE_OUT)/session_$$corner.log; \
	  test $$status -eq 0 || echo "handoff-compare: the $$corner session ended with status $$status ($(COMPARE_OUT)/session_$$corner.log)"; \
	done
	$(HANDOFF_PYTHON) scripts/handoff_compare.py rxdec_top \
	  $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_TOP)/rxdec_top_$(corner).lib $(COMPARE_OUT)/flat_$(corner).tsv)
