# DESIGN LOADING
proc flow_open {} {
  set_thread_count $::env(THREADS)

  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }

  if {$::env(IN_DB) eq ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(IN_DB)
  }

  source $::env(SETRC_TCL)
  flow_read_sdc
}

# CONSTRAINTS
# The flow reads the functional SDC with the test inputs left free, and every warning while reading it stops
# the stage, because a pattern that matches nothing only warns in OpenSTA.
proc flow_read_sdc {} {
  set ::scan_free 1
  set ::crossing_margin 0.5
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }

  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $::env(SDC_FILE) failed: $message"
  }

  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "reading $::env(SDC_FILE) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc flow_check_constraints {} {
  set report [file join $::env(REPORT_DIR) check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report

  set channel [open $report]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    set lines [split $findings "\n"]
    error "check_setup: [llength $lines] lines in $report, first: [lindex $lines 0]"
  }
  puts "check_setup clean"
}

# MACROS
# A macro must be fixed, unrotated or mirrored only, on the manufacturing grid, inside the core and clear of
# every other macro.
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macro found in the block"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name reaches outside the core"
    }
  }

  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }

  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
  puts "[llength $macros] macros legal"
}

# Standard cells after detailed placement
proc flow_check_placement {} {
  check_placement -verbose -report_file_name [file join $::env(REPORT_DIR) check_placement.rpt]
}

# SUPPLIES
# Every supply pin of every instance must be on a special net, and the grid of each supply must reach them.
proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set problems {}

  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
      if {![$net isSpecial]} {
        lappend problems "supply [$net getName] is not a special net"
      }
    }
  }
  if {![llength $supplies]} {
    error "no power or ground net in the block"
  }

  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 10} {
    lappend problems "and [expr {$open - 10}] more unconnected supply pins"
  }

  foreach net $supplies {
    set name [$net getName]
    set errors [file join $::env(REPORT_DIR) power_grid_$name.rpt]
    if {[catch {check_power_grid -net $name -error_file $errors} message]} {
      lappend problems "check_power_grid $name: $message"
    }
  }

  if {[llength $problems]} {
    error "supply check failed:\n[join $problems \n]"
  }
  puts "supplies [join [lmap net $supplies {$net getName}] {, }] connected"
}

# CHECKPOINT
proc flow_save {} {
  write_db $::env(OUT_DB)
}
