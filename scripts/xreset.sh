#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XRESET_OUT:-$root/build/xreset}
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  files="$*"
else
  files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Icarus does not parse the RTL's concurrent assertions, so it reads copies without them
cd "$root"
mkdir -p "$out/rtl"
copies=""
for file in $files; do
  copy="$out/rtl/$(basename "$file")"
  awk '/^[ \t]*[A-Za-z_][A-Za-z0-9_]*:[ \t]*assert property/ { skip = 1 }
       !skip { print }
       skip && /\);[ \t]*$/ { skip = 0 }
       END { if (skip) exit 1 }' "$file" > "$copy" || { echo "XRESET FAIL unterminated assertion in $file"; exit 1; }
  copies="$copies $copy"
done
iverilog -g2012 -o "$out/xreset.vvp" -s xreset_tb $models $copies scripts/xreset_tb.sv
timeout 300 vvp -n "$out/xreset.vvp" >"$out/xreset.log" 2>&1 || { tail -20 "$out/xreset.log"; echo "XRESET FAIL simulation did not finish"; exit 1; }
grep -E '^XRESET (unknown|PASS|FAIL)' "$out/xreset.log" | head -20
grep -q '^XRESET PASS' "$out/xreset.log"
