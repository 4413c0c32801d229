# Floorplan figures of both levels, in microns

# Partition
set stripe_utilization 0.63
set band_height 14.0
set macro_halo 1.08
set core_margin 0.54

# Top
set channel_height 12.0
set column_width 34.0
# The column holds a table SRAM, its halo and a strip of rows beside it,
# which needs 14 um to get taps.
set column_min [expr {16.72 + 14.0 + 2 * $macro_halo}]
set top_aspect 2.0
