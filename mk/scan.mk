# ============================================================================
# scan.mk : scan flush test and four-state reset check of both levels
# ============================================================================

# Included by the top-level Makefile, which defines BUILD, LANE, TOP and
# THREADS. The databases are $(LANE)/$(SCAN_STAGE).odb and
# $(TOP)/$(SCAN_STAGE).odb, or SCAN_LANE_DB and SCAN_TOP_DB where they are
# set (revision B0's); the top's lanes are simulated as the netlist of the
# lane's database. Everything is written under SCAN_DIR, $(BUILD)/scan/ by
# default. A chain that fails, an X or Z at an output port, or a check that
# cannot run fails the target.
#
#   scan-flush   flush test of dle_lane and dle_top
#   x-check      four-state reset check of dle_lane and dle_top
#   scan-break   the lane's flush test on a copy of its netlist with one scan
#                input cut; passes only if the flush test fails there

SCAN_STAGE ?= final

SCAN_DIR     ?= $(BUILD)/scan
SCAN_LANE_DB ?= $(LANE)/$(SCAN_STAGE).odb
SCAN_TOP_DB  ?= $(TOP)/$(SCAN_STAGE).odb
SCAN_CELLS := $(SCAN_DIR)/cells
SCAN_LANE  := $(SCAN_DIR)/$(SCAN_STAGE)/dle_lane
SCAN_TOP   := $(SCAN_DIR)/$(SCAN_STAGE)/dle_top

# The kit's behavioural cell models, read where they lie
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_WRITER     := scripts/scan/write_netlist.tcl

# Icarus Verilog keeps X and Z, which both tests rely on; it runs one thread.
SCAN_COMPILE := iverilog -g2012
SCAN_RUN     := vvp -n
SCAN_OPENROAD := openroad -no_init -no_splash -exit -threads 1

LANE_SCAN_CHAINS := 4
TOP_SCAN_CHAINS  := 21
# The break test cuts a scan input halfway along this lane chain
SCAN_BREAK_CHAIN := 1

SCAN_CELL_MODELS := $(SCAN_CELLS)/asap7_L.v $(SCAN_CELLS)/asap7_SL.v
SCAN_CELL_CHECK  := $(SCAN_CELLS)/cells.pass
LANE_SRAM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv
TOP_SRAM_MODELS  := tb/models/fakeram7_256x256.sv

LANE_GATES := $(SCAN_CELL_MODELS) $(LANE_SRAM_MODELS) $(SCAN_LANE)/dle_lane.v
TOP_GATES  := $(LANE_GATES) $(TOP_SRAM_MODELS) $(SCAN_TOP)/dle_top.v

.PHONY: scan-flush x-check scan-break scan-flush-lane scan-flush-top x-check-lane x-check-top

scan-flush: scan-flush-lane scan-flush-top
x-check: x-check-lane x-check-top

scan-flush-lane: $(SCAN_LANE)/flush.pass
scan-flush-top: $(SCAN_TOP)/flush.pass
x-check-lane: $(SCAN_LANE)/x_check.pass
x-check-top: $(SCAN_TOP)/x_check.pass
scan-break: $(SCAN_LANE)/break.pass

# ----------------------------------------------------------------------------
# Cell models, and their scan flop and clock gate behaviour
# ----------------------------------------------------------------------------

$(SCAN_CELL_MODELS) &: scripts/scan/cell_models.py
	python3 scripts/scan/cell_models.py $(SCAN_KIT_MODELS) $(SCAN_CELLS)

$(SCAN_CELL_CHECK): $(SCAN_CELL_MODELS) tb/scan/cell_models_tb.sv
	$(SCAN_COMPILE) -o $(SCAN_CELLS)/cells.vvp -s cell_models_tb $^
	$(SCAN_RUN) $(SCAN_CELLS)/cells.vvp > $(SCAN_CELLS)/cells.log 2>&1 || \
	  { cat $(SCAN_CELLS)/cells.log; exit 1; }
	grep '^PASS cell models' $(SCAN_CELLS)/cells.log
	touch $@

# ----------------------------------------------------------------------------
# Netlists and chain files
# ----------------------------------------------------------------------------

# $(1): level, $(2): output folder, $(3): chain count, $(4): further settings
define scan_write_netlist
	mkdir -p $(2)
	SCAN_DB=$< SCAN_NETLIST=$(2)/$(1).v SCAN_CHAINS=$(2)/$(1).chains \
	SCAN_ORDER=$(2)/$(1).order SCAN_DRIVERS=$(2)/$(1).drivers \
	SCAN_CHAIN_COUNT=$(3) $(4) \
	  $(SCAN_OPENROAD) -log $(2)/write_netlist.log $(SCAN_WRITER)
endef

# The chain file is written last, once every chain is traced
$(SCAN_LANE)/dle_lane.chains: $(SCAN_LANE_DB) $(SCAN_WRITER)
	$(call scan_write_netlist,dle_lane,$(SCAN_LANE),$(LANE_SCAN_CHAINS))

$(SCAN_LANE)/dle_lane.v $(SCAN_LANE)/dle_lane.order $(SCAN_LANE)/dle_lane.drivers: \
  $(SCAN_LANE)/dle_lane.chains ;

# The top's lane chains take their length and parity from the lane's file
$(SCAN_TOP)/dle_top.chains: $(SCAN_TOP_DB) $(SCAN_WRITER) $(SCAN_LANE)/dle_lane.chains
	$(call scan_write_netlist,dle_top,$(SCAN_TOP),$(TOP_SCAN_CHAINS),LANE_CHAINS=$(SCAN_LANE)/dle_lane.chains)

$(SCAN_TOP)/dle_top.v $(SCAN_TOP)/dle_top.drivers: $(SCAN_TOP)/dle_top.chains ;

# ----------------------------------------------------------------------------
# Flush test
# ----------------------------------------------------------------------------

# $(1): bench, $(2): sources, $(3): run name; in $(@D)
define scan_flush_compile
	$(SCAN_COMPILE) -o $(@D)/$(3).vvp -s $(1) $(2) tb/scan/scan_flush_checker.sv tb/scan/$(1).sv
endef

# $(1): chain file, $(2): run name; in $(@D)
scan_flush_run = $(SCAN_RUN) $(@D)/$(2).vvp +chains=$(1) > $(@D)/$(2).log 2>&1

$(SCAN_LANE)/flush.pass: $(LANE_GATES) $(SCAN_LANE)/dle_lane.chains $(SCAN_CELL_CHECK) \
                         tb/scan/scan_flush_checker.sv tb/scan/lane_scan_flush_tb.sv
	$(call scan_flush_compile,lane_scan_flush_tb,$(LANE_GATES),flush)
	$(call scan_flush_run,$(SCAN_LANE)/dle_lane.chains,flush) || { tail -30 $(@D)/flush.log; exit 1; }
	grep -E '^(chain|SCAN FLUSH PASS)' $(@D)/flush.log
	touch $@

$(SCAN_TOP)/flush.pass: $(TOP_GATES) $(SCAN_TOP)/dle_top.chains $(SCAN_CELL_CHECK) \
                        tb/scan/scan_flush_checker.sv tb/scan/top_scan_flush_tb.sv
	$(call scan_flush_compile,top_scan_flush_tb,$(TOP_GATES),flush)
	$(call scan_flush_run,$(SCAN_TOP)/dle_top.chains,flush) || { tail -40 $(@D)/flush.log; exit 1; }
	grep -E '^(chain|SCAN FLUSH PASS)' $(@D)/flush.log
	touch $@

# The broken copy must fail, on the chain that was cut
$(SCAN_LANE)/break.pass: $(LANE_GATES) $(SCAN_LANE)/dle_lane.chains $(SCAN_LANE)/dle_lane.order \
                         $(SCAN_CELL_CHECK) scripts/scan/break_chain.py \
                         tb/scan/scan_flush_checker.sv tb/scan/lane_scan_flush_tb.sv
	python3 scripts/scan/break_chain.py $(SCAN_LANE)/dle_lane.v $(SCAN_LANE)/dle_lane.order \
	  $(SCAN_BREAK_CHAIN) $(@D)/dle_lane_broken.v
	$(call scan_flush_compile,lane_scan_flush_tb,$(filter-out %/dle_lane.v,$(LANE_GATES)) \
	  $(@D)/dle_lane_broken.v,break)
	if $(call scan_flush_run,$(SCAN_LANE)/dle_lane.chains,break); then \
	  echo "scan break: the flush test passed on a broken chain"; exit 1; \
	fi
	grep -E '^(chain|SCAN FLUSH)' $(@D)/break.log
	grep -E '^chain $(SCAN_BREAK_CHAIN): .* [1-9][0-9]* errors$$' $(@D)/break.log
	test $$(grep -cE '^chain [0-9]+: .* 0 errors$$' $(@D)/break.log) -eq $$(($(LANE_SCAN_CHAINS) - 1))
	touch $@

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# $(1): bench, $(2): sources; in $(@D). On an X, the path of each port bit
# follows the log's failures.
define scan_x_run
	$(SCAN_COMPILE) -o $(@D)/x_check.vvp -s $(1) $(2) tb/scan/x_check_pkg.sv tb/scan/$(1).sv
	$(SCAN_RUN) $(@D)/x_check.vvp > $(@D)/x_check.log 2>&1
endef

$(SCAN_LANE)/x_check.pass: $(LANE_GATES) $(SCAN_LANE)/dle_lane.drivers $(SCAN_CELL_CHECK) \
                           tb/scan/x_check_pkg.sv tb/scan/lane_x_check_tb.sv
	$(call scan_x_run,lane_x_check_tb,$(LANE_GATES)) || \
	  { grep -E '^(FAIL|X CHECK)' $(@D)/x_check.log | head -20; \
	    python3 scripts/scan/x_paths.py $(@D)/x_check.log $(SCAN_LANE)/dle_lane.drivers; exit 1; }
	grep -E '^(x check|X CHECK PASS)' $(@D)/x_check.log
	touch $@

$(SCAN_TOP)/x_check.pass: $(TOP_GATES) $(SCAN_TOP)/dle_top.drivers $(SCAN_LANE)/dle_lane.drivers \
                          $(SCAN_CELL_CHECK) tb/scan/x_check_pkg.sv tb/scan/top_x_check_tb.sv
	$(call scan_x_run,top_x_check_tb,$(TOP_GATES)) || \
	  { grep -E '^(FAIL|X CHECK)' $(@D)/x_check.log | head -20; \
	    python3 scripts/scan/x_paths.py $(@D)/x_check.log $(SCAN_TOP)/dle_top.drivers \
	      --block dle_lane=$(SCAN_LANE)/dle_lane.drivers; exit 1; }
	grep -E '^(x check|X CHECK PASS)' $(@D)/x_check.log
	touch $@
