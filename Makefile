FLOW_HOME ?= /opt/orfs/flow
# Thread counts are pinned per level: the router's results depend on them. The tile's placement
# repaired to the same -49.9 ps at 8 and 12 threads, and runs at 8.
TILE_PLACE_THREADS := 8
TILE_THREADS := 12
TOP_THREADS := 12
THREADS = 4
VT ?= LVT RVT
BUILD := build/flow
STAGE := flow/stage.sh
OPENROAD = openroad -exit -no_init -threads $(THREADS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME THREADS

TILE := $(BUILD)/qrd_tile
TOP := $(BUILD)/colonia_qrd
TILE_RTL = $(shell python3 flow/rtl_files.py qrd_tile)
TOP_RTL = $(shell python3 flow/rtl_files.py colonia_qrd)
COMMON_TCL := flow/common/open.tcl flow/outline.tcl

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_FAST_LIBS := $(TOP)/views/fakeram_256x128_fast.lib $(TOP)/views/fakeram7_256x32_fast.lib
TILE_VIEWS := $(TILE)/qrd_tile.lef $(TILE)/qrd_tile_slow.lib $(TILE)/qrd_tile_fast.lib $(TILE)/qrd_tile_typical.lib

# The tile routes up to M5 and the top up to M7, below its M8 and M9 grid.
TILE_LAYER := M5
TOP_LAYER := M7

tile_env = LEVEL=qrd_tile ASAP7_USE_VT="$(VT)" ROUTING_LAYER=$(TILE_LAYER) STAGE_OUTPUT_DIR=$(TILE)
top_env = LEVEL=colonia_qrd ASAP7_USE_VT="$(VT)" ROUTING_LAYER=$(TOP_LAYER) STAGE_OUTPUT_DIR=$(TOP) \
  MACRO_LEFS="$(SRAM_LEFS) $(TILE)/qrd_tile.lef" \
  MACRO_LIBS_SLOW="$(SRAM_LIBS) $(TILE)/qrd_tile_slow.lib" \
  MACRO_LIBS_FAST="$(SRAM_FAST_LIBS) $(TILE)/qrd_tile_fast.lib"

# $(call stage,ENV,DIR,OUTPUT,INPUT,SCRIPT,MORE INPUTS,MORE ENV); every stage reads the level's SDC
stage = $(STAGE) $(2)/$(3) $(2)/$(4) $(5) $(COMMON_TCL) $(wildcard constraints/$(notdir $(2)).*sdc) $(6) -- \
  env $(1) STAGE_INPUT=$(2)/$(4) STAGE_OUTPUT=$(2)/$(3) $(7) $(OPENROAD) $(5)

.PHONY: synth-tile place-tile route-tile views-tile views-tile-input views-tile-slow views-tile-fast views-tile-typical synth-top place-top ci-flow check-floorplan check-supply check-supply-negative reserved-tracks images early ci ci-model ci-signoff-tile ci-signoff-top ci-layout model

# tile
synth-tile route-tile views-tile views-tile-input views-tile-slow views-tile-fast views-tile-typical: THREADS = $(TILE_THREADS)
place-tile: THREADS = $(TILE_PLACE_THREADS)
synth-top place-top: THREADS = $(TOP_THREADS)
synth-tile:
	$(STAGE) $(TILE)/1_synth.v $(TILE_RTL) flow/rtl_files.py flow/synth.sh flow/abc_delay.script flow/qrd_tile/config.mk \
	  constraints/qrd_tile.func.sdc -- flow/synth.sh qrd_tile $(TILE)/1_synth.v

place-tile: synth-tile
	$(call stage,$(tile_env),$(TILE),2_floorplan.odb,1_synth.v,flow/qrd_tile/floorplan.tcl)
	$(call stage,$(tile_env),$(TILE),3_scan.odb,2_floorplan.odb,flow/common/scan_swap.tcl)
	$(call stage,$(tile_env),$(TILE),4_pdn.odb,3_scan.odb,flow/qrd_tile/pdn.tcl)
	$(call stage,$(tile_env),$(TILE),5_global_place.odb,4_pdn.odb,flow/common/global_place.tcl,flow/common/scan_stitch.tcl flow/common/scan_rules.tcl,PLACE_DENSITY=0.66 SCAN_CHAINS="0 clk 1 clk")
	$(call stage,$(tile_env),$(TILE),6_place.odb,5_global_place.odb,flow/common/place.tcl)
	$(call stage,$(tile_env),$(TILE),6_place.slow.rpt,6_place.odb,flow/common/report.tcl,,CORNERS=slow)
	$(call stage,$(tile_env),$(TILE),6_place.fast.rpt,6_place.odb,flow/common/report.tcl,,CORNERS=fast)

# Clock tree, global and detailed route, fill and GDS. Hold is repaired HOLD_MARGIN (ps) over the
# SDC's, and the global router keeps GRT_ADJUSTMENT of each layer for the detailed router.
TILE_ROUTE_ENV = HOLD_MARGIN=10 MAX_GATE_SINKS=16 GRT_ADJUSTMENT="M2 0.45 M3 0.45 M4 0.45 M5 0.45"
TILE_GRT_ENV = HOLD_MARGIN=10 GRT_REPAIR=0 GRT_ADJUSTMENT="M2 0.3 M3 0.3 M4 0.3 M5 0.3"
route-tile: place-tile
	$(call stage,$(tile_env),$(TILE),7_cts.odb,6_place.odb,flow/common/cts.tcl,flow/common/tree.tcl flow/common/split_gates.tcl flow/common/scan_enable_tree.tcl,$(TILE_ROUTE_ENV) SCAN_ENABLE_TREE=1)
	$(call stage,$(tile_env),$(TILE),7_repair.odb,7_cts.odb,flow/common/cts_repair.tcl,flow/common/tree.tcl,$(TILE_ROUTE_ENV))
	$(call stage,$(tile_env),$(TILE),8_grt.odb,7_repair.odb,flow/common/grt.tcl,flow/common/tree.tcl,$(TILE_GRT_ENV))
	$(call stage,$(tile_env),$(TILE),9_route.odb,8_grt.odb,flow/common/route.tcl)
	$(tile_eco)
	$(call stage,$(tile_eco_env),$(TILE),final.odb,12_vt_swap.odb,flow/common/final.tcl)
	$(STAGE) $(TILE)/final.gds $(TILE)/final.odb flow/common/gds.sh -- env $(tile_eco_env) LEVEL=qrd_tile flow/common/gds.sh $(TILE)/final.def $(TILE)/final.gds
	$(call stage,$(tile_eco_env),$(TILE),final.slow.rpt,final.odb,flow/common/final_report.tcl,flow/common/tree.tcl,CORNERS=slow)
	$(call stage,$(tile_eco_env),$(TILE),final.fast.rpt,final.odb,flow/common/final_report.tcl,flow/common/tree.tcl,CORNERS=fast)

# The top is built against the routed tile's views: its abstract LEF and its timing models, one
# corner a session, from the SDC without set_driving_cell and sign-off's parasitics of the final
# tile.
TILE_VIEW_INPUT := build/signoff/qrd_tile-views-input
TILE_VIEW_SPEFS := $(TILE_VIEW_INPUT)/parasitics/SS.spef $(TILE_VIEW_INPUT)/parasitics/FF.spef $(TILE_VIEW_INPUT)/parasitics/TT.spef
views-tile-input: route-tile
	$(STAGE) $(TILE_VIEW_INPUT).json $(TILE)/final.odb signoff/qrd_tile.toml -- sh -c \
	  'signoff run signoff/qrd_tile.toml -j $(TILE_THREADS) --only parasitics -D stage=final --out $(TILE_VIEW_INPUT) && cp $(TILE_VIEW_INPUT)/report.json $(TILE_VIEW_INPUT).json'
	$(call stage,$(tile_eco_env),$(TILE),qrd_tile.lef,final.odb,flow/qrd_tile/views.tcl,flow/common/tree.tcl,VIEW=lef)

# The three corners' models take about ten minutes each and run side by side under make -j.
views-tile-slow views-tile-fast views-tile-typical: views-tile-%: views-tile-input
	$(call stage,$(tile_eco_env),$(TILE),qrd_tile_$*.lib,final.odb,flow/qrd_tile/views.tcl,flow/common/tree.tcl flow/common/model_margin.tcl $(TILE_VIEW_SPEFS),VIEW=lib CORNERS=$* VIEW_SPEF_DIR=$(TILE_VIEW_INPUT)/parasitics)

views-tile: views-tile-slow views-tile-fast views-tile-typical

include flow/qrd_tile/eco.mk
include flow/views.mk

# top
synth-top:
	$(STAGE) $(TOP)/1_synth.v $(TOP_RTL) flow/rtl_files.py flow/synth.sh flow/abc_delay.script flow/colonia_qrd/config.mk \
	  constraints/colonia_qrd.func.sdc -- flow/synth.sh colonia_qrd $(TOP)/1_synth.v

# The SRAMs have one typical view. OpenSTA takes a library name once, so the fast corner reads a
# copy under another name.
$(TOP)/views/%_fast.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

place-top: synth-top views-tile $(SRAM_FAST_LIBS)
	$(call stage,$(top_env),$(TOP),2_floorplan.odb,1_synth.v,flow/colonia_qrd/floorplan.tcl,$(TILE_VIEWS))
	$(call stage,$(top_env),$(TOP),3_scan.odb,2_floorplan.odb,flow/common/scan_swap.tcl,$(TILE_VIEWS))
	$(call stage,$(top_env),$(TOP),4_pdn.odb,3_scan.odb,flow/colonia_qrd/pdn.tcl,$(TILE_VIEWS) flow/colonia_qrd/grid.tcl)
	$(call stage,$(top_env),$(TOP),5_global_place.odb,4_pdn.odb,flow/common/global_place.tcl,$(TILE_VIEWS) flow/common/scan_stitch.tcl flow/common/scan_rules.tcl,PLACE_DENSITY=0.55 SCAN_CHAINS="16 clk 17 clk 18 apb_clk")
	$(call stage,$(top_env),$(TOP),6_place.odb,5_global_place.odb,flow/common/place.tcl,$(TILE_VIEWS))
	$(call stage,$(top_env),$(TOP),6_place.slow.rpt,6_place.odb,flow/common/report.tcl,$(TILE_VIEWS),CORNERS=slow)
	$(call stage,$(top_env),$(TOP),6_place.fast.rpt,6_place.odb,flow/common/report.tcl,$(TILE_VIEWS),CORNERS=fast)

include flow/colonia_qrd/route.mk

# checks
ci-flow: place-tile

LEVELS ?= qrd_tile colonia_qrd
check-floorplan:
	@for level in $(LEVELS); do \
	  env LEVEL=$$level ASAP7_USE_VT="$(VT)" ROUTING_LAYER=$$( [ $$level = colonia_qrd ] && echo $(TOP_LAYER) || echo $(TILE_LAYER)) STAGE_INPUT=$(BUILD)/$$level/6_place.odb START_INPUT=$(BUILD)/$$level/3_scan.odb CORNERS=slow \
	    MACRO_LIBS_SLOW="$$( [ $$level = colonia_qrd ] && echo $(SRAM_LIBS) $(TILE)/qrd_tile_slow.lib)" \
	    $(OPENROAD) flow/check_floorplan.tcl || exit 1; \
	done

# supply and ground pins of each level's database of SUPPLY_STAGE, or of the one database that ODB names
SUPPLY_STAGE ?= 6_place
check-supply:
	@for level in $(LEVELS); do \
	  env LEVEL=$$level STAGE_INPUT=$(or $(ODB),$(BUILD)/$$level/$(SUPPLY_STAGE).odb) $(OPENROAD) flow/check_supply.tcl || exit 1; \
	done

# must pass on the placed tile with its supplies connected and fail with four supply pins cut
check-supply-negative:
	tests/supply/negative.sh $(or $(ODB),$(TILE)/6_place.odb)

reserved-tracks:
	env STAGE_INPUT=$(or $(ODB),$(TOP)/6_place.odb) $(OPENROAD) flow/colonia_qrd/count_reserved.tcl

# pictures of the placed and routed levels for the run records, drawn large, reduced, outlined and cut
# to 64 colours to keep them small
images: PICTURES = runs
images: IMAGE_WIDTH = 700
images:
	for level in qrd_tile colonia_qrd; do \
	  for stage in 6_place:placed final:routed; do \
	    if [ -f $(BUILD)/$$level/$${stage%%:*}.odb ]; then \
	      picture=$(BUILD)/$${level}_$${stage#*:}; \
	      env STAGE_INPUT=$(BUILD)/$$level/$${stage%%:*}.odb STAGE_OUTPUT=$$picture.png IMAGE_DRAW=$$picture.draw \
	        IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/image.tcl && \
	      convert $$picture.png -filter Box -resize $(IMAGE_WIDTH)x -draw "$$(cat $$picture.draw)" -colors 64 \
	        PNG8:$(PICTURES)/$${level}_$${stage#*:}.png || exit 1; \
	    fi; \
	  done; \
	done

early:
	signoff run signoff/qrd_tile.toml --early $(TILE)/6_place.odb --out build/signoff/qrd_tile.early
	signoff run signoff/colonia_qrd.toml --early $(if $(wildcard $(TOP)/6_place.odb),$(TOP)/6_place.odb,$(TOP)/1_synth.v) \
	  --out build/signoff/colonia_qrd.early

# sign-off's function checks of both levels run beside the layout steps
ci:
	$(MAKE) -j4 ci-model ci-signoff-tile ci-signoff-top ci-layout

ci-model: model

ci-signoff-tile:
	signoff run signoff/qrd_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/qrd_tile.design

ci-signoff-top:
	signoff run signoff/colonia_qrd.toml --only lock,design,bench,coverage,mutants --out build/signoff/colonia_qrd.design

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) synth-top
	$(MAKE) early
	$(MAKE) check-floorplan LEVELS=qrd_tile
	$(MAKE) check-supply LEVELS=qrd_tile

# reference model tests and the schedule replay over the accepted band counts
model:
	cd model && python3 -m unittest discover -s tests
	python3 model/schedule.py --bands 40 41 42 43 44 45 46 47 48 49 50 51 52

# flat timing
# Both levels' netlists are timed as one design, with the tile's parasitics read for each copy, and
# any negative slack fails the target. FLAT_SOURCE=placed is a development run on the placed
# databases, with no parasitics and ideal clocks, which reports negative slack and passes.
FLAT_SOURCE ?= signoff
FLAT_SIGNOFF ?= build/signoff
FLAT_JOBS ?= 1
FLAT_THREADS ?= 4
FLAT_FIXTURE := build/flat/negative/signoff

.PHONY: flat-timing flat-timing-negative
flat-timing:
	env FLAT_SOURCE=$(FLAT_SOURCE) FLAT_SIGNOFF=$(FLAT_SIGNOFF) ASAP7_USE_VT="$(TILE_ECO_VT)" \
	  FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) \
	  flow/flat/run.sh

# The fixture is a sign-off layout made from the placed databases, with parasitics estimated at
# placement. The target must fail on it without the tile's SPEF, and without the registers' names,
# and on a met report of tests/cases/flat_slack given one negative slack.
flat-timing-negative:
	mkdir -p $(FLAT_FIXTURE)/qrd_tile/parasitics $(FLAT_FIXTURE)/colonia_qrd/parasitics
	env $(tile_env) CORNERS=slow SPEF=$(FLAT_FIXTURE)/qrd_tile/parasitics/SS.spef \
	  flow/flat/netlist.sh $(TILE)/6_place.odb $(FLAT_FIXTURE)/qrd_tile/layout/final.v
	env $(top_env) CORNERS=slow SPEF=$(FLAT_FIXTURE)/colonia_qrd/parasitics/SS.spef \
	  flow/flat/netlist.sh $(TOP)/6_place.odb $(FLAT_FIXTURE)/colonia_qrd/layout/final.v
	env ASAP7_USE_VT="$(VT)" flow/flat/negative.sh $(FLAT_FIXTURE)

# scan shift
# Every chain of each level's netlist shifts a pattern through, the top's with the tile's netlist
# for its tiles. The negative case cuts chains in copies of the netlists and must see them fail.
TILE_NETLIST ?= $(TILE)/final.v
TOP_NETLIST ?= $(TOP)/final.v

.PHONY: scan-shift scan-shift-negative
scan-shift:
	@status=0; \
	env EXPECT=$(TILE)/scan_chains.txt tests/scan/run.sh qrd_tile $(TILE_NETLIST) || status=1; \
	env EXPECT=$(TOP)/scan_chains.txt tests/scan/run.sh colonia_qrd $(TOP_NETLIST) $(TILE_NETLIST) || status=1; \
	exit $$status

scan-shift-negative:
	tests/scan/negative.sh $(TILE_NETLIST) $(TOP_NETLIST)

# sign-off of both levels from the committed files: every stage that is out of date is rebuilt.
# The tile is signed off beside the tile's models and the top's build, at SIGNOFF_TILE_JOBS, and the
# top after it, beside the own checks that need no sign-off output. Flat timing comes last.
SIGNOFF_TILE_JOBS := 4
# SIGNOFF_FLAGS=--release runs the release bars at both levels (every check, nothing open).
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-tile signoff-top checks layout-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory route-tile || exit 1; \
	$(MAKE) --no-print-directory -k -j4 signoff-tile route-top || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-top layout-checks || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_JOBS=2 FLAT_THREADS=8 || status=1; \
	exit $$status

signoff-tile: route-tile
	signoff run signoff/qrd_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_JOBS) --out build/signoff/qrd_tile

signoff-top: route-top
	signoff run signoff/colonia_qrd.toml $(SIGNOFF_FLAGS) -j $(TOP_THREADS) --out build/signoff/colonia_qrd

# the project's own checks on the routed levels
checks:
	@status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_JOBS=2 FLAT_THREADS=8 || status=1; \
	exit $$status

layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-supply SUPPLY_STAGE=final || status=1; \
	$(MAKE) --no-print-directory reserved-tracks ODB=$(TOP)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	tests/xcheck/run.sh || status=1; \
	tests/grid/run.sh || status=1; \
	exit $$status