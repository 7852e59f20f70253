# routing layers
# Signals and the tree end at M5. M6 holds only the supply straps, and the top
# crosses the partition east to west on M6 between them, since its channels
# alone lack the tracks for its trunks (runs/r08). Clock nets stay on M4 and above.
set min_layer M2
set max_layer M5
set clock_min_layer M4

# placement
# At 0.70 the east register block packed to about 0.8 and the global route detoured port and
# bank-read nets around it (42 overflow, -612.6 ps before repair); at 0.62 it ended without
# overflow at -107.8 ps (runs/r24).
set place_density 0.62
set routing_adjustment 0.25

# repair
# Every port gets a buffer, which the sign-off's electrical check asks for and
# which gives hold repair a cell at the input flops. The routed partition broke
# the slew limit on 165 pins by up to 66 ps (21%) after repair on estimated
# wires, so repair keeps 30% in hand.
set port_buffers 1
set slew_margin 30
set setup_margin 10
set repair_rounds 4

# the scan enable tree is built by repair_design
set repair_scan_enable 1
