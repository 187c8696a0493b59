# mlsd_top of the 58 GBd grade in functional operation: bypass is left live, so its gating checks and select
# paths are timed

set mode func
source [file join [file dirname [info script]] mlsd_top_58gbd.sdc]
