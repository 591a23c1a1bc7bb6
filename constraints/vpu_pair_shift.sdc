# Lane-pair partition, shift mode

set vpu_mode shift
source [file join [file dirname [info script]] vpu_pair_common.sdc]
