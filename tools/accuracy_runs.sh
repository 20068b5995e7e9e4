#!/usr/bin/env bash
# Runs the full-size accuracy cases and the scene-cut bars, one PASS or FAIL line per check.
# usage: tools/accuracy_runs.sh BUILD SEQ
set -u
cd "$(dirname "$0")/.."
build=$1
seq=$2
cases=tests/cases
passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# Expected cuts are the cut and scene lines of the parameter file
cuts_of() {
  local list
  list=$(awk '$1 == "cut" || $1 == "scene" {print $2}' "$cases/seq_$1.txt" | sort -n | paste -sd, -)
  echo "${list:-none}"
}

render() {
  "$build/seqgen" "$cases/seq_$1.txt" "$seq/$1.seq" "$seq/$1.truth"
}

# RUN ONE CASE
# report name, sequence, depth, then accuracy options
run() {
  local report=$1 name=$2 depth=$3
  shift 3
  local table=$build/accuracy_${report}_v$depth.md log=$build/accuracy_${report}_v$depth.log
  echo "$report at V = $depth" > "$table"
  "$build/accuracy" --search-lines "$depth" "$@" "$seq/$name.seq" "$seq/$name.truth" >> "$table" 2> "$log"
  local status=$?
  cat "$log" >> "$table"
  return $status
}

# RELEASE 1.1 CASES AT BOTH DEPTHS
for name in pan vertical vertical_noise zoom_cut vertical_fast vertical_fast_noise; do
  render "$name" || { result "render_$name" 1; continue; }
  groups=()
  case $name in vertical*) groups=(--by-vy) ;; esac
  recovery=()
  [ "$name" = zoom_cut ] && recovery=(--recovery "$(cuts_of zoom_cut)")
  run "$name" "$name" 8 "${groups[@]}" --cuts "$(cuts_of "$name")" "${recovery[@]}"
  result "cuts_$name" $?
  run "$name" "$name" 7 "${groups[@]}"
  result "accuracy_${name}_v7" $?
done

# SCENE-CUT CASES AT V = 8
for name in zoom cut_parity cut_double cut_calm_busy cut_noise flash flash_strong fade_up fade_black; do
  render "$name" || { result "render_$name" 1; continue; }
  run "$name" "$name" 8 --cuts "$(cuts_of "$name")"
  result "cuts_$name" $?
done

# THE BARS FAIL ON A BAD INPUT
# With the enable clear the zoom-and-cut sequence misses its cut and the
# recovery of field n+1; with RATIO = 16 the zoom alone is flagged.
run zoom_cut_disabled zoom_cut 8 --cut-ctrl 0x040D3000 --cuts 5 --recovery 5
status=$?
grep -q "fields flagged as cuts: none, expected: 5" "$build/accuracy_zoom_cut_disabled_v8.log" &&
  grep -q "field n+1 after the cut at 5" "$build/accuracy_zoom_cut_disabled_v8.log"
found=$?
result bars_fail_enable_clear $(( status != 0 && found == 0 ? 0 : 1 ))

run zoom_ratio_one zoom 8 --cut-ctrl 0x040D1001 --cuts none
status=$?
grep -q "fields flagged as cuts: [0-9]" "$build/accuracy_zoom_ratio_one_v8.log"
found=$?
result bars_fail_ratio_one $(( status != 0 && found == 0 ? 0 : 1 ))

# NO RUN OF FLAGS
# At RATIO = 16 a zoom field is flagged when it costs more than the unflagged
# field before it, but the field after a flag stays below its base, so no two
# consecutive fields may be flagged.
no_run() {
  local flagged
  flagged=$(sed -n 's/^accuracy: fields flagged as cuts: \([0-9 ]*\), expected.*/\1/p' "$1")
  [ -n "$flagged" ] && echo "$flagged" | awk '{for (i = 2; i <= NF; ++i) if ($i == $(i - 1) + 1) exit 1}'
}
no_run "$build/accuracy_zoom_ratio_one_v8.log"
result zoom_ratio_one_no_run $?

cat "$build"/accuracy_*_v8.md "$build"/accuracy_*_v7.md
echo "$passed passed, $failed failed"
