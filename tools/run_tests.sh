#!/usr/bin/env bash
# Runs every CI check in turn and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

stage() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# STAGES
stage lint        tools/lint.sh
stage model       make -C model check check-fail
stage model-test  make -C tests/model test
stage model-self  make -C tests/model selftest
stage lint-self   tools/lint.sh --selftest
stage prims       make -C sim/prims test
stage flow-self   tools/flow_selftest.sh
stage pinplan     tools/pinplan.py --check constraints/me_top.lpf
stage caphost     make -C sim/caphost test
stage trace       make -C sim/trace test
stage trace-self  make -C sim/trace selftest
stage fieldmem    make -C sim/fieldmem test
stage lib         make -C sim/lib test
stage lib-self    make -C sim/lib selftest
stage window      make -C sim/window test
stage window-self make -C sim/window selftest
stage rotate      make -C formal/rotate -j3 test selftest
stage core        make -C sim/core test
stage tb          tools/expect_misses.sh tb make -C sim/tb test
stage tb-self     make -C sim/tb selftest
stage tb-v7       make -C sim/tb v7
stage gate        make -C sim/gate cells probe fourstate
stage gate-self   make -C sim/gate selftest
stage synth-pack  bash -c 'flow/synth.sh build/ci-synth && flow/pack.sh build/ci-synth'
stage mutants     python3 tools/mutants.py run

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
