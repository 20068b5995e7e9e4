#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
build=$1
rtl=$2
bench=${3:-$build/obj/tb_trace}
logs=$build/logs
mkdir -p "$logs"

passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (log: $logs/$1.log)"
    grep -E '^(FAIL|  check failed)' "$logs/$1.log" 2>/dev/null | head -n 6 | sed 's/^/    /'
  fi
}

# TRACE UNIT
# Every case prints its own PASS or FAIL line; a crash leaves the closing line out.
if [ -x "$bench" ]; then
  timeout 300 "$bench" --seeds 8 >"$logs/tb_trace.log" 2>&1
  status=$?
  while read -r verdict name _; do
    name=${name%:}
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
      echo "PASS $name"
    else
      failed=$((failed + 1))
      echo "FAIL $name"
      awk -v n="case $name" '$0 == n {on = 1; next} /^case / {on = 0} on && /check failed/' "$logs/tb_trace.log" |
        head -n 6 | sed 's/^/    /'
    fi
  done < <(grep -E '^(PASS|FAIL) trace_' "$logs/tb_trace.log")
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/tb_trace.log"; then
    failed=$((failed + 1))
    echo "FAIL trace_bench (exit status $status, no closing line, see $logs/tb_trace.log)"
  fi
else
  failed=$((failed + 1))
  echo "FAIL trace_bench (no binary at $bench)"
fi

# EVENT CROSSING
# Video and SDRAM sources into the core clock at 50 MHz, 60 MHz and a slight
# drift, each over a sweep of destination phases.
run_pulse() {
  local name=$1 stretch=$2 source=$3 destination=$4
  local log=$logs/$name.log
  local vvp=$build/pulse_sync_$stretch.vvp
  if [ ! -f "$vvp" ]; then
    iverilog -g2005 -o "$vvp" -P "tb_pulse_sync.STRETCH=$stretch" "$here/tb_pulse_sync.v" \
      "$rtl/lib/me_pulse_sync.v" "$rtl/lib/me_sync.v" >"$log" 2>&1 || { echo fail; return; }
  fi
  : >"$log"
  local phase ok=pass
  for phase in 0 1700 4100 7300 9900 12600 15000 18800; do
    timeout 60 vvp -n "$vvp" +src="$source" +dst="$destination" +phase="$phase" >>"$log" 2>&1
    tail -n 3 "$log" | grep -q '^PASS tb_pulse_sync' || ok=fail
  done
  grep -q '^FAIL' "$log" && ok=fail
  echo $ok
}

rm -f "$build"/pulse_sync_*.vvp
for destination in 20000 16667 20011; do
  result "pulse_sync_video_$destination" "$(run_pulse "pulse_sync_video_$destination" 7 13468 "$destination")"
  result "pulse_sync_sdram_$destination" "$(run_pulse "pulse_sync_sdram_$destination" 12 7500 "$destination")"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
