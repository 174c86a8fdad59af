# ============================================================================
# Makefile : synthesis and physical flow of dle_lane and dle_top
# ============================================================================

# The final stages and the scan cell models are grouped targets (&:), which
# GNU Make has from version 4.3. An older make reads them as separate
# targets and, under -j, runs one stage twice at once.
ifeq ($(filter grouped-target,$(.FEATURES)),)
$(error GNU Make 4.3 or later is needed: this make has no grouped targets)
endif

THREADS  ?= 8
BUILD    ?= build

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM

# Sign-off's helper for port budgets, found beside the installed command
SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

export FLOW_HOME THREADS SIGNOFF_SDC_HELPER

OPENROAD := openroad -no_init -no_splash -exit
# An ECO round, run again where its router finds a pin without access point
ECO_RUN  := flow/stages/eco_run.sh
YOSYS    := yosys -q -c
INPUTS   := flow/stages/inputs.sh
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all lane top lane-synth top-synth lane-abstract ci-flow check-floorplan \
        clean-lane clean-top FORCE

all: lane-final top-final signoff-lane signoff-top

# ============================================================================
# Synthesis libraries, SS corner
# ============================================================================

# LVT first: flops and clock buffers are LVT, and mapping may pick SLVT.
SYNTH_FLAVOURS := LVT SLVT
STD_LIBS_SS := $(foreach flavour,$(SYNTH_FLAVOURS), \
  $(NLDM)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
DFF_LIB_SS := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin; SDF and ICG cells come only from the scan
# script and the clock gating pass.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ============================================================================
# dle_lane
# ============================================================================

LANE            := $(BUILD)/dle_lane
LANE_RTL        ?= rtl/lane/dle_lane_pkg.sv \
                   $(filter-out rtl/lane/dle_lane_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
                   rtl/common/dle_sram_64x256.sv rtl/common/dle_sram_256x64.sv
LANE_PARAMETERS ?=
LANE_MACROS     := fakeram7_64x256 fakeram_256x64
LANE_SETUP      := flow/dle_lane/setup.tcl
LANE_SDC        := constraints/dle_lane_func.sdc constraints/dle_lane_shift.sdc

lane: $(LANE)/4_place.odb
lane-synth: $(LANE)/1_synth.v
lane-abstract: $(LANE)/dle_lane.lef

$(LANE) $(BUILD)/dle_top:
	mkdir -p $@

# Synthesis
$(LANE)/1_synth.inputs: FORCE | $(LANE)
	@$(INPUTS) $@ PARAMETERS=$(LANE_PARAMETERS) FLAVOURS="$(SYNTH_FLAVOURS)" \
	  DONT_USE="$(DONT_USE)" flow/stages/synth.tcl $(LANE_RTL)

$(LANE)/1_synth.v: $(LANE)/1_synth.inputs
	DESIGN=dle_lane NETLIST=$@ STAT_REPORT=$(LANE)/1_synth.stat CLOCK_PERIOD_PS=1000 \
	STD_LIBS="$(STD_LIBS_SS)" DFF_LIB="$(DFF_LIB_SS)" \
	MACRO_LIBS="$(foreach macro,$(LANE_MACROS),$(NLDM)/$(macro).lib)" \
	DONT_USE="$(DONT_USE)" BLACKBOXES="" PARAMETERS="$(LANE_PARAMETERS)" \
	KEEP_REGISTERS="" RTL_FILES="$(LANE_RTL)" \
	$(YOSYS) flow/stages/synth.tcl -l $(LANE)/1_synth.log

# Floorplan: outline, SRAMs, pins, grid and scan swap
$(LANE)/2_floorplan.inputs: $(LANE)/1_synth.v FORCE
	@$(INPUTS) $@ $(LANE)/1_synth.v $(FLOW_LIB) $(LANE_SETUP) flow/dle_lane/floorplan.tcl $(LANE_SDC)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) $(OPENROAD) -log $(LANE)/2_floorplan.log flow/dle_lane/floorplan.tcl

# Global placement and scan stitching
$(LANE)/3_global_place.inputs: $(LANE)/2_floorplan.odb FORCE
	@$(INPUTS) $@ $(LANE)/2_floorplan.odb $(FLOW_LIB) $(LANE_SETUP) flow/stages/global_place.tcl $(LANE_SDC)

$(LANE)/3_global_place.odb: $(LANE)/3_global_place.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) $(OPENROAD) -log $(LANE)/3_global_place.log flow/stages/global_place.tcl

# Repair, detailed placement and the placement report
$(LANE)/4_place.inputs: $(LANE)/3_global_place.odb FORCE
	@$(INPUTS) $@ $(LANE)/3_global_place.odb $(FLOW_LIB) $(LANE_SETUP) flow/stages/detail_place.tcl $(LANE_SDC)

$(LANE)/4_place.odb: $(LANE)/4_place.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LANE)/4_place.log flow/stages/detail_place.tcl

# Abstract and timing views of the lane, one corner a session
# The top is built on the views of the lane's final database. An early top,
# for trials while the lane is routed, takes them from its placement
# (LANE_VIEW_STAGE=4_place, in a build folder of its own).
LANE_VIEW_STAGE ?= final
LANE_VIEW_FILES := $(LANE)/$(LANE_VIEW_STAGE).odb $(if $(filter final,$(LANE_VIEW_STAGE)),$(LANE)/final.spef)

$(LANE)/abstract.inputs: $(LANE_VIEW_FILES) FORCE
	@$(INPUTS) $@ $(LANE_VIEW_FILES) $(FLOW_LIB) $(LANE_SETUP) flow/stages/abstract.tcl $(LANE_SDC)

$(LANE)/dle_lane.lef: $(LANE)/abstract.inputs
	for corner in SS TT FF; do \
	  LEVEL=dle_lane BUILD_DIR=$(LANE) CORNER=$$corner VIEW_STAGE=$(LANE_VIEW_STAGE) \
	    $(OPENROAD) -log $(LANE)/abstract_$$corner.log flow/stages/abstract.tcl || exit 1; \
	done

$(LANE)/dle_lane_SS.lib $(LANE)/dle_lane_TT.lib $(LANE)/dle_lane_FF.lib: $(LANE)/dle_lane.lef ;

# Clock tree, SRAM clock leaves, and repair at SS and FF in both modes
LANE_CLOCK := flow/dle_lane/clock.tcl

.PHONY: lane-cts lane-route
lane-cts: $(LANE)/5_cts.odb
lane-route: $(LANE)/7_route.odb

$(LANE)/5_cts.inputs: $(LANE)/4_place.odb FORCE
	@$(INPUTS) $@ $(LANE)/4_place.odb $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) flow/stages/cts.tcl $(LANE_SDC)

$(LANE)/5_cts.odb: $(LANE)/5_cts.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LANE)/5_cts.log flow/stages/cts.tcl

# Global routing on M2 to M6; any overflow stops it
$(LANE)/6_grt.inputs: $(LANE)/5_cts.odb FORCE
	@$(INPUTS) $@ $(LANE)/5_cts.odb $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) flow/stages/global_route.tcl $(LANE_SDC)

$(LANE)/6_grt.odb: $(LANE)/6_grt.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) \
	  $(OPENROAD) -log $(LANE)/6_grt.log flow/stages/global_route.tcl

# Detailed routing, only with setup within 20 ps of met at global route
$(LANE)/7_route.inputs: $(LANE)/6_grt.odb FORCE
	@$(INPUTS) $@ $(LANE)/6_grt.odb $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) flow/stages/detail_route.tcl $(LANE_SDC)

$(LANE)/7_route.odb: $(LANE)/7_route.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LANE)/7_route.log flow/stages/detail_route.tcl

# Timing ECO on the routed database, with its extracted parasitics
.PHONY: lane-eco
lane-eco: $(LANE)/7_eco.odb

LANE_ECO_MARGINS := flow/dle_lane/eco_margins.tcl

# The lane's rounds reroute only the nets they touch (lane run F's full
# reroutes moved hold by several ps each round; runs/lane_final.rst)
LANE_ECO_REROUTE ?= touched

$(LANE)/7_eco.inputs: $(LANE)/7_route.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(LANE_ECO_REROUTE) $(LANE)/7_route.odb $(LANE)/7_route.spef \
	  $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) $(LANE_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(LANE_SDC)

$(LANE)/7_eco.odb: $(LANE)/7_eco.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) ECO_REROUTE=$(LANE_ECO_REROUTE) \
	  $(ECO_RUN) $(LANE)/7_eco.log $(OPENROAD)

# A second ECO round on the first one's database: the first round's full
# reroute of lane run F left setup -7.0 ps at SS, hold -0.6 ps at FF and
# nine pins up to 124 ps (sign-off slack and electrical)
.PHONY: lane-eco2
lane-eco2: $(LANE)/7_eco2.odb

$(LANE)/7_eco2.inputs: $(LANE)/7_eco.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(LANE_ECO_REROUTE) $(LANE)/7_eco.odb $(LANE)/7_eco.spef \
	  $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) $(LANE_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(LANE_SDC)

$(LANE)/7_eco2.odb: $(LANE)/7_eco2.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) ECO_SOURCE=7_eco ECO_STAGE=7_eco2 ECO_REROUTE=$(LANE_ECO_REROUTE) \
	  $(ECO_RUN) $(LANE)/7_eco2.log $(OPENROAD)

# A third round: on a copy of lane run F, two incremental rounds left hold
# at -1.2 ps at FF
$(LANE)/7_eco3.inputs: $(LANE)/7_eco2.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(LANE_ECO_REROUTE) $(LANE)/7_eco2.odb $(LANE)/7_eco2.spef \
	  $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) $(LANE_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(LANE_SDC)

$(LANE)/7_eco3.odb: $(LANE)/7_eco3.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) ECO_SOURCE=7_eco2 ECO_STAGE=7_eco3 ECO_REROUTE=$(LANE_ECO_REROUTE) \
	  $(ECO_RUN) $(LANE)/7_eco3.log $(OPENROAD)

# Final database, netlist, parasitics and figures, from the last ECO round
LANE_FINAL_SOURCE ?= 7_eco3

.PHONY: lane-final
lane-final: $(LANE)/final.gds

$(LANE)/final.inputs: $(LANE)/$(LANE_FINAL_SOURCE).odb FORCE
	@$(INPUTS) $@ $(LANE)/$(LANE_FINAL_SOURCE).odb $(FLOW_LIB) $(LANE_SETUP) $(LANE_CLOCK) \
	  flow/stages/final.tcl $(LANE_SDC)

# One session writes all four: a grouped target (&:), so that make runs it once
$(LANE)/final.odb $(LANE)/final.spef $(LANE)/final.v $(LANE)/final.clock &: $(LANE)/final.inputs
	LEVEL=dle_lane BUILD_DIR=$(LANE) SOURCE_STAGE=$(LANE_FINAL_SOURCE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LANE)/final.log flow/stages/final.tcl

# GDS; the SRAMs have no GDS in the kit
$(LANE)/final.gds: $(LANE)/final.odb flow/stages/gds.sh
	flow/stages/gds.sh dle_lane $(LANE) \
	  "$(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" "" \
	  > $(LANE)/gds.log 2>&1 || { tail -20 $(LANE)/gds.log; exit 1; }

clean-lane:
	rm -rf $(LANE)

# ============================================================================
# dle_top
# ============================================================================

TOP         := $(BUILD)/dle_top
TOP_RTL     ?= rtl/top/dle_top_pkg.sv rtl/lane/dle_lane_pkg.sv \
               $(filter-out rtl/top/dle_top_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
               $(filter-out rtl/lane/dle_lane_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
               $(sort $(wildcard rtl/common/*.sv))
TOP_MACROS  := fakeram7_256x256
TOP_SETUP   := flow/dle_top/setup.tcl
TOP_SDC     := constraints/dle_top_func.sdc constraints/dle_top_shift.sdc

# Per-lane copies of the reset and time registers, kept apart in synthesis
TOP_KEEP_REGISTERS := lane_rst_n u_tbus.lane_time
LANE_VIEWS  := $(LANE)/dle_lane.lef $(LANE)/dle_lane_SS.lib $(LANE)/dle_lane_TT.lib $(LANE)/dle_lane_FF.lib

top: $(TOP)/4_place.odb
top-synth: $(TOP)/1_synth.v

# Synthesis, with the lane and the SRAMs as black boxes. The lane's sources
# are read for its ports only.
$(TOP)/1_synth.inputs: FORCE | $(BUILD)/dle_top
	@$(INPUTS) $@ FLAVOURS="$(SYNTH_FLAVOURS)" DONT_USE="$(DONT_USE)" \
	  KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" flow/stages/synth.tcl $(TOP_RTL)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	DESIGN=dle_top NETLIST=$@ STAT_REPORT=$(TOP)/1_synth.stat CLOCK_PERIOD_PS=1000 \
	STD_LIBS="$(STD_LIBS_SS)" DFF_LIB="$(DFF_LIB_SS)" \
	MACRO_LIBS="$(foreach macro,$(TOP_MACROS) $(LANE_MACROS),$(NLDM)/$(macro).lib)" \
	DONT_USE="$(DONT_USE)" BLACKBOXES="dle_lane" PARAMETERS="" \
	KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" RTL_FILES="$(TOP_RTL)" \
	$(YOSYS) flow/stages/synth.tcl -l $(TOP)/1_synth.log

# Floorplan on the lane's abstract
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(LANE_VIEWS) FORCE
	@$(INPUTS) $@ $(TOP)/1_synth.v $(LANE_VIEWS) $(FLOW_LIB) $(TOP_SETUP) flow/dle_top/floorplan.tcl $(TOP_SDC)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP)/2_floorplan.log flow/dle_top/floorplan.tcl

# Global placement and scan stitching
$(TOP)/3_global_place.inputs: $(TOP)/2_floorplan.odb FORCE
	@$(INPUTS) $@ $(TOP)/2_floorplan.odb $(LANE_VIEWS) $(FLOW_LIB) $(TOP_SETUP) \
	  flow/stages/global_place.tcl $(TOP_SDC)

$(TOP)/3_global_place.odb: $(TOP)/3_global_place.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) \
	  $(OPENROAD) -log $(TOP)/3_global_place.log flow/stages/global_place.tcl

# Repair, detailed placement and the placement report
$(TOP)/4_place.inputs: $(TOP)/3_global_place.odb FORCE
	@$(INPUTS) $@ $(TOP)/3_global_place.odb $(LANE_VIEWS) $(FLOW_LIB) $(TOP_SETUP) \
	  flow/stages/detail_place.tcl $(TOP_SDC)

$(TOP)/4_place.odb: $(TOP)/4_place.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP)/4_place.log flow/stages/detail_place.tcl

# Clock tree, SRAM and lane clock leaves, and repair at SS and FF in both
# modes. The lanes' clock pins are hung by the routed lane's insertion.
TOP_CLOCK     := flow/dle_top/clock.tcl flow/dle_top/clock_tree.tcl
TOP_LANE_CLOCK := $(LANE)/final.clock

.PHONY: top-cts top-route top-final
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/final.gds

$(TOP)/5_cts.inputs: $(TOP)/4_place.odb $(TOP_LANE_CLOCK) FORCE
	@$(INPUTS) $@ $(TOP)/4_place.odb $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) $(TOP_SETUP) \
	  $(TOP_CLOCK) flow/stages/cts.tcl $(TOP_SDC)

$(TOP)/5_cts.odb: $(TOP)/5_cts.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP)/5_cts.log flow/stages/cts.tcl

# Global routing on M2 to M7; any overflow stops it
$(TOP)/6_grt.inputs: $(TOP)/5_cts.odb FORCE
	@$(INPUTS) $@ $(TOP)/5_cts.odb $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) $(TOP_SETUP) \
	  $(TOP_CLOCK) flow/stages/global_route.tcl $(TOP_SDC)

$(TOP)/6_grt.odb: $(TOP)/6_grt.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) \
	  $(OPENROAD) -log $(TOP)/6_grt.log flow/stages/global_route.tcl

# Detailed routing
$(TOP)/7_route.inputs: $(TOP)/6_grt.odb FORCE
	@$(INPUTS) $@ $(TOP)/6_grt.odb $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) $(TOP_SETUP) \
	  $(TOP_CLOCK) flow/stages/detail_route.tcl $(TOP_SDC)

$(TOP)/7_route.odb: $(TOP)/7_route.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP)/7_route.log flow/stages/detail_route.tcl

# Timing ECO on the routed database, with its extracted parasitics
TOP_ECO_MARGINS := flow/dle_top/eco_margins.tcl

# The top's rounds reroute only the nets they touch, as the lane's: each
# full reroute of top run E moved hold by several ps (runs/top_final.rst)
TOP_ECO_REROUTE ?= touched

.PHONY: top-eco
top-eco: $(TOP)/7_eco.odb

$(TOP)/7_eco.inputs: $(TOP)/7_route.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(TOP_ECO_REROUTE) $(TOP)/7_route.odb $(TOP)/7_route.spef \
	  $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) $(TOP_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(TOP_SDC)

$(TOP)/7_eco.odb: $(TOP)/7_eco.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) ECO_REROUTE=$(TOP_ECO_REROUTE) \
	  $(ECO_RUN) $(TOP)/7_eco.log $(OPENROAD)

# A second and a third round, each on the one before: a round can leave
# new hold misses of a few ps (top run of 7928942: -3.3 ps at FF on a
# histogram SRAM's inputs)
.PHONY: top-eco2
top-eco2: $(TOP)/7_eco2.odb

$(TOP)/7_eco2.inputs: $(TOP)/7_eco.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(TOP_ECO_REROUTE) $(TOP)/7_eco.odb $(TOP)/7_eco.spef \
	  $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) $(TOP_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(TOP_SDC)

$(TOP)/7_eco2.odb: $(TOP)/7_eco2.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) ECO_SOURCE=7_eco ECO_STAGE=7_eco2 \
	  ECO_REROUTE=$(TOP_ECO_REROUTE) $(ECO_RUN) $(TOP)/7_eco2.log $(OPENROAD)

$(TOP)/7_eco3.inputs: $(TOP)/7_eco2.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(TOP_ECO_REROUTE) $(TOP)/7_eco2.odb $(TOP)/7_eco2.spef \
	  $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) $(TOP_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(TOP_SDC)

$(TOP)/7_eco3.odb: $(TOP)/7_eco3.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) ECO_SOURCE=7_eco2 ECO_STAGE=7_eco3 \
	  ECO_REROUTE=$(TOP_ECO_REROUTE) $(ECO_RUN) $(TOP)/7_eco3.log $(OPENROAD)

# A fourth round on the third: a round's own clock repeater can move an
# SRAM's clock after the round has placed its hold cells. In top run Q
# (commit fb79ba6) the third round put eco3_repeater_1 on the clock net in
# front of bank 2's SRAM clock leaf for slew, 28 ps at FF, and left five
# hold misses at bank 2's wd_in pins, -11.0 to -12.8 ps at FF, for the next
# round's delay cells (runs/top_final.rst, section 24).
$(TOP)/7_eco4.inputs: $(TOP)/7_eco3.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(TOP_ECO_REROUTE) $(TOP)/7_eco3.odb $(TOP)/7_eco3.spef \
	  $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) $(TOP_ECO_MARGINS) flow/stages/eco.tcl $(ECO_RUN) $(TOP_SDC)

$(TOP)/7_eco4.odb: $(TOP)/7_eco4.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) ECO_SOURCE=7_eco3 ECO_STAGE=7_eco4 \
	  ECO_REROUTE=$(TOP_ECO_REROUTE) $(ECO_RUN) $(TOP)/7_eco4.log $(OPENROAD)

# A fifth round on the fourth, with the clock tree left as it is, so that
# no clock repeater moves an SRAM's clock after the hold cells are placed
TOP_LAST_ROUND := flow/dle_top/eco_last_round.tcl

$(TOP)/7_eco5.inputs: $(TOP)/7_eco4.odb FORCE
	@$(INPUTS) $@ ECO_REROUTE=$(TOP_ECO_REROUTE) $(TOP)/7_eco4.odb $(TOP)/7_eco4.spef \
	  $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) $(TOP_ECO_MARGINS) $(TOP_LAST_ROUND) flow/stages/eco.tcl \
	  $(ECO_RUN) $(TOP_SDC)

$(TOP)/7_eco5.odb: $(TOP)/7_eco5.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) ECO_SOURCE=7_eco4 ECO_STAGE=7_eco5 \
	  ECO_MARGINS=$(TOP_LAST_ROUND) ECO_REROUTE=$(TOP_ECO_REROUTE) $(ECO_RUN) $(TOP)/7_eco5.log \
	  $(OPENROAD)

# Final database, netlist, parasitics and figures, from the last ECO round
TOP_FINAL_SOURCE ?= 7_eco5

$(TOP)/final.inputs: $(TOP)/$(TOP_FINAL_SOURCE).odb FORCE
	@$(INPUTS) $@ $(TOP)/$(TOP_FINAL_SOURCE).odb $(TOP_LANE_CLOCK) $(LANE_VIEWS) $(FLOW_LIB) \
	  $(TOP_SETUP) $(TOP_CLOCK) flow/stages/final.tcl $(TOP_SDC)

# One session writes all three: a grouped target (&:), so that make runs it once
$(TOP)/final.odb $(TOP)/final.spef $(TOP)/final.v &: $(TOP)/final.inputs
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) SOURCE_STAGE=$(TOP_FINAL_SOURCE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(TOP)/final.log flow/stages/final.tcl

# GDS, with the lane's
$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds flow/stages/gds.sh
	flow/stages/gds.sh dle_top $(TOP) \
	  "$(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE)/dle_lane.lef" \
	  "$(LANE)/final.gds" > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

clean-top:
	rm -rf $(TOP)

# ============================================================================
# Checks
# ============================================================================

# The lane through global placement, held to its constraints and floorplan,
# and the early sign-off of both levels (the top on its netlist)
ci-flow: $(LANE)/3_global_place.odb $(TOP)/1_synth.v
	for mode in func shift; do \
	  LEVEL=dle_lane BUILD_DIR=$(LANE) STAGE=3_global_place MODE=$$mode \
	    $(OPENROAD) -log $(LANE)/check_stage_$$mode.log flow/stages/check_stage.tcl || exit 1; \
	done
	LEVEL=dle_lane BUILD_DIR=$(LANE) STAGE=3_global_place \
	  $(OPENROAD) -log $(LANE)/check_floorplan.log scripts/check_floorplan.tcl
	signoff run signoff/dle_lane.toml --early $(LANE)/3_global_place.odb
	signoff run signoff/dle_top.toml --early $(TOP)/1_synth.v

# Whole sign-off runs, the lane first: the top's levels check reads the
# lane's run. OPEN (every failure on the pending list) exits 0.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, whose figures the record
# check holds each run to, after a change that moves them; CI never sets
# it.
SIGNOFF_FLAGS ?=

.PHONY: signoff-lane signoff-top
signoff-lane: $(LANE)/final.gds $(LANE)/final.odb
	signoff run signoff/dle_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP)/final.gds $(TOP)/final.odb $(LANE_VIEWS)
	signoff run signoff/dle_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# ============================================================================
# Sign-off of both revisions
# ============================================================================

# The own checks of A0, each run even when another fails
OWN_CHECKS_A0 := clock-report measure check-floorplan flat-timing scan-flush x-check

.PHONY: signoff own-checks-a0
own-checks-a0:
	@failed=""; \
	for check in $(OWN_CHECKS_A0); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of A0 failed:$$failed"; exit 1; fi; \
	echo "own checks of A0 passed: $(OWN_CHECKS_A0)"

# Builds and signs off dle_lane-a0, dle_top-a0, dle_lane-b0 and dle_top-b0,
# with the own checks of each revision, as steps that make runs side by side
# where they do not wait on each other (make -j 2 signoff: two 8-thread
# jobs on the machine's 15 cores). Each step's output goes to its own log
# in $(SIGNOFF_LOGS), and its result to STEP.result. A step runs after the
# steps that it waits for; it is not run, and fails, where a step that it
# needs did not pass (scripts/signoff_step.sh). A whole run that reads
# SIGNOFF OPEN exits 0, so each verdict is read from its log: the target
# passes only when all four read SIGNOFF PASS and every step passed.
#
# step              make goals                         needs           waits for
# build-lane        the lane's GDS, database, views    -               -
# build-top         the top's GDS and database         build-lane      -
# signoff-lane      signoff-lane                       build-lane      -
# signoff-top       signoff-top                        build-top       signoff-lane
# own-checks-a0     own-checks-a0                      build-top       -
# build-lane-b0     lane-b0                            build-lane      -
# build-top-b0      top-b0                             build-top,      -
#                                                      build-lane-b0
# signoff-lane-b0   signoff-lane-b0                    build-lane-b0   -
# signoff-top-b0    signoff-top-b0                     build-top-b0    signoff-lane-b0
# own-checks-b0     own-checks-b0                      build-top-b0    own-checks-a0
#
# The top's levels check reads the lane's sign-off run of its revision, so
# the top's run waits for it. The own checks of B0 wait for A0's, since the
# scan checks of both build their simulation models from one source.
SIGNOFF_LOGS  := $(BUILD)/signoff-logs
SIGNOFF_STEPS := build-lane build-top signoff-lane signoff-top own-checks-a0 \
                 build-lane-b0 build-top-b0 signoff-lane-b0 signoff-top-b0 own-checks-b0
# The line starts with + so that the step's make shares make's job slots
SIGNOFF_STEP  := scripts/signoff_step.sh '$(MAKE)' $(SIGNOFF_LOGS)
step_result    = $(SIGNOFF_LOGS)/$(1).result

$(call step_result,build-lane): FORCE
	+@$(SIGNOFF_STEP) build-lane "$(LANE)/final.gds $(LANE)/final.odb $(LANE_VIEWS)"

$(call step_result,build-top): $(call step_result,build-lane) FORCE
	+@$(SIGNOFF_STEP) build-top "$(TOP)/final.gds $(TOP)/final.odb" build-lane

$(call step_result,signoff-lane): $(call step_result,build-lane) FORCE
	+@$(SIGNOFF_STEP) signoff-lane signoff-lane build-lane

$(call step_result,signoff-top): $(call step_result,build-top) $(call step_result,signoff-lane) FORCE
	+@$(SIGNOFF_STEP) signoff-top signoff-top build-top

$(call step_result,own-checks-a0): $(call step_result,build-top) FORCE
	+@$(SIGNOFF_STEP) own-checks-a0 own-checks-a0 build-top

$(call step_result,build-lane-b0): $(call step_result,build-lane) FORCE
	+@$(SIGNOFF_STEP) build-lane-b0 lane-b0 build-lane

$(call step_result,build-top-b0): $(call step_result,build-top) $(call step_result,build-lane-b0) FORCE
	+@$(SIGNOFF_STEP) build-top-b0 top-b0 build-top build-lane-b0

$(call step_result,signoff-lane-b0): $(call step_result,build-lane-b0) FORCE
	+@$(SIGNOFF_STEP) signoff-lane-b0 signoff-lane-b0 build-lane-b0

$(call step_result,signoff-top-b0): $(call step_result,build-top-b0) $(call step_result,signoff-lane-b0) FORCE
	+@$(SIGNOFF_STEP) signoff-top-b0 signoff-top-b0 build-top-b0

$(call step_result,own-checks-b0): $(call step_result,build-top-b0) $(call step_result,own-checks-a0) FORCE
	+@$(SIGNOFF_STEP) own-checks-b0 own-checks-b0 build-top-b0

# The top's build is listed first: it is the longest chain
signoff: $(call step_result,build-top) $(foreach step,$(SIGNOFF_STEPS),$(call step_result,$(step)))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  result=$$(head -n 1 $(SIGNOFF_LOGS)/$$step.result 2>/dev/null || echo "fail: no result"); \
	  printf '%-16s %s\n' $$step "$$result"; \
	  [ "$$result" = pass ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: four whole runs SIGNOFF PASS, own checks of A0 and B0 passed"

# Layout pictures of each revision and level's final database, and the
# README's small one. The final stage saves doc/images/LEVEL_routed.png,
# and B0's final stage saves over A0's, so the committed pictures are made
# here from the databases (scripts/layout_image.tcl; the small one with
# ImageMagick's convert).
README_PICTURE_WIDTH := 360

define layout_picture
QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(1) IMAGE_PNG=$(2) $(OPENROAD) scripts/layout_image.tcl > /dev/null
endef

.PHONY: pictures
pictures: $(LANE)/final.odb $(TOP)/final.odb $(BUILD)/dle_lane_b0/final.odb $(BUILD)/dle_top_b0/final.odb
	$(call layout_picture,$(LANE)/final.odb,doc/images/dle_lane_routed.png)
	$(call layout_picture,$(TOP)/final.odb,doc/images/dle_top_routed.png)
	$(call layout_picture,$(BUILD)/dle_lane_b0/final.odb,doc/images/dle_lane_b0_routed.png)
	$(call layout_picture,$(BUILD)/dle_top_b0/final.odb,doc/images/dle_top_b0_routed.png)
	convert doc/images/dle_top_routed.png -resize $(README_PICTURE_WIDTH)x doc/images/dle_top_small.png

# The project's own figures of each final layout: hold-buffer share
# against its limit, and the B0 counts of DR-9
.PHONY: measure
measure: $(LANE)/final.odb $(TOP)/final.odb $(LANE)/5_cts.odb $(LANE)/6_grt.odb \
         $(TOP)/5_cts.odb $(TOP)/6_grt.odb
	LEVEL=dle_lane BUILD_DIR=$(LANE) $(OPENROAD) -log $(LANE)/measure.log scripts/measure_final.tcl
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) $(OPENROAD) -log $(TOP)/measure.log scripts/measure_final.tcl

# The placed lane and the placed top against their targets
check-floorplan: $(LANE)/4_place.odb $(TOP)/4_place.odb
	LEVEL=dle_lane BUILD_DIR=$(LANE) STAGE=4_place \
	  $(OPENROAD) -log $(LANE)/check_floorplan.log scripts/check_floorplan.tcl
	LEVEL=dle_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) STAGE=4_place \
	  $(OPENROAD) -log $(TOP)/check_floorplan.log scripts/check_floorplan.tcl

# ============================================================================
# Own checks across the levels
# ============================================================================

include mk/flat.mk
include mk/scan.mk
include mk/measure.mk
include mk/b0.mk
include mk/handoff.mk
