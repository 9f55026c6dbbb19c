# Change cases of the engine for its spare pool: the presampler change in
# four forms, the ECO's own synthesis (4.0 ns), the layer sums at 3.5 and
# 4.5 ns, and the half rounded up. Each is mapped as the ECO stage maps
# it, by the fan-in cones of the changed registers.
set spare_cases {}
foreach form {4_0 3_5 4_5 rounded} {
    lappend spare_cases presampler_$form [dict create module depth_weighting changed front_sum prefix u_weighting.]
}

# The rounded form's parts of 38 and 35 cells need 21 and 15 inverters and
# 13 and 12 full adders against a cluster's 8 and 11, and the second part's
# spares beyond its own cluster stand 302 um away, past the engine's 280 um. The engine's
# pool stays as released, so this form stays a listed miss.
dict set spare_cases presampler_rounded miss "parts of 38 and 35 cells, spares needed up to 302 um away against 280 um"
