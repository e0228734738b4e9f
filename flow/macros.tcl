set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [expr {70 * [$block getDbUnitsPerMicron]}]   ;# pin channel of a bank pair

# FIND THE BANKS
set strip_banks [dict create]
set dem_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48_c2_bm_bist {
      set name [string map {\\ {}} [$inst getName]]
      set indices [lsort -unique [regexp -all -inline {\d+} [join [regexp -all -inline {\[\d+\]} $name]]]]
      if {[llength $indices] != 1 || [dict exists $strip_banks $indices]} {
        error "macros: no single bank index in [$inst getName]"
      }
      dict set strip_banks $indices $inst
    }
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      lappend dem_banks $inst
    }
  }
}
if {[lsort -integer [dict keys $strip_banks]] ne {0 1 2 3 4 5 6 7} || [llength $dem_banks] != 1} {
  error "macros: expected strip banks 0 to 7 and one DEM bank, found [dict keys $strip_banks] and [llength $dem_banks]"
}

# STRIP BANK COLUMN
# Pairs (k, k+4) stack from the north edge. The upper bank is R0 and the lower one MX, so both pin rows
# face the pair channel, and the pairs abut back to back.
set bank_width [[[dict get $strip_banks 0] getMaster] getWidth]
set bank_height [[[dict get $strip_banks 0] getMaster] getHeight]
set column_x [expr {[$core xMax] - $bank_width}]
set top [$core yMax]
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [dict get $strip_banks $pair]
  set lower [dict get $strip_banks [expr {$pair + 4}]]
  $upper setOrient R0
  $upper setLocation $column_x [expr {$top - $bank_height}]
  $lower setOrient MX
  $lower setLocation $column_x [expr {$top - 2 * $bank_height - $channel}]
  set top [expr {$top - 2 * $bank_height - $channel}]
}
if {[$core yMin] > $top} {
  error [format "macros: the core is %.2f um tall, under the %.2f um of the bank column; split the column into two columns of two pairs" \
    [microns [$core dy]] [microns [expr {[$core yMax] - $top}]]]
}

# DEM BANK
# North-west corner, R0, so its pins face south into the sequencer.
set dem [lindex $dem_banks 0]
$dem setOrient R0
$dem setLocation [$core xMin] [expr {[$core yMax] - [[$dem getMaster] getHeight]}]

foreach inst [concat [dict values $strip_banks] $dem_banks] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "macros: %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
}

# KEEP-OUTS
# Rows are removed under every macro and within 4 um of it. The cells' n-wells must stand 3.2 um from a
# macro's buried n-layer (rules NW.b1, NBL.c and NBL.d), which lies at its outline.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
