#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/walk_owner}   # work folder
mkdir -p "$out"
cd "$out"

# ENGINE COPIES
# The mutant inverts the condition, the control loads in the write step instead, which must fail.
load='    if ((step == STEP_IDLE) \&\& walk_start) begin$'
make_copy() {
  sed -e "s/^module hsb_line_engine\$/module hsb_line_engine_mutant/" -e "s/^$load/$1/" \
    "$root/rtl/hsb_line_engine.sv" > "$2"
  if [ "$(diff "$root/rtl/hsb_line_engine.sv" "$2" | grep -c '^>')" != 2 ]; then
    echo "walk_owner: the load condition was not found once in rtl/hsb_line_engine.sv"
    exit 1
  fi
}
make_copy '    if (!((step == STEP_IDLE) \&\& walk_start)) begin' mutant.sv
make_copy '    if (step == STEP_WALK_WRITE) begin' control.sv

# MITER AS AN AIGER FILE
# Every flop starts at zero and the engine's own assertions are dropped. Undefined bits are tied
# to zero in both copies alike.
for copy in mutant control; do
  cat > $copy.ys <<SCRIPT
read_slang $root/rtl/hsb_pkg.sv $root/rtl/hsb_sync.sv $root/rtl/hsb_sched_port.sv $root/rtl/hsb_line_engine.sv $copy.sv $root/tests/walk_owner/walk_owner_miter.sv --top walk_owner_miter
prep -top walk_owner_miter
chformal -remove t:\$check a:src=*walk_owner_miter.sv* %d
chformal -lower
flatten
memory_map
opt -fast
miter -assert -flatten walk_owner_miter
techmap
opt -fast
dfflegalize -cell \$_DFF_P_ 01
setundef -zero
zinit -all
aigmap
opt_clean
write_aiger -zinit $copy.aig
SCRIPT
  if ! yosys -q -l $copy.yosys.log $copy.ys > /dev/null 2>&1; then
    echo "walk_owner: FAIL, yosys stopped on the $copy copy (see $out/$copy.yosys.log)"
    exit 1
  fi

  # Signal correspondence merges the flops that agree in both copies, and PDR proves what is left.
  timeout 600 yosys-abc -c "read_aiger $copy.aig; strash; &get; &scorr; &put; print_stats; pdr -v" > $copy.abc.log 2>&1 || true
done

if ! grep -q "Property proved" mutant.abc.log; then
  echo "walk_owner: FAIL, the mutant was not proved equivalent (see $out/mutant.abc.log)"
  exit 1
fi
if ! grep -q "was asserted in frame" control.abc.log; then
  echo "walk_owner: FAIL, the control change was not refuted (see $out/control.abc.log)"
  exit 1
fi
grep -E "^Invariant|^Verification of invariant|Property proved" mutant.abc.log
grep "was asserted in frame" control.abc.log
echo "walk_owner: PASS"
