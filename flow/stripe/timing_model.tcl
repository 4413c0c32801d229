# Partition timing view of one corner

source [file dirname [info script]]/../common/settings.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner [string toupper $::env(CORNER)]
read_libraries $corner
read_db $results/12_final.odb

# The constraints leave out the driving cells under SDC_VIEWS: the clock
# port's driving cell would count into every arc of the model.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef
set views $::env(STRIPE_VIEWS)
file mkdir $views
write_timing_model -library_name drv_stripe_[string tolower $corner] \
  $views/drv_stripe_[string tolower $corner].lib
