#!/usr/bin/env bash
set -u
build=$1
table=$2
cases=$3
rtl=$(cd "$(dirname "$0")/../../rtl" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0

while IFS='|' read -r knob name; do
  knob=$(echo $knob)
  name=$(echo $name)
  [ -z "$knob" ] && continue
  line=$(awk -v n="$name" '$1 == n' "$cases")
  if [ -z "$line" ]; then
    echo "FAIL $knob: no case $name in $cases"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -rq "$knob" "$rtl"; then
    echo "FAIL $knob: the RTL has no such knob"
    failed=$((failed + 1))
    continue
  fi
  read -r _ depth options <<<"$line"
  v=$([ "$depth" = 34 ] && echo 8 || echo 7)
  model=$build/$knob/m$depth
  if [ ! -x "$model/tb_window" ]; then
    mkdir -p "$model"
    verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_window_top \
      -GV=$v -GM=$depth +define+$knob -y "$rtl/fieldmem" -y "$rtl/lib" -y "$rtl/cells/asic" \
      -CFLAGS "-std=c++17 -O2 -DWINDOW_V=$v -DWINDOW_M=$depth -I$here" --Mdir "$model" -o tb_window \
      "$here/tb_window_top.v" "$here/tb_window.cpp" "$here/sdram_model.cpp" >"$model/build.log" 2>&1 || {
      echo "FAIL $knob: build failed, see $model/build.log"
      failed=$((failed + 1))
      continue
    }
  fi
  log=$build/$knob/$name.log
  eval "\"$model/tb_window\" $options" >"$log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -q '^RESULT FAIL$' "$log"; then
    passed=$((passed + 1))
    echo "PASS $knob fails $name: $(grep -E '^FAIL ' "$log" | cut -c6-25 | sed 's/ *$//' | paste -sd ',' -)"
  else
    failed=$((failed + 1))
    echo "FAIL $knob: $name still passes (exit status $status), see $log"
  fi
done <"$table"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
