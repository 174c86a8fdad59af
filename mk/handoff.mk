# ============================================================================
# handoff.mk : hand-off views of both revisions at both levels
# ============================================================================
#
# Included by the top-level Makefile, which defines BUILD, LANE, TOP,
# PLATFORM_DIR and OPENROAD and exports FLOW_HOME, THREADS and
# SIGNOFF_SDC_HELPER. The B0 rules (mk/b0.mk) build the B0 sources.
#
# $(BUILD)/handoff/REV/LEVEL/ holds, for REV a0 and b0 and LEVEL dle_lane
# and dle_top, none of it committed:
#
#   final.odb, final.def    routed database and its DEF
#   final.gds               GDS (the top's with the lanes')
#   final.v                 Verilog netlist
#   final_CORNER.spef       SPEF per corner (SS, TT, FF)
#   LEVEL.lef               LEF abstract; the top's with its L as an
#                           OVERLAP polygon and its obstructions on the L
#   LEVEL_CORNER.lib        Liberty per corner, one corner a session
#   LEVEL_MODE.sdc          SDC per mode (func, shift), budgets resolved
#   timing/MODE_CORNER_setup.rpt, _hold.rpt, .figures
#                           setup and hold per mode and corner, one mode
#                           and corner a session as in sign-off
#   clock.rpt               clock insertion at SS; the top's with each
#                           lane clock pin against the arrival it needs
#   pins.rst                pin order, by scripts/pin_order.py
#   final.clock             the lane's insertion, which the top hangs its
#                           lane clock pins by (lane only)
#   MANIFEST                SHA-256 of every file above
#
#   make handoff            both revisions
#   make handoff-a0         A0 only; handoff-b0 likewise
#   make lane-pins          doc/lane_pins.rst from the lane's final views
#   make timing-excerpts    runs/timing_excerpts.rst from both revisions' reports
#   make lane-pins-check    fails when doc/lane_pins.rst is not what the
#                           lane's final views give

HANDOFF         := $(BUILD)/handoff
HANDOFF_REVS    := a0 b0
HANDOFF_LEVELS  := dle_lane dle_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SCRIPT  := flow/stages/handoff_views.tcl
HANDOFF_PYTHON  := python3

PIN_ORDER       := scripts/pin_order.py
LEF_OUTLINE     := scripts/lef_outline.py
DEF_OUTLINE     := scripts/def_outline.py
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The top routes M1 to M7; the layers above belong to the chip's straps
HANDOFF_TOP_LAYER := M7

# Final databases of each revision and level
HANDOFF_SOURCE_a0_dle_lane ?= $(LANE)
HANDOFF_SOURCE_a0_dle_top  ?= $(TOP)
HANDOFF_SOURCE_b0_dle_lane ?= $(BUILD)/dle_lane_b0
HANDOFF_SOURCE_b0_dle_top  ?= $(BUILD)/dle_top_b0

# Constraints of each revision: A0's are committed; B0's are the copies
# that the B0 rules patch from eco/
HANDOFF_SDC_a0_dle_lane ?= constraints
HANDOFF_SDC_a0_dle_top  ?= constraints
HANDOFF_SDC_b0_dle_lane ?= $(HANDOFF_SOURCE_b0_dle_lane)/constraints
HANDOFF_SDC_b0_dle_top  ?= $(HANDOFF_SOURCE_b0_dle_top)/constraints

# The final stage writes its DEF with the database
$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(HANDOFF_SOURCE_$(rev)_$(level))/final.def: $(HANDOFF_SOURCE_$(rev)_$(level))/final.odb ;)))

.PHONY: handoff lane-pins lane-pins-check \
        $(addprefix handoff-,$(HANDOFF_REVS)) \
        $(foreach rev,$(HANDOFF_REVS),$(addprefix handoff-$(rev)-,$(HANDOFF_LEVELS)))

handoff: $(addprefix handoff-,$(HANDOFF_REVS))

# ----------------------------------------------------------------------------
# One revision and level: $(1) revision, $(2) level
# ----------------------------------------------------------------------------

# An OpenROAD session of the views script in the hand-off folder. The
# shell variables task, corner and mode set it, and session names its log.
# For the top, LANE_DIR is the lane's hand-off folder of the same revision.
define handoff_session
LEVEL=$(2) BUILD_DIR=$(HANDOFF)/$(1)/$(2) SDC_DIR=$(HANDOFF_SDC_$(1)_$(2)) \
  LANE_DIR=$(HANDOFF)/$(1)/dle_lane HANDOFF_TASK=$$$$task CORNER=$$$$corner MODE=$$$$mode \
  $(OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF)/$(1)/$(2)/$$$${task}_$$$$session.log 2>&1 \
  || { tail -20 $(HANDOFF)/$(1)/$(2)/$$$${task}_$$$$session.log; exit 1; }
endef

define handoff_rules
HANDOFF_SDC_FILES_$(1)_$(2) := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1)_$(2))/$(2)_$(mode).sdc)

# The top is timed on the lane's hand-off Liberty of the same revision
HANDOFF_BLOCK_VIEWS_$(1)_$(2) := $(if $(filter dle_top,$(2)), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dle_lane/dle_lane_$(corner).lib) \
  $(HANDOFF)/$(1)/dle_lane/final.clock)

# What make builds: the copies, each session's last file, the abstract and
# the pin order
HANDOFF_PRODUCTS_$(1)_$(2) := \
  $(addprefix $(HANDOFF)/$(1)/$(2)/,final.odb final.def final.gds final.v $(2).lef pins.rst) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/final_$(corner).spef $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/timing/$(mode)_$(corner).figures)) \
  $(if $(filter dle_lane,$(2)),$(HANDOFF)/$(1)/$(2)/final.clock)

# What the sessions write before their last file. A session's last file is
# written only once the rest is whole; a file of this list that is missing
# fails the manifest, and removing that session's last file makes it again.
HANDOFF_SIDE_FILES_$(1)_$(2) := clock.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)_$(corner)_setup.rpt timing/$(mode)_$(corner)_hold.rpt))

$(HANDOFF)/$(1)/$(2):
	mkdir -p $$@

# Copies of the final stage's files
$(HANDOFF)/$(1)/$(2)/final.%: $(HANDOFF_SOURCE_$(1)_$(2))/final.% | $(HANDOFF)/$(1)/$(2)
	cp $$< $$@

# The kit has one set of extraction rules, so one SPEF serves every corner
$(HANDOFF)/$(1)/$(2)/final_%.spef: $(HANDOFF_SOURCE_$(1)_$(2))/final.spef | $(HANDOFF)/$(1)/$(2)
	cp $$< $$@

# Liberty of one corner, one corner a session; the SS session also writes
# the abstract before it
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF)/$(1)/$(2)/final.odb $(HANDOFF)/$(1)/$(2)/final_%.spef \
    $$(HANDOFF_SDC_FILES_$(1)_$(2)) $$(HANDOFF_BLOCK_VIEWS_$(1)_$(2)) $(HANDOFF_SCRIPT)
	@echo "handoff $(1) $(2): views at $$*"
	@task=views; corner=$$*; mode=func; session=$$$$corner; $(call handoff_session,$(1),$(2))

# Setup and hold of one mode and corner, one mode and corner a session as
# in sign-off; the SS sessions also write the mode's SDC, and the
# functional one the clock report
$(HANDOFF)/$(1)/$(2)/timing/%.figures: $(HANDOFF)/$(1)/$(2)/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/final_$(corner).spef) \
    $$(HANDOFF_SDC_FILES_$(1)_$(2)) $$(HANDOFF_BLOCK_VIEWS_$(1)_$(2)) $(HANDOFF_SCRIPT)
	@echo "handoff $(1) $(2): timing of $$*"
	@task=timing; session=$$*; mode=$$$${session%_*}; corner=$$$${session#*_}; \
	  $(call handoff_session,$(1),$(2))


# Pin order of the level, from its DEF and abstract, which must agree
$(HANDOFF)/$(1)/$(2)/pins.rst: $(HANDOFF)/$(1)/$(2)/final.def $(HANDOFF)/$(1)/$(2)/$(2).lef \
    $(PIN_ORDER) $(DEF_OUTLINE)
	$(HANDOFF_PYTHON) $(PIN_ORDER) --def $(HANDOFF)/$(1)/$(2)/final.def \
	  --lef $(HANDOFF)/$(1)/$(2)/$(2).lef --output $$@

$(HANDOFF)/$(1)/$(2)/MANIFEST: $$(HANDOFF_PRODUCTS_$(1)_$(2))
	cd $(HANDOFF)/$(1)/$(2) && sha256sum $$(patsubst $(HANDOFF)/$(1)/$(2)/%,%,$$^) \
	  $$(HANDOFF_SIDE_FILES_$(1)_$(2)) > MANIFEST.tmp
	mv $(HANDOFF)/$(1)/$(2)/MANIFEST.tmp $$@
	@echo "handoff $(1) $(2): $$$$(wc -l < $$@) files in $(HANDOFF)/$(1)/$(2)"

handoff-$(1)-$(2): $(HANDOFF)/$(1)/$(2)/MANIFEST
endef

$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(rev),$(level)))))

# The lane's abstract as the SS views session wrote it: a rectangle needs
# no outline of its own
$(foreach rev,$(HANDOFF_REVS),$(eval \
$(HANDOFF)/$(rev)/dle_lane/dle_lane.lef: $(HANDOFF)/$(rev)/dle_lane/dle_lane_SS.lib ; \
  cp $(HANDOFF)/$(rev)/dle_lane/dle_lane.abstract.lef $$@))

# The top's abstract held to its L. The kit's technology LEF has no
# OVERLAP layer (it is commented out there): see the integration notes.
$(foreach rev,$(HANDOFF_REVS),$(eval \
$(HANDOFF)/$(rev)/dle_top/dle_top.lef: $(HANDOFF)/$(rev)/dle_top/dle_top_SS.lib \
    $(HANDOFF)/$(rev)/dle_top/final.def $(LEF_OUTLINE) $(DEF_OUTLINE) ; \
  $(HANDOFF_PYTHON) $(LEF_OUTLINE) --def $(HANDOFF)/$(rev)/dle_top/final.def --tech-lef $(TECH_LEF) \
    --top-layer $(HANDOFF_TOP_LAYER) --lef $(HANDOFF)/$(rev)/dle_top/dle_top.abstract.lef --output $$@))

$(foreach rev,$(HANDOFF_REVS),$(eval handoff-$(rev): handoff-$(rev)-dle_lane handoff-$(rev)-dle_top))

# ----------------------------------------------------------------------------
# The lane's pin order in the integration notes
# ----------------------------------------------------------------------------

LANE_PINS_DOC    := doc/lane_pins.rst
LANE_PINS_SOURCE ?= $(LANE)
LANE_PINS_INPUTS := $(LANE_PINS_SOURCE)/final.def $(LANE_PINS_SOURCE)/dle_lane.lef

lane-pins: $(LANE_PINS_INPUTS) $(PIN_ORDER) $(DEF_OUTLINE)
	$(HANDOFF_PYTHON) $(PIN_ORDER) --def $(LANE_PINS_SOURCE)/final.def \
	  --lef $(LANE_PINS_SOURCE)/dle_lane.lef --output $(LANE_PINS_DOC)

lane-pins-check: $(LANE_PINS_INPUTS) $(PIN_ORDER) $(DEF_OUTLINE)
	mkdir -p $(HANDOFF)
	$(HANDOFF_PYTHON) $(PIN_ORDER) --def $(LANE_PINS_SOURCE)/final.def \
	  --lef $(LANE_PINS_SOURCE)/dle_lane.lef --output $(HANDOFF)/lane_pins.rst
	@diff -u $(LANE_PINS_DOC) $(HANDOFF)/lane_pins.rst \
	  || { echo "$(LANE_PINS_DOC) differs from the lane's final views: make lane-pins"; exit 1; }
	@echo "$(LANE_PINS_DOC) agrees with the lane's final views"

# ----------------------------------------------------------------------------
# Short timing excerpts of both revisions at both levels, for runs/
# ----------------------------------------------------------------------------

TIMING_EXCERPTS   := runs/timing_excerpts.rst
TIMING_EXCERPT    := scripts/timing_excerpt.py
# The run that the hand-off views come from, named in the excerpt
HANDOFF_RUN       ?= the hand-off of this build

.PHONY: timing-excerpts
timing-excerpts: $(foreach rev,$(HANDOFF_REVS),handoff-$(rev)) $(TIMING_EXCERPT)
	$(HANDOFF_PYTHON) $(TIMING_EXCERPT) --handoff $(HANDOFF) --run "$(HANDOFF_RUN)" --output $(TIMING_EXCERPTS)
