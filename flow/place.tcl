source [file join [file dirname [info script]] checks.tcl]

flow_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK-GATE LATENCY
# Before the tree each gate's CLK pin is taken early by the delay that the gate and the buffers below it
# will have. Latency on a pin also reaches every register behind it, so the GCLK pins are set back to zero.
set gate_latency 0.35
if {[info exists ::env(GATE_LATENCY)]} {
  set gate_latency $::env(GATE_LATENCY)
}
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_clock_latency [expr {-$gate_latency}] [get_pins -of_objects $clock_gates -filter "name == CLK"]
set_clock_latency 0 [get_pins -of_objects $clock_gates -filter "name == GCLK"]

# GLOBAL PLACEMENT
# Signals stay on Metal2 to Metal5, since TopMetal1 carries the supply and TopMetal2 belongs to the chip.
# A target density of 50% leaves the strip manager and the register port under 60% once repair has
# added its buffers, which is the room that the eviction-guard change needs.
set_routing_layers -signal Metal2-Metal5
global_placement -timing_driven -routability_driven -density 0.50

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# One group on every grid point that is clear of the macros, with its inputs on tie-low cells of
# at most eight loads each. Groups and ties are dont_touch so that repair leaves them alone.
set spare_pitch 150.0
set spare_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set core [$block getCoreArea]
set clearance [expr {round(10.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach master_name $spare_masters {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set groups 0
set spares {}
set tie_nets {}
set columns [expr {int([$core dx] / ($spare_pitch * $dbu))}]
set rows [expr {int([$core dy] / ($spare_pitch * $dbu))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $spare_pitch * $dbu)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $spare_pitch * $dbu) / $row_height * $row_height}]
    set clear 1
    foreach box $macro_boxes {
      lassign $box lx ly ux uy
      if {$x < $ux && $x + $group_width > $lx && $y < $uy && $y + 2 * $row_height > $ly} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }

    set prefix "spare_${column}_${row}"
    set tie_loads 8
    set ties 0
    set cell_x $x
    set index 0
    foreach master_name $spare_masters {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tie_loads == 8} {
          set tie [odb::dbInst_create $block $tie_master "${prefix}_tie$ties"]
          set tie_net [odb::dbNet_create $block "${prefix}_low$ties"]
          [$tie findITerm L_LO] connect $tie_net
          lappend tie_nets $tie_net
          $tie setLocation $cell_x [expr {$y + $row_height}]
          $tie setPlacementStatus PLACED
          lappend spares $tie
          incr ties
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
      incr index
    }
    incr groups
  }
}

# Supplies are joined before dont_touch is set, because global_connect skips dont_touch cells.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: $groups groups at a [format %.0f $spare_pitch] um pitch"

# PORT BUFFERS
# Ports are buffered once the chains are stitched, so that the scan ports get theirs too.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
global_connect
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 3 > [file join $reports worst_paths.rpt]
report_tns -digits 3 > [file join $reports tns.rpt]
report_wns -digits 3 >> [file join $reports tns.rpt]
report_worst_slack -max -digits 3 >> [file join $reports tns.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.rpt]

# RESIDENCY LOOP
# Its endpoints are the strip banks' enable and read-enable pins and the enables of the pipeline's clock
# gates, reached from clk_core registers. Gates in the register port and the coefficient file are written
# from the register port only.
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
report_checks -corner slow -path_delay max -from $core_clock -to $loop_endpoints -group_path_count 1000 \
  -endpoint_path_count 1 -format end -digits 3 > [file join $reports residency_loop_endpoints.rpt]
set loop_path [lindex [find_timing_paths -path_delay max -from $core_clock -to $loop_endpoints -sort_by_slack] 0]
puts [format "residency loop: worst slack %.3f ns at %s, gate latency %.2f ns" \
  [get_property $loop_path slack] [get_full_name [get_property $loop_path endpoint]] $gate_latency]

# UTILIZATION
tee -file [file join $reports area.rpt] {report_design_area}
report_worst_slack -max -digits 3
report_tns -digits 3

# Supplies are checked after legalization, since check_power_grid finds no rail under a cell that is
# not yet in its row.
flow_check_macros
flow_check_constraints
flow_save
