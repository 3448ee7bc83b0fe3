#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
kit_models=$platform/verilog/stdcell
limits=$root/signoff/hsb.limits.toml
threads=4
parasitics=auto
spef=""
clocks=propagated
max_unannotated=5

usage() {
  echo "usage: $0 [--spef FILE | --parasitics placement|global_routing] [--ideal-clocks]"
  echo "       [--threads N] [--max-unannotated PERCENT] DATABASE OUTPUT_FOLDER [FROM_NS TO_NS]"
}

fail() {
  echo "POWER ESTIMATE FAIL: $*"
  exit 1
}

# ARGUMENTS
while [ $# -gt 0 ]; do
  case $1 in
    --spef | --parasitics | --threads | --max-unannotated)
      [ $# -ge 2 ] || fail "$1 needs a value" ;;
  esac
  case $1 in
    --spef) spef=$2; parasitics=spef; shift 2 ;;
    --parasitics) parasitics=$2; shift 2 ;;
    --ideal-clocks) clocks=ideal; shift ;;
    --threads) threads=$2; shift 2 ;;
    --max-unannotated) max_unannotated=$2; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage; fail "unknown option $1" ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  usage
  fail "give a database and an output folder, and optionally FROM_NS and TO_NS"
fi
database=$(realpath -m "$1")
out=$(realpath -m "$2")
from_ns=${3:-0}
to_ns=${4:-end}
number='^[0-9]+([.][0-9]+)?$'
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "--threads takes a positive count, not '$threads'"
[[ $max_unannotated =~ $number ]] || fail "--max-unannotated takes a percentage, not '$max_unannotated'"
[[ $from_ns =~ $number ]] || fail "FROM_NS must be a number of ns, not '$from_ns'"
if [ "$to_ns" != end ]; then
  [[ $to_ns =~ $number ]] || fail "TO_NS must be a number of ns, not '$to_ns'"
  awk -v from="$from_ns" -v to="$to_ns" 'BEGIN { exit !(to > from) }' || fail "TO_NS ($to_ns) must be later than FROM_NS ($from_ns)"
fi
case $parasitics in
  auto | placement | global_routing) ;;
  spef) [ -n "$spef" ] || fail "--spef needs a file" ;;
  *) fail "--parasitics takes placement or global_routing, not '$parasitics'" ;;
esac

# TOOLS AND FILES
for tool in openroad verilator make c++ awk sed python3 sha256sum timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
settings=$(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["bench"]["files"]))
print(" ".join(design["macros"]))
print(design["clocks"][0]["period_ns"])
print(design["bench"]["timescale"])') || fail "design.json lacks the bench files, the macros, the first clock's period or the bench timescale"
{ read -r bench_files; read -r macro_names; read -r period_ns; read -r timescale; } <<< "$settings"
kit_files=("$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v)
macro_models=()
for macro in $macro_names; do
  macro_models+=("$root/macros/$macro.v")
done
bench_paths=()
for file in $bench_files; do
  bench_paths+=("$root/$file")
done
for file in "$database" "$limits" "$root/constraints/hsb_fast.sdc" "$root/flow/libs.tcl" "${kit_files[@]}" \
    "${macro_models[@]}" "${bench_paths[@]}" "$root"/scripts/power_estimate{.tcl,_netlist.tcl,_cells.sv,_top.sv} \
    ${spef:+"$spef"}; do
  [ -f "$file" ] || fail "$file does not exist"
done
[ "$parasitics" != spef ] || spef=$(realpath "$spef")

mkdir -p "$out/logs" || fail "cannot make $out"
export FLOW_DIR=$root/flow PLATFORM_DIR=$platform PROJECT_ROOT=$root
start=$SECONDS
echo "database: $database"
echo "output: $out"

# NETLIST
# Clock-tree cells stay, fill, decap and tap cells go.
netlist=$out/hsb.v
rm -f "$netlist" "$netlist.cells"
POWER_DB=$database POWER_NETLIST=$netlist \
  openroad -exit -no_init -threads "$threads" "$root/scripts/power_estimate_netlist.tcl" > "$out/logs/netlist.log" 2>&1
[ -s "$netlist" ] && [ -s "$netlist.cells" ] || fail "no netlist was written, see $out/logs/netlist.log"
grep '^netlist:' "$out/logs/netlist.log"

# CELL MODELS
# The kit ships its models under RVT names only, so renamed copies serve the
# LVT and SLVT cells. Its sequential cells are UDP tables, which Verilator
# evaluates with a race (a flop can take the value that its neighbour takes
# on the same edge), so they come from scripts/power_estimate_cells.sv. The
# tracing comments keep each cell's ports in the VCD and its inner wires out.
models=$out/cells
rm -rf "$models"
mkdir -p "$models"
for file in "${kit_files[@]}"; do
  for flavor in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's|^\t// Function$|/*verilator tracing_off*/|' -e 's|^endmodule|/*verilator tracing_on*/\nendmodule|' \
        "$file" > "$models/$(basename "$file" .v)_$flavor.v" || fail "cannot copy $file"
  done
done
for flavor in L SL; do
  sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavor/g" "$root/scripts/power_estimate_cells.sv" > "$models/power_estimate_cells_$flavor.sv"
done
while read -r cell count; do
  grep -qE "^(module|\`POWER_ESTIMATE_[A-Z_]+\() *$cell\b" "$models"/* "${macro_models[@]}" \
    || fail "no simulation model for $cell ($count instances)"
done < "$netlist.cells"

# SIMULATION BUILD
# The build is kept while the netlist, models and bench are unchanged, so
# that another window on the same database only runs the bench again.
sim=$out/sim
mkdir -p "$sim"
cat > "$sim/trace.vlt" << EOF
\`verilator_config
tracing_off -scope "power_estimate_top.*"
tracing_on -scope "power_estimate_top.bench.dut"
EOF
sources=("$sim/trace.vlt" "$models"/*.v "$models"/*.sv "${macro_models[@]}" "$netlist" "${bench_paths[@]}"
         "$root/scripts/power_estimate_top.sv")
digest=$( { sha256sum "${sources[@]}" | awk '{print $1}'; verilator --version; } | sha256sum | awk '{print $1}')
if [ -x "$sim/obj/bench" ] && [ "$(cat "$sim/inputs.sha256" 2> /dev/null)" = "$digest" ]; then
  echo "simulation: netlist and bench unchanged, build kept"
else
  rm -rf "$sim/obj" "$sim/inputs.sha256"
  build_start=$SECONDS
  if ! verilator --binary --timing --trace --trace-underscore --timescale "$timescale" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --top-module power_estimate_top --Mdir "$sim/obj" -o bench \
      --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000 --build-jobs "$threads" -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" "${sources[@]}" > "$out/logs/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/logs/build.log"
    fail "Verilator build, see $out/logs/build.log"
  fi
  echo "$digest" > "$sim/inputs.sha256"
  echo "simulation: built in $((SECONDS - build_start)) s"
fi

# WORKLOAD
vcd=$sim/activity.vcd
rm -f "$vcd" "$out/activity.vcd"
window=(+from_ns="$from_ns")
[ "$to_ns" = end ] || window+=(+to_ns="$to_ns")
run_start=$SECONDS
(cd "$root" && timeout 900 "$sim/obj/bench" +test=workload +verilator+seed+1 +verilator+rand+reset+2 \
  "${window[@]}" +dump_file="$vcd" +period_ns="$period_ns") > "$out/logs/bench.log" 2>&1
bench_status=$?
grep -E '^(FIGURE|BENCH|POWER)' "$out/logs/bench.log"
[ $bench_status -eq 0 ] || fail "the bench ended with status $bench_status (124 is the 15-minute time-out), see $out/logs/bench.log"
grep -q '^BENCH FAIL' "$out/logs/bench.log" && fail "BENCH FAIL on the netlist"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$out/logs/bench.log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS, see $out/logs/bench.log"
echo "simulation: workload ran in $((SECONDS - run_start)) s"

# WINDOW
# Verilator does not honour $dumpoff, so the dump is cut at the window's end here.
run_end=$(sed -n 's/^POWER RUN END \([0-9.]*\) ns$/\1/p' "$out/logs/bench.log")
window_start=$(sed -n 's/^POWER WINDOW START \([0-9.]*\) ns$/\1/p' "$out/logs/bench.log")
window_end=$(sed -n 's/^POWER WINDOW END \([0-9.]*\) ns$/\1/p' "$out/logs/bench.log" | head -n 1)
[ -n "$run_end" ] && [ -n "$window_start" ] && [ -n "$window_end" ] || fail "the run ended before the window opened (run end ${run_end:-unknown} ns)"
if [ "$to_ns" != end ] && ! awk -v asked="$to_ns" -v closed="$window_end" 'BEGIN { exit !(closed >= asked - 0.001) }'; then
  fail "the run ended at $run_end ns, before the window's end at $to_ns ns"
fi
[ -s "$vcd" ] || fail "no VCD was written"
grep -q '^\$timescale 1ps \$end' "$vcd" || fail "the VCD's timescale is not 1 ps"
end_ps=$(awk -v ns="$window_end" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
awk -v end="$end_ps" '
  /^#[0-9]+$/ { time = substr($0, 2) + 0; if (time > end) exit; last = time }
  { print }
  END { if (last < end) print "#" end }' "$vcd" > "$out/activity.vcd" || fail "cannot cut the VCD"
rm -f "$vcd"
echo "window: $window_start to $window_end ns of a run of $run_end ns"

# POWER
rm -f "$out/power.rpt" "$out/instances.tsv" "$out/report_power.rpt"
POWER_DB=$database POWER_OUT=$out POWER_THREADS=$threads POWER_PARASITICS=$parasitics POWER_SPEF=$spef \
  POWER_CLOCKS=$clocks POWER_VCD=$out/activity.vcd POWER_SCOPE=power_estimate_top/bench/dut \
  POWER_WINDOW="$window_start to $window_end ns" POWER_LIMITS=$limits POWER_MAX_UNANNOTATED=$max_unannotated \
  openroad -exit -no_init -threads "$threads" "$root/scripts/power_estimate.tcl" > "$out/logs/power.log" 2>&1
power_status=$?
grep -A 1000 '^database:' "$out/logs/power.log" | grep -v '^POWER REPORT DONE'
grep -E '^(Error|\[ERROR)' "$out/logs/power.log" | head -n 5
if [ $power_status -ne 0 ] || ! grep -q '^POWER REPORT DONE' "$out/logs/power.log"; then
  fail "the power report did not finish, see $out/logs/power.log"
fi
echo "POWER ESTIMATE PASS ($((SECONDS - start)) s)"
