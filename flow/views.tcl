set_thread_count $::env(THREADS)
set design $::env(DESIGN)

# INPUTS
foreach path [list $::env(IN_DB) $::env(SDC_FILE) {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}
set views $::env(VIEWS_DIR)
file mkdir $views

# DESIGN LOADING
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is blocked whole, so the chip keeps only TopMetal2 over it and reaches the
# supply pins on TopMetal1 from there.
set lef [file join $views $design.lef]
write_abstract_lef -bloat_occupied_layers $lef

set channel [open $lef]
set text [read $channel]
close $channel
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp [format {\n\s*PIN %s\n(.*?)\n\s*END %s\n} $name $name] $text -> pin]} {
    error "$lef has no pin $name"
  }
  set layers {}
  foreach {match layer} [regexp -all -inline {LAYER (\S+)} $pin] {
    lappend layers $layer
  }
  set layers [lsort -unique $layers]
  if {$layers ne "TopMetal1"} {
    error "$lef: supply pin $name is on [join $layers {, }], not on TopMetal1 alone"
  }
  lappend supplies $name
}
if {![llength $supplies]} {
  error "$::env(IN_DB) has no supply port"
}
puts "$lef: supply pins [join $supplies {, }] on TopMetal1"

# NETLISTS
# Physical cells stay in both, since the kit has models for its fill and decap cells.
set netlist [file join $views $design.v]
set power_netlist [file join $views ${design}_power.v]
write_verilog $netlist
write_verilog -include_pwr_gnd $power_netlist

# PARASITICS
# The functional constraints choose each port's reference register at the mean clock arrival, so they are read
# with the parasitics that the corner runs extracted.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  foreach corner {slow fast} {
    set stdcell_lib [lindex $::env([string toupper $corner]_LIBS) 0]
    if {![regexp {sg13g2_stdcell_(\w+)\.lib$} $stdcell_lib -> corner_name]} {
      error "the first library of $corner is not a standard-cell library: $stdcell_lib"
    }
    set spef [file join $views ${design}_$corner_name.spef]
    if {![file isfile $spef]} {
      error "missing input $spef, written by the $corner corner's run"
    }
    read_spef -corner $corner $spef
  }
} elseif {[info exists ::env(VIEWS_PLACED)] && $::env(VIEWS_PLACED)} {
  puts "no routed net in $::env(IN_DB): parasitics from placement, ideal clocks"
  source $::env(SETRC_TCL)
  estimate_parasitics -placement
} else {
  error "no routed net in $::env(IN_DB); set VIEWS_PLACED=1 for views of a placed database"
}

# CONSTRAINTS
# The functional mode as it is signed off, with the shift enable held low.
set ::clock_tree_built $routed
set ::scan_free 0
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "reading $::env(SDC_FILE) failed: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
if {[llength $warnings]} {
  error "reading $::env(SDC_FILE) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set sdc [file join $views $design.sdc]
write_sdc -no_timestamp $sdc

# OUTPUTS
foreach path [list $lef $netlist $power_netlist $sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}
foreach path [list $netlist $power_netlist] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp [format {(?:^|\n)module %s\M} $design] $text]} {
    error "$path has no module $design"
  }
}
puts "views in $views: [join [lmap path [list $lef $netlist $power_netlist $sdc] {file tail $path}] {, }]"
