# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views, lane report and tile pin table
# ----------------------------------------------------------------------

HANDOFF_BUILD    := build/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
# make handoff-update HANDOFF_LEVELS=hci_pchan takes the partition's alone
HANDOFF_LEVELS   ?= hci_pchan hci_tile
HANDOFF_THREADS  ?= 3
HANDOFF_OPENROAD  = openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STAGE    := sh flow/common/stage.sh
# Run whose databases the lane report reads, for example tile-route-3
HANDOFF_RUN      ?=

.PHONY: handoff handoff-gds handoff-pchan-views handoff-tile-views handoff-constraints
.PHONY: handoff-copy handoff-copy-pchan handoff-copy-tile handoff-update lane-report pin-table check-pins check-pins-selftest
.PHONY: lane-report-selftest

# Both levels from their routed databases, which make pchan-final and
# make tile-final build. Nothing before them is rebuilt here.
handoff: handoff-gds handoff-pchan-views handoff-tile-views handoff-constraints
	@$(MAKE) --no-print-directory handoff-copy

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

handoff-gds:
	@for file in build/hci_pchan/final.odb build/hci_pchan/final.def build/hci_pchan/final.v \
	             build/hci_tile/final.odb build/hci_tile/final.def build/hci_tile/final.v; do \
	  test -f $$file || { echo "handoff: $$file is missing, run make pchan-final tile-final"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory pchan-gds
	@$(MAKE) --no-print-directory tile-gds

# ----------------------------------------------------------------------
# Timing models, parasitics and abstracts, one session a corner
# ----------------------------------------------------------------------

handoff-pchan-views:
	@$(MAKE) --no-print-directory pchan-views PCHAN_VIEWS_INPUT=$(PCHAN_BUILD)/final.odb

# The tile reads the partition's views of the same corner, and writes
# its abstract in the functional SS session. The six sessions, a corner
# and a mode each, run three at a time on HANDOFF_THREADS each (about 7
# minutes a session for the slew grid), and the two modes' models of
# each corner are then merged.
HANDOFF_TILE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),handoff-tile-view-$(corner))
HANDOFF_TILE_MODE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-tile-view-$(mode)-$(corner)))
.PHONY: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_MODE_VIEWS)

handoff-tile-views: handoff-pchan-views
	@$(MAKE) --no-print-directory -j $(words $(HANDOFF_CORNERS)) $(HANDOFF_TILE_MODE_VIEWS)
	@$(MAKE) --no-print-directory $(HANDOFF_TILE_VIEWS)

$(HANDOFF_TILE_MODE_VIEWS): handoff-tile-view-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	abstract=; [ $$corner = SS ] && [ $$mode = func ] && abstract=$(TILE_BUILD)/views/hci_tile.lef; \
	spef=$(TILE_BUILD)/views/hci_tile_$$corner.spef; [ $$mode = func ] || spef=; \
	$(HANDOFF_STAGE) views_$${mode}_$$corner $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/common/slew_model.tcl flow/common/views_merge.py \
	   flow/tile/handoff.tcl $(TILE_BUILD)/final.odb \
	   $(wildcard constraints/*.sdc) $(TILE_PCHAN)/func/hci_pchan_$$corner.lib $(TILE_PCHAN)/hci_pchan_$$corner.lib" \
	  "$(TILE_BUILD)/views/$$mode/hci_tile_$$corner.lib $$spef $$abstract" \
	  $(TILE_ENV) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	  HANDOFF_SDC=constraints/hci_tile_$$mode.sdc \
	  $(HANDOFF_OPENROAD) flow/tile/handoff.tcl

$(HANDOFF_TILE_VIEWS): handoff-tile-view-%:
	@$(HANDOFF_STAGE) views_$* $(TILE_BUILD) \
	  "flow/common/views_modes.py $(TILE_BUILD)/views/func/hci_tile_$*.lib $(TILE_BUILD)/views/shift/hci_tile_$*.lib" \
	  "$(TILE_BUILD)/views/hci_tile_$*.lib" \
	  python3 flow/common/views_modes.py $(TILE_BUILD)/views/hci_tile_$*.lib \
	  $(TILE_BUILD)/views/func/hci_tile_$*.lib $(TILE_BUILD)/views/shift/hci_tile_$*.lib test_clk

# ----------------------------------------------------------------------
# Constraints of each mode, resolved on the routed databases
# ----------------------------------------------------------------------

handoff-constraints: handoff-pchan-views handoff-tile-views
	@for level in hci_pchan hci_tile; do \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_STAGE) sdc_$${level}_$$mode $(HANDOFF_BUILD)/$$level \
	      "flow/common/platform.tcl flow/common/vt.tcl flow/common/tile_platform.tcl flow/common/handoff_sdc.tcl \
	       build/$$level/final.odb build/$$level/views/$${level}_SS.spef $(wildcard constraints/*.sdc)" \
	      "$(HANDOFF_BUILD)/$$level/$${level}_$$mode.sdc" \
	      $(TILE_ENV) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	      HANDOFF_OUTPUT=$(HANDOFF_BUILD)/$$level/$${level}_$$mode.sdc \
	      $(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl || exit 1; \
	  done; \
	done

# ----------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------

# Each view is copied under a comment that names its generator. GDS and
# SPEF are copied as written.
# Arguments: source, destination, comment start, comment end, generator
define handoff_file
{ echo "$(strip $(3) $(notdir $(2)) $(4))"; echo "$(strip $(3) Generated by $(5) (make handoff) $(4))"; cat $(1); } > $(2)
endef

HANDOFF_PCHAN := $(HANDOFF_BUILD)/hci_pchan
HANDOFF_TILE  := $(HANDOFF_BUILD)/hci_tile

handoff-copy: handoff-copy-pchan handoff-copy-tile

handoff-copy-pchan:
	@mkdir -p $(HANDOFF_PCHAN)
	@$(call handoff_file,$(PCHAN_BUILD)/views/hci_pchan.lef,$(HANDOFF_PCHAN)/hci_pchan.lef,#,,flow/pchan/views.tcl from $(PCHAN_BUILD)/final.odb)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_file,$(PCHAN_BUILD)/views/hci_pchan_$$corner.lib,$(HANDOFF_PCHAN)/hci_pchan_$$corner.lib,/*,*/,flow/pchan/views.tcl from $(PCHAN_BUILD)/final.odb at $$corner) && \
	  cp $(PCHAN_BUILD)/views/hci_pchan_$$corner.spef $(HANDOFF_PCHAN)/ || exit 1; \
	done
	@$(call handoff_file,$(PCHAN_BUILD)/final.v,$(HANDOFF_PCHAN)/hci_pchan.v,//,,flow/pchan/final.tcl)
	@cp $(PCHAN_BUILD)/final.gds $(HANDOFF_PCHAN)/hci_pchan.gds
	@ls -l $(HANDOFF_PCHAN)

handoff-copy-tile:
	@mkdir -p $(HANDOFF_TILE)
	@$(call handoff_file,$(TILE_BUILD)/views/hci_tile.lef,$(HANDOFF_TILE)/hci_tile.lef,#,,flow/tile/handoff.tcl from $(TILE_BUILD)/final.odb)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_file,$(TILE_BUILD)/views/hci_tile_$$corner.lib,$(HANDOFF_TILE)/hci_tile_$$corner.lib,/*,*/,flow/tile/handoff.tcl from $(TILE_BUILD)/final.odb at $$corner) && \
	  cp $(TILE_BUILD)/views/hci_tile_$$corner.spef $(HANDOFF_TILE)/ || exit 1; \
	done
	@$(call handoff_file,$(TILE_BUILD)/final.v,$(HANDOFF_TILE)/hci_tile.v,//,,flow/tile/final.tcl)
	@cp $(TILE_BUILD)/final.gds $(HANDOFF_TILE)/hci_tile.gds
	@ls -l $(HANDOFF_TILE)

# The committed LEF and Liberty take the ones just built. Sign-off's
# rebuilt check compares the two until this is run and committed.
handoff-update:
	@for level in $(HANDOFF_LEVELS); do \
	  for file in $$level/$$level.lef $(foreach corner,$(HANDOFF_CORNERS),$$level/$${level}_$(corner).lib); do \
	    test -f $(HANDOFF_BUILD)/$$file || { echo "handoff-update: $(HANDOFF_BUILD)/$$file is missing, run make handoff"; exit 1; }; \
	    cp $(HANDOFF_BUILD)/$$file handoff/; \
	  done; \
	done
	@echo "handoff-update: handoff/ holds the views of $(HANDOFF_LEVELS) from $(HANDOFF_BUILD)"

# ----------------------------------------------------------------------
# Lane report
# ----------------------------------------------------------------------

LANE_REPORT := $(HANDOFF_BUILD)/lane_report.rst

# Both levels are read flat with their extracted parasitics, one session
# a corner, and the sections are joined under the report's title. The
# target fails when a figure is over its limit or could not be read.
lane-report:
	@test -n "$(HANDOFF_RUN)" || { echo "lane-report: name the run, for example HANDOFF_RUN=tile-route-3"; exit 1; }
	@mkdir -p $(HANDOFF_BUILD) $(MEASURE_SCRATCH)/logs
	@$(MEASURE_SPEF_partition)
	@$(MEASURE_SPEF_tile)
	@status=0; \
	for corner in SS FF; do \
	  section=$(HANDOFF_BUILD)/lane_report_$$corner.rst; rm -f $$section; \
	  $(MEASURE_ENV) MEASURE_LEVEL=tile MEASURE_CORNER=$$corner LANE_REPORT_SECTION=$$section \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/lane_report.tcl \
	    > $(MEASURE_SCRATCH)/logs/lane_report_$$corner.log 2>&1 || status=1; \
	  test -s $$section || { echo "lane-report: no section at $$corner, see $(MEASURE_SCRATCH)/logs/lane_report_$$corner.log"; status=1; }; \
	done; \
	rule=".. $$(printf -- '-%.0s' $$(seq 70))"; \
	{ echo "$$rule"; echo ".. $(notdir $(LANE_REPORT))"; \
	  echo ".. Generated by scripts/lane_report.tcl (make lane-report HANDOFF_RUN=$(HANDOFF_RUN))"; \
	  echo "$$rule"; echo; \
	  echo "========================"; echo "Gelada-HCI lane report"; echo "========================"; echo; \
	  echo "The figures are those of run $(HANDOFF_RUN), read from $(MEASURE_TILE_NETLIST) and"; \
	  echo "$(MEASURE_PCHAN_NETLIST) with their extracted parasitics. The limits are the"; \
	  echo "specification's: 25 ps of skew and 150 ps of insertion for each capture"; \
	  echo "lane from its wdqs pin, and every launch bit within +-45 ps of rdqs."; echo; \
	  cat $(HANDOFF_BUILD)/lane_report_SS.rst $(HANDOFF_BUILD)/lane_report_FF.rst 2> /dev/null; } > $(LANE_REPORT); \
	grep -h "^Lanes over" $(HANDOFF_BUILD)/lane_report_SS.rst $(HANDOFF_BUILD)/lane_report_FF.rst 2> /dev/null; \
	echo "lane-report: $(LANE_REPORT)"; \
	exit $$status

# The case's pc5_wdqs2 reaches its copy through ten tile buffers. The
# section must fail that lane alone and pass its neighbour and the
# launch rows.
LANE_REPORT_CASE = env MEASURE_LEVEL=tile MEASURE_CORNER=SS MEASURE_CLOCKS=propagated \
  MEASURE_PCHAN_NETLIST=$(MEASURE_CASES)/lane_report_pchan.v \
  MEASURE_PCHAN_SPEF=$(MEASURE_CASES)/lane_report_pchan.spef \
  MEASURE_TILE_NETLIST=$(MEASURE_CASES)/lane_report_tile.v \
  MEASURE_TILE_SPEF=$(MEASURE_CASES)/lane_report_tile.spef \
  MEASURE_TILE_SDC=$(MEASURE_CASES)/lane_report_tile.sdc

LANE_REPORT_PATTERNS = "^ +pc5_wdqs2 +1 +[0-9.]+ +150\.0 +0\.0 +25\.0 +FAIL$$" \
  "^ +pc5_wdqs1 +1 +0\.0 +150\.0 +0\.0 +25\.0 +PASS$$" \
  "^Lanes over their limits at SS: capture 1 of 32, launch at the partition pins 0 of 40, at the tile pins 0 of 40\.$$"

lane-report-selftest:
	$(call measure_selftest,lane_report,$(LANE_REPORT_CASE) LANE_REPORT_SECTION=$$report \
	  sta -no_splash -threads 2 -exit scripts/lane_report.tcl,$(LANE_REPORT_PATTERNS))

# ----------------------------------------------------------------------
# Tile outline and pin table
# ----------------------------------------------------------------------

PIN_TABLE_PINS    := handoff/hci_tile_pins.txt
PIN_TABLE_OUTLINE := handoff/hci_tile_outline.txt
PIN_TABLE_DB      ?= $(TILE_BUILD)/floorplan.odb
PIN_TABLE_ENV      = env PIN_TABLE_PINS=$(PIN_TABLE_PINS) PIN_TABLE_OUTLINE=$(PIN_TABLE_OUTLINE)

# Regenerates the committed table from the tile floorplan
pin-table: tile-floorplan
	$(PIN_TABLE_ENV) PIN_TABLE_MODE=write PIN_TABLE_DB=$(TILE_BUILD)/floorplan.odb \
	  $(HANDOFF_OPENROAD) scripts/pin_table.tcl

# The built tile against the committed table, exactly. PIN_TABLE_DB may
# name the routed database (build/hci_tile/final.odb) instead.
check-pins: $(if $(findstring floorplan.odb,$(PIN_TABLE_DB)),tile-floorplan)
	@mkdir -p $(TILE_BUILD)/reports
	$(PIN_TABLE_ENV) PIN_TABLE_MODE=check PIN_TABLE_DB=$(PIN_TABLE_DB) \
	  PIN_TABLE_REPORT=$(TILE_BUILD)/reports/check_pins.txt \
	  $(HANDOFF_OPENROAD) scripts/pin_table.tcl

# The case moves scan_in[0] one slot west of its place in the table.
# The check must exit non-zero, name that pin and pass the other three.
check-pins-selftest:
	@mkdir -p $(TILE_BUILD)/reports
	@if env PIN_TABLE_MODE=check PIN_TABLE_DEF=tests/cases/pin_table_moved.def \
	    PIN_TABLE_PINS=tests/cases/pin_table_moved.txt PIN_TABLE_OUTLINE=$(PIN_TABLE_OUTLINE) \
	    PIN_TABLE_REPORT=$(TILE_BUILD)/reports/check_pins_selftest.txt \
	    $(HANDOFF_OPENROAD) scripts/pin_table.tcl > $(TILE_BUILD)/reports/check_pins_selftest.log 2>&1; then \
	  echo "check-pins-selftest: the moved pin passed"; exit 1; \
	fi
	@grep -q "^FAIL moved scan_in\[0\]: " $(TILE_BUILD)/reports/check_pins_selftest.txt || \
	  { echo "check-pins-selftest: scan_in[0] was not flagged as moved"; exit 1; }
	@grep -q "^FAIL pins: 3 of 4 " $(TILE_BUILD)/reports/check_pins_selftest.txt || \
	  { echo "check-pins-selftest: the other three pins did not pass"; exit 1; }
	@grep -q "^PASS outline" $(TILE_BUILD)/reports/check_pins_selftest.txt || \
	  { echo "check-pins-selftest: the case's outline did not pass"; exit 1; }
	@echo "check-pins-selftest: the moved pin failed as expected"
