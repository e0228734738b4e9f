source [file join [file dirname [info script]] checks.tcl]

# The clock tree stage hands over a built tree. IDEAL_CLOCKS=1 routes a database placed without one.
set ::clock_tree_built 1
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
  set ::clock_tree_built 0
}
flow_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports

# Setup and hold at both corners
proc report_timing_both_corners {stage} {
  set reports [file join $::env(REPORT_DIR) reports]
  foreach corner {slow fast} {
    set file [file join $reports ${stage}_timing_$corner.rpt]
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout input_pin} -digits 3 > $file
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout input_pin} -digits 3 >> $file
    set summary [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    set channel [open [file join $reports ${stage}_slack.rpt] a]
    puts $channel $summary
    close $channel
    puts $summary
  }
}

# TRACKS
# The floorplan replaces the platform's tracks with a grid that matches the cells' pins. A second pattern
# on a layer would double its tracks, so the grid is checked here rather than made again.
set track_problems {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    lappend track_problems "$layer_name has no tracks"
    continue
  }
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    lappend track_problems "$layer_name has [$grid getNumGridPatternsX] x and [$grid getNumGridPatternsY] y patterns"
    continue
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  if {$x_step != round(0.48 * $dbu) || $y_step != round(0.42 * $dbu) || $x_origin % $x_step || $y_origin % $y_step} {
    lappend track_problems "$layer_name tracks start at ($x_origin, $y_origin) with pitches $x_step and $y_step dbu"
  }
}
if {[llength $track_problems]} {
  error "routing tracks off the cells' grid:\n[join $track_problems \n]"
}

# ANTENNA DIODES AT THE SRAMS
# The router's antenna check takes the SRAMs' pin figures on trust, while the kit's deck judges the real
# gates behind them. A diode beside every SRAM input and every gate behind an SRAM output protects those
# nets without relying on the abstract. The diodes are placed before routing so that they are legal.
set_routing_layers -signal Metal2-Metal5
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diode_width [$diode_master getWidth]
set input_diodes 0
set output_diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    if {[$iterm isInputSignal]} {
      set diode [odb::dbInst_create $block $diode_master "sram_input_diode_$input_diodes"]
      [$diode findITerm A] connect $net
      if {$pin_y < $macro_middle} {
        set y [expr {[$macro_box yMin] - $row_height}]
      } else {
        set y [$macro_box yMax]
      }
      $diode setLocation [expr {$pin_x - $diode_width / 2}] $y
      $diode setPlacementStatus PLACED
      incr input_diodes
      continue
    }

    foreach load [$net getITerms] {
      if {[$load getInst] eq $macro || ![$load isInputSignal]} {
        continue
      }
      set load_box [$load getBBox]
      set diode [odb::dbInst_create $block $diode_master "sram_output_diode_$output_diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation [$load_box xMin] [$load_box yMin]
      $diode setPlacementStatus PLACED
      incr output_diodes
    }
  }
}
puts "antenna diodes: $input_diodes at SRAM inputs, $output_diodes at gates behind SRAM outputs"

global_connect
detailed_placement
flow_check_placement

# GLOBAL ROUTE
# No signal crosses a strip bank north-south, because the banks block Metal2 to Metal4, so nets that
# reach two of the column's channels go round through the logic west of it. With 0.65 on Metal2, 0.5 on
# Metal3 and 0.15 above, 184 such nets left 1,012 gcells over the banks in overflow. With the smaller
# reductions below the global route has none. Overflow is not left to the detailed router, so the stage
# stops on it after drawing the congestion picture.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set start [clock seconds]
set congestion_report [file join $reports congestion.rpt]
file delete $congestion_report
utl::teeStringBegin
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set global_route_log [utl::teeStringEnd]
puts "global route: [expr {[clock seconds] - $start}] s"

source [file join [file dirname [info script]] congestion.tcl]

if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $global_route_log -> horizontal vertical overflow]} {
  error "global route: no congestion table in its log"
}
puts "global route overflow: $overflow"
if {$overflow > 0} {
  set channel [open $congestion_report]
  set congestion [read $channel]
  close $channel
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  set worst {0 {}}
  foreach {-> usage excess box} [regexp -all -inline {usage:(\d+) overflow:(\d+)\s+bbox = ([^\n]*) on} $congestion] {
    regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box -> lx ly ux uy
    set x_min [expr {min($x_min, $lx)}]
    set y_min [expr {min($y_min, $ly)}]
    set x_max [expr {max($x_max, $ux)}]
    set y_max [expr {max($y_max, $uy)}]
    if {$excess > [lindex $worst 0]} {
      set worst [list $excess $box]
    }
  }
  error [format "global route left %d overflow in gcells within (%.1f, %.1f) - (%.1f, %.1f) um, worst %d at %s;\
    see %s and the congestion picture" $overflow $x_min $y_min $x_max $y_max {*}$worst $congestion_report]
}

# REPAIR AT GLOBAL ROUTE
# A net between two bank channels is routed round the column at several times its placed length. One such
# net had 2.3 ns of slew once routed, and its path missed setup by 0.87 ns. Slew, capacitance and setup
# are repaired on the global route's parasitics, which read setup about 0.3 ns worse than extraction,
# and the nets that repair and legalization change are routed again. Hold is left to the tree stage's
# margins, since its repair here legalizes at every step and took minutes for each.
estimate_parasitics -global_routing
report_timing_both_corners before_repair
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
flow_check_placement
global_connect
puts "repair at global route: [expr {[clock seconds] - $start}] s"

# ANTENNA REPAIR
# Diodes that the repair adds need their supplies connected like every other cell.
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5
global_connect
puts "antenna repair: [expr {[clock seconds] - $start}] s"

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_timing_both_corners global_route

# DETAILED ROUTE
set start [clock seconds]
set drc_report [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Long nets can still break the antenna rule on their final wires. Each round of repair reroutes the
# changed nets, up to three rounds.
set antenna_report [file join $reports antenna.rpt]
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
puts "routing result: $violations violations, $antenna_nets antenna nets"
tee -file [file join $reports wire_length.rpt] {report_wire_length -summary -detailed_route}

if {$violations > 0} {
  error "detailed route left $violations violations, see $drc_report"
}

flow_check_macros
flow_check_supplies
flow_check_constraints
flow_save

# TIMING AFTER DETAILED ROUTE
# Extraction drops the router's patches, so it runs only after the database has been written. The
# platform's rules are nominal, and both corners get the same parasitics.
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set spef [file join $::env(REPORT_DIR) $::env(DESIGN).spef]
write_spef $spef
# write_spef puts the time of writing on the *DATE line. It is set to a fixed text so that a rebuild from
# the same database gives the same file.
exec sed -i {1,10s/^\*DATE .*/*DATE "00:00:00 Thursday January 01, 1970"/} $spef
read_spef $spef
puts "extraction: [expr {[clock seconds] - $start}] s"
report_timing_both_corners detailed_route
