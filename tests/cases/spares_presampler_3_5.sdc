# The presampler change with the layer sums 3.5 ns after the edge, a form
# that the engine's pool must also hold
source [file join [file dirname [info script]] .. .. constraints eco depth_weighting.sdc]
set_input_delay -clock clk 3.5 [get_ports layer_sum*]
