#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${HSB_RTL:-$root/rtl}" && pwd) || { echo "FAIL: no RTL folder ${HSB_RTL:-}"; exit 1; }
build=${HSB_BUILD:-$root/build}/next_rate
mkdir -p "$build"

# The file list comes with the RTL copy when it has a design.json beside it.
design=$root/design.json
if [ -f "$rtl/../design.json" ]; then
  design=$rtl/../design.json
fi

# --clear-rate-request builds a copy of the RTL whose slave clears rate_request in every fabric
# reset again. That run must report lost RATE writes and end with FAIL.
if [ "${1:-}" = "--clear-rate-request" ]; then
  shift
  build=$build/clear_rate_request
  rm -rf "$build/rtl"
  mkdir -p "$build"
  cp -r "$rtl" "$build/rtl"
  cp "$design" "$build/design.json"
  sed -i 's/^      if (!core_running) begin$/      if (1'"'"'b1) begin/' "$build/rtl/hsb_ahb_slave.sv"
  if cmp -s "$rtl/hsb_ahb_slave.sv" "$build/rtl/hsb_ahb_slave.sv"; then
    echo "FAIL: the clear of rate_request was not found in the slave"
    exit 1
  fi
  rtl=$build/rtl
  design=$build/design.json
fi

if ! files=$(python3 - "$design" "$rtl" <<'PY'
import json, sys
design, rtl = sys.argv[1], sys.argv[2]
for name in json.load(open(design))["files"]:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
PY
); then
  echo "FAIL: file list not read from $design"
  exit 1
fi

if ! macros=$(cd "$root" && python3 - <<'PY'
import tomllib
config = tomllib.load(open("signoff/hsb.toml", "rb"))
for macro in config["macro"]:
    for model in macro["model"]:
        print(model)
PY
); then
  echo "FAIL: macro models not read from signoff/hsb.toml"
  exit 1
fi

# BUILD
cd "$root"
if ! iverilog -g2012 -o "$build/next_rate.vvp" -s next_rate_tb "$rtl"/cells/*.sv $macros $files \
    tests/cfg_reset/next_rate_tb.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "FAIL: Icarus build (see $build/build.log)"
  exit 1
fi

# RUN
# Extra arguments go to vvp, for example +trace=42 to print the handshake signals of run 42.
log=$build/next_rate.log
timeout 240 vvp -n "$build/next_rate.vvp" "$@" > "$log" 2>&1
code=$?
grep -E '^(fast, |powersave, |[0-9]+ runs in |FAIL|PASS)' "$log"
grep -E '^run .*FAIL' "$log"
verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
echo "RTL $rtl, log $log"
if [ $code -ne 0 ] || [ "$verdict" != "PASS" ]; then
  [ $code -eq 124 ] && echo "FAIL: time-out"
  [ -z "$verdict" ] && echo "FAIL: no verdict"
  echo "FAIL"
  exit 1
fi
echo "PASS"
