# Clock crossings, shared by both levels and modes
#
# clk and ring_clk are asynchronous. Every path between them ends at a
# two-stage synchronizer or at a register that loads only after a
# synchronized handshake, so the timer's edge alignment between the two
# periods means nothing.

# Bound core to ring paths to one core period, without the clock
# latencies, so that handshake data settle before the synchronized request
# that qualifies them.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop hold on the same paths, since unrelated clock edges define no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound ring to core paths to one core period in the same way, for the
# handshake data that the core side takes after its synchronized request.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold on the ring to core paths, again between unrelated edges.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
