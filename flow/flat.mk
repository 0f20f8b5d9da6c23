FLAT_BUILD     ?= build/flat
FLAT_TOP_DIR   ?= build/signoff/bmm
FLAT_TILE_DIR  ?= build/signoff/bmm_tile
# tiles_off gates every tile clock off, which leaves only the top, as its own sign-off times it
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= SS FF
FLAT_THREADS   ?= 4
FLAT_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
FLAT_DEV_DB    ?= build/bmm/12_groute.odb

FLAT_NLDM      := $(FLAT_PLATFORM)/lib/NLDM
FLAT_LIBDIR    := build/flat/lib
FLAT_DEV       := $(FLAT_BUILD)/dev
flat_libs       = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(FLAT_LIBDIR)/asap7sc7p5t_$(group)_$(vt)_$(1).lib)) \
	$(FLAT_NLDM)/fakeram_256x64.lib
FLAT_LIBS_SS   := $(call flat_libs,SS)
FLAT_LIBS_FF   := $(call flat_libs,FF)

.PHONY: flat-timing flat-timing-dev

$(FLAT_LIBDIR)/%.lib:
	@mkdir -p $(FLAT_LIBDIR)
	zcat $(or $(firstword $(sort $(wildcard $(FLAT_NLDM)/$*_nldm_*.lib.gz))),$(error no Liberty for $*)) > $@

# With the kit's view, OpenSTA passes no clock through a clock gate whose SE or ENA is held at 1, so
# every gated flop is untimed in shift. The copy drops the when condition on the gate's clock arc.
$(FLAT_LIBDIR)/asap7sc7p5t_SEQ_%.lib:
	@mkdir -p $(FLAT_LIBDIR)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' \
	  $(or $(firstword $(sort $(wildcard $(FLAT_NLDM)/asap7sc7p5t_SEQ_$*_nldm_*.lib))),$(error no Liberty for SEQ_$*)) > $@

# One OpenSTA session for each mode and corner, so that clock latencies never mix corners. OpenSTA
# links the tile netlist into each instance, where openroad's hierarchical link renames the copies.
flat_session = rm -f $(1)/$(2)_$(3)/summary.txt; \
	env SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1)/$(2)_$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" \
	FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(5) FLAT_ESTIMATE="$(6)" \
	FLAT_TILE_NETLIST=$(FLAT_TILE_DIR)/layout/final.v FLAT_TILE_SPEF=$(FLAT_TILE_DIR)/parasitics/$(3).spef \
	FLAT_SDC=constraints/bmm.sdc \
	sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1 || status=1;

# a session that stopped early leaves its last log lines in the report
flat_report = for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
	if [ -s $(1)/$$session/summary.txt ]; then cat $(1)/$$session/summary.txt; \
	else echo "flat timing $$session: ERROR, no summary"; tail -n 5 $(1)/$$session.log; fi; echo; \
	done > $(1)/report.txt; cat $(1)/report.txt

flat-timing: $(FLAT_LIBS_SS) $(FLAT_LIBS_FF)
	@mkdir -p $(FLAT_BUILD)
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_BUILD),$(mode),$(corner),$(FLAT_TOP_DIR)/layout/final.v,$(FLAT_TOP_DIR)/parasitics/$(corner).spef,))) \
	$(call flat_report,$(FLAT_BUILD)); \
	exit $$status

# Before the top's sign-off files exist: its netlist from a database of the top, with parasitics
# estimated from placement. Every session then ends with ESTIMATE and a non-zero status. The database
# is no prerequisite, so that this target never remakes the top.
flat-timing-dev: $(FLAT_LIBS_SS) $(FLAT_LIBS_FF)
	@mkdir -p $(FLAT_DEV)
	test -s $(FLAT_DEV_DB)
	printf '%s\n' "read_liberty $(FLAT_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "read_db $(FLAT_DEV_DB)" \
	  "write_verilog -remove_cells TAPCELL_ASAP7_75t_R $(FLAT_DEV)/bmm.v" "source $(FLAT_PLATFORM)/setRC.tcl" \
	  "estimate_parasitics -placement -spef_file $(FLAT_DEV)/bmm.spef" > $(FLAT_DEV)/inputs.tcl
	openroad -no_init -exit -threads 1 -log $(FLAT_DEV)/inputs.log $(FLAT_DEV)/inputs.tcl
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_DEV),$(mode),$(corner),$(FLAT_DEV)/bmm.v,$(FLAT_DEV)/bmm.spef,top netlist from $(FLAT_DEV_DB) and parasitics estimated from its placement))) \
	$(call flat_report,$(FLAT_DEV)); \
	exit 1
