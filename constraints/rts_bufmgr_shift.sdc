set typical_only {fakeregfile_128x64}
source [file join [file dirname [info script]] partition_shift.sdc]
