# =============================================================================
# Makefile : build, check and sign-off targets of Kariba-RXDEC
# =============================================================================

SHELL     := /bin/bash
SIGNOFF   ?= signoff
YOSYS     ?= yosys
VERILATOR ?= verilator
PYTHON    ?= python3
THREADS   ?= 4
STAMP     := flow/common/stamp.sh

.PHONY: all lint vectors model bench synth-lane synth-top early early-lane early-top
.PHONY: check-floorplan ci ci-steps ci-lane-function ci-top-function signoff

all: synth-lane synth-top

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL   := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard sim/sram/*.sv sim/cells/*.sv))
SYNTH_FLOW := flow/common/kit.tcl flow/synth/map.tcl $(STAMP)

# -----------------------------------------------------------------------------
# RTL checks, vectors and protocol models
# -----------------------------------------------------------------------------

lint:
	$(VERILATOR) --lint-only -Wall --timing --top-module rxdec_lane $(COMMON_RTL) $(LANE_RTL) $(SIM_MODELS)
	$(VERILATOR) --lint-only -Wall --timing --top-module rxdec_top $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) $(SIM_MODELS)

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	$(MAKE) -C model/murphi

# -----------------------------------------------------------------------------
# Bench on the RTL
# -----------------------------------------------------------------------------

# The bench passes, so mutants run with it at both levels, and coverage runs
# from the RTL freeze on.
CI_FUNCTION := lock,design,bench,mutants,coverage
FUNCTION_THREADS ?= 3

ci-lane-function:
	$(SIGNOFF) run signoff/rxdec_lane.toml --only $(CI_FUNCTION) -j $(FUNCTION_THREADS) --out build/signoff/function-lane

ci-top-function:
	$(SIGNOFF) run signoff/rxdec_top.toml --only $(CI_FUNCTION) -j $(FUNCTION_THREADS) --out build/signoff/function-top

bench:
	$(SIGNOFF) run signoff/rxdec_lane.toml --only design,bench -j $(THREADS) --out build/signoff/bench-lane
	$(SIGNOFF) run signoff/rxdec_top.toml --only design,bench -j $(THREADS) --out build/signoff/bench-top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-lane:
	$(STAMP) $(LANE_OUT)/synth/.stamp $(COMMON_RTL) $(LANE_RTL) flow/synth/rxdec_lane.tcl $(SYNTH_FLOW) -- \
	  env SYNTH_OUT=$(LANE_OUT)/synth $(YOSYS) -q -l $(LANE_OUT)/synth/yosys.log -c flow/synth/rxdec_lane.tcl

synth-top:
	$(STAMP) $(TOP_OUT)/synth/.stamp $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) flow/synth/rxdec_top.tcl flow/synth/abc_speed.abc $(SYNTH_FLOW) -- \
	  env SYNTH_OUT=$(TOP_OUT)/synth $(YOSYS) -q -l $(TOP_OUT)/synth/yosys.log -c flow/synth/rxdec_top.tcl

# -----------------------------------------------------------------------------
# Floorplan, placement and views
# -----------------------------------------------------------------------------

include flow/pnr/pnr.mk
include flow/pnr/backend.mk
include flow/handoff.mk
include scripts/checks.mk

# Placement reads the netlist by date, so a missing netlist is made here and
# a changed RTL is taken up by synth-lane.
$(LANE_NETLIST):
	$(MAKE) synth-lane

$(TOP_NETLIST):
	$(MAKE) synth-top

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

LANE_PLACED ?= $(LANE_OUT)/3_2_scan_stitch.odb

early-lane: lane-global-place
	$(SIGNOFF) run signoff/rxdec_lane.toml --early $(LANE_PLACED) -j $(THREADS) --out build/signoff/early-lane

early-top: synth-top
	$(SIGNOFF) run signoff/rxdec_top.toml --early $(TOP_NETLIST) -j $(THREADS) --out build/signoff/early-top

early: early-lane early-top

check-floorplan: lane-global-place
	@test -f scripts/check_floorplan.tcl || { echo "check-floorplan: scripts/check_floorplan.tcl is missing"; exit 1; }
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The two function checks run beside the flow steps, each with its own cores
# and log, and the flow steps run in order. The last line counts every step.
CI_FUNCTION_STEPS := ci-top-function ci-lane-function
CI_FLOW_STEPS     := synth-lane lane-global-place early-lane check-floorplan synth-top early-top

ci-steps:
	@echo $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)

ci:
	@mkdir -p build/ci; \
	pids=""; \
	for step in $(CI_FUNCTION_STEPS); do \
	  $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	set -- $(CI_FUNCTION_STEPS); \
	for pid in $$pids; do \
	  step=$$1; shift; \
	  cat build/ci/$$step.log; \
	  if wait $$pid; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# The top's levels check reads the lane's own run, so the lane goes first.
# The shorter revision and its pin comparison come last, since its layout
# takes the longest to build. Every step runs even after one has failed, so
# that a single run lists every open item, and the last line counts them.
SIGNOFF_STEPS  = signoff-lane signoff-top \
                 check-floorplan check-floorplan-top check-slvt check-slvt-top \
                 check-utilization-lane check-scan-shift check-scan-shift-top \
                 check-four-state check-four-state-netlist \
                 check-flat-timing check-idle-power check-ir-combined \
                 signoff-top-short check-pins $(SHORT_CHECKS)

# The own checks read the final layouts here, not the placed ones. The
# sign-off runs do not get these values, since a make started by a fault's
# command inherits them in MAKEFLAGS and would read the final layout instead
# of the file that the fault damaged.
SIGNOFF_CHECK_VARS = LANE_SHIFT_ODB=$(LANE_OUT)/6_final.odb TOP_SHIFT_ODB=$(TOP_OUT)/6_final.odb \
                     LANE_SHARE_ODB=$(LANE_OUT)/6_final.odb TOP_SHARE_ODB=$(TOP_OUT)/6_final.odb

# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv,
# which is then committed; without it a run compares against that file.
SIGNOFF_RECORD ?=

.PHONY: signoff-lane signoff-top

signoff-lane: synth-lane
	$(MAKE) lane-final lane-views
	$(SIGNOFF) run signoff/rxdec_lane.toml -D lane=$(LANE_OUT) -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxdec_lane

signoff-top: synth-top
	$(MAKE) top-final
	$(SIGNOFF) run signoff/rxdec_top.toml -D top=$(TOP_OUT) -D lane=$(LANE_OUT) -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxdec_top

# -----------------------------------------------------------------------------
# Shorter revision
# -----------------------------------------------------------------------------

# The top again in the outline without the north strip, from the base
# floorplan, with the same netlist and lanes, and with a grid of its own that
# leaves more of M6 free over the lanes. Without the north strip every net
# between the west and the east logic crosses the lane row on M6 or in the
# south channel, and the global router halves M6 over the lanes' M5
# obstruction on top of the layer adjustment. The M6 straps over the lanes
# keep the base's 1.8 um pitch, which holds the drop along the lanes' M5
# pins, at the 0.16 um width step instead of 0.288 um. M7 carries almost no
# signal wire in either revision, and its straps at 2.7 um shorten the M6
# run from each lane pin to M7, which the narrower M6 straps need. Its pins
# are compared with the base's on both final layouts.
# Its global placement keeps the lane's target density (the cells' share of
# the rows plus 0.10). The base's fixed 0.50 keeps the header AES out of
# the north strip, which this revision does not have, and here it packed the
# west and merge logic so that the reset and the lanes' record buses ran
# unbuffered across the lane row (-189.8 ps after placement repair, against
# -31.0 ps at the lane's target on the same netlist).
# The revision runs on 6 threads, so that it can run beside the base on
# this machine's 15 cores and still repeat exactly.
TOP_SHORT_OUT  ?= $(BUILD)/rxdec_top_short
SHORT_SETTINGS  = TOP_OUT=$(TOP_SHORT_OUT) TOP_NETLIST=$(TOP_NETLIST) TOP_FLOORPLAN=top_short.tcl \
                  TOP_BASE_FLOORPLAN=$(TOP_OUT)/2_1_floorplan.odb \
                  "TOP_GRID='PNR_GRID_M7_PITCH=2.7' 'PNR_GRID_LANE_M6_WIDTH=0.16'" \
                  TOP_IMAGE=runs/rxdec_top_short_place.png TOP_ROUTE_IMAGE=runs/rxdec_top_short_route.png \
                  TOP_GLOBAL_PLACE=global_place.tcl \
                  PNR_THREADS=6 'TOP_ROUTE_ADJUST=M2:0.30 M3:0.25 M4:0.20 M5:0.20 M6:0.00 M7:0.00'

.PHONY: top-short-place top-short-cts top-short-route top-short signoff-top-short check-pins

top-short-place top-short-cts top-short-route: $(TOP_OUT)/2_1_floorplan.odb
	$(MAKE) $(subst short-,,$@) $(SHORT_SETTINGS)

top-short: $(TOP_OUT)/2_1_floorplan.odb
	$(MAKE) top-final $(SHORT_SETTINGS)

# The shorter revision has its own configuration, which reads the base's
# netlist and final layout as its start.
signoff-top-short: synth-top
	$(MAKE) top-final
	$(MAKE) top-short
	$(SIGNOFF) run signoff/rxdec_top_short.toml -D top=$(TOP_SHORT_OUT) -D base=$(TOP_OUT) -D lane=$(LANE_OUT) \
	  -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxdec_top_short

check-pins:
	@mkdir -p $(CHECKS_OUT)
	PINS_ODB=$(TOP_OUT)/6_final.odb PINS_OUT=$(CHECKS_OUT)/pins_base.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pin_list.tcl
	PINS_ODB=$(TOP_SHORT_OUT)/6_final.odb PINS_OUT=$(CHECKS_OUT)/pins_short.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pin_list.tcl
	python3 scripts/compare_pins.py $(CHECKS_OUT)/pins_base.tsv $(CHECKS_OUT)/pins_short.tsv

# The shorter revision's own checks run the base's scripts on its own final
# layout and scan chains, with outputs of their own, and the combined drop
# reads its own sign-off report. Its floorplan check reads the base's
# floorplan, since its die has lost the north strip that the base keeps
# free.
SHORT_CHECKS     := short-check-floorplan-top short-check-slvt-top short-check-scan-shift-top \
                    short-check-flat-timing short-check-idle-power short-check-ir-combined
SHORT_CHECK_VARS  = TOP_OUT=$(TOP_SHORT_OUT) CHECKS_OUT=$(CHECKS_OUT)/short SCRIPTS_OUT=$(SCRIPTS_OUT)/short \
                    CHECK_BASE_ODB=$(TOP_OUT)/2_1_floorplan.odb \
                    TOP_SHIFT_ODB=$(TOP_SHORT_OUT)/6_final.odb TOP_SHARE_ODB=$(TOP_SHORT_OUT)/6_final.odb \
                    TOP_REPORT=build/signoff/rxdec_top_short/report.json

.PHONY: $(SHORT_CHECKS)

$(SHORT_CHECKS): short-%:
	$(MAKE) --no-print-directory $* $(SHORT_CHECK_VARS)

# signoff run exits 0 on SIGNOFF OPEN and PARTIAL, so a level counts as
# passed only when the report.json its run wrote during the step gives PASS.
# A missing, older or unreadable report fails the level.
SIGNOFF_LEVELS := signoff-lane=build/signoff/rxdec_lane \
                  signoff-top=build/signoff/rxdec_top \
                  signoff-top-short=build/signoff/rxdec_top_short

signoff:
	@passed=0; failed=0; verdicts=""; \
	for step in $(SIGNOFF_STEPS); do \
	  started=$$(date +%s); \
	  case $$step in signoff-*) vars="" ;; *) vars="$(SIGNOFF_CHECK_VARS)" ;; esac; \
	  if $(MAKE) --no-print-directory $$step $$vars; then result=0; else result=1; fi; \
	  for level in $(SIGNOFF_LEVELS); do \
	    if [ "$${level%%=*}" = "$$step" ]; then \
	      verdict=$$($(PYTHON) scripts/signoff_verdict.py $${level#*=}/report.json $$started) || result=1; \
	      echo "signoff: $$step verdict $$verdict"; \
	      verdicts="$$verdicts, $$step $$verdict"; \
	    fi; \
	  done; \
	  if [ $$result -eq 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: $$step failed"; \
	  fi; \
	done; \
	echo "verdicts: $${verdicts#, }"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
