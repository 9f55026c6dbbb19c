# Opens and shorts left in the routes, by the router's own wiring check
set wiring_faults [check_wiring]
