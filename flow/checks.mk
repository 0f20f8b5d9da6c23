CHECKS_BUILD ?= build/checks
SCAN_TILE_DB ?= build/bmm_tile/8_place.odb
SCAN_TOP_DB  ?= build/bmm/9_place.odb

.PHONY: fourstate scan-sim-tile scan-sim-top

# no control output unknown after reset, in Icarus
fourstate:
	CHECKS_BUILD=$(CHECKS_BUILD) scripts/fourstate.sh

# every chain flushed in the netlist of the stitched database
scan-sim-tile: $(SCAN_TILE_DB)
	python3 scripts/scan_sim.py --db $(SCAN_TILE_DB) --out $(CHECKS_BUILD)/scan_tile

# the tiles are simulated from their own netlist inside the top's
scan-sim-top: $(SCAN_TOP_DB) $(SCAN_TILE_DB)
	python3 scripts/scan_sim.py --db $(SCAN_TOP_DB) --tile-db $(SCAN_TILE_DB) --out $(CHECKS_BUILD)/scan_top
