set db $::env(DB)
set margin 0.5
if {[info exists ::env(MARGIN)] && $::env(MARGIN) ne ""} {
  set margin $::env(MARGIN)
}
set sdc_file flow/constraints/func.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file $::env(SDC_FILE)
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# DESIGN AT THE SLOW CORNER
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# PARASITICS
# The flow's extractions rename every net that shares a cell's name before writing the SPEF, so the same is
# done here in memory. Without it those nets stay unannotated on the route database.
if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "FAIL SPEF $spef is missing"
    exit 1
  }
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
  read_spef $spef
  set parasitics "SPEF $spef ($renamed nets renamed apart from their cells)"
} elseif {$routed} {
  puts "FAIL $db is routed, and a routed database is judged on extracted parasitics only (set SPEF)"
  exit 1
} else {
  source $::env(SETRC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF"
}

set ::clock_tree_built 1
read_sdc $sdc_file
puts "$db, $sdc_file, slow corner, $parasitics"

foreach clock [get_clocks {clk_core clk_hk}] {
  if {![get_property $clock is_propagated]} {
    fail "[get_name $clock] is ideal"
  }
}

# ANNOTATION
# OpenSTA also lists drivers whose net has no load (unread inputs, spare cells' outputs) and tie cells'
# outputs, which carry no transition. Those are counted and named, and every other unannotated driver fails.
proc net_loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}

if {$spef ne ""} {
  set annotation_file [file join [file dirname $db] residency_loop_annotation.rpt]
  if {[info exists ::env(ANNOTATION_REPORT)]} {
    set annotation_file $::env(ANNOTATION_REPORT)
  }
  report_parasitic_annotation -report_unannotated > $annotation_file
  set channel [open $annotation_file]
  set annotation [split [read $channel] \n]
  close $channel

  set section ""
  set listed [dict create unannotated {} partial {}]
  set found [dict create]
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set found $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $section $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line in $annotation_file: $line"
    }
  }

  foreach section {unannotated partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
      fail "report_parasitic_annotation gave no count or list of $section drivers, see $annotation_file"
      continue
    }
    set unloaded {}
    set ties {}
    set misses {}
    foreach name [dict get $listed $section] {
      if {[string first / $name] >= 0} {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        set master [[[$iterm getInst] getMaster] getName]
      } else {
        set net [[sta::sta_to_db_port [get_ports $name]] getNet]
        set master ""
      }
      if {[net_loads $net] == 0} {
        lappend unloaded $name
      } elseif {[string match sg13g2_tie* $master]} {
        lappend ties "$name ([$net getName])"
      } else {
        lappend misses $name
      }
    }
    set label [dict get {unannotated unannotated partial "partially unannotated"} $section]
    puts "annotation: [dict get $found $section] $label drivers, [llength $unloaded] without a load,\
      [llength $ties] tie cells[expr {[llength $ties] ? " ([join $ties {, }])" : ""}]"
    if {[llength $misses]} {
      fail "[llength $misses] $label drivers with loads after reading $spef, first [lindex $misses 0]"
    }
  }
} else {
  puts "annotation: not checked, the parasitics are estimated from placement"
}

# LOOP START
# hold and restart leave the strip manager from registers, and stall is their OR with fifo_full_q, driven by
# the one cell that both hold_q and fifo_full_q reach.
set start_names {u_strip.hold_q_reg u_strip.restart_reg u_resamp.u_fifo.fifo_full_q_reg}
set start_cells {}
set start_pins {}
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    fail "loop register $name is missing or its Q is unconnected"
    continue
  }
  lappend start_cells [get_cells $name]
  lappend start_pins [get_pins $name/Q]
}
if {[llength $start_pins] != 3} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# Buffers that repair may insert on either net are followed.
proc logic_loads {net} {
  set cells {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        lappend cells [$inst getName]
      }
    }
  }
  return [lsort -unique $cells]
}

set hold_loads [logic_loads [[[$block findInst u_strip.hold_q_reg] findITerm Q] getNet]]
set full_loads [logic_loads [[[$block findInst u_resamp.u_fifo.fifo_full_q_reg] findITerm Q] getNet]]
set stall_cells {}
foreach name $full_loads {
  if {$name in $hold_loads && ![[[$block findInst $name] getMaster] isSequential]} {
    lappend stall_cells $name
  }
}
set stall_pins {}
if {[llength $stall_cells] != 1} {
  fail "expected one cell to join hold_q and fifo_full_q into stall, found [llength $stall_cells]"
} else {
  set stall_cell [$block findInst [lindex $stall_cells 0]]
  set stall_output [$stall_cell getFirstOutput]
  lappend stall_pins [get_pins [$stall_cell getName]/[[$stall_output getMTerm] getName]]
  puts "stall: [$stall_cell getName] ([[$stall_cell getMaster] getName]) drives [[$stall_output getNet] getName]"
}

# ENDPOINTS
# A loop register's Q also feeds the next flop of its scan chain, whose scan input shifts only with scan_en
# high. Those pins and antenna diodes are left out.
set loop_pins [dict create]
set scan_inputs [dict create]
set diodes [dict create]
foreach pin [concat $start_pins $stall_pins] {
  set reached [get_fanout -from $pin -endpoints_only -flat]
  puts "[get_full_name $pin]: [llength $reached] endpoints"
  foreach endpoint $reached {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      dict set diodes [get_full_name $endpoint] 1
    } elseif {[get_property $endpoint lib_pin_name] eq "SCD"} {
      dict set scan_inputs [get_full_name $endpoint] 1
    } else {
      dict set loop_pins [get_full_name $endpoint] 1
    }
  }
}
puts "[dict size $loop_pins] loop endpoints, [dict size $diodes] antenna diode pins and [dict size $scan_inputs] scan inputs\
  left out ([join [dict keys $scan_inputs] {, }])"

set named_pins [dict create]
foreach bank [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *] {
  foreach pin [get_pins -of_objects $bank -filter "name == A_MEN || name == A_REN"] {
    dict set named_pins [get_full_name $pin] 1
  }
}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $gate]
  if {![string match u_regs.* $name] && ![string match u_coef_file.* $name]} {
    dict set named_pins $name/GATE 1
  }
}
set gates_reached 0
set gates_named 0
dict for {name ->} $named_pins {
  if {[string match */GATE $name]} {
    incr gates_named
    incr gates_reached [dict exists $loop_pins $name]
  } elseif {![dict exists $loop_pins $name]} {
    fail "$name is not reached by hold, restart or fifo_full_q"
  }
}
puts "$gates_named clock gates outside u_regs and u_coef_file, $gates_reached of them reached by the loop"

# GROUPS
# SRAM enables and clock-gate enables are judged on every path into the pin, as the tree stage's report
# does. Registers and other SRAM inputs are judged on the paths that start at the loop registers, since their
# other paths are ordinary data paths.
set groups {sram "SRAM enables" gates "clock-gate enables" ring "ring registers" stage "stage registers" \
  macro "other SRAM inputs" other "other endpoints"}
set members [dict create]
foreach key [dict keys $groups] {
  dict set members $key {}
}
foreach name [lsort -dictionary [dict keys [dict merge $loop_pins $named_pins]]] {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_1P_256x48_* $master] && $pin_name in {A_MEN A_REN}} {
    set key sram
  } elseif {$master eq "sg13g2_slgcp_1" && $pin_name eq "GATE"} {
    set key gates
  } elseif {[string match RM_IHPSG13_* $master]} {
    set key macro
  } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    if {[string match u_strip.* $name]} {
      set key ring
    } else {
      set key stage
    }
  } else {
    set key other
  }
  dict lappend members $key $name
}

set expected [dict create sram 16]
dict for {key label} $groups {
  set count [llength [dict get $members $key]]
  if {$key in {sram gates ring stage} && $count == 0} {
    fail "group $label is empty"
  }
  if {[dict exists $expected $key] && $count != [dict get $expected $key]} {
    fail "group $label has $count pins, expected [dict get $expected $key]"
  }
}

# SLACK
proc worst_paths {args} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $result $name] || $slack < [dict get $result $name]} {
      dict set result $name $slack
    }
  }
  return $result
}

set every_path_pins [get_pins [concat [dict get $members sram] [dict get $members gates]]]
set every_path [worst_paths -to $every_path_pins]
set loop_path [worst_paths -from $start_cells -to [get_pins [dict keys $loop_pins]]]

set slacks [dict create]
set judged_by [dict create]
set untimed [dict create]
dict for {key label} $groups {
  foreach name [dict get $members $key] {
    if {$key in {sram gates}} {
      set source $every_path
      dict set judged_by $name every
    } else {
      set source $loop_path
      dict set judged_by $name loop
    }
    if {[dict exists $source $name]} {
      dict set slacks $name [dict get $source $name]
    } else {
      dict lappend untimed $key $name
    }
  }
}

# REPORT
set total 0
set under_total 0
set worst_slack ""
set worst_pin ""
puts ""
puts [format "%-20s %9s %-11s %10s %6s  %s" group endpoints paths "worst ns" under "worst endpoint"]
dict for {key label} $groups {
  set names [dict get $members $key]
  if {![llength $names]} {
    continue
  }
  set group_worst ""
  set group_pin ""
  set under 0
  set timed 0
  foreach name $names {
    if {![dict exists $slacks $name]} {
      continue
    }
    incr timed
    set slack [dict get $slacks $name]
    if {$slack < $margin} {
      incr under
    }
    if {$group_worst eq "" || $slack < $group_worst} {
      set group_worst $slack
      set group_pin $name
    }
  }
  incr total $timed
  incr under_total $under
  if {$group_worst ne "" && ($worst_slack eq "" || $group_worst < $worst_slack)} {
    set worst_slack $group_worst
    set worst_pin $group_pin
  }
  set paths [expr {$key in {sram gates} ? "every path" : "from loop"}]
  if {$group_worst eq ""} {
    puts [format "%-20s %9d %-11s %10s %6d  %s" $label [llength $names] $paths - 0 "no timed path"]
  } else {
    puts [format "%-20s %9d %-11s %10.3f %6d  %s" $label [llength $names] $paths $group_worst $under $group_pin]
  }
}

set misses {}
dict for {name slack} $slacks {
  if {$slack < $margin} {
    lappend misses [list $name $slack]
  }
}
foreach miss [lsort -real -index 1 $misses] {
  puts [format "  under the margin: %7.3f ns  %s (%s)" [lindex $miss 1] [lindex $miss 0] \
    [expr {[dict get $judged_by [lindex $miss 0]] eq "loop" ? "from the loop registers" : "every path"}]]
}

dict for {key names} $untimed {
  fail "[llength $names] [dict get $groups $key] have no timed setup path, first [lindex $names 0]"
}

set loop_worst [lindex [lsort -real -stride 2 -index 1 $loop_path] 1]
set loop_pin [lindex [lsort -real -stride 2 -index 1 $loop_path] 0]
if {$loop_worst ne ""} {
  puts [format "paths from the loop registers alone: worst %.3f ns at %s" $loop_worst $loop_pin]
}

# WORST PATH
if {$worst_pin ne ""} {
  puts ""
  if {[dict get $judged_by $worst_pin] eq "loop"} {
    report_checks -path_delay max -from $start_cells -to [get_pins $worst_pin] -fields {slew cap fanout input_pin} \
      -digits 3
  } else {
    report_checks -path_delay max -to [get_pins $worst_pin] -fields {slew cap fanout input_pin} -digits 3
  }
} else {
  fail "no loop endpoint has a timed path"
}

# SUMMARY
if {$worst_slack ne ""} {
  puts [format "residency loop: worst slack %.3f ns at %s, %d endpoints, %d under %.3f ns" $worst_slack $worst_pin \
    $total $under_total $margin]
}
if {$under_total > 0} {
  fail [format "%d endpoints under %.3f ns" $under_total $margin]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {![llength $failures]} {
  puts [format "PASS residency loop at least %.3f ns" $margin]
}
exit [expr {[llength $failures] ? 1 : 0}]
