# ----------------------------------------------------------------------
# Makefile
# Build, flow and sign-off targets of Gelada-HCI
# ----------------------------------------------------------------------

SHELL := /bin/bash

SIGNOFF_CORES ?= 6
# Run named in the lane report that make signoff writes
SIGNOFF_RUN   ?= release

.PHONY: all ci model lint signoff signoff-function signoff-early views clean

all: pchan-place tile-place

include flow/pchan.mk
include flow/tile.mk
include flow/pchan_layout.mk
include flow/scan.mk
include model/model.mk
include flow/measure.mk
include flow/tile_layout.mk
include flow/handoff.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------
# Sign-off checks of the function, by level
# ----------------------------------------------------------------------

signoff-function:
	signoff run signoff/hci_pchan.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function_hci_pchan
	signoff run signoff/hci_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function_hci_tile

signoff-early: pchan-place tile-synth
	signoff run signoff/hci_pchan.toml --early build/hci_pchan/place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_hci_pchan
	signoff run signoff/hci_tile.toml --early build/hci_tile/synth.v -j $(SIGNOFF_CORES) --out build/signoff/early_hci_tile

views: pchan-views

# ----------------------------------------------------------------------
# Release build and sign-off
# ----------------------------------------------------------------------

# Both levels to GDS from the committed sources, the tile on the views of
# the routed partition, then the full sign-off of each level and the
# project's own measurements and the lane report. The partition's sign-off
# runs beside the tile's flow, on 3 cores against the router's 8; its
# further DRC draws, the measurements, the shift simulation and the lane
# report run beside the tile's sign-off, which needs only the partition's
# own verdict (run release-3 waited 55 minutes for the draws when they
# came first). Every step runs, and the target fails if any of them
# failed. It takes hours and runs outside CI.
signoff:
	$(MAKE) pchan-final
	$(MAKE) pchan-views PCHAN_VIEWS_INPUT=$(PCHAN_BUILD)/final.odb
	$(MAKE) handoff-copy-pchan
	@status=0; \
	signoff run signoff/hci_pchan.toml -j 3 --out build/signoff/hci_pchan > build/signoff_hci_pchan.log 2>&1 & pchan=$$!; \
	{ $(MAKE) tile-final && $(MAKE) handoff; } || status=1; \
	wait $$pchan || status=1; \
	cat build/signoff_hci_pchan.log; \
	{ beside_status=0; \
	  $(MAKE) pchan-drc-seeds || beside_status=1; \
	  $(MAKE) drc-cover-pchan || beside_status=1; \
	  $(MAKE) measure || beside_status=1; \
	  $(MAKE) scan-sim SCAN_SIM_STAGE=final || beside_status=1; \
	  $(MAKE) lane-report HANDOFF_RUN=$(SIGNOFF_RUN) || beside_status=1; \
	  exit $$beside_status; } > build/signoff_beside.log 2>&1 & beside=$$!; \
	signoff run signoff/hci_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/hci_tile || status=1; \
	wait $$beside || status=1; \
	cat build/signoff_beside.log; \
	exit $$status

# ----------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------

# Sign-off's DRC checks a draw of the die's 10 um windows in each run
# (36 of the partition's 60), and --seed draws others. Eight more draws on
# the partition's GDS, beside its full run, and the windows that the runs
# have checked together.
PCHAN_DRC_SEEDS := 2 3 4 5 6 7 8 9
PCHAN_DRC_RUNS  := build/signoff/hci_pchan $(foreach seed,$(PCHAN_DRC_SEEDS),build/signoff/pchan_drc_seed$(seed))
DRC_COVER_CASE  := build/ci/drc_cover

.PHONY: pchan-drc-seeds drc-cover-pchan drc-cover-selftest

pchan-drc-seeds:
	@status=0; \
	for seed in $(PCHAN_DRC_SEEDS); do \
	  signoff run signoff/hci_pchan.toml --only drc --seed $$seed -j 3 --out build/signoff/pchan_drc_seed$$seed \
	    > build/signoff_pchan_drc_seed$$seed.log 2>&1 || status=1; \
	  tail -n 1 build/signoff_pchan_drc_seed$$seed.log; \
	done; \
	exit $$status

drc-cover-pchan:
	@mkdir -p build/reports
	$(PYTHON_EXE) scripts/drc_window_cover.py --die 119.448 41.31 --grid 12 5 $(PCHAN_DRC_RUNS) \
	  | tee build/reports/drc_cover_hci_pchan.txt; test $${PIPESTATUS[0]} -eq 0

# One window of two fails, both pass; two files on one window, a failed
# drc run and a run on another GDS fail
drc-cover-selftest:
	@rm -rf $(DRC_COVER_CASE)
	@$(PYTHON_EXE) tests/cases/drc_cover_windows.py $(DRC_COVER_CASE)
	@if $(PYTHON_EXE) scripts/drc_window_cover.py --die 20 10 --grid 2 1 $(DRC_COVER_CASE)/run_left > /dev/null; then \
	  echo "drc-cover-selftest: one window of two passed"; exit 1; fi
	@$(PYTHON_EXE) scripts/drc_window_cover.py --die 20 10 --grid 2 1 $(DRC_COVER_CASE)/run_left $(DRC_COVER_CASE)/run_right > /dev/null || \
	  { echo "drc-cover-selftest: both windows failed"; exit 1; }
	@if $(PYTHON_EXE) scripts/drc_window_cover.py --die 20 10 --grid 2 1 $(DRC_COVER_CASE)/run_twice $(DRC_COVER_CASE)/run_right > /dev/null; then \
	  echo "drc-cover-selftest: two files on one window passed"; exit 1; fi
	@if $(PYTHON_EXE) scripts/drc_window_cover.py --die 20 10 --grid 2 1 $(DRC_COVER_CASE)/run_left $(DRC_COVER_CASE)/run_failed > /dev/null; then \
	  echo "drc-cover-selftest: a failed drc run counted"; exit 1; fi
	@if $(PYTHON_EXE) scripts/drc_window_cover.py --die 20 10 --grid 2 1 $(DRC_COVER_CASE)/run_left $(DRC_COVER_CASE)/run_other > /dev/null; then \
	  echo "drc-cover-selftest: a run on another GDS counted"; exit 1; fi
	@echo "drc-cover-selftest: the cases failed and passed as expected"

clean:
	rm -rf build/hci_pchan build/hci_tile build/signoff build/ci build/model

# ----------------------------------------------------------------------
# Layout pictures for the run records (generated, committed)
# ----------------------------------------------------------------------

runs/hci_pchan_place.png: build/hci_pchan/place.odb scripts/layout_picture.py
	echo "read_db $<; write_def build/hci_pchan/place.def" | openroad -no_splash -exit > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py build/hci_pchan/place.def $@ 1600 600

runs/hci_tile_place.png: build/hci_tile/place.odb scripts/layout_picture.py
	echo "read_db $<; write_def build/hci_tile/place.def" | openroad -no_splash -exit > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py build/hci_tile/place.def $@ 2000 400 \
	  build/hci_pchan/views/hci_pchan.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

runs/hci_pchan_final.png: build/hci_pchan/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/hci_pchan/final.def $@ 1600 600

runs/hci_tile_final.png: build/hci_tile/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/hci_tile/final.def $@ 2400 400 \
	  build/hci_pchan/views/hci_pchan.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# Units in colours, read against the data flow in the run records
runs/hci_pchan_units.png: build/hci_pchan/final.def scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py build/hci_pchan/final.def $@ 1600 600 hci_pchan

runs/hci_tile_units.png: build/hci_tile/cts.odb scripts/unit_picture.py
	echo "read_db $<; write_def build/hci_tile/cts.def" | openroad -no_splash -exit > /dev/null
	$(PYTHON_EXE) scripts/unit_picture.py build/hci_tile/cts.def $@ 2400 400 hci_tile \
	  $(TILE_PCHAN)/hci_pchan.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
