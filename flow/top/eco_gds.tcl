# GDS of the top around the changed partition

# The top's own layout stays as routed in the frozen build; only the
# partition's layout inside the four instances is new.
source [file dirname [info script]]/../common/settings.tcl
read_db $::env(FROZEN_RESULTS)/12_final.odb
file mkdir $results
run_hook final
