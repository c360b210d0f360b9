# ----------------------------------------------------------------------
# scan.mk
# Scan chain stitching and the scan shift simulation
# ----------------------------------------------------------------------

STITCH_OPENROAD := openroad -exit -no_splash -threads 2
SCAN_SIM        := python3 scripts/scan_shift_sim.py

.PHONY: pchan-stitch tile-stitch scan-sim scan-sim-pchan scan-sim-tile scan-sim-selftest

# ----------------------------------------------------------------------
# Stitching on the placed designs
# ----------------------------------------------------------------------

pchan-stitch: pchan-place
	@$(PCHAN_STAGE) stitch $(PCHAN_BUILD) \
	  "$(PCHAN_COMMON) flow/common/scan_stitch.tcl flow/pchan/stitch.tcl \
	   $(PCHAN_BUILD)/place.odb $(PCHAN_SDC) $(PCHAN_CONSTRAINTS)" \
	  "$(PCHAN_BUILD)/stitch.odb $(PCHAN_BUILD)/stitch.v $(PCHAN_BUILD)/scan_chains.txt" \
	  $(PCHAN_ENV) PCHAN_SDC=$(PCHAN_SDC) $(STITCH_OPENROAD) flow/pchan/stitch.tcl

tile-stitch: tile-place
	@$(TILE_STAGE) stitch $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/scan_stitch.tcl flow/tile/stitch.tcl $(TILE_BUILD)/place.odb \
	   $(TILE_SDC) $(wildcard constraints/*.sdc) $(TILE_PCHAN)/func/hci_pchan_SS.lib" \
	  "$(TILE_BUILD)/stitch.odb $(TILE_BUILD)/stitch.v $(TILE_BUILD)/scan_chains.txt" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) $(STITCH_OPENROAD) flow/tile/stitch.tcl

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

# SCAN_SIM_STAGE=final runs the same chains through the routed netlists,
# with their clock trees and hold buffers
SCAN_SIM_STAGE ?= stitch

scan-sim: scan-sim-pchan scan-sim-tile

scan-sim-pchan: pchan-stitch
	$(SCAN_SIM) --top hci_pchan --netlist $(PCHAN_BUILD)/$(SCAN_SIM_STAGE).v \
	  --chains $(PCHAN_BUILD)/scan_chains.txt --work $(PCHAN_BUILD)/scan_sim_$(SCAN_SIM_STAGE)

# The tile runs with each partition as its stitched netlist
scan-sim-tile: pchan-stitch tile-stitch
	$(SCAN_SIM) --top hci_tile --netlist $(TILE_BUILD)/$(SCAN_SIM_STAGE).v \
	  --netlist $(PCHAN_BUILD)/$(SCAN_SIM_STAGE).v --block hci_pchan=$(PCHAN_BUILD)/scan_chains.txt \
	  --model rtl/fakeregfile_64x64.sv --chains $(TILE_BUILD)/scan_chains.txt \
	  --work $(TILE_BUILD)/scan_sim_$(SCAN_SIM_STAGE)

# The case's chain 1 is broken at its middle flop. The simulation must
# exit non-zero, fail chain 1 and pass chain 0.
scan-sim-selftest:
	@mkdir -p build/stitch_scratch
	@if $(SCAN_SIM) --top scan_broken_chain --netlist tests/cases/scan_broken_chain.v \
	    --chains tests/cases/scan_broken_chain.txt --work build/stitch_scratch/selftest \
	    > build/stitch_scratch/selftest.log 2>&1; then \
	  echo "scan-sim-selftest: the broken chain passed"; exit 1; \
	fi
	@grep -Eq "^ +1 +3 .* FAIL" build/stitch_scratch/selftest.log || \
	  { echo "scan-sim-selftest: chain 1 was not failed"; exit 1; }
	@grep -Eq "^ +0 +3 .* pass" build/stitch_scratch/selftest.log || \
	  { echo "scan-sim-selftest: chain 0 did not pass"; exit 1; }
	@echo "scan-sim-selftest: the broken chain failed as expected"
