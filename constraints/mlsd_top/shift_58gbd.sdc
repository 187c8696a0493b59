# mlsd_top of the 58 GBd grade in scan shift at 200 MHz

set mode shift
source [file join [file dirname [info script]] mlsd_top_58gbd.sdc]
