# xpic_cru functional mode

set sdc_mode func
source [file join [file dirname [info script]] xpic_cru.sdc]
