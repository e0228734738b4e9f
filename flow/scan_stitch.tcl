set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_reports [file join $::env(REPORT_DIR) reports]
file mkdir $scan_reports

# Clock port that a clock net comes from, through buffers, inverters and clock gates, or "" if none
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm GCLK] ne "NULL" && $clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver instance of a net, or NULL
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# Serpentine over strips across a region, starting at the strip and the end nearest the scan pin.
# Returns the wire length, counted from the pin to the first unit and from the last unit back, and the order.
proc scan_serpentine {units pin vertical strips} {
  lassign $pin pin_x pin_y
  if {$vertical} {
    set keyed [lmap unit $units {list [lindex $unit 0] [lindex $unit 1] $unit}]
    set pin_across $pin_x
    set pin_along $pin_y
  } else {
    set keyed [lmap unit $units {list [lindex $unit 1] [lindex $unit 0] $unit}]
    set pin_across $pin_y
    set pin_along $pin_x
  }
  set across [lmap entry $keyed {lindex $entry 0}]
  set along [lmap entry $keyed {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$across]
  set span [expr {max([tcl::mathfunc::max {*}$across] - $low, 1)}]
  set mirror [expr {2 * $pin_across > $low + [tcl::mathfunc::max {*}$across]}]
  set reverse [expr {2 * $pin_along > [tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]}]

  set sorted {}
  foreach entry $keyed {
    lassign $entry a b unit
    set strip [expr {min($strips - 1, ($a - $low) * $strips / $span)}]
    if {$mirror} {
      set strip [expr {$strips - 1 - $strip}]
    }
    lappend sorted [list $strip [expr {($strip + $reverse) % 2 ? -$b : $b}] $a $unit]
  }
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set ordered [lmap entry $sorted {lindex $entry 3}]

  set length 0
  set last_x $pin_x
  set last_y $pin_y
  foreach unit $ordered {
    lassign $unit x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  incr length [expr {abs($pin_x - $last_x) + abs($pin_y - $last_y)}]
  return [list $length $ordered]
}

# Tries strips both ways and every strip count up to twice the count at which the strips' own length and
# the zigzag within them balance, and keeps the shortest.
proc scan_order {units pin} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set strip_width [expr {sqrt(3.0 * $width * $height / $count)}]

  set best {}
  foreach vertical {1 0} span [list $width $height] {
    set most [expr {int(2.0 * $span / $strip_width) + 2}]
    for {set strips 1} {$strips <= $most} {incr strips} {
      set result [scan_serpentine $units $pin $vertical $strips]
      if {![llength $best] || [lindex $result 0] < [lindex $best 0]} {
        set best $result
      }
    }
  }
  return [scan_untangle [lindex $best 1]]
}

# Reverses a stretch of up to forty units wherever that shortens the chain, until none does
proc scan_untangle {units} {
  set window 40
  set count [llength $units]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $units $i] ax ay
      lassign [lindex $units $i+1] bx by
      set end [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j < $end} {incr j} {
        lassign [lindex $units $j] cx cy
        lassign [lindex $units $j+1] dx dy
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$after < $before} {
          set units [lreplace $units $i+1 $j {*}[lreverse [lrange $units $i+1 $j]]]
          lassign [lindex $units $i+1] bx by
          set improved 1
        }
      }
    }
  }
  return $units
}

# SCAN FLOPS AND THEIR CLOCKS
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) is a register without scan"
  }
}
if {![llength $scan_flops]} {
  error "scan: no scan flop in the block"
}

set clock_of [dict create]
set clock_ports [dict create]
foreach flop $scan_flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$flop getName] has no clock"
  }
  set name [$net getName]
  if {![dict exists $clock_ports $name]} {
    dict set clock_ports $name [scan_clock_port $net]
  }
  set port [dict get $clock_ports $name]
  if {$port ni {clk_core clk_hk}} {
    error "scan: the clock of [$flop getName] comes from neither clk_core nor clk_hk (net $name)"
  }
  dict set clock_of $flop $port
}

# SYNCHRONIZER PAIRS
# A first stage travels with its own second stage, so that its output feeds that stage alone.
set second_of [dict create]
set is_second [dict create]
foreach flop $scan_flops {
  set name [$flop getName]
  if {![string match *.meta_reg $name]} {
    continue
  }
  set prefix [string range $name 0 end-[string length meta_reg]]
  set second NULL
  foreach stage {q_reg held_reg} {
    set candidate [$block findInst $prefix$stage]
    if {$candidate ne "NULL"} {
      set second $candidate
    }
  }
  if {$second eq "NULL"} {
    error "scan: synchronizer first stage $name has no second stage"
  }
  set loads [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]} else continue
  }]
  if {$loads ne [list [list [$second getName] D]]} {
    error "scan: synchronizer first stage $name drives $loads, not only [$second getName]/D"
  }
  if {[dict get $clock_of $flop] ne [dict get $clock_of $second]} {
    error "scan: $name and [$second getName] are on different clocks"
  }
  dict set second_of $flop $second
  dict set is_second $second 1
}
if {![dict size $second_of]} {
  error "scan: no synchronizer first stage (*.meta_reg) found"
}

set core_units {}
set hk_units {}
foreach flop $scan_flops {
  if {[dict exists $is_second $flop]} {
    continue
  }
  set flops [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend flops [dict get $second_of $flop]
  }
  set unit [list {*}[scan_centre $flop] $flops]
  if {[dict get $clock_of $flop] eq "clk_core"} {
    lappend core_units $unit
  } else {
    lappend hk_units $unit
  }
}
if {![llength $core_units] || ![llength $hk_units]} {
  error "scan: [llength $core_units] clk_core and [llength $hk_units] clk_hk units, both must be present"
}

# REGIONS
# Chains 0 to 6 take the clk_core flops in seven bands by x, west to east, of equal count. A synchronizer
# pair that does not fit the end of a band moves on to the next band.
set core_chains 7
set core_count 0
foreach unit $core_units {
  incr core_count [llength [lindex $unit 2]]
}
set remaining [lsort -integer -index 0 $core_units]
set bands {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains)}]
  set band {}
  set rest {}
  set count 0
  foreach unit $remaining {
    set size [llength [lindex $unit 2]]
    if {$count + $size <= $target} {
      lappend band $unit
      incr count $size
    } else {
      lappend rest $unit
    }
  }
  if {$count != $target} {
    error "scan: band $chain holds $count flops, $target wanted"
  }
  lappend bands $band
  set remaining $rest
}
lappend bands $hk_units

# CHAIN ORDER
# The last flop's output net becomes the scan_out port net, so it must not drive a port already. When it
# does, the nearest unit before it whose last flop drives none is moved to the end.
set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set ordered [scan_order [lindex $bands $chain] [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin]]]

  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set net [[[lindex $ordered $index 2 end] findITerm Q] getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of chain $chain drives a port"
  }
  set unit [lindex $ordered $index]
  set ordered [linsert [lreplace $ordered $index $index] end $unit]

  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
  }
  lappend chains $flops
}

# TIE CELLS OFF THE TEST PINS
# Every flop leaves synthesis with its own tie-low on SCE and SCD, and one without a functional reset
# with its own tie-high on RESET_B.
set reset_loads {}
set reset_spots {}
foreach flop $scan_flops {
  set net [[$flop findITerm SCE] getNet]
  set tie [scan_driver $net]
  if {$tie eq "NULL" || ![string match *.scan_tie [$tie getName]]} {
    error "scan: SCE of [$flop getName] is not on its own scan tie, the block may be stitched already"
  }
  if {[[$flop findITerm SCD] getNet] ne $net || [llength [$net getITerms]] != 3} {
    error "scan: the scan tie net [$net getName] of [$flop getName] has other loads"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net

  set net [[$flop findITerm RESET_B] getNet]
  set tie [scan_driver $net]
  if {$tie ne "NULL" && [string match *.reset_tie [$tie getName]]} {
    if {[llength [$net getITerms]] != 2} {
      error "scan: the reset tie net [$net getName] of [$flop getName] has other loads"
    }
    lappend reset_loads [list {*}[scan_centre $flop] $flop]
    lappend reset_spots [$tie getLocation]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# SHARED RESET TIES
# Groups of at most eight nearby loads (the Liberty fanout limit), each tie on a spot freed above.
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set reset_ties 0
while {[llength $reset_loads]} {
  set reset_loads [lsort -integer -index 0 $reset_loads]
  lassign [lindex $reset_loads 0] seed_x seed_y
  set by_distance [lsort -integer -index 3 [lmap load $reset_loads {
    lassign $load x y
    list {*}$load [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
  }]]
  set group [lrange $by_distance 0 7]
  set reset_loads [lmap load [lrange $by_distance 8 end] {lrange $load 0 2}]

  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set spots [lsort -integer -index 2 [lmap spot $reset_spots {
    lassign $spot x y
    list $x $y [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  }]]
  set reset_spots [lmap spot [lrange $spots 1 end] {lrange $spot 0 1}]

  set name "reset_tie_$reset_ties"
  if {[$block findInst $name] ne "NULL" || [$block findNet "reset_high_$reset_ties"] ne "NULL"} {
    error "scan: $name or reset_high_$reset_ties exists already"
  }
  set tie [odb::dbInst_create $block $tie_high $name]
  set net [odb::dbNet_create $block "reset_high_$reset_ties"]
  [$tie findITerm L_HI] connect $net
  foreach load $group {
    [[lindex $load 2] findITerm RESET_B] connect $net
  }
  $tie setLocation {*}[lrange [lindex $spots 0] 0 1]
  $tie setPlacementStatus PLACED
  incr reset_ties
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties the output low, and the last flop's net takes over the port net.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  foreach iterm [$previous getITerms] {
    $iterm connect $port_net
  }
  odb::dbNet_destroy $previous
}

# Supplies of the new tie cells
global_connect

# DRIVER LIST OF THE RESIZER
# The resizer keeps the driver list of timing-driven global placement, which still holds the tie cells
# deleted above, and repair_design would then stop with ORD-2018. remove_buffers rebuilds that list, and
# given a synchronizer flop it removes nothing (RSZ-0097), although its RSZ-0026 count carries over the
# moves of the placer's own repairs. An empty list would remove every buffer.
set resizer_anchor [get_cells -quiet [[lindex [dict keys $second_of] 0] getName]]
if {[llength $resizer_anchor] != 1} {
  error "scan: no single instance to reset the resizer's driver list with"
}
rsz::remove_buffers_cmd $resizer_anchor

# CHAIN CHECK
# Each chain is traced again from its scan_in port through SCD and Q and compared with the order above,
# so a tie left on SCD breaks the trace and one left on SCE fails the scan_en test.
set traced [dict create]
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set expected [lindex $chains $chain]
  set clock [dict get $clock_of [lindex $expected 0]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set position 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {$net eq $end_net} {
      if {[llength $next]} {
        error "scan: chain $chain goes on past scan_out\[$chain\]"
      }
      break
    }
    if {[llength $next] != 1} {
      error "scan: chain $chain position $position, net [$net getName] feeds [llength $next] SCD pins"
    }
    set flop [lindex $next 0]
    if {$flop ne [lindex $expected $position]} {
      error "scan: chain $chain position $position is [$flop getName], [[lindex $expected $position] getName] expected"
    }
    if {[dict exists $traced $flop]} {
      error "scan: [$flop getName] lies on two chains"
    }
    dict set traced $flop 1
    if {[dict get $clock_of $flop] ne $clock} {
      error "scan: chain $chain changes clock at [$flop getName]"
    }
    if {[[$flop findITerm SCE] getNet] ne $scan_enable} {
      error "scan: SCE of [$flop getName] is not on scan_en"
    }
    if {[dict exists $second_of $flop]} {
      set loads [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {list [$iterm getInst] [[$iterm getMTerm] getName]} else continue
      }]
      set second [dict get $second_of $flop]
      if {[lindex $expected $position+1] ne $second || [lsort $loads] ne [lsort [list [list $second D] [list $second SCD]]]} {
        error "scan: synchronizer first stage [$flop getName] is not followed by its own second stage alone"
      }
    }
    set net [[$flop findITerm Q] getNet]
    incr position
  }
  if {$position != [llength $expected]} {
    error "scan: chain $chain traced $position flops, [llength $expected] expected"
  }
  lappend lengths $position
}

set core_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  error "scan: clk_core chain lengths $core_lengths differ by more than one"
}
if {[dict size $traced] != [llength $scan_flops]} {
  error "scan: [expr {[llength $scan_flops] - [dict size $traced]}] scan flops lie on no chain"
}
foreach inst [$block getInsts] {
  if {[string match *.scan_tie [$inst getName]] || [string match *.reset_tie [$inst getName]]} {
    error "scan: tie cell [$inst getName] is left"
  }
}

# REPORTS
set table [open [file join $scan_reports scan_chains.rpt] w]
set order [open [file join $scan_reports scan_chains.txt] w]
puts $table [format "%-5s  %-8s  %6s  %10s  %9s  %-40s  %s" chain clock flops "links um" "ports um" first last]
set total_flops 0
set total_links 0.0
set total_ports 0.0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set links 0
  set position 0
  lassign [scan_centre [lindex $flops 0]] last_x last_y
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    incr links [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $order "$chain $position [$flop getName]"
    incr position
  }

  set ports 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] flop [list [lindex $flops 0] [lindex $flops end]] {
    set pin [[$block findBTerm $port] getBBox]
    lassign [scan_centre $flop] x y
    incr ports [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
  }

  set links [expr {double($links) / $dbu}]
  set ports [expr {double($ports) / $dbu}]
  puts $table [format "%-5d  %-8s  %6d  %10.0f  %9.0f  %-40s  %s" $chain [dict get $clock_of [lindex $flops 0]] \
    [llength $flops] $links $ports [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr total_flops [llength $flops]
  set total_links [expr {$total_links + $links}]
  set total_ports [expr {$total_ports + $ports}]
}
puts $table [format "%-5s  %-8s  %6d  %10.0f  %9.0f" total "" $total_flops $total_links $total_ports]
puts $table "\nshared reset ties: $reset_ties"
close $table
close $order

puts [format "scan: %d flops in chains of %s, %.0f um of links, %d shared reset ties" \
  $total_flops [join $lengths /] $total_links $reset_ties]
