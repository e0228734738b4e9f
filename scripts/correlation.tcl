proc fail {text} {
  puts "FAIL correlation: $text"
  exit 1
}

# INPUTS
foreach name {DB LIBS SPEF CORNER_NAME MODE_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set db $::env(DB)
set libs $::env(LIBS)
set spef $::env(SPEF)
set corner $::env(CORNER_NAME)
set sdc_file $::env(MODE_SDC)
set rename_nets [expr {[info exists ::env(RENAME_NETS)] && $::env(RENAME_NETS) eq "1"}]
foreach file [concat $db $libs $spef $sdc_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# LIBRARIES AND LAYOUT
foreach lib $libs {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db holds no block"
}

# PARASITICS
# The flow renames every net that shares a cell's name before it writes its SPEF, so with RENAME_NETS=1 the
# same is done here in memory. Sign-off's SPEF keeps the database's names.
set renamed 0
if {$rename_nets} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        fail "net ${name}_net exists already"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
}
read_spef $spef

# CONSTRAINTS
# The SDC places its port delays on the register nearest the mean clock arrival, so the parasitics are read
# before it. They are read again afterwards, as sign-off does, since the timer keeps the reduced net models
# that were built while the SDC asked for arrivals.
set ::clock_tree_built 1
source $sdc_file
read_spef $spef

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    fail "[get_name $clock] is ideal after $sdc_file"
  }
}

# ANNOTATION
# Drivers without a net or whose net reaches no load (unread inputs, spare outputs) carry no parasitics and
# are counted apart.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}

proc driver_net {name} {
  if {[string first / $name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "driver $name from report_parasitic_annotation is not in the layout"
    }
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "driver $name from report_parasitic_annotation is not in the layout"
  }
  return [$bterm getNet]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set found [dict create]
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line from report_parasitic_annotation: $line"
  }
}

set unloaded 0
foreach section {unannotated partial} {
  if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
    fail "report_parasitic_annotation gave no count or list of $section drivers"
  }
  foreach name [dict get $listed $section] {
    set net [driver_net $name]
    if {$net ne "NULL" && [net_loads $net] > 0} {
      fail "$section driver $name on net [$net getName] has loads after reading $spef"
    }
    incr unloaded
  }
}

# SLACK
# The timer answers in seconds, and with a huge value where nothing is timed.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    fail "no timed path in $corner, worst slack $value"
  }
}

set worst_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst_path eq ""} {
  fail "no setup path in $corner"
}
set endpoint [get_full_name [get_property $worst_path endpoint]]
if {abs([get_property $worst_path slack] - [sta::time_sta_ui $setup]) > 1e-4} {
  fail "worst path to $endpoint has slack [get_property $worst_path slack], worst setup slack [sta::time_sta_ui $setup]"
}

# ENDPOINTS UNDER THE BLOCK'S OWN SETUP MARGIN
set margin 0.3
set under [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]]

# RESULT
puts [format "parasitics: %s, %d nets renamed, %d unloaded drivers without parasitics" $spef $renamed $unloaded]
puts [format "endpoints under %.1f ns of setup slack in %s: %d" $margin $corner $under]
puts [format "correlation corner %s setup %.6f hold %.6f endpoint %s" $corner \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}] $endpoint]
