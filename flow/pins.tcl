set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set vertical_pitch 0.48       ;# Metal2 tracks, north and south edges
set horizontal_pitch 0.42     ;# Metal3 tracks, east and west edges
set gap 10.0                  ;# from a bank edge to the first pin of its group

# Ports matching the patterns, in the order of the patterns and by bit within each
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins every second track along one edge, from a start point in the given direction
proc place_row {names edge start step} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    north { set layer Metal2; set size {0.2 1.0} }
    south { set layer Metal2; set size {0.2 1.0} }
    east  { set layer Metal3; set size {1.0 0.2} }
    west  { set layer Metal3; set size {1.0 0.2} }
  }
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[microns [$die yMax]] - 0.5}]] }
      south { set location [list $position [expr {[microns [$die yMin]] + 0.5}]] }
      east  { set location [list [expr {[microns [$die xMax]] - 0.5}] $position] }
      west  { set location [list [expr {[microns [$die xMin]] + 0.5}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# BANK EDGES
set column_x [microns [$die xMax]]
set column_y [microns [$die yMax]]
set dem_y [microns [$die yMax]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48_c2_bm_bist {
      set column_x [expr {min($column_x, [microns [$box xMin]])}]
      set column_y [expr {min($column_y, [microns [$box yMin]])}]
    }
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      set dem_y [microns [$box yMin]]
    }
  }
}

# WEST: DEM PORT BELOW THE DEM BANK
set dem_pins [ports_of {dem_tvalid dem_tready dem_tlast dem_tdata*}]
place_row $dem_pins west [on_track [expr {$dem_y - $gap}] $horizontal_pitch] [expr {-2 * $horizontal_pitch}]

# NORTH: FILL AND LINE REQUESTS WEST OF THE BANK COLUMN
set north_pins [ports_of {fill_tvalid fill_tready fill_tlast fill_tdata* lreq_valid lreq_ready lreq_data*}]
place_row $north_pins north [on_track [expr {$column_x - $gap}] $vertical_pitch] [expr {-2 * $vertical_pitch}]

# EAST: PIXELS BELOW THE BANK COLUMN
set pix_pins [ports_of {pix_tvalid pix_tready pix_tlast pix_tdata*}]
set pix_start [on_track [expr {$column_y - $gap}] $horizontal_pitch]
if {$pix_start - 2 * $horizontal_pitch * [llength $pix_pins] < [microns [$core yMin]]} {
  error "pins: no room for the pix_ pins below the bank column"
}
place_row $pix_pins east $pix_start [expr {-2 * $horizontal_pitch}]

# SOUTH: REGISTER PORT, RESETS, SCAN
# The group is centred under the logic west of the bank column, where the register file's loads are.
set south_pins [ports_of {rst_core_n scan_mode scan_en scan_in* scan_out* rst_hk_n clk_hk \
  reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
set south_centre [expr {([microns [$core xMin]] + $column_x) / 2}]
set south_start [on_track [expr {$south_centre - $vertical_pitch * [llength $south_pins]}] $vertical_pitch]
place_row $south_pins south $south_start [expr {2 * $vertical_pitch}]

# CLOCK AT THE SOUTH-WEST CORNER
# First Metal2 track whose pin lies wholly inside the die.
place_row [ports_of clk_core] south $vertical_pitch 0

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pins: port [$bterm getName] belongs to no pin group"
  }
}
