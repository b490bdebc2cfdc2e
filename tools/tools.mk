# ============================================================================
# tools.mk : commands that run synthesis, layout, simulation and equivalence
# ============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR        := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

SRAM_MODEL := tests/models/fakeram_256x128.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,SDC,OUT,BLACKBOXES,FILES)
# The run record makes any SDC command that fails end the run with an error.
define synthesize
$(SYNTH_TOOL) --run-record $(3)/synth_record.json $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) \
  $(addprefix -blackbox ,$(4)) $(5) > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# $(call lint,TOP,FILES,OUT)
# The kit's cell models hold primitives that lint can't build, so the
# cells that the RTL instantiates are declared by their ports alone.
define lint
@mkdir -p $(3)
@printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(3)/cells.v
@printf 'module INVx1_ASAP7_75t_R (input A, output Y);\nendmodule\n' >> $(3)/cells.v
@printf 'module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);\nendmodule\n' >> $(3)/cells.v
$(SYNTH_TOOL) lint --top $(1) --rules chip --empty-blackboxes --ours $(SRAM_MODEL) --ours $(3)/cells.v $(2)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_CELL_MODELS := $(CELL_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v

# $(call simulate,TOP,FILES,PLUSARGS,SEED): four-state run, exits 1 on $error
define simulate
$(SIM_TOOL) sim --top $(1) --seed $(4) --threads 4 $(addprefix -v ,$(RTL_CELL_MODELS)) $(2) $(3)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS  := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
              $(firstword $(wildcard $(LIB_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
            $(LIB_NLDM)/fakeram_256x128.lib
comma    := ,
space    := $(subst x,,x x)
quoted    = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# $(call prove,TOP,WORK,NETLIST,STAGES,CLOCKS,BLACKBOXES,FILES,REMOVED_OUTPUTS)
# The checker refuses paths through links and inputs in its own folder, so
# WORK is a real path and the inputs are copied one folder below it. The
# RTL's unassigned values (x) may take any value in the netlist. Outputs
# that layout gives a new meaning (scan outputs) are left out of both.
define prove
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --blackbox ,$(6)) $(addprefix --remove-port ,$(8)) \
  -o $(2)/in/reference.v --findings $(2)/in/reference.findings $(7) > $(2)/reference.log 2>&1 \
  || { tail -20 $(2)/reference.log; exit 1; }
$(if $(8),$(PYTHON) scripts/strip_ports.py $(3) $(1) $(8) -o $(2)/in/netlist.v,cp $(3) $(2)/in/netlist.v)
cp -r $(4) $(2)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(call quoted,$(SS_LIBS))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call quoted,$(5))]"; \
  $(if $(word 2,$(5)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1500"; \
  echo "log_file: 'equiv.log'"; } > $(2)/job.yaml
cd $(2) && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1 || { tail -5 equiv.out; exit 1; }
@grep -h "Verdict" $(2)/equiv.out | tail -1
endef

# ----------------------------------------------------------------------------
# Layout hooks
# ----------------------------------------------------------------------------

# Steps that use the layout program's own commands, sourced by the flow at
# the points named after them
FLOW_HOOKS       := $(TOOLS_DIR)/hooks
HOOKS_post_route := $(wildcard $(FLOW_HOOKS)/post_route.tcl)
HOOKS_post_eco   := $(wildcard $(FLOW_HOOKS)/post_eco.tcl)
HOOKS_post_final := $(wildcard $(FLOW_HOOKS)/post_final.tcl)

# Gate-level runs of tests/scan: the drivers fill in {top}, {files} and
# {args}. Netlists run from X with the cell models' timing off.
GATE_SIMULATE = $(call simulate,{top},-nospecify -f {files},{args},$(SEED))
