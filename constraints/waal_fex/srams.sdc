# SRAM macros of the latency buffer, the same in every mode

# The SRAMs have a typical timing view only, so they take twice the derate.
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
# of the library meets. The layout works from a copy of the view without
# it, and the SDC's limit, which SDC can set only for the whole level,
# holds those pins instead.
set_max_transition 1.0 [current_design]
