source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

set ::clock_tree_built 1
flow_open
set block [ord::get_db_block]
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# NET NAMES
eval $rename_nets
puts "net names: $renamed nets renamed apart from their cells"

# PARASITICS BEFORE THE ECO
file delete [file join $reports eco_slack.rpt]
read_corner_parasitics $::env(IN_DB) before

# NETS TO ROUTE AGAIN
# A net that still breaks the antenna rule after the route stage's repair keeps its long Metal2 end however
# often diodes are added, so it is routed again from new guides.
set reroute_nets {}
set antenna_input [file join $reports input_antenna.rpt]
check_antennas -report_file $antenna_input
set channel [open $antenna_input]
foreach {-> name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
  lappend reroute_nets $name
}
close $channel
puts "nets to route again for antennas: [llength $reroute_nets]"
report_eco_timing before

# CLOCK SLEW
# A leaf whose flops stand in two pair channels is routed round the bank column at several times its estimated
# length, and the tree stage's estimate misses it. On the layout of commit 90bef73 the leaf of
# u_strip.plan_slot[5]_reg also held two flops of the next channel up, and its 935 um of wire for a span of
# 380 um gave that flop 154.5 ps of clock slew at sign-off's typical corner, over the limit of 150 ps, and the
# latest clock arrival of the block. Extracted, the typical corner's clock slew was 0.62 to 0.73 times the slow
# corner's, so a sink under 190 ps at the slow corner is under 140 ps at the typical one. A sink over it moves
# to the nearest leaf of the same clock gate or root that has room under the fanout limit, where that leaf's
# buffer is nearer than its own, and otherwise its buf_8 leaf buffer becomes a buf_16. The nets are routed
# again and the design is extracted again before the timing repair, so that the repair sees the new clock
# arrivals. Sign-off judges the clock pins of registers, clock gates and SRAMs, and so does this step.
set clock_slew_bound 0.19
proc clock_sink_slews {} {
  set slews {}
  foreach net [get_nets -hierarchical *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isClocked]} {
        lappend slews [list [get_property $pin slew_max] $iterm]
      }
    }
  }
  if {![llength $slews]} {
    error "no clock pin of a register, clock gate or SRAM found on a clock net"
  }
  return $slews
}

# The first driver above a net that is not a buffer, or the net itself at a port
proc clock_root {net} {
  set output [$net getFirstOutput]
  while {$output ne "NULL" && [string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
    set net [[[$output getInst] findITerm A] getNet]
    set output [$net getFirstOutput]
  }
  return [expr {$output eq "NULL" ? [$net getName] : [[$output getInst] getName]}]
}

# Sinks that a leaf can still take, or -1 for a net that drives anything but sinks. As in the tree stage, the
# leaves of the strip manager and the register port take six sinks, others eight.
proc leaf_room {net} {
  set sinks 0
  set limit 8
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![$iterm isClocked]} {
      return -1
    }
    incr sinks
    if {[regexp {^u_(strip|regs)\.} [[$iterm getInst] getName]]} {
      set limit 6
    }
  }
  return [expr {$limit - $sinks}]
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

set leaves [dict create]
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $output ne "NULL" &&
      [string match sg13g2_buf_* [[[$output getInst] getMaster] getName]] && [leaf_room $net] >= 0} {
    dict lappend leaves [clock_root $net] $net
  }
}

set clock_before [instance_states]
set clock_reroute {}
set moved_sinks 0
set resized_leaves 0
foreach slew [clock_sink_slews] {
  lassign $slew value iterm
  set net [$iterm getNet]
  set output [$net getFirstOutput]
  if {$value <= $clock_slew_bound || $output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  set nearest [distance $iterm $driver]
  set target NULL
  foreach leaf [dict get $leaves [clock_root $net]] {
    if {$leaf eq $net || [leaf_room $leaf] < 1} {
      continue
    }
    set reach [distance $iterm [[$leaf getFirstOutput] getInst]]
    if {$reach < $nearest} {
      set nearest $reach
      set target $leaf
    }
  }
  if {$target ne "NULL"} {
    $iterm disconnect
    $iterm connect $target
    lappend clock_reroute $net $target
    incr moved_sinks
    puts "clock slew: [[$iterm getInst] getName] moved from [$net getName] to [$target getName]"
  } elseif {[[$driver getMaster] getName] eq "sg13g2_buf_8"} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    lappend clock_reroute [[$driver findITerm A] getNet] $net
    incr resized_leaves
    puts "clock slew: [$driver getName] made sg13g2_buf_16"
  } else {
    puts "clock slew: [[$iterm getInst] getName] over $clock_slew_bound ns on [$net getName], left as it is"
  }
}
puts "clock slew: $moved_sinks sinks moved and $resized_leaves leaf buffers resized over $clock_slew_bound ns at the slow corner"

# The routing of the repairs leaves clock nets alone, so their wires are removed here and a pin of each is
# taken off and put back for the incremental global route.
if {[llength $clock_reroute]} {
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  global_route -start_incremental
  legalize_repairs $clock_before
  foreach net [lsort -unique $clock_reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [$net getFirstOutput]
    $iterm disconnect
    $iterm connect $net
  }
  route_repairs {} clock
  flow_save
  extract_whole before
  set clock_slew [tcl::mathfunc::max {*}[lmap slew [clock_sink_slews] {lindex $slew 0}]]
  puts [format "clock slew after the clock step: %.3f ns at the slow corner" $clock_slew]
  report_eco_timing clock
}

# REPAIR
# The incremental global route starts ahead of the repair, so that it follows every net that the repair
# touches. The margins cover the estimate that new and resized nets get until they are routed.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# Without an estimate of its own the resizer times the nets that it changes by wire load models, which gave
# repairs that the extraction then undid. The global route estimate is made first and the extracted
# parasitics are read over it, so that only new and changed nets keep the estimate.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(REPORT_DIR) before_$corner.spef]
}
set before [instance_states]

set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "repair design: [expr {[clock seconds] - $start}] s"

# A resized driver's net falls back to the global route estimate, which misses the router's detours round
# the bank column. With a margin of 0.05 ns the repair read +0.152 ns and the routed result was -0.294 ns,
# so the setup margin is 0.5 ns.
set start [clock seconds]
repair_timing -setup -setup_margin 0.5 -repair_tns 100
puts "setup repair: [expr {[clock seconds] - $start}] s"

set start [clock seconds]
repair_timing -hold -hold_margin 0.05
puts "hold repair: [expr {[clock seconds] - $start}] s"
global_connect

# LEGALIZATION AND ROUTING
legalize_repairs $before
set touched_nets [changed_nets $before]

# Each net to route again gets a pin taken off and put back, which the incremental global route follows.
foreach name $reroute_nets {
  set net [$block findNet $name]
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
  lappend touched_nets $name
}
route_repairs $touched_nets 1

flow_check_macros
flow_check_supplies
flow_check_constraints
flow_save

# PARASITICS AFTER THE ECO
extract_whole after

# SECOND ROUND
# The repair counts antenna diodes as fanout, which sign-off does not, and it split three nets that had more
# than eight loads only with their diodes. The one-drive buffers it added drove over a millimetre of routed
# wire at up to 1.73 ns. New
# nets are sized on the global route's estimate, so slew and capacitance are repaired again on the extracted
# parasitics of the routed result, and the nets that this touches are routed again.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance violators after round 1: $electrical"
if {$electrical > 0} {
  report_eco_timing round1
  global_route -start_incremental

  # The global routes no longer reach the pins that the first round added, and the resizer stopped on them
  # (RSZ-0074), so nets that this round creates are estimated from placement.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(REPORT_DIR) after_$corner.spef]
  }
  set before [instance_states]
  set start [clock seconds]
  repair_design -slew_margin 10 -cap_margin 10
  puts "repair design, round 2: [expr {[clock seconds] - $start}] s"
  global_connect
  legalize_repairs $before
  route_repairs [changed_nets $before] 2

  flow_check_macros
  flow_check_supplies
  flow_check_constraints
  flow_save
  extract_whole after
}

# TIMING AFTER THE ECO
report_eco_timing after
set clock_slew [tcl::mathfunc::max {*}[lmap slew [clock_sink_slews] {lindex $slew 0}]]
puts [format "clock slew after: %.3f ns at the slow corner, against %.2f ns" $clock_slew $clock_slew_bound]
