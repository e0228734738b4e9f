set insertion_limit 2.7
set skew_limit 0.6

set db $::env(DB)
set sdc_file flow/constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set report_file [file join [file dirname $db] clock_report.rpt]
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}

# DESIGN AT THE SLOW CORNER
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $db
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(SETRC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $sdc_file

set block [ord::get_db_block]
set lines {}
set failures {}
proc note {text} {
  lappend ::lines $text
  puts $text
}

# CLOCK NETWORK
# Walks each clock from its port through buffers and clock gates. A sink is a clocked pin of any other cell.
# Inverters are refused, since the arrivals below are taken for the rising edge only.
proc walk_clock {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  set result [dict create sinks {} gates {} buffers 0 direct 0 strays {}]
  set root [$bterm getNet]
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match sg13g2_*lgcp_* $master]} {
        dict lappend result gates $pin
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[$iterm isClocked]} {
        dict lappend result sinks $pin
        if {$net eq $root} {
          dict incr result direct
        }
        continue
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        dict incr result buffers
        set next [[$inst getFirstOutput] getNet]
      } elseif {[string match sg13g2_inv_* $master] && [[$inst getFirstOutput] getNet] eq "NULL"} {
        continue
      } else {
        dict lappend result strays "$pin ($master)"
        continue
      }
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $result
}

# ARRIVALS
# The latest arrival is the late (max) path with the SDC's derate and the earliest the early (min) path, both
# for the rising edge at the slow corner, counted from the clock port.
proc measure {clock judged} {
  set network [walk_clock $clock]
  set sinks [dict get $network sinks]
  note "$clock: [llength $sinks] sinks, [llength [dict get $network gates]] clock gates,\
    [dict get $network buffers] buffers on the way"

  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend ::failures "$clock is ideal"
  }
  if {[dict get $network direct] > 0 || [dict get $network buffers] == 0} {
    lappend ::failures "$clock has no tree: [dict get $network direct] sinks hang on the port net,\
      [dict get $network buffers] buffers"
  }
  if {[llength [dict get $network strays]]} {
    lappend ::failures "$clock reaches [llength [dict get $network strays]] cells that are neither buffer,\
      gate nor sink, first [lindex [dict get $network strays] 0]"
  }
  if {![llength $sinks]} {
    lappend ::failures "$clock: no sink found"
    return
  }

  set late {}
  set early {}
  foreach name $sinks {
    set pin [get_pins $name]
    lappend late [list [get_property $pin arrival_max_rise] $name]
    lappend early [list [get_property $pin arrival_min_rise] $name]
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late end] insertion latest_sink
  lassign [lindex $late 0] first_late earliest_sink
  set skew [expr {$insertion - $first_late}]
  set early_skew [expr {[lindex $early end 0] - [lindex $early 0 0]}]

  note [format "  insertion %.3f ns (latest arrival, %s)" $insertion $latest_sink]
  note [format "  earliest  %.3f ns (%s)" $first_late $earliest_sink]
  note [format "  skew      %.3f ns over the late arrivals, %.3f ns over the early ones" $skew $early_skew]
  note [format "  early arrivals from %.3f to %.3f ns" [lindex $early 0 0] [lindex $early end 0]]
  set slews [lmap name $sinks {get_property [get_pins $name] slew_max_rise}]
  note [format "  clock slew at the sinks up to %.3f ns" [tcl::mathfunc::max {*}$slews]]

  set gate_arrivals [lmap name [dict get $network gates] {get_property [get_pins $name] arrival_max_rise}]
  if {[llength $gate_arrivals]} {
    note [format "  clock-gate CLK pins from %.3f to %.3f ns (not sinks)" \
      [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals]]
  }

  set macros [lsearch -all -inline -glob $sinks */A_CLK]
  if {[llength $macros]} {
    set macro_arrivals [lmap name $macros {get_property [get_pins $name] arrival_max_rise}]
    note [format "  %d SRAM clock pins from %.3f to %.3f ns" [llength $macros] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }

  if {$judged} {
    if {$insertion > $::insertion_limit} {
      lappend ::failures [format "%s insertion %.3f ns over %.1f ns" $clock $insertion $::insertion_limit]
    }
    if {$skew > $::skew_limit} {
      lappend ::failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $::skew_limit]
    }
  }
}

note "$db, $parasitics, slow corner"
measure clk_core 1
measure clk_hk 0

if {[llength $failures]} {
  foreach failure $failures {
    note "FAIL $failure"
  }
} else {
  note [format "PASS clk_core within %.1f ns insertion and %.1f ns skew" $insertion_limit $skew_limit]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
