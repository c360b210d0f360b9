# ----------------------------------------------------------------------
# tile.mk
# Tile flow from synthesis to placement
# ----------------------------------------------------------------------

TILE_BUILD     := build/hci_tile
TILE_SDC       ?= constraints/hci_tile_func.sdc
TILE_PCHAN     ?= build/hci_pchan/views

TILE_STAGE     := sh flow/common/stage.sh
TILE_OPENROAD  := openroad -exit -no_splash -threads 4
TILE_ENV        = env TILE_PCHAN_VIEWS=$(TILE_PCHAN)
TILE_COMMON    := flow/common/platform.tcl flow/common/vt.tcl flow/common/stage.sh \
                  flow/common/tile_platform.tcl

# The tile's sources in the order of its design description
TILE_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: tile-synth tile-floorplan tile-macros tile-pdn tile-scan tile-place

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

tile-synth:
	@test -n "$(TILE_RTL)" || { echo "tile-synth: no sources in design.json"; exit 1; }
	@$(TILE_STAGE) synth $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/synth.tcl design.json $(TILE_RTL)" \
	  "$(TILE_BUILD)/synth.v" \
	  $(TILE_ENV) TILE_RTL="$(TILE_RTL)" yosys -c flow/tile/synth.tcl

# ----------------------------------------------------------------------
# Floorplan, log macros, grid and scan
# ----------------------------------------------------------------------

tile-floorplan: tile-synth
	@$(TILE_STAGE) floorplan $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/floorplan.tcl $(TILE_BUILD)/synth.v $(TILE_PCHAN)/hci_pchan.lef" \
	  "$(TILE_BUILD)/floorplan.odb" \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/floorplan.tcl

tile-macros: tile-floorplan
	@$(TILE_STAGE) macros $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/macros.tcl $(TILE_BUILD)/floorplan.odb" \
	  "$(TILE_BUILD)/macros.odb" \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/macros.tcl

tile-pdn: tile-macros
	@$(TILE_STAGE) pdn $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/tile/pdn.tcl $(TILE_BUILD)/macros.odb" \
	  "$(TILE_BUILD)/pdn.odb $(TILE_BUILD)/power_sources.toml" \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/pdn.tcl

tile-scan: tile-pdn
	@$(TILE_STAGE) scan $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/scan_swap.tcl flow/tile/scan.tcl $(TILE_BUILD)/pdn.odb" \
	  "$(TILE_BUILD)/scan.odb" \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/scan.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Fails on an unconstrained endpoint, an SDC object that matches nothing,
# an illegal macro or a supply pin off the grid
tile-place: tile-scan
	@test -f $(TILE_SDC) || { echo "tile-place: $(TILE_SDC) is missing"; exit 1; }
	@$(TILE_STAGE) place $(TILE_BUILD) \
	  "$(TILE_COMMON) flow/common/place_checks.tcl flow/tile/place.tcl \
	   $(TILE_BUILD)/scan.odb $(TILE_SDC) $(wildcard constraints/*.sdc) \
	   $(TILE_PCHAN)/func/hci_pchan_SS.lib" \
	  "$(TILE_BUILD)/place.odb" \
	  $(TILE_ENV) TILE_SDC=$(TILE_SDC) QT_QPA_PLATFORM=offscreen \
	  $(TILE_OPENROAD) flow/tile/place.tcl
