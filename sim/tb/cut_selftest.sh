#!/usr/bin/env bash
# Runs each scene-cut check on a corrupted verdict word or a wrong expectation
# and passes when every run fails with the message of that check.
# usage: cut_selftest.sh TB CASES LOGS JOBS
set -u
tb=$1
cases=$2
logs=$3
jobs=$4
mkdir -p "$logs"

# name | scenario | sed on the scenario or - | testbench options | messages, separated by ;;
checks=(
  "cut_flag_cleared|tb_cut_parity0|-|--corrupt-verdict 8 1 30|source field 8 verdict .*: CUT clear where the rule gives set;;expect_cut 8: cut word .*, expected DECIDED and CUT;;source field 9 verdict .*: previous word .* where source field 8 sent the cut word"
  "cut_decided_cleared|tb_cut_parity0|-|--corrupt-verdict 8 1 31|source field 8 verdict .*: DECIDED clear with FIGURE set;;source field 8 verdict .*: CUT without DECIDED"
  "cut_figure_cleared|tb_cut_parity0|-|--corrupt-verdict 8 1 29|source field 8 verdict .*: FIGURE clear with VALID set and NOREF clear"
  "cut_bit28|tb_cut_parity0|-|--corrupt-verdict 8 1 28|source field 8 verdict .*: cut word bit 28 set"
  "cut_settings|tb_cut_parity0|-|--corrupt-verdict 8 4 8|source field 8 verdict .*: settings word 0x040D3101 where CUT_CTRL held 0x040D3001"
  "cut_previous_bit31|tb_cut_parity0|-|--corrupt-verdict 9 2 31|source field 9 verdict .*: previous word bit 31 or 28 set"
  "cut_previous_figure|tb_cut_parity0|-|--corrupt-verdict 9 2 29|source field 9 verdict .*: previous word with CUT or a figure but without FIGURE"
  "cut_base_carried|tb_cut_parity0|-|--corrupt-verdict 9 3 0|source field 9 verdict .*: base word .* where source field 8 sent the cut word"
  "cut_base_bit30|tb_cut_parity0|-|--corrupt-verdict 9 3 30|source field 9 verdict .*: base word bit 31, 30 or 28 set"
  "cut_figure_without|tb_cut_parity0|-|--corrupt-verdict 1 1 0|source field 1 verdict .*: a figure without FIGURE"
  "cut_first_previous|tb_cut_parity0|-|--corrupt-verdict 1 2 0|source field 1 verdict .*: previous word 0x00000001 and base word 0x00000000 in the first field after a core reset"
  "cut_register|tb_cut_parity0|-|--corrupt-verdict register 1 0|CUT_FIGURE reads .*, which is the word 1 of none of the last three verdicts"
  "cut_count|tb_cut_parity0|s/^expect_cut_count 1\$/expect_cut_count 2/|-|CUT_COUNT reads 1, the scenario expects 2"
  "cut_no_cut|tb_cut_parity0|s/^expect_no_cut 9\$/expect_no_cut 8/|-|expect_no_cut 8: source field 8 flagged as a cut"
  "cut_decided|tb_cut_apply_before|s/^expect_decided 10 0\$/expect_decided 10 1/|-|expect_decided 10: cut word .* has DECIDED clear"
  "cut_trace_count|tb_cut_late_start|s/^trace_expect count 12 1\$/trace_expect count 12 2/|-|trace_expect count 12 2 failed"
  "cut_trace_before|tb_cut_late_start|s/^trace_expect before 0 12 250\$/trace_expect before 0 12 100000/|-|trace_expect before 0 12 failed on dump 0: entry .* then entry"
  "cut_decision_edge|tb_cut_apply_before|-|--corrupt-decision 40|at_decision 8: the event was taken at"
)

run_check() {
  local tb=$1 cases=$2 logs=$3 entry=$4
  local name scenario edit options messages
  IFS='|' read -r name scenario edit options messages <<< "$entry"
  local input=$cases/$scenario.txt
  if [ "$edit" != - ]; then
    input=$logs/$name.txt
    sed "$edit" "$cases/$scenario.txt" > "$input"
    cmp -s "$input" "$cases/$scenario.txt" && { echo "FAIL $name: the edit '$edit' changed nothing" > "$logs/$name.result"; return; }
  fi
  [ "$options" = - ] && options=
  local log=$logs/$name.log
  # shellcheck disable=SC2086
  timeout 600 "$tb" "$input" ${TB_FLAGS:-} $options > "$log" 2>&1
  local base
  base=$(basename "$input" .txt)
  if ! grep -q "^FAIL $base (" "$log"; then
    echo "FAIL $name: $base did not fail" > "$logs/$name.result"
    return
  fi
  local message
  while IFS= read -r message; do
    if ! grep -q -- "$message" "$log"; then
      echo "FAIL $name: no message '$message' in $log" > "$logs/$name.result"
      return
    fi
  done < <(echo "$messages" | sed 's/;;/\n/g')
  echo "ok   $name: $base fails with its message" > "$logs/$name.result"
}
export -f run_check
export TB_FLAGS

rm -f "$logs"/*.result
printf '%s\n' "${checks[@]}" | xargs -P "$jobs" -d '\n' -I{} bash -c 'run_check "$@"' _ "$tb" "$cases" "$logs" {}

failed=0
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  if [ -f "$logs/$name.result" ]; then
    cat "$logs/$name.result"
    grep -q '^ok' "$logs/$name.result" || failed=$((failed + 1))
  else
    echo "FAIL $name: no result"
    failed=$((failed + 1))
  fi
done
echo "$(( ${#checks[@]} - failed )) caught, $failed not caught"
[ "$failed" -eq 0 ]
