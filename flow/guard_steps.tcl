# Procedures of the guard revision's layout ECO, shared by its patch and routing sessions and the check
# of moved cells

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_state_master {master} {
  return [expr {[regexp {^sg13g2_(s?df|dl[hl]|lgcp|slgcp|sighold)} $master] || [string match RM_* $master]}]
}

proc is_antenna {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# Loads of a net other than antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Instances of a start list (a Tcl list a line: name, master, x, y) that stand elsewhere now, and those
# that are gone
proc start_changes {start_list} {
  set block [ord::get_db_block]
  set channel [open $start_list]
  set moved 0
  set removed 0
  while {[gets $channel line] >= 0} {
    lassign $line name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
    } elseif {[$inst getLocation] ne [list $x $y]} {
      incr moved
    }
  }
  close $channel
  return [list $moved $removed]
}

# Existing cells of the start that stand elsewhere now, which may be no more than the limit
proc moved_cells {} {
  global reports move_limit
  set moved [lindex [start_changes [file join $reports base_instances.txt]] 0]
  if {$moved > $move_limit} {
    error "$moved existing cells moved, more than $move_limit"
  }
  return $moved
}

# Port that a net comes from through buffers, and through clock gates if asked, or "" if none
proc clock_source {net {through_gates 0}} {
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
    if {$through_gates && [$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan chains traced from scan_in through SCD and Q, across the buffers that repair put on the way
proc chain_next {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "scan chain $chain after [llength $flops] flops reaches [llength $next] scan inputs or ports"
      }
      lassign [lindex $next 0] kind value
      if {$kind eq "port"} {
        if {$value ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at $value"
        }
        break
      }
      if {[llength $flops] > 100000} {
        error "scan chain $chain does not end"
      }
      lappend flops $value
      set net [[$value findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# Nets that may change in a repair, with every cell on them
proc free_objects {names} {
  global free_nets free_insts
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set free_nets $net 1
    foreach iterm [$net getITerms] {
      dict set free_insts [$iterm getInst] 1
    }
  }
}

proc hold_untouched {free_insts free_nets} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free_insts $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}


# Every signal net with a driver and a load must have a wire after detailed route, which reports an open
# net as no violation
proc check_all_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  puts "nets without a wire: [llength $open]"
  if {[llength $open]} {
    error "[llength $open] nets were not routed, among them [lrange $open 0 4]"
  }
}
