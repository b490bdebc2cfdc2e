# ============================================================================
# Makefile : Shiraz-BDP build, checks and sign-off
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3
ROOT   := $(CURDIR)
BUILD  := $(ROOT)/build
LEVELS := bdp_tile shiraz_bdp

# Layout and synthesis on 8 threads, pinned so that layouts repeat exactly
# (tools/synth.tcl); sign-off runs on 4 unless told otherwise
THREADS := 8
SIGNOFF_THREADS ?= 4
SIGNOFF := signoff run -j $(SIGNOFF_THREADS)

# Groups that CI and 'make check' run; mutants join once the bench passes
CHECK_GROUPS    := lock,design,bench,coverage
MUTANTS_IN_CHECK ?= 1
CHECK_ONLY       = $(CHECK_GROUPS)$(if $(MUTANTS_IN_CHECK),$(comma)mutants)

.PRECIOUS: $(BUILD)/%/synth.hash

.PHONY: all model design design-check lint unit synth equiv equiv-final power-sources signoff-reports ir-drop images-ir bench-profile place early check signoff ci ci-steps sim clean FORCE
FORCE:

all: synth

# ----------------------------------------------------------------------------
# Sources and constraints by level
# ----------------------------------------------------------------------------

RTL_bdp_tile   = $(shell $(PYTHON) scripts/design_files.py --files bdp_tile)
RTL_shiraz_bdp = $(shell $(PYTHON) scripts/design_files.py --files shiraz_bdp)

SDC_bdp_tile   := $(ROOT)/constraints/bdp_tile_func.sdc
SDC_shiraz_bdp := $(ROOT)/constraints/shiraz_bdp_func.sdc

# The top is synthesized with the tile as a black box
BLACKBOXES_bdp_tile   :=
BLACKBOXES_shiraz_bdp := bdp_tile

include tools/tools.mk
include flow/flow.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Model and design descriptions
# ----------------------------------------------------------------------------

# Test vectors from the reference model
model:
	@if [ -f model/gen_cases.py ]; then $(PYTHON) model/gen_cases.py; \
	else echo "model: model/gen_cases.py is missing"; exit 1; fi

# design.json and designs/bdp_tile.json follow the files under rtl/ and tb/
design:
	$(PYTHON) scripts/design_files.py

design-check:
	$(PYTHON) scripts/design_files.py --check

# Unit tests: reference model, norm unit against the model, tile against the
# model, idle cycles of the tile's memory port in QR
unit:
	$(PYTHON) -m pytest tests/model -q
	$(PYTHON) model/gen_cases.py --check
	sh tests/normrot/run.sh 20000 1
	sh tests/tile/run.sh 60 1
	sh tests/port_idle/run.sh 6 1

lint:
	$(call lint,bdp_tile,$(RTL_bdp_tile),$(BUILD)/lint)
	$(call lint,shiraz_bdp,$(RTL_shiraz_bdp),$(BUILD)/lint)

# One bench run in the simulator: make sim TEST=registers SEED=3. The
# bench prints its verdict as text, so the log decides.
TEST ?= workload
SEED ?= 1

sim:
	@mkdir -p $(BUILD)
	set -o pipefail; $(call simulate,shiraz_bdp_tb,$(RTL_shiraz_bdp) $(SRAM_MODEL) tb/shiraz_bdp_tb.sv,+test=$(TEST) +seed=$(SEED),$(SEED)) \
	  | tee $(BUILD)/sim.log
	@grep -q '^BENCH PASS' $(BUILD)/sim.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A level is synthesized again only when the content of an input changes:
# the hash file keeps its date while the sums stay the same.
$(BUILD)/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_$*) $(SDC_$*) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk; \
	   echo "$(BLACKBOXES_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@echo "synthesis: $*"
	@$(call synthesize,$*,$(SDC_$*),$(@D),$(BLACKBOXES_$*),$(RTL_$*))

$(BUILD)/synth_cells.txt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v) scripts/cell_report.py
	$(PYTHON) scripts/cell_report.py $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level)/synth.v) | tee $@.new
	@mv $@.new $@

synth: $(BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Each synthesized netlist against its RTL, in functional mode
EQUIV_DIR := $(realpath $(BUILD))

equiv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(call prove,bdp_tile,$(EQUIV_DIR)/bdp_tile/equiv,$(BUILD)/bdp_tile/synth.v,$(BUILD)/bdp_tile/synth_stages,core_clk,,$(RTL_bdp_tile))
	$(call prove,shiraz_bdp,$(EQUIV_DIR)/shiraz_bdp/equiv,$(BUILD)/shiraz_bdp/synth.v,$(BUILD)/shiraz_bdp/synth_stages,core_clk cfg_clk,bdp_tile,$(RTL_shiraz_bdp))

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# Constraints and taps of each placed level, before routing
# The last netlist of the layout flow against the RTL, at both levels
equiv-final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)
	$(call prove,bdp_tile,$(EQUIV_DIR)/bdp_tile/equiv_final,$(BUILD)/bdp_tile/final.v,$(BUILD)/bdp_tile/synth_stages,core_clk,,$(RTL_bdp_tile),scan_out)
	$(call prove,shiraz_bdp,$(EQUIV_DIR)/shiraz_bdp/equiv_final,$(BUILD)/shiraz_bdp/final.v,$(BUILD)/shiraz_bdp/synth_stages,core_clk cfg_clk,bdp_tile,$(RTL_shiraz_bdp),scan_out)

early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml --early $(BUILD)/$$level/placed.def \
	    --out $(BUILD)/signoff-early/$$level || status=1; \
	done; exit $$status

# Bench and design descriptions of both levels
check:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml --only $(CHECK_ONLY) \
	    --out $(BUILD)/signoff-check/$$level || status=1; \
	done; exit $$status

# Every check of both levels, the tile first, on the finished layouts
# ----------------------------------------------------------------------------
# Gate-level scan shift and reset checks
# ----------------------------------------------------------------------------

SCAN_TILE_NETLIST ?= $(BUILD)/bdp_tile/final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/shiraz_bdp/final.v
GATE_WORK         ?= $(BUILD)/scan_x
GATE_ARGS          = --cell-models $(dir $(CELL_MODELS)) --simulate '$(GATE_SIMULATE)'
GATE_TOP_ARGS      = --tile-netlist $(SCAN_TILE_NETLIST) --sram-model $(SRAM_MODEL)

.PHONY: scan-sim scan-sim-tile scan-sim-top xsim xsim-tile xsim-top
scan-sim: scan-sim-tile scan-sim-top
xsim: xsim-tile xsim-top

scan-sim-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) tests/scan/scan_shift.py $(GATE_ARGS) --work $(GATE_WORK)/shift_tile \
	  --flow-log bdp_tile=$(BUILD)/bdp_tile/logs/place.log $(SCAN_TILE_NETLIST)

scan-sim-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	$(PYTHON) tests/scan/scan_shift.py $(GATE_ARGS) $(GATE_TOP_ARGS) --work $(GATE_WORK)/shift_top \
	  --flow-log shiraz_bdp=$(BUILD)/shiraz_bdp/logs/place.log \
	  --flow-log bdp_tile=$(BUILD)/bdp_tile/logs/place.log $(SCAN_TOP_NETLIST)

xsim-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) tests/scan/reset_known.py $(GATE_ARGS) --work $(GATE_WORK)/reset_tile $(SCAN_TILE_NETLIST)

xsim-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	$(PYTHON) tests/scan/reset_known.py $(GATE_ARGS) $(GATE_TOP_ARGS) --work $(GATE_WORK)/reset_top $(SCAN_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Feed points of the top's IR-drop analysis come from its routed DEF; the
# committed list must match the layout.
power-sources: $(BUILD)/shiraz_bdp/final.def $(TILE_VIEWS)/bdp_tile.lef
	$(PYTHON) scripts/power_sources.py $< -o $(BUILD)/shiraz_bdp/sources.toml \
	  --block-size $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_VIEWS)/bdp_tile.lef)
	@cmp -s signoff/shiraz_bdp.sources.toml $(BUILD)/shiraz_bdp/sources.toml \
	  || { echo "power-sources: signoff/shiraz_bdp.sources.toml differs from the layout's straps"; exit 1; }

# Clock targets of the specification (section 6.2): the latest register's
# insertion and the spread of register insertion, in ps, at each corner
INSERTION_bdp_tile   := SS=300 TT=235 FF=200
SKEW_bdp_tile        := SS=45 TT=35 FF=30
INSERTION_shiraz_bdp := SS=620 TT=470 FF=390
SKEW_shiraz_bdp      := SS=45 TT=35 FF=30

# Layout figures of both levels: Vt share, tile utilization, port-register
# skew, insertion delay, clock slew and flat timing. The top's insertion
# report reads the tile's, so the tile runs first.
REPORTS := $(PYTHON) flow/reports/layout_reports.py --pnr $(PNR) --threads $(THREADS)

signoff-reports: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@status=0; \
	$(REPORTS) vt-share    $(BUILD)/bdp_tile --level bdp_tile || status=1; \
	$(REPORTS) utilization $(BUILD)/bdp_tile --level bdp_tile --target-pct 66 || status=1; \
	$(REPORTS) port-skew   $(BUILD)/bdp_tile --level bdp_tile || status=1; \
	$(REPORTS) insertion   $(BUILD)/bdp_tile --level bdp_tile \
	  --max-insertion-ps $(INSERTION_bdp_tile) --max-skew-ps $(SKEW_bdp_tile) || status=1; \
	$(REPORTS) clock-slew  $(BUILD)/bdp_tile --level bdp_tile || status=1; \
	$(REPORTS) vt-share    $(BUILD)/shiraz_bdp --level shiraz_bdp || status=1; \
	$(REPORTS) port-skew   $(BUILD)/shiraz_bdp --level shiraz_bdp --block-views $(TILE_VIEWS) || status=1; \
	$(REPORTS) insertion   $(BUILD)/shiraz_bdp --level shiraz_bdp --block-views $(TILE_VIEWS) \
	  --block-insertion $(BUILD)/bdp_tile/reports/insertion.txt \
	  --max-insertion-ps $(INSERTION_shiraz_bdp) --max-skew-ps $(SKEW_shiraz_bdp) || status=1; \
	$(REPORTS) clock-slew  $(BUILD)/shiraz_bdp --level shiraz_bdp --block-views $(TILE_VIEWS) || status=1; \
	$(REPORTS) flat-timing $(BUILD)/shiraz_bdp --level shiraz_bdp --block-build $(BUILD)/bdp_tile \
	  --block-views $(TILE_VIEWS) || status=1; \
	exit $$status

# Static IR drop of the top with each tile's current along its supply
# pins, from the power of the sign-off runs of both levels. It stands in
# for the sign-off drop check of the top, whose solver draws a hardened
# block's current at the centre of each of its pin shapes.
ir-drop: $(BUILD)/shiraz_bdp/final.odb
	$(REPORTS) ir-drop $(BUILD)/shiraz_bdp --level shiraz_bdp --block-views $(TILE_VIEWS) \
	  --signoff-run $(BUILD)/signoff/shiraz_bdp --block-report $(BUILD)/signoff/bdp_tile/report.json \
	  --sources signoff/shiraz_bdp.sources.toml --macro-mw fakeram_256x128=2.0 --limits signoff/shiraz_bdp.limits.toml

# Where the bench runs spend their time: each run of the top's sign-off
# bench build under perf, shared out by module and evaluation region
bench-profile:
	$(PYTHON) scripts/bench_profile.py --bench $(BUILD)/signoff/shiraz_bdp/bench/obj/bench

# Picture of the own check's drop, red at the top's limit of 14 mV
images-ir:
	$(PYTHON) scripts/ir_map.py --def $(BUILD)/shiraz_bdp/final.def --limit-mv 14 --bin-um 3 \
	  --blocks $(BUILD)/shiraz_bdp/reports/sessions/blocks.txt \
	  --net VDD 0.7 $(BUILD)/shiraz_bdp/reports/sessions/VDD.voltage.csv \
	  --net VSS 0 $(BUILD)/shiraz_bdp/reports/sessions/VSS.voltage.csv -o doc/images/shiraz_bdp_ir.png

# Every level to GDS, the whole sign-off run of each, then the project's
# own checks on the final layouts. Each runs even where one before failed.
OWN_CHECKS := equiv-final scan-sim xsim signoff-reports ir-drop

signoff: layout power-sources
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml || status=1; \
	done; \
	for step in $(OWN_CHECKS); do \
	  echo "==== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "==== $$step failed"; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed, so that one landing
# shows every failure. The checks of the RTL and the build of the layouts
# share nothing, so they run side by side on 7 and 8 cores. Equivalence and
# placement need synthesis, and early needs placement.
CI_CHECK_STEPS  := design-check unit check
CI_LAYOUT_STEPS := synth equiv place early check-floorplan layout layout-gates power-sources equiv-final scan-sim xsim

ci:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-steps STEPS="$(CI_CHECK_STEPS)" SIGNOFF_THREADS=7 \
	  > $(BUILD)/ci/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-steps STEPS="$(CI_LAYOUT_STEPS)" SIGNOFF_THREADS=8 \
	  > $(BUILD)/ci/layout.log 2>&1; \
	wait $$checks; \
	cat $(BUILD)/ci/checks.log $(BUILD)/ci/layout.log; \
	passed=$$(cat $(BUILD)/ci/*.log | grep -c '^==== step passed'); \
	failed=$$(cat $(BUILD)/ci/*.log | grep -c '^==== step failed'); \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_CHECK_STEPS) $(CI_LAYOUT_STEPS)) ]

ci-steps:
	@for step in $(STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "==== step passed: $$step"; \
	  else echo "==== step failed: $$step"; fi; \
	done

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/synth_cells.txt \
	  $(BUILD)/signoff-check $(BUILD)/signoff-early
