set separator [lsearch -exact $argv --]
if {$separator < 1 || $separator == [llength $argv] - 1} {
  puts stderr "usage: tclsh count_cells.tcl LIBERTY... -- SYNTH_FOLDER..."
  exit 2
}
set libraries [lrange $argv 0 [expr {$separator - 1}]]
set folders [lrange $argv [expr {$separator + 1}] end]

# CELL AREAS
set areas [dict create]
foreach library $libraries {
  set channel [open $library]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set areas $cell $value
      set cell ""
    }
  }
  close $channel
}

# NETLISTS
set rows {}
foreach folder $folders {
  set netlist [file join $folder ortho_engine.v]
  if {![file readable $netlist]} {
    puts stderr "$netlist is missing"
    exit 1
  }
  set lanes [file tail $folder]
  regexp {LANES([0-9]+)} $folder -> lanes

  set counts [dict create logic 0 flops 0 gates 0 buffers 0 ties 0 macros 0]
  set logic_area 0.0
  set tie_area 0.0
  set macro_area 0.0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> master]} continue
    if {![dict exists $areas $master]} {
      puts stderr "$netlist: no area for $master"
      exit 1
    }
    set area [dict get $areas $master]
    if {[string match RM_IHPSG13_* $master]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
      dict incr counts ties
      set tie_area [expr {$tie_area + $area}]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      dict incr counts buffers
      set logic_area [expr {$logic_area + $area}]
    } else {
      dict incr counts logic
      set logic_area [expr {$logic_area + $area}]
      if {[string match sg13g2_sdfrbpq_* $master]} {
        dict incr counts flops
      } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr counts gates
      }
    }
  }
  close $channel

  set seconds "-"
  set timing [file join $folder seconds]
  if {[file readable $timing]} {
    set channel [open $timing]
    set seconds [string trim [read $channel]]
    close $channel
  }
  lappend rows [list $lanes {*}[dict values $counts] $logic_area $tie_area $macro_area $seconds]
}

# TABLE
set header {LANES "logic cells" flops "clock gates" buffers ties macros "cell area um2" "tie area um2" "macro area um2" "synthesis s"}
set format "%-5s %11s %6s %11s %7s %6s %6s %13s %12s %14s %11s"
puts [format $format {*}$header]
foreach row $rows {
  lassign $row lanes logic flops gates buffers ties macros logic_area tie_area macro_area seconds
  puts [format $format $lanes $logic $flops $gates $buffers $ties $macros \
    [format %.0f $logic_area] [format %.0f $tie_area] [format %.0f $macro_area] $seconds]
}
