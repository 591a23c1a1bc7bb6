# Conure-VPU top, shift mode

set vpu_mode shift
source [file join [file dirname [info script]] conure_vpu_common.sdc]
