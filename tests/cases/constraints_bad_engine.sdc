# Bad constraints for the constraint check: ring_clk missing, so the ring's
# registers are unclocked, and a delay on a port that does not exist
create_clock -name clk -period 12.5 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports no_such_port]
