#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$here/..}" && pwd) || exit 1    # another checkout, for its RTL and bench
build=${HSB_BUILD:-$here/../build}/hit_window
margin_cycles=${MARGIN_CYCLES:-20}              # core cycles kept clear at each end of the phase
mkdir -p "$build"

# SOURCES
# The RTL in the order of design.json, the macro models of the sign-off
# configuration, and the kit cells that the RTL instantiates.
listed=$(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
') || { echo "FAIL hit_window: design.json not read in $root"; exit 1; }
mapfile -t rtl <<< "$listed"
sources=()
for file in "$root"/rtl/cells/*.sv "$root"/macros/*.v "${rtl[@]/#/$root/}" "$here/hit_window.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL hit_window: $file does not exist"
    exit 1
  fi
  sources+=("$file")
done

# BUILD
# The flags are those of sign-off's bench, so that the run repeats its workload.
# A build whose sources are unchanged is run again as it is.
digest=$(cat "${sources[@]}" "$0" | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/sources.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "build: unchanged sources, $build/obj/bench kept"
else
  rm -rf "$build/obj" "$build/sources.sha256"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
      --prefix Vbench --top-module hsb_hit_window -o bench --x-initial unique --x-assign unique \
      --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" \
      "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "FAIL hit_window: Verilator build"
    exit 1
  fi
  if ! make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "FAIL hit_window: C++ compile"
    exit 1
  fi
  echo "$digest" > "$build/sources.sha256"
fi

# RUN
# Seed and plusargs of sign-off's activity run.
log=$build/run.log
(cd "$root" && timeout 600 "$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.941177 \
  +margin_cycles="$margin_cycles") > "$log" 2>&1
status=$?
grep -E "^(HIT|PASS|FAIL|BENCH|FIGURE|window)" "$log"
echo "log: $log"
if [ $status -ne 0 ]; then
  echo "FAIL hit_window: the run ended with status $status"
  exit 1
fi
grep -q "^BENCH PASS" "$log" || { echo "FAIL hit_window: the bench did not pass"; exit 1; }
grep -q "^PASS hit_window" "$log" || { grep -q "^FAIL hit_window" "$log" || echo "FAIL hit_window: no verdict"; exit 1; }

read -r from_ns to_ns < <(sed -n 's/^HIT window_ns \([0-9]*\) \([0-9]*\)$/\1 \2/p' "$log")
if [ -z "${from_ns:-}" ] || [ -z "${to_ns:-}" ]; then
  echo "FAIL hit_window: no window in $log"
  exit 1
fi
echo "from_ns = $from_ns"
echo "to_ns = $to_ns"
