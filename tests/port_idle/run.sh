#!/bin/sh
# ============================================================================
# run.sh : build and run the port idle test in Verilator
# ============================================================================

# tests/port_idle/run.sh [JOBS] [SEED] [PLUSARGS...], from the project root
set -e

jobs=${1:-6}
seed=${2:-1}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
work=build/port-idle

python3 tests/port_idle/gen_channels.py --out $work/vectors --jobs $jobs --seed $seed

mkdir -p $work
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module port_idle_tb -Mdir $work/obj -o port_idle_tb \
  $(python3 scripts/design_files.py --files bdp_tile) \
  rtl/lib/sram_256x128.sv tests/models/fakeram_256x128.sv \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/port_idle/port_idle_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }

$work/obj/port_idle_tb +vectors=$work/vectors +jobs=$jobs "$@"
