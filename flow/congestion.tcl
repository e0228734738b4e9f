if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}

set picture [file join $::env(REPORT_DIR) congestion.png]
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
file mkdir [file dirname $picture]

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}

# Usage of every routing layer against its derated capacity, with only the macros drawn over it. The map
# is read from the global router's grid in the database, and the warning that it has no data, printed
# before it is read, can be ignored.
gui::set_heatmap Routing ShowLegend 1
save_image -width $width -display_option {Layers/* false} -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} $picture
puts "congestion picture: $picture"
