# Waal-FEX L64 top level, scan shift mode: the base top's constraints
source [file join [file dirname [info script]] .. waal_fex shift.sdc]
