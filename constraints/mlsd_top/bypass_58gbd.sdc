# mlsd_top of the 58 GBd grade in slicer bypass, with the tile clocks stopped

set mode bypass
source [file join [file dirname [info script]] mlsd_top_58gbd.sdc]
