Waal-FEX integration notes
==========================

Waal-FEX is delivered to the chip as one hard block, ``waal_fex``. Inside it
are the top level's own logic, eight SRAM macros and four copies of one
hardened cluster engine, ``cluster_engine``. The chip sees only the top's
ports, which are specified with their formats and cycle rules in the
Waal-FEX interface (Top-level ports). The design behind them is described in
the Waal-FEX specification.

Instantiation
-------------

The block has no parameters. The engine's one parameter, ``DIVIDERS``, is
fixed when the engine is hardened, and every copy comes from the same
engine database. Software can read the value in each engine's
``ENGINE_INFO`` register. A chip instantiates the block like this:

.. code-block:: verilog

   waal_fex u_waal_fex (
       .clk            (core_clk),
       .rst_n          (core_rst_n),
       .ring_clk       (config_clk),
       .ring_rst_n     (config_rst_n),
       .link0_data     (link0_word),
       .link1_data     (link1_word),
       .link2_data     (link2_word),
       .link3_data     (link3_word),
       .link_valid     (link_word_valid),
       .l1a            (level1_accept),
       .obj_start      (object_start),
       .obj_valid      (object_valid),
       .obj_data       (object_data),
       .ro_valid       (readout_valid),
       .ro_first       (readout_first),
       .ro_last        (readout_last),
       .ro_incomplete  (readout_incomplete),
       .ro_data        (readout_data),
       .ring_in_valid  (ring_from_previous_valid),
       .ring_in_data   (ring_from_previous_data),
       .ring_out_valid (ring_to_next_valid),
       .ring_out_data  (ring_to_next_data),
       .scan_en        (scan_enable),
       .test_mode      (test_mode),
       .scan_in        (scan_chain_in[24:0]),
       .scan_out       (scan_chain_out[24:0])
   );

Outline and pins
----------------

The block is a rectangle about twice as wide as it is tall. Its planned
outline is 3,630 x 1,620 um, and the outline is fixed at RTL freeze from the
engine's measured size. The block routes on met1 to met5 over its whole
area, with met5 used mostly for its power straps, so the chip routes no
signal across it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``link0_data`` to ``link3_data``, ``link_valid``
   * - east
     - ``obj_start``, ``obj_valid``, ``obj_data``, ``ro_valid``,
       ``ro_first``, ``ro_last``, ``ro_incomplete``, ``ro_data``
   * - north
     - ``l1a``, ``ring_in_*``, ``ring_out_*``, ``clk``, ``rst_n``,
       ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

The link deserializers are expected next to the west edge, and the board
driver of the objects at the end of a long run from the east edge. The port
budgets below assume both.

Port timing
-----------

Every output is driven from a register, and no input reaches an output
without passing a register. The block is closed against these budgets, in
``func`` mode unless noted. Input delays are measured from the launching
clock edge outside the block to the pin, output delays from the pin to the
capturing edge outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - load or driver
   * - ``link*_data``, ``link_valid``
     - ``clk``
     - input delay 4.4 ns
     - driven by ``sky130_fd_sc_hd__buf_2``
   * - ``l1a``
     - ``clk``
     - input delay 5.6 ns
     - driven by ``sky130_fd_sc_hd__buf_2``
   * - ``obj_*``
     - ``clk``
     - output delay 6.8 ns
     - 30 fF
   * - ``ro_*``
     - ``clk``
     - output delay 5.6 ns
     - 10 fF
   * - ``ring_in_*``
     - ``ring_clk``
     - input delay 40 ns
     - driven by ``sky130_fd_sc_hd__buf_2``
   * - ``ring_out_*``
     - ``ring_clk``
     - output delay 40 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``, and every port in ``shift``
     - ``clk`` or ``ring_clk`` at 50 ns
     - 10 ns in and out
     - as above

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``clk``
     - 80 MHz
     - 20 MHz
     - 375 ps and 50 ps
   * - ``ring_clk``
     - 10 MHz, asynchronous to ``clk``
     - 20 MHz, asynchronous to ``clk``
     - 375 ps and 50 ps

Both clocks enter on the north edge. ``clk`` is distributed from the middle
of that edge to the SRAMs, the top's registers and the four engines, whose
own trees start at their clock pins. The insertion delay from the ``clk``
pin to the registers is given by the block's Liberty views, and the chip's
clock tree should balance against it. The two clocks have no phase
relation, and the block needs none. Both must run while a reset is
released.

Timing is closed at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for
hold, with 5% on-chip variation and extracted parasitics, and finally flat
across both levels.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low, are asserted asynchronously, and are released inside the block
through a two-stage synchronizer on their own clock, so the chip may drive
them from any source. Their minimum length and what each does alone are in
the interface's Resets section. While ``test_mode`` is high the
synchronizers are bypassed and the resets act directly, for scan.

At power-on we recommend holding both resets together for at least the
minimum length with both clocks running, then releasing them. The block
fetches and applies its default configuration by itself and is running
within the time the interface gives, without any ring traffic. Until then it
ignores the links and drops accepts, and its object and readout outputs stay
low.

Register ring
-------------

The ring is the block's only configuration path. It is an 8-bit bus with a
valid bit on ``ring_clk``. Inside the block it passes the top's node and the
four engines, so ``ring_out_*`` follows ``ring_in_*`` five ``ring_clk``
cycles later with read data inserted. The chip can chain the block with
other ring nodes. The frame format, every register and the apply command are
in the interface's Register ring section, which is also the register map of
the hand-off.

A register write takes effect only after an apply command. A typical
sequence writes the engines' thresholds and cuts to node 7 (all engines),
writes ``LATENCY`` and ``LINK_ENABLE`` to node 0, and then sends one apply
frame. The new set takes effect at a crossing boundary in all five nodes at
once.

Scan
----

Every register is a scan flop, and every clock gate lets the clock through
while ``scan_en`` is high. The chip has 25 chains, five for each level, and
no chain mixes the two clocks. The chains are stitched in the layout, so
``scan_out`` is tied low in the RTL and carries the chains only in the
final netlist.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - clock of the chain
   * - 3:0
     - top
     - ``clk``
   * - 4
     - top
     - ``ring_clk``
   * - 5j+8 : 5j+5
     - ``u_engine<j>``
     - ``clk``
   * - 5j+9
     - ``u_engine<j>``
     - ``ring_clk``

In ``shift`` mode both clocks run at 20 MHz, ``scan_en`` and ``test_mode``
are high, and both resets are held inactive at their pins. The chain lengths
are reported with the final netlist.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, which also serve
the SRAMs (their ``vccd1`` and ``vssd1``) and the engines. Both are brought
out as the block's met5 straps, which run east to west over the whole
block, and the chip's grid joins them there. Static IR drop inside the
block is held to 1.5% per rail at the top level and 1.5% in each engine,
3% together from the block's supply straps to any cell. The analysis takes
6 mW for each SRAM and the rest from the activity of the testbench's
sustained workload. The drop in the chip's own grid up to the block's
straps is not part of these figures.

Hand-off
--------

The Makefile builds the hand-off views from the block's own checkout, for
both the signed-off database and the ECO database that follows it.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the whole block, engines and SRAMs merged
   * - LEF
     - abstract of the block with its pins, obstructions and supply straps
   * - Liberty
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - netlist
     - Verilog of the top with the engines as instances, scan chains
       stitched, and each engine's own netlist
   * - SPEF
     - parasitics of the top and of the engine at each corner's extraction
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - reports
     - the flat timing report across both levels, the engine's port
       budgets and the sign-off reports

SRAM timing is an estimate
--------------------------

The SRAM macro has a timing view only at the typical corner (1.8 V, 25 C).
Every path that starts or ends at an SRAM pin is therefore timed at the
slow and fast corners from typical data, with 10% of extra derate, and all
its figures are estimates. These are the write of the column bus into the
SRAMs and the read from an SRAM into the capture register at the foot of
its gap. No such path reaches a port of the block, so the port budgets do
not depend on them, but the block's internal margin on them is not
guaranteed to the same degree as on other paths.
