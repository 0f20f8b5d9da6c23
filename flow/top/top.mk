TOP_BUILD    ?= build/bmm
TOP_THREADS  ?= 6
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

# tile views, provisional black box until the tile abstract exists
TOP_TILE_LEF    ?= $(firstword $(wildcard build/bmm_tile/bmm_tile.lef) $(TOP_BUILD)/stub/bmm_tile.lef)
TOP_TILE_LIB_SS ?= $(firstword $(wildcard build/bmm_tile/bmm_tile_slow.lib build/bmm_tile/bmm_tile.lib) $(TOP_BUILD)/stub/bmm_tile.lib)
TOP_TILE_LIB_FF ?= $(firstword $(wildcard build/bmm_tile/bmm_tile_fast.lib build/bmm_tile/bmm_tile.lib) $(TOP_BUILD)/stub/bmm_tile.lib)

TOP_RTL ?= $(filter-out rtl/bmm_tile.sv rtl/bmm_array.sv rtl/bmm_tree.sv,$(wildcard rtl/bmm_pkg.sv) $(filter-out rtl/bmm_pkg.sv,$(wildcard rtl/*.sv)))

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_PLATFORM=$(TOP_PLATFORM) TOP_THREADS=$(TOP_THREADS) \
	TOP_SS_LIBS="$(TOP_SS_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS)" \
	TOP_FF_LIBS="$(TOP_FF_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_FF)" \
	TOP_LEFS="$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_SRAM_LEF) $(TOP_TILE_LEF)"
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)
TOP_PYTHON   = $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) -python

.PHONY: top-synth top-floorplan top-place top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/5_pdn.odb
top-place: $(TOP_BUILD)/6_place.odb $(TOP_BUILD)/bmm_place.png

$(TOP_LIBDIR)/%.lib:
	@mkdir -p $(TOP_LIBDIR)
	zcat $(TOP_NLDM)/$*_nldm_*.lib.gz > $@

$(TOP_BUILD)/synth.v: flow/top/synth.tcl $(TOP_RTL) $(TOP_SS_LIBS) $(TOP_TILE_LIB_SS)
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_SYNTH_LIBS="$(TOP_SS_LIBS)" TOP_FLOP_LIB=$(word 1,$(call top_seq_libs,SS)) \
	TOP_MACRO_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_LIB_SS)" TOP_RTL="$(TOP_RTL)" \
	yosys -q -l $(TOP_BUILD)/logs/synth.log -c flow/top/synth.tcl

$(TOP_BUILD)/1_floorplan.odb: flow/top/floorplan.tcl $(TOP_BUILD)/synth.v $(TOP_TILE_LEF)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/1_floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/2_macros.odb: flow/top/macros.py $(TOP_BUILD)/1_floorplan.odb
	$(TOP_PYTHON) -log $(TOP_BUILD)/logs/2_macros.log flow/top/macros.py

$(TOP_BUILD)/3_pins.odb: flow/top/pins.py $(TOP_BUILD)/2_macros.odb
	$(TOP_PYTHON) -log $(TOP_BUILD)/logs/3_pins.log flow/top/pins.py

$(TOP_BUILD)/4_mesh.odb: flow/top/mesh.py $(TOP_BUILD)/3_pins.odb
	$(TOP_PYTHON) -log $(TOP_BUILD)/logs/4_mesh.log flow/top/mesh.py

$(TOP_BUILD)/5_pdn.odb: flow/top/pdn.tcl $(TOP_BUILD)/4_mesh.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_pdn.log flow/top/pdn.tcl

$(TOP_BUILD)/6_place.odb: flow/top/place.tcl constraints/bmm.sdc $(TOP_BUILD)/5_pdn.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_place.log flow/top/place.tcl

$(TOP_BUILD)/bmm_place.png: flow/top/picture.tcl $(TOP_BUILD)/6_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) openroad -no_init -exit -gui -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/6_picture.log flow/top/picture.tcl

$(TOP_BUILD)/stub/bmm_tile.lef $(TOP_BUILD)/stub/bmm_tile.lib &: flow/top/tile_stub.py
	python3 flow/top/tile_stub.py $(TOP_BUILD)/stub

top-clean:
	rm -f $(TOP_BUILD)/synth.v $(TOP_BUILD)/*.odb
