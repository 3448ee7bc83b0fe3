#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HSB_BUILD:-$root/build}/cfg_reset
mkdir -p "$build"

# --clear-words builds a copy of the AHB slave whose fabric reset clears the
# access words again. That run must report wrong writes and end with FAIL.
slave_rtl=$root/rtl/hsb_ahb_slave.sv
if [ "${1:-}" = "--clear-words" ]; then
  build=$build/clear_words
  mkdir -p "$build"
  sed 's/^    if (rst_n \&\& !error_second_q) begin$/    if (!rst_n) begin f_write <= 1'"'"'b0; f_addr <= 12'"'"'d0; f_wdata <= 32'"'"'d0; end else if (!error_second_q) begin/' \
    "$slave_rtl" > "$build/hsb_ahb_slave.sv"
  if cmp -s "$slave_rtl" "$build/hsb_ahb_slave.sv"; then
    echo "FAIL: the load of the access words was not found in the slave"
    exit 1
  fi
  slave_rtl=$build/hsb_ahb_slave.sv
fi

sources=(
  "$root/rtl/hsb_pkg.sv"
  "$root/rtl/hsb_sync.sv"
  "$root/rtl/hsb_reset_sync.sv"
  "$slave_rtl"
  "$root/rtl/hsb_cfg_bridge.sv"
  "$root/tests/cfg_reset/cfg_reset_tb.sv"
)

# Two orders of the per-bit delays, each swept over 152 cases.
patterns=(17 29)
status=0

if ! iverilog -g2012 -o "$build/cfg_reset.vvp" -s cfg_reset_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL: Icarus build (see $build/build.log)"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  log=$build/pattern$pattern.log
  timeout 300 vvp -n "$build/cfg_reset.vvp" +pattern=$pattern > "$log" 2>&1
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  if [ "$verdict" != "PASS" ]; then
    status=1
  fi
  grep -E '^pattern ' "$log"
  grep -m 5 '^FAIL at' "$log"
  echo "pattern $pattern: ${verdict:-no verdict}"
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
