# Clock, cell, spare and power targets of the layouts. make clock-report-*,
# cells-*, spares-* and clock-power-* fail above them; an empty value sets
# no limit.

# Arrival of clk at ss_100C_1v60 over the level's own registers (ns): the
# mean, and the skew of the late arrival as max - min. Each mean is of the
# arrival that its release 1.0 figure was read from: the engine's of the
# midpoint of early and late (sign-off's insertion, 2.87 ns), the top's of
# the late arrival (make clock-report-top, 6.66 ns).
ENGINE_CLOCK_MEAN_OF ?= midpoint
TOP_CLOCK_MEAN_OF ?= late
ENGINE_CLOCK_MEAN_MAX ?= 2.3
ENGINE_CLOCK_SKEW_MAX ?= 0.15
TOP_CLOCK_MEAN_MAX ?= 4.5
TOP_CLOCK_SKEW_MAX ?=

# Cells of the final layout
ENGINE_TREE_BUFFERS_MAX ?= 300
ENGINE_HOLD_BUFFERS_MAX ?=
TOP_TREE_BUFFERS_MAX ?= 500
TOP_HOLD_BUFFERS_MAX ?= 1200

# Distance from any placed cell to the nearest free spare of each type
# (um, Manhattan, between cell centres): the engine's from the plan, the
# top's and L64's the reach that make spares-reach and spares-reach-l64
# derive from timing at ss on each routed top (Waal-FEX specification,
# Spare cells). The ECO'd engine is only
# reported, since the spares it used leave gaps in the pool.
ENGINE_SPARE_DISTANCE_MAX ?= 280
TOP_SPARE_DISTANCE_MAX ?= 650
L64_SPARE_DISTANCE_MAX ?= 470
ENGINE_ECO_SPARE_DISTANCE_MAX ?=

# Clock network power from sign-off's instance table (mW)
ENGINE_CLOCK_POWER_MAX ?= 1.0
TOP_CLOCK_POWER_MAX ?= 5.0

# Flat timing of the chip (ns): worst setup at ss and worst hold at ff, in
# both modes
FLAT_SETUP_MIN ?= 0.10
FLAT_HOLD_MIN ?= 0.03

# Waal-FEX L64's clock budgets, set from its own floorplan before its first
# tree (Waal-FEX specification, Derivative: Waal-FEX L64, Clock budgets):
# the late mean of clk at the top's registers, tree and hold buffers, and
# clock network power. L64's other figures are the base top's.
L64_CLOCK_MEAN_OF ?= late
L64_CLOCK_MEAN_MAX ?= 4.7
L64_CLOCK_SKEW_MAX ?=
L64_TREE_BUFFERS_MAX ?= 540
L64_HOLD_BUFFERS_MAX ?= 300
L64_CLOCK_POWER_MAX ?= 6.2
