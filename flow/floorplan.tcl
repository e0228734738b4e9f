source [file join [file dirname [info script]] checks.tcl]

flow_open

# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE SIZE
# Standard cells (scan flops included) and macros together fill 52% of a 3:2 core, long side east-west.
set utilization 0.52
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]

set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_height [expr {round($height * $dbu / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# DIE
# The margin is a whole number of sites and rows, so that the core origin lies on the
# 0.48 um by 0.42 um routing grid, and leaves room for the pins' escape.
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [microns $die_ux] [microns $die_uy]] \
  -core_area [list [microns $core_lx] [microns $core_ly] [microns $core_ux] [microns $core_uy]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [microns $core_width] [microns $core_height] [microns $die_ux] [microns $die_uy] \
  [expr {100.0 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]]

# TRACKS
# The cells' pins lie on a 0.48 um by 0.42 um grid, finer than the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS AND PINS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

flow_check_macros
flow_check_constraints
flow_save
