#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
seed=$1
out=${2:-build/pnr}
run=$out/seed$seed
rm -rf "$run"
mkdir -p "$run"

# The post-route script lists every routed clock crossing for the report.
# A run that has not routed in PNR_TIMEOUT seconds is stopped and fails, so
# a seed whose router does not converge cannot hold the seeds stage. Seed 4
# of the release 1.3 netlist needs about 4,900 s on a quiet machine, most of
# it in the router's tail of overused line window wires, so the bound is 7200.
CROSSING_PATHS=$run/crossings.json CROSSING_NETLIST=$out/me_top.json \
timeout "${PNR_TIMEOUT:-7200}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/me_top.json" --lpf constraints/me_top.lpf \
  --placer "${PLACER:-static}" --seed "$seed" --threads 1 \
  --post-route tools/crossing_paths.py \
  --report "$run/report.json" --placed-svg "$run/placed.svg" \
  --textcfg "$run/me_top.config" --write "$run/routed.json" --log "$run/pnr.log" > /dev/null 2>&1
pnr_status=$?

# Summarize even a failed run when nextpnr got as far as its report.
report_status=1
if [ -f "$run/report.json" ]; then
  python3 tools/pnr_report.py --log "$run/pnr.log" --report "$run/report.json" \
    --crossings "$run/crossings.json" --crossing-list flow/crossings.tsv > "$run/summary.txt"
  report_status=$?
else
  grep -E '^ERROR' "$run/pnr.log" > "$run/summary.txt"
  [ "$pnr_status" -eq 124 ] && echo "nextpnr stopped after ${PNR_TIMEOUT:-7200} s: $(grep -E '^Info: +[0-9]+ \|' "$run/pnr.log" | tail -n 1)" >> "$run/summary.txt"
  [ -f "$run/crossings.json" ] && grep -o '"error": "[^"]*"' "$run/crossings.json" >> "$run/summary.txt"
fi
if [ -f "$run/routed.json" ]; then
  python3 tools/placement_png.py "$run/routed.json" "$run/units.png" > "$run/units_legend.txt"
fi
if [ -f "$run/placed.svg" ]; then
  rsvg-convert -w 1600 -o "$run/placed_full.png" "$run/placed.svg"
  convert "$run/placed_full.png" -colors 16 "$run/placed.png"
  rm -f "$run/placed_full.png"
fi

if [ "$pnr_status" -ne 0 ] || [ "$report_status" -ne 0 ]; then
  echo "seed $seed failed: nextpnr exit $pnr_status, report exit $report_status"
  exit 1
fi

ecppack --compress "$run/me_top.config" "$run/me_top.bit"
