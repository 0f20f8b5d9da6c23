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

TARGETS_BUILD             ?= $(CHECKS_BUILD)/targets
TARGETS_THREADS           ?= 4
TARGETS_TILE_DB           ?= build/bmm_tile/13_fill.odb
TARGETS_TILE_FLOORPLAN_DB ?= build/bmm_tile/5_pins.odb
TARGETS_TILE_PLACED_DB    ?= build/bmm_tile/8_place.odb
TARGETS_TILE_REPORT       ?= build/signoff/bmm_tile/report.json
TARGETS_TOP_DB            ?= build/bmm/14_fill.odb
TARGETS_TOP_SIGNOFF       ?= build/signoff/bmm

TARGETS_PYTHON = openroad -no_init -exit -threads $(TARGETS_THREADS) -python scripts/check_targets.py \
	--tile-db $(TARGETS_TILE_DB) --tile-floorplan-db $(TARGETS_TILE_FLOORPLAN_DB) \
	--tile-placed-db $(TARGETS_TILE_PLACED_DB) --tile-report $(TARGETS_TILE_REPORT)

.PHONY: targets targets-tile

# SLVT share, tile utilization, tile clock pins against the top's registers and IR drop summed over
# the levels; the databases are not made here, so a missing one fails instead of starting the flow
targets: $(TOP_SS_LIBS) $(TOP_FF_LIBS)
	mkdir -p $(TARGETS_BUILD)
	rm -f $(TARGETS_BUILD)/arrivals_*.txt
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(TOP_SS_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS)"; \
	  else libs="$(TOP_FF_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_FF)"; fi; \
	  env ARRIVAL_LIBS="$$libs" ARRIVAL_DB=$(TARGETS_TOP_DB) ARRIVAL_SDC=$(TOP_SDC) ARRIVAL_CORNER=$$corner \
	    ARRIVAL_SPEF=$(TARGETS_TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef ARRIVAL_PINS='u_tile*/clk' \
	    ARRIVAL_OUT=$(TARGETS_BUILD)/arrivals_$$corner.txt \
	    openroad -no_init -exit -threads $(TARGETS_THREADS) -log $(TARGETS_BUILD)/arrivals_$$corner.log \
	    scripts/clock_arrivals.tcl > /dev/null 2>&1 || echo "clock arrivals at $$corner failed, see $(TARGETS_BUILD)/arrivals_$$corner.log"; \
	done
	set -o pipefail; $(TARGETS_PYTHON) --top-db $(TARGETS_TOP_DB) --top-signoff $(TARGETS_TOP_SIGNOFF) \
	  --arrivals $(TARGETS_BUILD)/arrivals_ss.txt $(TARGETS_BUILD)/arrivals_ff.txt \
	  --out $(TARGETS_BUILD)/targets.txt 2>&1 | grep -v '^OpenROAD \|^Features \|^This program \|^Components '

# the tile's figures alone, while the top is not routed
targets-tile:
	mkdir -p $(TARGETS_BUILD)
	set -o pipefail; $(TARGETS_PYTHON) --tile-only --out $(TARGETS_BUILD)/targets_tile.txt 2>&1 \
	  | grep -v '^OpenROAD \|^Features \|^This program \|^Components '
