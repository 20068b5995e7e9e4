#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
  echo "usage: prove.sh ROTATOR.v RUN pass|counterexample NAME=VALUE..." >&2
  exit 2
fi
rotator=$1
run=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
out=${OUT:-$here/../../build/formal/rotate}
mkdir -p "$out"
log=$out/$run.log
rm -f "$log"
[ -f "$rotator" ] || { echo "FAIL $run: no rotator $rotator"; exit 1; }

defines=""
for setting in "$@"; do
  defines="$defines -D$setting"
done

# MITER
# The enable is held at 1 in both copies, because it gates every register of
# both alike. Three steps from a free initial state leave the output of step 3
# a function of the inputs of step 1 only.
timeout "${TIMEOUT:-120}" yosys -l "$log" -p "
  read_verilog -DSYNTHESIS $defines $rotator $here/me_rotate_full.v $here/rotate_pair.v;
  hierarchy -check;
  proc; opt_clean;
  miter -equiv -flatten -make_outputs rotate_full_legal rotate_pruned_legal miter;
  hierarchy -top miter;
  opt -fast;
  sat -seq 3 -prove-skip 2 -prove trigger 0 -show in_shift -timeout ${SAT_TIMEOUT:-100} miter
" > /dev/null 2>&1
status=$?

# VERDICT
# Only a finished proof passes and only a model found is a counterexample. A
# timeout, a crash or an unparsed log fails either way.
if grep -q "Interrupted SAT solver: TIMEOUT" "$log" 2>/dev/null; then
  verdict=undecided
elif [ "$status" -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
  verdict=pass
elif [ "$status" -eq 0 ] && grep -q "SAT proof finished - model found: FAIL" "$log"; then
  verdict=counterexample
else
  verdict="error (yosys exit $status)"
fi

shift_value=$(awk '$1 == 1 && $2 == "\\in_shift" {print $3; exit}' "$log")
if [ "$verdict" = "$expect" ]; then
  echo "PASS $run: $verdict${shift_value:+ at shift $shift_value} ($*)"
  exit 0
fi
echo "FAIL $run: expected $expect, got $verdict ($*), see $log"
exit 1
