# ----------------------------------------------------------------------
# tile_layout.mk
# Tile clock trees, routing, final database and GDS
# ----------------------------------------------------------------------

# make tile-cts TILE_CTS_AFTER= starts from the stitched database as it
# stands, without checking the stages before it
TILE_CTS_AFTER     ?= tile-stitch
TILE_SHIFT_SDC     ?= constraints/hci_tile_shift.sdc
# The router's own limit, lowered only for a first look at a dirty route
TILE_ROUTE_ITERATIONS ?= 64
# Detailed routing is the one step on more threads
TILE_ROUTE_THREADS    ?= 8
TILE_ROUTE_OPENROAD   := openroad -exit -no_splash -threads $(TILE_ROUTE_THREADS)
TILE_LAYOUT_CORNERS := SS FF
TILE_KLAYOUT        := klayout -zz
TILE_KIT            := $(FLOW_HOME)/platforms/asap7
TILE_VIEW_INPUTS     = $(TILE_PCHAN)/hci_pchan.lef $(foreach corner,SS FF,$(TILE_PCHAN)/func/hci_pchan_$(corner).lib $(TILE_PCHAN)/hci_pchan_$(corner).lib)

.PHONY: tile-cts tile-groute tile-groute-selftest tile-route tile-clock-trim tile-read-trim tile-read-eco tile-read-eco-selftest tile-eco tile-final tile-gds

# Figures of one stage at each corner, one session a corner
# Arguments: stage, parasitics (placement or extract)
define tile_stage_report
	@for corner in $(TILE_LAYOUT_CORNERS); do \
	  $(TILE_STAGE) $(1)_report_$$corner $(TILE_BUILD) \
	    "$(TILE_COMMON) flow/common/extract.tcl flow/tile/clock_chains.tcl flow/tile/report.tcl $(TILE_BUILD)/$(1).odb $(TILE_SDC) $(wildcard constraints/*.sdc) \
	     $(TILE_VIEW_INPUTS)" \
	    "$(TILE_BUILD)/reports/$(1)_$${corner}_clocks.txt" \
	    $(TILE_ENV) TILE_SDC=$(TILE_SDC) TILE_CORNER=$$corner TILE_REPORT_STAGE=$(1) \
	    TILE_PARASITICS=$(2) $(TILE_OPENROAD) flow/tile/report.tcl || exit 1; \
	done
endef

# ----------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------

tile-cts: $(TILE_CTS_AFTER)
	@$(TILE_STAGE) cts $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/clock_chains.tcl flow/tile/cts.tcl $(TILE_BUILD)/stitch.odb $(TILE_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/cts_tree.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) flow/tile/cts.tcl
	@$(TILE_STAGE) cts_test_clock $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/clock_chains.tcl flow/tile/cts_test_clock.tcl $(TILE_BUILD)/cts_tree.odb $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/cts_test.odb" \
	  $(TILE_ENV) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) $(TILE_OPENROAD) flow/tile/cts_test_clock.tcl
	@$(TILE_STAGE) cts_repair $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/cts_repair.tcl flow/tile/clock_chains.tcl $(TILE_BUILD)/cts_test.odb $(TILE_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/cts_func.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) TILE_REPAIR_MODE=func TILE_REPAIR_INPUT=cts_test \
	  TILE_REPAIR_OUTPUT=cts_func $(TILE_OPENROAD) flow/tile/cts_repair.tcl
	@$(TILE_STAGE) cts_repair_shift $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/cts_repair.tcl flow/tile/clock_chains.tcl $(TILE_BUILD)/cts_func.odb $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/cts.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SHIFT_SDC) TILE_REPAIR_MODE=shift TILE_REPAIR_INPUT=cts_func \
	  TILE_REPAIR_OUTPUT=cts $(TILE_OPENROAD) flow/tile/cts_repair.tcl
	$(call tile_stage_report,cts,placement)

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

# Global routing, the trunk rule check and the log clusters levelled on
# the global routes
tile-groute: tile-cts
	@$(TILE_STAGE) groute $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/cts_route_overflow.tcl flow/tile/clock_chains.tcl flow/tile/groute.tcl \
	   $(TILE_BUILD)/cts.odb $(TILE_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/groute.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) flow/tile/groute.tcl

# The case names two trunk nets whose rule was taken off. The reader
# must return both and must fail on a removal line that it cannot read.
# Then the slew violator reader of this stage, the view latency reader
# and the tree stage's input delivery, each on a good and a bad case.
tile-groute-selftest:
	@echo 'source flow/common/cts_route_overflow.tcl; \
	  set handle [open tests/cases/groute_rule_removed.log]; \
	  set nets [route_rule_removals [read $$handle]]; \
	  if {$$nets ne {trunk_l2_1_clk trunk_l2_2_clk}} { puts "removals read as $$nets"; exit 1 }; \
	  if {![catch {route_rule_removals "GRT-0273 rule relaxed"}]} { puts "an unread removal passed"; exit 1 }; \
	  puts "tile-groute-selftest: the bad cases failed as expected"' | tclsh
	tclsh scripts/stage_checks_selftest.tcl

tile-route: tile-groute
	@$(TILE_STAGE) route $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/fill.tcl flow/tile/route.tcl $(TILE_BUILD)/groute.odb" \
	  "$(TILE_BUILD)/route.odb" \
	  $(TILE_ENV) TILE_ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) TILE_ROUTE_THREADS=$(TILE_ROUTE_THREADS) \
	  $(TILE_ROUTE_OPENROAD) flow/tile/route.tcl
	$(call tile_stage_report,route,extract)

# ----------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------

# The log clusters levelled on extracted figures by the flavours of their
# delay chains, with no change to the wires
tile-clock-trim: tile-route
	@$(TILE_STAGE) clock_trim $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/tile/clock_chains.tcl flow/tile/clock_trim.tcl \
	   $(TILE_BUILD)/route.odb $(TILE_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/clock_trim.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) flow/tile/clock_trim.tcl

# The read window at the tile pins centred bit by bit by the sizes and
# flavours of the read ports' buffers; the nets of a changed size are
# routed again
tile-read-trim: tile-clock-trim
	@$(TILE_STAGE) read_trim $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/fill.tcl flow/tile/read_ports.tcl flow/tile/read_trim.tcl \
	   $(TILE_BUILD)/clock_trim.odb $(TILE_BUILD)/reports/clock_trim.spef $(TILE_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/read_trim.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) TILE_ROUTE_THREADS=$(TILE_ROUTE_THREADS) $(TILE_OPENROAD) flow/tile/read_trim.tcl

# Bits still short of the read window on the routed wires take the port
# buffer that leaves them the most among those whose metal keeps every
# via that lands on them, so that no net is routed again: chosen on the
# extracted wires in one session, applied to the read trim stage's
# database in another, with the router's check over the swapped cells'
# rows before and after
TILE_READ_ECO_SWAPS := $(TILE_BUILD)/reports/read_eco_swaps.txt
tile-read-eco: tile-read-trim
	@$(TILE_STAGE) read_eco_choice $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/tile/read_ports.tcl flow/tile/read_eco.tcl \
	   $(TILE_BUILD)/read_trim.odb $(TILE_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_READ_ECO_SWAPS)" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) flow/tile/read_eco.tcl
	@$(TILE_STAGE) read_eco_before $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/fill.tcl flow/tile/read_eco_apply.tcl $(TILE_BUILD)/read_trim.odb \
	   $(TILE_READ_ECO_SWAPS)" \
	  "$(TILE_BUILD)/reports/read_eco_drc_before.txt" \
	  $(TILE_ENV) TILE_READ_ECO_SWAPS=$(TILE_READ_ECO_SWAPS) TILE_READ_ECO_STEP=before \
	  $(TILE_OPENROAD) flow/tile/read_eco_apply.tcl
	@$(TILE_STAGE) read_eco $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/fill.tcl flow/tile/read_eco_apply.tcl $(TILE_BUILD)/read_trim.odb \
	   $(TILE_READ_ECO_SWAPS) $(TILE_BUILD)/reports/read_eco_drc_before.txt" \
	  "$(TILE_BUILD)/read_eco.odb" \
	  $(TILE_ENV) TILE_READ_ECO_SWAPS=$(TILE_READ_ECO_SWAPS) TILE_READ_ECO_STEP=apply \
	  $(TILE_OPENROAD) flow/tile/read_eco_apply.tcl

# The stage's check seen to fail: eight port buffers given a BUFx12f,
# whose metal does not keep their vias
tile-read-eco-selftest:
	@dir=$(TILE_BUILD)/read_eco_selftest; rm -rf $$dir; \
	for step in before apply; do \
	  $(TILE_ENV) TILE_READ_ECO_SWAPS=tests/cases/read_eco_bad_swaps.txt TILE_READ_ECO_STEP=$$step \
	    TILE_READ_ECO_DIR=$$dir $(TILE_OPENROAD) flow/tile/read_eco_apply.tcl > $$dir.$$step.log 2>&1 || break; \
	done; \
	if grep -q "router check markers that the swaps brought" $$dir.apply.log && [ ! -f $$dir/read_eco.odb ]; then \
	  grep "^Router check markers" $$dir/read_eco_apply.txt; echo "tile-read-eco-selftest: PASS (bad swaps refused)"; \
	else \
	  echo "tile-read-eco-selftest: FAIL (bad swaps not refused)"; exit 1; \
	fi

# The last setup, hold and slew misses take faster or slower flavours of
# their own cells, with no change to the wires: the functional mode
# first, then shift mode, whose hold at FF on the TSV read inputs missed
# by 2.5 ps after the functional round alone (tile-route-10). Between
# the two, the partitions' test_clk pins are levelled on the routed
# wires by hold cell chains whose nets alone are routed
# (flow/tile/test_trim.tcl), and those chains and the pclk root's test
# chain then take the flavours that level them on the extracted wires
# (flow/tile/test_level.tcl). After the shift ECO, a partition whose
# outputs still miss shift hold at a corner takes slower flavours on its
# test chain (flow/tile/test_hold.tcl). Shift hold at FF is then read
# with FF alone loaded, as sign-off reads it, and closed by flavour swaps
# that keep functional setup at SS (flow/tile/hold_close.tcl)
tile-eco: tile-read-eco
	@$(TILE_STAGE) eco_func $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/eco_swap.tcl flow/tile/eco.tcl $(TILE_BUILD)/read_eco.odb \
	   $(TILE_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/eco_func.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) TILE_ECO_MODE=func TILE_ECO_INPUT=read_eco TILE_ECO_OUTPUT=eco_func \
	  $(TILE_OPENROAD) flow/tile/eco.tcl
	@$(TILE_STAGE) test_trim_plan $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/common/fill.tcl flow/tile/clock_chains.tcl \
	   flow/tile/test_trim.tcl $(TILE_BUILD)/eco_func.odb $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/reports/test_trim_plan.txt" \
	  $(TILE_ENV) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) TILE_TEST_TRIM_STEP=plan $(TILE_OPENROAD) flow/tile/test_trim.tcl
	@$(TILE_STAGE) test_trim $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/common/fill.tcl flow/tile/clock_chains.tcl \
	   flow/tile/test_trim.tcl $(TILE_BUILD)/eco_func.odb $(TILE_BUILD)/reports/test_trim_plan.txt \
	   $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/test_trim.odb" \
	  $(TILE_ENV) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) TILE_TEST_TRIM_STEP=apply \
	  TILE_ROUTE_THREADS=$(TILE_ROUTE_THREADS) $(TILE_OPENROAD) flow/tile/test_trim.tcl
	@$(TILE_STAGE) test_level $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/tile/clock_chains.tcl flow/tile/test_level.tcl \
	   $(TILE_BUILD)/test_trim.odb $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/test_level.odb" \
	  $(TILE_ENV) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) $(TILE_OPENROAD) flow/tile/test_level.tcl
	@$(TILE_STAGE) eco $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/eco_swap.tcl flow/tile/eco.tcl $(TILE_BUILD)/test_level.odb \
	   $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/eco.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SHIFT_SDC) TILE_ECO_MODE=shift TILE_ECO_INPUT=test_level TILE_ECO_OUTPUT=eco \
	  $(TILE_OPENROAD) flow/tile/eco.tcl
	@$(TILE_STAGE) test_hold $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/clock_chains.tcl flow/tile/test_hold.tcl $(TILE_BUILD)/eco.odb \
	   $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) $(foreach corner,SS FF,$(TILE_PCHAN)/hci_pchan_$(corner).lib)" \
	  "$(TILE_BUILD)/test_hold.odb" \
	  $(TILE_ENV) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) $(TILE_OPENROAD) flow/tile/test_hold.tcl
	@$(TILE_STAGE) hold_close_plan $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/tile/hold_close.tcl $(TILE_BUILD)/test_hold.odb \
	   $(TILE_SHIFT_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/reports/hold_close_plan.txt" \
	  $(TILE_ENV) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) TILE_HOLD_CLOSE_STEP=plan $(TILE_OPENROAD) flow/tile/hold_close.tcl
	@$(TILE_STAGE) hold_close $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/extract.tcl flow/tile/hold_close.tcl $(TILE_BUILD)/test_hold.odb \
	   $(TILE_BUILD)/reports/hold_close_plan.txt $(TILE_SDC) $(wildcard constraints/*.sdc) $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/hold_close.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) TILE_HOLD_CLOSE_STEP=apply $(TILE_OPENROAD) flow/tile/hold_close.tcl

tile-final: tile-eco
	@$(TILE_STAGE) final $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/final.tcl $(TILE_BUILD)/hold_close.odb $(TILE_VIEW_INPUTS)" \
	  "$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v" \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/final.tcl
	@$(MAKE) --no-print-directory tile-gds
	$(call tile_stage_report,final,extract)

# The DEF is streamed with the kit's cell GDS and the partition's GDS.
# The log macro has no layout in the kit, so its cells are let through
# empty and keep only their outline from the DEF.
TILE_CELL_LEFS = $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(TILE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(TILE_KIT)/lef/fakeregfile_64x64.lef $(TILE_PCHAN)/hci_pchan.lef
TILE_CELL_GDS  = $(foreach vt,L R SL,$(TILE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                 build/hci_pchan/final.gds

tile-gds:
	@$(TILE_STAGE) gds $(TILE_BUILD) \
	  "$(TILE_BUILD)/final.def build/hci_pchan/final.gds" \
	  "$(TILE_BUILD)/final.gds" \
	  sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	           --template $(TILE_KIT)/KLayout/asap7.lyt --output $(TILE_BUILD)/klayout.lyt \
	           --lef-files $(TILE_CELL_LEFS) --reference-dir $(TILE_BUILD) && \
	         GDS_ALLOW_EMPTY="fakeregfile_.*" \
	         $(TILE_KLAYOUT) -rd design_name=hci_tile -rd in_def=$(TILE_BUILD)/final.def \
	           -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= \
	           -rd out_file=$(TILE_BUILD)/final.gds -rd tech_file=$(TILE_BUILD)/klayout.lyt \
	           -r $(FLOW_HOME)/util/def2stream.py'
