source flow/waal_fex/spares.tcl
