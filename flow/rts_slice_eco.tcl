# The revised slice: the base slice's settings, on which its layout change is made.
source flow/rts_slice.tcl
