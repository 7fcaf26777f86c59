# The revised revision's top: the base top's settings and layout, with the
# change order's slice in each slice place.
source flow/linth_rts.tcl
set block_folders {rts_slice rts_slice_eco}
