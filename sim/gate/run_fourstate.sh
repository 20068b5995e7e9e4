#!/usr/bin/env bash
# usage: run_fourstate.sh OUT [FILE.v ...], where each FILE.v stands in for the RTL file of the same name
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1
shift
mkdir -p "$out"
report=$out/report.txt
rm -f "$report"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

rtl=$(find "$root/rtl" -name '*.v' -not -path '*/cells/asic/*' | sort)
for file in "$@"; do
  [ -f "$file" ] || fail "replacement $file not found"
  rtl=$(echo "$rtl" | grep -v "/$(basename "$file")\$"; echo "$file")
done

echo "+timescale+1ns/1ps" > "$out/cmd"
sources="$here/tb_fourstate.v $here/video_source.v $here/sdram_dq.v $rtl"
compile="iverilog -g2012 -c $out/cmd -Wno-timescale -Wno-portbind -y $root/sim/prims -s tb_fourstate"

# SIGNAL LIST FROM THE ELABORATED DESIGN
# The read row selects of me_sram_2p follow the last read address and
# have no reset, like the macro they stand for. They only steer read data,
# so they are left out as data.
$compile -o "$out/list.vvp" $sources > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "the design does not compile in Icarus"; }

python3 "$here/watchlist.py" "$out/list.vvp" "$out/watch.vh" --list "$out/watched.txt" \
  --root tb_fourstate.u_top --models "$root/sim/prims" "$here/cells" \
  --outputs sdram_clk sdram_cke sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_ba sdram_a \
            sdram_dqm usb_rd_n usb_wr_n usb_oe_n usb_siwu_n usb_reset_n led \
  --extra 'tb_fourstate\.u_top\.g_(dq|usb_data)\[\d+\]\.hold_reg' \
  --core 'tb_fourstate\.u_top\.u_estimator\.u_regbus\.mem_tag' \
         'tb_fourstate\.u_top\.u_estimator\.u_core\.window_cmd_valid' \
  --unset 'tb_fourstate\.u_top\.u_estimator\.u_regbus\.mem_tag' \
  --data '.*\.read_row_(late|out)' ||
  fail "no watch list"

# RUN
$compile -DWATCH_LIST -I "$out" -o "$out/run.vvp" $sources >> "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "the watched design does not compile"; }

timeout "${FOURSTATE_TIMEOUT:-1200}" vvp -n "$out/run.vvp" +report="$report" ${FOURSTATE_ARGS:-} > "$out/run.log" 2>&1
status=$?
[ -f "$report" ] && cat "$report"
[ "$status" -eq 0 ] || fail "vvp ended with status $status, see $out/run.log"
tail -n 1 "$report" | grep -Eq '^[0-9]+ passed, 0 failed$'
