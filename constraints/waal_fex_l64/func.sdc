# Waal-FEX L64 top level, functional mode: the base top's constraints
source [file join [file dirname [info script]] .. waal_fex func.sdc]
