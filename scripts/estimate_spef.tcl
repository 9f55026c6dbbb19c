# Placement estimate of a level's parasitics as SPEF, a test input for the
# timing scripts' annotation check

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_def $::env(ESTIMATE_DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
