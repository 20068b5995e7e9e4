#!/usr/bin/env bash
# Usage: tools/host_full.sh MECTL_COSIM OUT
set -u
cd "$(dirname "$0")/.."
program=$1
out=$2
case=host_full1080i

start=$SECONDS
python3 tools/run_host_tests.py --program default="$program" --out "$out" --jobs 1 "$case"
status=$?
wall=$((SECONDS - start))

# SUMMARY
# The link counts come from the co-simulation transport, so a run without
# them fails whatever the runner said.
output=$out/$case/output.txt
grep -E '^(check|cosim) ' "$output" 2>/dev/null
link=$(grep -E '^cosim link: [0-9]+ bytes to the device, [0-9]+ bytes from the device, [0-9.]+ s simulated$' "$output" 2>/dev/null | tail -n 1)
verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL
if [ -z "$link" ]; then
  echo "host-full FAIL: wall $wall s, no link counts in $output"
  exit 1
fi
echo "$link" | awk -v verdict="$verdict" -v wall="$wall" '{
  to = $3; from = $8; simulated = $13
  printf "host-full %s: wall %d min %02d s, simulated %.3f ms, %d bytes to the device and %d from it, %.1f ms at the pins (60 MB/s in, 20 MB/s out)\n",
         verdict, wall / 60, wall % 60, simulated * 1000, to, from, (to / 60e6 + from / 20e6) * 1000
}'
[ "$verdict" = PASS ]
