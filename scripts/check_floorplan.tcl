set floorplan_db build/floorplan/ortho_engine.odb
set placed_db build/detail/ortho_engine.odb
set stage place
foreach {name variable} {FLOORPLAN_DB floorplan_db PLACED_DB placed_db CHECK_STAGE stage} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set failures 0
proc report {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach file [list $floorplan_db $placed_db] {
  if {![file readable $file]} {
    report database 0 "$file is missing"
    exit 1
  }
}

# UTILIZATION AT FLOORPLAN
# Standard cells of the scan netlist and macros over the core, before any cell is added.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
report utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.2f%% at floorplan (52 +- 1)" $utilization]

# PLACED DESIGN
read_db $placed_db
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {round(0.5 * $::dbu)}]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
report aspect [expr {abs($aspect / 1.5 - 1.0) <= 0.01 && [$core dx] > [$core dy]}] \
  [format "core %.2f x %.2f um, %.4f (3:2 +- 1%%, long side east-west)" [um [$core dx]] [um [$core dy]] $aspect]

# MACROS
set strip_banks [dict create]
set dem_banks {}
set orientations {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend orientations "[$inst getName]:[$inst getOrient]"
  switch [$master getName] {
    RM_IHPSG13_1P_256x48_c2_bm_bist {
      set indices [lsort -unique [regexp -all -inline {\d+} [join [regexp -all -inline {\[\d+\]} \
        [string map {\\ {}} [$inst getName]]]]]]
      if {[llength $indices] == 1} {
        dict set strip_banks $indices $inst
      }
    }
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      lappend dem_banks $inst
    }
  }
}
set found [expr {[lsort -integer [dict keys $strip_banks]] eq {0 1 2 3 4 5 6 7} && [llength $dem_banks] == 1}]
report macros $found "strip banks [lsort -integer [dict keys $strip_banks]], [llength $dem_banks] DEM bank"
if {!$found} {
  puts "check_floorplan: $failures failed"
  exit 1
}

set turned {}
set unfixed {}
foreach inst [concat [dict values $strip_banks] $dem_banks] {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend unfixed [$inst getName]
  }
}
report orientation [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned {, }] : "R0 and MX only"}]
report fixed [expr {![llength $unfixed]}] [expr {[llength $unfixed] ? [join $unfixed {, }] : "all nine macros fixed"}]

set column_x [[[dict get $strip_banks 0] getBBox] xMin]
set misplaced {}
foreach index [dict keys $strip_banks] {
  set box [[dict get $strip_banks $index] getBBox]
  if {[$box xMin] != $column_x || abs([$box xMax] - [$core xMax]) > $tolerance} {
    lappend misplaced "bank $index [box_text $box]"
  }
}
set top [[[dict get $strip_banks 0] getBBox] yMax]
if {abs($top - [$core yMax]) > $tolerance} {
  lappend misplaced "bank 0 not flush with the north edge"
}
report column [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced {, }] : \
  [format "east edge at x %.2f, flush north" [um $column_x]]}]

set problems {}
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [dict get $strip_banks $pair]
  set lower [dict get $strip_banks [expr {$pair + 4}]]
  set channel [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
  lappend channels [format %.2f [um $channel]]
  if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
    lappend problems "pair $pair not R0 over MX"
  }
  if {abs($channel - 70 * $::dbu) > $tolerance} {
    lappend problems [format "pair %d channel %.2f um" $pair [um $channel]]
  }
  if {$pair > 0} {
    set above [dict get $strip_banks [expr {$pair + 3}]]
    if {abs([[$above getBBox] yMin] - [[$upper getBBox] yMax]) > $tolerance} {
      lappend problems "pair $pair does not abut pair [expr {$pair - 1}]"
    }
  }
}
report pairs [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : \
  "banks k over k+4 facing channels of [join $channels {, }] um"}]

set dem [lindex $dem_banks 0]
set box [$dem getBBox]
set corner [expr {abs([$box xMin] - [$core xMin]) <= $tolerance && abs([$box yMax] - [$core yMax]) <= $tolerance}]
report dem_bank [expr {$corner && [$dem getOrient] eq "R0"}] "[$dem getOrient] at [box_text $box]"

# KEEP-OUTS
# No row and no standard cell within 4 um of a macro.
set halo [expr {round(4.0 * $::dbu)}]
set intruders {}
foreach inst [concat [dict values $strip_banks] $dem_banks] {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$keepout xMax] && [$keepout xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$keepout yMax] && [$keepout yMin] < [$row_box yMax]} {
      lappend intruders "row [$row getName] under [$inst getName]"
    }
  }
}
# Cells are held to the keep-out only once legalized, since global placement ignores cut rows.
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set floating 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
    incr floating
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat [dict values $strip_banks] $dem_banks] {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
set cleared [expr {$floating ? "rows and legalized cells ($floating cells not yet in rows)" : "rows and cells"}]
report keepouts [expr {![llength $intruders]}] [expr {[llength $intruders] ? \
  "[llength $intruders] intrusions, first: [lindex $intruders 0]" : "4 um around every macro clear of $cleared"}]

# ECO HEADROOM
# Synthesis keeps module names only on registers and wrapper cells, so each 40 um bin belongs to the
# module with the most named cell area in it. The density of a module's area counts every cell in its bins
# but the filler cells of the final stage.
set bin [expr {40 * $::dbu}]
array set row_area {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [expr {([$row_box yMin] - [$core yMin]) / $bin}]
  for {set x [expr {([$row_box xMin] - [$core xMin]) / $bin}]} {$x * $bin + [$core xMin] < [$row_box xMax]} {incr x} {
    set left [expr {max([$row_box xMin], [$core xMin] + $x * $bin)}]
    set right [expr {min([$row_box xMax], [$core xMin] + ($x + 1) * $bin)}]
    set key "$x,$y"
    if {![info exists row_area($key)]} {
      set row_area($key) 0.0
    }
    set row_area($key) [expr {$row_area($key) + double($right - $left) * [$row_box dy]}]
  }
}
array set cell_area {}
array set named_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]"
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + $area}]
  set module [lindex [split [$inst getName] .] 0]
  if {$module ne [$inst getName]} {
    if {![info exists named_area($key,$module)]} {
      set named_area($key,$module) 0.0
    }
    set named_area($key,$module) [expr {$named_area($key,$module) + $area}]
  }
}
array set owner {}
foreach entry [array names named_area] {
  lassign [split $entry ,] x y module
  set key "$x,$y"
  if {![info exists owner($key)] || $named_area($entry) > $named_area($key,$owner($key))} {
    set owner($key) $module
  }
}
foreach module {u_strip u_regs} {
  set cells 0.0
  set rows 0.0
  set bins 0
  set dense 0
  foreach key [array names owner] {
    if {$owner($key) ne $module || ![info exists row_area($key)] || $row_area($key) <= 0} {
      continue
    }
    set cells [expr {$cells + $cell_area($key)}]
    set rows [expr {$rows + $row_area($key)}]
    if {$cell_area($key) > 0.6 * $row_area($key)} {
      incr dense
    }
    incr bins
  }
  if {!$bins} {
    report density_$module 0 "no bin belongs to $module"
    continue
  }
  set density [expr {100.0 * $cells / $rows}]
  report density_$module [expr {$density < 60.0}] \
    [format "%.1f%% over its %d bins of 40 um (under 60), %d bins above 60%%" $density $bins $dense]
}

# PINS
# Group patterns, edge, and the range that the plan gives along the edge
set dem_box [$dem getBBox]
set column_bottom [lindex [lsort -integer [lmap inst [dict values $strip_banks] {[$inst getBBox] yMin}]] 0]
set groups [list \
  {dem_*} west  [list y [expr {[$dem_box yMin] - 150 * $::dbu}] [$dem_box yMin]] \
  {fill_* lreq_*} north [list x [expr {$column_x - 200 * $::dbu}] $column_x] \
  {pix_*} east [list y [$core yMin] $column_bottom] \
  {reg_* clk_hk rst_core_n rst_hk_n scan_*} south [list x [$die xMin] [$die xMax]] \
  {clk_core} south [list x [$die xMin] [expr {[$die xMin] + $::dbu}]]]
set layers {north Metal2 south Metal2 east Metal3 west Metal3}
set claimed {}
foreach {patterns edge range} $groups {
  lassign $range axis low high
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    lappend claimed $name
    incr count
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
      set on_edge [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      set position [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      if {![dict get $on_edge $edge] || $position < $low || $position > $high} {
        lappend wrong "$name [box_text $box]"
      }
      if {[[$box getTechLayer] getName] ne [dict get $layers $edge]} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {!$count} {
    lappend wrong "no port matches"
  }
  report "pins [lindex $patterns 0]" [expr {![llength $wrong]}] [expr {[llength $wrong] ? \
    "[llength $wrong] off their place, first: [lindex $wrong 0]" : "$count ports on the $edge edge, [dict get $layers $edge]"}]
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $claimed} {
    lappend strays [$bterm getName]
  }
}
report "pins other" [expr {![llength $strays]}] [expr {[llength $strays] ? [join $strays {, }] : "every port in a group"}]

# ROUTING LAYERS
set tech [$block getTech]
set top_signal [$tech findLayer Metal5]
set max_layer [$block getMaxRoutingLayer]
report routing_layer [expr {$max_layer == [$top_signal getRoutingLevel]}] \
  [expr {$max_layer < 0 ? "no maximum routing layer set" : "maximum routing level $max_layer (Metal5 is [$top_signal getRoutingLevel])"}]

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend high "[$net getName] special wire"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2" || ([$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel])} {
        lappend high "port [$bterm getName] on $layer"
      }
    }
  }
}
report layers [expr {![llength $high]}] [expr {[llength $high] ? \
  "[llength $high] shapes too high, first: [lindex $high 0]" : "signals up to Metal5, nothing on TopMetal2"}]

# SCAN FLOPS
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    incr flops
    if {![string match sg13g2_sdf* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
report scan_flops [expr {$flops > 0 && ![llength $plain]}] [expr {[llength $plain] ? \
  "[llength $plain] of $flops flops without scan, first: [lindex $plain 0]" : "all $flops flops are scan flops"}]

# CLOCK LEAVES IN THE ECO AREA
# Each leaf net that reaches a register of the strip manager or the register port drives six sinks or fewer.
if {$stage in {cts route final}} {
  set built 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set built 1
      break
    }
  }
  if {!$built} {
    report clock_leaves 0 "clock tree not yet built"
  } else {
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if {![string match u_strip.* [$inst getName]] && ![string match u_regs.* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set leaves [$net getName] $net
          }
        }
      }
    }
    set crowded {}
    dict for {name net} $leaves {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
          incr sinks
        }
      }
      if {$sinks > 6} {
        lappend crowded "$name $sinks"
      }
    }
    report clock_leaves [expr {![llength $crowded]}] [expr {[llength $crowded] ? \
      "[llength $crowded] of [dict size $leaves] leaves over six sinks, first: [lindex $crowded 0]" : \
      "[dict size $leaves] leaves, six sinks or fewer"}]
  }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
