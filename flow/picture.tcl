read_db $::env(IN_DB)

set picture build/place/placement.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
file mkdir [file dirname $picture]

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Rails and straps hidden, since they would cover the cells at this scale
save_image -width $width -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} $picture
puts "picture: $picture"
