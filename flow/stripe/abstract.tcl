# Partition abstract for the top

source [file dirname [info script]]/../common/settings.tcl
open_stage 12_final

file mkdir $::env(STRIPE_VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(STRIPE_VIEWS)/drv_stripe.lef
