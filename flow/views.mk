VIEWS         ?= $(BUILD)/views
VIEWS_WORK    ?= $(BUILD)/views_work
VIEWS_THREADS ?= 2

# final databases and streams of each level, replaced when an ECO stage follows the fill
VIEWS_TILE_DB  ?= $(TILE_BUILD)/13_fill.odb
VIEWS_TILE_GDS ?= $(TILE_BUILD)/bmm_tile.gds
VIEWS_TOP_DB   ?= $(TOP_BUILD)/14_fill.odb
VIEWS_TOP_GDS  ?= $(TOP_BUILD)/bmm.gds

# Inputs are named by their absolute paths, so that make takes them as plain files. A missing one then
# stops the build instead of starting the flow stages that made it.
views_input = $(abspath $(1))

# an empty view is removed with the rest of its rule's views, so that the next make writes them again
views_written = for view in $(1); do test -s $$view || { echo "views: $$view is missing or empty"; rm -f $(1); exit 1; }; done

VIEWS_CORNERS    := slow typical fast
VIEWS_TILE_MODES := func shift
VIEWS_TOP_MODES  := func shift tiles_off

VIEWS_TILE_SPEF  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bmm_tile/bmm_tile_$(corner).spef)
VIEWS_TOP_SPEF   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bmm/bmm_$(corner).spef)
VIEWS_TILE_LIBS  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bmm_tile/bmm_tile_$(corner).lib)
VIEWS_TOP_LIBS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bmm/bmm_$(corner).lib)

VIEWS_TILE_FILES := $(addprefix $(VIEWS)/bmm_tile/bmm_tile,.gds .lef .v) $(VIEWS_TILE_SPEF) $(VIEWS_TILE_LIBS) \
	$(foreach mode,$(VIEWS_TILE_MODES),$(VIEWS)/bmm_tile/bmm_tile_$(mode).sdc)
VIEWS_TOP_FILES  := $(addprefix $(VIEWS)/bmm/bmm,.gds .lef .v .upf) $(VIEWS_TOP_SPEF) $(VIEWS_TOP_LIBS) \
	$(foreach mode,$(VIEWS_TOP_MODES),$(VIEWS)/bmm/bmm_$(mode).sdc)

# kit libraries of each corner, with the SRAM's typical view and the tile's own views at the top
views_tile_slow    := $(TILE_SS_LIBS)
views_tile_typical := $(TILE_TT_LIBS)
views_tile_fast    := $(TILE_FF_LIBS)
views_top_slow     := $(call top_lib_stem,SS) $(call top_seq_libs,SS) $(TOP_SRAM_LIB) $(VIEWS)/bmm_tile/bmm_tile_slow.lib
views_top_typical  := $(call top_lib_stem,TT) $(call top_seq_libs,TT) $(TOP_SRAM_LIB) $(VIEWS)/bmm_tile/bmm_tile_typical.lib
views_top_fast     := $(call top_lib_stem,FF) $(call top_seq_libs,FF) $(TOP_SRAM_LIB) $(VIEWS)/bmm_tile/bmm_tile_fast.lib

VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)

.PHONY: views views-tile views-top

views: views-tile views-top
	@stat -c '%10s  %n' $(VIEWS_TILE_FILES) $(VIEWS_TOP_FILES)

views-tile: $(VIEWS_TILE_FILES)
views-top: $(VIEWS_TOP_FILES)

# tile
$(VIEWS)/bmm_tile/bmm_tile.gds: $(call views_input,$(VIEWS_TILE_GDS))
	@mkdir -p $(@D)
	cp $< $@
	@$(call views_written,$@)

$(VIEWS)/bmm_tile/bmm_tile.v $(VIEWS)/bmm_tile/bmm_tile.lef $(VIEWS_TILE_SPEF) &: flow/views/layout.tcl $(call views_input,$(VIEWS_TILE_DB))
	@mkdir -p $(VIEWS)/bmm_tile $(VIEWS_WORK)/logs
	env VIEWS_NAME=bmm_tile VIEWS_DIR=$(VIEWS)/bmm_tile VIEWS_DB=$(VIEWS_TILE_DB) VIEWS_RULES=$(TILE_PLATFORM)/rcx_patterns.rules \
	$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/bmm_tile_layout.log flow/views/layout.tcl
	@$(call views_written,$(VIEWS)/bmm_tile/bmm_tile.v $(VIEWS)/bmm_tile/bmm_tile.lef $(VIEWS_TILE_SPEF))

$(VIEWS)/bmm_tile/bmm_tile_%.lib: flow/views/liberty.tcl flow/tile/checks.tcl $(TILE_SDC) $(VIEWS)/bmm_tile/bmm_tile_%.spef \
		$(views_tile_slow) $(views_tile_typical) $(views_tile_fast)
	@mkdir -p $(VIEWS_WORK)/logs
	env VIEWS_LEVEL=tile VIEWS_NAME=bmm_tile VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS)/bmm_tile VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_DB=$(VIEWS_TILE_DB) VIEWS_SDC=$(TILE_SDC) VIEWS_LIBS="$(views_tile_$*)" \
	$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/bmm_tile_$*_lib.log flow/views/liberty.tcl
	@$(call views_written,$@)

$(VIEWS)/bmm_tile/bmm_tile_%.sdc: flow/views/sdc.tcl flow/tile/checks.tcl $(TILE_SDC) $(VIEWS)/bmm_tile/bmm_tile_slow.spef \
		$(views_tile_slow) $(views_tile_fast)
	@mkdir -p $(VIEWS_WORK)/logs
	env VIEWS_LEVEL=tile VIEWS_NAME=bmm_tile VIEWS_MODE=$* VIEWS_DIR=$(VIEWS)/bmm_tile VIEWS_DB=$(VIEWS_TILE_DB) \
	VIEWS_SDC=$(TILE_SDC) VIEWS_SS_LIBS="$(views_tile_slow)" VIEWS_FF_LIBS="$(views_tile_fast)" \
	$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/bmm_tile_$*_sdc.log flow/views/sdc.tcl
	@$(call views_written,$@)

# top
$(VIEWS)/bmm/bmm.gds: $(call views_input,$(VIEWS_TOP_GDS))
	@mkdir -p $(@D)
	cp $< $@
	@$(call views_written,$@)

$(VIEWS)/bmm/bmm.upf: constraints/bmm.upf
	@mkdir -p $(@D)
	cp $< $@
	@$(call views_written,$@)

$(VIEWS)/bmm/bmm.v $(VIEWS)/bmm/bmm.lef $(VIEWS_TOP_SPEF) &: flow/views/layout.tcl $(call views_input,$(VIEWS_TOP_DB))
	@mkdir -p $(VIEWS)/bmm $(VIEWS_WORK)/logs
	env VIEWS_NAME=bmm VIEWS_DIR=$(VIEWS)/bmm VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
	$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/bmm_layout.log flow/views/layout.tcl
	@$(call views_written,$(VIEWS)/bmm/bmm.v $(VIEWS)/bmm/bmm.lef $(VIEWS_TOP_SPEF))

$(VIEWS)/bmm/bmm_%.lib: flow/views/liberty.tcl flow/top/checks.tcl $(TOP_SDC) $(VIEWS)/bmm/bmm_%.spef \
		$(views_top_slow) $(views_top_typical) $(views_top_fast)
	@mkdir -p $(VIEWS_WORK)/logs
	env VIEWS_LEVEL=top VIEWS_NAME=bmm VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS)/bmm VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_SDC=$(TOP_SDC) VIEWS_LIBS="$(views_top_$*)" \
	$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/bmm_$*_lib.log flow/views/liberty.tcl
	@$(call views_written,$@)

$(VIEWS)/bmm/bmm_%.sdc: flow/views/sdc.tcl flow/top/checks.tcl $(TOP_SDC) $(VIEWS)/bmm/bmm_slow.spef \
		$(views_top_slow) $(views_top_fast)
	@mkdir -p $(VIEWS_WORK)/logs
	env VIEWS_LEVEL=top VIEWS_NAME=bmm VIEWS_MODE=$* VIEWS_DIR=$(VIEWS)/bmm VIEWS_DB=$(VIEWS_TOP_DB) \
	VIEWS_SDC=$(TOP_SDC) VIEWS_SS_LIBS="$(views_top_slow)" VIEWS_FF_LIBS="$(views_top_fast)" \
	$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/bmm_$*_sdc.log flow/views/sdc.tcl
	@$(call views_written,$@)

# integration notes
.PHONY: integration-figures
integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures: set INTEGRATION_RUN to the runs that $(BUILD) holds"; exit 1; }
	python3 scripts/integration_figures.py --build $(BUILD) --run "$(INTEGRATION_RUN)"
