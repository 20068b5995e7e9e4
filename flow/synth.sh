#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/pnr}
mkdir -p "$out"

files=$(find rtl -name '*.v' -not -path 'rtl/cells/asic/*' | sort)
if [ -n "${ESTIMATOR:-}" ]; then
  files=$(echo "$files" | grep -v '^rtl/top/me_estimator.v$'; echo "$ESTIMATOR")
fi

# TOP_PARAMS='V=8 M=34' overrides me_top parameters
parameters=""
for setting in ${TOP_PARAMS:-}; do
  case $setting in
    *=*) parameters="$parameters -set ${setting%%=*} ${setting#*=}" ;;
    *) echo "synth.sh: bad TOP_PARAMS entry '$setting', expected NAME=value" >&2; exit 2 ;;
  esac
done

# The capture decisions and write side and every async FIFO are mapped as
# modules of their own and flattened after. Mapped inside the whole design,
# abc stretches their cones, which are not critical there, past four LUT
# levels. The FIFOs are parameterized, so the attribute goes on the derived
# modules after hierarchy.
yosys -l "$out/synth.log" -p "
  read_verilog -noblackbox -DSYNTHESIS $(echo $files);
  ${parameters:+chparam$parameters me_top;}
  hierarchy -top me_top;
  setattr -mod -set keep_hierarchy 1 me_capture_decide me_capture_write *me_async_fifo;
  synth_ecp5 -top me_top -nowidelut;
  setattr -mod -unset keep_hierarchy me_capture_decide me_capture_write *me_async_fifo;
  flatten;
  opt_clean;
  write_json $out/me_top.json;
  select -assert-none t:me_*;
  tee -o $out/synth_stat.txt stat
" > /dev/null

# one flop per SDRAM reset release copy, not merged by synthesis
python3 tools/release_flops.py "$out/me_top.json" --group u_estimator.u_core.u_window.g_write

# no clk_video cone above four LUT levels, the capture's closure rule
python3 tools/lut_levels.py "$out/me_top.json" clk_video --max 4 > "$out/levels_clk_video.txt" || {
  tail -n 1 "$out/levels_clk_video.txt"
  exit 1
}
tail -n 1 "$out/levels_clk_video.txt"
