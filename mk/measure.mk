# ============================================================================
# measure.mk : the project's own clock report of each final layout
# ============================================================================
#
# Included by the top-level Makefile, which defines BUILD, LANE, TOP,
# LANE_VIEWS, OPENROAD and THREADS and exports FLOW_HOME, THREADS and
# SIGNOFF_SDC_HELPER.
#
# scripts/clock_report.tcl writes reports/final.clock_report in a level's
# build folder: every clock net's slew, register insertion and skew per
# clock, and the SRAM and lane clock pins against their targets, at SS and
# FF. A clock net over 60 ps at SS fails it. The top's report takes the
# lane's insertion at FF from the lane's report, so the lane's runs first.
# The targets are phony: a report is written even when its check fails.

CLOCK_REPORT_SCRIPT     := scripts/clock_report.tcl
CLOCK_REPORT_LANE_FILES := $(LANE)/final.odb $(LANE)/final.spef $(LANE)/final.clock
CLOCK_REPORT_TOP_FILES  := $(TOP)/final.odb $(TOP)/final.spef $(LANE_VIEWS)

# One level's report, named by the shell variables level, dir and lane. The
# exit status is the script's; the report's verdict follows, or on an error
# the log's end.
define clock_report_session
( LEVEL=$$level BUILD_DIR=$$dir LANE_DIR=$$lane \
    $(OPENROAD) $(CLOCK_REPORT_SCRIPT) > $$dir/clock_report.log 2>&1; \
  status=$$?; \
  echo "clock report $$level: exit $$status, log $$dir/clock_report.log"; \
  grep -h '^\(PASS\|FAIL\) ' $$dir/reports/final.clock_report 2> /dev/null \
    || tail -n 3 $$dir/clock_report.log; \
  exit $$status )
endef

.PHONY: clock-report clock-report-lane clock-report-top

# Both levels, the lane first. The top runs even when the lane's check
# fails; the target fails if either does.
clock-report: $(CLOCK_REPORT_LANE_FILES) $(CLOCK_REPORT_TOP_FILES) $(CLOCK_REPORT_SCRIPT)
	@failed=""; \
	level=dle_lane; dir=$(LANE); lane=$(LANE); \
	$(clock_report_session) || failed="$$failed dle_lane"; \
	level=dle_top; dir=$(TOP); lane=$(LANE); \
	$(clock_report_session) || failed="$$failed dle_top"; \
	if [ -n "$$failed" ]; then echo "clock report failed:$$failed"; exit 1; fi

clock-report-lane: $(CLOCK_REPORT_LANE_FILES) $(CLOCK_REPORT_SCRIPT)
	@level=dle_lane; dir=$(LANE); lane=$(LANE); $(clock_report_session)

# The top alone reads the lane's last report
clock-report-top: $(CLOCK_REPORT_TOP_FILES) $(CLOCK_REPORT_SCRIPT)
	@level=dle_top; dir=$(TOP); lane=$(LANE); $(clock_report_session)
