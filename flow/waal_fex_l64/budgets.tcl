source flow/waal_fex/budgets.tcl
