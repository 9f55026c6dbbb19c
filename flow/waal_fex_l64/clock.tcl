source flow/waal_fex/clock.tcl
