#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$1
rtl=$2
faults=$3
mkdir -p "$out"

if [ ! -s "$faults" ]; then
  echo "FAIL no fault list at $faults"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each row plants one fault in a copy of the RTL, or corrupts one expected
# word in the bench, and names the case that must fail on it.
build_fault() {
  local line=$1 here=$2 rtl=$3 out=$4
  local name=${line%% ~ *}
  local rest=${line#* ~ }
  local target=${rest%% ~ *}
  rest=${rest#* ~ }
  local edit=${rest#* ~ }
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  case $target in
    trace)
      sed -e "$edit" "$rtl/trace/me_trace.v" >"$dir/me_trace.v"
      if cmp -s "$rtl/trace/me_trace.v" "$dir/me_trace.v"; then
        echo "the edit changed nothing" >"$dir/build.log"
        return
      fi
      make --no-print-directory -C "$here" BUILD="$dir" TRACE_RTL="$dir/me_trace.v" JOBS=2 CXXOPT=-O0 \
        "$dir/obj/tb_trace" >"$dir/build.log" 2>&1 || rm -f "$dir/obj/tb_trace"
      ;;
    pulse)
      sed -e "$edit" "$rtl/lib/me_pulse_sync.v" >"$dir/me_pulse_sync.v"
      if cmp -s "$rtl/lib/me_pulse_sync.v" "$dir/me_pulse_sync.v"; then
        echo "the edit changed nothing" >"$dir/build.log"
        return
      fi
      iverilog -g2005 -o "$dir/pulse_sync.vvp" -P tb_pulse_sync.STRETCH=7 "$here/tb_pulse_sync.v" \
        "$dir/me_pulse_sync.v" "$rtl/lib/me_sync.v" >"$dir/build.log" 2>&1 || rm -f "$dir/pulse_sync.vvp"
      ;;
  esac
}
export -f build_fault

# BUILDS
# The bench with the unchanged RTL serves the rows that corrupt an expectation.
make --no-print-directory -C "$here" BUILD="$out/clean" "$out/clean/obj/tb_trace" >"$out/clean.log" 2>&1 ||
  rm -f "$out/clean/obj/tb_trace"
grep -v '^\s*$' "$faults" | xargs -d '\n' -P 4 -I{} bash -c 'build_fault "$0" "$1" "$2" "$3"' {} "$here" "$rtl" "$out"

# RUNS
passed=0
failed=0
while IFS= read -r line; do
  [ -z "$line" ] && continue
  name=${line%% ~ *}
  rest=${line#* ~ }
  target=${rest%% ~ *}
  rest=${rest#* ~ }
  check=${rest%% ~ *}
  edit=${rest#* ~ }
  dir=$out/$name
  log=$dir/run.log
  caught=no
  case $target in
    trace)
      if [ -x "$dir/obj/tb_trace" ]; then
        timeout 120 "$dir/obj/tb_trace" --seeds 2 "$check" >"$log" 2>&1
        grep -q "^FAIL $check:" "$log" && caught=yes
      fi
      ;;
    pulse)
      if [ -f "$dir/pulse_sync.vvp" ]; then
        : >"$log"
        for phase in 0 7300; do
          timeout 60 vvp -n "$dir/pulse_sync.vvp" +src=13468 +dst=20000 +phase=$phase >>"$log" 2>&1
        done
        grep -q "^FAIL" "$log" && caught=yes
      fi
      ;;
    bench)
      if [ -x "$out/clean/obj/tb_trace" ]; then
        # shellcheck disable=SC2086
        timeout 120 "$out/clean/obj/tb_trace" $edit "$check" >"$log" 2>&1
        grep -q "^FAIL $check:" "$log" && caught=yes
      fi
      ;;
  esac
  if [ $caught = yes ]; then
    passed=$((passed + 1))
    echo "PASS $name caught by $check"
  else
    failed=$((failed + 1))
    echo "FAIL $name not caught by $check, see $dir"
  fi
done <"$faults"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
