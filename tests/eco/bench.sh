#!/usr/bin/env bash
# ==========================================================================
# bench.sh  Testbench build and runs on an ECO source copy
# ==========================================================================

# SOURCE holds design.json, as build/eco/src does after make eco-source, or
# the tree itself for release 1.0. Without PLUSARGS every listed run runs.

set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 SOURCE OUT [PLUSARGS...]" >&2
  exit 2
fi
source_dir=$1
out_dir=$2
shift 2
description=$source_dir/design.json
if [ ! -f "$description" ]; then
  echo "bench: $description not found" >&2
  exit 2
fi

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

kit_ref=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models="$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sources=$(python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
s = []
[s.append(f) for f in d["files"] + d["bench"]["files"] if f not in s]
print(" ".join(s))' "$description") || exit 2
probes=$(dirname "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][-1])' "$description")")/kiewa_dpt_gate_bind.sv
top=kiewa_dpt_tb

mkdir -p "$out_dir/logs"
if ! verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
      --build-jobs 4 --top-module $top --Mdir "$out_dir/obj" \
      $models $sources "$probes" > "$out_dir/build.log" 2>&1; then
  grep -A3 '%Error' "$out_dir/build.log" | head -40
  echo "bench: build failed, see $out_dir/build.log"
  exit 1
fi

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$description")
else
  runs=("$@")
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out_dir/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out_dir/obj/V$top" $run +period_ns=8.70 > "$log" 2>&1
  code=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.2f", $2 - $1}')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" &&
      ! grep -q '^gate check not run' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-36s %-5s %6s s  %s\n' "$name" $verdict "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
