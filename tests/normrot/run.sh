#!/bin/sh
# ============================================================================
# run.sh : build and run the norm unit bench
# ============================================================================

# tests/normrot/run.sh [COUNT] [SEED], from the project root
set -e

count=${1:-20000}
seed=${2:-1}
work=build/normrot

python3 tests/normrot/gen_vectors.py --out $work/vectors --count $count --seed $seed

verilator --binary --timing --assert -j 4 -Wno-fatal \
  --top-module tile_normrot_tb -Mdir $work/obj -o tile_normrot_tb \
  tests/normrot/tile_normrot_tb.sv rtl/tile/tile_normrot*.sv rtl/tile/tile_float_*.sv \
  > $work.log 2>&1 || { tail -20 $work.log; exit 1; }

$work/obj/tile_normrot_tb +vectors=$work/vectors
