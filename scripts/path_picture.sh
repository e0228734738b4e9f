#!/bin/bash
# usage: path_picture.sh DB PICTURE CELL... (the cells of a timing path, launch register first)
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 DB PICTURE CELL..." >&2
  exit 2
fi
db=$1
picture=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# LAYOUT AND CELL PLACES
# The whole die is drawn, so that a place given as a fraction of the die maps straight to a pixel.
cat > "$work/places.tcl" <<'TCL'
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
# Wires are hidden, so that the cells and the macros show
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 -area [list 0 0 $die_width $die_height] {*}$options $::env(LAYOUT)
set channel [open $::env(PLACES) w]
foreach name [split $::env(CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "path cell $name is not in $::env(IN_DB)"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $channel [format "%.6f %.6f" [expr {$x / $die_width}] [expr {1.0 - $y / $die_height}]]
}
close $channel
TCL
IN_DB=$db LAYOUT=$work/layout.png PLACES=$work/places.txt CELLS="$*" QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit "$work/places.tcl" > "$work/places.log" 2>&1 \
  || { tail -n 5 "$work/places.log"; exit 1; }
test "$(wc -l < "$work/places.txt")" -eq $# || { echo "path_picture: not every cell was placed"; exit 1; }

# PATH
# Yellow line from cell to cell, the launch register in green and the last cell in red
read -r width height < <(identify -format '%w %h\n' "$work/layout.png")
awk -v width="$width" -v height="$height" '{ printf "%.1f %.1f\n", $1 * width, $2 * height }' "$work/places.txt" \
  > "$work/pixels.txt"
points=$(tr ' ' ',' < "$work/pixels.txt" | tr '\n' ' ')
read -r first_x first_y < <(head -n 1 "$work/pixels.txt")
read -r last_x last_y < <(tail -n 1 "$work/pixels.txt")
convert "$work/layout.png" -fill none -stroke yellow -strokewidth 3 -draw "polyline $points" \
  -stroke none -fill lime -draw "circle $first_x,$first_y $(awk -v x="$first_x" 'BEGIN {print x + 8}'),$first_y" \
  -fill red -draw "circle $last_x,$last_y $(awk -v x="$last_x" 'BEGIN {print x + 8}'),$last_y" "$picture"
echo "path picture: $picture, $# cells"
