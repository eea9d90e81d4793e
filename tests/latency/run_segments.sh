#!/bin/bash
# ============================================================================
# run_segments.sh  Bench with the partition segment checks bound in
# ============================================================================
# Usage: tests/latency/run_segments.sh SOURCE BUILD TEST...
# SOURCE holds rtl/, tb/, model/, views/, designs/ and tests/latency/, either
# the repository or a copy written by make_mutants.py. MODELS names the memory
# and cell models, such as models.sv of the sign-off bench step. The sign-off
# bench may not reach inside the design, so these checks run in a build of
# their own.
set -euo pipefail

source_root=$(realpath "$1")
build=$(realpath -m "$2")
shift 2
models=$(realpath "${MODELS:?MODELS must name the memory and cell models}")
mkdir -p "$build"

cd "$source_root"
read -r -a before < <(python3 -c 'import json; d = json.load(open("designs/rp3a_top.json")); print(" ".join(d["bench"]["files"][:3]))')
read -r -a design < <(python3 -c 'import json; d = json.load(open("designs/rp3a_top.json")); print(" ".join(d["files"]))')
read -r -a after < <(python3 -c 'import json; d = json.load(open("designs/rp3a_top.json")); print(" ".join(d["bench"]["files"][3:]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module rp3a_tb -o bench -j 4 \
  --Mdir "$build/obj" -Itb -Imodel -Iviews -Irtl -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${before[@]}" "$models" "${design[@]}" "${after[@]}" tests/latency/segment_checks.sv > "$build/build.log" 2>&1

status=0
for test in "$@"; do
  if "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns=6.667 > "$build/$test.log" 2>&1 \
     && [ "$(tail -n 1 "$build/$test.log")" != "BENCH FAIL" ] && grep -q "^BENCH PASS" "$build/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test: $(grep -m1 -E 'BENCH ERROR|%Error' "$build/$test.log" || tail -n 1 "$build/$test.log")"
    status=1
  fi
done
exit $status
