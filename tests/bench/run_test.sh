#!/bin/bash
# ==============================================================================
# run_test.sh  One bench test on the RTL, outside the sign-off command
# ==============================================================================
# Usage: tests/bench/run_test.sh BUILD_DIR TEST [SEED]
# Builds the bench with Verilator (4 jobs) into BUILD_DIR from the files that
# designs/rp3a_top.json names, with the kit's memory models and the two cell
# models of the project, runs TEST at SEED (1 if not given) and exits with the
# bench's verdict: 0 for BENCH PASS, 1 otherwise.
set -euo pipefail
out=$1; test=$2; seed=${3:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rp3a_top.json"))["files"]))')
mkdir -p "$out"
verilator --binary --timing -j 4 --verilate-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module rp3a_tb -Itb -Imodel -Iviews \
  --x-initial unique --x-assign unique -o bench -Mdir "$out/obj" \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/bench/sg13g2_mux2_2.v tests/power/sg13g2_slgcp_1.v \
  model/rp3a_model_pkg.sv views/serdes_phy_model.sv tb/rp3a_tb_pkg.sv $rtl tb/rp3a_tb.sv \
  > "$out/build.log" 2>&1 || { grep -A3 '%Error' "$out/build.log" | head -20; exit 1; }
"$out/obj/bench" +verilator+seed+$seed +verilator+rand+reset+1 +test=$test +period_ns=6.667 +seed=$seed \
  > "$out/$test.$seed.log" 2>&1 || true
grep 'BENCH ERROR' "$out/$test.$seed.log" || true
grep -q '^BENCH PASS' "$out/$test.$seed.log"
