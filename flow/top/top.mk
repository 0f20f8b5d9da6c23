TOP_BUILD    ?= build/bmm
TOP_THREADS  ?= 4
TOP_ROUTE_THREADS ?= 8
# the ECO's full reroute gives another result at another thread count; pinned at the route stage's 8
TOP_ECO_THREADS ?= 8
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TOP_NLDM     := $(TOP_PLATFORM)/lib/NLDM
TOP_LIBDIR   := $(TOP_BUILD)/lib
TOP_GROUPS   := AO INVBUF OA SIMPLE
TOP_VTS      := R L

top_vt_name   = $(if $(filter R,$(1)),RVT,LVT)
top_lib_stem  = $(foreach vt,$(TOP_VTS),$(foreach group,$(TOP_GROUPS),$(TOP_LIBDIR)/asap7sc7p5t_$(group)_$(call top_vt_name,$(vt))_$(1).lib))
top_seq_libs  = $(foreach vt,$(TOP_VTS),$(TOP_NLDM)/asap7sc7p5t_SEQ_$(call top_vt_name,$(vt))_$(1)_nldm_220123.lib)

TOP_SS_LIBS  := $(call top_lib_stem,SS) $(call top_seq_libs,SS)
TOP_FF_LIBS  := $(call top_lib_stem,FF) $(call top_seq_libs,FF)
TOP_SRAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib
TOP_SRAM_LEF := $(TOP_PLATFORM)/lef/fakeram_256x64.lef
TOP_SDC      := constraints/bmm.sdc
TOP_TIMING   := flow/top/checks.tcl $(TOP_SDC) $(TOP_SS_LIBS) $(TOP_FF_LIBS)

# routing layers, recorded in the database for scripts/check_floorplan.py
TOP_MIN_LAYER := M2
TOP_MAX_LAYER := M7

# tile views, a stub with the tile's ports and pin side until the tile abstract exists
TOP_TILE_LEF    ?= $(firstword $(wildcard build/bmm_tile/bmm_tile.lef) $(TOP_BUILD)/stub/bmm_tile.lef)
TOP_TILE_LIB_SS ?= $(firstword $(wildcard build/bmm_tile/bmm_tile_slow.lib) $(TOP_BUILD)/stub/bmm_tile_slow.lib)
TOP_TILE_LIB_FF ?= $(firstword $(wildcard build/bmm_tile/bmm_tile_fast.lib) $(TOP_BUILD)/stub/bmm_tile_fast.lib)

TOP_RTL ?= $(filter-out rtl/bmm_tile.sv rtl/bmm_array.sv rtl/bmm_tree.sv,$(wildcard rtl/bmm_pkg.sv) $(filter-out rtl/bmm_pkg.sv,$(wildcard rtl/*.sv)))

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_PLATFORM=$(TOP_PLATFORM) TOP_THREADS=$(TOP_THREADS) TOP_SDC=$(TOP_SDC) \
	TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	TOP_SS_LIBS="$(TOP_SS_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS)" \
	TOP_FF_LIBS="$(TOP_FF_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_FF)" \
	TOP_LEFS="$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_SRAM_LEF) $(TOP_TILE_LEF)"
TOP_OPENROAD = env $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)
TOP_PYTHON   = env $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) -python
# each stage logs its wall time beside its log
TOP_TIME     = /usr/bin/time -f "%e s" -o $(TOP_BUILD)/logs/$(1).time

.PHONY: top-synth top-floorplan top-global top-place top-congestion top-bumps top-check top-clean \
	top-cts top-repair top-groute top-route top-eco top-fill top-gds

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/6_pdn.odb
top-global: $(TOP_BUILD)/8_scan.odb $(TOP_BUILD)/reports/8_constraints.txt
top-place: $(TOP_BUILD)/9_place.odb $(TOP_BUILD)/reports/9_constraints.txt $(TOP_BUILD)/bmm_place.png
top-congestion: $(TOP_BUILD)/reports/9_congestion.txt
top-bumps: flow/top/bumps.csv flow/top/bump_sources.toml doc/bump_map.rst doc/pictures/bump_map.png
top-cts: $(TOP_BUILD)/10_cts.odb
top-repair: $(TOP_BUILD)/11_repair.odb
top-groute: $(TOP_BUILD)/12_groute.odb
top-route: $(TOP_BUILD)/13_route.odb
top-eco: $(TOP_BUILD)/13_eco.odb
top-fill: $(TOP_BUILD)/14_fill.odb
top-gds: $(TOP_BUILD)/bmm.gds

$(TOP_LIBDIR)/%.lib:
	@mkdir -p $(TOP_LIBDIR)
	zcat $(firstword $(sort $(wildcard $(TOP_NLDM)/$*_nldm_*.lib.gz))) > $@

$(TOP_BUILD)/synth.v: flow/top/synth.tcl flow/common/synth_map.tcl $(TOP_RTL) $(TOP_SS_LIBS) $(TOP_TILE_LIB_SS)
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(call TOP_TIME,1_synth) env TMPDIR=/tmp $(TOP_ENV) TOP_SYNTH_LIBS="$(TOP_SS_LIBS)" \
	TOP_FLOP_LIB=$(word 1,$(call top_seq_libs,SS)) TOP_MACRO_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS)" TOP_RTL="$(TOP_RTL)" \
	yosys -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/top/synth.tcl

$(TOP_BUILD)/1_floorplan.odb: flow/top/floorplan.tcl $(TOP_BUILD)/synth.v $(TOP_TILE_LEF)
	$(call TOP_TIME,1_floorplan) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/1_floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/2_scan_swap.odb: flow/common/scan_swap.py $(TOP_BUILD)/1_floorplan.odb
	set -o pipefail; $(call TOP_TIME,2_scan_swap) $(TOP_PYTHON) flow/common/scan_swap.py $(TOP_BUILD)/1_floorplan.odb $@ 2>&1 | tee $(TOP_BUILD)/logs/2_scan_swap.log

$(TOP_BUILD)/3_macros.odb: flow/top/macros.py $(TOP_BUILD)/2_scan_swap.odb
	set -o pipefail; $(call TOP_TIME,3_macros) $(TOP_PYTHON) flow/top/macros.py 2>&1 | tee $(TOP_BUILD)/logs/3_macros.log

$(TOP_BUILD)/4_pins.odb: flow/top/pins.py $(TOP_BUILD)/3_macros.odb
	set -o pipefail; $(call TOP_TIME,4_pins) $(TOP_PYTHON) flow/top/pins.py 2>&1 | tee $(TOP_BUILD)/logs/4_pins.log

$(TOP_BUILD)/5_mesh.odb: flow/top/mesh.py $(TOP_BUILD)/4_pins.odb
	set -o pipefail; $(call TOP_TIME,5_mesh) $(TOP_PYTHON) flow/top/mesh.py 2>&1 | tee $(TOP_BUILD)/logs/5_mesh.log

$(TOP_BUILD)/6_pdn.odb: flow/top/pdn.tcl flow/top/checks.tcl $(TOP_BUILD)/5_mesh.odb
	$(call TOP_TIME,6_pdn) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_pdn.log flow/top/pdn.tcl

$(TOP_BUILD)/7_lanes.odb: flow/top/lanes.py $(TOP_BUILD)/6_pdn.odb
	set -o pipefail; $(call TOP_TIME,7_lanes) $(TOP_PYTHON) flow/top/lanes.py 2>&1 | tee $(TOP_BUILD)/logs/7_lanes.log

$(TOP_BUILD)/7_global.odb: flow/top/global.tcl $(TOP_TIMING) $(TOP_BUILD)/7_lanes.odb
	$(call TOP_TIME,7_global) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_global.log flow/top/global.tcl

$(TOP_BUILD)/8_scan.odb: flow/top/scan_stitch.py $(TOP_BUILD)/7_global.odb
	set -o pipefail; $(call TOP_TIME,8_scan) $(TOP_PYTHON) flow/top/scan_stitch.py 2>&1 | tee $(TOP_BUILD)/logs/8_scan.log

$(TOP_BUILD)/9_place.odb: flow/top/place.tcl $(TOP_TIMING) $(TOP_BUILD)/8_scan.odb
	$(call TOP_TIME,9_place) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/9_place.log flow/top/place.tcl

$(TOP_BUILD)/10_cts.odb: flow/top/cts.tcl $(TOP_TIMING) $(TOP_BUILD)/9_place.odb
	$(call TOP_TIME,10_cts) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/10_cts.log flow/top/cts.tcl

$(TOP_BUILD)/11_repair.odb: flow/top/repair.tcl $(TOP_TIMING) $(TOP_BUILD)/10_cts.odb
	$(call TOP_TIME,11_repair) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/11_repair.log flow/top/repair.tcl

$(TOP_BUILD)/12_groute.odb: flow/top/route_global.tcl $(TOP_TIMING) $(TOP_BUILD)/11_repair.odb
	$(call TOP_TIME,12_groute) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/12_groute.log flow/top/route_global.tcl

$(TOP_BUILD)/13_route.odb: flow/top/route_detail.tcl $(TOP_BUILD)/12_groute.odb
	$(call TOP_TIME,13_route) env $(TOP_ENV) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) -log $(TOP_BUILD)/logs/13_route.log flow/top/route_detail.tcl

$(TOP_BUILD)/13_route.spef: flow/common/extract.tcl $(TOP_BUILD)/13_route.odb
	$(call TOP_TIME,13_extract) env EXTRACT_DB=$(TOP_BUILD)/13_route.odb EXTRACT_RULES=$(TOP_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$@ \
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/13_extract.log flow/common/extract.tcl

# the ECO also times the typical corner, where sign-off judges clock pin slew
TOP_TT_LIBS     := $(call top_lib_stem,TT) $(call top_seq_libs,TT)
TOP_TILE_LIB_TT ?= $(firstword $(wildcard build/bmm_tile/bmm_tile_typical.lib) $(TOP_BUILD)/stub/bmm_tile_typical.lib)
$(TOP_BUILD)/13_eco.odb: flow/top/eco.tcl flow/common/eco.tcl $(TOP_TIMING) $(TOP_TT_LIBS) $(TOP_BUILD)/13_route.odb $(TOP_BUILD)/13_route.spef
	$(call TOP_TIME,13_eco) env $(TOP_ENV) TOP_TT_LIBS="$(TOP_TT_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_TT)" openroad -no_init -exit -threads $(TOP_ECO_THREADS) -log $(TOP_BUILD)/logs/13_eco.log flow/top/eco.tcl

# fill reads the ECO's database
$(TOP_BUILD)/14_fill.odb: flow/common/fill.tcl flow/top/checks.tcl $(TOP_BUILD)/13_eco.odb
	$(call TOP_TIME,14_fill) env FILL_CHECKS=flow/top/checks.tcl FILL_DB=$(TOP_BUILD)/13_eco.odb \
	FILL_CELLS="FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L" \
	FILL_REPORT=$(TOP_BUILD)/reports/14_fill_cells.txt FILL_OUT=$(basename $@) \
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/14_fill.log flow/common/fill.tcl

# the kit's cell layouts and the tile's stream are read in place; the kit has no fakeram layout
TOP_TILE_GDS ?= $(dir $(TOP_TILE_LEF))bmm_tile.gds
TOP_GDS      := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
$(TOP_BUILD)/bmm.gds: flow/common/stream.py $(TOP_BUILD)/14_fill.odb $(TOP_TILE_GDS)
	$(call TOP_TIME,14_gds) klayout -zz -r flow/common/stream.py -rd tech_file=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	-rd lefs="$(abspath $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_SRAM_LEF) $(TOP_TILE_LEF))" \
	-rd def_file=$(TOP_BUILD)/14_fill.def -rd design=bmm -rd gds_files="$(TOP_GDS)" \
	-rd block_gds_files="$(TOP_TILE_GDS)" -rd allowed_empty=fakeram_ -rd gds_file=$@ > $(TOP_BUILD)/logs/14_gds.log 2>&1

# every mode's constraints are read on the stage's database, each mode in a session of its own
top_constraints = for mode in func shift tiles_off; do \
	$(call TOP_TIME,$(1)_constraints_$$mode) env SIGNOFF_MODE=$$mode TOP_STAGE=$(1) TOP_DB=$(2) \
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1)_constraints_$$mode.log flow/top/constraints.tcl || exit 1; done; \
	cat $(TOP_BUILD)/reports/$(1)_constraints_*.txt > $(TOP_BUILD)/reports/$(1)_constraints.txt

$(TOP_BUILD)/reports/8_constraints.txt: flow/top/constraints.tcl $(TOP_TIMING) $(TOP_BUILD)/8_scan.odb
	$(call top_constraints,8,$(TOP_BUILD)/8_scan.odb)

$(TOP_BUILD)/reports/9_constraints.txt: flow/top/constraints.tcl $(TOP_TIMING) $(TOP_BUILD)/9_place.odb
	$(call top_constraints,9,$(TOP_BUILD)/9_place.odb)

$(TOP_BUILD)/bmm_place.png: flow/top/picture.py $(TOP_BUILD)/9_place.odb
	set -o pipefail; $(call TOP_TIME,9_picture) $(TOP_PYTHON) flow/top/picture.py 2>&1 | tee $(TOP_BUILD)/logs/9_picture.log

$(TOP_BUILD)/reports/9_congestion.txt: flow/top/congestion.tcl $(TOP_BUILD)/9_place.odb
	$(call TOP_TIME,9_congestion) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/9_congestion.log flow/top/congestion.tcl
	sed -n '/Final congestion report/,/^$$/p' $(TOP_BUILD)/logs/9_congestion.log > $@
	test -s $@

# generated and committed: the bump map for hand-off, its document and picture, and its M9 feed points for signoff's IR
flow/top/bumps.csv flow/top/bump_sources.toml doc/bump_map.rst doc/pictures/bump_map.png &: scripts/bump_map.py $(TOP_BUILD)/6_pdn.odb
	set -o pipefail; $(TOP_PYTHON) scripts/bump_map.py $(TOP_BUILD)/6_pdn.odb flow/top/bumps.csv \
	--sources flow/top/bump_sources.toml --doc doc/bump_map.rst --picture doc/pictures/bump_map.png \
	2>&1 | tee $(TOP_BUILD)/logs/bumps.log

$(TOP_BUILD)/stub/bmm_tile.lef $(TOP_BUILD)/stub/bmm_tile_slow.lib $(TOP_BUILD)/stub/bmm_tile_typical.lib $(TOP_BUILD)/stub/bmm_tile_fast.lib &: flow/top/tile_stub.py
	python3 flow/top/tile_stub.py $(TOP_BUILD)/stub

# tile and top databases against the floorplan and scan targets
TOP_CHECK_TILE ?= build/bmm_tile/8_place.odb
top-check:
	env $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) -python scripts/check_floorplan.py \
	  --top $(TOP_BUILD)/9_place.odb --tile $(TOP_CHECK_TILE)

top-clean:
	rm -f $(TOP_BUILD)/synth.v $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.png $(TOP_BUILD)/reports/*_constraints*.txt \
	$(TOP_BUILD)/14_fill.def $(TOP_BUILD)/14_fill.v $(TOP_BUILD)/bmm.gds
