# Conure-VPU top, func mode

set vpu_mode func
source [file join [file dirname [info script]] conure_vpu_common.sdc]
