# Clock tree, global and detailed route, fill, GDS and routed timing of the top, against the tile's
# views. cts.tcl builds the top's trunk, taps and delay chains through flow/colonia_qrd/cts_hook.tcl.
# The top repairs with its own copy of cts_repair.tcl, which propagates the clocks before it
# estimates parasitics.
# Over the SRAMs, whose obstructions reach M4, traffic along the spine has M6 alone, and the grid's
# via stacks close M6 under each M8 strap. With 0.3 of M6 kept back, 2,960 gcells at the banks of
# columns 1 and 2 overflowed; M6 and M7 carry no pins, so the detailed router needs no reserve
# there. M7's reserved tracks are obstructions since the power grid.
# The APB registers' clock gates drove 16 registers each, whose clock pins read up to 77 ps at TT
# after routing (sign-off allows 60), so the top's gates take at most 8.
# Hold is repaired 20 ps over the SDC's. At 10 ps the fourth route's last flow reading of the APB
# read-data scan shift was +10.0 ps and sign-off's -5.0 ps, a loss of 15 ps, and flat timing reads
# a block's inner hold about 5 ps worse again.
TOP_ROUTE_ENV = HOLD_MARGIN=20 MAX_GATE_SINKS=8 GRT_ADJUSTMENT="M2 0.45 M3 0.45 M4 0.45 M5 0.45 M6 0 M7 0"

# Global route, the clock groups balanced again against its parasitics, and repair
# (grt_balance.tcl), because the routed trunk and trees drifted from the placement estimates that
# the tree's stage balanced against, and long spine nets came out slower than estimated. Clock
# nets stay on M4 and above, whose resistance is near the M5 figure that the tree's stage
# estimates with; on M2 and M3 a 75 um leaf net of the tree came out 234 ps slow.
# The balance itself is left off (GRT_BALANCE=0): it stopped with EST-0104 (inconsistent
# parasitics state) once a delay stage had been taken out of a chain during incremental routing.
TOP_GRT_ENV = $(TOP_ROUTE_ENV) GRT_REPAIR=1 GRT_BALANCE=0 CLOCK_LAYERS=M4-M7

# The tile's GDS goes in with the top's; the SRAMs have no layout in the kit and stay empty cells.
TOP_GDS = $(STAGE) $(TOP)/final.gds $(TOP)/final.odb $(TILE)/final.gds flow/common/gds.sh -- \
  env $(top_eco_env) flow/common/gds.sh $(TOP)/final.def $(TOP)/final.gds $(TILE)/final.gds

# Post-route ECO of the top on sign-off's parasitics of the routed database, as the tile's: setup,
# hold, slew and the register clock pins' slew (flow/colonia_qrd/eco.tcl), then a detailed route of
# every net along a fresh global route with the route stage's layers and adjustments, as the
# tile's, since the router converged badly from kept wires (runs/qrd_tile-eco-second.rst). The ECO
# times three corners, so the SRAMs' one view is read under a third name as well.
# Its hold margins are set by what the ECO's detailed route of every net takes from hold at FF, on
# sign-off's parasitics, against the ECO's last reading: 13.9 ps in the first release run (+15.1 to
# +1.2 ps) and 16.2 ps at f4f4ef4 (+12.0 to -4.2 ps, a scan path from column 1's window SRAM
# addresses into column 0's). At 10 and 15 ps the second read as a miss; 30 ps leaves about 14.
TOP_ECO_INPUT := build/signoff/colonia_qrd-eco-input
TOP_ECO_SPEFS := $(TOP_ECO_INPUT)/parasitics/SS.spef $(TOP_ECO_INPUT)/parasitics/FF.spef $(TOP_ECO_INPUT)/parasitics/TT.spef
SRAM_TYPICAL_LIBS := $(TOP)/views/fakeram_256x128_typical.lib $(TOP)/views/fakeram7_256x32_typical.lib
TOP_ECO_ENV = ECO_SPEF_DIR=$(TOP_ECO_INPUT)/parasitics CORNERS="slow fast typical" SETUP_MARGIN=5 HOLD_MARGIN=30 CLOCK_LAYERS=M4-M7 \
  ECO_ROUNDS=3 ROUND_SETUP_MARGIN=10 ROUND_HOLD_MARGIN=30 ROUND_SLEW_MARGIN=20 \
  GRT_ADJUSTMENT="M2 0.45 M3 0.45 M4 0.45 M5 0.45 M6 0 M7 0" \
  MACRO_LIBS_TYPICAL="$(SRAM_TYPICAL_LIBS) $(TILE)/qrd_tile_typical.lib"

$(TOP)/views/%_typical.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library($*_typical)/' $< > $@

# The last ECO swaps thresholds only, as the tile's, on sign-off's parasitics of the ECO's routed
# database (flow/common/vt_swap.tcl). The top's SLVT cells come from it, so it and every later
# stage read the SLVT views.
TOP_SWAP_INPUT := build/signoff/colonia_qrd-swap-input
TOP_SWAP_SPEFS := $(TOP_SWAP_INPUT)/parasitics/SS.spef $(TOP_SWAP_INPUT)/parasitics/FF.spef $(TOP_SWAP_INPUT)/parasitics/TT.spef
top_eco_env = $(top_env) ASAP7_USE_VT="LVT RVT SLVT"
TOP_SWAP_ENV = ECO_SPEF_DIR=$(TOP_SWAP_INPUT)/parasitics CORNERS="slow fast typical" SETUP_MARGIN=10 ECO_ROUNDS=3 \
  GRT_ADJUSTMENT="M2 0.45 M3 0.45 M4 0.45 M5 0.45 M6 0 M7 0" CLOCK_LAYERS=M4-M7 \
  MACRO_LIBS_TYPICAL="$(SRAM_TYPICAL_LIBS) $(TILE)/qrd_tile_typical.lib"

define top_eco
	$(call stage,$(top_env),$(TOP),9_named.odb,9_route.odb,flow/colonia_qrd/net_names.tcl,$(TILE_VIEWS))
	$(STAGE) $(TOP_ECO_INPUT).json $(TOP)/9_named.odb signoff/colonia_qrd.toml $(TILE_VIEWS) -- sh -c \
	  'signoff run signoff/colonia_qrd.toml -j $(TOP_THREADS) --only parasitics -D stage=9_named --out $(TOP_ECO_INPUT) && cp $(TOP_ECO_INPUT)/report.json $(TOP_ECO_INPUT).json'
	$(call stage,$(top_env),$(TOP),10_eco.odb,9_named.odb,flow/colonia_qrd/eco.tcl,$(TILE_VIEWS) flow/common/tree.tcl flow/common/split_gates.tcl flow/common/eco_round.tcl flow/colonia_qrd/clock_tree.tcl flow/colonia_qrd/port_balance.tcl $(TOP_ECO_SPEFS) $(SRAM_TYPICAL_LIBS),$(TOP_ECO_ENV))
	$(call stage,$(top_env),$(TOP),11_eco_route.odb,10_eco.odb,flow/qrd_tile/eco_route.tcl,$(TILE_VIEWS),ECO_REROUTE=all CLOCK_LAYERS=M4-M7 GRT_ADJUSTMENT="M2 0.45 M3 0.45 M4 0.45 M5 0.45 M6 0 M7 0")
endef

# The port registers of the ECO's routed database against the mean clock arrival, on sign-off's
# parasitics (flow/colonia_qrd/port_guard.tcl): the flow stops where one is further off than 5% of
# the period less the margin, which allows for the threshold swap and sign-off's extraction of the
# final database.
TOP_GUARD_ENV = ECO_SPEF_DIR=$(TOP_SWAP_INPUT)/parasitics CORNERS="slow fast typical" PORT_MARGIN=5 \
  MACRO_LIBS_TYPICAL="$(SRAM_TYPICAL_LIBS) $(TILE)/qrd_tile_typical.lib"

define top_swap
	$(STAGE) $(TOP_SWAP_INPUT).json $(TOP)/11_eco_route.odb signoff/colonia_qrd.toml $(TILE_VIEWS) -- sh -c \
	  'signoff run signoff/colonia_qrd.toml -j $(TOP_THREADS) --only parasitics -D stage=11_eco_route --out $(TOP_SWAP_INPUT) && cp $(TOP_SWAP_INPUT)/report.json $(TOP_SWAP_INPUT).json'
	$(call stage,$(top_env),$(TOP),11_eco_route.ports.rpt,11_eco_route.odb,flow/colonia_qrd/port_guard.tcl,$(TILE_VIEWS) flow/common/tree.tcl flow/colonia_qrd/clock_tree.tcl flow/colonia_qrd/port_balance.tcl $(TOP_SWAP_SPEFS) $(SRAM_TYPICAL_LIBS),$(TOP_GUARD_ENV))
	$(STAGE) $(TOP)/12_vt_swap.odb $(TOP)/11_eco_route.odb flow/common/vt_swap.sh flow/common/vt_swap.tcl $(COMMON_TCL) \
	  $(wildcard constraints/colonia_qrd.*sdc) $(TILE_VIEWS) flow/common/tree.tcl $(TOP_SWAP_SPEFS) $(SRAM_TYPICAL_LIBS) -- \
	  env $(top_eco_env) STAGE_INPUT=$(TOP)/11_eco_route.odb STAGE_OUTPUT=$(TOP)/12_vt_swap.odb $(TOP_SWAP_ENV) flow/common/vt_swap.sh
endef

.PHONY: route-top image-top clock-top
route-top: THREADS = $(TOP_THREADS)
route-top: place-top $(SRAM_TYPICAL_LIBS)
	$(call stage,$(top_env),$(TOP),7_cts.odb,6_place.odb,flow/common/cts.tcl,$(TILE_VIEWS) flow/common/tree.tcl flow/common/split_gates.tcl flow/colonia_qrd/cts_hook.tcl flow/colonia_qrd/clock_tree.tcl,$(TOP_ROUTE_ENV))
	$(call stage,$(top_env),$(TOP),7_repair.odb,7_cts.odb,flow/colonia_qrd/cts_repair.tcl,$(TILE_VIEWS) flow/common/tree.tcl,$(TOP_ROUTE_ENV))
	$(call stage,$(top_env),$(TOP),8_grt.odb,7_repair.odb,flow/colonia_qrd/grt_balance.tcl,$(TILE_VIEWS) flow/common/tree.tcl flow/colonia_qrd/clock_tree.tcl,$(TOP_GRT_ENV))
	$(call stage,$(top_env),$(TOP),9_route.odb,8_grt.odb,flow/common/route.tcl,$(TILE_VIEWS))
	$(MAKE) --no-print-directory reserved-tracks ODB=$(TOP)/9_route.odb
	$(top_eco)
	$(MAKE) --no-print-directory reserved-tracks ODB=$(TOP)/11_eco_route.odb
	$(top_swap)
	$(call stage,$(top_eco_env),$(TOP),final.odb,12_vt_swap.odb,flow/common/final.tcl,$(TILE_VIEWS))
	$(if $(wildcard $(TILE)/final.gds),$(TOP_GDS),@echo "route-top: no $(TILE)/final.gds yet, so the top's GDS waits")
	$(call stage,$(top_eco_env),$(TOP),final.slow.rpt,final.odb,flow/common/final_report.tcl,$(TILE_VIEWS) flow/common/tree.tcl,CORNERS=slow)
	$(call stage,$(top_eco_env),$(TOP),final.fast.rpt,final.odb,flow/common/final_report.tcl,$(TILE_VIEWS) flow/common/tree.tcl,CORNERS=fast)

# picture of the routed top for the run records
image-top:
	env STAGE_INPUT=$(TOP)/final.odb STAGE_OUTPUT=runs/colonia_qrd_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl

# clk's latency at the tiles' pins and the top's registers, column by column, at both corners
clock-top:
	for corner in slow fast; do \
	  env $(top_eco_env) CORNERS=$$corner STAGE_INPUT=$(or $(ODB),$(TOP)/final.odb) $(OPENROAD) flow/colonia_qrd/clock_report.tcl \
	    | grep -E '^(slow|fast) ' || exit 1; \
	done
