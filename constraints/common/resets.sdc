# Asynchronous resets in functional mode, shared by both levels

# Both resets assert asynchronously and are released through reset_sync at
# the top, so a reset port reaches an engine as a register output of the
# top. Bound the reset ports to one core period without clock latencies.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Drop the reset ports' hold check, which no edge of either clock can
# define for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
