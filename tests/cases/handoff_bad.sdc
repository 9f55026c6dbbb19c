# Hand-off SDC that does not stand alone, for make handoff-sdc-case
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Port budgets still on the sign-off helper
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 6.0 [get_ports col_*]

# Files of the project's tree
source ../common/derates.sdc
read_sdc constraints/common/crossings.sdc

# Objects that the engine's netlist lacks
set_input_delay 5.0 -clock clk [get_ports cfg_aply]
set_output_delay 8.0 -clock clk -reference_pin [get_pins u_output/cand_reference/CLK] [get_ports cand_*]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring]
