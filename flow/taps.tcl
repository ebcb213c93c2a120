# ------------------------------------------------------------------
# taps.tcl: well taps and row ends
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage floorplan

# Row pieces narrower than 2 um beside the macros are dropped: they hold
# little more than their two end caps and break up the channels.
# The rows keep 2 um from the macros' sides, where the pins stand on
# every M4 track. With 1 um the cells at the pin edges left the router
# more nets than tracks there, and markers that it could not clear.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 1.08 \
  -row_min_width 2.0

save_stage taps
