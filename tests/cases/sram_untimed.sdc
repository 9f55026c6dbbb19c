# Top functional constraints with every SRAM path cut, which leaves the
# sensitivity run no path to time
source constraints/waal_fex/func.sdc
set_false_path -from [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_false_path -to [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
