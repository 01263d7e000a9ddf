# Hand-off views of both levels, gathered in VIEWS_DIR from each level's final database: GDS,
# abstract LEF, netlist, sign-off's SPEF at each extraction corner, Liberty at SS and FF, and the
# SDC of each mode. The tile's LEF and Liberty come from views-tile.
VIEWS_DIR ?= build/views
TOP_VIEW_INPUT ?= build/signoff/colonia_qrd-views-input
TOP_VIEW_SPEFS := $(TOP_VIEW_INPUT)/parasitics/SS.spef $(TOP_VIEW_INPUT)/parasitics/FF.spef $(TOP_VIEW_INPUT)/parasitics/TT.spef
TOP_VIEW_ENV = $(top_eco_env) MACRO_LIBS_TYPICAL="$(SRAM_TYPICAL_LIBS) $(TILE)/qrd_tile_typical.lib"

.PHONY: views views-top check-views check-views-negative

# top
# The top's views are written as the tile's: sign-off's parasitics of the final database, and one
# corner of the model a session.
views-top: THREADS = $(TOP_THREADS)
views-top: route-top
	$(STAGE) $(TOP_VIEW_INPUT).json $(TOP)/final.odb signoff/colonia_qrd.toml $(TILE_VIEWS) -- sh -c \
	  'signoff run signoff/colonia_qrd.toml -j $(TOP_THREADS) --only parasitics -D stage=final --out $(TOP_VIEW_INPUT) && cp $(TOP_VIEW_INPUT)/report.json $(TOP_VIEW_INPUT).json'
	$(call stage,$(top_eco_env),$(TOP),colonia_qrd.lef,final.odb,flow/colonia_qrd/views.tcl,$(TILE_VIEWS) flow/common/tree.tcl,VIEW=lef)
	$(call stage,$(top_eco_env),$(TOP),colonia_qrd_slow.lib,final.odb,flow/colonia_qrd/views.tcl,$(TILE_VIEWS) flow/common/tree.tcl flow/common/model_margin.tcl $(TOP_VIEW_SPEFS),VIEW=lib CORNERS=slow VIEW_SPEF_DIR=$(TOP_VIEW_INPUT)/parasitics)
	$(call stage,$(top_eco_env),$(TOP),colonia_qrd_fast.lib,final.odb,flow/colonia_qrd/views.tcl,$(TILE_VIEWS) flow/common/tree.tcl flow/common/model_margin.tcl $(TOP_VIEW_SPEFS),VIEW=lib CORNERS=fast VIEW_SPEF_DIR=$(TOP_VIEW_INPUT)/parasitics)

# both levels
# $(call level_views,LEVEL,DIR,ENV,SPEF DIR)
define level_views
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $(2)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(2)/final.v $(VIEWS_DIR)/$(1)/$(1).v
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_fast.lib $(VIEWS_DIR)/$(1)/
	for corner in SS FF TT; do cp $(4)/$$corner.spef $(VIEWS_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done
	for mode in func shift; do \
	  $(STAGE) $(VIEWS_DIR)/$(1)/$(1).$$mode.sdc $(2)/final.odb $(4)/SS.spef $(4)/FF.spef $(4)/TT.spef flow/views_sdc.tcl \
	    constraints/$(1).$$mode.sdc constraints/$(1).sdc -- \
	    env $(3) VIEW_MODE=$$mode STAGE_INPUT=$(2)/final.odb STAGE_OUTPUT=$(VIEWS_DIR)/$(1)/$(1).$$mode.sdc \
	    VIEW_SPEF_DIR=$(4) $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done
endef

views: views-tile views-top
	$(call level_views,qrd_tile,$(TILE),$(tile_eco_env),$(TILE_VIEW_INPUT)/parasitics)
	$(call level_views,colonia_qrd,$(TOP),$(TOP_VIEW_ENV),$(TOP_VIEW_INPUT)/parasitics)

# Liberty against layout
# Each level's model at SS and FF is timed against the level's final database on a few ports of
# every port group (flow/views_check.tcl), with ideal transitions at the ports and then with 60 ps
# on the clocks and 100 ps on the other inputs, and the differences go to VIEWS_DIR/check. The
# negative case holds the slow layout to the fast model and must see the check end in FAIL, not in
# an error.
# $(call views_check,ENV,LEVEL,DIR,CORNER,LIBERTY,OUTPUT,TRANSITIONS)
views_check = rm -f $(6) && env $(1) CORNERS=$(4) STAGE_INPUT=$(3)/final.odb CHECK_SIDE=layout CHECK_OUTPUT=$(6) \
    CHECK_TRANSITIONS="$(7)" VIEW_SPEF=$(VIEWS_DIR)/$(2)/$(2)_$(if $(filter slow,$(4)),SS,FF).spef $(OPENROAD) flow/views_check.tcl > $(6).log 2>&1 && \
  env LEVEL=$(2) CORNERS=$(4) CHECK_SIDE=model CHECK_OUTPUT=$(6) CHECK_TRANSITIONS="$(7)" VIEW_LIB=$(5) \
    sta -exit -no_init -threads 1 flow/views_check.tcl >> $(6).log 2>&1

check-views:
	@mkdir -p $(VIEWS_DIR)/check
	@status=0; \
	for corner in slow fast; do \
	  for transitions in 0_0 60_100; do \
	    $(call views_check,$(tile_eco_env),qrd_tile,$(TILE),$$corner,$(VIEWS_DIR)/qrd_tile/qrd_tile_$$corner.lib,$(VIEWS_DIR)/check/qrd_tile_$${corner}_$$transitions,$$(echo $$transitions | tr _ ' ')) || status=1; \
	    tail -n 1 $(VIEWS_DIR)/check/qrd_tile_$${corner}_$$transitions; \
	    $(call views_check,$(top_eco_env),colonia_qrd,$(TOP),$$corner,$(VIEWS_DIR)/colonia_qrd/colonia_qrd_$$corner.lib,$(VIEWS_DIR)/check/colonia_qrd_$${corner}_$$transitions,$$(echo $$transitions | tr _ ' ')) || status=1; \
	    tail -n 1 $(VIEWS_DIR)/check/colonia_qrd_$${corner}_$$transitions; \
	  done; \
	done; \
	exit $$status

check-views-negative:
	@mkdir -p $(VIEWS_DIR)/check
	@status=0; \
	if $(call views_check,$(tile_eco_env),qrd_tile,$(TILE),slow,$(VIEWS_DIR)/qrd_tile/qrd_tile_fast.lib,$(VIEWS_DIR)/check/qrd_tile_negative,0 0); then \
	  echo "check-views-negative: the slow tile passed against its fast model"; status=1; fi; \
	tail -n 1 $(VIEWS_DIR)/check/qrd_tile_negative && grep -q ': FAIL$$' $(VIEWS_DIR)/check/qrd_tile_negative || status=1; \
	if $(call views_check,$(top_eco_env),colonia_qrd,$(TOP),slow,$(VIEWS_DIR)/colonia_qrd/colonia_qrd_fast.lib,$(VIEWS_DIR)/check/colonia_qrd_negative,0 0); then \
	  echo "check-views-negative: the slow top passed against its fast model"; status=1; fi; \
	tail -n 1 $(VIEWS_DIR)/check/colonia_qrd_negative && grep -q ': FAIL$$' $(VIEWS_DIR)/check/colonia_qrd_negative || status=1; \
	exit $$status
