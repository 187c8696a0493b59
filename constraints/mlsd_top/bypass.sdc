# mlsd_top in slicer bypass, with the tile clocks stopped

set mode bypass
source [file join [file dirname [info script]] mlsd_top.sdc]
