# ============================================================================
# views.mk : hand-off views of both levels and their read-back checks
# ============================================================================

HANDOFF             ?= $(BUILD)/handoff
HANDOFF_bdp_tile    := $(HANDOFF)/bdp_tile
HANDOFF_shiraz_bdp  := $(HANDOFF)/shiraz_bdp
HANDOFF_DIR         := $(FLOW_DIR)/handoff
VIEW_SDC_shiraz_bdp ?= $(ROOT_DIR)/constraints/shiraz_bdp_views.sdc
EXTRACTION_RULES    := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: views check-views check-view compare-views

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# The routed files are hashed, never made here: a view stage must not start
# the layout flow. routed.hash keeps its date while their content stays.
# $(call routed_hash,LEVEL)
define routed_hash
$(HANDOFF_$(1))/routed.hash: FORCE
	@mkdir -p $$(@D)/logs
	@cd $(BUILD_$(1)) && sha256sum final.odb final.def final.v final.spef final.gds > $$@.new \
	  || { rm -f $$@.new; echo "views: $(1) has no routed layout in $(BUILD_$(1)), run make layout"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A view stage reruns only when the content of one of its inputs changed.
# $(call view_hash,LEVEL,STAGE,INPUTS)
define view_hash
$(HANDOFF_$(1))/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One session of the layout program, logged under the level's hand-off
# folder. A failed session loses its target, so that the next call runs it
# again. $(call view_session,LEVEL,LOG,SCRIPT,ENV)
view_session = cd $(BUILD_$(1)) && env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) RESULTS=$(BUILD_$(1)) \
  THREADS=$(THREADS) HANDOFF=$(HANDOFF_$(1)) $(4) $(PNR) -exit $(3) > $(HANDOFF_$(1))/logs/$(2).log 2>&1 \
  || { rm -f $@; tail -20 $(HANDOFF_$(1))/logs/$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

HT := $(HANDOFF_bdp_tile)

$(eval $(call routed_hash,bdp_tile))

# LEF and Liberty, each corner in a session of its own
$(eval $(call view_hash,bdp_tile,views,$(HT)/routed.hash $(TILE_TCL) $(FLOW_DIR)/bdp_tile/views.tcl $(SDC_bdp_tile) $(VIEW_SDC_bdp_tile)))

$(HT)/views.done: $(HT)/views.hash
	@rm -f $@
	@for corner in SS TT FF; do \
	  echo "views: bdp_tile LEF and Liberty $$corner"; \
	  $(call view_session,bdp_tile,views_$$corner,$(FLOW_DIR)/bdp_tile/views.tcl,VIEW_SDC=$(VIEW_SDC_bdp_tile) VIEWS=$(HT) CORNER=$$corner); \
	done
	@touch $@

$(HT)/bdp_tile.lef $(foreach corner,SS TT FF,$(HT)/bdp_tile_$(corner).lib): $(HT)/views.done ;

# Gate netlist
$(eval $(call view_hash,bdp_tile,netlist,$(HT)/routed.hash $(COMMON_TCL) $(HANDOFF_DIR)/netlist.tcl))

$(HT)/bdp_tile.v: $(HT)/netlist.hash
	@echo "views: bdp_tile netlist"
	@$(call view_session,bdp_tile,netlist,$(HANDOFF_DIR)/netlist.tcl)

# SPEF of each corner
$(foreach corner,SS FF,$(eval $(call view_hash,bdp_tile,spef_$(corner),$(HT)/routed.hash $(COMMON_TCL) $(HANDOFF_DIR)/extract.tcl $(EXTRACTION_RULES))))

$(HT)/bdp_tile_%.spef: $(HT)/spef_%.hash
	@echo "views: bdp_tile SPEF $*"
	@$(call view_session,bdp_tile,spef_$*,$(HANDOFF_DIR)/extract.tcl,CORNER=$*)

# Constraints of each mode
$(foreach mode,func shift,$(eval $(call view_hash,bdp_tile,sdc_$(mode),$(HT)/routed.hash $(TILE_TCL) $(HANDOFF_DIR)/constraints.tcl $(ROOT_DIR)/constraints/bdp_tile_$(mode).sdc)))

$(HT)/bdp_tile_%.sdc: $(HT)/sdc_%.hash
	@echo "views: bdp_tile SDC $*"
	@$(call view_session,bdp_tile,sdc_$*,$(HANDOFF_DIR)/constraints.tcl,MODE=$* SDC=$(ROOT_DIR)/constraints/bdp_tile_$*.sdc)

# GDS as merged by the layout flow
$(HT)/bdp_tile.gds: $(HT)/routed.hash
	@echo "views: bdp_tile GDS"
	@cp $(BUILD_bdp_tile)/final.gds $@.new && mv $@.new $@

VIEWS_bdp_tile := $(HT)/bdp_tile.gds $(HT)/bdp_tile.lef $(foreach corner,SS TT FF,$(HT)/bdp_tile_$(corner).lib) \
                  $(HT)/bdp_tile.v $(foreach corner,SS FF,$(HT)/bdp_tile_$(corner).spef) \
                  $(foreach mode,func shift,$(HT)/bdp_tile_$(mode).sdc)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

HS := $(HANDOFF_shiraz_bdp)

$(eval $(call routed_hash,shiraz_bdp))

# Gate netlists: the top alone, and the top with the tile's netlist
$(eval $(call view_hash,shiraz_bdp,netlist,$(HS)/routed.hash $(COMMON_TCL) $(HANDOFF_DIR)/netlist.tcl))

$(HS)/shiraz_bdp.v: $(HS)/netlist.hash
	@echo "views: shiraz_bdp netlist"
	@$(call view_session,shiraz_bdp,netlist,$(HANDOFF_DIR)/netlist.tcl)

$(HS)/shiraz_bdp_flat.v: $(HT)/bdp_tile.v $(HS)/shiraz_bdp.v
	@echo "views: shiraz_bdp flat netlist"
	@cat $^ > $@.new && mv $@.new $@

# SPEF of each corner
$(foreach corner,SS FF,$(eval $(call view_hash,shiraz_bdp,spef_$(corner),$(HS)/routed.hash $(COMMON_TCL) $(HANDOFF_DIR)/extract.tcl $(EXTRACTION_RULES))))

$(HS)/shiraz_bdp_%.spef: $(HS)/spef_%.hash
	@echo "views: shiraz_bdp SPEF $*"
	@$(call view_session,shiraz_bdp,spef_$*,$(HANDOFF_DIR)/extract.tcl,CORNER=$*)

# Constraints of each mode, timed with the tile's slow Liberty as the flow is
$(foreach mode,func shift,$(eval $(call view_hash,shiraz_bdp,sdc_$(mode),$(HS)/routed.hash $(TOP_TCL) $(HANDOFF_DIR)/constraints.tcl \
  $(ROOT_DIR)/constraints/shiraz_bdp_$(mode).sdc $(HT)/bdp_tile_SS.lib)))

$(HS)/shiraz_bdp_%.sdc: $(HS)/sdc_%.hash
	@echo "views: shiraz_bdp SDC $*"
	@$(call view_session,shiraz_bdp,sdc_$*,$(HANDOFF_DIR)/constraints.tcl,MODE=$* SDC=$(ROOT_DIR)/constraints/shiraz_bdp_$*.sdc \
	  BLOCK_LIBS=$(HT)/bdp_tile_SS.lib)

# LEF abstract
$(eval $(call view_hash,shiraz_bdp,abstract,$(HS)/routed.hash $(COMMON_TCL) $(HANDOFF_DIR)/top_abstract.tcl))

$(HS)/shiraz_bdp.lef: $(HS)/abstract.hash
	@echo "views: shiraz_bdp LEF"
	@$(call view_session,shiraz_bdp,abstract,$(HANDOFF_DIR)/top_abstract.tcl)

# Liberty of each corner, from the flat netlist with the tiles' own SPEF
$(foreach corner,SS FF,$(eval $(call view_hash,shiraz_bdp,model_$(corner),$(COMMON_TCL) $(HANDOFF_DIR)/top_model.tcl \
  $(SDC_shiraz_bdp) $(VIEW_SDC_shiraz_bdp) $(HS)/shiraz_bdp_flat.v $(HS)/shiraz_bdp_$(corner).spef $(HT)/bdp_tile_$(corner).spef)))

$(HS)/shiraz_bdp_%.lib: $(HS)/model_%.hash
	@echo "views: shiraz_bdp Liberty $*"
	@$(call view_session,shiraz_bdp,model_$*,$(HANDOFF_DIR)/top_model.tcl,CORNER=$* BLOCK=bdp_tile \
	  FLAT_NETLIST=$(HS)/shiraz_bdp_flat.v VIEW_SDC=$(VIEW_SDC_shiraz_bdp) BLOCK_HANDOFF=$(HT))

# GDS with the tiles, as merged by the layout flow
$(HS)/shiraz_bdp.gds: $(HS)/routed.hash
	@echo "views: shiraz_bdp GDS"
	@cp $(BUILD_shiraz_bdp)/final.gds $@.new && mv $@.new $@

VIEWS_shiraz_bdp := $(HS)/shiraz_bdp.gds $(HS)/shiraz_bdp.lef $(foreach corner,SS FF,$(HS)/shiraz_bdp_$(corner).lib) \
                    $(HS)/shiraz_bdp.v $(HS)/shiraz_bdp_flat.v $(foreach corner,SS FF,$(HS)/shiraz_bdp_$(corner).spef) \
                    $(foreach mode,func shift,$(HS)/shiraz_bdp_$(mode).sdc)

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

# Each view is read into a fresh session and held against the routed
# database. One check alone, for instance on a damaged copy:
#   make check-view CHECK=lef LEVEL=bdp_tile FILE=/tmp/bdp_tile.lef
CHECK_TCL := $(FLOW_DIR)/check_views.tcl
CHECK_GDS := $(GDS_PYTHON) $(FLOW_DIR)/check_gds.py

# Arcs that every Liberty view must hold, as PIN:KIND
ARCS_bdp_tile   := job_start:setup job_start:hold mem_rdata[0]:setup job_done:clock mem_addr[0]:clock
ARCS_shiraz_bdp := s_axis_chan_tvalid:setup s_axis_chan_tvalid:hold csr_req:setup csr_req:hold \
                   m_axis_wgt_tvalid:clock s_axis_chan_tready:clock csr_ack:clock

# Drivers that the SPEF may leave without parasitics, none of them with a
# load: in the tile, adder outputs (CON, SN) that synthesis left unused, and
# at the top the tiles' job_sweeps outputs, which it does not read
UNANNOTATED_bdp_tile   := 71
UNANNOTATED_shiraz_bdp := 24

CLOCKS_bdp_tile   := core_clk
CLOCKS_shiraz_bdp := core_clk cfg_clk

# Timing libraries of a netlist's session: the top alone links the tile
# as a cell of its Liberty
BLOCK_LIBS_bdp_tile   :=
BLOCK_LIBS_shiraz_bdp := $(HT)/bdp_tile_SS.lib

# $(call check_session,LEVEL,CHECK,FILE,ENV)
check_session = echo "check-views: $(1) $(2) $(notdir $(3))"; \
  mkdir -p $(HANDOFF_$(1))/logs; \
  env FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) RESULTS=$(BUILD_$(1)) THREADS=$(THREADS) CHECK=$(2) VIEW=$(3) \
    DB=$(BUILD_$(1))/final.odb TOP=$(1) $(4) \
    $(PNR) -exit $(CHECK_TCL) > $(HANDOFF_$(1))/logs/check_$(2)_$(notdir $(3)).log 2>&1; \
  result=$$?; grep -h "^check:" $(HANDOFF_$(1))/logs/check_$(2)_$(notdir $(3)).log; \
  if [ $$result -ne 0 ]; then tail -5 $(HANDOFF_$(1))/logs/check_$(2)_$(notdir $(3)).log; false; fi

# $(call check_level,LEVEL): every check of the level, each run even
# where one before failed
define check_level
$(call check_session,$(1),lef,$(HANDOFF_$(1))/$(1).lef) || status=1; \
for corner in $(if $(filter bdp_tile,$(1)),SS TT FF,SS FF); do \
  $(call check_session,$(1),liberty,$(HANDOFF_$(1))/$(1)_$$corner.lib,ARCS="$(ARCS_$(1))") || status=1; \
done; \
$(call check_session,$(1),netlist,$(HANDOFF_$(1))/$(1).v,BLOCK_LIBS="$(BLOCK_LIBS_$(1))") || status=1; \
for corner in SS FF; do \
  $(call check_session,$(1),spef,$(HANDOFF_$(1))/$(1)_$$corner.spef,NETLIST=$(HANDOFF_$(1))/$(1).v \
    BLOCK_LIBS="$(BLOCK_LIBS_$(1))" UNANNOTATED=$(UNANNOTATED_$(1))) || status=1; \
done; \
for mode in func shift; do \
  $(call check_session,$(1),sdc,$(HANDOFF_$(1))/$(1)_$$mode.sdc,NETLIST=$(HANDOFF_$(1))/$(1).v \
    BLOCK_LIBS="$(BLOCK_LIBS_$(1))" CLOCKS="$(CLOCKS_$(1))") || status=1; \
done; \
echo "check-views: $(1) gds $(1).gds"; \
$(CHECK_GDS) $(HANDOFF_$(1))/$(1).gds --top $(1) --def $(BUILD_$(1))/final.def || status=1
endef

check-views: $(VIEWS_bdp_tile) $(VIEWS_shiraz_bdp)
	@status=0; \
	$(call check_level,bdp_tile); \
	$(call check_level,shiraz_bdp); \
	$(call check_session,shiraz_bdp,flat,$(HS)/shiraz_bdp_flat.v,BLOCK=bdp_tile) || status=1; \
	if [ $$status -ne 0 ]; then echo "check-views: failed"; exit 1; fi; \
	echo "check-views: every view read back"

# One check of one file, with the level's settings
check-view:
	@$(if $(filter gds,$(CHECK)),$(CHECK_GDS) $(FILE) --top $(LEVEL) --def $(BUILD_$(LEVEL))/final.def, \
	  $(call check_session,$(LEVEL),$(CHECK),$(FILE),ARCS="$(ARCS_$(LEVEL))" BLOCK_LIBS="$(if $(filter flat,$(CHECK)),,$(BLOCK_LIBS_$(LEVEL)))" \
	    UNANNOTATED=$(UNANNOTATED_$(LEVEL)) CLOCKS="$(CLOCKS_$(LEVEL))" NETLIST=$(or $(NETLIST),$(HANDOFF_$(LEVEL))/$(LEVEL).v) \
	    BLOCK=bdp_tile))

views: check-views

# ----------------------------------------------------------------------------
# Top Liberty against flat timing
# ----------------------------------------------------------------------------

# Port figures of the top's model and of the flat netlist with both SPEFs,
# one session a corner each, compared in build/handoff/compare/
COMPARE := $(HANDOFF)/compare

compare-views: $(VIEWS_bdp_tile) $(VIEWS_shiraz_bdp)
	@mkdir -p $(COMPARE)
	@for corner in SS FF; do \
	  for source in flat model; do \
	    echo "compare-views: $$source $$corner"; \
	    env FLOW_DIR=$(FLOW_DIR) LEVEL=shiraz_bdp RESULTS=$(BUILD_shiraz_bdp) THREADS=$(THREADS) \
	      CORNER=$$corner SOURCE=$$source HANDOFF=$(HS) BLOCK_HANDOFF=$(HT) BLOCK=bdp_tile \
	      VIEW_SDC=$(VIEW_SDC_shiraz_bdp) DATA=$(COMPARE)/$${source}_$$corner.tsv \
	      $(PNR) -exit $(HANDOFF_DIR)/port_timing.tcl > $(COMPARE)/$${source}_$$corner.log 2>&1 \
	      || { tail -20 $(COMPARE)/$${source}_$$corner.log; exit 1; }; \
	  done; \
	done
	@set -o pipefail; $(PYTHON) $(HANDOFF_DIR)/compare_ports.py $(COMPARE) | tee $(COMPARE)/summary.txt
