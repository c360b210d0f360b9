# ----------------------------------------------------------------------
# pchan_layout.mk
# Partition clock trees, routing, final database and GDS
# ----------------------------------------------------------------------

# The tree starts from the last placed database of the chain, which is
# the stitched one wherever the scan stitching is part of the flow
ifneq ($(wildcard flow/scan.mk),)
PCHAN_CTS_INPUT ?= $(PCHAN_BUILD)/stitch.odb
PCHAN_CTS_AFTER ?= pchan-stitch
else
PCHAN_CTS_INPUT ?= $(PCHAN_BUILD)/place.odb
PCHAN_CTS_AFTER ?= pchan-place
endif
PCHAN_SHIFT_SDC ?= constraints/hci_pchan_shift.sdc

PCHAN_LAYOUT_CORNERS := SS FF
PCHAN_KLAYOUT        := klayout -zz
PCHAN_KIT            := $(FLOW_HOME)/platforms/asap7

.PHONY: pchan-cts pchan-route pchan-trim pchan-eco pchan-final pchan-gds pchan-route-selftest

# Figures of one stage at each corner, one session a corner
# Arguments: stage, parasitics (placement or extract)
define pchan_stage_report
	@for corner in $(PCHAN_LAYOUT_CORNERS); do \
	  $(PCHAN_STAGE) $(1)_report_$$corner $(PCHAN_BUILD) \
	    "$(PCHAN_COMMON) flow/common/extract.tcl flow/common/cts_report.tcl $(PCHAN_BUILD)/$(1).odb $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	    "$(PCHAN_BUILD)/reports/$(1)_$${corner}_clocks.txt" \
	    $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) PCHAN_CORNER=$$corner PCHAN_REPORT_STAGE=$(1) \
	    PCHAN_PARASITICS=$(2) $(PCHAN_OPENROAD) flow/common/cts_report.tcl || exit 1; \
	done
endef

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

pchan-cts: $(PCHAN_CTS_AFTER)
	@mkdir -p $(PCHAN_BUILD)/reports
	@$(PCHAN_STAGE) cts $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/cts.tcl $(PCHAN_CTS_INPUT) $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/cts_tree.odb" \
	  $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) PCHAN_CTS_INPUT=$(PCHAN_CTS_INPUT) \
	  $(PCHAN_OPENROAD) flow/pchan/cts.tcl
	@$(PCHAN_STAGE) cts_test_clock $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/cts_test_clock.tcl $(PCHAN_BUILD)/cts_tree.odb $(PCHAN_SHIFT_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/cts_balanced.odb" \
	  $(PCHAN_ENV) PCHAN_SHIFT_SDC=$(PCHAN_SHIFT_SDC) $(PCHAN_OPENROAD) flow/pchan/cts_test_clock.tcl
	@$(PCHAN_STAGE) cts_repair $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/cts_repair.tcl $(PCHAN_BUILD)/cts_balanced.odb $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/cts_func.odb" \
	  $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) $(PCHAN_OPENROAD) flow/pchan/cts_repair.tcl
	@$(PCHAN_STAGE) cts_repair_shift $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/cts_repair_shift.tcl $(PCHAN_BUILD)/cts_func.odb $(PCHAN_SHIFT_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/cts.odb" \
	  $(PCHAN_ENV) PCHAN_SHIFT_SDC=$(PCHAN_SHIFT_SDC) $(PCHAN_OPENROAD) flow/pchan/cts_repair_shift.tcl
	$(call pchan_stage_report,cts,placement)

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

pchan-route: pchan-cts
	@$(PCHAN_STAGE) route $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/common/cts_route_overflow.tcl flow/common/fill.tcl flow/pchan/route.tcl $(PCHAN_BUILD)/cts.odb $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/route.odb" \
	  $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) $(PCHAN_OPENROAD) flow/pchan/route.tcl
	$(call pchan_stage_report,route,extract)

# The case is a congestion table with 53 overflows. The overflow reader
# must return that figure and must fail on a log without the table.
pchan-route-selftest:
	@echo 'source flow/common/cts_route_overflow.tcl; \
	  set handle [open tests/cases/groute_overflow.log]; \
	  set overflow [route_overflow [read $$handle]]; \
	  if {$$overflow != 53} { puts "overflow read as $$overflow"; exit 1 }; \
	  if {![catch {route_overflow "no table"}]} { puts "a log without the table passed"; exit 1 }; \
	  puts "pchan-route-selftest: the bad cases failed as expected"' | tclsh

# ----------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------

# The launch bits are levelled and the read strobe's delay cells take the
# flavours that centre the window at SS and FF on extracted parasitics,
# one corner a session
pchan-trim: pchan-route
	@for corner in $(PCHAN_LAYOUT_CORNERS); do \
	  $(PCHAN_STAGE) trim_measure_$$corner $(PCHAN_BUILD) \
	    "$(PCHAN_COMMON) flow/common/extract.tcl flow/pchan/strobe_trim.tcl $(PCHAN_BUILD)/route.odb \
	     $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	    "$(PCHAN_BUILD)/reports/strobe_trim_$$corner.txt $(PCHAN_BUILD)/reports/strobe_trim_bits_$$corner.txt" \
	    $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) PCHAN_CORNER=$$corner PCHAN_TRIM_STEP=measure \
	    $(PCHAN_OPENROAD) flow/pchan/strobe_trim.tcl || exit 1; \
	done
	@$(PCHAN_STAGE) trim $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/strobe_trim.tcl $(PCHAN_BUILD)/route.odb \
	   $(foreach corner,$(PCHAN_LAYOUT_CORNERS),$(PCHAN_BUILD)/reports/strobe_trim_$(corner).txt \
	     $(PCHAN_BUILD)/reports/strobe_trim_bits_$(corner).txt)" \
	  "$(PCHAN_BUILD)/trim.odb" \
	  $(PCHAN_ENV) PCHAN_TRIM_STEP=apply $(PCHAN_OPENROAD) flow/pchan/strobe_trim.tcl

# The last setup and hold misses outside the read window take faster or
# slower flavours of their own cells, with no change to the wires
pchan-eco: pchan-trim
	@$(PCHAN_STAGE) eco $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/common/eco_swap.tcl flow/pchan/eco_swap.tcl $(PCHAN_BUILD)/trim.odb \
	   $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/eco.odb" \
	  $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) $(PCHAN_OPENROAD) flow/pchan/eco_swap.tcl

pchan-final: pchan-eco
	@$(PCHAN_STAGE) final $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/pchan/final.tcl $(PCHAN_BUILD)/eco.odb" \
	  "$(PCHAN_BUILD)/final.odb $(PCHAN_BUILD)/final.def $(PCHAN_BUILD)/final.v" \
	  $(PCHAN_ENV) $(PCHAN_OPENROAD) flow/pchan/final.tcl
	@$(MAKE) --no-print-directory pchan-gds
	$(call pchan_stage_report,final,extract)

# The kit's KLayout technology is written at run time under build/, with
# its LEF paths counted from the folder of the DEF, and the flow's merge
# script streams the DEF with the kit's cell GDS.
PCHAN_CELL_LEFS = $(PCHAN_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PCHAN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PCHAN_CELL_GDS  = $(foreach vt,L R SL,$(PCHAN_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

pchan-gds:
	@$(PCHAN_STAGE) gds $(PCHAN_BUILD) \
	  "$(PCHAN_BUILD)/final.def" \
	  "$(PCHAN_BUILD)/final.gds" \
	  sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	           --template $(PCHAN_KIT)/KLayout/asap7.lyt --output $(PCHAN_BUILD)/klayout.lyt \
	           --lef-files $(PCHAN_CELL_LEFS) --reference-dir $(PCHAN_BUILD) && \
	         $(PCHAN_KLAYOUT) -rd design_name=hci_pchan -rd in_def=$(PCHAN_BUILD)/final.def \
	           -rd in_files="$(PCHAN_CELL_GDS)" -rd seal_file= -rd layer_map= \
	           -rd out_file=$(PCHAN_BUILD)/final.gds -rd tech_file=$(PCHAN_BUILD)/klayout.lyt \
	           -r $(FLOW_HOME)/util/def2stream.py'
