# Waal-FEX L64: the base top's settings, with the 2 KB SRAM row and the
# shipped engine's views

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set core_path u_core.
set engine_views build/eco/cluster_engine/abstract/cluster_engine

# The 2 KB row's supply bands lie 672 um apart, and each SRAM draws about
# 10.4 mW in sign-off, so the spine's met5 straps go on over the row.
set straps_over_srams 1

source flow/waal_fex/setup.tcl
