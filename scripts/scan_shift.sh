#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
db=${1:-${SCAN_DB:-}}
chains=${2:-${SCAN_CHAINS:-}}
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# INPUTS AND TOOLS
[ -n "$db" ] && [ -n "$chains" ] || fail "usage: scripts/scan_shift.sh DB CHAINS_FILE (or SCAN_DB and SCAN_CHAINS)"
[ -s "$db" ] || fail "no database at $db"
[ -s "$chains" ] || fail "no chain file at $chains"
for tool in openroad yosys iverilog vvp timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -s "$cell_lib" ] || fail "no Liberty at $cell_lib"
db=$(cd "$(dirname "$db")" && pwd)/$(basename "$db")
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/macros.txt "$out"/cells.v "$out"/macros.v "$out"/scan_shift_cells.svh "$out"/sim.vvp "$out"/sim.log

# NETLIST
cat >"$out/netlist.tcl" <<EOF
read_db {$db}
write_verilog {$out/netlist.v}
set macros [open {$out/macros.txt} w]
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {[\$inst getMaster] getName} else continue
}]] {
  puts \$macros \$master
}
close \$macros
EOF
timeout 300 openroad -no_init -no_splash -exit "$out/netlist.tcl" >"$out/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $out/netlist.log"
[ -s "$out/netlist.v" ] || fail "openroad wrote no netlist, see $out/netlist.log"

# CELL MODELS
# Standard cells come from the Liberty functions, the clock gates from scan_clock_gates.v, and every
# macro is an empty stub, since its outputs do not matter in shift.
macro_libs=
for macro in $(cat "$out/macros.txt"); do
  lib=$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  [ -s "$lib" ] || fail "no Liberty for macro $macro"
  macro_libs="$macro_libs $lib"
done
script="read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v"
if [ -n "$macro_libs" ]; then
  script="$script; read_liberty -lib $macro_libs; write_verilog -noattr -blackboxes $out/macros.v"
else
  : >"$out/macros.v"
fi
timeout 300 yosys -q -l "$out/models.log" -p "$script" >/dev/null 2>&1 \
  || fail "yosys could not read the Liberty, see $out/models.log"

# CHAIN FILE
# Lines are "chain position instance", positions counting from 0 in each chain. Database names escape
# brackets with a backslash, which a Verilog escaped name must not have.
awk -v chains=8 '
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 >= chains {
    print "line " NR " is not \"chain position instance\": " $0 > "/dev/stderr"; bad = 1; exit
  }
  $2 != length_of[$1] + 0 {
    print "line " NR ": chain " $1 " position " $2 " out of order" > "/dev/stderr"; bad = 1; exit
  }
  {
    length_of[$1]++
    name = $3
    gsub(/\\/, "", name)
    checks = checks "  check_cell(" $1 ", " $2 ", edge_index, dut.\\" name " .Q);\n"
  }
  END {
    if (bad) exit 1
    longest = 0
    for (chain = 0; chain < chains; chain++) {
      if (!length_of[chain]) { print "chain " chain " is empty" > "/dev/stderr"; exit 1 }
      if (length_of[chain] > longest) longest = length_of[chain]
    }
    print "localparam int LONGEST = " longest ";"
    print "function automatic int chain_length(int chain);"
    print "  case (chain)"
    for (chain = 0; chain < chains; chain++) print "    " chain ": return " length_of[chain] ";"
    print "    default: return 0;"
    print "  endcase"
    print "endfunction"
    print "task automatic check_cells(int edge_index);"
    printf "%s", checks
    print "endtask"
  }' "$chains" >"$out/scan_shift_cells.svh" 2>"$out/chains.log" || fail "$(cat "$out/chains.log")"

# SIMULATION
timeout 300 iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -I "$out" \
  "$out/cells.v" "$out/macros.v" "$root/scripts/scan_clock_gates.v" "$out/netlist.v" "$root/scripts/scan_shift_tb.sv" \
  >"$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"
timeout "$limit" vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1 || fail "vvp failed or ran past $limit s, see $out/sim.log"

grep '^chain ' "$out/sim.log" || true
grep -q '^scan shift errors 0$' "$out/sim.log" || fail "$(grep '^scan shift errors' "$out/sim.log" || echo "no result in $out/sim.log")"
echo "SCAN SHIFT PASS"
