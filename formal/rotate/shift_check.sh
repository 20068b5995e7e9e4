#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: shift_check.sh RUN M DEFINE|none pass|EXPECTED" >&2
  exit 2
fi
run=$1
depth=$2
define=$3
expect=$4

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
out=${OUT:-$here/../../build/formal/rotate}
mkdir -p "$out"
log=$out/$run.log
rm -f "$log" "$out/$run.vvp"

defines=""
[ "$define" = none ] || defines="-D$define"
iverilog -g2005 $defines -Ptb_shift_check.M="$depth" -o "$out/$run.vvp" -s tb_shift_check \
  "$here/tb_shift_check.v" "$rtl/core/me_window.v" "$rtl/core/me_rotate.v" \
  "$rtl/cells/asic/me_sram_2p.v" "$rtl/cells/fpga/me_clock_gate.v" > "$log" 2>&1 \
  || { echo "FAIL $run: the bench does not build, see $log"; exit 1; }
timeout 120 vvp -n "$out/$run.vvp" >> "$log" 2>&1
status=$?

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "^PASS tb_shift_check" "$log" && ! grep -q "FATAL" "$log"; then
    echo "PASS $run: every legal index accepted at M = $depth"
    exit 0
  fi
elif [ "$status" -ne 0 ] && grep -q "FATAL.*$expect" "$log"; then
  echo "PASS $run: $(grep -m1 -o "me_window: .*" "$log")"
  exit 0
fi
echo "FAIL $run: expected $expect, vvp exit $status, see $log"
exit 1
