EXIT_BUILD      ?= build/exit
EXIT_TOP_DIR    ?= build/bmm
EXIT_TILE_DIR   ?= build/bmm_tile
EXIT_LEVELS     ?= rtl,synth,final
EXIT_STUCK_SRAM ?= 2
EXIT_JOBS       ?= 2

.PHONY: exit-tests exit-rtl

# power cycle and memory BIST in Icarus on the RTL and both netlists; the netlists are not made here, so a
# missing one fails instead of starting the flow
exit-tests:
	python3 scripts/exit_sim.py --top-dir $(EXIT_TOP_DIR) --tile-dir $(EXIT_TILE_DIR) --levels $(EXIT_LEVELS) \
	  --stuck-sram $(EXIT_STUCK_SRAM) --jobs $(EXIT_JOBS) --out $(EXIT_BUILD)

# the RTL level alone, which needs no netlist, for CI
exit-rtl:
	python3 scripts/exit_sim.py --levels rtl --stuck-sram $(EXIT_STUCK_SRAM) --out $(BUILD)/exit-rtl
