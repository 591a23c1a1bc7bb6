# Stage set-up

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/libs.tcl

# Read the slow-corner timing views
foreach file [liberty_files SS] {
    read_liberty $file
}
