set typical_only {fakeram_256x128 fakeram7_256x32 fakeram7_64x21}
source [file join [file dirname [info script]] partition_shift.sdc]
