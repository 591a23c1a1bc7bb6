# Routed layout picture

source flow/$::env(LEVEL).cfg.tcl
source flow/libs.tcl

# Read the finished layout
foreach file [lef_files] {
    read_lef $file
}
read_def $::env(STAGE_IN)

# Draw cells, macros and signal and clock wiring, leaving out the supplies
save_image -width $route_image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(STAGE_OUT)
