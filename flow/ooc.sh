#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
  echo "usage: flow/ooc.sh top MHz file.v... (CLOCKS='clk_a=MHz ...' PARAMS='V=8 ...' SEED=n OUT=folder)" >&2
  exit 2
fi
top=$1
frequency=$2
shift 2
files="$*"
out=${OUT:-build/ooc/$top}
rm -rf "$out"
mkdir -p "$out"

# PORTS
# chparam gives the unit a derived name, so it is renamed back for the harness.
# The harness then sets the same parameters on its instance of the unit.
parameters=""
harness_parameters=""
for setting in ${PARAMS:-}; do
  parameters="$parameters -set ${setting%%=*} ${setting#*=}"
  harness_parameters="$harness_parameters --param $setting"
done

yosys -q -l "$out/ports.log" -p "
  read_verilog -noblackbox -DSYNTHESIS $files;
  ${parameters:+chparam$parameters $top;}
  hierarchy -top $top;
  rename -top $top;
  proc; write_json $out/ports.json
" > /dev/null || { echo "FAIL: $top does not elaborate, see $out/ports.log"; exit 1; }

clock_options=""
for setting in ${CLOCKS:-}; do
  clock_options="$clock_options --clock $setting"
done
clocks=$(python3 tools/ooc_harness.py "$out/ports.json" "$top" "$frequency" $clock_options $harness_parameters \
         --verilog "$out/ooc_top.v" --lpf "$out/ooc_top.lpf") || exit 1

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "
  read_verilog -noblackbox -DSYNTHESIS $files $out/ooc_top.v;
  synth_ecp5 -top ooc_top -nowidelut -json $out/ooc_top.json;
  select -assert-none t:me_*;
  tee -o $out/synth_stat.txt stat
" > /dev/null || { echo "FAIL: synthesis of $top, see $out/synth.log"; exit 1; }

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/ooc_top.json" --lpf "$out/ooc_top.lpf" \
  --placer static --seed "${SEED:-1}" --threads 1 \
  --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1
pnr_status=$?

report_options=""
for clock in $clocks; do
  report_options="$report_options --clock $clock"
done
if [ -f "$out/report.json" ]; then
  python3 tools/pnr_report.py --log "$out/pnr.log" --report "$out/report.json" $report_options | tee "$out/summary.txt"
  report_status=${PIPESTATUS[0]}
else
  grep -E '^ERROR' "$out/pnr.log"
  report_status=1
fi
[ "$pnr_status" -eq 0 ] && [ "$report_status" -eq 0 ]
