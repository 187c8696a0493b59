# mlsd_top in scan shift at 200 MHz

set mode shift
source [file join [file dirname [info script]] mlsd_top.sdc]
