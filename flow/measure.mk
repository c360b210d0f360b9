# ----------------------------------------------------------------------
# measure.mk
# Own measurement scripts, their reports and self-tests
# ----------------------------------------------------------------------

MEASURE_PCHAN_DB      ?= build/hci_pchan/final.odb
MEASURE_PCHAN_NETLIST ?= build/hci_pchan/final.v
MEASURE_PCHAN_SDC     ?= constraints/hci_pchan_func.sdc
MEASURE_TILE_DB       ?= build/hci_tile/final.odb
MEASURE_TILE_NETLIST  ?= build/hci_tile/final.v
MEASURE_TILE_SDC      ?= constraints/hci_tile_func.sdc
MEASURE_PCHAN_VIEWS   ?= build/hci_pchan/views
MEASURE_CORNERS       ?= SS FF
# ideal for a placed database whose clock trees are not built yet
MEASURE_CLOCKS        ?= propagated

MEASURE_REPORTS  := build/reports
MEASURE_SCRATCH  := build/measure_scratch
MEASURE_STA      := sta -no_splash -threads 4 -exit
MEASURE_OPENROAD := openroad -exit -no_splash -threads 4
MEASURE_STAGE    := sh flow/common/stage.sh
MEASURE_KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef

MEASURE_ENV = env MEASURE_PCHAN_DB=$(MEASURE_PCHAN_DB) \
  MEASURE_PCHAN_NETLIST=$(MEASURE_PCHAN_NETLIST) MEASURE_PCHAN_SDC=$(MEASURE_PCHAN_SDC) \
  MEASURE_PCHAN_SPEF=$(MEASURE_SCRATCH)/hci_pchan.spef \
  MEASURE_TILE_DB=$(MEASURE_TILE_DB) MEASURE_TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
  MEASURE_TILE_SDC=$(MEASURE_TILE_SDC) MEASURE_TILE_SPEF=$(MEASURE_SCRATCH)/hci_tile.spef \
  TILE_PCHAN_VIEWS=$(MEASURE_PCHAN_VIEWS) MEASURE_CLOCKS=$(MEASURE_CLOCKS)

# Sessions by level and corner
MEASURE_BOTH_LEVELS := $(foreach corner,$(MEASURE_CORNERS),partition_$(corner) tile_$(corner))

.PHONY: measure measure-selftest measure-lanes measure-core-clock measure-flat-timing
.PHONY: measure-area measure-slvt measure-pass-through measure-four-state

MEASURE_CHECKS := lanes core-clock flat-timing area slvt pass-through four-state

# Every check runs, and the target fails if any of them failed
measure:
	@status=0; \
	for check in $(MEASURE_CHECKS); do \
	  $(MAKE) --no-print-directory measure-$$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Parasitics of each level
# ----------------------------------------------------------------------

# Shell commands, run inside the sessions' loop so that a level whose
# database is missing fails alone
MEASURE_SPEF_partition = $(MEASURE_STAGE) spef_partition $(MEASURE_SCRATCH) \
  "flow/common/platform.tcl flow/common/vt.tcl scripts/measure/parasitics.tcl $(MEASURE_PCHAN_DB)" \
  "$(MEASURE_SCRATCH)/hci_pchan.spef" \
  $(MEASURE_ENV) MEASURE_LEVEL=partition $(MEASURE_OPENROAD) scripts/measure/parasitics.tcl

MEASURE_SPEF_tile = $(MEASURE_STAGE) spef_tile $(MEASURE_SCRATCH) \
  "flow/common/platform.tcl flow/common/vt.tcl flow/common/tile_platform.tcl \
   scripts/measure/parasitics.tcl $(MEASURE_TILE_DB) $(MEASURE_PCHAN_VIEWS)/func/hci_pchan_SS.lib" \
  "$(MEASURE_SCRATCH)/hci_tile.spef" \
  $(MEASURE_ENV) MEASURE_LEVEL=tile $(MEASURE_OPENROAD) scripts/measure/parasitics.tcl

# ----------------------------------------------------------------------
# Session loop
# ----------------------------------------------------------------------

# Arguments: check name, runs (level_corner or level), command, parasitics
# (yes or no). Each run writes build/reports/measure_<check>_<run>.txt,
# a run without its report or without RESULT PASS as the last line
# fails, and the reports are joined into build/reports/measure_<check>.txt.
define measure_runs
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_SCRATCH)/logs
	@status=0; \
	for run in $(2); do \
	  level=$${run%%_*}; corner=$${run#*_}; \
	  report=$(MEASURE_REPORTS)/measure_$(1)_$$run.txt; \
	  log=$(MEASURE_SCRATCH)/logs/$(1)_$$run.log; \
	  rm -f $$report; start=$$(date +%s); \
	  if [ "$(4)" = yes ] && ! { if [ $$level = tile ]; then $(MEASURE_SPEF_tile); \
	                            else $(MEASURE_SPEF_partition); fi; }; then \
	    echo "RESULT FAIL (no parasitics for $$level)" > $$report; \
	  else \
	    $(MEASURE_ENV) MEASURE_LEVEL=$$level MEASURE_CORNER=$$corner MEASURE_REPORT=$$report \
	      $(3) > $$log 2>&1; code=$$?; \
	    [ -s $$report ] || echo "RESULT FAIL (no report, see $$log)" > $$report; \
	    [ $$code -eq 0 ] || grep -q "^RESULT FAIL" $$report || \
	      echo "RESULT FAIL (exit $$code, see $$log)" >> $$report; \
	  fi; \
	  tail -n 1 $$report | grep -q "^RESULT PASS$$" || status=1; \
	  echo "measure-$(1) $$run: $$(tail -n 1 $$report) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	for run in $(2); do \
	  cat $(MEASURE_REPORTS)/measure_$(1)_$$run.txt; echo; \
	done > $(MEASURE_REPORTS)/measure_$(1).txt; \
	exit $$status
endef

# ----------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------

measure-lanes:
	$(call measure_runs,lanes,$(MEASURE_BOTH_LEVELS),$(MEASURE_STA) scripts/measure/lanes.tcl,yes)

measure-core-clock:
	$(call measure_runs,core_clock,$(MEASURE_BOTH_LEVELS),$(MEASURE_STA) scripts/measure/core_clock.tcl,yes)

measure-flat-timing:
	$(call measure_runs,flat_timing,$(foreach corner,$(MEASURE_CORNERS),tile_$(corner)),$(MEASURE_STA) scripts/measure/flat_timing.tcl,yes)

# ----------------------------------------------------------------------
# Area and threshold flavours
# ----------------------------------------------------------------------

measure-area:
	$(call measure_runs,area,partition tile,$(MEASURE_OPENROAD) scripts/measure/area.tcl,no)

measure-slvt:
	$(call measure_runs,slvt,all,python3 scripts/measure/slvt_share.py \
	  --pchan $(MEASURE_PCHAN_NETLIST) --tile $(MEASURE_TILE_NETLIST) --report $$report,no)

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------

measure-pass-through:
	$(call measure_runs,pass_through,tile,python3 scripts/measure/pass_through.py \
	  --work $(MEASURE_SCRATCH)/pass_through --report $$report,no)

measure-four-state:
	$(call measure_runs,four_state,tile,python3 scripts/measure/four_state.py \
	  --work $(MEASURE_SCRATCH)/four_state --report $$report,no)

# ----------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------

MEASURE_CASES    := tests/cases
MEASURE_SELFTEST := $(MEASURE_SCRATCH)/selftest

# Arguments: name, command, then the patterns that the report must hold.
# The command must exit non-zero on its bad case.
define measure_selftest
	@mkdir -p $(MEASURE_SELFTEST)
	@report=$(MEASURE_SELFTEST)/$(1).txt; rm -f $$report; \
	if $(2) > $(MEASURE_SELFTEST)/$(1).log 2>&1; then \
	  echo "$@ $(1): the bad case passed"; exit 1; \
	fi; \
	for pattern in $(3); do \
	  grep -Eq "$$pattern" $$report || \
	    { echo "$@ $(1): '$$pattern' missing from $$report"; exit 1; }; \
	done; \
	echo "$@ $(1): the bad case failed as expected"
endef

# The same for a good case, which must exit zero with RESULT PASS last
define measure_selftest_good
	@mkdir -p $(MEASURE_SELFTEST)
	@report=$(MEASURE_SELFTEST)/$(1).txt; rm -f $$report; \
	if ! $(2) > $(MEASURE_SELFTEST)/$(1).log 2>&1; then \
	  echo "$@ $(1): the good case failed, see $(MEASURE_SELFTEST)/$(1).log"; exit 1; \
	fi; \
	tail -n 1 $$report | grep -q "^RESULT PASS$$" || \
	  { echo "$@ $(1): RESULT PASS missing from $$report"; exit 1; }; \
	for pattern in $(3); do \
	  grep -Eq "$$pattern" $$report || \
	    { echo "$@ $(1): '$$pattern' missing from $$report"; exit 1; }; \
	done; \
	echo "$@ $(1): the good case passed as expected"
endef

# The small partition has a lane tree of ten buffers beside a bare
# register, a core register behind twenty buffers that breaks hold, and
# one read bit instead of 72 per lane
MEASURE_TIMING_CASE = env MEASURE_LEVEL=partition MEASURE_CORNER=SS \
  MEASURE_PCHAN_NETLIST=$(MEASURE_CASES)/measure_timing.v \
  MEASURE_PCHAN_SDC=$(MEASURE_CASES)/measure_timing.sdc \
  MEASURE_PCHAN_SPEF=$(MEASURE_CASES)/measure_timing.spef

# Two small partitions whose core tree spreads 30 ps at SS. In the early
# case rd_valid_reg hangs one buffer off the clk_core pin, about 170 ps
# ahead of the tree, and in the level case seven buffers off it.
MEASURE_CORE_CLOCK_CASE = env MEASURE_LEVEL=partition MEASURE_CORNER=SS \
  MEASURE_PCHAN_SDC=$(MEASURE_CASES)/measure_core_clock.sdc \
  MEASURE_PCHAN_SPEF=$(MEASURE_CASES)/measure_core_clock.spef

# The tile case has 15 um between u_pchan2 and u_pchan3
MEASURE_AREA_CASE = env MEASURE_LEVEL=tile MEASURE_TILE_DB=$(MEASURE_CASES)/measure_area_channels.def \
  MEASURE_LEFS="$(MEASURE_KIT_LEF)/asap7_tech_1x_201209.lef \
    $(MEASURE_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(MEASURE_KIT_LEF)/fakeregfile_64x64.lef \
    $(MEASURE_CASES)/measure_area_pchan.lef"

measure-selftest:
	$(call measure_selftest,lanes,$(MEASURE_TIMING_CASE) MEASURE_REPORT=$$report \
	  $(MEASURE_STA) scripts/measure/lanes.tcl,"^wdqs0 .* FAIL$$" "^wdqs1 .* pass$$" "^lane0 .* FAIL")
	$(call measure_selftest,core_clock,$(MEASURE_TIMING_CASE) MEASURE_REPORT=$$report \
	  $(MEASURE_STA) scripts/measure/core_clock.tcl,"^FAIL skew" "^FAIL insertion")
	$(call measure_selftest,core_clock_early,$(MEASURE_CORE_CLOCK_CASE) \
	  MEASURE_PCHAN_NETLIST=$(MEASURE_CASES)/measure_core_clock_early.v MEASURE_REPORT=$$report \
	  $(MEASURE_STA) scripts/measure/core_clock.tcl,"^FAIL skew .* every clk_core register$$" \
	  "^every register +7 .* FAIL$$" "^read launch branch +3 " \
	  "^core tree without launch branch +4( +[0-9.]+){3} +[0-7]?[0-9]\.[0-9] +not judged$$")
	$(call measure_selftest_good,core_clock_level,$(MEASURE_CORE_CLOCK_CASE) \
	  MEASURE_PCHAN_NETLIST=$(MEASURE_CASES)/measure_core_clock_level.v MEASURE_REPORT=$$report \
	  $(MEASURE_STA) scripts/measure/core_clock.tcl,"^every register +7 .* pass$$" "^read launch branch +3 ")
	$(call measure_selftest,flat_timing,$(MEASURE_TIMING_CASE) MEASURE_REPORT=$$report \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl,"^hold +-[0-9]")
	$(call measure_selftest,area,$(MEASURE_AREA_CASE) MEASURE_REPORT=$$report \
	  $(MEASURE_OPENROAD) scripts/measure/area.tcl,"^u_pchan2 u_pchan3 +15.00  FAIL" "^u_pchan1 u_pchan2 +10.00  pass")
	$(call measure_selftest,slvt_share,python3 scripts/measure/slvt_share.py \
	  --pchan $(MEASURE_CASES)/measure_slvt_share.v --report $$report,"^hci_pchan +5 .* 60.0%  FAIL")
	$(call measure_selftest,slvt_unknown,python3 scripts/measure/slvt_share.py \
	  --pchan $(MEASURE_CASES)/measure_slvt_unknown.v --report $$report,"^FAIL cell BUFX2")
	$(call measure_selftest,pass_through_slow,python3 scripts/measure/pass_through.py \
	  --log $(MEASURE_CASES)/measure_pass_through_slow.log --report $$report,"^pass_through_cycles +12 .* FAIL")
	$(call measure_selftest,pass_through_missing,python3 scripts/measure/pass_through.py \
	  --log $(MEASURE_CASES)/measure_pass_through_missing.log --report $$report,"^FAIL 0 pass_through_cycles")
	$(call measure_selftest,four_state,python3 scripts/measure/four_state.py \
	  --work $(MEASURE_SELFTEST)/four_state \
	  --replace rtl/alert_ctrl.sv=$(MEASURE_CASES)/measure_four_state_alert_ctrl.sv \
	  --report $$report,"^FAIL pc0_alert is x")
