# NET NAMES
# A net that shares a cell's name gets SPEF nodes named like the cell's pins, which leaves it unannotated,
# so such nets are renamed as the finishing stage does.
set rename_nets {
  set renamed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      if {[[ord::get_db_block] findNet ${name}_net] ne "NULL"} {
        error "net ${name}_net exists already"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
}

# PARASITICS
# Extraction rewrites the wires that it reads, so it runs in a session of its own on a written database.
# The platform's rules are nominal. Sign-off scales every capacitance by 1.12 at the slow corner and 0.88
# at the fast one and keeps the resistance, which is done here by the SPEF's capacitance unit. Each corner
# reads its own copy, because one SPEF read for both corners left fast hold on an SRAM address path 14 ps
# optimistic.
proc read_corner_parasitics {db stage} {
  set start [clock seconds]
  set raw [file join $::env(REPORT_DIR) ${stage}_nominal.spef]
  set script [file join $::env(REPORT_DIR) ${stage}_extract.tcl]
  set channel [open $script w]
  puts $channel "read_db [file normalize $db]"
  puts $channel $::rename_nets
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]"
  puts $channel "write_spef [file normalize $raw]"
  close $channel
  file delete $raw
  set log [file join $::env(REPORT_DIR) ${stage}_extract.log]
  if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $script >& $log} message] || ![file size $raw]} {
    error "extraction of $db failed, see $log"
  }
  # write_spef puts the time of writing on the *DATE line, which is fixed here so that the same database
  # always gives the same files.
  exec sed -i {1,10s/^\*DATE .*/*DATE "00:00:00 Thursday January 01, 1970"/} $raw

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file join $::env(REPORT_DIR) ${stage}_$corner.spef]
    set input [open $raw]
    set output [open $spef w]
    set found 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        puts $output "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} {
      error "$raw has no capacitance unit of 1 PF"
    }
    read_spef -corner $corner $spef
  }
  puts "parasitics $stage: [expr {[clock seconds] - $start}] s"
}

# Slack, violator counts and worst paths at both corners
proc report_eco_timing {stage} {
  set reports [file join $::env(REPORT_DIR) reports]
  foreach corner {slow fast} {
    set file [file join $reports ${stage}_timing_$corner.rpt]
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout input_pin} -digits 3 > $file
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout input_pin} -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -violators -digits 3 \
    > [file join $reports ${stage}_electrical.rpt]
  set summary [format "%s: setup WNS slow %.3f fast %.3f, hold WNS slow %.3f fast %.3f ns,\
    violators setup %d hold %d slew %d capacitance %d" $stage \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set channel [open [file join $reports eco_slack.rpt] a]
  puts $channel $summary
  close $channel
  puts $summary
}

# Master, location and nets of every instance, to find what the repair changed
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# LEGALIZATION
# Every cell that the repair left alone is locked, so that only new and resized cells move.
proc legalize_repairs {before} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign $state master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set start [clock seconds]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  flow_check_placement
  puts "legalization: [llength $locked] cells locked, [expr {[clock seconds] - $start}] s"
}

# CHANGED CELLS
# Returns the nets of every cell that was added, resized, moved or removed, and of every pin that moved to
# another net.
proc changed_nets {before} {
  set after [instance_states]
  set added 0
  set resized 0
  set moved 0
  set rewired 0
  set displaced 0
  set touched_nets {}
  dict for {name state} $after {
    lassign $state master location nets
    if {![dict exists $before $name]} {
      incr added
      lappend touched_nets {*}[dict values $nets]
      continue
    }
    lassign [dict get $before $name] old_master old_location old_nets
    if {$location ne $old_location} {
      incr displaced
    }
    if {$master ne $old_master || $location ne $old_location} {
      if {$master ne $old_master} {
        incr resized
      } else {
        incr moved
      }
      lappend touched_nets {*}[dict values $old_nets] {*}[dict values $nets]
      continue
    }

    # A load moved to a new net touches only the two nets of that pin
    set changed 0
    foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $old_nets]]] {
      set new_net [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
      set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      # Each name is appended as it stands: concat would read a name as a list and drop the backslashes
      # that escape a flattened name's brackets, and findNet then misses the net.
      if {$new_net ne $old_net} {
        foreach net_name [list $new_net $old_net] {
          if {$net_name ne ""} {
            lappend touched_nets $net_name
          }
        }
        set changed 1
      }
    }
    incr rewired $changed
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
      lappend touched_nets {*}[dict values [lindex $state 2]]
    }
  }
  puts "changed cells: [expr {$added + $resized + $moved + $rewired + $removed}] ($added added, $resized resized,\
    $moved moved, $rewired reconnected, $removed removed); $displaced existing cells changed location"
  return $touched_nets
}

# ROUTING OF THE CHANGES
# The router keeps a net's old wires, which no longer reach pins that were added, moved or resized, so
# every touched net is routed again from its new guides. Rerouted long nets can break the antenna rule
# again, so diodes are added and the nets routed again for up to three rounds.
proc route_repairs {touched_nets round} {
  set block [ord::get_db_block]
  set reports [file join $::env(REPORT_DIR) reports]
  set destroyed 0
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "wires removed from $destroyed touched nets"

  set start [clock seconds]
  global_route -end_incremental -congestion_report_file [file join $reports eco_congestion_$round.rpt]
  puts "incremental global route: [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  set drc_report [file join $reports eco_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  puts "detailed route: [expr {[clock seconds] - $start}] s"

  set antenna_report [file join $reports eco_antenna.rpt]
  set antenna_nets [check_antennas -report_file $antenna_report]
  set rounds 0
  while {$antenna_nets > 0 && $rounds < 3} {
    set start [clock seconds]
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $antenna_report]
    incr rounds
    puts "antenna round $rounds: [expr {[clock seconds] - $start}] s, $antenna_nets nets left"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "routing result, round $round: $violations violations, $antenna_nets antenna nets"
  tee -file [file join $reports eco_wire_length.rpt] {report_wire_length -summary -detailed_route}
  if {$violations > 0} {
    error "detailed route left $violations violations, see $drc_report"
  }

  # A net left over the antenna rule is reported and left to sign-off's antenna check, as in the route stage
  if {$antenna_nets > 0} {
    puts "antenna: $antenna_nets nets still break the rule, see $antenna_report"
  }
}

# SPLIT NETS
# The router stores each net as loose segments, and the extraction orders them into a tree. Its ordering
# left one spare tie net in two pieces although the segments join, so a net that comes out split is written
# again as one ordered tree, which the extraction then reads as it stands.
proc split_nets {stage} {
  set spef [file join $::env(REPORT_DIR) ${stage}_nominal.spef]
  set lines [split [exec python3 scripts/spef_net_pieces.py $spef] "\n"]
  if {![regexp {^spef pieces: [0-9]+ nets with resistors, ([0-9]+) split$} [lindex $lines end] -> count]} {
    error "no summary line from the piece count of $spef"
  }
  set nets {}
  foreach line $lines {
    if {[regexp {^split (\S+) [0-9]+$} $line -> name]} {
      lappend nets $name
    }
  }
  if {[llength $nets] != $count} {
    error "piece count of $spef lists [llength $nets] split nets of $count"
  }
  return $nets
}

proc extract_whole {stage} {
  read_corner_parasitics $::env(OUT_DB) $stage
  set split [split_nets $stage]
  puts "split nets after extraction: [llength $split] $split"
  if {[llength $split]} {
    set log [file join $::env(REPORT_DIR) mend_wires.log]
    if {[catch {exec env DB=$::env(OUT_DB) NETS=[join $split] openroad -python -no_init -no_splash -exit \
        flow/mend_wires.py >& $log} message]} {
      error "rewriting the split nets failed, see $log"
    }
    read_corner_parasitics $::env(OUT_DB) $stage
    set still [split_nets $stage]
    if {[llength $still]} {
      error "nets still split after they were written again: $still"
    }
    puts "split nets written again as one tree: $split"
  }
}
