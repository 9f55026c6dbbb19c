# Waal-FEX L64: the base top's settings, with the 2 KB SRAM row and the
# shipped engine's views

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set core_path u_core.
set engine_views build/eco/cluster_engine/abstract/cluster_engine

# The 2 KB row's supply bands lie 672 um apart, and each SRAM draws about
# 10.4 mW in sign-off, so the spine's met5 straps go on over the row.
set straps_over_srams 1

# The west tap holds the link inputs and the aligner, 38% of the registers,
# and on this floorplan it is the latest tap. With the other taps up to
# 0.2 ns earlier, the mean arrival, from which the link ports' minimum
# delays count, came 0.05 to 0.1 ns before the link registers at ff, and
# hold repair padded their inputs (357 hold buffers against 300). The taps
# are balanced to within 0.1 ns instead.
set tap_balance_within 0.1

# Its clock network came out at 6.23 mW against the 6.2 mW derived for it,
# with 16 balancing stages, each a clkbuf_16 that drives one buffer's
# input. A clkbuf_8 gives such a stage about the same delay for less
# internal power.
set balance_buffer sky130_fd_sc_hd__clkbuf_8

# The 2 KB SRAM's read address pins stand 593 to 683 um up its gap. On the
# first layout sign-off's antenna check found four of their nets over the
# side-area ratio of the pin's own met3 segment (up to 2,449 against 400),
# where the router's check passed them, so every read address pin gets a
# buffer beside it and keeps only that buffer's short wire.
set antenna_buffered_pins {u_core.u_sram*.u_macro/addr1*}

source flow/waal_fex/setup.tcl
