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
set before [instance_states]

# CLOCK SLEW
# A leaf whose flops stand in two pair channels is routed round the bank column at several times its estimated
# length, so the tree stage's estimate misses its far flops. On the layout of commit 90bef73 one such leaf,
# 935 um of wire for a span of 380 um, gave a flop 154.5 ps of clock slew at sign-off's typical corner, over
# the limit of 150 ps, where the tree stage had estimated 86 ps at the slow corner. Extracted, the typical
# corner's clock slew was 0.62 to 0.73 times the slow corner's, so a clock pin under 190 ps at the slow corner
# is under 140 ps at the typical one. A pin over it gets a buf_16 as leaf driver, which took that flop to 121
# ps, and its two clock nets are routed again. This is done ahead of the global route and the timing repair,
# which then see the new driver and the earlier clock edge at those flops. Sign-off judges the clock pins of
# registers, clock gates and SRAMs, and so does this step.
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
set clock_drivers [dict create]
foreach slew [clock_sink_slews] {
  lassign $slew value iterm
  set output [[$iterm getNet] getFirstOutput]
  if {$value > $clock_slew_bound && $output ne "NULL"} {
    set driver [$output getInst]
    dict set clock_drivers [$driver getName] $driver
  }
}
set clock_reroute {}
dict for {name driver} $clock_drivers {
  if {[[$driver getMaster] getName] ne "sg13g2_buf_8"} {
    puts "clock slew: [$driver getName] ([[$driver getMaster] getName]) drives a pin over $clock_slew_bound ns and is left as it is"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  lappend clock_reroute [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
}
puts "clock slew: [llength $clock_reroute] nets of [dict size $clock_drivers] leaf drivers over $clock_slew_bound ns at the slow corner"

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

# The routing of the repairs leaves clock nets alone, so the wires of the resized leaves are removed here and
# a pin of each net is taken off and put back for the incremental global route.
foreach net $clock_reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [$net getFirstOutput]
  $iterm disconnect
  $iterm connect $net
}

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
