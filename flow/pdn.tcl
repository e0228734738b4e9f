source [file join [file dirname [info script]] checks.tcl]

flow_open

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Metal1 rails join the north-south TopMetal1 straps, which are the block's supply pins. Most of the drop
# is in the via stacks at 20 ohm a cut, so each stack is four cuts wide. That costs Metal2 and Metal4
# about three tracks in every 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 46.0 -pitch 100.0 -offset 25.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM GRID
# East-west Metal5 straps cross the macros' Metal4 supply pins. At a 20 um pitch two VDD straps fall on
# the periphery's VDD! pins and at least three on the array's VDDARRAY! pins, in R0 and in MX.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

flow_check_supplies
flow_save
