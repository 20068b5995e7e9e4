#!/usr/bin/env bash
# Runs the release stages side by side and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
out=build/release
rm -rf "$out"
mkdir -p "$out"

stage() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" > "$out/$name.result"
  else
    echo "FAIL $name $((SECONDS - start))" > "$out/$name.result"
  fi
}

# STAGES
# The CI set and the full 1080i run share build/tb, so they run in turn.
# Every other stage has its own build folder, and the wide stage builds its
# testbench in build/tb-wide because the CI set runs the same target.
started=$SECONDS
stage ci make test && stage full make -C sim/tb full &
stage model make model &
stage accuracy make -C model accuracy &
stage seeds make seeds &
stage gate make -C sim/gate fourstate smoke coverage &
stage wide bash -c 'make seeds-wide; pnr=$?; make -C sim/tb wide BUILD=../../build/tb-wide && [ $pnr -eq 0 ]' &
wait

# SUMMARY
passed=0
failed=0
{
  echo "| Stage | Result | Wall time |"
  echo "|---|---|---|"
  for name in ci full model accuracy seeds gate wide; do
    if [ -f "$out/$name.result" ]; then
      read -r verdict _ seconds < "$out/$name.result"
    else
      verdict=FAIL
      seconds=0
    fi
    [ "$verdict" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
    printf '| %s | %s | %d min %02d s |\n' "$name" "$verdict" $((seconds / 60)) $((seconds % 60))
  done
  echo
  echo "Commit $(git rev-parse --short HEAD), total wall time $(((SECONDS - started) / 60)) min"
} | tee "$out/summary.md"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
