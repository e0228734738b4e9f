# Nets whose transition at the slow corner exceeds the SDC's max transition, on one stage's database
set db $::env(DB)
set report_file $::env(TRANSITION_REPORT)

# DESIGN AT THE SLOW CORNER
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $db
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    error "SPEF $::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $::env(SETRC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc flow/constraints/func.sdc

# VIOLATORS
# Every pin over its limit is listed, and the count is taken by net.
set violators [sta::max_slew_violation_count]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 3
set listing [utl::teeStringEnd]
set nets [dict create]
set worst 0.0
set parsed 0
foreach line [split $listing "\n"] {
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    continue
  }
  incr parsed
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  dict set nets [get_full_name [get_nets -of_objects $object]] 1
  if {$slew > $worst} {
    set worst $slew
  }
}
if {$parsed != $violators} {
  error "parsed $parsed violators of $violators in the slew report"
}

set channel [open $report_file w]
puts $channel [format "%s (%s): %d pins over their limit, on %d nets, worst %.3f ns" [file tail [file dirname $db]] \
  $parasitics $violators [dict size $nets] $worst]
puts $channel $listing
close $channel
puts [format "transitions: %d pins over their limit on %d nets, worst %.3f ns (%s)" $violators [dict size $nets] \
  $worst $parasitics]
