#!/bin/sh
# ============================================================================
# run.sh : build and run the tile bench in Verilator
# ============================================================================

# tests/tile/run.sh [JOBS] [SEED], from the project root
set -e

jobs=${1:-140}
seed=${2:-1}
work=build/tile-dev/bench

python3 tests/tile/gen_vectors.py --out $work/vectors --jobs $jobs --seed $seed

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bdp_tile_tb -Mdir $work/obj -o bdp_tile_tb \
  $(python3 scripts/design_files.py --files bdp_tile) \
  rtl/lib/sram_256x128.sv tests/models/fakeram_256x128.sv \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/tile/bdp_tile_tb.sv > $work.log 2>&1 || { tail -20 $work.log; exit 1; }

$work/obj/bdp_tile_tb +vectors=$work/vectors +jobs=$jobs
