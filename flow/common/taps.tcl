# Tap and end cells

source [file dirname [info script]]/settings.tcl
open_stage 3_pins

# Rows stop a halo short of every macro, which keeps the banks' pin edges
# clear for the router.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 4_taps
