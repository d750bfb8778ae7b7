source [file join [file dirname [info script]] kit.tcl]

read_stage_db

# taps 25 um apart keep every cell within the kit's 30 um of one; rows stop
# 1.08 um short of a macro's sides and 0.54 um short of its top and bottom
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance 25 \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

write_stage_db
