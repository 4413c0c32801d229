# Partition settings

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M6}
set supply_pin_layer M6

# Scan chains: three on clk, then one on ring_clk
set scan_plan {clk 3 ring_clk 1}
set scan_first_port 0
