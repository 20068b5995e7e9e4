#!/usr/bin/env bash
set -u
build=$1
mode=${2:-test}
mkdir -p "$build/logs"
passed=0
failed=0

run() {
  local name=$1
  shift
  local log=$build/logs/$name.log
  if timeout 1200 "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name: $(head -n 1 "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# A check fed a broken input must fail, and with the message it exists for.
expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$build/logs/$name.log
  if timeout 1200 "$@" >"$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name: passed on a broken input"
  elif grep -q -E "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name: failed as expected, $(grep -m1 -E "$pattern" "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name: failed without the expected message"
    tail -n 5 "$log" | sed 's/^/    /'
  fi
}

m32=$build/m32/tb_core
m34=$build/m34/tb_core

case $mode in
  test)
    run small        $m32 --scenario small
    run vertical     $m32 --scenario vertical --fields 5
    run stall        $m32 --scenario stall --stall 40 --refill-every 3 --seed 7
    run single       $m32 --scenario single --fields 4
    run single-taps  $m32 --scenario single-taps --fields 5
    run narrow-8     $m32 --scenario small --width 8 --height 24 --fields 5
    run narrow-16    $m32 --scenario small --width 16 --height 24 --fields 5
    run narrow-24    $m32 --scenario small --width 24 --height 24 --fields 5
    run broken       $m32 --scenario broken
    run video-reset  $m32 --scenario video-reset --fields 6
    run sdram-idle   $m32 --scenario sdram-idle --fields 6
    run generation   $m32 --scenario generation --fields 6
    run uncommitted  $m32 --scenario uncommitted --fields 5
    run video-loss   $m32 --scenario video-loss --fields 6
    run sdram-loss   $m32 --scenario sdram-loss --fields 6
    run sdram-stall  $m32 --scenario sdram-loss --fields 6 --stall 50 --seed 3
    run sdram-queued     $m32 --scenario sdram-queued --fields 6
    run m34-sdram-queued $m34 --scenario sdram-queued --fields 6
    run sdram-event      $m32 --scenario sdram-event --fields 6
    # SDRAM reset after the header, the cut, previous and base words of a verdict
    run sdram-verdict-0  $m32 --scenario sdram-verdict --fields 6 --verdict-reset 0
    run sdram-verdict-1  $m32 --scenario sdram-verdict --fields 6 --verdict-reset 1
    run sdram-verdict-2  $m32 --scenario sdram-verdict --fields 6 --verdict-reset 2
    run sdram-verdict-3  $m32 --scenario sdram-verdict --fields 6 --verdict-reset 3
    run m34-sdram-event  $m34 --scenario sdram-event --fields 6
    run m34-small    $m34 --scenario small --fields 5
    run m34-vertical $m34 --scenario vertical --fields 5
    # 18 block rows reach every even current-field RAM index at M = 34
    run m34-tall     $m34 --scenario vertical --height 144 --fields 3
    run wide-row     $m32 --scenario wide --width 1920 --height 8 --fields 3
    run event-order  $m32 --scenario event-order --fields 6
    run field-change $m32 --scenario field-change --fields 5
    run m34-field-change $m34 --scenario field-change --fields 5
    # done report of the command from before a core reset, at each point after the reset
    stale="--scenario core-reset-stale --fields 4"
    run reset-before-empty     $m32 $stale --prologue 1 --stale-done before-empty --command-block 200
    run reset-after-empty      $m32 $stale --prologue 1 --stale-done after-empty
    run reset-duplicate        $m32 $stale --prologue 2 --stale-done after-empty
    run reset-after-empty-done $m32 $stale --prologue 2 --stale-done after-empty-done
    run reset-after-command    $m32 $stale --prologue 2 --stale-done after-command
    run m34-reset-after-command $m34 $stale --prologue 2 --stale-done after-command
    run reset-flush            $m32 --scenario core-reset-flush --fields 4
    run reset-flush-held       $m32 --scenario core-reset-flush --fields 4 --command-block 300
    # scene cuts: the field after a cut queued before the decision, single, double and disabled
    run scene-cut        $m32 --scenario scene-cut --fields 7
    run m34-scene-cut    $m34 --scenario scene-cut --fields 7
    run scene-single     $m32 --scenario scene-single --fields 7
    run scene-double     $m32 --scenario scene-double --fields 8
    run scene-off        $m32 --scenario scene-off --fields 7
    run scene-base       $m32 --scenario scene-base --fields 7
    # a faint cut of about 130 per block, FLOOR 100 and 150 on either side
    run scene-floor-over  $m32 --scenario scene-floor --fields 7 --floor 100 --floor-cut
    run scene-floor-under $m32 --scenario scene-floor --fields 7 --floor 150
    run scene-stall      $m32 --scenario scene-double --fields 8 --stall 40 --seed 5
    ;;
  selftest)
    expect_fail inject-pixel 'mismatch: packet [0-9]+ word'    $m32 --scenario small --inject pixel
    expect_fail inject-drop  'mismatch: packet [0-9]+: 8 words' $m32 --scenario small --inject drop
    expect_fail tight-budget 'outside the budget of 30'        $m32 --scenario small --budget 30
    expect_fail short-hold   'window command [0-9] cycles'     $build/mutant/tb_core --scenario small
    expect_fail stale-line   'row 0 reads RAM [0-9]+ .* written before' $m32 --scenario field-change --fields 5 --inject stale-line
    expect_fail late-read    'released while row [0-9]+ is still read' $m32 --scenario small --inject late-read
    expect_fail late-break   'did not reach the core while it estimated' $m32 --scenario broken --queued-break 2
    expect_fail repeated-tag 'carries the tag of the command before it' $m32 --scenario small --inject tag
    expect_fail late-stale   'arrived after-empty, not before-empty' $m32 --scenario core-reset-stale --fields 4 --stale-done before-empty --command-block 40 --inject late-stale
    expect_fail lost-stale   'never delivered' $m32 --scenario core-reset-stale --fields 4 --inject lost-stale
    expect_fail no-old-words 'served no word of the command from before' $m32 --scenario core-reset-flush --fields 4 --inject old-words
    expect_fail no-outstanding '0 window commands outstanding' $m32 --scenario core-reset-flush --fields 4 --stale-done after-empty
    expect_fail early-reset  'found no field start of ring slot 0 queued' $m32 --scenario sdram-queued --fields 6 --inject early-reset
    expect_fail early-start  'no field start reached the core after the first cycle' $m32 --scenario sdram-event --fields 6 --inject early-start
    expect_fail cut-field    'flagged fields 4 as scene cuts, not the fields asked for' $m32 --scenario scene-cut --fields 7 --inject cut-field
    expect_fail cut-count    'CUT_COUNT 2, 1 fields flagged' $build/mutant-count/tb_core --scenario scene-cut --fields 7
    expect_fail cut-figure   'CUT_FIGURE [0-9a-f]+, CUT_PREVIOUS' $build/mutant-figure/tb_core --scenario scene-cut --fields 7
    expect_fail cut-base     'packet 23 word 1: core e[0-9a-f]{7} model a[0-9a-f]{7}' $build/mutant-base/tb_core --scenario scene-base --fields 7
    expect_fail verdict-resend 'mismatch: packet 11 word 0: core 027f0000 model 027f0800' $build/mutant-resend/tb_core --scenario sdram-verdict --fields 6 --verdict-reset 1
    ;;
  knobs)
    # each build carries one knob of me_core that breaks an ordering rule
    expect_fail ME_KNOB_NO_DONE_WAIT   'row 0 issued before the done report' $build/knobs/ME_KNOB_NO_DONE_WAIT/tb_core --scenario field-change --fields 5
    expect_fail ME_KNOB_NO_LOWEST_HOLD 'before lowest needed held row 0' $build/knobs/ME_KNOB_NO_LOWEST_HOLD/tb_core --scenario small
    expect_fail ME_KNOB_EARLY_RELEASE  'released while row [0-9]+ is still read' $build/knobs/ME_KNOB_EARLY_RELEASE/tb_core --scenario small
    tag=$build/knobs/ME_KNOB_NO_COMMAND_TAG/tb_core
    stale="--scenario core-reset-stale --fields 4"
    expect_fail ME_KNOB_NO_COMMAND_TAG-after-empty   'took the done report of an earlier command' $tag $stale --prologue 1 --stale-done after-empty
    expect_fail ME_KNOB_NO_COMMAND_TAG-duplicate     'took the done report of an earlier command' $tag $stale --prologue 2 --stale-done after-empty
    expect_fail ME_KNOB_NO_COMMAND_TAG-after-command 'took the done report of the command from before the core reset' $tag $stale --prologue 2 --stale-done after-command
    flush=$build/knobs/ME_KNOB_NO_FLUSH_COMMAND/tb_core
    expect_fail ME_KNOB_NO_FLUSH_COMMAND      'the first after core reset 1, fills a slot' $flush --scenario core-reset-flush --fields 4
    expect_fail ME_KNOB_NO_FLUSH_COMMAND-held 'before the done report of the empty command after core reset 1' $flush --scenario core-reset-flush --fields 4 --command-block 300
    expect_fail ME_KNOB_NO_QUEUE_LOST 'rows of the field queued at the SDRAM reset waited' $build/knobs/ME_KNOB_NO_QUEUE_LOST/tb_core --scenario sdram-queued --fields 6
    expect_fail ME_KNOB_NO_RESET_EVENT_DROP 'ring slot 0 as both references' $build/knobs/ME_KNOB_NO_RESET_EVENT_DROP/tb_core --scenario sdram-event --fields 6
    expect_fail ME_KNOB_NO_SCENE_MARK 'mismatch: packet [0-9]+ word' $build/knobs/ME_KNOB_NO_SCENE_MARK/tb_core --scenario scene-cut --fields 7
    expect_fail ME_KNOB_SCENE_TEMPORAL 'mismatch: (packet [0-9]+ word|field 5 block [0-9]+: candidate [12] )' $build/knobs/ME_KNOB_SCENE_TEMPORAL/tb_core --scenario scene-cut --fields 7
    ;;
  fpga)
    fpga=$build/fpga/tb_core
    run fpga-small   $fpga --scenario small
    run fpga-broken  $fpga --scenario broken
    run fpga-stall   $fpga --scenario stall --stall 40 --refill-every 3 --seed 7
    ;;
  wide)
    run wide-field   $m32 --scenario wide --width 1920 --height 32 --fields 4
    run full-field   $m32 --scenario wide --width 1920 --height 540 --fields 3
    run m34-full     $m34 --scenario vertical --width 1920 --height 540 --fields 3
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
