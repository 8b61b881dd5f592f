# xpic_cru scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] xpic_cru.sdc]
