# Lane-pair partition, capture mode

set vpu_mode capture
source [file join [file dirname [info script]] vpu_pair_common.sdc]
