# Top settings

set signal_layers M2-M7
set top_layer M7
set clock_layers M4-M7
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# Scan chains of the top's own registers; chains 2 to 17 pass through the partitions
set scan_plan {clk 1 ring_clk 1}
set scan_first_port 0

set port_register_strip 0
