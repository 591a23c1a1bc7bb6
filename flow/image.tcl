# Layout picture

source flow/$::env(LEVEL).cfg.tcl
source flow/libs.tcl

# Read the placed layout
foreach file [lef_files] {
    read_lef $file
}
read_def $::env(STAGE_IN)

# Draw cells and macros, leaving out the power grid and signal wiring
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(STAGE_OUT)
