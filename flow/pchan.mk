# ----------------------------------------------------------------------
# pchan.mk
# Partition flow from synthesis to placed views
# ----------------------------------------------------------------------

PCHAN_BUILD     ?= build/hci_pchan
PCHAN_SDC       ?= constraints/hci_pchan_func.sdc
PCHAN_CONSTRAINTS := constraints/common.sdc constraints/hci_pchan_func.sdc constraints/hci_pchan_shift.sdc
# Core held at the outline that the tile is built around (from synthesis
# run synth-2 at 58%), so that a later synthesis does not move the tile
PCHAN_CORE_SIZE ?= 117.288 39.150

PCHAN_STAGE     := sh flow/common/stage.sh
PCHAN_OPENROAD  := openroad -exit -no_splash -threads 4
PCHAN_ENV        = env PCHAN_BUILD=$(PCHAN_BUILD)
PCHAN_COMMON    := flow/common/platform.tcl flow/common/vt.tcl flow/common/stage.sh

# The partition's sources in the order of its design description
PCHAN_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hci_pchan.json"))["files"]))' 2>/dev/null)

.PHONY: pchan-synth pchan-floorplan pchan-pdn pchan-scan pchan-place pchan-views
.PHONY: check-floorplan check-floorplan-selftest views-merge-selftest views-modes-selftest

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

pchan-synth:
	@test -n "$(PCHAN_RTL)" || { echo "pchan-synth: no sources in designs/hci_pchan.json"; exit 1; }
	@$(PCHAN_STAGE) synth $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/synth.tcl designs/hci_pchan.json $(PCHAN_RTL)" \
	  "$(PCHAN_BUILD)/synth.v" \
	  $(PCHAN_ENV) PCHAN_RTL="$(PCHAN_RTL)" yosys -c flow/pchan/synth.tcl

# ----------------------------------------------------------------------
# Floorplan, grid and scan
# ----------------------------------------------------------------------

pchan-floorplan: pchan-synth
	@$(PCHAN_STAGE) floorplan $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/floorplan.tcl $(PCHAN_BUILD)/synth.v" \
	  "$(PCHAN_BUILD)/floorplan.odb" \
	  $(PCHAN_ENV) PCHAN_CORE_SIZE="$(PCHAN_CORE_SIZE)" \
	  $(PCHAN_OPENROAD) flow/pchan/floorplan.tcl

pchan-pdn: pchan-floorplan
	@$(PCHAN_STAGE) pdn $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/pdn.tcl $(PCHAN_BUILD)/floorplan.odb" \
	  "$(PCHAN_BUILD)/pdn.odb" \
	  $(PCHAN_ENV) $(PCHAN_OPENROAD) flow/pchan/pdn.tcl

pchan-scan: pchan-pdn
	@$(PCHAN_STAGE) scan $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/common/scan_swap.tcl flow/pchan/scan.tcl $(PCHAN_BUILD)/pdn.odb" \
	  "$(PCHAN_BUILD)/scan.odb" \
	  $(PCHAN_ENV) $(PCHAN_OPENROAD) flow/pchan/scan.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Fails on an unconstrained endpoint, an SDC object that matches nothing,
# an illegal macro or a supply pin off the grid
pchan-place: pchan-scan
	@test -f $(PCHAN_SDC) || { echo "pchan-place: $(PCHAN_SDC) is missing"; exit 1; }
	@$(PCHAN_STAGE) place $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/common/place_checks.tcl flow/pchan/place.tcl \
	   $(PCHAN_BUILD)/scan.odb $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/place.odb" \
	  $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) $(PCHAN_OPENROAD) flow/pchan/place.tcl

# ----------------------------------------------------------------------
# Views for the tile
# ----------------------------------------------------------------------

PCHAN_CORNERS := SS TT FF

# Early views come from the stitched database, so that scan_out has its
# arcs at the top. The release views come from the routed partition
# (PCHAN_VIEWS_INPUT=build/hci_pchan/final.odb, after pchan-final).
PCHAN_VIEWS_INPUT ?= $(PCHAN_BUILD)/stitch.odb

pchan-views: $(if $(findstring final.odb,$(PCHAN_VIEWS_INPUT)),,pchan-stitch)
	@for corner in $(PCHAN_CORNERS); do \
	  for mode in func shift; do \
	    $(PCHAN_STAGE) views_$${mode}_$$corner $(PCHAN_BUILD) \
	      "$(PCHAN_COMMON) flow/common/extract.tcl flow/common/slew_model.tcl flow/common/views_merge.py \
	       flow/pchan/views.tcl $(PCHAN_VIEWS_INPUT) $(PCHAN_CONSTRAINTS)" \
	      "$(PCHAN_BUILD)/views/$$mode/hci_pchan_$$corner.lib" \
	      $(PCHAN_ENV) PCHAN_SDC=constraints/hci_pchan_$$mode.sdc PCHAN_CORNER=$$corner PCHAN_VIEWS_MODE=$$mode \
	      PCHAN_VIEWS_INPUT=$(PCHAN_VIEWS_INPUT) \
	      $(PCHAN_OPENROAD) flow/pchan/views.tcl || exit 1; \
	  done; \
	  $(PCHAN_STAGE) views_$$corner $(PCHAN_BUILD) \
	    "flow/common/views_modes.py $(PCHAN_BUILD)/views/func/hci_pchan_$$corner.lib \
	     $(PCHAN_BUILD)/views/shift/hci_pchan_$$corner.lib" \
	    "$(PCHAN_BUILD)/views/hci_pchan_$$corner.lib" \
	    python3 flow/common/views_modes.py $(PCHAN_BUILD)/views/hci_pchan_$$corner.lib \
	    $(PCHAN_BUILD)/views/func/hci_pchan_$$corner.lib $(PCHAN_BUILD)/views/shift/hci_pchan_$$corner.lib test_clk || exit 1; \
	done

# The merge of the slew grid, on a block of one input and one output at
# two data slews: the good case must give the input's setup and hold
# tables with the derate costs added (setup -50+5 = -45 and -38+6 = -32,
# hold 60+4 = 64 and 48+5 = 53), and a grid whose clock-to-output arc
# moves with the data slew must stop the merge.
VIEWS_MERGE_CASE := tests/cases/views_merge

views-merge-selftest:
	@mkdir -p $(PCHAN_BUILD)/reports
	@python3 flow/common/views_merge.py $(PCHAN_BUILD)/reports/views_merge_good.lib 0,40 0 \
	  $(VIEWS_MERGE_CASE)_d0_c0.lib $(VIEWS_MERGE_CASE)_d40_c0.lib || \
	  { echo "views-merge-selftest: FAIL (the good grid did not merge)"; exit 1; }
	@tr -d ' \n' < $(PCHAN_BUILD)/reports/views_merge_good.lib | \
	  grep -q 'timing_type:hold_rising;rise_constraint(constraint_slew){index_1("0.00000,40.00000");index_2("0.00000");values("64.00000","53.00000");}' && \
	tr -d ' \n' < $(PCHAN_BUILD)/reports/views_merge_good.lib | \
	  grep -q 'timing_type:setup_rising;rise_constraint(constraint_slew){index_1("0.00000,40.00000");index_2("0.00000");values("-45.00000","-32.00000");}' || \
	  { echo "views-merge-selftest: FAIL (the merged constraints are not the case's)"; exit 1; }
	@if python3 flow/common/views_merge.py $(PCHAN_BUILD)/reports/views_merge_moved.lib 0,40 0 \
	    $(VIEWS_MERGE_CASE)_d0_c0.lib $(VIEWS_MERGE_CASE)_moved_d40_c0.lib \
	    > $(PCHAN_BUILD)/reports/views_merge_moved.log 2>&1; then \
	  echo "views-merge-selftest: FAIL (an arc that moves with the data slew was merged)"; exit 1; \
	fi
	@grep -q "moves by 5.00 ps with the data slew" $(PCHAN_BUILD)/reports/views_merge_moved.log || \
	  { echo "views-merge-selftest: FAIL (the merge stopped for another reason)"; \
	    cat $(PCHAN_BUILD)/reports/views_merge_moved.log; exit 1; }
	@echo "views-merge-selftest: PASS (merged grid as expected, moved arc stopped the merge)"

# The merge of the modes, on a block whose shift model clocks scan_in and
# scan_out by test_clk: the good case must keep the functional arcs and
# add the shift ones, and a shift model whose load template differs must
# stop the merge.
VIEWS_MODES_CASE := tests/cases/views_modes

views-modes-selftest:
	@mkdir -p $(PCHAN_BUILD)/reports
	@python3 flow/common/views_modes.py $(PCHAN_BUILD)/reports/views_modes_good.lib \
	  $(VIEWS_MODES_CASE)_func.lib $(VIEWS_MODES_CASE)_shift.lib test_clk || \
	  { echo "views-modes-selftest: FAIL (the good pair did not merge)"; exit 1; }
	@tr -d ' \n' < $(PCHAN_BUILD)/reports/views_modes_good.lib | \
	  grep -q 'pin("scan_out"){direction:output;capacitance:0.5000;timing(){related_pin:"clk";timing_type:rising_edge;cell_rise(template_1){index_1("1.00000,2.00000");values("100.00000,110.00000");}}timing(){related_pin:"test_clk";timing_type:rising_edge;cell_rise(template_1){index_1("1.00000,2.00000");values("300.00000,310.00000");}}}' && \
	tr -d ' \n' < $(PCHAN_BUILD)/reports/views_modes_good.lib | \
	  grep -q 'pin("test_clk"){direction:input;clock:true;capacitance:1.0000;}' || \
	  { echo "views-modes-selftest: FAIL (the merged arcs are not the case's)"; exit 1; }
	@if python3 flow/common/views_modes.py $(PCHAN_BUILD)/reports/views_modes_template.lib \
	    $(VIEWS_MODES_CASE)_func.lib $(VIEWS_MODES_CASE)_shift_template.lib test_clk \
	    > $(PCHAN_BUILD)/reports/views_modes_template.log 2>&1; then \
	  echo "views-modes-selftest: FAIL (models with different templates were merged)"; exit 1; \
	fi
	@grep -q "template template_1 differs between the models" $(PCHAN_BUILD)/reports/views_modes_template.log || \
	  { echo "views-modes-selftest: FAIL (the merge stopped for another reason)"; \
	    cat $(PCHAN_BUILD)/reports/views_modes_template.log; exit 1; }
	@echo "views-modes-selftest: PASS (arcs of both modes merged, a differing template stopped the merge)"

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

check-floorplan: pchan-place
	env FLOORPLAN_LEVEL=partition FLOORPLAN_DB=$(PCHAN_BUILD)/place.odb \
	  FLOORPLAN_REPORT=$(PCHAN_BUILD)/reports/check_floorplan.txt \
	  $(PCHAN_OPENROAD) scripts/check_floorplan.tcl

# The case holds three pins and nothing else, so most rules fail on it.
# The check must exit non-zero and name alert, which sits on the north edge.
check-floorplan-selftest:
	@mkdir -p $(PCHAN_BUILD)/reports
	@if env FLOORPLAN_LEVEL=partition FLOORPLAN_DEF=tests/cases/floorplan_pin_side.def \
	    FLOORPLAN_REPORT=$(PCHAN_BUILD)/reports/check_floorplan_selftest.txt \
	    $(PCHAN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(PCHAN_BUILD)/reports/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the bad case passed"; exit 1; \
	fi
	@grep -q "^FAIL pin_side alert on the north edge" \
	  $(PCHAN_BUILD)/reports/check_floorplan_selftest.txt || \
	  { echo "check-floorplan-selftest: alert's side was not flagged"; exit 1; }
	@echo "check-floorplan-selftest: the bad case failed as expected"
