source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] guard_steps.tcl]

set ::clock_tree_built 1
flow_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set move_limit $::env(MOVE_LIMIT)
set spare_reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# NET NAMES
eval $rename_nets
puts "net names: $renamed nets renamed apart from their cells"

# Database name of a netlist name. The database escapes the brackets inside a flattened name.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# BASE INSTANCES
# Every instance of the start, with its master and place, for the count of moved cells.
set base_places [open [file join $reports base_instances.txt] w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $base_places [list [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $base_places

# PARASITICS BEFORE THE ECO
file delete [file join $reports eco_slack.rpt]
read_corner_parasitics $::env(IN_DB) before
report_eco_timing before

# GUARD NETLIST
# The netlist that Yosys writes holds one cell a statement, one pin a line and no assign, with buses only
# in the connections of the macros.
set channel [open $::env(GUARD_NETLIST)]
set guard_cells [dict create]
set input_ports [dict create]
set cell ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  input (?:\[(\d+):(\d+)\] )?(\w+);$} $line -> high low port]} {
    if {$high eq ""} {
      dict set input_ports $port 1
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set input_ports "$port\[$bit\]" 1
      }
    }
  } elseif {[regexp {^  (\w+) (\\\S+|\S+)\s+\($} $line -> master name]} {
    set cell [string trimleft $name \\]
    dict set guard_cells $cell master $master
    dict set guard_cells $cell pins {}
  } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin connection]} {
    set bits {}
    foreach token [regexp -all -inline {\\\S+ |[^\s{},]+} $connection] {
      lappend bits [string trim [string trimleft $token \\]]
    }
    dict set guard_cells $cell pins $pin $bits
  } elseif {[regexp {^  \);$} $line]} {
    set cell ""
  }
}
close $channel
if {![dict size $guard_cells]} {
  error "no cell read from $::env(GUARD_NETLIST)"
}

# Drivers of the guard netlist's nets, from the masters' pin directions
set guard_driver [dict create]
dict for {name cell} $guard_cells {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "guard netlist cell $name has master [dict get $cell master], which the database does not know"
  }
  dict for {pin bits} [dict get $cell pins] {
    set width [llength $bits]
    set index [expr {$width - 1}]
    foreach bit $bits {
      set mterm_name [expr {$width == 1 && [$master findMTerm $pin] ne "NULL" ? $pin : "$pin\[$index\]"}]
      set mterm [$master findMTerm $mterm_name]
      if {$mterm eq "NULL"} {
        error "guard netlist cell $name: [dict get $cell master] has no pin $mterm_name"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set guard_driver $bit [list $name $mterm_name]
      }
      incr index -1
    }
  }
}

# POINTS
# Only the next-state inputs of registers are patched here. New registers are built whole.
set changed_points {}
set new_registers {}
set channel [open $::env(POINTS_FILE)]
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^(changed|new) (\S+)\.(\w+)$} $line -> kind cell pin]} {
    error "point list line not understood: $line"
  }
  if {![dict exists $guard_cells $cell] || ![is_state_master [dict get $guard_cells $cell master]]} {
    error "point $cell.$pin is not on a register of the guard netlist"
  }
  if {$kind eq "changed"} {
    if {$pin ne "D"} {
      error "point $cell.$pin: only the D pin of an existing register can be patched"
    }
    lappend changed_points $cell
  } elseif {$cell ni $new_registers} {
    lappend new_registers $cell
  }
}
close $channel
puts "points: [llength $changed_points] changed registers, new registers: $new_registers"

# CONES
# Fan-in of each point in the guard netlist, back to register outputs, ports and tie cells
proc cone {root} {
  global guard_driver guard_cells input_ports
  set cells [dict create]
  set leaves [dict create]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $leaves $net]} {
      continue
    }
    if {![dict exists $guard_driver $net]} {
      if {[dict exists $input_ports $net]} {
        dict set leaves $net [list port $net]
        continue
      }
      error "net $net of the guard netlist has no driver"
    }
    lassign [dict get $guard_driver $net] name pin
    set master [dict get $guard_cells $name master]
    if {[is_state_master $master]} {
      dict set leaves $net [list register $name $pin]
      continue
    }
    if {[dict exists $cells $name]} {
      continue
    }
    dict set cells $name 1
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    dict for {input bits} [dict get $guard_cells $name pins] {
      foreach bit $bits {
        if {![dict exists $guard_driver $bit] || [lindex [dict get $guard_driver $bit] 0] ne $name} {
          lappend pending $bit
        }
      }
    }
  }
  return [list [dict keys $cells] $leaves]
}

set cone_cells [dict create]
set cone_leaves [dict create]
set cone_size [open [file join $reports cone_sizes.rpt] w]
foreach name [concat $changed_points $new_registers] {
  set root [lindex [dict get $guard_cells $name pins D] 0]
  lassign [cone $root] cells leaves
  puts $cone_size [format "%-40s %5d cells %5d leaves" $name [llength $cells] [dict size $leaves]]
  foreach cell $cells {
    dict set cone_cells $cell 1
  }
  dict for {net leaf} $leaves {
    dict set cone_leaves $net $leaf
  }
}
puts $cone_size [format "%-40s %5d cells %5d leaves" union [dict size $cone_cells] [dict size $cone_leaves]]
close $cone_size
puts "cones: [dict size $cone_cells] cells, [dict size $cone_leaves] leaves"

# FILL
# The fill comes back with the finishing stage, under names that follow its places.
set fills 0
foreach inst [$block getInsts] {
  incr fills [string match sg13g2_fill_* [[$inst getMaster] getName]]
}
remove_fillers
puts "fill: $fills cells removed"

set before [instance_states]
set new_insts {}

# NEW REGISTERS
# Each is named as in the guard netlist, so that the comparison with it pairs the registers.
set register_q_nets [dict create]
foreach name $new_registers {
  set master_name [dict get $guard_cells $name master]
  if {![string match sg13g2_sdfrbpq_* $master_name]} {
    error "new register $name is a $master_name, not a scan flop with a reset"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "new register $name exists in the base database"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [db_name $name]]
  set q_name [db_name [lindex [dict get $guard_cells $name pins Q] 0]]
  if {[$block findNet $q_name] ne "NULL"} {
    error "net $q_name of new register $name exists in the base database"
  }
  set q_net [odb::dbNet_create $block $q_name]
  [$inst findITerm Q] connect $q_net
  dict set register_q_nets $name $q_net
  lappend new_insts $inst
}

# LEAVES
# A register leaf is the net on its Q pin. An input port leaf is the net after the port's buffers, so that
# new loads hang where the old logic's did.
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is not in the database"
  }
  set net [$bterm getNet]
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set leaf_nets [dict create]
set leaf_places [dict create]
dict for {net leaf} $cone_leaves {
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set db_net [port_net $name]
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
      set place [centre [$driver getInst]]
    } else {
      set box [[$block findBTerm $name] getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } elseif {[dict exists $register_q_nets $name]} {
    set db_net [dict get $register_q_nets $name]
    set place {}
  } else {
    if {[string match RM_* [dict get $guard_cells $name master]]} {
      error "cone leaf $name/$pin is a macro output, which would need its own antenna diode"
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "register $name of the guard netlist is not in the base database"
    }
    set iterm [$inst findITerm $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
      set db_net [odb::dbNet_create $block "[$inst getName]_$pin"]
      $iterm connect $db_net
    }
    set place [centre $inst]
  }
  dict set leaf_nets $net $db_net
  dict set leaf_places $net $place
}

# Nets of the guard netlist that the cones drive, each a new net
set cone_nets [dict create]
dict for {name -} $cone_cells {
  dict for {pin bits} [dict get $guard_cells $name pins] {
    foreach bit $bits {
      if {[dict exists $guard_driver $bit] && [lindex [dict get $guard_driver $bit] 0] eq $name} {
        set net_name "eco_[regsub -all {[^A-Za-z0-9_]} [string trim $bit _] _]"
        if {[$block findNet $net_name] ne "NULL"} {
          error "net $net_name exists already"
        }
        dict set cone_nets $bit [odb::dbNet_create $block $net_name]
      }
    }
  }
}

proc db_net_of {net} {
  global cone_nets leaf_nets
  if {[dict exists $cone_nets $net]} {
    return [dict get $cone_nets $net]
  }
  return [dict get $leaf_nets $net]
}

# PLACES
# The new registers stand at the middle of the registers whose outputs their next state reads. Each cone
# cell then moves, round after round, to the mean place of the cells that it connects, with registers and
# the existing cells fixed.
set fixed_places [dict create]
foreach name $new_registers {
  set root [lindex [dict get $guard_cells $name pins D] 0]
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {net leaf} [lindex [cone $root] 1] {
    set place [dict get $leaf_places $net]
    if {[llength $place]} {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
      incr count
    }
  }
  if {!$count} {
    error "the next state of new register $name reads no existing register"
  }
  dict set fixed_places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach name $changed_points {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "register $name of the point list is not in the base database"
  }
  dict set fixed_places $name [centre $inst]
}

# Neighbours of each cone cell: the drivers of its inputs and the cells that load its output
set neighbours [dict create]
dict for {name -} $cone_cells {
  dict set neighbours $name {}
}
dict for {name -} $cone_cells {
  dict for {pin bits} [dict get $guard_cells $name pins] {
    foreach bit $bits {
      if {[dict exists $guard_driver $bit] && [lindex [dict get $guard_driver $bit] 0] eq $name} {
        continue
      }
      if {[dict exists $leaf_places $bit]} {
        set place [dict get $leaf_places $bit]
        if {[llength $place]} {
          dict lappend neighbours $name [list place $place]
        } else {
          dict lappend neighbours $name [list fixed [lindex [dict get $cone_leaves $bit] 1]]
        }
      } else {
        set driver [lindex [dict get $guard_driver $bit] 0]
        dict lappend neighbours $name [list cell $driver]
        dict lappend neighbours $driver [list cell $name]
      }
    }
  }
}
foreach name [concat $changed_points $new_registers] {
  set root [lindex [dict get $guard_cells $name pins D] 0]
  if {[dict exists $cone_nets $root]} {
    dict lappend neighbours [lindex [dict get $guard_driver $root] 0] [list fixed $name]
  }
}

set places [dict create]
set sum_x 0
set sum_y 0
dict for {name place} $fixed_places {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set middle [list [expr {$sum_x / [dict size $fixed_places]}] [expr {$sum_y / [dict size $fixed_places]}]]
dict for {name -} $cone_cells {
  dict set places $name $middle
}
for {set round 0} {$round < 200} {incr round} {
  set next [dict create]
  dict for {name links} $neighbours {
    set sum_x 0
    set sum_y 0
    foreach link $links {
      lassign $link kind value
      switch $kind {
        place {set place $value}
        fixed {set place [dict get $fixed_places $value]}
        cell {set place [dict get $places $value]}
      }
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    if {[llength $links]} {
      dict set next $name [list [expr {$sum_x / [llength $links]}] [expr {$sum_y / [llength $links]}]]
    } else {
      dict set next $name [dict get $places $name]
    }
  }
  set places $next
}

# SPARES
# A cone cell takes a free spare of its master when one stands within reach of its place.
set spare_pool [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_\d+$} [$inst getName]] && [$inst isDoNotTouch]} {
    dict lappend spare_pool [[$inst getMaster] getName] $inst
  }
}
set spare_of [dict create]
set candidates {}
dict for {name place} $places {
  set master [dict get $guard_cells $name master]
  if {![dict exists $spare_pool $master]} {
    continue
  }
  foreach spare [dict get $spare_pool $master] {
    set gap [distance $place [centre $spare]]
    if {$gap <= $spare_reach} {
      lappend candidates [list $gap $name $spare]
    }
  }
}
set taken [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate gap name spare
  if {[dict exists $spare_of $name] || [dict exists $taken $spare]} {
    continue
  }
  dict set spare_of $name $spare
  dict set taken $spare [list $name $gap]
}

# CONE CELLS
set spare_report [open [file join $reports spares_used.rpt] w]
set spare_ties [dict create]
dict for {name -} $cone_cells {
  set cell [dict get $guard_cells $name]
  if {[dict exists $spare_of $name]} {
    set inst [dict get $spare_of $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set tie_net [$iterm getNet]
      if {[$iterm isInputSignal] && $tie_net ne "NULL"} {
        set held [$tie_net isDoNotTouch]
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch $held
        dict set spare_ties [$tie_net getName] 1
      }
    }
    lassign [dict get $taken $inst] -> gap
    puts $spare_report [format "%-20s %-16s for %-12s %6.1f um from its place" [$inst getName] \
      [[$inst getMaster] getName] $name [expr {double($gap) / $dbu}]]
  } else {
    set inst_name "eco_[regsub -all {[^A-Za-z0-9_]} [string trim $name _] _]"
    if {[$block findInst $inst_name] ne "NULL"} {
      error "instance $inst_name exists already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cell master]] $inst_name]
    set master [$inst getMaster]
    lassign [dict get $places $name] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  dict for {pin bits} [dict get $cell pins] {
    [$inst findITerm $pin] connect [db_net_of [lindex $bits 0]]
  }
  lappend new_insts $inst
}

# A spare tie left without loads keeps its cell but loses its net, since the router stops on a pin that no
# guide reaches (DRT-0222).
set idle_ties {}
dict for {name -} $spare_ties {
  set net [$block findNet $name]
  if {[llength [net_loads $net]]} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $held
    lappend idle_ties [$tie getName]
  }
  odb::dbNet_destroy $net
}
puts $spare_report "spare ties left without loads: [join $idle_ties {, }]"
close $spare_report
puts "spares: [dict size $spare_of] used within [expr {$spare_reach / $dbu}] um, [llength $idle_ties] spare ties left idle"

# PATCH
# Each changed register's D pin moves to its new cone. Every net that loses a load this way is swept below.
set lost_loads {}
foreach name [concat $changed_points $new_registers] {
  set inst [$block findInst [db_name $name]]
  set root [lindex [dict get $guard_cells $name pins D] 0]
  set d_pin [$inst findITerm D]
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    $d_pin disconnect
    lappend lost_loads [$old getName]
  }
  $d_pin connect [db_net_of $root]
}

# SWEEP
# A net with no load left loses its driver, and the driver's inputs are looked at in turn. Registers,
# macros, spares, their ties, the clock tree, port buffers and dont_touch cells stay. The net's antenna
# diodes stay in place, unconnected, because the antenna repair names new diodes upwards from the first
# free ANTENNA_<n> without looking again, and a gap in the numbers made it crash on a name that exists
# (signal 11 in RepairAntennas::setDiodeLoc).
# Nets are kept by name, since one that is listed twice may be gone by its second turn.
set removed [dict create]
set idle_diodes {}
while {[llength $lost_loads]} {
  set net [$block findNet [lindex $lost_loads end]]
  set lost_loads [lrange $lost_loads 0 end-1]
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_state_master $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  set inputs {}
  set keep 0
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr keep [llength [$pin_net getBTerms]]
      lappend inputs [$pin_net getName]
    } elseif {[llength [net_loads $pin_net]] || [llength [$pin_net getBTerms]]} {
      incr keep
    }
  }
  if {$keep} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      foreach diode [$pin_net getITerms] {
        if {[is_antenna $diode]} {
          $diode disconnect
          lappend idle_diodes [[$diode getInst] getName]
        }
      }
      $iterm disconnect
      odb::dbNet_destroy $pin_net
    }
  }
  dict incr removed $master
  odb::dbInst_destroy $inst
  lappend lost_loads {*}$inputs
}
set removed_count 0
dict for {master count} $removed {
  incr removed_count $count
}
puts "sweep: $removed_count cells removed ([join [lmap {master count} $removed {string cat "$count $master"}] {, }]),\
  antenna diodes left unconnected: $idle_diodes"

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# The clock comes from an existing leaf of the register port on the free-running clk_core that still drives
# six sinks or fewer with the new registers on it, the floorplan's rule for leaves in the register port. No
# clock buffer is added, so the leaf's clock must arrive with the register port's own: a leaf is taken only
# if its latest arrival lies within 0.1 ns of the median arrival at the register port's registers on the
# same clock, since a leaf that serves early sinks elsewhere (1.597 ns against a median of 2.03 ns on build
# 9) widens the block's skew by the difference. Among those leaves the nearest is taken. Arrivals are the
# latest over the loaded corners, read on the extraction of the start. Reset and scan enable join a nearby
# net that carries the same signal to an existing register.

foreach name $new_registers {
  set clock_port [lindex [dict get $guard_cells $name pins CLK] 0]
  if {![dict exists $input_ports $clock_port]} {
    error "new register $name is clocked from $clock_port, not straight from a clock port"
  }
}
set centre_x 0
set centre_y 0
foreach name $new_registers {
  incr centre_x [lindex [dict get $fixed_places $name] 0]
  incr centre_y [lindex [dict get $fixed_places $name] 1]
}
set target [list [expr {$centre_x / [llength $new_registers]}] [expr {$centre_y / [llength $new_registers]}]]

set leaf_sink_limit 6
set arrival_window 0.1
proc latest_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set port_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match u_regs.* [$inst getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ||
      ![is_state_master [[$inst getMaster] getName]] || [clock_source [$clock_pin getNet] 1] ne $clock_port} {
    continue
  }
  lappend port_arrivals [latest_arrival $clock_pin]
}
if {![llength $port_arrivals]} {
  error "no register of the register port is clocked from $clock_port"
}
set port_arrivals [lsort -real $port_arrivals]
set port_median [lindex $port_arrivals [expr {[llength $port_arrivals] / 2}]]

set leaves {}
set late_or_early 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![llength [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {set iterm} else continue}]]} {
    continue
  }
  set sinks [net_loads $net]
  set port_sinks 0
  set others 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![is_state_master [[[$iterm getInst] getMaster] getName]]} {
      incr others
    } elseif {[string match u_regs.* [[$iterm getInst] getName]]} {
      incr port_sinks
    }
  }
  if {!$port_sinks || $others || [llength $sinks] + [llength $new_registers] > $leaf_sink_limit} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_source $net] ne $clock_port} {
    continue
  }
  set arrival [tcl::mathfunc::max {*}[lmap iterm $sinks {latest_arrival $iterm}]]
  if {abs($arrival - $port_median) > $arrival_window} {
    incr late_or_early
    continue
  }
  lappend leaves [list [distance $target [centre [$driver getInst]]] $net [llength $sinks] $arrival]
}
if {![llength $leaves]} {
  error "no $clock_port leaf of the register port has room for [llength $new_registers] more sinks within\
    $leaf_sink_limit and a clock within $arrival_window ns of the port's median arrival of $port_median ns\
    ($late_or_early leaves with room arrive outside it)"
}
lassign [lindex [lsort -integer -index 0 $leaves] 0] -> leaf_net leaf_sinks leaf_arrival
set leaf_driver [[$leaf_net getFirstOutput] getInst]
lassign [centre $leaf_driver] leaf_x leaf_y
set register_target [list [expr {([lindex $target 0] + $leaf_x) / 2}] [expr {([lindex $target 1] + $leaf_y) / 2}]]

# Net of an existing register's pin that carries the same guard netlist net, nearest first, with room
proc shared_net {guard_net pin place} {
  global guard_cells new_registers
  set block [ord::get_db_block]
  set found {}
  dict for {name cell} $guard_cells {
    if {$name in $new_registers || ![dict exists $cell pins $pin] || [lindex [dict get $cell pins $pin] 0] ne $guard_net} {
      continue
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [net_loads $net]] >= 8} {
      continue
    }
    lappend found [list [distance $place [centre $inst]] $net]
  }
  if {![llength $found]} {
    error "no existing register's $pin is on $guard_net with room for one more load"
  }
  return [lindex [lsort -integer -index 0 $found] 0 1]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clocking [open [file join $reports new_registers.rpt] w]
foreach name $new_registers {
  set inst [$block findInst [db_name $name]]
  [$inst findITerm CLK] connect $leaf_net
  set reset_net [shared_net [lindex [dict get $guard_cells $name pins RESET_B] 0] RESET_B $register_target]
  [$inst findITerm RESET_B] connect $reset_net

  # Scan enable is on a scan tie in the guard netlist, so the net comes from the nearest flop on scan_en
  set enable_candidates {}
  foreach other [$block getInsts] {
    set pin [$other findITerm SCE]
    if {$pin eq "NULL" || $other eq $inst || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[llength [net_loads $net]] < 8} {
      lappend enable_candidates [list [distance $register_target [centre $other]] $net]
    }
  }
  set enable_net ""
  foreach candidate [lsort -integer -index 0 $enable_candidates] {
    if {[clock_source [lindex $candidate 1]] eq "scan_en"} {
      set enable_net [lindex $candidate 1]
      break
    }
  }
  if {$enable_net eq ""} {
    error "no scan_en net near $name has room for one more load"
  }
  [$inst findITerm SCE] connect $enable_net

  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $register_target 0] - [$master getWidth] / 2}] \
    [expr {[lindex $register_target 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts $clocking [format "%s: clock %s from %s (%d sinks before, latest arrival %.3f ns against the register\
    port's median of %.3f ns, %d leaves with room outside %.1f ns of it), reset %s, scan enable %s" $name \
    [$leaf_net getName] [$leaf_driver getName] $leaf_sinks $leaf_arrival $port_median $late_or_early \
    $arrival_window [$reset_net getName] [$enable_net getName]]
}

# Ties of the cones stand beside their loads
foreach inst $new_insts {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set load [lindex [net_loads [$iterm getNet]] 0]
      if {$load ne ""} {
        lassign [[$load getInst] getLocation] x y
        $inst setLocation $x $y
      }
    }
  }
}

# SCAN CHAINS
# The new registers join the shortest clk_core chain at the link where they add the least wire.
set chains [trace_chains]
set shortest -1
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set first [lindex $chains $chain 0]
  if {[clock_source [[$first findITerm CLK] getNet] 1] ne $clock_port} {
    continue
  }
  if {$shortest < 0 || [llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
    set shortest $chain
  }
}
if {$shortest < 0} {
  error "no scan chain on $clock_port"
}

# A synchronizer's first stage keeps its own second stage as its only load
set best {}
set flops [lindex $chains $shortest]
for {set index 0} {$index < [llength $flops] - 1} {incr index} {
  set from [lindex $flops $index]
  set to [lindex $flops $index+1]
  if {[string match *.meta_reg [$from getName]]} {
    continue
  }
  set added [expr {[distance [centre $from] $register_target] + [distance $register_target [centre $to]] \
    - [distance [centre $from] [centre $to]]}]
  if {![llength $best] || $added < [lindex $best 0]} {
    set best [list $added $index]
  }
}
lassign $best added position
set to [lindex $flops $position+1]
set to_pin [$to findITerm SCD]
set link_net [$to_pin getNet]
$to_pin disconnect
set previous $link_net
foreach name $new_registers {
  set inst [$block findInst [db_name $name]]
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
}
$to_pin connect $previous
puts $clocking "scan: chain $shortest ([llength $flops] flops, the shortest on $clock_port) takes [join $new_registers {, }]\
  at positions [expr {$position + 1}] to [expr {$position + [llength $new_registers]}], between\
  [[lindex $flops $position] getName] and [$to getName], [format %.0f [expr {double($added) / $dbu}]] um of link added"
close $clocking

# LEGALIZATION
# Every existing cell is locked, so only the new ones move. The count of moved cells covers every
# instance of the start that is still there, whatever its master.
global_connect
legalize_repairs $before
puts "moved after placement: [moved_cells] existing cells"

# REPAIR OF THE CHANGES
# Only new and touched nets may change, with the cells on them, since the resizer stops (RSZ-3006) when it
# must buffer a net with a dont_touch load. Every other net and cell is held with dont_touch for the repair
# and released afterwards. The clock nets stay held. Touched nets are timed on the placement estimate,
# because the extraction of the start no longer describes them, and every other net on its extraction.
set touched_nets [lsort -unique [changed_nets $before]]
set free_nets [dict create]
set free_insts [dict create]
foreach inst $new_insts {
  dict set free_insts $inst 1
}
free_objects $touched_nets

proc strip_name {name} {
  return [string map {\\ {}} $name]
}
set skipped [dict create]
foreach name $touched_nets {
  dict set skipped [strip_name $name] 1
}
dict for {name -} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict set skipped [strip_name $name] 1
  }
}
foreach corner {slow fast} {
  set input [open [file join $::env(REPORT_DIR) before_$corner.spef]]
  set output [open [file join $::env(REPORT_DIR) untouched_$corner.spef] w]
  set names [dict create]
  set keep 1
  set name_map 0
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set name_map 1
    } elseif {$name_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index [strip_name $name]
    } elseif {[regexp {^\*[A-Z]} $line]} {
      set name_map 0
    }
    if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set keep [expr {![dict exists $skipped [dict get $names $index]]}]
    }
    if {[regexp {^\d+ \*(\d+):\S+ \*(\d+):\S+ } $line -> first second]} {
      set coupled [lmap index [list $first $second] {expr {[dict exists $names $index] ? [dict get $names $index] : ""}}]
      if {[dict exists $skipped [lindex $coupled 0]] || [dict exists $skipped [lindex $coupled 1]]} {
        continue
      }
    }
    if {$keep} {
      puts $output $line
    }
    if {[string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $input
  close $output
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(REPORT_DIR) untouched_$corner.spef]
}
report_eco_timing patched

set held [hold_untouched $free_insts $free_nets]
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "repair design: [expr {[clock seconds] - $start}] s"

# The margins are the eco stage's. Pin swaps, gate cloning and buffer removal move the pins of held nets,
# which stops the repair (ODB-0372), so they are left out.
set start [clock seconds]
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
puts "setup repair: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin 0.05
puts "hold repair: [expr {[clock seconds] - $start}] s"
release $held
global_connect

legalize_repairs $before
puts "moved after repair: [moved_cells] existing cells"

# HAND-OVER
# The routing runs in a session of its own on the written database, as the eco stage does after the route
# stage, with the global route started on a netlist that no longer changes.
set channel [open [file join $reports touched_nets.txt] w]
foreach name [lsort -unique [changed_nets $before]] {
  puts $channel [list $name]
}
close $channel
write_db $::env(PATCHED_DB)
