# ============================================================================
# b0.mk : revision B0, an ECO on A0's final routed databases
# ============================================================================

# Included by the top-level Makefile after the A0 rules, whose variables it
# uses: BUILD, LANE, TOP, THREADS, OPENROAD, INPUTS, FLOW_LIB, PLATFORM_DIR,
# the levels' SETUP, CLOCK, ECO_MARGINS, MACROS and FINAL_SOURCE.
#
#   lane-b0          the lane's B0: two ECO rounds, the swap stage, final
#                    database, GDS, abstract views
#   top-b0           the top's B0 on the lane's B0 views: two ECO rounds,
#                    the pin delay and spacing stages, final database and GDS
#   signoff-lane-b0  whole sign-off run dle_lane-b0
#   signoff-top-b0   whole sign-off run dle_top-b0, after the lane's
#
# B0 (requirements, revision B0) raises hold uncertainty from 5 to 10 ps
# and cuts the data-net transition limit from 100 to 70 ps. A0's RTL,
# constraints and scripts stay as they are, so that make still rebuilds A0.
# Each B0 folder takes A0's final database and parasitics of its level as
# its start stage, a0, and patched copies of the level's SDC (eco/).

LANE_B0 := $(BUILD)/dle_lane_b0
TOP_B0  := $(BUILD)/dle_top_b0

B0_MODES       := func shift
B0_ECO_MARGINS := flow/b0/eco_margins.tcl

# B0's rounds reroute only the nets they touch: a full reroute moves every
# wire of a frozen layout, and in the first B0 trial (lane run E's copy) it
# changed the lane's abstract (its obstructions), which the top's B0 keeps.
B0_ECO_REROUTE ?= touched

# B0's stages run on 4 threads, pinned, so that they repeat exactly and can
# run beside an 8-thread A0 stage on the machine's 15 cores
B0_THREADS := 4

# A patch that no longer fits A0's SDC exactly stops the build: no fuzz,
# and rejects discarded, since the copy is removed. The copy goes through
# standard output: patch will not create a file under a symbolic link
# (build/ is one).
B0_PATCH := patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=-

# ECO stages: the first round reads a0; the second reads the first, since
# the first judges A0's parasitics and its new cells' nets are timed only
# once routed. A stage's new cells are named after it less its first two
# characters: b0_hold_N, b0r2_hold_N.
B0_ECO_STAGE  := 8_b0
B0_ECO2_STAGE := 8_b0r2

# The lane's second round lets the legaliser push cells along their rows,
# since its repeaters near the pin band otherwise find no free site among
# the locked cells.
#
# The lane then takes a swap stage (flow/stages/eco_swap.tcl): a delay cell
# on a net still over the transition limit trades places with a like cell
# near its driver and load, and only the two cells' nets are routed again.
# It serves nets whose cells stand in full rows, where no repeater fits.
#
# The top then takes a pin delay stage (flow/stages/eco_pin_delay.tcl): a
# delay cell in front of each lane input pin that flat timing reads under
# its hold margin, where the lane's timing view, which carries the port
# budget, hides it.
#
# The top last takes a spacing stage (flow/stages/eco_spacing.tcl): a
# named net that coupling keeps over the transition limit, with no room for
# a repeater on its run, is routed again with twice the spacing on the
# layers of its run.
B0_SWAP_STAGE      := 8_b0s
B0_PIN_DELAY_STAGE := 8_b0p
B0_SPACING_STAGE   := 8_b0w
LANE_B0_FINAL_SOURCE ?= $(B0_SWAP_STAGE)
TOP_B0_FINAL_SOURCE  ?= $(B0_SPACING_STAGE)

.PHONY: lane-b0 top-b0 signoff-lane-b0 signoff-top-b0

lane-b0: $(LANE_B0)/final.gds $(LANE_B0)/abstract.same
top-b0: $(TOP_B0)/final.gds

$(LANE_B0) $(TOP_B0):
	mkdir -p $@

# ============================================================================
# dle_lane, B0
# ============================================================================

LANE_B0_SDC_DIR := $(LANE_B0)/constraints
LANE_B0_SDC     := $(foreach mode,$(B0_MODES),$(LANE_B0_SDC_DIR)/dle_lane_$(mode).sdc)
LANE_B0_VIEWS   := $(LANE_B0)/dle_lane.lef $(LANE_B0)/dle_lane_SS.lib \
                   $(LANE_B0)/dle_lane_TT.lib $(LANE_B0)/dle_lane_FF.lib

# B0's constraints: A0's SDC with the patch of eco/
$(LANE_B0_SDC): $(LANE_B0_SDC_DIR)/%.sdc: constraints/%.sdc eco/%.sdc.patch
	@mkdir -p $(@D)
	$(B0_PATCH) -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Start: A0's final database and parasitics, and the router's markers on
# it. A0's final stage reroutes nothing, so its markers are those of the
# last stage that routed: its ECO round, or the route stage where the round
# changed no cell.
$(LANE_B0)/a0.inputs: $(LANE)/final.odb $(LANE)/final.spef FORCE | $(LANE_B0)
	@$(INPUTS) $@ $(LANE)/final.odb $(LANE)/final.spef

$(LANE_B0)/a0.odb: $(LANE_B0)/a0.inputs
	mkdir -p $(LANE_B0)/reports
	cp $(LANE)/final.odb $(LANE_B0)/a0.odb
	cp $(LANE)/final.spef $(LANE_B0)/a0.spef
	for stage in $(LANE_FINAL_SOURCE) 7_route; do \
	  if [ -f $(LANE)/reports/$$stage.drc.rpt ]; then \
	    cp $(LANE)/reports/$$stage.drc.rpt $(LANE_B0)/reports/a0.drc.rpt; exit 0; \
	  fi; \
	done; echo "b0: no router marker report in $(LANE)/reports"; exit 1

$(LANE_B0)/a0.spef: $(LANE_B0)/a0.odb ;

# ECO round on A0's database, against B0's constraints and margins
$(LANE_B0)/$(B0_ECO_STAGE).inputs: $(LANE_B0)/a0.odb $(LANE_B0_SDC) FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(B0_ECO_REROUTE) $(LANE_B0)/a0.odb $(LANE_B0)/a0.spef $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) \
	  $(LANE_ECO_MARGINS) $(B0_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(LANE_B0_SDC)

$(LANE_B0)/$(B0_ECO_STAGE).odb: $(LANE_B0)/$(B0_ECO_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_lane BUILD_DIR=$(LANE_B0) ECO_SOURCE=a0 ECO_STAGE=$(B0_ECO_STAGE) \
	  SDC_DIR=$(LANE_B0_SDC_DIR) ECO_MARGINS=$(B0_ECO_MARGINS) ECO_REROUTE=$(B0_ECO_REROUTE) \
	  $(ECO_RUN) $(LANE_B0)/$(B0_ECO_STAGE).log $(OPENROAD)

# Second ECO round, on the first one's database and extracted parasitics:
# the first round mends slew on A0's parasitics, and its new repeaters and
# rerouted nets left 70 pins over 70 ps at SS in sign-off (lane B0, B0
# settings of commit 4e7f05e)
$(LANE_B0)/$(B0_ECO2_STAGE).inputs: $(LANE_B0)/$(B0_ECO_STAGE).odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(B0_ECO_REROUTE) $(LANE_B0)/$(B0_ECO_STAGE).odb $(LANE_B0)/$(B0_ECO_STAGE).spef \
	  $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) $(LANE_ECO_MARGINS) $(B0_ECO_MARGINS) \
	  flow/stages/eco.tcl $(ECO_RUN) $(LANE_B0_SDC)

$(LANE_B0)/$(B0_ECO2_STAGE).odb: $(LANE_B0)/$(B0_ECO2_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_lane BUILD_DIR=$(LANE_B0) \
	  ECO_SOURCE=$(B0_ECO_STAGE) ECO_STAGE=$(B0_ECO2_STAGE) \
	  SDC_DIR=$(LANE_B0_SDC_DIR) ECO_MARGINS=$(B0_ECO_MARGINS) ECO_REROUTE=$(B0_ECO_REROUTE) \
	  $(ECO_RUN) $(LANE_B0)/$(B0_ECO2_STAGE).log $(OPENROAD)

# Swap stage, on the second round's database and extracted parasitics
$(LANE_B0)/$(B0_SWAP_STAGE).inputs: $(LANE_B0)/$(B0_ECO2_STAGE).odb FORCE
	@$(INPUTS) $@ $(LANE_B0)/$(B0_ECO2_STAGE).odb $(LANE_B0)/$(B0_ECO2_STAGE).spef \
	  $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) flow/stages/eco_swap.tcl $(LANE_B0_SDC)

$(LANE_B0)/$(B0_SWAP_STAGE).odb: $(LANE_B0)/$(B0_SWAP_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_lane BUILD_DIR=$(LANE_B0) \
	  ECO_SOURCE=$(B0_ECO2_STAGE) ECO_STAGE=$(B0_SWAP_STAGE) SDC_DIR=$(LANE_B0_SDC_DIR) \
	  $(OPENROAD) -log $(LANE_B0)/$(B0_SWAP_STAGE).log flow/stages/eco_swap.tcl

# Final database, netlist, parasitics and figures
$(LANE_B0)/final.inputs: $(LANE_B0)/$(LANE_B0_FINAL_SOURCE).odb $(LANE_B0_SDC) FORCE
	@$(INPUTS) $@ $(LANE_B0)/$(LANE_B0_FINAL_SOURCE).odb $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) \
	  flow/stages/final.tcl $(LANE_B0_SDC)

$(LANE_B0)/final.odb: $(LANE_B0)/final.inputs
	THREADS=$(B0_THREADS) LEVEL=dle_lane BUILD_DIR=$(LANE_B0) SOURCE_STAGE=$(LANE_B0_FINAL_SOURCE) \
	  SDC_DIR=$(LANE_B0_SDC_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LANE_B0)/final.log flow/stages/final.tcl

$(LANE_B0)/final.spef $(LANE_B0)/final.v $(LANE_B0)/final.clock: $(LANE_B0)/final.odb ;

# GDS; the SRAMs have no GDS in the kit
$(LANE_B0)/final.gds: $(LANE_B0)/final.odb flow/stages/gds.sh
	flow/stages/gds.sh dle_lane $(LANE_B0) \
	  "$(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" "" \
	  > $(LANE_B0)/gds.log 2>&1 || { tail -20 $(LANE_B0)/gds.log; exit 1; }

# Abstract and timing views, one corner a session, from B0's constraints
$(LANE_B0)/abstract.inputs: $(LANE_B0)/final.odb $(LANE_B0)/final.spef $(LANE_B0_SDC) FORCE
	@$(INPUTS) $@ $(LANE_B0)/final.odb $(LANE_B0)/final.spef $(FLOW_LIB) $(LANE_SETUP) \
	  flow/stages/abstract.tcl $(LANE_B0_SDC)

$(LANE_B0)/dle_lane.lef: $(LANE_B0)/abstract.inputs
	for corner in SS TT FF; do \
	  THREADS=$(B0_THREADS) LEVEL=dle_lane BUILD_DIR=$(LANE_B0) CORNER=$$corner VIEW_STAGE=final SDC_DIR=$(LANE_B0_SDC_DIR) \
	    $(OPENROAD) -log $(LANE_B0)/abstract_$$corner.log flow/stages/abstract.tcl || exit 1; \
	done

$(LANE_B0)/dle_lane_SS.lib $(LANE_B0)/dle_lane_TT.lib $(LANE_B0)/dle_lane_FF.lib: $(LANE_B0)/dle_lane.lef ;

# The top's B0 keeps its lane placements and routes, so it keeps the lane's
# A0 abstract. The abstract written from B0's layout must have A0's pins
# to the byte, and obstructions within A0's (scripts/check_abstract_within.py);
# A0's abstract then stays the lane's abstract in B0, and the written one
# is kept as written/dle_lane.lef. In the lane's B0 on commit 9273a2e the
# written obstructions ended at x 111.731 um, A0's at 111.779 um. Any other
# difference sets the written abstract aside as written/dle_lane.lef.differs
# and stops the build.
#
# The written abstract stays out of the folder of the final DEF: KLayout's
# DEF reader reads every LEF beside the DEF, and two abstracts of dle_lane
# there stopped the GDS step ("Duplicate MACRO name: dle_lane") when the
# release run of commit 4934b12 streamed the lane's B0 GDS again. One
# abstract there changes nothing: the lane's B0 GDS streamed with and
# without A0's abstract beside the DEF was the same to the byte.
ABSTRACT_WITHIN := scripts/check_abstract_within.py
ABSTRACT_WRITTEN := $(LANE_B0)/written

$(LANE_B0)/abstract.same: $(LANE_B0)/dle_lane.lef $(LANE)/dle_lane.lef $(ABSTRACT_WITHIN)
	mkdir -p $(ABSTRACT_WRITTEN)
	if cmp -s $(LANE)/dle_lane.lef $(LANE_B0)/dle_lane.lef; then \
	  touch $@; \
	elif python3 $(ABSTRACT_WITHIN) --a0 $(LANE)/dle_lane.lef --b0 $(LANE_B0)/dle_lane.lef; then \
	  mv $(LANE_B0)/dle_lane.lef $(ABSTRACT_WRITTEN)/dle_lane.lef; \
	  cp $(LANE)/dle_lane.lef $(LANE_B0)/dle_lane.lef; \
	  touch $@; \
	else \
	  mv $(LANE_B0)/dle_lane.lef $(ABSTRACT_WRITTEN)/dle_lane.lef.differs; \
	  echo "b0: the lane's B0 abstract differs from A0's"; exit 1; \
	fi

# ============================================================================
# dle_top, B0
# ============================================================================

TOP_B0_SDC_DIR := $(TOP_B0)/constraints
TOP_B0_SDC     := $(foreach mode,$(B0_MODES),$(TOP_B0_SDC_DIR)/dle_top_$(mode).sdc)
TOP_B0_LANE    := $(LANE_B0)/final.clock $(LANE_B0_VIEWS)

$(TOP_B0_SDC): $(TOP_B0_SDC_DIR)/%.sdc: constraints/%.sdc eco/%.sdc.patch
	@mkdir -p $(@D)
	$(B0_PATCH) -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Start: A0's final database, parasitics and markers, as for the lane
$(TOP_B0)/a0.inputs: $(TOP)/final.odb $(TOP)/final.spef FORCE | $(TOP_B0)
	@$(INPUTS) $@ $(TOP)/final.odb $(TOP)/final.spef

$(TOP_B0)/a0.odb: $(TOP_B0)/a0.inputs
	mkdir -p $(TOP_B0)/reports
	cp $(TOP)/final.odb $(TOP_B0)/a0.odb
	cp $(TOP)/final.spef $(TOP_B0)/a0.spef
	for stage in $(TOP_FINAL_SOURCE) 7_route; do \
	  if [ -f $(TOP)/reports/$$stage.drc.rpt ]; then \
	    cp $(TOP)/reports/$$stage.drc.rpt $(TOP_B0)/reports/a0.drc.rpt; exit 0; \
	  fi; \
	done; echo "b0: no router marker report in $(TOP)/reports"; exit 1

$(TOP_B0)/a0.spef: $(TOP_B0)/a0.odb ;

# First ECO round, on the lane's B0 views, whose abstract is A0's
$(TOP_B0)/$(B0_ECO_STAGE).inputs: $(TOP_B0)/a0.odb $(TOP_B0_SDC) $(TOP_B0_LANE) \
                                  $(LANE_B0)/abstract.same FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(B0_ECO_REROUTE) $(TOP_B0)/a0.odb $(TOP_B0)/a0.spef $(TOP_B0_LANE) $(FLOW_LIB) $(TOP_SETUP) \
	  $(TOP_CLOCK) $(TOP_ECO_MARGINS) $(B0_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(TOP_B0_SDC)

$(TOP_B0)/$(B0_ECO_STAGE).odb: $(TOP_B0)/$(B0_ECO_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_top BUILD_DIR=$(TOP_B0) LANE_DIR=$(LANE_B0) ECO_SOURCE=a0 ECO_STAGE=$(B0_ECO_STAGE) \
	  SDC_DIR=$(TOP_B0_SDC_DIR) ECO_MARGINS=$(B0_ECO_MARGINS) ECO_REROUTE=$(B0_ECO_REROUTE) \
	  $(ECO_RUN) $(TOP_B0)/$(B0_ECO_STAGE).log $(OPENROAD)

# Second ECO round, on the first one's database
$(TOP_B0)/$(B0_ECO2_STAGE).inputs: $(TOP_B0)/$(B0_ECO_STAGE).odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(B0_ECO_REROUTE) $(TOP_B0)/$(B0_ECO_STAGE).odb $(TOP_B0)/$(B0_ECO_STAGE).spef $(TOP_B0_LANE) \
	  $(FLOW_LIB) $(TOP_SETUP) $(TOP_CLOCK) $(TOP_ECO_MARGINS) $(B0_ECO_MARGINS) \
	  flow/stages/eco.tcl $(ECO_RUN) $(TOP_B0_SDC)

$(TOP_B0)/$(B0_ECO2_STAGE).odb: $(TOP_B0)/$(B0_ECO2_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_top BUILD_DIR=$(TOP_B0) LANE_DIR=$(LANE_B0) \
	  ECO_SOURCE=$(B0_ECO_STAGE) ECO_STAGE=$(B0_ECO2_STAGE) \
	  SDC_DIR=$(TOP_B0_SDC_DIR) ECO_MARGINS=$(B0_ECO_MARGINS) ECO_REROUTE=$(B0_ECO_REROUTE) \
	  $(ECO_RUN) $(TOP_B0)/$(B0_ECO2_STAGE).log $(OPENROAD)

# Pin delay stage, on the second round's database and extracted parasitics
$(TOP_B0)/$(B0_PIN_DELAY_STAGE).inputs: $(TOP_B0)/$(B0_ECO2_STAGE).odb FORCE
	@$(INPUTS) $@ $(TOP_B0)/$(B0_ECO2_STAGE).odb $(TOP_B0)/$(B0_ECO2_STAGE).spef $(TOP_B0_LANE) \
	  $(FLOW_LIB) $(TOP_SETUP) $(TOP_CLOCK) flow/stages/eco_pin_delay.tcl $(TOP_B0_SDC)

$(TOP_B0)/$(B0_PIN_DELAY_STAGE).odb: $(TOP_B0)/$(B0_PIN_DELAY_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_top BUILD_DIR=$(TOP_B0) LANE_DIR=$(LANE_B0) \
	  ECO_SOURCE=$(B0_ECO2_STAGE) ECO_STAGE=$(B0_PIN_DELAY_STAGE) SDC_DIR=$(TOP_B0_SDC_DIR) \
	  $(OPENROAD) -log $(TOP_B0)/$(B0_PIN_DELAY_STAGE).log flow/stages/eco_pin_delay.tcl

# Spacing stage, on the pin delay stage's database and extracted parasitics
$(TOP_B0)/$(B0_SPACING_STAGE).inputs: $(TOP_B0)/$(B0_PIN_DELAY_STAGE).odb FORCE
	@$(INPUTS) $@ $(TOP_B0)/$(B0_PIN_DELAY_STAGE).odb $(TOP_B0)/$(B0_PIN_DELAY_STAGE).spef $(TOP_B0_LANE) \
	  $(FLOW_LIB) $(TOP_SETUP) $(TOP_CLOCK) flow/stages/eco_spacing.tcl $(TOP_B0_SDC)

$(TOP_B0)/$(B0_SPACING_STAGE).odb: $(TOP_B0)/$(B0_SPACING_STAGE).inputs
	THREADS=$(B0_THREADS) LEVEL=dle_top BUILD_DIR=$(TOP_B0) LANE_DIR=$(LANE_B0) \
	  ECO_SOURCE=$(B0_PIN_DELAY_STAGE) ECO_STAGE=$(B0_SPACING_STAGE) SDC_DIR=$(TOP_B0_SDC_DIR) \
	  $(OPENROAD) -log $(TOP_B0)/$(B0_SPACING_STAGE).log flow/stages/eco_spacing.tcl

# Final database, netlist, parasitics and figures, from the last stage
$(TOP_B0)/final.inputs: $(TOP_B0)/$(TOP_B0_FINAL_SOURCE).odb $(TOP_B0_SDC) FORCE
	@$(INPUTS) $@ $(TOP_B0)/$(TOP_B0_FINAL_SOURCE).odb $(TOP_B0_LANE) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) flow/stages/final.tcl $(TOP_B0_SDC)

$(TOP_B0)/final.odb: $(TOP_B0)/final.inputs
	THREADS=$(B0_THREADS) LEVEL=dle_top BUILD_DIR=$(TOP_B0) LANE_DIR=$(LANE_B0) SOURCE_STAGE=$(TOP_B0_FINAL_SOURCE) \
	  SDC_DIR=$(TOP_B0_SDC_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP_B0)/final.log flow/stages/final.tcl

$(TOP_B0)/final.spef $(TOP_B0)/final.v: $(TOP_B0)/final.odb ;

# GDS, with the lane's B0 GDS
$(TOP_B0)/final.gds: $(TOP_B0)/final.odb $(LANE_B0)/final.gds $(LANE_B0)/abstract.same flow/stages/gds.sh
	flow/stages/gds.sh dle_top $(TOP_B0) \
	  "$(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_B0)/dle_lane.lef" \
	  "$(LANE_B0)/final.gds" > $(TOP_B0)/gds.log 2>&1 || { tail -20 $(TOP_B0)/gds.log; exit 1; }

# ============================================================================
# Sign-off of B0
# ============================================================================

# The configurations name A0's folders; these entries of [vars] point them
# at B0's. The frozen check's start, a0.odb, lies only in a B0 folder.
LANE_B0_SIGNOFF := -D rev=b0 -D build_dir=$(LANE_B0) -D sdc_dir=$(LANE_B0_SDC_DIR)
TOP_B0_SIGNOFF  := -D rev=b0 -D build_dir=$(TOP_B0) -D sdc_dir=$(TOP_B0_SDC_DIR) \
                   -D lane_dir=$(LANE_B0)

signoff-lane-b0: $(LANE_B0)/final.gds $(LANE_B0)/final.odb $(LANE_B0)/a0.odb $(LANE_B0_SDC)
	signoff run signoff/dle_lane.toml $(LANE_B0_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-b0: $(TOP_B0)/final.gds $(TOP_B0)/final.odb $(TOP_B0)/a0.odb $(TOP_B0_SDC) \
                $(LANE_B0_VIEWS) $(LANE_B0)/final.gds
	signoff run signoff/dle_top.toml $(TOP_B0_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

# ============================================================================
# Own checks of B0
# ============================================================================

# The clock report of each B0 level on its final parasitics (the tree is
# frozen, and B0's clock nets keep the 60 ps limit); flat timing on the B0
# netlists against B0's patched constraints, 10 ps of hold uncertainty; the
# scan flush test and four-state check on the B0 netlists; the places of
# the SRAMs and lanes against A0's. Each writes under a folder of its own,
# beside A0's.
.PHONY: own-checks-b0 clock-report-b0 flat-timing-b0 scan-flush-b0 x-check-b0 \
        macros-frozen-b0

OWN_CHECKS_B0 := clock-report-b0 flat-timing-b0 scan-flush-b0 x-check-b0 \
                 macros-frozen-b0
SCAN_B0 := SCAN_DIR=$(BUILD)/scan-b0 SCAN_LANE_DB=$(LANE_B0)/final.odb \
           SCAN_TOP_DB=$(TOP_B0)/final.odb

clock-report-b0: $(LANE_B0)/final.odb $(LANE_B0)/final.spef $(LANE_B0)/final.clock \
                 $(TOP_B0)/final.odb $(TOP_B0)/final.spef $(LANE_B0_VIEWS) $(CLOCK_REPORT_SCRIPT)
	@failed=""; \
	level=dle_lane; dir=$(LANE_B0); lane=$(LANE_B0); \
	$(clock_report_session) || failed="$$failed dle_lane"; \
	level=dle_top; dir=$(TOP_B0); lane=$(LANE_B0); \
	$(clock_report_session) || failed="$$failed dle_top"; \
	if [ -n "$$failed" ]; then echo "clock report B0 failed:$$failed"; exit 1; fi

flat-timing-b0: $(LANE_B0)/final.v $(TOP_B0)/final.v $(LANE_B0_SDC) $(TOP_B0_SDC)
	$(MAKE) --no-print-directory flat-timing FLAT=$(BUILD)/flat-b0 \
	  FLAT_TOP_DIR=$(TOP_B0) FLAT_LANE_DIR=$(LANE_B0) \
	  FLAT_TOP_SDC_DIR=$(TOP_B0_SDC_DIR) FLAT_LANE_SDC_DIR=$(LANE_B0_SDC_DIR)

scan-flush-b0: $(LANE_B0)/final.odb $(TOP_B0)/final.odb
	$(MAKE) --no-print-directory scan-flush $(SCAN_B0)

x-check-b0: $(LANE_B0)/final.odb $(TOP_B0)/final.odb
	$(MAKE) --no-print-directory x-check $(SCAN_B0)

# B0 keeps the macros and the lane placements (requirements, revision B0).
# dle_lane-b0 does not keep sign-off's 'placement' item, since its ECO
# pushes data cells along their rows, so the SRAMs' places are compared
# here; the top's are compared too, with the lanes'.
MACROS_FROZEN := scripts/check_macros_frozen.py

macros-frozen-b0: $(LANE)/final.odb $(LANE_B0)/final.odb $(TOP)/final.odb $(TOP_B0)/final.odb \
                  $(MACROS_FROZEN)
	@failed=""; \
	python3 $(MACROS_FROZEN) --start $(LANE)/final.def --final $(LANE_B0)/final.def \
	  $(foreach macro,$(LANE_MACROS),--master $(macro)) || failed="$$failed dle_lane"; \
	python3 $(MACROS_FROZEN) --start $(TOP)/final.def --final $(TOP_B0)/final.def \
	  $(foreach macro,$(TOP_MACROS) dle_lane,--master $(macro)) || failed="$$failed dle_top"; \
	if [ -n "$$failed" ]; then echo "macros frozen B0 failed:$$failed"; exit 1; fi

# Every own check of B0, each run even when another fails
own-checks-b0:
	@failed=""; \
	for check in $(OWN_CHECKS_B0); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of B0 failed:$$failed"; exit 1; fi; \
	echo "own checks of B0 passed: $(OWN_CHECKS_B0)"
