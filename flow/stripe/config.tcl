# Partition settings

set signal_layers M2-M6
set top_layer M6
set clock_layers M4-M6
# Signal pins stay on M4. The top's M6 straps are not on the partition's
# M6 grid, so an M6 pin could face the end of one of them.
set pin_layers M4
set supply_pin_layer M6

# Scan chains: three on clk, then one on ring_clk
set scan_plan {clk 3 ring_clk 1}
set scan_first_port 0

# Port registers stay near the pins: an output leaves by 250 ps after the
# mean clock, which leaves no time for a long wire after the register.
set port_register_strip 12
