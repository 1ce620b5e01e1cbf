set image [file join $::env(RESULTS_DIR) reports $::env(STAGE).png]
file delete -force $image
read_db [file join $::env(RESULTS_DIR) $::env(STAGE).odb]

# save_image renders without the GUI, with the supply nets left out
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image]} {
  error "no image written to $image"
}
