source $::env(FLOORPLAN_PLAN)

# row pieces too short for a tap beside macros are dropped, so no cell can land in an untapped well
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [dict get $::floorplan halo] -halo_width_y [dict get $::floorplan halo] \
  -row_min_width [dict get $::floorplan min_row_length]
