#!/usr/bin/env bash
set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=$1
rtl=$2
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# BUILD
rm -rf "$out/obj" "$out/data"
mkdir -p "$out/obj" "$out/data"
verilator --cc --exe --build -j 3 --coverage-line -Wno-fatal -Wno-lint -Wno-style --top-module me_trace \
  "$rtl/trace/me_trace.v" "$rtl/cells/asic/me_clock_gate.v" "$rtl/cells/asic/me_sram_2p.v" \
  -CFLAGS "-std=c++17 -O2" --Mdir "$out/obj" -o tb_trace "$here/tb_trace.cpp" >"$out/build.log" 2>&1 ||
  fail "the coverage bench does not build, see $out/build.log"

# RUN AND MERGE
"$out/obj/tb_trace" --seeds 8 --coverage "$out/data" >"$out/run.log" 2>&1
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" || fail "no closing line in $out/run.log"
ls "$out"/data/*.dat >/dev/null 2>&1 || fail "no coverage data written"
verilator_coverage --write "$out/merged.dat" "$out"/data/*.dat >"$out/merge.log" 2>&1 &&
  verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >>"$out/merge.log" 2>&1 ||
  fail "coverage merge failed, see $out/merge.log"

# TABLE
# Lines of me_trace.v with at least one hit, and the ones with none.
awk -F'[:,]' -v file="$(cd "$rtl/trace" && pwd)/me_trace.v" '
  /^SF:/ { on = ($2 == file) }
  on && /^DA:/ { count[$2] = (count[$2] > $3) ? count[$2] : $3 }
  END {
    for (line in count) { found++; if (count[line] > 0) hit++; else missed = missed " " line }
    if (!found) { print "FAIL no line of me_trace.v in the data"; exit 1 }
    printf "me_trace.v line coverage: %d of %d lines, %.1f%%\n", hit, found, 100 * hit / found
    print "lines never hit:" missed
  }' "$out/merged.info" | tee "$out/coverage.txt"
