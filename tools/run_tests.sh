#!/usr/bin/env bash
# Runs every CI check, in lanes side by side, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# Each stage writes its log and a result file. A stage that leaves no result
# (a lane killed, a crash of this script) is counted as failed below.
stage() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"build/ci/$name.result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } >"build/ci/$name.result"
  fi
}

# STAGES
# name and command; the lanes below give the order inside each lane
declare -A command=(
  [model]="make -C model check check-fail"
  [tb-build]="make -C sim/tb tb JOBS=12"
  [lint]="tools/lint.sh"
  [model-test]="make -C tests/model test"
  [model-self]="make -C tests/model selftest"
  [lint-self]="tools/lint.sh --selftest"
  [prims]="make -C sim/prims test"
  [flow-self]="tools/flow_selftest.sh"
  [pinplan]="tools/pinplan.py --check constraints/me_top.lpf"
  [caphost]="make -C sim/caphost test"
  [caphost-self]="BUILD=$PWD/build/caphost-self sim/caphost/run.sh selftest"
  [trace]="make -C sim/trace test"
  [trace-self]="make -C sim/trace selftest"
  [fieldmem]="make -C sim/fieldmem test"
  [estsdram]="make -C sim/estsdram test selftest"
  [soc]="make -C sim/soc test selftest"
  [lib]="make -C sim/lib test"
  [lib-self]="make -C sim/lib selftest"
  [window]="make -C sim/window test"
  [window-self]="make -C sim/window selftest"
  [rotate]="make -C formal/rotate -j3 test selftest"
  [core]="make -C sim/core test"
  [tb]="tools/expect_misses.sh tb make -C sim/tb test"
  [tb-self]="make -C sim/tb selftest"
  [tb-v7]="make -C sim/tb v7"
  [tb-cosim]="make -C sim/tb cosim-test"
  [tb-watchdog]="make -C sim/tb watchdog"
  [soak]="tools/expect_misses.sh soak python3 tools/soak.py run --seeds 1-48 --jobs 4 --out build/soak-ci --watchdog"
  [gate]="make -C sim/gate cells probe fourstate"
  [gate-self]="make -C sim/gate selftest"
  [synth-pack]="flow/synth.sh build/ci-synth && flow/pack.sh build/ci-synth"
  [mutants]="python3 tools/mutants.py run"
  [sw]="make -C sw && make -C sw test && make -C sw/tests -f Makefile.check test selftest"
  [host-spec]="make host-spec"
  [host-test]="tools/expect_misses.sh host make host-test && tools/run_host_tests.py --selftest"
)

# The model library and the top-level testbench are built first, because
# several lanes link or run them. host-test follows tb-self, which builds the
# ME_KNOB_CORRUPT_VECTOR model that both use.
prelude=(model tb-build)
lanes=(
  "tb tb-self host-test"
  "tb-v7 tb-cosim caphost-self"
  "soak"
  "lint lint-self model-test model-self prims flow-self pinplan caphost trace trace-self lib lib-self window window-self rotate core sw host-spec"
  "fieldmem gate gate-self estsdram soc tb-watchdog"
  "synth-pack mutants"
)

run_lane() {
  local name
  for name in $1; do
    stage "$name" bash -c "${command[$name]}"
  done
}

for name in "${prelude[@]}"; do
  run_lane "$name"
done

pids=()
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
  pids+=($!)
done
wait "${pids[@]}"

# SUMMARY
passed=0
failed=0
missed=()
order=("${prelude[@]}")
for lane in "${lanes[@]}"; do
  for name in $lane; do
    order+=("$name")
  done
done
for name in "${order[@]}"; do
  [ -n "${command[$name]:-}" ] || { echo "FAIL $name: no command"; failed=$((failed + 1)); missed+=("$name"); continue; }
  result=build/ci/$name.result
  if [ -f "$result" ]; then
    cat "$result"
    if grep -q '^PASS' "$result"; then
      passed=$((passed + 1))
      continue
    fi
  else
    echo "FAIL $name: no result"
  fi
  failed=$((failed + 1))
  missed+=("$name")
done

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
