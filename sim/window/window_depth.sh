#!/usr/bin/env bash
set -u
rtl=$(cd "$(dirname "$0")/../../rtl" && pwd)
core="$rtl/core/*.v $rtl/cells/asic/me_sram_2p.v $rtl/cells/asic/me_mult.v $rtl/cells/fpga/me_clock_gate.v"
fieldmem="$rtl/fieldmem/*.v $rtl/cells/asic/me_sram_2p.v"
passed=0
failed=0

elaborates() {
  local top=$1 v=$2 m=$3
  shift 3
  # shellcheck disable=SC2068
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -GV="$v" -GM="$m" $@ >/dev/null 2>&1
}

while read -r name v m expect; do
  for top in me_core me_fieldmem; do
    files=$core
    [ "$top" = me_fieldmem ] && files=$fieldmem
    if elaborates "$top" "$v" "$m" $files; then result=ok; else result=error; fi
    if [ "$result" = "$expect" ]; then
      passed=$((passed + 1))
      echo "PASS ${name}_$top (V = $v, M = $m gives $result)"
    else
      failed=$((failed + 1))
      echo "FAIL ${name}_$top (V = $v, M = $m gives $result, expected $expect)"
    fi
  done
done <<'LIST'
ordering_window_depth_m32 7 32 ok
ordering_window_depth_m34 8 34 ok
ordering_window_depth_short 7 31 error
LIST

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
