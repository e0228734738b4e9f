source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] guard_steps.tcl]

set ::clock_tree_built 1
flow_open
set block [ord::get_db_block]
set reports [file join $::env(REPORT_DIR) reports]
set move_limit $::env(MOVE_LIMIT)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CELLS OF THE START
set base_masters [dict create]
set fills 0
set channel [open [file join $reports base_instances.txt]]
while {[gets $channel line] >= 0} {
  lassign $line name master
  if {[string match sg13g2_fill_* $master]} {
    incr fills
  } else {
    dict set base_masters $name $master
  }
}
close $channel

set touched_nets {}
set channel [open [file join $reports touched_nets.txt]]
while {[gets $channel line] >= 0} {
  lappend touched_nets [lindex $line 0]
}
close $channel
# A touched net that the database knows only under the escaped form of its name would keep its old wires,
# which miss the pins that the patch connected, so such a list is refused.
foreach name $touched_nets {
  if {[$block findNet $name] eq "NULL" && [$block findNet [string map {[ \\[ ] \\]} $name]] ne "NULL"} {
    error "touched net $name is listed without the escapes of its database name"
  }
}

# Cells that a repair may change: the new ones and those on touched nets
set free_nets [dict create]
set free_insts [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_masters [$inst getName]]} {
    dict set free_insts $inst 1
  }
}

# ROUTING
# Each touched net gets a pin taken off and put back, which the incremental global route follows, as in the
# eco stage. The eco stage's routing leaves clock nets alone, so the wire of the clock leaf that took the
# new registers is removed here.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# The incremental global route leaves out a net that has no wire when it starts, so every net that the
# patch session created is made again here under its own name and takes over its pins. Without this the
# patch's 704 new nets stayed open, while detailed route reported no violation.
set renewed 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
    continue
  }
  set net_held [$net isDoNotTouch]
  $net rename ${name}_unrouted
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType SIGNAL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $fresh
    $inst setDoNotTouch $held
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh setDoNotTouch $net_held
  incr renewed
}
puts "new nets made again for the global route: $renewed"

set clock_nets {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getITerms]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend clock_nets $name
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}
puts "clock nets routed again: $clock_nets"
route_repairs $touched_nets 1
check_all_routed
flow_check_macros
flow_check_supplies
flow_check_constraints
flow_save
extract_whole after

# SECOND ROUND
# As in the eco stage, slew and capacitance are repaired again on the extracted result, on the touched
# nets and on every net over a limit. The first full run left two pins of an untouched clock-gate enable
# 12 ps over 1.2 ns, where the rerouted nets beside it had added coupling.
# The new cones' setup is repaired again here too. The patch session sizes them on the placement estimate,
# and on release build 8 the guard's subtract into u_strip.base[5]_reg then lost 0.4 ns to its routes.
# This round only sizes cells, which keep their extracted wires, and the 0.4 ns margin covers the pin
# changes of the rerouted nets and the 0.3 ns that sign-off must read. Buffering is left out because, with
# the extracted parasitics read, the resizer builds its buffer trees from global routes, and those of the
# patch's renewed nets stop short of their pins (RSZ-0074 on a patch net of the layout of commit 90bef73).
# The resizer times the nets of a cell that it has resized on an estimate, not on their extraction, and
# that read the points better than the extraction after rerouting: on build 9 by 0.135 ns (+0.260 against
# +0.125 ns, guard-eco-9). So the round is repeated on each new extraction while the points stay under the
# margin, up to round 4, and no further once a round gains less than 0.02 ns.
set point_pins {}
set channel [open $::env(POINTS_FILE)]
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^\S+ (\S+)\.D$} $line -> cell]} {
    lappend point_pins {*}[get_pins "[string map {[ \\[ ] \\]} $cell]/D"]
  }
}
close $channel
set guard_setup_margin 0.4
set last_round 4
set round 2
while {1} {
  set point_setup [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $point_pins -sort_by_slack] 0] slack]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "points: setup WNS slow %.3f ns after round %d, against a margin of %.1f ns" $point_setup \
    [expr {$round - 1}] $guard_setup_margin]
  puts "slew and capacitance violators after round [expr {$round - 1}]: $electrical"
  if {$electrical == 0 && $point_setup >= $guard_setup_margin} {
    break
  }
  if {$round > $last_round} {
    puts "points: margin not reached after round $last_round, the last"
    break
  }
  if {$round > 2 && $electrical == 0 && $point_setup < $previous_setup + 0.02} {
    puts [format "points: round %d gained %.3f ns, under 0.02 ns, so no further round runs" [expr {$round - 1}] \
      [expr {$point_setup - $previous_setup}]]
    break
  }
  set previous_setup $point_setup
  report_eco_timing round[expr {$round - 1}]
  set violators [file join $reports round[expr {$round - 1}]_electrical.rpt]
  set channel [open $violators]
  set over_limit {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [read $channel]] {
    set pattern [string map {[ \\[ ] \\]} $pin]
    if {[string first / $pin] >= 0} {
      set net [[sta::sta_to_db_pin [get_pins $pattern]] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $pattern]] getNet]
    }
    if {$net ne "NULL"} {
      lappend over_limit [$net getName]
    }
  }
  close $channel
  set over_limit [lsort -unique $over_limit]
  puts "nets over a limit: $over_limit"
  lappend touched_nets {*}$over_limit
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(REPORT_DIR) after_$corner.spef]
  }
  set round_start [instance_states]
  free_objects $touched_nets
  set held [hold_untouched $free_insts $free_nets]
  set start [clock seconds]
  repair_design -slew_margin 10 -cap_margin 10
  puts "repair design, round $round: [expr {[clock seconds] - $start}] s"
  set start [clock seconds]
  repair_timing -setup -setup_margin $guard_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering
  repair_timing -hold -hold_margin 0.05
  puts "timing repair, round $round: [expr {[clock seconds] - $start}] s"
  release $held
  global_connect
  legalize_repairs $round_start
  route_repairs [changed_nets $round_start] $round
  check_all_routed
  flow_check_macros
  flow_check_supplies
  flow_check_constraints
  flow_save
  extract_whole after
  incr round
}

# TIMING AFTER THE ECO
report_eco_timing after
report_check_types -max_slew -violators -digits 3 > [file join $reports transitions.rpt]
puts "transition violators: [sta::max_slew_violation_count]"

# SLACK AT THE POINTS
set file [file join $reports points_slack.rpt]
report_checks -corner slow -path_delay max -to $point_pins -group_path_count [llength $point_pins] \
  -endpoint_path_count 1 -format end -digits 3 > $file
report_checks -corner fast -path_delay min -to $point_pins -group_path_count [llength $point_pins] \
  -endpoint_path_count 1 -format end -digits 3 >> $file
report_checks -corner slow -path_delay max -to $point_pins -fields {slew cap fanout input_pin} -digits 3 >> $file

# A path found is read at once, since the next search frees it.
set setup [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $point_pins -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -corner fast -path_delay min -to $point_pins -sort_by_slack] 0] slack]
puts [format "points: setup WNS slow %.3f ns, hold WNS fast %.3f ns over %d D pins" $setup $hold [llength $point_pins]]

# RESULT
set moved [moved_cells]
set summary [open [file join $reports cells.rpt] w]
set added [dict create]
set resized [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {![dict exists $base_masters $name]} {
    dict incr added $master
  } elseif {[dict get $base_masters $name] ne $master} {
    dict incr resized "[dict get $base_masters $name] to $master"
  }
}
set gone [dict create]
dict for {name master} $base_masters {
  if {![dict exists $present $name]} {
    dict incr gone $master
  }
}
foreach {title table} [list added $added removed $gone resized $resized] {
  set total 0
  dict for {key count} $table {
    incr total $count
  }
  puts $summary "cells $title: $total"
  foreach key [lsort [dict keys $table]] {
    puts $summary [format "  %-44s %5d" $key [dict get $table $key]]
  }
}
puts $summary "fill cells removed for the finishing stage to place again: $fills"
puts $summary "existing cells moved: $moved (limit $move_limit)"
close $summary

# CHAIN FILE
# Same format as the stitching's, traced from the patched database
set chains [trace_chains]
set order [open [file join $reports scan_chains.txt] w]
set traced 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $order "$chain $position [$flop getName]"
    incr position
    incr traced
  }
}
close $order
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [expr {[$inst findITerm SCD] ne "NULL"}]
}
if {$traced != $scan_flops} {
  error "the scan chains hold $traced flops of $scan_flops"
}
puts "scan: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] /] flops"
