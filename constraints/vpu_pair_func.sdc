# Lane-pair partition, func mode

set vpu_mode func
source [file join [file dirname [info script]] vpu_pair_common.sdc]
