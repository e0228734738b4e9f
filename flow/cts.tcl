source [file join [file dirname [info script]] checks.tcl]

flow_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5
set clock_buffer sg13g2_buf_16

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them early. Their clock pins are taken off
# the net here and hung on the register tree once it is built, so that they are balanced with the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# CLOCK GATES
# Global placement leaves a gate next to its enable logic, up to 800 um from its registers. The tree
# builder roots the gated branch at the middle of the registers, and the gate's weak output would drive
# that wire, so each gate is moved to the middle of its registers' bounding box.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  incr moved
}
puts "clock gates: $moved moved to their registers"

# TRUNK
# clk_core enters at the south-west corner. A buffer at the pin and one every 750 um or less carry it to
# the centroid of its sinks, where the tree starts. Longer segments are slower per micron and shorter
# ones add a buffer delay each.
set trunk_spacing 750.0
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set sum_x 0.0
set sum_y 0.0
set sinks 0
set sink_pins $macro_clocks
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    foreach gated [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {[$gated isInputSignal]} {
        lappend sink_pins $gated
      }
    }
  } else {
    lappend sink_pins $iterm
  }
}
foreach iterm $sink_pins {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set tap_x [expr {round($sum_x / $sinks)}]
set tap_y [expr {round($sum_y / $sinks)}]

set core [$block getCoreArea]
set trunk_length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
set segments [expr {int(ceil($trunk_length / ($trunk_spacing * $dbu)))}]
set loads [$port_net getITerms]
set master [[ord::get_db] findMaster $clock_buffer]
set driver_net $port_net
for {set index 0} {$index <= $segments} {incr index} {
  set fraction [expr {double($index) / $segments}]
  set x [expr {max([$core xMin], round($pin_x + $fraction * ($tap_x - $pin_x)))}]
  set y [expr {max([$core yMin], round($pin_y + $fraction * ($tap_y - $pin_y)))}]
  set buffer [odb::dbInst_create $block $master clock_trunk_$index]
  set net [odb::dbNet_create $block clock_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driver_net $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver_net
}
puts [format "trunk: %d buffers over %.0f um to (%.0f, %.0f), centroid of %d sinks" [expr {$segments + 1}] \
  [expr {$trunk_length / $dbu}] [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}] $sinks]

# CLOCK TREE
# IHP's fanout limit of 8 binds every clock net. Flops and clock gates are clustered by six, the gates
# within 200 um, and buffers stand 250 um apart on the long branches. The clock nets get no non-default
# rule, since repair_timing after the tree can stop with ODB-0445 on nets that carry one.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list sg13g2_buf_8 $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 6 -distance_between_buffers 250 \
  -macro_clustering_size 6 -macro_clustering_max_diameter 200 -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none
detailed_placement

# CLOCK FANOUT
# Where the branches of a gated tree are short, the tree builder leaves out the buffers of its inner levels
# and one buffer drives up to 32 others. The eviction-guard change adds flops to the leaves of the strip
# manager and the register port, so those leaves drive six sinks at most. The loads of a clock net over
# its limit are halved along the longer side of their box until each part fits, and each part gets a
# buffer of its own on the net.
proc fanout_limit {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] && [regexp {^u_(strip|regs)\.} [[$iterm getInst] getName]]} {
      return 6
    }
  }
  return 8
}
proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] || [$iterm isClocked] ? $iterm : [continue]}}]
}
proc halve {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points [lmap iterm $loads {concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > [fanout_limit $net]} {
    lappend crowded $net
  }
}
set split 0
foreach net $crowded {
  foreach part [halve [clock_loads $net] [fanout_limit $net]] {
    set buffer [odb::dbInst_create $block $master clkbuf_split_$split]
    set leaf [odb::dbNet_create $block clknet_split_$split]
    $leaf setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "clock fanout: $split buffers added"
if {$split} {
  detailed_placement
}

# BALANCER OVERSHOOT
# The tree builder's latency balancer works from its own delay model and leaves the branches that it delays
# up to 0.15 ns later than the latest branch that needed no delay. Delay buffers are taken out of such
# branches, top first, as long as every sink below stays within 0.45 ns of that latest branch and the
# net above stays within its fanout limit.
set sinks_below [dict create]
set delay_buffers {}
proc collect_sinks {net} {
  global sinks_below delay_buffers
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[$iterm isClocked] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers $inst
      }
      lappend pins {*}[collect_sinks [$output getNet]]
    }
  }
  dict set sinks_below [$net getName] $pins
  return $pins
}
proc latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}
proc earliest {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

estimate_parasitics -placement
set all_sinks [collect_sinks $driver_net]
set delayed {}
foreach inst $delay_buffers {
  foreach pin [dict get $sinks_below [[[$inst getFirstOutput] getNet] getName]] {
    dict set delayed [get_full_name $pin] 1
  }
}
set undelayed [lmap pin $all_sinks {expr {[dict exists $delayed [get_full_name $pin]] ? [continue] : $pin}}]
set ceiling [latest $undelayed]
set floor [expr {$ceiling - 0.45}]
set before [latest $all_sinks]
set removed 0
while 1 {
  set candidate ""
  foreach inst $delay_buffers {
    set output [$inst getFirstOutput]
    set pins [dict get $sinks_below [[$output getNet] getName]]
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set upstream [[$inst findITerm A] getNet]
    set merged [expr {[llength [clock_loads $upstream]] - 1 + [llength [clock_loads [$output getNet]]]}]
    if {$merged <= [fanout_limit $upstream] && [latest $pins] > $ceiling && [earliest $pins] - $delay >= $floor} {
      set candidate $inst
      break
    }
  }
  if {$candidate eq ""} {
    break
  }
  set output [$candidate getFirstOutput]
  set upstream [[$candidate findITerm A] getNet]
  set downstream [$output getNet]
  foreach iterm [$downstream getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  set delay_buffers [lsearch -all -inline -exact -not $delay_buffers $candidate]
  odb::dbInst_destroy $candidate
  odb::dbNet_destroy $downstream
  incr removed
  estimate_parasitics -placement
}
puts [format "balancer: %d of %d delay buffers removed, latest sink %.3f ns before, %.3f after, %.3f undelayed" \
  $removed [expr {$removed + [llength $delay_buffers]}] $before [latest $all_sinks] $ceiling]

# LEAF BUFFERS
# The tree builder draws every buffer as buf_16, which a leaf of six to eight flops does not need. In the
# register port's bins the leaves took 5,500 um2, 7% of the row area, where the eviction-guard change needs
# room, so the buffers that drive only flops become buf_8.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set downsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set leaf 1
  foreach iterm [clock_loads [$output getNet]] {
    if {![$iterm isClocked] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_master
    incr downsized
  }
}
puts "leaf buffers: $downsized of $clock_buffer made sg13g2_buf_8"

# CLOCK SLEW
# Legalization can push a leaf buffer out of a full channel, hundreds of microns from its flops, and the
# far flops then see a slow edge. Sign-off allows 150 ps at the typical corner. The buffer of such a leaf
# goes back to the middle of its flops first. A leaf that is still slow is cut in two halves, the second on
# a buffer beside the first, or behind a buffer of its own where the net above has no load to spare.
# The estimate is taken at the slow corner against 130 ps. A flop 550 um from its driver read 154 ps here
# and 158 ps at sign-off's typical corner once routed, so 150 ps left no margin. The repair runs again
# after the last legalization, which had moved that flop's net past the limit.
proc slow_leaves {sinks} {
  set leaves {}
  foreach pin $sinks {
    if {[get_property $pin slew_max_rise] > 0.13} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

set slew_buffers 0
set slew_master [[ord::get_db] findMaster $clock_buffer]
proc repair_clock_slew {sinks} {
  global block slew_master slew_buffers
  set moved 0
  dict for {name net} [slow_leaves $sinks] {
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set loads [clock_loads $net]
      set x [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / [llength $loads])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / [llength $loads])}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
    estimate_parasitics -placement
  }

  set still_slow [slow_leaves $sinks]
  dict for {name net} $still_slow {
    lassign [halve [clock_loads $net] [expr {([llength [clock_loads $net]] + 1) / 2}]] near far
    set driver [[$net getFirstOutput] getInst]
    set parent $net
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set above [[$driver findITerm A] getNet]
      if {[llength [clock_loads $above]] < [fanout_limit $above]} {
        set parent $above
      }
    }
    set leaf [odb::dbNet_create $block clknet_slew_$slew_buffers]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $slew_master clkbuf_slew_$slew_buffers]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr slew_buffers
  }
  puts "clock slew: $moved leaf buffers moved to their flops, [dict size $still_slow] leaves cut in two"
  if {[dict size $still_slow]} {
    detailed_placement
    estimate_parasitics -placement
  }
  return [expr {$moved + [dict size $still_slow]}]
}
repair_clock_slew $all_sinks

# SRAM CLOCK BRANCHES
# Each SRAM gets a branch of its own from the latest buffer of the ungated tree within 200 um that has a
# load to spare, or from the nearest one if none is that close. Buffers are added to the branch, one a round, until the clock pin is within 0.1 ns of the latest
# sink. The late SRAM clock moves part of the read path's margin to the fill's enable and write-enable
# paths, which start from the dividers' registers and are the tightest paths into the banks.
set ungated {}
set queue [list $driver_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend ungated $inst
        lappend queue $output
      }
    }
  }
}

set target [latest $all_sinks]
set radius [expr {200 * $dbu}]
set branches {}
set index 0
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set source ""
  foreach inst $ungated {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [clock_loads $net]] >= [fanout_limit $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set inside [expr {$distance <= $radius}]
    if {$source eq "" || ($inside && (!$source_inside || $arrival > $source_arrival)) ||
        (!$inside && !$source_inside && $distance < $source_distance)} {
      set source $inst
      set source_inside $inside
      set source_arrival $arrival
      set source_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $master clkbuf_macro_${index}_0]
  set net [odb::dbNet_create $block clknet_macro_${index}_0]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$source getFirstOutput] getNet]
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend branches [list $pin $buffer $target [[$source getFirstOutput] getNet] $index 1]
  incr index
}

set rounds 0
while {$rounds < 8} {
  estimate_parasitics -placement
  set growing 0
  set next {}
  foreach branch $branches {
    lassign $branch pin first target source index stages
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[get_property [get_pins $name] arrival_max_rise] < $target - 0.1} {
      set buffer [odb::dbInst_create $block $master clkbuf_macro_${index}_$stages]
      set net [odb::dbNet_create $block clknet_macro_${index}_$stages]
      $net setSigType CLOCK
      [$first findITerm A] disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      [$first findITerm A] connect $net
      $buffer setLocation {*}[$first getLocation]
      $buffer setPlacementStatus PLACED
      set first $buffer
      incr stages
      incr growing
    }
    lappend next [list $pin $first $target $source $index $stages]
  }
  set branches $next
  if {!$growing} {
    break
  }
  incr rounds
}
foreach branch $branches {
  lassign $branch pin first target source index stages
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  puts [format "%s: %d buffers from %s, %.3f ns against %.3f ns" [[$pin getInst] getName] $stages \
    [$source getName] [get_property [get_pins $name] arrival_max_rise] $target]
}

detailed_placement

# PROPAGATED CLOCKS
# The SDC now propagates both clocks and hangs the port budgets on the mean arrival at the registers.
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement

proc report_timing_summary {file} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-4s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# CLOCK TREE SUMMARY
# Levels count the buffers and clock gates between the pin and a sink.
proc clock_levels {port} {
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set buffers 0
  set gates 0
  set depths {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {$master eq "sg13g2_slgcp_1"} {
        incr gates
      } elseif {[$iterm isClocked]} {
        lappend depths $depth
        continue
      } else {
        incr buffers
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [format "%-8s %5d sinks, %4d buffers, %3d clock gates, levels %d to %d" $port [llength $depths] \
    $buffers $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

tee -file [file join $reports clock_tree.rpt] {report_cts}
set channel [open [file join $reports clock_tree.rpt] a]
foreach port {clk_core clk_hk} {
  puts $channel [clock_levels $port]
  puts [clock_levels $port]
}
close $channel
report_timing_summary [file join $reports timing_before_repair.rpt]

# DESIGN REPAIR
# The margins cover nets that routing makes longer than their estimate.
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# A margin of 0.3 ns covers what routing takes. The residency loop must keep 0.5 ns for the eviction guard,
# so the strip banks and the pipeline's clock gates take 0.2 ns more setup uncertainty at their clock pins
# while the stage repairs. Moving the gates to their registers had left a weak enable driver on a long
# wire at 0.329 ns.
set loop_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *] \
  -filter "name == A_CLK"]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  if {![string match u_regs.* [get_full_name $gate]] && ![string match u_coef_file.* [get_full_name $gate]]} {
    lappend loop_clock_pins [get_pins -of_objects $gate -filter "name == CLK"]
  }
}
set_clock_uncertainty -setup 0.4 $loop_clock_pins
repair_timing -setup -setup_margin 0.3 -repair_tns 100
unset_clock_uncertainty -setup $loop_clock_pins

# SRAM INPUT BUFFERS
# No wire crosses a strip bank, so a net from one channel to another is routed round the column at about
# three times its estimated length, and its SRAM pins saw up to 2.1 ns of slew against 0.595 ns. Each SRAM
# input on such a net, or slow already by the estimate, gets a buffer at its pin, so that the long wire only
# has to meet a standard cell's limit. A small buffer that drives the detour is sized up as well.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + 2 * $dbu}] [expr {[$box yMin] + 2 * $dbu}] \
      [expr {[$box xMax] - 2 * $dbu}] [expr {[$box yMax] - 2 * $dbu}]]
  }
}
proc crosses_macro {net} {
  global macro_boxes
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x_low [expr {min($x, $driver_x)}]
    set x_high [expr {max($x, $driver_x)}]
    set y_low [expr {min($y, $driver_y)}]
    set y_high [expr {max($y, $driver_y)}]
    foreach box $macro_boxes {
      lassign $box box_x_low box_y_low box_x_high box_y_high
      if {$x_low < $box_x_high && $box_x_low < $x_high && $y_low < $box_y_high && $box_y_low < $y_high} {
        return 1
      }
    }
  }
  return 0
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"]
set pin_buffers 0
set resized 0
foreach pin $sram_pins {
  if {[get_property $pin is_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $driver_master]} {
    continue
  }
  set detour [crosses_macro $net]
  if {!$detour && [get_property $pin slew_max] < 0.35} {
    continue
  }
  if {$detour && $driver_master in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [$driver getName] sg13g2_buf_4
    incr resized
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name sram_input_$pin_buffers -net_name sram_input_net_$pin_buffers
  incr pin_buffers
}
estimate_parasitics -placement
puts "sram inputs: $pin_buffers buffers at pins, $resized drivers of routes round a bank sized up"

# SRAM INPUT HOLD
# The SRAM inputs need 0.85 to 1.08 ns of hold at the slow corner. Each input that misses gets delay cells
# in the channel, one a round, rather than buffers spread along its paths by hold repair. A dlygate4sd3_1
# takes about 0.7 ns at the slow corner and goes on inputs with more than 1 ns of setup slack, and the
# 0.28 ns dlygate4sd1_1 on those with 0.6 to 1 ns, so that 0.3 ns of setup slack is left. These pins lost up
# to 0.12 ns of hold at the fast corner from this estimate to the extracted routing.
# Elsewhere the margin of 0.12 ns covers the port paths. Their budgets hang on a register chosen by its mean
# arrival, and that choice differs when each corner is timed alone, as sign-off does, which took 0.08 ns
# from an input's hold at the fast corner.
set hold_margin 0.12
set sram_hold_margin 0.15

# A strip bank's A_MEN is the OR of the read and the fill's write enable. Its short path comes from the read
# side, while the write side is the residency loop's critical path, and a delay cell at the pin took 0.65 ns
# of the loop's 0.5 ns margin. The same held for A_WEN, where a cell at the pin delayed the fill's 20-stage
# write decode. So the search walks back from the pin through buffers and inverters, and at a gate with
# some inputs whose hold is met it goes on along the short inputs only. The delay cells go where the walk
# stops, and at the pin itself where no gate splits the short paths from the long ones.
proc narrow_hold_sites {pin margin depth} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$depth > 8 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] ||
      [[[$driver getInst] getMaster] isBlock]} {
    return {}
  }
  set inputs [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == input"]
  set short {}
  foreach input $inputs {
    set slack [get_property $input slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      lappend short $input
    }
  }
  if {[llength $inputs] == 1 && [llength $short] == 1} {
    return [narrow_hold_sites [lindex $short 0] $margin [expr {$depth + 1}]]
  }
  if {![llength $short] || [llength $short] == [llength $inputs]} {
    return {}
  }
  set sites {}
  foreach input $short {
    set further [narrow_hold_sites $input $margin [expr {$depth + 1}]]
    lappend sites {*}[expr {[llength $further] ? $further : [list $input]}]
  }
  return $sites
}
proc hold_sites {pin margin} {
  set sites [narrow_hold_sites $pin $margin 0]
  return [expr {[llength $sites] ? $sites : [list $pin]}]
}

# The loop's clock pins keep 0.5 ns more setup uncertainty while the delay cells go in, so that no
# delay is placed where it would take the loop's margin.
set_clock_uncertainty -setup 0.7 $loop_clock_pins
set delay_cells 0
set gate_sites 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach pin $sram_pins {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $sram_hold_margin} {
      continue
    }
    foreach site [hold_sites $pin $sram_hold_margin] {
      set setup [get_property $site slack_max]
      if {![string is double -strict $setup]} {
        continue
      }
      if {$setup > 1.0} {
        dict set short [get_full_name $site] [list $site sg13g2_dlygate4sd3_1]
      } elseif {$setup > 0.6} {
        dict set short [get_full_name $site] [list $site sg13g2_dlygate4sd1_1]
      }
    }
  }
  if {![dict size $short]} {
    break
  }
  # The sites are taken in the order of their names. Sorted as objects they came in the order of their
  # addresses, which changes from run to run, and so did the delay cells' names and their legalization.
  foreach name [lsort [dict keys $short]] {
    lassign [dict get $short $name] site cell
    lassign [[sta::sta_to_db_pin $site] getAvgXY] found x y
    if {![[[[sta::sta_to_db_pin $site] getInst] getMaster] isBlock]} {
      incr gate_sites
    }
    insert_buffer -buffer_cell $cell -load_pins $site -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name sram_hold_$delay_cells -net_name sram_hold_net_$delay_cells
    incr delay_cells
  }
  estimate_parasitics -placement
}
puts "sram hold: $delay_cells delay cells, $gate_sites of them on short inputs behind the pin"

# DESIGN REPAIR AFTER DELAY CELLS
# The delay cells are held while the nets around them are repaired, so that none is resized into a buffer.
set delay_instances [get_cells -quiet sram_hold_*]
if {[llength $delay_instances]} {
  set_dont_touch $delay_instances
}
repair_design -slew_margin 20 -cap_margin 20
if {[llength $delay_instances]} {
  unset_dont_touch $delay_instances
}

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -setup $loop_clock_pins

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
repair_clock_slew $all_sinks
flow_check_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_timing_summary [file join $reports timing.rpt]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pin} -digits 3 > [file join $reports setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pin} -digits 3 > [file join $reports hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.rpt]

# RESIDENCY LOOP
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set strip_banks [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *]
set loop_endpoints [get_pins -of_objects $strip_banks -filter "name == A_MEN || name == A_REN"]
foreach gate $clock_gates {
  if {![string match u_regs.* [get_full_name $gate]] && ![string match u_coef_file.* [get_full_name $gate]]} {
    lappend loop_endpoints [get_pins -of_objects $gate -filter "name == GATE"]
  }
}
set core_clock [get_clocks clk_core]
report_checks -corner slow -path_delay max -from $core_clock -to $loop_endpoints -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 3 > [file join $reports residency_loop.rpt]
set loop_path [lindex [find_timing_paths -path_delay max -from $core_clock -to $loop_endpoints -sort_by_slack] 0]
puts [format "residency loop: worst slack %.3f ns at %s" [get_property $loop_path slack] \
  [get_full_name [get_property $loop_path endpoint]]]

tee -file [file join $reports area.rpt] {report_design_area}

flow_check_macros
flow_check_constraints

# SHIFT MODE RESET REMOVAL
# In shift the synchronizers pass rst_core_n and rst_hk_n straight through, and the ports are timed from
# the mean clock arrival, so the synchronizer flops, which a port reaches directly, missed removal by up to
# 0.23 ns. The functional constraints cut hold from the resets, so the shift constraints are read for this
# step, after the functional hold exceptions on the resets are taken off. It comes last because OpenSTA
# can't take back an input delay with a reference pin. Each miss gets a delay cell at its pins, one a round.
set reset_ports [get_ports {rst_core_n rst_hk_n}]
set removal_margin 0.1
unset_path_exceptions -hold -from [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports rst_hk_n]
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
set reset_cells 0
for {set round 0} {$round < 3} {incr round} {
  set groups [dict create]
  foreach path [find_timing_paths -from $reset_ports -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $removal_margin] {
    set pin [get_property $path endpoint]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] $pin
  }
  if {![dict size $groups]} {
    break
  }
  foreach name [lsort [dict keys $groups]] {
    set pins [dict get $groups $name]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name reset_hold_$reset_cells -net_name reset_hold_net_$reset_cells
    incr reset_cells
  }
  estimate_parasitics -placement
}
detailed_placement
flow_check_placement
global_connect
estimate_parasitics -placement

set worst_removal [lindex [find_timing_paths -from $reset_ports -path_delay min -sort_by_slack] 0]
if {$worst_removal eq ""} {
  error "shift mode: no removal check from the reset ports"
}
puts [format "shift removal: %d delay cells, worst slack %.3f ns at %s" $reset_cells [get_property $worst_removal slack] \
  [get_full_name [get_property $worst_removal endpoint]]]

flow_check_supplies
flow_save
