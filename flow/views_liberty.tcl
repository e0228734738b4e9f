set_thread_count $::env(THREADS)
set design $::env(DESIGN)

# INPUTS
# One corner a session, because with several corners loaded every model gets the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set variables {slow SLOW_LIBS typical TYP_LIBS fast FAST_LIBS}
if {![dict exists $variables $corner]} {
  error "VIEWS_CORNER is '$corner', not one of [join [dict keys $variables] {, }]"
}
set libs $::env([dict get $variables $corner])
foreach path [list $::env(IN_DB) $::env(SDC_FILE) {*}$libs] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}
if {![regexp {sg13g2_stdcell_(\w+)\.lib$} [lindex $libs 0] -> corner_name]} {
  error "the first library of $corner is not a standard-cell library: [lindex $libs 0]"
}
set views $::env(VIEWS_DIR)
set work $::env(REPORT_DIR)
file mkdir $views $work

# DESIGN LOADING
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(IN_DB)

# PARASITICS
# A database without wires is timed from placement with ideal clocks, and only on request, so that an
# unrouted checkpoint never passes for the final one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file join $views ${design}_$corner_name.spef]
if {$routed} {
  set rules $::env(RCX_RULES)
  if {![file isfile $rules]} {
    error "missing input $rules"
  }
  define_process_corner -ext_model_index 0 $corner_name
  extract_parasitics -ext_model_file $rules
  set raw [file join $work ${design}_${corner_name}_nominal.spef]
  write_spef $raw
  # write_spef puts the time of writing on the *DATE line, which is fixed so that the view is the same
  # whenever the database is.
  exec sed -i {1,10s/^\*DATE .*/*DATE "00:00:00 Thursday January 01, 1970"/} $raw

  # The rules are nominal. Sign-off scales every capacitance by 1.12 at the slow corner and 0.88 at the fast
  # one, which is done here by the SPEF's capacitance unit, so that each view is timed as sign-off times it.
  set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  set input [open $raw]
  set output [open $spef w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $output "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    error "$raw has no capacitance unit of 1 PF"
  }
  read_spef $spef
  report_parasitic_annotation
} elseif {[info exists ::env(VIEWS_PLACED)] && $::env(VIEWS_PLACED)} {
  puts "no routed net in $::env(IN_DB): parasitics from placement, ideal clocks"
  source $::env(SETRC_TCL)
  estimate_parasitics -placement -spef_file $spef
} else {
  error "no routed net in $::env(IN_DB); set VIEWS_PLACED=1 for views of a placed database"
}

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the model is made from a copy of the
# functional constraints without set_driving_cell. Port delays, loads and derates it sets aside by itself.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "$::env(SDC_FILE): a set_driving_cell continues on the next line and can't be dropped alone"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc [file join $work ${design}_${corner_name}_no_driver.sdc]
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "$sdc: $dropped set_driving_cell lines dropped"

# The shift enable is left free as in the flow, so that the model keeps its setup arcs.
set ::clock_tree_built $routed
set ::scan_free 1
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "reading $sdc failed: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
if {[llength $warnings]} {
  error "reading $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# TIMING MODEL
set model [file join $views ${design}_$corner_name.lib]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $model

# OUTPUTS
foreach path [list $spef $model] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They are rewritten as pg_pin groups with a voltage map,
# as in the kit's SRAM views, so that no reader takes them for unconstrained inputs.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage]} {
  error "$model has no nom_voltage"
}
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp -indices [format {\n\s*pin\("%s"\)\s*\{[^{}]*\}} $name] $text range]} {
    error "$model has no pin group for the supply port $name"
  }
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pin_indent "$indent  "
  set pg_pin "\n${pin_indent}pg_pin(\"$name\") {\n$pin_indent  pg_type : $pg_type;\n$pin_indent  voltage_name : \"$name\";\n$pin_indent}"
  set text [string replace $text {*}$range $pg_pin]
  append voltage_map "\n${indent}voltage_map($name, $level);"
}
if {$voltage_map eq ""} {
  error "$::env(IN_DB) has no supply port"
}
regexp -indices {\n\s*nom_voltage\s*:[^\n]*} $text range
set text [string replace $text {*}$range "[string range $text {*}$range]$voltage_map"]
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# CLOCK ARCS
set clocked [regexp -all {related_pin\s*:\s*"clk_core"} $text]
if {!$clocked} {
  error "$model has no arc related to clk_core"
}
puts "$model: $clocked arcs related to clk_core"
