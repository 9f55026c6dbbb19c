# Depth weighting in the registered form of the spare-flop trial

source [file join [file dirname [info script]] depth_weighting.sdc]

# The layer sums 3.5 ns after the edge. In this form the upper six bits of
# the addend come from registers at the edge, and with the ECO's 4.0 ns
# synthesis builds each seed's adder from 11 or 12 full adders and 10 to 19
# inverters, which no cluster holds (11 and 8). At 3.5 ns each seed's gates
# fit one cluster.
set_input_delay -clock clk 3.5 [get_ports layer_sum*]
