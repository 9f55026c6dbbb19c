# Clock crossings and asynchronous resets, shared by both levels and modes
#
# clk and ring_clk are asynchronous. Every path between them ends at a
# two-stage synchronizer or at a register that loads only after a
# synchronized handshake, so the timer's edge alignment between the two
# periods means nothing. Each such path is bounded to one core period
# instead, without the clock latencies, so that handshake data settle
# before the synchronized request that qualifies them. Hold between
# unrelated edges is not a check, so it is dropped on the same paths only.

set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Both resets assert asynchronously. Their release is synchronized at the
# top, and reaches an engine as a register output of the top. We bound
# the reset ports to one core period, and drop their hold check, which no
# edge of either clock can define for an asynchronous input.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
