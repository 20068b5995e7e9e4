#!/usr/bin/env bash
# usage: run.sh [test [RTL_DIR [OUT]] | selftest [RTL_DIR] | control]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mode=${1:-test}
jobs=${JOBS:-3}
seeds=${SEEDS:-$(seq 1 16)}

# build RTL_DIR OUT: the bench on the ASIC cell views. Until me_estimator
# has its rst_por_n port the bench is built without that connection.
build() {
  local rtl=$1 out=$2 sources
  mkdir -p "$out"
  sources=$(find "$rtl" -name '*.v' -not -path '*/cells/fpga/*' | sort)
  compile() {
    nice verilator --binary -j "$jobs" -O3 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY "$@" \
      --timescale 1ns/1ps --top-module tb_soc -y "$root/sim/prims" -Mdir "$out/obj" -o tb_soc \
      "$here/tb_soc.sv" "$root/sim/fieldmem/sdram_model.v" $sources > "$out/build.log" 2>&1
  }
  if compile; then
    return 0
  fi
  if grep -q "Pin not found: 'rst_por_n'" "$out/build.log"; then
    echo "note: me_estimator has no rst_por_n port, built without it"
    rm -rf "$out/obj"
    compile +define+NO_POR_PORT && return 0
  fi
  tail -n 20 "$out/build.log"
  echo "FAIL build"
  return 1
}

# run_seeds BENCH OUT [PLUSARGS]: one power-up per seed, each from its own
# random start state, then one line per test with the failing seeds
run_seeds() {
  local bench=$1 out=$2 seed test failed=0 count
  shift 2
  for seed in $seeds; do
    echo "$seed"
  done | xargs -P "$jobs" -I{} sh -c \
    "timeout 300 nice '$bench' +verilator+seed+{} +verilator+rand+reset+2 +seed={} $* > '$out/seed{}.log' 2>&1"
  for test in regbus sdram_init; do
    local failing="" first="" extra="^RESULT FAIL $test"
    [ "$test" = sdram_init ] && extra="SDRAM ERROR"
    count=0
    for seed in $seeds; do
      count=$((count + 1))
      if ! grep -q "^RESULT PASS $test seed $seed:" "$out/seed$seed.log"; then
        failing="$failing $seed"
        [ -z "$first" ] && first=$seed
      fi
    done
    if [ -z "$failing" ]; then
      echo "PASS $test ($count start states)"
    else
      failed=$((failed + 1))
      echo "FAIL $test (start states$failing of $count; first failing lines of seed $first, log $out/seed$first.log)"
      grep -E "FAIL $test|^RESULT FAIL $test|Fatal|$extra" "$out/seed$first.log" | head -n 6 | sed 's/^/    /'
    fi
  done
  return "$failed"
}

# plant NAME FILE LINE EXPRESSION: a copy of the RTL with one line changed
plant() {
  local name=$1 file=$2 line=$3 expression=$4
  copy=$root/build/soc/selftest_$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$base" "$copy/rtl"
  if [ -z "$line" ]; then
    echo "FAIL selftest $name: no line of $file to change"
    return 1
  fi
  sed -i "${line}s/$expression" "$copy/rtl/$file"
  if cmp -s "$base/$file" "$copy/rtl/$file"; then
    echo "FAIL selftest $name: line $line of $file did not change"
    return 1
  fi
}

case $mode in
  test)
    out=${3:-$root/build/soc/test}
    build "${2:-$root/rtl}" "$out" || exit 1
    run_seeds "$out/obj/tb_soc" "$out"
    failed=$?
    echo "$((2 - failed)) passed, $failed failed"
    [ "$failed" -eq 0 ]
    ;;
  control)
    # The FPGA view of the divider in place of the ASIC one: clk_regbus is
    # then clk_core with a phase enable, and the register bus must pass.
    copy=$root/build/soc/control_fpga_divider
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$copy/rtl"
    cp "$root/rtl/cells/fpga/me_clock_div2.v" "$copy/rtl/cells/asic/me_clock_div2.v"
    build "$copy/rtl" "$copy" || exit 1
    run_seeds "$copy/obj/tb_soc" "$copy" | tee "$copy/run.txt"
    if grep -q "^PASS regbus" "$copy/run.txt"; then
      echo "PASS control: the register bus passes with the FPGA divider view"
    else
      echo "FAIL control: the register bus fails with the FPGA divider view"
      exit 1
    fi
    ;;
  selftest)
    # Each planted fault must fail its test with its own failure line in at
    # least one start state: RTL faults in a copy of rtl/, and a bench fault
    # that never asserts rst_por_n.
    base=$(cd "${2:-$root/rtl}" && pwd)
    passed=0
    failed=0
    while IFS='~' read -r name file line expression test signature; do
      plusargs=""
      if [ "$file" = bench ]; then
        plusargs=$expression
        copy=$root/build/soc/selftest_$name
        rm -rf "$copy"
        mkdir -p "$copy"
        bench=$copy/obj/tb_soc
        build "$base" "$copy" > "$copy/run.txt" || bench=""
      elif plant "$name" "$file" "$line" "$expression"; then
        bench=$copy/obj/tb_soc
        build "$copy/rtl" "$copy" > "$copy/run.txt" || bench=""
      else
        failed=$((failed + 1))
        continue
      fi
      if [ -z "$bench" ]; then
        echo "FAIL selftest $name: build failed"
        failed=$((failed + 1))
        continue
      fi
      run_seeds "$bench" "$copy" $plusargs >> "$copy/run.txt"
      caught=$(grep -l -E "FAIL $test: .*$signature" "$copy"/seed*.log | wc -l)
      if [ "$caught" -gt 0 ]; then
        echo "PASS selftest $name: $test fails in $caught start states"
        grep -h -m 1 -E "FAIL $test: .*$signature" "$copy"/seed*.log | head -n 1 | sed 's/^ */    /'
        passed=$((passed + 1))
      else
        echo "FAIL selftest $name: $test shows no '$signature' failure"
        grep -E "^(PASS|FAIL) $test" "$copy/run.txt" | sed 's/^/    /'
        failed=$((failed + 1))
      fi
    done <<LIST
divider-stopped~cells/asic/me_clock_div2.v~$(grep -n "divided <= ~divided" "$base/cells/asic/me_clock_div2.v" | head -n 1 | cut -d: -f1)~<= .divided;/<= divided;/~regbus~CORE_CTRL read 1000: no answer
penalty-reset~regbus/me_regbus.v~$(grep -n "penalty_hi *<= 32'h18001804" "$base/regbus/me_regbus.v" | head -n 1 | cut -d: -f1)~18001804/18001805/~regbus~PENALTY_HI read 1034: status 0 data 18001805
id-value~host/me_host.v~$(grep -n "32'h4D450002" "$base/host/me_host.v" | head -n 1 | cut -d: -f1)~4D450002/4D450003/~regbus~ID read 0000: status 0 data 4d450003
init-wait~fieldmem/me_fieldmem.v~$(grep -n "parameter INIT_CYCLES *= *13334" "$base/fieldmem/me_fieldmem.v" | head -n 1 | cut -d: -f1)~13334/13330/~sdram_init~PRECHARGE ALL after 13333 cycles
second-wait~fieldmem/me_sdram_ctrl.v~$(grep -n "init_count == 15'd14" "$base/fieldmem/me_sdram_ctrl.v" | head -n 1 | cut -d: -f1)~init_count == 15'd14/init_count == 15'd14 \&\& 1'b0/~sdram_init~after the release of a later reset
no-por~bench~~+no_por~sdram_init~initialization 0, .*PRECHARGE ALL after
LIST
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    ;;
  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac
