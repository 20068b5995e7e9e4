#!/usr/bin/env bash
# Runs the release stages side by side and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=${RELEASE_BUILD:-build/release}
names="ci full full-cut gate-coverage watchdog-full accuracy model seeds gate-fourstate gate-smoke host-full"

# TOOLS
# A missing Debian package is installed as .ci/run does. The EDA tools come
# with the machine image and are only checked.
updated=0
missing=0
need() {
  local tool=$1 package=${2:-}
  command -v "$tool" > /dev/null && return
  if [ -n "$package" ] && command -v apt-get > /dev/null; then
    if [ "$updated" -eq 0 ]; then
      DEBIAN_FRONTEND=noninteractive apt-get update -qq
      updated=1
    fi
    echo "installing $package for $tool"
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "$package" > /dev/null
  fi
  command -v "$tool" > /dev/null && return
  echo "missing tool: $tool${package:+ (Debian package $package)}"
  missing=$((missing + 1))
}

# --summary skips the tools and the stages and rewrites the table from the
# logs of the last run.
if [ "${1:-}" != --summary ]; then
  need make make
  need g++ g++
  need cc gcc
  need python3 python3
  need git git
  need timeout coreutils
  need realpath coreutils
  need sha256sum coreutils
  need xargs findutils
  need rumur rumur
  need rsvg-convert librsvg2-bin
  need convert imagemagick
  for tool in yosys nextpnr-ecp5 ecppack verilator verilator_coverage iverilog vvp; do
    need "$tool"
  done
  if [ "$missing" -gt 0 ]; then
    echo "$missing tools missing, no stage run"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# FIGURES
# Each stage passes only when its command succeeds and its figure is found
# in the log, so a stage that stops early cannot pass on its exit code.
product_v=$(sed -nE 's/^ *parameter V *= *([0-9]+).*/\1/p' rtl/top/me_top.v)

figure_ci() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

figure_full() {
  awk -v product="$product_v" '
    function hex(text,  value, i) {
      for (i = 1; i <= length(text); i++) value = value * 16 + index("0123456789ABCDEF", substr(text, i, 1)) - 1
      return value
    }
    /^scenario tb_full[a-z0-9_]* at t=/ {name = $2; order = order " " name}
    name != "" && /[0-9]+ received, [0-9]+ equal/ {
      match($0, /[0-9]+ received, [0-9]+ equal/); packets[name] = substr($0, RSTART, RLENGTH)}
    name != "" && /^  BLOCK_CYCLES = 0x[0-9A-F]+$/ {cycles[name] = substr($3, length($3) - 3)}
    name != "" && /minimum margin [0-9.]+ us over [0-9]+ fields/ {
      match($0, /minimum margin [0-9.]+ us over [0-9]+ fields/); margin[name] = substr($0, RSTART, RLENGTH)}
    name != "" && /^  note: model search range V = [0-9]+ from the RTL build$/ {depth[name] = $7}
    /^PASS tb_full[a-z0-9_]*$/ {passed[$2] = 1}
    END {
      count = split(order, names, " ")
      if (count == 0) exit 1
      for (i = 1; i <= count; i++) {
        n = names[i]
        if (!passed[n] || depth[n] != product || packets[n] == "" || cycles[n] == "" || margin[n] == "") exit 1
        if (hex(cycles[n]) > 44) exit 1
      }
      for (i = 1; i <= count; i++) {
        n = names[i]
        printf "%s%s: %s packets, %d cycles per block, %s", (i > 1) ? "; " : "", n, packets[n],
               hex(cycles[n]), margin[n]
      }
      printf " (V = %s)\n", product
    }' "$1"
}

# The cut run may be a listed miss on its cut checks alone, so its figure
# takes every received packet equal and either a pass or the listed miss.
figure_full-cut() {
  awk -v product="$product_v" '
    /^scenario tb_full[a-z0-9_]* at t=/ {name = $2}
    name != "" && /[0-9]+ received, [0-9]+ equal/ {
      match($0, /[0-9]+ received, [0-9]+ equal/); packets = substr($0, RSTART, RLENGTH)
      split(packets, part, " "); same = (part[1] == part[3])}
    name != "" && /minimum margin [0-9.]+ us over [0-9]+ fields/ {
      match($0, /minimum margin [0-9.]+ us over [0-9]+ fields/); margin = substr($0, RSTART, RLENGTH)}
    name != "" && /^  note: model search range V = [0-9]+ from the RTL build$/ {depth = $7}
    /^PASS tb_full[a-z0-9_]*$/ {outcome = "passed"}
    /^listed miss: tb_full[a-z0-9_]*:/ {outcome = "listed miss"}
    /^unexpected failure: / {outcome = ""}
    END {
      if (name == "" || !same || depth != product || margin == "" || outcome == "") exit 1
      printf "%s: %s packets, %s, %s (V = %s)\n", name, packets, margin, outcome, product
    }' "$1"
}

figure_watchdog-full() {
  awk '
    /given up at block row [0-9]+/ {
      match($0, /source field [0-9]+: [^;]*given up at block row [0-9]+/)
      text = substr($0, RSTART, RLENGTH); split(text, part, " ")
      field = part[3]; sub(":", "", field); row = part[length(part)]
    }
    /^  note: source field [0-9]+: verdict last byte at / {
      name = $4; sub(":", "", name); margin[name] = $(NF - 1)
    }
    /^  note: source field [0-9]+: every block row VALID with two references$/ {full = $4; sub(":", "", full)}
    /^  WATCHDOG_COUNT = 0x[0-9A-F]+$/ {count = $3}
    /^PASS watchdog_full1080i$/ {passed = 1}
    END {
      if (!passed || field == "" || !(field in margin) || full == "" || count == "") exit 1
      printf "source field %s given up at block row %s, its verdict %s us before field n+2, full vectors on field %s, WATCHDOG_COUNT %s\n",
             field, row, margin[field], full, count
    }' "$1"
}

figure_gate-coverage() {
  grep -E '^line coverage of rtl/: ' "$1" | tail -n 1 | sed 's/^line coverage of rtl\/: //'
}

figure_accuracy() {
  awk -F'|' '
    /^[a-z_]+ at V = [0-9]+$/ {name = $0; sub(/ at V = .*/, "", name); depth = $0; sub(/.* = /, "", depth); next}
    name != "" && $2 ~ /^ *all *$/ {
      both = $(NF - 1); gsub(/ /, "", both)
      if (depth in line) line[depth] = line[depth] ", " name " " both
      else {line[depth] = name " " both; order = order " " depth}
      name = ""
    }
    END {
      count = split(order, depths, " ")
      if (count == 0) exit 1
      printf "blocks within 0.5 pixel and 0.5 line (%%)"
      for (i = 1; i <= count; i++) printf "%s V = %s: %s", (i > 1) ? ";" : "", depths[i], line[depths[i]]
      printf "\n"
    }' "$1"
}

figure_model() {
  local passed failed
  passed=$(grep -cE '^PASS [a-z0-9-]+: ' "$1")
  failed=$(grep -cE '^FAIL [a-z0-9-]+: ' "$1")
  [ "$passed" -gt 0 ] && echo "$passed of $((passed + failed)) runs as expected"
}

figure_seeds() {
  awk '/^SEED [0-9]+: / {seed = $2; sub(":", "", seed); verdict[seed] = $3; order = order " " seed}
       /^  +clk_sdram +[0-9.]+ MHz +Fmax/ && seed != "" && !(seed in fmax) {fmax[seed] = $5}
       /^  +clk_video +[0-9.]+ MHz +Fmax/ && seed != "" && !(seed in video) {video[seed] = $5}
       /^[0-9]+ passed, [0-9]+ failed$/ {total = $0}
       END {
         if (total == "" || order == "") exit 1
         count = split(order, seeds, " ")
         printf "clk_sdram"
         for (i = 1; i <= count; i++)
           printf "%s seed %s %s MHz %s", (i > 1) ? "," : "", seeds[i],
                  (seeds[i] in fmax) ? fmax[seeds[i]] : "no", verdict[seeds[i]]
         printf "; clk_video"
         for (i = 1; i <= count; i++)
           printf "%s seed %s %s MHz", (i > 1) ? "," : "", seeds[i], (seeds[i] in video) ? video[seeds[i]] : "no"
         printf "; %s\n", total
       }' "$1"
}

figure_gate-fourstate() {
  local watched known
  watched=$(grep -E '^[0-9]+ signals watched, [0-9]+ unknown in the window' "$1" | tail -n 1 | cut -d, -f1-2)
  known=$(grep -cE '^known .* from the core reset release' "$1")
  [ -n "$watched" ] && [ "$known" -gt 0 ] && echo "$watched, $known signals known from the core reset release"
}

figure_gate-smoke() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# A listed miss still gives its wall time and link figures.
figure_host-full() {
  if grep -q -E '^host-full PASS: ' "$1"; then
    grep -E '^host-full PASS: ' "$1" | tail -n 1 | sed 's/^host-full PASS: //'
  elif grep -q -E '^listed miss: host_full1080i:' "$1" && ! grep -q -E '^unexpected failure: ' "$1"; then
    grep -E '^host-full FAIL: ' "$1" | tail -n 1 | sed 's/^host-full FAIL: //; s/$/, listed miss/' | grep .
  else
    return 1
  fi
}

# STAGES
stage() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$out/$name.result"
}

started=$SECONDS
if [ "${1:-}" != --summary ]; then
  rm -rf "$out" build/release-gate build/release-accuracy build/release-host
  mkdir -p "$out"

  # The coverage stage rewrites runs/coverage.md, so the state of the
  # checkout is taken before any stage starts.
  state="a clean checkout"
  [ -n "$(git status --porcelain 2>/dev/null)" ] && state="a working tree with uncommitted changes, so not a release run"
  echo "Commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown) on $state." > "$out/source.txt"
  gate="BUILD=$root/build/release-gate"

  # The CI set and the full run share build/tb, so they run in turn, and
  # coverage follows them to keep the machine within its 15 cores. The gate
  # stages have their own build folder because make test also runs the
  # four-state check, and accuracy has its own because make test builds the
  # model library. The full-size host run builds its testbench and model in
  # build/release-host and follows the short gate stages, the lane that ends
  # first, so that the seeds stay the longest.
  { stage ci make test
    stage full make -C sim/tb full
    stage full-cut tools/expect_misses.sh full make -C sim/tb full-cut
    stage gate-coverage make -C sim/gate coverage "$gate"
    stage watchdog-full make -C sim/tb watchdog-full; } &
  { stage accuracy make -C model accuracy BUILD="$root/build/release-accuracy" SEQ="$root/build/release-accuracy/seq"
    stage model make model; } &
  stage seeds make seeds &
  { stage gate-fourstate make -C sim/gate fourstate "$gate"
    stage gate-smoke make -C sim/gate smoke "$gate"
    stage host-full tools/expect_misses.sh host-full make host-full HOST_FULL_BUILD="$root/build/release-host"; } &
  wait
fi

# SUMMARY
[ -d "$out" ] || { echo "no release run in $out"; echo "0 passed, 1 failed"; exit 1; }
# The table is written in this shell, not in a pipeline, so that the
# counts below are the ones of the table.
passed=0
failed=0
summary=$out/summary.md
{
  echo "| Stage | Result | Wall time | Figure |"
  echo "|---|---|---|---|"
} > "$summary"
for name in $names; do
  status=1
  seconds=0
  figure=
  [ -f "$out/$name.result" ] && read -r status seconds < "$out/$name.result"
  [ -f "$out/$name.log" ] && figure=$("figure_$name" "$out/$name.log")
  if [ "$status" -eq 0 ] && [ -n "$figure" ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    [ -f "$out/$name.log" ] || figure="no log"
    [ "$status" -ne 0 ] && figure="exit $status${figure:+, $figure}"
    [ -z "$figure" ] && figure="no figure in $out/$name.log"
  fi
  printf '| %s | %s | %d min %02d s | %s |\n' "$name" "$verdict" $((seconds / 60)) $((seconds % 60)) "$figure" >> "$summary"
done
{
  echo
  cat "$out/source.txt" 2>/dev/null || echo "Commit and state of the checkout not recorded."
  [ "${1:-}" != --summary ] && echo "Total wall time $(((SECONDS - started) / 60)) min $(((SECONDS - started) % 60)) s."
} >> "$summary"
cat "$summary"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
