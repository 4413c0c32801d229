# Floorplan figures of both levels, in microns

# Partition
set stripe_utilization 0.63
set band_height 14.0
set macro_halo 1.08
set core_margin 0.54

# Top
set channel_height 12.0
# The column holds the table SRAMs in its middle, with a strip of rows on
# each side for the logic that meets the partitions' pins. A strip needs
# 14 um to get taps. A table against a partition would cover a third of
# that partition's pin edge, and its pins could not be routed.
set table_width 16.72
set row_strip 14.0
set column_min [expr {$table_width + 2 * ($row_strip + $macro_halo)}]
set column_width [expr {$column_min + 1.0}]
set top_aspect 2.0
