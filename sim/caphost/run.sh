#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD:-$root/build/caphost}
mode=${1:-test}
mkdir -p "$out"
cd "$out"
out=$(pwd)

passed=0
failed=0
missed=()

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    missed+=("$1")
    echo "FAIL $1 (log: $out/$1.log)"
    tail -n 8 "$out/$1.log" | sed 's/^/    /'
  fi
}

# SOURCES
lib="$root/rtl/lib/me_handshake.v $root/rtl/lib/me_sync.v $root/rtl/lib/me_reset_sync.v"
cells="$root/rtl/cells/fpga/me_clock_div2.v $root/rtl/cells/fpga/me_clock_gate.v $root/rtl/cells/asic/me_sram_2p.v"



capture_rtl() { echo "$1/capture/me_capture.v $1/capture/me_capture_decide.v $1/capture/me_capture_write.v"; }
regbus_rtl()  { echo "$1/regbus/me_regbus.v $1/trace/me_trace.v $cells"; }
regbus_memtag_rtl() { echo "$1/regbus/me_regbus.v $cells"; }
host_rtl()    { echo "$1/host/me_host.v $1/regbus/me_regbus.v $lib $cells"; }

# run_icarus name bench rtl-dir [plusargs]
run_icarus() {
  local name=$1 bench=$2 rtl=$3 args=${4:-}
  local files
  files=$("${bench}_rtl" "$rtl")
  [ "$bench" = host ] && files="$files $root/rtl/lib/me_async_fifo.v"
  if iverilog -g2005 -o "$out/$name.vvp" "$here/tb_$bench.v" $files >"$out/$name.log" 2>&1 &&
     timeout 900 vvp -n "$out/$name.vvp" $args >>"$out/$name.log" 2>&1 &&
     grep -q "^PASS tb_$bench" "$out/$name.log" && ! grep -q "FAIL" "$out/$name.log"; then
    echo pass
  else
    echo fail
  fi
}

run_verilator() {
  local name=$1 bench=$2 rtl=$3
  local files
  files=$("${bench}_rtl" "$rtl")
  [ "$bench" = host ] && files="$files $root/rtl/lib/me_async_fifo.v"
  rm -rf "$out/obj_$name"
  if verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj_$name" \
       --top-module "tb_$bench" "$here/tb_$bench.v" $files -o "tb_$bench" >"$out/$name.log" 2>&1 &&
     timeout 900 "$out/obj_$name/tb_$bench" >>"$out/$name.log" 2>&1 &&
     grep -q "^PASS tb_$bench" "$out/$name.log" && ! grep -q "FAIL" "$out/$name.log"; then
    echo pass
  else
    echo fail
  fi
}

run_lint() {
  local name=$1 top=$2
  shift 2
  if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
       --top-module "$top" "$@" >"$out/$name.log" 2>&1; then
    echo pass
  else
    echo fail
  fi
}

lint_all() {
  local rtl=$1 tag=$2
  result "lint-capture$tag" "$(run_lint "lint-capture$tag" me_capture $(capture_rtl "$rtl"))"
  result "lint-regbus$tag"  "$(run_lint "lint-regbus$tag" me_regbus "$rtl/regbus/me_regbus.v")"
  result "lint-trace$tag"   "$(run_lint "lint-trace$tag" me_trace "$rtl/trace/me_trace.v" \
                                 "$root/rtl/cells/fpga/me_clock_gate.v" "$root/rtl/cells/asic/me_sram_2p.v")"
  result "lint-host$tag"    "$(run_lint "lint-host$tag" me_host "$rtl/host/me_host.v")"
}

# MUTANTS
# Each line: name, unit file under rtl/, bench, plusargs, sed expression, split by ~.
mutants() {
  cat <<'LIST'
capture-long-field~capture/me_capture_decide.v~capture~+short~s/wire field_long    = !f_edge \&\&/wire field_long    = 1'b0 \&\&/
capture-protection~capture/me_capture_decide.v~capture~+short~s/(word_f ^ word_v ^ word_h));/(word_f ^ word_v));/
regbus-coef-address~regbus/me_regbus.v~regbus~~s/coef_addr     <= coef_addr + 7'd1;/coef_addr     <= coef_addr;/
regbus-video-resend~regbus/me_regbus.v~regbus~~s/end else if (video_in_reset)/end else if (1'b0)/
host-status-3~host/me_host.v~host~~s/path_status   <= ABORTED;/path_status   <= DONE;/
host-txe-ignored~host/me_host.v~host~~s/assign tx_accept  = write_result \&\& !usb_txe_n;/assign tx_accept  = write_result;/
host-no-fence~host/me_host.v~host~~s/            resync        <= 1'b1;/            resync        <= 1'b0;/
host-cut-packet~host/me_host.v~host~~s/wire cut_now = sdram_down || vector_length;/wire cut_now = 1'b0;/
host-trace-length~host/me_host.v~host~~s/16'd1 : 16'd10;/16'd10 : 16'd10;/
host-dump-in-reset~host/me_host.v~host~~s/if (opcode_write \&\& write_data\[1\] \&\& core_down)/if (1'b0)/
host-dump-header-kept~host/me_host.v~host~~s/(frame == FRAME_IDLE \&\& !response_pending \&\& pick_trace) ||/1'b0 ||/
host-dump-start~host/me_host.v~host~~s/        dump_request_valid <= 1'b1;/        dump_request_valid <= 1'b0;/
host-trace-first~host/me_host.v~host~~s/wire pick_trace   = trace_ready \&\& !answer_due \&\& (!vector_ready || vector_last);/wire pick_trace   = trace_ready \&\& !answer_due;/
host-answer-first~host/me_host.v~host~~s/      answer_due <= request_ready \&\& (proc == PROC_IDLE) \&\& opcode_ok \&\&/      answer_due <= 1'b0 \&\&/
host-tap-order~host/me_host.v~host~~s/last_opcode, last_address, responses_sent/last_address, last_opcode, responses_sent/
LIST
}

make_mutant() {
  local name=$1 file=$2 expression=$3
  local dir=$out/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl/capture" "$root/rtl/host" "$root/rtl/regbus" "$root/rtl/trace" "$dir/"
  sed -i -e "$expression" "$dir/$file"
  if cmp -s "$root/rtl/$file" "$dir/$file"; then
    echo "mutant $name did not change $file" >&2
    return 1
  fi
}

case $mode in
  test|full)
    lint_all "$root/rtl" ""
    result icarus-capture "$(run_icarus icarus-capture capture "$root/rtl" +short)"
    result icarus-regbus  "$(run_icarus icarus-regbus regbus "$root/rtl")"
    result icarus-host    "$(run_icarus icarus-host host "$root/rtl")"
    result icarus-regbus-memtag "$(run_icarus icarus-regbus-memtag regbus_memtag "$root/rtl")"
    result verilator-capture "$(run_verilator verilator-capture capture "$root/rtl")"
    result verilator-regbus  "$(run_verilator verilator-regbus regbus "$root/rtl")"
    result verilator-host    "$(run_verilator verilator-host host "$root/rtl")"
    if [ "$mode" = full ]; then
      result icarus-capture-1080i "$(run_icarus icarus-capture-1080i capture "$root/rtl")"
    fi
    ;;
  selftest)
    # a broken copy must make its check fail
    while IFS='~' read -r name file bench args expression; do
      if ! make_mutant "$name" "$file" "$expression" 2>"$out/selftest-$name.log"; then
        result "selftest-$name" fail
        continue
      fi
      outcome=$(run_icarus "mutant-$name" "$bench" "$out/mutant_$name" "$args")
      cp "$out/mutant-$name.log" "$out/selftest-$name.log"
      if [ "$outcome" = fail ] && grep -q "FAIL" "$out/mutant-$name.log"; then
        result "selftest-$name" pass
      else
        echo "the harness passed a broken $file" >>"$out/selftest-$name.log"
        result "selftest-$name" fail
      fi
    done < <(mutants)
    # two memory responses on consecutive clk_core edges must stop the run
    outcome=$(run_icarus selftest-double-response regbus "$root/rtl" +double_response)
    if [ "$outcome" = fail ] && grep -q "me_regbus: memory response before" "$out/selftest-double-response.log"; then
      result selftest-double-response pass
    else
      result selftest-double-response fail
    fi
    # memory tag check or drain removed by its knob: a stale response must be taken
    for knob in ME_KNOB_NO_MEM_TAG ME_KNOB_NO_MEM_DRAIN; do
      name=selftest-$(echo "$knob" | tr 'A-Z_' 'a-z-' | sed 's/^me-knob-//')
      if iverilog -g2005 -D$knob -o "$out/$name.vvp" "$here/tb_regbus_memtag.v" \
           $(regbus_memtag_rtl "$root/rtl") >"$out/$name.log" 2>&1 &&
         timeout 900 vvp -n "$out/$name.vvp" >>"$out/$name.log" 2>&1 &&
         grep -q "^FAIL tb_regbus_memtag" "$out/$name.log"; then
        result "$name" pass
      else
        result "$name" fail
      fi
    done
    # lint on a copy with a width mismatch
    make_mutant lint-width regbus/me_regbus.v "s/coef_addr     <= coef_addr + 7'd1;/coef_addr     <= coef_addr + 8'd1;/" \
      2>"$out/selftest-lint-width.log"
    if [ "$(run_lint selftest-lint-width me_regbus "$out/mutant_lint-width/regbus/me_regbus.v")" = fail ]; then
      result selftest-lint-width pass
    else
      result selftest-lint-width fail
    fi
    ;;
  compare)
    # the release 1.2.1 capture as the reference, six cycles ahead
    git -C "$root" show b9907b5:rtl/capture/me_capture.v 2>"$out/reference.log" |
      sed 's/^module me_capture (/module me_capture_reference (/' >"$out/me_capture_reference.v"
    if ! grep -q '^module me_capture_reference' "$out/me_capture_reference.v"; then
      result compare-reference fail
    else
      compare_run() {
        local name=$1 rtl=$2
        shift 2
        if iverilog -g2005-sv -o "$out/$name.vvp" "$here/tb_capture_compare.v" "$out/me_capture_reference.v" \
             $(capture_rtl "$rtl") >"$out/$name.log" 2>&1 &&
           timeout 1800 vvp -n "$out/$name.vvp" "$@" >>"$out/$name.log" 2>&1 &&
           grep -q "^PASS tb_capture_compare" "$out/$name.log"; then
          echo pass
        else
          echo fail
        fi
      }
      for seed in 1 2 3 4; do
        result "compare-seed$seed" "$(compare_run "compare-seed$seed" "$root/rtl" +seed=$seed +fields=3000 +faults=$((25 * seed)))"
      done
      # a broken copy must make the compare fail
      make_mutant compare-long-field capture/me_capture_decide.v \
        "s/wire field_long    = !f_edge \&\&/wire field_long    = 1'b0 \&\&/" 2>"$out/selftest-compare.log"
      if [ "$(compare_run compare-mutant "$out/mutant_compare-long-field" +seed=1 +fields=1000 +faults=25)" = fail ] &&
         grep -q "^FAIL tb_capture_compare" "$out/compare-mutant.log"; then
        result selftest-compare pass
      else
        result selftest-compare fail
      fi
    fi
    ;;
  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
