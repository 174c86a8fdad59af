# ============================================================================
# flat.mk : flat timing of dle_top across its four dle_lane instances
# ============================================================================
#
# Included by the top-level Makefile, which defines BUILD, LANE, TOP and
# THREADS and exports FLOW_HOME, THREADS and SIGNOFF_SDC_HELPER.
#
# One sta session for each corner and mode times the top's and the lane's
# final netlists flat, with the parasitics of both levels. The kit has one
# extraction rule set, so one SPEF a level serves both corners.
# $(FLAT)/CORNER_MODE/ holds flat_timing.log, figures.txt,
# worst_paths.rpt, parasitic_annotation.rpt and check_setup.rpt.
#
# A0's final databases and constraints by default; revision B0 names its
# own folders and patched constraints (flat-timing-b0 in mk/b0.mk).

FLAT              ?= $(BUILD)/flat
FLAT_TOP_DIR      ?= $(TOP)
FLAT_LANE_DIR     ?= $(LANE)
FLAT_TOP_SDC_DIR  ?= constraints
FLAT_LANE_SDC_DIR ?= constraints
FLAT_CORNERS  := SS FF
FLAT_MODES    := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_TARGETS  := $(addprefix flat-timing-,$(FLAT_SESSIONS))
FLAT_SCRIPT   := scripts/flat_timing.tcl
FLAT_INPUTS   := $(FLAT_TOP_DIR)/final.v $(FLAT_LANE_DIR)/final.v \
                 $(FLAT_TOP_DIR)/final.spef $(FLAT_LANE_DIR)/final.spef

STA := sta -no_init -no_splash -exit

# One session, named by the shell variables corner and mode. It exits
# non-zero when the design cannot be timed, and on negative slack after its
# reports are written. The log's end gives its figures.
define flat_session
( out=$(FLAT)/$${corner}_$${mode}; mkdir -p $$out; \
  FLAT_CORNER=$$corner FLAT_MODE=$$mode \
  FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_LANE_NETLIST=$(FLAT_LANE_DIR)/final.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/final.spef FLAT_LANE_SPEF=$(FLAT_LANE_DIR)/final.spef \
  FLAT_TOP_SDC_DIR=$(FLAT_TOP_SDC_DIR) FLAT_LANE_SDC_DIR=$(FLAT_LANE_SDC_DIR) \
  FLAT_OUT_DIR=$$out $(STA) $(FLAT_SCRIPT) > $$out/flat_timing.log 2>&1; \
  status=$$?; \
  echo "flat timing $$corner $$mode: exit $$status, log $$out/flat_timing.log"; \
  tail -n 14 $$out/flat_timing.log; \
  exit $$status )
endef

.PHONY: flat-timing $(FLAT_TARGETS)

# All four sessions, one after the other. Each runs even when another fails
# or shows negative slack; the target fails if any of them does.
flat-timing: $(FLAT_INPUTS) $(FLAT_SCRIPT)
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%_*}; mode=$${session#*_}; \
	  $(flat_session) || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi; \
	echo "flat timing met in: $(FLAT_SESSIONS)"

# One session alone: flat-timing-CORNER_MODE
$(FLAT_TARGETS): flat-timing-%: $(FLAT_INPUTS) $(FLAT_SCRIPT)
	@session=$*; corner=$${session%_*}; mode=$${session#*_}; \
	$(flat_session)
