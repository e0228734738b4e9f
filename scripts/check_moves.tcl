read_db $::env(DB)
source [file join [file dirname [info script]] .. flow guard_steps.tcl]

lassign [start_changes $::env(START_LIST)] moved removed
puts "$::env(DB): $moved instances of the start moved, $removed removed, limit $::env(MOVE_LIMIT) moved"
if {$moved > $::env(MOVE_LIMIT)} {
  puts "FAIL moved cells"
  exit 1
}
puts "PASS moved cells"
