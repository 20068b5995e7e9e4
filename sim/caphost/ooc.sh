#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/caphost/ooc
mkdir -p "$out"
cd "$out"
seed=${SEED:-1}

cells="$root/rtl/cells/fpga/me_clock_div2.v $root/rtl/cells/fpga/me_clock_gate.v $root/rtl/cells/fpga/me_sram_2p.v"

unit() {
  local top=$1 freq=$2
  shift 2
  yosys -q -l "$top.yosys.log" -p "read_verilog $* $cells; ${PREPARE:-} synth_ecp5 -top $top -json $top.json" &&
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$top.json" --freq "$freq" --seed "$seed" --report "$top.report.json" \
    -l "$top.nextpnr.log" >/dev/null 2>&1
  echo "$top exit $?" >"$top.status"
}

# CLOCK TARGETS
unit me_capture 99 "$root/rtl/capture/me_capture.v" &
unit me_host 80 "$root/rtl/host/me_host.v" &
# The FPGA view runs the register bus on clk_core with its phase enable,
# so the divided clock port is tied to clk_core and every path is timed.
PREPARE="hierarchy -top me_regbus; proc; delete -port me_regbus/clk_regbus; cd me_regbus;
         connect -set clk_regbus clk_core; cd;" unit me_regbus 67 "$root/rtl/regbus/me_regbus.v" &
wait
unit me_trace 67 "$root/rtl/trace/me_trace.v"

# SUMMARY
status=0
for top in me_capture me_host me_regbus me_trace; do
  if ! grep -q "exit 0" "$top.status" 2>/dev/null; then
    echo "FAIL $top: flow did not finish, see $out/$top.*.log"
    status=1
    continue
  fi
  fmax=$(grep -E "Max frequency for clock" "$top.nextpnr.log" | tail -n 1)
  if [ -z "$fmax" ]; then
    echo "FAIL $top: no Fmax line in $top.nextpnr.log"
    status=1
    continue
  fi
  echo "$top: $fmax"
  grep -E "Total LUT4s|Total DFFs|Total DP16KD|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$top.nextpnr.log" | head -n 4 | sed 's/^/    /'
  echo "$fmax" | grep -q "PASS" || status=1
done
exit $status
