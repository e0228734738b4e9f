source [file join [file dirname [info script]] checks.tcl]

set ::clock_tree_built 1
flow_open
set block [ord::get_db_block]
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports

# NET NAMES
# A Verilog netlist cannot hold a net and a cell of the same name, so such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "net names: $renamed nets renamed apart from their cells"

# FILLER CELLS
# Plain fill only. The kit's decap cells break its Metal1 spacing rule once the wires are in place. No
# metal density fill is added, because the sign-off DRC runs the kit's deck without its density rules.
set start [clock seconds]
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
filler_placement $fill_masters
global_connect
flow_check_placement
puts "fill: [llength $fill_masters] masters, [expr {[clock seconds] - $start}] s"

flow_check_macros
flow_check_supplies
flow_save

# STREAM OUT
# KLayout gets a run-time copy of the platform's technology with absolute LEF paths. The platform's own
# copy names them relative to the DEF's folder, and a DEF streamed from anywhere else then loses its vias
# with no more than a warning.
set start [clock seconds]
set out_dir [file dirname $::env(OUT_DB)]
set def [file join $out_dir $::env(DESIGN).def]
set gds [file join $out_dir $::env(DESIGN).gds]
write_def $def

set template [open [file join $::env(PLATFORM_DIR) sg13g2.lyt]]
set technology [read $template]
close $template
set lef_entries ""
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>[file join $::env(PLATFORM_DIR) sg13g2.map]</map-file>" \
  technology
regsub {<layer-properties_file>[^<]*</layer-properties_file>} $technology \
  "<layer-properties_file>[file join $::env(PLATFORM_DIR) sg13g2.lyp]</layer-properties_file>" technology
set technology_file [file join $out_dir klayout.lyt]
set copy [open $technology_file w]
puts -nonewline $copy $technology
close $copy

set kit_libraries [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set layouts [list [file join $kit_libraries sg13g2_stdcell gds sg13g2_stdcell.gds]]
set sram_names {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master_name ni $sram_names} {
    lappend sram_names $master_name
    lappend layouts [file join $kit_libraries sg13g2_sram gds $master_name.gds]
  }
}

# The SRAM layouts hold empty placeholder cells of their bit kit, which are the only empty cells allowed.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set stream_log [file join $reports stream.log]
if {[catch {exec klayout -zz -rd design=$::env(DESIGN) -rd def_file=$def -rd gds_files=[join $layouts] \
  -rd tech_file=$technology_file -rd allowed_empty=$::env(GDS_ALLOW_EMPTY) -rd gds_out=$gds \
  -r [file join [file dirname [info script]] stream.py] >& $stream_log}]} {
  file delete $gds
  error "stream failed, see $stream_log"
}
puts "stream: [expr {[clock seconds] - $start}] s, [format %.1f [expr {[file size $gds] / 1048576.0}]] MB"

# GDS CHECK
# The top cell must be the design alone, and every SRAM must carry its real layout (active area, which no
# abstract has). Signal wires use the technology LEF's vias while the supply grid uses vias of its own, so
# a lost LEF shows as no LEF via on some cut layer.
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set gds_check {
import re
import sys
import klayout.db as db

gds, tech_lef, design, srams = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
layout = db.Layout()
layout.read(gds)
problems = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    problems.append("top cells %s, expected %s" % (tops, design))

active = layout.find_layer(1, 0)
for name in srams:
    cell = layout.cell(name)
    if cell is None:
        problems.append("%s missing" % name)
    elif active is None or cell.begin_shapes_rec(active).at_end():
        problems.append("%s has no active area" % name)

with open(tech_lef) as lef:
    lef_vias = set("VIA_" + name for name in re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.M | re.I))
cuts = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
counts = dict.fromkeys(cuts, 0)
top = layout.cell(design)
if top is not None:
    for instance in top.each_inst():
        if instance.cell.name not in lef_vias:
            continue
        for name, (number, datatype) in cuts.items():
            index = layout.find_layer(number, datatype)
            if index is not None and not instance.cell.shapes(index).is_empty():
                counts[name] += instance.size()
print("signal vias in the GDS: " + ", ".join("%s %d" % item for item in counts.items()))
for name, count in counts.items():
    if count == 0:
        problems.append("no %s from the technology LEF" % name)

for problem in problems:
    print("GDS check: " + problem)
sys.exit(1 if problems else 0)
}
if {[catch {exec $python -c $gds_check $gds $::env(TECH_LEF) $::env(DESIGN) {*}$sram_names} result]} {
  file delete $gds
  error "GDS check failed, GDS removed:\n$result"
}
puts $result
