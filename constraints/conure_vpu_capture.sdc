# Conure-VPU top, capture mode

set vpu_mode capture
source [file join [file dirname [info script]] conure_vpu_common.sdc]
