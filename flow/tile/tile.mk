TILE_BUILD    ?= build/bmm_tile
TILE_THREADS  ?= 8
TILE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TILE_NLDM     := $(TILE_PLATFORM)/lib/NLDM
TILE_LIBDIR   := $(TILE_BUILD)/lib
TILE_GROUPS   := AO INVBUF OA SIMPLE
TILE_VTS      ?= RVT

tile_libs = $(foreach vt,$(TILE_VTS),$(foreach group,$(TILE_GROUPS),$(TILE_LIBDIR)/asap7sc7p5t_$(group)_$(vt)_$(1).lib) \
	$(TILE_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
tile_vt_lef = $(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(subst SLVT,SL,$(1)))_1x_220121a.lef

TILE_SS_LIBS := $(call tile_libs,SS)
TILE_FF_LIBS := $(call tile_libs,FF)
TILE_TT_LIBS := $(call tile_libs,TT)
TILE_LEFS    := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TILE_VTS),$(call tile_vt_lef,$(vt)))
TILE_RTL     := rtl/bmm_pkg.sv rtl/bmm_clock_gate.sv rtl/bmm_array.sv rtl/bmm_tree.sv rtl/bmm_tile.sv
TILE_SDC     := constraints/bmm_tile.sdc
TILE_GDS     := $(foreach vt,$(TILE_VTS),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(subst SLVT,SL,$(vt)))_220121a.gds)
TILE_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(TILE_BUILD)/reports/14_$(mode)_$(corner).txt))

TILE_ENV = TILE_BUILD=$(TILE_BUILD) TILE_PLATFORM=$(TILE_PLATFORM) TILE_SDC=$(TILE_SDC) \
	TILE_SS_LIBS="$(TILE_SS_LIBS)" TILE_FF_LIBS="$(TILE_FF_LIBS)" TILE_TT_LIBS="$(TILE_TT_LIBS)" TILE_LEFS="$(TILE_LEFS)"
TILE_OPENROAD = env $(TILE_ENV) openroad -no_init -exit -threads $(TILE_THREADS)
TILE_PYTHON   = env $(TILE_ENV) openroad -no_init -exit -threads $(TILE_THREADS) -python
# each stage leaves its wall time beside its log
TILE_TIME     = /usr/bin/time -f "%e s" -o $(TILE_BUILD)/logs/$(1).time

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-cts tile-repair tile-groute tile-route tile-eco tile-fill tile-gds tile-report tile-abstract tile tile-clean

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/5_pins.odb
tile-global: $(TILE_BUILD)/7_scan.odb
tile-place: $(TILE_BUILD)/8_place.odb $(TILE_BUILD)/bmm_tile_place.png
tile-cts: $(TILE_BUILD)/9_cts.odb
tile-repair: $(TILE_BUILD)/10_repair.odb
tile-groute: $(TILE_BUILD)/11_groute.odb
tile-route: $(TILE_BUILD)/12_route.odb
tile-eco: $(TILE_BUILD)/12_eco.odb
tile-fill: $(TILE_BUILD)/13_fill.odb
tile-gds: $(TILE_BUILD)/bmm_tile.gds
tile-report: $(TILE_REPORTS)
tile-abstract: $(TILE_BUILD)/bmm_tile.lef $(TILE_BUILD)/bmm_tile_slow.lib $(TILE_BUILD)/bmm_tile_fast.lib $(TILE_BUILD)/bmm_tile_typical.lib
tile: tile-gds tile-report tile-abstract

$(TILE_LIBDIR)/%.lib:
	@mkdir -p $(TILE_LIBDIR)
	zcat $(firstword $(sort $(wildcard $(TILE_NLDM)/$*_nldm_*.lib.gz))) > $@

$(TILE_BUILD)/synth.v: flow/tile/synth.tcl flow/common/synth_map.tcl $(TILE_RTL) $(TILE_SS_LIBS)
	@mkdir -p $(TILE_BUILD)/reports $(TILE_BUILD)/logs
	$(call TILE_TIME,1_synth) env TMPDIR=/tmp $(TILE_ENV) TILE_RTL="$(TILE_RTL)" \
	yosys -q -l $(TILE_BUILD)/logs/1_synth.log -c flow/tile/synth.tcl

$(TILE_BUILD)/1_floorplan.odb: flow/tile/floorplan.tcl $(TILE_BUILD)/synth.v
	$(call TILE_TIME,1_floorplan) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/1_floorplan.log flow/tile/floorplan.tcl

$(TILE_BUILD)/2_keepout.odb: flow/tile/keepout.py $(TILE_BUILD)/1_floorplan.odb
	$(call TILE_TIME,2_keepout) $(TILE_PYTHON) -log $(TILE_BUILD)/logs/2_keepout.log flow/tile/keepout.py

$(TILE_BUILD)/3_scan_swap.odb: flow/common/scan_swap.py $(TILE_BUILD)/2_keepout.odb
	$(call TILE_TIME,3_scan_swap) $(TILE_PYTHON) -log $(TILE_BUILD)/logs/3_scan_swap.log flow/common/scan_swap.py \
	$(TILE_BUILD)/2_keepout.odb $@

$(TILE_BUILD)/4_pdn.odb: flow/tile/pdn.tcl flow/tile/checks.tcl $(TILE_BUILD)/3_scan_swap.odb
	$(call TILE_TIME,4_pdn) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_pdn.log flow/tile/pdn.tcl

$(TILE_BUILD)/5_pins.odb: flow/tile/pins.py $(TILE_BUILD)/4_pdn.odb
	$(call TILE_TIME,5_pins) $(TILE_PYTHON) -log $(TILE_BUILD)/logs/5_pins.log flow/tile/pins.py

$(TILE_BUILD)/6_global.odb: flow/tile/global.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_BUILD)/5_pins.odb
	$(call TILE_TIME,6_global) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/6_global.log flow/tile/global.tcl

$(TILE_BUILD)/7_stitch.odb: flow/tile/scan_stitch.py $(TILE_BUILD)/6_global.odb
	$(call TILE_TIME,7_stitch) $(TILE_PYTHON) -log $(TILE_BUILD)/logs/7_stitch.log flow/tile/scan_stitch.py

$(TILE_BUILD)/7_scan.odb: flow/tile/scan_check.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_BUILD)/7_stitch.odb
	$(call TILE_TIME,7_scan) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/7_scan.log flow/tile/scan_check.tcl

$(TILE_BUILD)/8_place.odb: flow/tile/place.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_BUILD)/7_scan.odb
	$(call TILE_TIME,8_place) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/8_place.log flow/tile/place.tcl

# the picture is drawn by KLayout, since the OpenROAD GUI writes no image without a display
$(TILE_BUILD)/bmm_tile_place.png: flow/tile/picture.tcl flow/tile/picture.py $(TILE_BUILD)/8_place.odb
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/8_picture.log flow/tile/picture.tcl
	rm -f $@
	klayout -zz -r flow/tile/picture.py -rd def_file=$(TILE_BUILD)/8_place.def -rd lefs="$(TILE_LEFS)" -rd png=$@ \
	>> $(TILE_BUILD)/logs/8_picture.log 2>&1

$(TILE_BUILD)/9_cts.odb: flow/tile/cts.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_BUILD)/8_place.odb
	$(call TILE_TIME,9_cts) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/9_cts.log flow/tile/cts.tcl

$(TILE_BUILD)/10_repair.odb: flow/tile/repair.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_FF_LIBS) $(TILE_BUILD)/9_cts.odb
	$(call TILE_TIME,10_repair) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/10_repair.log flow/tile/repair.tcl

$(TILE_BUILD)/11_groute.odb: flow/tile/route_global.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_BUILD)/10_repair.odb
	$(call TILE_TIME,11_groute) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/11_groute.log flow/tile/route_global.tcl

$(TILE_BUILD)/12_route.odb: flow/tile/route_detail.tcl $(TILE_BUILD)/11_groute.odb
	$(call TILE_TIME,12_route) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/12_route.log flow/tile/route_detail.tcl

$(TILE_BUILD)/12_route.spef: flow/common/extract.tcl $(TILE_BUILD)/12_route.odb
	$(call TILE_TIME,12_extract) env EXTRACT_DB=$(TILE_BUILD)/12_route.odb EXTRACT_RULES=$(TILE_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$@ \
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/12_extract.log flow/common/extract.tcl

$(TILE_BUILD)/12_eco.odb: flow/tile/eco.tcl flow/common/eco.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_SS_LIBS) $(TILE_FF_LIBS) $(TILE_BUILD)/12_route.odb $(TILE_BUILD)/12_route.spef
	$(call TILE_TIME,12_eco) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/12_eco.log flow/tile/eco.tcl

# the SPEF is extracted from the written database, because extraction drops the router's patches
$(TILE_BUILD)/13_fill.odb: flow/common/fill.tcl flow/common/extract.tcl flow/tile/checks.tcl $(TILE_BUILD)/12_eco.odb
	$(call TILE_TIME,13_fill) env FILL_CHECKS=flow/tile/checks.tcl FILL_DB=$(TILE_BUILD)/12_eco.odb \
	FILL_CELLS="FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R" FILL_REPORT=$(TILE_BUILD)/reports/13_fill_cells.txt FILL_OUT=$(basename $@) \
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/13_fill.log flow/common/fill.tcl
	$(call TILE_TIME,13_extract) env EXTRACT_DB=$@ EXTRACT_RULES=$(TILE_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$(TILE_BUILD)/13_fill.spef \
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/13_extract.log flow/common/extract.tcl

# the kit's cell layouts are read in place, and only the merged stream is written
$(TILE_BUILD)/bmm_tile.gds: flow/common/stream.py $(TILE_BUILD)/13_fill.odb
	$(call TILE_TIME,13_gds) klayout -zz -r flow/common/stream.py -rd tech_file=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	-rd lefs="$(TILE_LEFS)" -rd def_file=$(TILE_BUILD)/13_fill.def -rd design=bmm_tile -rd gds_files="$(TILE_GDS)" \
	-rd block_gds_files= -rd allowed_empty= -rd gds_file=$@ > $(TILE_BUILD)/logs/13_gds.log 2>&1

# one mode and one corner a session, as sign-off times them
$(TILE_BUILD)/reports/14_%.txt: flow/tile/report.tcl flow/tile/checks.tcl $(TILE_SDC) $(TILE_BUILD)/13_fill.odb
	env TILE_MODE=$(word 1,$(subst _, ,$*)) TILE_CORNER=$(word 2,$(subst _, ,$*)) \
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/14_$*.log flow/tile/report.tcl

$(TILE_BUILD)/bmm_tile.lef $(TILE_BUILD)/bmm_tile_slow.lib &: flow/tile/abstract.tcl $(TILE_SDC) $(TILE_BUILD)/13_fill.odb
	$(call TILE_TIME,15_abstract_slow) env TILE_CORNER=slow $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/15_abstract_slow.log flow/tile/abstract.tcl

$(TILE_BUILD)/bmm_tile_fast.lib: flow/tile/abstract.tcl $(TILE_SDC) $(TILE_BUILD)/13_fill.odb $(TILE_FF_LIBS)
	$(call TILE_TIME,15_abstract_fast) env TILE_CORNER=fast $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/15_abstract_fast.log flow/tile/abstract.tcl

$(TILE_BUILD)/bmm_tile_typical.lib: flow/tile/abstract.tcl $(TILE_SDC) $(TILE_BUILD)/13_fill.odb $(TILE_TT_LIBS)
	$(call TILE_TIME,15_abstract_typical) env TILE_CORNER=typical $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/15_abstract_typical.log flow/tile/abstract.tcl

tile-clean:
	rm -f $(TILE_BUILD)/synth.v $(TILE_BUILD)/*.odb $(TILE_BUILD)/*.def $(TILE_BUILD)/*.lef $(TILE_BUILD)/*.lib $(TILE_BUILD)/*.png \
	$(TILE_BUILD)/*.spef $(TILE_BUILD)/13_fill.v $(TILE_BUILD)/bmm_tile.gds
