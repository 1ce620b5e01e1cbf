set image [file join $::env(RESULTS_DIR) reports $::env(STAGE).png]
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
file delete -force $image
read_db [file join $::env(RESULTS_DIR) $::env(STAGE).odb]

# save_image renders without the GUI, with the supply nets left out
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image]} {
  error "no image written to $image"
}
