# ============================================================================
# flow.mk : layout stages of the tile and the top
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR    := $(abspath $(FLOW_DIR)/..)
THREADS     ?= 8
PYTHON      ?= python3
VIEWER      ?= openroad
IMAGE_DIR   ?= $(ROOT_DIR)/doc/images

BUILD_bdp_tile     ?= $(ROOT_DIR)/build/bdp_tile
NETLIST_bdp_tile   ?= $(ROOT_DIR)/build/bdp_tile/synth.v
SDC_bdp_tile       ?= $(ROOT_DIR)/constraints/bdp_tile_func.sdc
SHIFT_SDC_bdp_tile ?= $(ROOT_DIR)/constraints/bdp_tile_shift.sdc
VIEW_SDC_bdp_tile  ?= $(ROOT_DIR)/constraints/bdp_tile_views.sdc
BUILD_shiraz_bdp   ?= $(ROOT_DIR)/build/shiraz_bdp
NETLIST_shiraz_bdp ?= $(ROOT_DIR)/build/shiraz_bdp/synth.v
SDC_shiraz_bdp     ?= $(ROOT_DIR)/constraints/shiraz_bdp_func.sdc
SHIFT_SDC_shiraz_bdp ?= $(ROOT_DIR)/constraints/shiraz_bdp_shift.sdc
TILE_VIEWS         ?= $(BUILD_bdp_tile)/views

COMMON_TCL := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan.tcl

# The layout program comes from the tool settings when this file is used
# on its own.
ifndef PNR
include $(ROOT_DIR)/tools/tools.mk
endif

.PHONY: floorplan place tile-views layout layout-bdp_tile layout-shiraz_bdp images images-routed check-floorplan layout-gates FORCE \
        floorplan-bdp_tile place-bdp_tile floorplan-shiraz_bdp place-shiraz_bdp
FORCE:

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------

# A stage reruns only when the content of one of its inputs changed: the
# hash file keeps its date while the hashes stay the same.
# $(call layout_stage,LEVEL,STAGE,INPUTS,EXTRA_ENV)
define layout_stage
$(BUILD_$(1))/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@{ sha256sum $(3); echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# A failed stage loses its database, so that the next call runs it again.
$(BUILD_$(1))/$(2).odb: $(BUILD_$(1))/$(2).hash
	@echo "layout: $(1) $(2)"
	@start=$$$$(date +%s); cd $(BUILD_$(1)) && \
	  env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) RESULTS=$(BUILD_$(1)) THREADS=$(THREADS) \
	  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) FLOW_HOOKS=$(FLOW_HOOKS) $(4) \
	  $(PNR) -exit $$(firstword $$(wildcard $(FLOW_DIR)/$(1)/$(2).tcl) $(FLOW_DIR)/$(2).tcl) > logs/$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 logs/$(2).log; exit 1; }; \
	  echo "layout: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# The route, ECO and final stages fail on router markers, unrouted nets and
# negative slack unless signoff/pending lists them. Only the keys of its
# rows that name these checks reach the stages, so that a change to a
# row's text reruns nothing.
OPEN_ITEMS := $(ROOT_DIR)/signoff/pending

# $(call gate_items,LEVEL)
define gate_items
$(BUILD_$(1))/gate_items.txt: $(OPEN_ITEMS) FORCE
	@mkdir -p $$(@D)
	@awk 'NF && $$$$1 !~ /^#/ {print $$$$1}' $(OPEN_ITEMS) | grep -E ':(routing|slack)(:|$$$$)' > $$@.new || true
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call gate_items,bdp_tile))
$(eval $(call gate_items,shiraz_bdp))

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

TILE_TCL := $(COMMON_TCL) $(FLOW_DIR)/bdp_tile/setup.tcl
TILE     := $(BUILD_bdp_tile)

$(eval $(call layout_stage,bdp_tile,floorplan,$(TILE_TCL) $(FLOW_DIR)/bdp_tile/floorplan.tcl $(NETLIST_bdp_tile) $(SDC_bdp_tile)))
$(eval $(call layout_stage,bdp_tile,pdn,$(TILE_TCL) $(FLOW_DIR)/bdp_tile/pdn.tcl $(TILE)/floorplan.odb))
$(eval $(call layout_stage,bdp_tile,place,$(TILE_TCL) $(FLOW_DIR)/bdp_tile/place.tcl $(TILE)/pdn.odb $(SDC_bdp_tile)))
$(eval $(call layout_stage,bdp_tile,cts,$(TILE_TCL) $(FLOW_DIR)/bdp_tile/cts.tcl $(TILE)/place.odb $(SDC_bdp_tile)))
$(eval $(call layout_stage,bdp_tile,grt,$(TILE_TCL) $(FLOW_DIR)/grt.tcl $(TILE)/cts.odb $(SDC_bdp_tile)))
$(eval $(call layout_stage,bdp_tile,route,$(TILE_TCL) $(FLOW_DIR)/route.tcl $(TILE)/grt.odb $(SDC_bdp_tile) $(HOOKS_post_route) $(TILE)/gate_items.txt))
$(eval $(call layout_stage,bdp_tile,eco,$(TILE_TCL) $(FLOW_DIR)/eco.tcl $(TILE)/route.odb $(SHIFT_SDC_bdp_tile) $(HOOKS_post_eco) $(TILE)/gate_items.txt,SHIFT_SDC=$(SHIFT_SDC_bdp_tile)))
$(eval $(call layout_stage,bdp_tile,final,$(TILE_TCL) $(FLOW_DIR)/final.tcl $(TILE)/eco.odb $(SDC_bdp_tile) $(HOOKS_post_final) $(TILE)/gate_items.txt))

$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb ;

# GDS of a level: the routed DEF with the cells' layouts
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
KIT_GDS      := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# $(call merge_gds,LEVEL,EXTRA_LEFS,EXTRA_GDS,ALLOW_EMPTY)
define merge_gds
$(BUILD_$(1))/final.gds: $(BUILD_$(1))/final.odb $(FLOW_DIR)/gds.py $(3)
	@echo "layout: $(1) gds"
	@$(GDS_PYTHON) $(FLOW_DIR)/gds.py --def $(BUILD_$(1))/final.def --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(KIT_LEFS) $(2)) $(addprefix --gds ,$(KIT_GDS) $(3)) \
	  $(if $(4),--allow-empty '$(4)') --top $(1) -o $$@.new > $(BUILD_$(1))/logs/gds.log 2>&1 \
	  || { tail -5 $(BUILD_$(1))/logs/gds.log; exit 1; }
	@mv $$@.new $$@
endef

$(eval $(call merge_gds,bdp_tile,,,))

# Each corner's view is written in a session of its own, so that no
# corner's delays leak into another's.
VIEW_INPUTS := $(TILE_TCL) $(FLOW_DIR)/bdp_tile/views.tcl $(TILE)/final.odb $(TILE)/final.spef $(SDC_bdp_tile) $(VIEW_SDC_bdp_tile)

$(TILE_VIEWS)/views.hash: $(VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_VIEWS)/views.done: $(TILE_VIEWS)/views.hash
	@mkdir -p $(@D) $(TILE)/logs
	@rm -f $@
	@for corner in SS TT FF; do \
	  echo "layout: bdp_tile views $$corner"; \
	  cd $(TILE) && env FLOW_DIR=$(FLOW_DIR) LEVEL=bdp_tile RESULTS=$(TILE) THREADS=$(THREADS) \
	    VIEW_SDC=$(VIEW_SDC_bdp_tile) VIEWS=$(TILE_VIEWS) CORNER=$$corner \
	    $(PNR) -exit $(FLOW_DIR)/bdp_tile/views.tcl > logs/views_$$corner.log 2>&1 \
	    || { tail -20 logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

$(TILE_VIEWS)/bdp_tile.lef $(TILE_VIEWS)/bdp_tile_SS.lib $(TILE_VIEWS)/bdp_tile_TT.lib \
  $(TILE_VIEWS)/bdp_tile_FF.lib: $(TILE_VIEWS)/views.done ;

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_TCL := $(COMMON_TCL) $(FLOW_DIR)/shiraz_bdp/setup.tcl
TOP     := $(BUILD_shiraz_bdp)
TOP_ENV := TILE_VIEWS=$(TILE_VIEWS)
TILE_LIBS := $(TILE_VIEWS)/bdp_tile_SS.lib $(TILE_VIEWS)/bdp_tile_FF.lib

$(eval $(call layout_stage,shiraz_bdp,floorplan,$(TOP_TCL) $(FLOW_DIR)/shiraz_bdp/floorplan.tcl $(NETLIST_shiraz_bdp) $(SDC_shiraz_bdp) $(TILE_VIEWS)/bdp_tile.lef $(TILE_VIEWS)/bdp_tile_SS.lib,$(TOP_ENV)))
$(eval $(call layout_stage,shiraz_bdp,pdn,$(TOP_TCL) $(FLOW_DIR)/shiraz_bdp/pdn.tcl $(TOP)/floorplan.odb,$(TOP_ENV)))
$(eval $(call layout_stage,shiraz_bdp,place,$(TOP_TCL) $(FLOW_DIR)/shiraz_bdp/place.tcl $(TOP)/pdn.odb $(SDC_shiraz_bdp) $(TILE_VIEWS)/bdp_tile_SS.lib,$(TOP_ENV)))
$(eval $(call layout_stage,shiraz_bdp,cts,$(TOP_TCL) $(FLOW_DIR)/shiraz_bdp/cts.tcl $(FLOW_DIR)/shiraz_bdp/trunk.tcl $(TOP)/place.odb $(SDC_shiraz_bdp) $(TILE_LIBS),$(TOP_ENV)))
$(eval $(call layout_stage,shiraz_bdp,grt,$(TOP_TCL) $(FLOW_DIR)/grt.tcl $(TOP)/cts.odb $(SDC_shiraz_bdp) $(TILE_LIBS),$(TOP_ENV)))
$(eval $(call layout_stage,shiraz_bdp,route,$(TOP_TCL) $(FLOW_DIR)/route.tcl $(TOP)/grt.odb $(SDC_shiraz_bdp) $(TILE_LIBS) $(HOOKS_post_route) $(TOP)/gate_items.txt,$(TOP_ENV)))
$(eval $(call layout_stage,shiraz_bdp,eco,$(TOP_TCL) $(FLOW_DIR)/eco.tcl $(TOP)/route.odb $(SHIFT_SDC_shiraz_bdp) $(TILE_LIBS) $(HOOKS_post_eco) $(TOP)/gate_items.txt,$(TOP_ENV) SHIFT_SDC=$(SHIFT_SDC_shiraz_bdp)))
$(eval $(call layout_stage,shiraz_bdp,final,$(TOP_TCL) $(FLOW_DIR)/final.tcl $(TOP)/eco.odb $(SDC_shiraz_bdp) $(TILE_LIBS) $(HOOKS_post_final) $(TOP)/gate_items.txt,$(TOP_ENV)))

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# The SRAM has no layout in the kit: its cell stays empty in the GDS.
$(eval $(call merge_gds,shiraz_bdp,$(TILE_VIEWS)/bdp_tile.lef,$(TILE)/final.gds,fakeram_256x128))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

floorplan: $(TILE)/floorplan.odb $(TOP)/floorplan.odb
place: $(TILE)/place.odb $(TOP)/place.odb
tile-views: $(TILE_VIEWS)/views.done
layout: $(TILE)/final.gds $(TOP)/final.gds
layout-bdp_tile: $(TILE)/final.gds
layout-shiraz_bdp: $(TOP)/final.gds

floorplan-bdp_tile: $(TILE)/floorplan.odb
place-bdp_tile: $(TILE)/place.odb
floorplan-shiraz_bdp: $(TOP)/floorplan.odb
place-shiraz_bdp: $(TOP)/place.odb

# Pictures of the placed levels, drawn from the DEF by the open viewer
images: $(IMAGE_DIR)/bdp_tile_placed.png $(IMAGE_DIR)/shiraz_bdp_placed.png

$(IMAGE_DIR)/bdp_tile_placed.png: $(TILE)/place.odb $(FLOW_DIR)/picture.tcl
$(IMAGE_DIR)/shiraz_bdp_placed.png: $(TOP)/place.odb $(FLOW_DIR)/picture.tcl

$(IMAGE_DIR)/%_placed.png:
	@mkdir -p $(@D)
	cd $(BUILD_$*) && QT_QPA_PLATFORM=offscreen env FLOW_DIR=$(FLOW_DIR) LEVEL=$* \
	  RESULTS=$(BUILD_$*) TILE_VIEWS=$(TILE_VIEWS) IMAGE=$@ \
	  $(VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > logs/picture.log 2>&1

# Pictures of the routed levels
images-routed: $(IMAGE_DIR)/bdp_tile_routed.png $(IMAGE_DIR)/shiraz_bdp_routed.png

$(IMAGE_DIR)/bdp_tile_routed.png: $(TILE)/final.odb $(FLOW_DIR)/picture_routed.tcl
$(IMAGE_DIR)/shiraz_bdp_routed.png: $(TOP)/final.odb $(FLOW_DIR)/picture_routed.tcl

$(IMAGE_DIR)/%_routed.png:
	@mkdir -p $(@D)
	cd $(BUILD_$*) && QT_QPA_PLATFORM=offscreen env FLOW_DIR=$(FLOW_DIR) LEVEL=$* \
	  RESULTS=$(BUILD_$*) TILE_VIEWS=$(TILE_VIEWS) IMAGE=$@ \
	  $(VIEWER) -no_init -no_splash -exit $(FLOW_DIR)/picture_routed.tcl > logs/picture_routed.log 2>&1

# The layout gates, each seen to pass on the tile's final layout and to
# fail on a damaged copy of it
layout-gates: $(TILE)/final.odb $(TILE)/final.spef
	@mkdir -p $(TILE)/logs
	@cd $(TILE) && env FLOW_DIR=$(FLOW_DIR) LEVEL=bdp_tile RESULTS=$(TILE) THREADS=$(THREADS) \
	  NETLIST=$(NETLIST_bdp_tile) SDC=$(SDC_bdp_tile) FLOW_HOOKS=$(FLOW_HOOKS) SCRATCH=$(TILE)/gate_test \
	  $(PNR) -exit $(ROOT_DIR)/tests/layout_gates/gates.tcl > logs/layout_gates.log 2>&1 \
	  || { grep '^gate test' logs/layout_gates.log; tail -5 logs/layout_gates.log; exit 1; }
	@grep '^gate test' $(TILE)/logs/layout_gates.log

# Placed design against the floorplan and scan targets
check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py bdp_tile $(TILE)/placed.def --floorplan-def $(TILE)/floorplan.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py shiraz_bdp $(TOP)/placed.def --tile-lef $(TILE_VIEWS)/bdp_tile.lef
