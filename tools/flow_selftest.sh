#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=${SELFTEST_OUT:-build/infra/selftest}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect pass|fail name reason command...: a failure must also print its reason
expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  if "$@" > "$out/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && { [ "$want" = pass ] || grep -q -- "$reason" "$out/$name.log"; }; then
    echo "PASS $name ($( [ "$want" = pass ] && echo passes || echo "fails: $reason"))"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $want ($reason), got $got, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# PIN PLAN
tools/pinplan.py --write "$out/regenerated.lpf" > /dev/null
expect pass lpf-current        '-'                                diff -u constraints/me_top.lpf "$out/regenerated.lpf"
expect pass lpf-check          '-'                                tools/pinplan.py --check constraints/me_top.lpf
sed 's/"sdram_dq\[0\]" SITE "[A-Z0-9]*"/"sdram_dq[0]" SITE "P6"/' constraints/me_top.lpf > "$out/wrong_bank.lpf"
expect fail lpf-wrong-bank     'is in bank 6'                     tools/pinplan.py --check "$out/wrong_bank.lpf"
sed '/FREQUENCY PORT "vid_clk"/d' constraints/me_top.lpf > "$out/no_frequency.lpf"
expect fail lpf-no-frequency   'vid_clk: FREQUENCY missing'       tools/pinplan.py --check "$out/no_frequency.lpf"
sed 's/"vid_clk" SITE "[A-Z0-9]*"/"vid_clk" SITE "P6"/' constraints/me_top.lpf > "$out/clock_pin.lpf"
expect fail lpf-clock-pin      'is not the PCLKT6_0 pin'          tools/pinplan.py --check "$out/clock_pin.lpf"
expect fail lpf-usb-clk-d13     'usb_clk: D13 is not the ULC_GPLL1T_IN pin' tools/pinplan.py --check tests/cases/pinplan_usb_clk_d13.lpf
sed '/FREQUENCY NET "clk_usb"/d' constraints/me_top.lpf > "$out/no_usb_frequency.lpf"
expect fail lpf-no-usb-frequency 'clk_usb: FREQUENCY missing'     tools/pinplan.py --check "$out/no_usb_frequency.lpf"
sed '/IOBUF PORT "led\[3\]"/d' constraints/me_top.lpf > "$out/no_iobuf.lpf"
expect fail lpf-no-iobuf       'led\[3\] has no IOBUF'            tools/pinplan.py --check "$out/no_iobuf.lpf"
sed 's/"usb_d\[2\]" IO_TYPE=LVCMOS33/"usb_d[2]" IO_TYPE=LVCMOS25/' constraints/me_top.lpf > "$out/io_type.lpf"
expect fail lpf-io-type        'IO_TYPE is not LVCMOS33'          tools/pinplan.py --check "$out/io_type.lpf"

# PLACE-AND-ROUTE REPORT
cases=tests/cases
expect pass report-good        '-'                                tools/pnr_report.py --log $cases/flow_report_good.log --report $cases/flow_report_good.json
expect fail report-hold        '3 hold violations'                tools/pnr_report.py --log $cases/flow_report_hold.log --report $cases/flow_report_good.json
expect fail report-setup       'clk_sdram setup fails'            tools/pnr_report.py --log $cases/flow_report_good.log --report $cases/flow_report_setup_fail.json
expect fail report-constraint  'constrained to 40.000 MHz'        tools/pnr_report.py --log $cases/flow_report_good.log --report $cases/flow_report_wrong_clock.json
expect fail report-no-section  'no utilization section'           tools/pnr_report.py --log $cases/flow_report_good.log --report $cases/flow_report_no_utilization.json
expect fail report-no-crossing 'no cross-domain'                  tools/pnr_report.py --log $cases/flow_report_no_crossing.log --report $cases/flow_report_good.json
expect fail report-no-file     'No such file'                     tools/pnr_report.py --log $cases/missing.log --report $cases/flow_report_good.json
expect pass pack-good          '-'                                tools/pnr_report.py --pack $cases/flow_pack_good.log
expect fail pack-io-registers  '76 I/O logic cells used'          tools/pnr_report.py --pack $cases/flow_pack_missing_ioreg.log
expect fail pack-wrong-device  'not the 83640 of the LFE5U-85F'    tools/pnr_report.py --pack $cases/flow_pack_wrong_device.log

# SDRAM RESET RELEASE FLOPS
# synthesize the two four-copy cases; the one without keep on the process
# must be found merged, and a group that the flow requires must be present
for kind in kept merged; do
  yosys -q -p "read_verilog tests/cases/release_flops_$kind.v; synth_ecp5 -top release_flops_case -nowidelut -json $out/release_flops_$kind.json" > "$out/release_flops_$kind.synth.log" 2>&1
done
expect pass release-flops-kept   '-'                              tools/release_flops.py $out/release_flops_kept.json --top release_flops_case --count 4
expect fail release-flops-merged 'share one flop'                 tools/release_flops.py $out/release_flops_merged.json --top release_flops_case --count 4
expect fail release-flops-count  'not in the netlist'             tools/release_flops.py $out/release_flops_kept.json --top release_flops_case --count 5
expect fail release-flops-group 'group u_window.g_write not in'   tools/release_flops.py $out/release_flops_kept.json --top release_flops_case --count 4 --group u_window.g_write
expect fail release-flops-none   'No such file'                   tools/release_flops.py $out/missing.json --top release_flops_case --count 4

# UNIT TABLE AND OUT-OF-CONTEXT RUN
expect fail units-missing      'me_engine_missing: module not in rtl' tools/unit_resources.py --units $cases/flow_units_missing.json --build "$out/units"
expect fail ooc-no-module      'does not elaborate'               flow/ooc.sh me_no_such_unit 100 rtl/lib/me_sync.v

# ROUTED CLOCK CROSSINGS
# route_crossing variant [yosys defines]: the two-clock case through yosys and nextpnr
route_crossing() {
  local variant=$1
  shift
  yosys -q -p "read_verilog $* rtl/lib/me_sync.v $cases/crossing_top.v;
               synth_ecp5 -top crossing_top -json $out/crossing_$variant.json" &&
  CROSSING_PATHS=$out/crossing_$variant.paths.json CROSSING_NETLIST=$out/crossing_$variant.json \
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/crossing_$variant.json" \
    --lpf $cases/crossing_top.lpf --seed 1 --threads 1 --post-route tools/crossing_paths.py \
    --report "$out/crossing_$variant.report.json" --log "$out/crossing_$variant.pnr.log"
}
test_clocks="--clock clk_a=74.25 --clock clk_b=60"
list=$cases/crossing_list.tsv
expect pass crossing-route-sync   '-'                             route_crossing sync
expect pass crossing-sync         '-'                             tools/crossings.py --paths "$out/crossing_sync.paths.json" --list $list $test_clocks
expect pass crossing-report       '-'                             tools/pnr_report.py --log "$out/crossing_sync.pnr.log" --report "$out/crossing_sync.report.json" $test_clocks --crossings "$out/crossing_sync.paths.json" --crossing-list $list
expect pass crossing-route-raw    '-'                             route_crossing raw -DUNSYNCHRONIZED
expect fail crossing-unlisted     'unlisted crossing data toggle (clk_a) -> raw (clk_b)' tools/crossings.py --paths "$out/crossing_raw.paths.json" --list $list $test_clocks
expect fail crossing-report-raw   'unlisted crossing'             tools/pnr_report.py --log "$out/crossing_raw.pnr.log" --report "$out/crossing_raw.report.json" $test_clocks --crossings "$out/crossing_raw.paths.json" --crossing-list $list
expect pass crossing-route-lut    '-'                             route_crossing lut -DLUT_RAM
expect pass crossing-lut-ram      '-'                             tools/crossings.py --paths "$out/crossing_lut.paths.json" --list $list $test_clocks
grep -v '^LUT RAM' $list > "$out/crossing_no_ram.tsv"
expect fail crossing-lut-unlisted 'unlisted crossing ram memory'  tools/crossings.py --paths "$out/crossing_lut.paths.json" --list "$out/crossing_no_ram.tsv" $test_clocks
python3 -c 'import json, sys
data = json.load(open(sys.argv[1]))
data["crossings"] = [item for item in data["crossings"] if item["from"] != "clk_a"]
json.dump(data, open(sys.argv[2], "w"))' "$out/crossing_sync.paths.json" "$out/crossing_missed.paths.json"
expect fail crossing-missed-pair  'nextpnr times clk_a -> clk_b'  tools/pnr_report.py --log "$out/crossing_sync.pnr.log" --report "$out/crossing_sync.report.json" $test_clocks --crossings "$out/crossing_missed.paths.json" --crossing-list $list
python3 -c 'import json, sys
data = json.load(open(sys.argv[1]))
for item in data["crossings"]:
    item["delay_ns"] = item["delay_ns"] / 4
json.dump(data, open(sys.argv[2], "w"))' "$out/crossing_sync.paths.json" "$out/crossing_short.paths.json"
expect fail crossing-short-pair   'longer than the largest extracted' tools/pnr_report.py --log "$out/crossing_sync.pnr.log" --report "$out/crossing_sync.report.json" $test_clocks --crossings "$out/crossing_short.paths.json" --crossing-list $list
{ cat $list; printf 'u_lost\tu_lost.meta*\t*\tclk_a\tclk_b\tdata\tme_sync\t1T\trequired\tno such cell\n'; } > "$out/crossing_stale.tsv"
expect fail crossing-stale        'stale row u_lost'              tools/crossings.py --paths "$out/crossing_sync.paths.json" --list "$out/crossing_stale.tsv" $test_clocks
sed 's/\tme_sync\t1T\t/\tme_sync\t0.2\t/' $list > "$out/crossing_bound.tsv"
expect fail crossing-bound        'over its bound of 0.20 ns'     tools/crossings.py --paths "$out/crossing_sync.paths.json" --list "$out/crossing_bound.tsv" $test_clocks
expect fail crossing-no-period    'needs the period of clk_b'     tools/crossings.py --paths "$out/crossing_sync.paths.json" --list $list --clock clk_a=74.25
sed 's/\tdata\tme_sync/\tme_sync/' $list > "$out/crossing_columns.tsv"
expect fail crossing-bad-list     '9 columns, 10 expected'        tools/crossings.py --paths "$out/crossing_sync.paths.json" --list "$out/crossing_columns.tsv" $test_clocks
expect fail crossing-no-paths     'No such file'                  tools/crossings.py --paths "$out/crossing_missing.json" --list $list $test_clocks
expect fail crossing-no-netlist   'CROSSING_NETLIST'              env CROSSING_PATHS="$out/crossing_error.json" nextpnr-ecp5 --85k --package CABGA554 --json "$out/crossing_sync.json" --lpf $cases/crossing_top.lpf --post-route tools/crossing_paths.py --log "$out/crossing_error.pnr.log"
expect fail crossing-error-json   'extraction failed'             tools/crossings.py --paths "$out/crossing_error.json" --list $list $test_clocks

# LUT LEVELS
# cell_netlist name: a case of hand-placed ECP5 cells, written by yosys without synthesis
cell_netlist() {
  yosys -q -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v;
               read_verilog $cases/$1.v; hierarchy -top $1; write_json -selected $out/$1.json"
}
levels=tools/lut_levels.py
expect pass levels-synth          '-'                             yosys -q -p "read_verilog $cases/lut_levels_depths.v; synth_ecp5 -top lut_levels_depths -nowidelut -json $out/lut_levels_depths.json"
expect pass levels-cells-netlist  '-'                             cell_netlist lut_levels_cells
expect pass levels-loop-netlist   '-'                             cell_netlist lut_levels_loop
expect pass levels-clk            '-'                             $levels "$out/lut_levels_depths.json" clk --expect $cases/lut_levels_depths.txt
expect pass levels-second-clock   '-'                             $levels "$out/lut_levels_depths.json" clk_b --expect $cases/lut_levels_depths.txt
expect pass levels-pll-port       '-'                             $levels "$out/lut_levels_cells.json" u_pll.CLKOP --expect $cases/lut_levels_cells.txt
expect pass levels-pll-bare-port  '-'                             $levels "$out/lut_levels_cells.json" CLKOS --expect $cases/lut_levels_cells.txt
expect pass levels-buffered-clock '-'                             $levels "$out/lut_levels_cells.json" clk_b --expect $cases/lut_levels_cells.txt
expect pass levels-max-met        '-'                             $levels "$out/lut_levels_cells.json" u_pll.CLKOP --max 6
expect fail levels-max            'cones deeper than 5 levels'    $levels "$out/lut_levels_cells.json" u_pll.CLKOP --max 5
sed 's/^u_pll.CLKOP 6 DI deep6/u_pll.CLKOP 5 DI deep6/' $cases/lut_levels_cells.txt > "$out/lut_levels_wrong.txt"
expect fail levels-wrong-depth    'found 6 levels'                $levels "$out/lut_levels_cells.json" u_pll.CLKOP --expect "$out/lut_levels_wrong.txt"
sed 's/^clk 2 DI parity16/clk 2 DI parity17/' $cases/lut_levels_depths.txt > "$out/lut_levels_missing.txt"
expect fail levels-missing-cone   'parity17 source\[: no such'    $levels "$out/lut_levels_depths.json" clk --expect "$out/lut_levels_missing.txt"
expect fail levels-unknown-clock  'unknown clock clk_none'        $levels "$out/lut_levels_cells.json" clk_none
expect fail levels-no-flops       'no flip-flop is clocked by rst' $levels "$out/lut_levels_cells.json" rst
expect fail levels-loop           'combinational loop'            $levels "$out/lut_levels_loop.json" clk
head -c 3000 "$out/lut_levels_cells.json" > "$out/lut_levels_truncated.json"
expect fail levels-truncated      'is not a yosys JSON netlist'   $levels "$out/lut_levels_truncated.json" clk_b
yosys -q -p "read_verilog $cases/lut_levels_depths.v; hierarchy -top lut_levels_depths; proc; write_json $out/lut_levels_unmapped.json" > "$out/lut_levels_unmapped.log" 2>&1
expect fail levels-unmapped       'the netlist is not synthesized' $levels "$out/lut_levels_unmapped.json" clk
expect fail levels-no-file        'cannot read'                   $levels "$out/lut_levels_missing.json" clk
expect pass levels-video-netlist '-'                             cell_netlist lut_levels_video
expect pass levels-video-clock   '-'                             $levels "$out/lut_levels_video.json" clk_video --expect $cases/lut_levels_video.txt
expect pass levels-video-pin     '-'                             $levels "$out/lut_levels_video.json" vid_clk --expect $cases/lut_levels_video.txt
expect pass levels-video-edges   '4 on the falling edge'         grep -q '(4 on the falling edge)' "$out/levels-video-clock.log"
expect fail levels-video-max     'deepest 5 at deep_out'         $levels "$out/lut_levels_video.json" clk_video --max 4

# CRITICAL PATH SPLIT
split="python3 tools/path_split.py"
expect pass split-good           '-'                              $split $cases/path_split_good.log --clock clk_sdram
expect fail split-cut            'is cut off'                     $split $cases/path_split_cut.log --clock clk_sdram
expect fail split-no-clock       'no critical path for clk_core'  $split $cases/path_split_good.log --clock clk_core
$split $cases/path_split_good.log --clock clk_sdram > "$out/split_levels.txt" 2>&1
expect pass split-levels         '-'                              grep -q 'levels 10 logic 2.19 ns routing 6.11 ns' "$out/split_levels.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
