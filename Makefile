SHELL := /bin/bash
BUILD := build
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := rtl/bmm_pkg.sv $(filter-out rtl/bmm_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: ci signoff model-check rtl-elaborate limits-check bench-check tile-early top-early record release

CI_STEPS := model-check rtl-elaborate limits-check bench-check tile-place tile-early top-place top-early top-check fourstate exit-rtl scan-sim-tile

ci: $(CI_STEPS)
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

model-check:
	python3 model/test_bmm_model.py

# kit cells and the SRAM are read as black boxes from their Liberty views
rtl-elaborate:
	mkdir -p $(BUILD)/ci
	zcat $(NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz > $(BUILD)/ci/simple_ss.lib
	yosys -q -l $(BUILD)/ci/elaborate.log -p "read_liberty -lib $(BUILD)/ci/simple_ss.lib; read_liberty -lib $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_liberty -lib $(NLDM)/fakeram_256x64.lib; read_slang $(RTL) --top bmm; hierarchy -check -top bmm; stat"

limits-check:
	signoff validate signoff/bmm.limits.toml
	signoff validate signoff/bmm_tile.limits.toml

-include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/views.mk
-include flow/exit.mk

# bench, its mutants, and the tile tested where it stands
bench-check:
	signoff run signoff/bmm.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-bmm
	signoff run signoff/bmm_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci-bmm_tile

# constraints and taps of the placed tile in every mode
tile-early: build/bmm_tile/8_place.odb
	signoff run signoff/bmm_tile.toml --early build/bmm_tile/8_place.odb --out $(BUILD)/signoff/ci-bmm_tile-early

# the top's constraints and taps, on the tile views that it was placed with
top-early: build/bmm/9_place.odb
	signoff run signoff/bmm.toml --early build/bmm/9_place.odb -D tile_views=$(patsubst %/,%,$(dir $(TOP_TILE_LEF))) --out $(BUILD)/signoff/ci-bmm-early

# Every level from the checkout to GDS, then the sign-off of the tile and the top and the team's own
# checks. The top is made in a second make, so that it reads the tile's routed views.
# The tile's sign-off runs beside the top's flow. SIGNOFF_FLAGS passes one of --record or --release to both.
# The two never go in one run, because a release compares its figures with the recorded ones.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) tile
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/bmm_tile.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bmm_tile > $(BUILD)/signoff/bmm_tile.log 2>&1 & tile_run=$$!; \
	$(MAKE) top-gds || status=1; \
	wait $$tile_run || status=1; \
	tail -n 40 $(BUILD)/signoff/bmm_tile.log; \
	signoff run signoff/bmm.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bmm || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) exit-tests || status=1; \
	$(MAKE) scan-sim-tile scan-sim-top SCAN_TILE_DB=build/bmm_tile/13_fill.odb SCAN_TOP_DB=build/bmm/14_fill.odb || status=1; \
	$(MAKE) top-check || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) targets || status=1; \
	exit $$status

# figures recorded in runs/signoff.csv, then the release bars, on what make signoff built
record:
	signoff run signoff/bmm_tile.toml --record --out $(BUILD)/signoff/bmm_tile
	signoff run signoff/bmm.toml --record --out $(BUILD)/signoff/bmm

release:
	status=0; \
	signoff run signoff/bmm_tile.toml --release --out $(BUILD)/signoff/bmm_tile-release || status=1; \
	signoff run signoff/bmm.toml --release --out $(BUILD)/signoff/bmm-release || status=1; \
	exit $$status
