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
fixed at 2 when the engine is hardened, and every copy comes from the same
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

The block is a rectangle about twice as wide as it is tall. It measures
3,684.0 x 1,636.98 um, 2.25 to 1 (run record First routed layouts of both
levels). The width is set by the SRAM row and the height by the engine's
size, and the outline is fixed with the RTL at its freeze. The
block routes on met1 to met5 over its whole area, with met5 used mostly for
its power straps, so the chip routes no signal across it.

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
clock tree should balance against it. The figures below are the late
arrival from the block's ``clk`` pin in run 16, the layouts of release 1.5
(``make clock-report-top`` and ``make clock-report-engine`` on sign-off's
extraction). Inside the block the engines' registers see the edge with
the top's own.

.. list-table::
   :header-rows: 1

   * - from the block's ``clk`` pin to
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - the top's registers, mean
     - 4.18 ns
     - 2.32 ns
     - 1.55 ns
   * - the engines' registers, mean
     - 4.29 to 4.30 ns
     - 2.36 to 2.37 ns
     - 1.56 to 1.57 ns
   * - the engines' ``clk`` pins
     - 1.94 to 1.95 ns
     - 1.08 to 1.09 ns
     - 0.72 ns
   * - each engine's registers from its own ``clk`` pin
     - 2.35 ns
     - 1.28 to 1.29 ns
     - 0.84 ns
   * - SRAM clock pins, port 0 and port 1
     - 4.09 and 4.11 ns
     - 2.29 and 2.31 ns
     - 1.54 and 1.55 ns
   * - spread over the top's registers
     - 0.55 ns
     - 0.33 ns
     - 0.25 ns

The engines' own insertion is given for integrators who use the engine
alone; in the block it is already part of the arrival above. The two clocks have no phase
relation, and the block needs none. Both must run while a reset is
released.

Timing is closed at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for
hold, with 5% on-chip variation and extracted parasitics, and finally flat
across both levels.

Engine port budgets
-------------------

The engine is closed alone against budgets at its ports, which stand for
the top around it. They are derived from the top's floorplan, with a
repeated met3 wire counted at 0.4 ns per mm at ss_100C_1v60 and a register's
clock to output at 0.5 ns. An input delay is the top's share of the period
before the engine's pin, and an output delay the top's share after it. The
engine keeps the rest, less the 375 ps of setup uncertainty. Every budget
is taken from the mean clock arrival at the engine's registers, and every
minimum delay is 0 ns. The same budgets stand in the engine's functional
and shift constraints and in its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 8 11 10 12 43

   * - engine ports
     - mode
     - budget outside
     - left to the engine
     - flat, run 16
     - derivation of the top's share
   * - ``col_*``
     - ``func``
     - input 6.0 ns
     - 6.1 ns
     - 5.28 ns
     - The launch register to ``u_engine3``'s farthest pin is about 2.4 mm
       east and 0.1 mm south: 0.5 ns clock to output, 1.0 ns of wire and
       0.4 ns for the taps to four engines and eight SRAM write registers,
       with 5% derate about 2.0 ns. The other 4 ns cover the skew between
       the top's tree and the engine's insertion delay until flat timing
       measures it.
   * - ``engine_id``
     - every mode
     - input 1.0 ns
     - 11.1 ns
     - tied
     - A strap that the top ties beside each engine. It also feeds the ring
       node's address match on ``ring_clk``.
   * - ``cfg_apply``
     - ``func``
     - input 5.0 ns
     - 7.1 ns
     - 2.88 ns
     - One register of the top, at most about 3 mm away: 0.5 ns clock to
       output and 1.2 ns of wire, with the same margin as the bus. The
       engine fans the pulse out to every stage.
   * - ``cand_*``, ``cfg_staged``
     - ``func``
     - output 8.0 ns
     - 4.1 ns
     - 6.44 ns
     - ``u_engine0``'s pins are about 2.4 mm from the candidate registers
       at the east end, 1.0 ns of wire, and the top then selects the
       candidates into those registers. ``cfg_staged`` goes back to the
       apply control and is budgeted like the candidates.
   * - ``ring_in_*``
     - ``func``
     - input 50 ns
     - 49.6 ns
     - 3.63 ns
     - A ring hop runs from one node's output register to the next node's
       input register within one 100 ns ``ring_clk`` period, across a 30 um
       channel or about 3 mm to or from the top's node. The sender has
       about 40 ns to its pin and the receiver about 50 ns from its pin,
       and the remaining 10 ns pay for about 2 ns of wire and the skew
       between the ``ring_clk`` trees.
   * - ``ring_out_*``
     - ``func``
     - output 60 ns
     - 39.6 ns
     - 40.52 ns
     - as ``ring_in_*``
   * - ``scan_in``, ``scan_out``
     - every mode
     - 10.5 ns in and out
     - 1.6 ns in ``func``
     - 3.35 ns in, 3.83 ns out (``shift``)
     - A retiming flop beside each of the block's scan ports takes its
       10 ns; the engine's 10.5 ns is then the flop's clock to output and
       up to 2.5 mm of wire. Bits 3:0 are timed on ``clk`` and bit 4 on
       ``ring_clk``.
   * - ``rst_n``, ``ring_rst_n``
     - ``shift``
     - input 20 ns
     - 29.6 ns
     - 16.36 ns
     - In ``shift`` the resets bypass their synchronizers and pass the
       block unregistered to every register, over up to 2.5 mm from the
       north edge, with the hold delay that the top's registers need: the
       block's 10 ns at its pins and up to 10 ns inside it.
   * - ``ring_out_*``
     - ``shift``
     - output 12 ns
     - 37.6 ns
     - 10.52 ns
     - ``u_engine3``'s ring output leaves the block unregistered, about
       1.1 mm up the SRAM gap above the engine to the north edge: the
       block's 10 ns and 2 ns of wire. Between engines the hop crosses a
       30 um channel.
   * - every other port
     - ``shift``
     - 10.5 ns in and out
     - 39.1 ns
     - 5.28 ns in, 6.44 ns out
     - The block's 10 ns on every port in ``shift``, and 0.5 ns of wire.

Every engine input is driven by ``sky130_fd_sc_hd__buf_2`` and every output
sees 10 fF, which stand for the repeater or register that the top places
next to each pin.

The flat column is the top's share of the worst path through each group of
pins in flat timing of run 16 (``make flat-timing``, setup at ss_100C_1v60,
counted from the mean clock arrival at that engine's registers as the budget
is). Every group is within its budget in every mode, and every minimum
figure at ff_n40C_1v95 is above 0 ns. The block is closed against these
budgets, not only the engine: its layout steps time the top's side of the
column bus, ``cfg_apply``, the candidates, ``cfg_staged`` and
``u_engine3``'s ring output against each budget less 0.3 ns for clock skew
(run record Engines closed in their context). The worst flat slack is
+0.322 ns for setup in ``func`` and +0.054 ns for hold at ff (run 16; on
the ECO'd chip of run 17, with both changes, +0.318 and +0.055 ns).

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
cycles later with read data inserted. The block's nodes take every node
address (0 to 4 for its own nodes, 7 for all engines, and 5 and 6 are
flagged as errors) and act on every apply command, so the block needs a
ring of its own. Sharing a ring with other nodes would need a wider node
address. The frame format, every register and the apply command are
in the interface's Register ring section, which is also the register map of
the hand-off. No separate register map is kept, so every address, width and
reset value is given in one place.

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
netlists from global placement on. The ends of the top's own chains reach
their ``scan_out`` pins through an AND gate with ``scan_en``, so those bits
are low in ``func`` mode. The bits of the engines' chains come from the
retiming flops described below, which hold their value while
``scan_en`` is low and have no reset. They are constant in ``func`` mode,
but their value after power-on is undefined.

Each engine's chains are longer at the block's pins than in the engine
alone. A scan flop stands beside each of the 40 top scan pins that serve
them, one between ``scan_in`` and the engine and one between the engine and
``scan_out``, clocked like the chain. This keeps the block's 10 ns scan
port budgets, which hold in every mode, off the long wire down to the
engines. Such a chain is therefore two bits longer than the engine's own
chain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - chain, from ``scan_in`` to ``scan_out``
     - flops
   * - 3:0
     - ``clk``
     - the top's own ``clk`` flops, cut by position into four chains of
       equal count, west to east
     - 847, 848, 848, 848
   * - 4
     - ``ring_clk``
     - the top's own ``ring_clk`` flops
     - 245
   * - 5j+5+k (k = 0 to 3)
     - ``clk``
     - retiming flop, ``u_engine<j>`` chain k, retiming flop
     - 645, 645, 645, 646
   * - 5j+9
     - ``ring_clk``
     - retiming flop, ``u_engine<j>`` chain 4, retiming flop
     - 367

The lengths are those of the final netlists of run 16, as the scan shift check (``make scan-shift-top``) traces them and
sees them in simulation. The spare flops, 58 at the top and 12 in each
engine, are on no chain
(Hand-off, Spare cells).
The engine's own chains are 643, 643, 643, 644 and 365 flops. The longest
chain, 848 flops, sets the shift time: 42.4 us at 20 MHz. The lengths
change with the placement, and the final netlist gives them for the tester.

In ``shift`` mode both clocks run at 20 MHz, ``scan_en`` and ``test_mode``
are high, and both resets are held inactive at their pins.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, which also serve
the SRAMs (their ``vccd1`` and ``vssd1``) and the engines. Both are brought
out as the block's met5 straps, which run east to west over the whole
block, and the chip's grid joins them there. Static IR drop inside the
block is held to 1.5% per rail at the top level and 1.5% in each engine,
3% together from the block's supply straps to any cell. The analysis takes
the power of the testbench's sustained workload. Each SRAM carries 9.08 mW
in it, the 3.08 mW that its typical view gives at the workload's activity
and the specification's 6 mW, which sign-off adds to every instance. The
specification asks for 6 mW for each SRAM, so the analysis carries 24.6 mW
more than that for the row, and both the drop and the power figure are
pessimistic. Sign-off gives the top 110.35 mW in release 1.3 (110.65 mW in
release 1.2) and 110.53 mW for its ECO'd chip with both changes, or 85.72
and 85.90 mW with the SRAMs at 6 mW in all
(Waal-FEX specification, Power grid and IR drop). The drop in the chip's
own grid up to the block's straps is not part of these figures. In run 05
the engine's worst static drop is 0.17 mV (0.01%), fed where the top's met5
straps cross its met4 straps, and the top's 22.7 mV (1.26%), fed only at
the west and east ends of each met5 strap, since met5 is the kit's highest
metal and the chip can join the straps only at the block's edges.

Waal-FEX L64
------------

Waal-FEX L64 is delivered as a block of its own, ``waal_fex_l64``, with
exactly the ports of ``waal_fex``, and it is instantiated in the same way
under its own name. Software tells the products apart by ``IDENT``
(0x57460001 in the base, 0x57464001 in L64) before it writes
``LATENCY``, whose field is six bits wide in L64 and takes 1 to 59
(Waal-FEX interface). L64 carries both changes that the base ships after
sign-off, and its engines are the ECO'd engine.

The block measures 3,836.3 x 1,840.3 um, 2.08 to 1. Its pins stand on the
same edges as the base's and in the same order, the west and east pins
beside the spine and the north pins around the central SRAM gap, which
lie 76 um farther east and 203 um higher. The port timing, clocks, modes
and uncertainty are the base's, and so are the port budgets above. The
late arrival of ``clk`` from the block's pin in run 18 (``make
clock-report-l64`` on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - from the block's ``clk`` pin to
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - the top's registers, mean
     - 4.43 ns
     - 2.45 ns
     - 1.63 ns
   * - the engines' registers, mean
     - 4.28 to 4.29 ns
     - 2.36 to 2.37 ns
     - 1.56 to 1.57 ns
   * - the engines' ``clk`` pins
     - 1.93 to 1.94 ns
     - 1.08 to 1.09 ns
     - 0.72 ns
   * - SRAM clock pins, port 0 and port 1
     - 4.41 and 4.41 ns
     - 2.46 and 2.46 ns
     - 1.64 and 1.64 ns
   * - spread over the top's registers
     - 0.45 ns
     - 0.27 ns
     - 0.18 ns

Sign-off puts L64's power at 121.98 mW at the workload (run 18), 86.48 mW
with each 2 KB SRAM at the stated 6 mW (sign-off counts 4.44 mW from the
macro's typical view on top of it), and its worst static drop at 0.99% with the
supply fed at both ends of every met5 strap, the straps over the SRAM row
included (126 points, ``signoff/waal_fex_l64.toml``). The top's own scan
chains are 858, 859, 858, 859 and 248 flops, and each engine's chains at
the block's pins 645, 645, 645, 646 and 367. L64 is handed off as the set
``l64`` (Hand-off below).

Hand-off
--------

The hand-off is the block's signed-off database, the database after the ECO
that follows sign-off, and the views below of each. ``make handoff`` gathers
one set of them into ``build/handoff/SET`` with a ``MANIFEST``, which gives
the sha256 and the source of every file and whether sign-off read that very
file. It builds nothing but the constraints, so ``make signoff`` (or the
ECO's own build and sign-off) comes first. The target fails when an item is
missing, when a constraint file does not read alone, and when a file differs
from the one that sign-off read.

The signed-off set is run 16 (release 1.5: the engine of run 10 and the
top laid out again on the mended RTL), gathered by ``make
handoff`` (``HANDOFF_SET`` is ``signed`` by default) from ``build/``. The
ECO'd set is run 17, which carries both changes: the metal-only
presampler ECO on the engine (run record Metal-only presampler ECO) and the
metal-only plateau ECO on the top (run record Top metal-only ECO). It is
gathered by ``make handoff HANDOFF_SET=eco`` from ``build/eco/``, which
holds the same folders as ``build/`` (each level's ``final`` and
``abstract``, and ``flat``), with the sign-off runs of the ECO's
configurations in ``build/signoff/LEVEL-eco``. In the ECO'd set both
levels' databases, DEFs, netlists, GDS and views are the ECO'd ones.
``make signoff`` writes both sets. Each folder can also be named on
its own (``HANDOFF_FROM``, ``HANDOFF_SIGNOFF_cluster_engine``,
``HANDOFF_SIGNOFF_waal_fex``, ``HANDOFF_FLAT``).

Waal-FEX L64 is handed off as a set of its own, gathered by ``make handoff
HANDOFF_SET=l64``. Its top level is ``waal_fex_l64`` from ``build/`` with
its sign-off in ``build/signoff/waal_fex_l64`` and its flat timing from
``make flat-timing-l64`` (``build/waal_fex_l64/flat``). Its engine is the
one that it ships, the ECO'd engine, so the engine's files are those of
the ECO'd set, from ``build/eco/`` with the sign-off of the engine's ECO
configuration. The top's SDC files read with the 2 KB SRAM's view from the
kit. ``make signoff`` writes this set last.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - file
     - corners
     - source
     - note
   * - ``database/LEVEL.def``, ``database/LEVEL.odb``
     - all
     - the final stage of the layout flow (``build/LEVEL/final``)
     - The DEF is what sign-off read. The ``.odb`` is in the layout tool's
       database revision (0.139), which the installed OpenROAD (0.129) can't
       read, so the DEF with the LEFs is the portable form.
   * - ``gds/LEVEL.gds``
     - all
     - the final DEF streamed with the kit's cell layouts, the top's with the
       engine's GDS and the SRAMs' layouts merged
     - DRC and LVS clean in sign-off. No metal fill, see below.
   * - ``lef/LEVEL.lef``
     - all
     - ``make engine-abstract`` and ``make top-abstract`` on the final
       database
     - Pins, obstructions and supply straps, with a gate area on every input
       pin.
   * - ``lib/LEVEL_CORNER.lib``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - the same targets, one corner a session, with the kit's wire rules of
       that corner
     - Not estimates. At the top only the clock reaches an SRAM from a
       port, and no SRAM output reaches a port (traced by hand on run 05 at
       ss_100C_1v60). The clock insertion delay is in the arcs.
   * - ``netlist/LEVEL.v``
     - all
     - the final stage, without fill and tap cells
     - Scan chains stitched. The top instantiates the engine four times.
   * - ``spef/LEVEL_CORNER.spef``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - sign-off's extraction (``build/signoff/LEVEL/parasitics``), with the
       kit's maximum, nominal and minimum wire rules
     - The top's SPEF holds the top's own nets, and each engine copy takes
       the engine's SPEF.
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - the three corners, in ``func`` and ``shift``
     - ``scripts/handoff_sdc.tcl`` on the committed constraints, sign-off's
       export of the layout and its extraction
     - Stand alone, see below. Each names its reference registers and the
       level's worst slacks at its corner.
   * - ``signoff/LEVEL.json``
     - all three
     - sign-off's report of each level
     - Verdict, figures and checksums of what it read. The top's figures on
       SRAM paths at ss and ff are estimates.
   * - ``timing/engine_budgets.txt``
     - setup at ss_100C_1v60, minimum delays at ff_n40C_1v95
     - ``make flat-timing`` (its ``boundary.txt``)
     - Each engine port group's budget against the flat figure, as in
       Engine port budgets above.
   * - ``timing/flat_summary.txt``, ``timing/flat_MODE_CORNER.setup.rpt``
       and ``.hold.rpt``
     - ss_100C_1v60 and ff_n40C_1v95, ``func`` and ``shift``
     - ``make flat-timing``, both levels flat with sign-off's extraction
     - Every path that starts or ends at an SRAM pin is an estimate.
   * - ``register_map.rst``
     - all
     - the interface's Register ring section at the hand-off's commit
     - The register map of the block.

Spare cells
~~~~~~~~~~~

Both levels carry unused cells for changes in the metal layers (Waal-FEX
specification, Floorplan, Spare cells). In the hand-off views they appear
in the DEF, the netlist and the GDS, and not in the LEF or the timing
views, since no spare reaches a port. Every spare is named
``spare_C_TYPE_N`` (cluster C, master TYPE without the kit's prefix, copy
N), and each cluster has one tie cell ``spare_C_tie`` whose nets
``spare_C_low`` and ``spare_C_high`` hold the spares' inputs and the flops'
resets. A spare is free while every input is on its own cluster's tie net.
``make spares-engine`` and ``make spares-top`` list the free and used
spares of a level, the largest distance from any cell to a free spare of
each type, and each cluster's place.

.. list-table:: Spare clusters of release 1.3 (tie cell's place, um)
   :header-rows: 1

   * - level
     - clusters
     - spares in a cluster
     - places
   * - ``cluster_engine`` (each copy)
     - 6, and 64 grid buffers (clusters 7 to 70)
     - 56, and one ``buf_4`` each
     - (144, 102), (147, 301), (142, 494), (436, 102), (435, 301),
       (433, 494), from the engine's lower left corner; the grid buffers
       about 70 um apart over the whole engine
   * - ``waal_fex``
     - 24, by floorplan region
     - 155
     - west band: (260, 439), (476, 513), (237, 763), (480, 749); spine:
       (759, 739), (1,172, 774), (1,711, 733), (1,743, 945), (1,964, 763),
       (2,488, 749), (2,932, 717), (2,950, 986); east band (3,102, 774) and
       its output buffers (3,678, 203); SRAM gaps 0 to 8: (34, 1,098),
       (486, 1,280), (955, 1,174), (1,408, 1,138), (1,837, 1,100),
       (2,271, 1,130), (2,760, 1,157), (3,177, 1,201), (3,642, 1,176);
       north margin (1,926, 1,587), from the die's lower left corner

A later change is made as the two ECOs were (Waal-FEX specification, ECO
plan): the presampler change by cone copy on the engine, the plateau rule
at the top by logic beside a net of the frozen netlist that stays equal
(``make engine-eco``, ``make top-eco``). The new logic is synthesized with
the level's spare masters only, mapped onto free spares part by part with
the same assignment, and the touched nets are routed again. Repair uses
spare buffers, spare diodes and routing only. The ECO's sign-off holds the
base layers with ``[frozen]``, so any added, removed, resized or moved cell
fails it. ``make spares-dry-run-engine`` and ``make spares-dry-run-top``
map the planned change cases onto a level's placed pool without routing.
In release 1.3 the top's ECO used 146 of its 3,720 spares and the engine's
75 of 400, so about 3,574 and 325 stay free in the ECO'd set.

A change that needs a register maps it onto a spare ``sdfrtp_1`` with the
trial stage of the design review's DR-31 (``make eco-register``): its clock
on a leaf net of the registers that it feeds, its reset on the level's
reset where it resets, its scan enable on ``scan_en`` and its scan input
spliced into the nearest chain of its clock, with the chain file written
beside the database. That stage ran only on a trial form of the presampler
change and is not the ECO of record. Each engine copy holds the same pool,
so a change in the engine uses the same spares in all four copies.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count every port budget from the clock arrival at
one register near the mean arrival over the level's registers, which
sign-off's helper picks on the routed layout and names as a reference pin.
The hand-off files instead give each port delay as a plain number against
its clock at the block's own clock pin, with clocks propagated inside the
block. The number is the budget plus that register's clock arrival, late for
a maximum delay and early for a minimum one, as the timer applies a
reference pin. For example, ``l1a`` has 5.6 ns outside the block, and its
maximum input delay is 11.079 ns at ss_100C_1v60 (5.479 ns late arrival),
8.645 ns at tt_025C_1v80 and 7.634 ns at ff_n40C_1v95. Every file is written
with the sourced files expanded and the exceptions with their reasons.

We chose numbers over a kept ``-reference_pin`` for three reasons. The chip
sees the block through its LEF and Liberty views, where no inner register
exists, and plans its clock tree and interface timing against the block's
clock pin, which is where the numbers count from. Sign-off picks a different
register at each corner (``u_readout_path.ro_data[58]`` at ss,
``u_status_counters.g_counter[6].count[12]`` at tt and
``u_link_aligner.g_fifo[2].u_link_fifo.entry0[19]`` at ff for the top's
``clk``), so one file with one reference pin would not time the block as
sign-off did at every corner. And the register names change with any new
layout, the ECO's included. The cost is one file for each corner, since the
insertion delay changes a lot between them (the top's ``clk`` arrives 5.5 ns
late at ss and 2.0 ns at ff). At chip level the block is timed by its
Liberty views, whose arcs already hold that insertion delay, so the SDC
files serve for timing the block from its netlist and SPEF and as the record
of its budgets. They must not be added on top of the Liberty views.

Timed on sign-off's export of each level with its extraction, the hand-off
files of run 05 give sign-off's worst setup and hold slack in every mode and
at every corner to within 0.1 ps, which is the rounding of the written
delays, and the writer picked the same reference registers as sign-off at
every level, mode and corner. This comparison was run once by hand at commit
``b594d35`` and is not part of ``make handoff``.

``make handoff`` reads every file in a fresh ``sta`` session with only the
kit's cells of its corner, the level's netlist and, for the top, the
engine's Liberty view and the SRAMs' view from the kit. Any message while
reading, any file that the SDC tries to read (the helper included), a
missing clock and any finding of ``check_setup`` fail it. The reset ports
have no input delay in ``func`` by design, so that finding is not counted.
``make handoff-case`` shows the check rejecting a file that still leans on
the helper, reads files of the repository and names objects that the
netlist lacks. All twelve files of run 05 read alone.

Metal fill
~~~~~~~~~~

The block carries no metal fill. Sign-off ran the kit's DRC deck without
its density rules, so metal density was not checked at either level, and no
fill step was run. The only metal added after routing fills holes smaller
than the kit's minimum area that one net encloses. The chip must either add
fill to the kit's density rules over the block before it places it, or run
a fill step at chip level that covers the block's area, and check density
there. The fill must be drawn against the block's merged GDS rather than
its LEF, in which the block's metal shows only as obstructions. The block's
SPEF and timing views leave out the coupling of that fill, so the chip's
extraction should include it. None of this was done here.

SRAM timing is an estimate
--------------------------

The SRAM macro has a timing view only at the typical corner (1.8 V, 25 C).
Every path that starts or ends at an SRAM pin is therefore timed at the
slow and fast corners from typical data, with 10% of extra derate, and all
its figures are estimates. These are the write of the column bus into the
SRAMs and the read from an SRAM into the capture register at the foot of
its gap. No such path reaches a port of the block, so the port budgets do
not depend on them, but the block's internal margin on them is not
guaranteed to the same degree as on other paths. The estimates measured so
far are given in the Waal-FEX specification (Read timing).

Sensitivity to the SRAM's corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see how much these paths depend on the missing corners, ``make
sram-sensitivity`` times every SRAM path of the routed top at ss and ff in
both modes twice. The first run reads the typical view as sign-off does.
The second reads a copy of it whose delays and checks are scaled by the
ratio that the kit's own flops and buffers show between that corner and
tt_025C_1v80. The figures below are an estimate and not sign-off. They
assume that the SRAM's read delay and its setup and hold change with the
corner as logic cells do, and the kit gives no data on this macro to
confirm it.

The ratios are read from the kit's Liberty (``sky130_fd_sc_hd``,
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95) for four flops
(``dfxtp_1``, ``sdfxtp_1``, ``sdfxtp_2`` and ``sdfrtp_1``, with their
clock-to-Q delay and output transition and their setup and hold on ``D``)
and four buffers (``buf_1`` to ``buf_8``, delay and output transition),
for the rising and the falling edge. Each table is read at the SRAM pins'
median figures in the routed top at the same corner. The clock-to-Q arcs
take the slew at the SRAM clock pins and the load on the read data pins,
the checks take the clock slew and the slew at the SRAM's input pins, and
the buffers take that input slew and the read data load. The lookup
interpolates between the table's neighbouring points, and the script's
report gives the points for every arc. Pins held by a tie cell and the
unconnected read data of port 0 are left out.

.. list-table:: SRAM pins in the routed top (medians) and the kit table points read
   :header-rows: 1

   * - corner
     - clock slew
     - input slew
     - read data load
     - clock-to-Q table points
     - buffer table points
     - check table points
   * - ss_100C_1v60
     - 0.119 ns
     - 0.398 ns
     - 3.1 fF
     - 0.053 to 0.122 ns, 1.3 to 3.4 fF
     - 0.22 to 0.65 ns, 1.3 to 10.8 fF
     - 0.01 to 0.5 ns on both axes
   * - ff_n40C_1v95
     - 0.055 ns
     - 0.166 ns
     - 3.0 fF
     - 0.053 to 0.122 ns, 1.3 to 3.4 fF
     - 0.08 to 0.28 ns, 1.3 to 10.8 fF
     - 0.01 to 0.5 ns on both axes

The slews lie above the SRAM view's own table range (1.25 to 40 ps), so
the timer extrapolates the view in both runs alike. The ratios spread
between the cells, and we take for each measure the one that costs the
SRAM paths most. At ss that is the largest ratio of delay, transition and
setup. At ff it is the smallest ratio of delay and transition and the
largest of setup. The SRAM's hold is negative (−0.056 ns), so the
smallest hold ratio leaves it nearest zero, the harder requirement, at
both corners.

.. list-table:: Ratios applied to the SRAM view
   :header-rows: 1

   * - measure
     - ss_100C_1v60 / tt (range over the cells)
     - ff_n40C_1v95 / tt (range over the cells)
     - SRAM view at tt, ss and ff
   * - delay
     - 1.979 (1.411 to 1.979)
     - 0.562 (0.562 to 0.757)
     - read data 0.339 to 0.484 ns, 0.671 to 0.958 ns, 0.191 to 0.272 ns
   * - output transition
     - 1.939 (1.343 to 1.939)
     - 0.700 (0.700 to 0.854)
     - 0.002 to 0.016 ns, scaled alike
   * - setup
     - 1.811 (1.583 to 1.811)
     - 0.717 (0.501 to 0.717)
     - 0.103 ns, 0.187 ns, 0.074 ns
   * - hold
     - 1.180 (1.180 to 1.629)
     - 0.475 (0.475 to 0.818)
     - −0.056 ns, −0.066 ns, −0.027 ns

The scaled copy is written at run time under
``build/sram_sensitivity/``, with only its delay, transition and check
tables changed and its power tables left alone. We scale the view rather
than set a derate on the SRAM cells for two reasons. A derate set on those
cells replaces the SDC's own 10% on them instead of adding to it, and a
derate changes no slew and gives setup, hold and delay no separate
factors. The constraints are the committed ones, so the scaled runs keep
the SDC's 10% derate on the SRAMs and 5% on every other cell. Each corner
has one scaled view, so at ss the hold checks see the late delay ratio,
which makes the read paths' hold there look slightly better than it is. Hold at ss is not the
closing corner, and the read paths' hold margin is over 6 ns.

The table gives the worst slack of each SRAM path group, unscaled and then
scaled, measured with ``make sram-sensitivity
SRAM_INPUTS=FOLDER`` on release 1.2's routed top (run 10), where FOLDER
holds that release's build: the final netlist, sign-off's extraction at
each corner and the engines' views, by which the engines are timed as in
the top's own sign-off. The write group is the column bus into port 0
(``din0``, ``addr0``, ``wmask0``, ``csb0`` and ``web0``), the request group
the read address and select of port 1 (``addr1`` and ``csb1``), and the
read group the read data of port 1 into the capture registers.

.. list-table:: Worst slack of the SRAM paths, release 1.2 (ns, typical view then scaled view)
   :header-rows: 1

   * - group
     - check
     - endpoints
     - ``func`` at ss
     - ``func`` at ff
     - ``shift`` at ss
     - ``shift`` at ff
   * - write
     - setup
     - 328
     - +5.373, +5.289
     - +9.961, +9.990
     - +42.873, +42.789
     - +47.461, +47.490
   * - write
     - hold
     - 328
     - +0.681, +0.691
     - +0.168, +0.139
     - +0.681, +0.691
     - +0.168, +0.139
   * - request
     - setup
     - 72
     - +4.088, +4.005
     - +9.314, +9.343
     - +41.588, +41.505
     - +46.814, +46.843
   * - request
     - hold
     - 72
     - +0.635, +0.645
     - +0.190, +0.161
     - +0.635, +0.645
     - +0.190, +0.161
   * - read
     - setup
     - 256
     - +3.557, +3.185
     - +4.808, +4.973
     - +22.307, +21.935
     - +23.558, +23.723
   * - read
     - hold
     - 256
     - +6.339, +6.642
     - +6.486, +6.351
     - +25.089, +25.392
     - +25.236, +25.101

No scaled slack is negative. The closest is the hold of the column bus
into ``u_sram0`` at ff, +0.139 ns against +0.168 ns from the typical view
(``u_column_bus_launch.col_energy[26]`` to ``din0[26]``), and the
read address into port 1 follows at +0.161 ns. Both stay above the top's
hold goal of 0.03 ns. Setup moves most on the read data at ss, from
+3.557 to +3.185 ns, since the read delay doubles there. The unscaled
figures agree with sign-off's slack of release 1.2 at the same endpoints
to the picosecond, where we compared them (the worst write setup at ss,
write hold at ff in both modes, request hold at ff and read setup at ss).

On release 1.5's routed top (run 16, ``make sram-sensitivity`` on this
release's build) the medians give slightly different ratios (ss delay
1.989, transition 1.940, setup 1.803, hold 1.179; ff delay 0.574,
transition 0.705, setup 0.712, hold 0.468), and no scaled slack is
negative. The worst scaled figures are +2.901 ns of request setup at ss
(+2.983 ns unscaled), +3.184 ns of read setup at ss (+3.561 ns), +0.263 ns
of write hold at ff (+0.293 ns) and +0.171 ns of request hold at ff
(+0.201 ns), the last on ``u_readout_path.address1[6]`` into ``u_sram2``'s
``addr1[6]``. The hold repair keeps no more than its margin in hand since
release 1.3, so the request group's hold, the closest, lies nearer to zero
than in the table above. It stays an estimate.

For Waal-FEX L64 ``make sram-sensitivity-l64`` does the same with the
2 KB macro's typical view on run 18. No scaled slack is negative. The
worst scaled figures are +3.081 ns of read setup at ss (+3.550 ns
unscaled), +0.138 ns of write hold at ff (+0.168 ns) and +0.157 ns of
request hold at ff (+0.187 ns), the last on ``u_readout_path.address1[8]``
into ``u_sram2``'s ``addr1[8]``, behind the buffer that stands beside every
read address pin. It is an estimate in the same way.

The run fails when a view, netlist or SPEF is missing, when a net of the
top lacks parasitics, when a group with connected pins has no timed path
and when a line of its pin figures or of the SRAM view can't be read.
``make sram-sensitivity-case`` shows it failing on a missing view, on
constraints that cut every SRAM path, on a view whose read arcs have lost
their timing type and on a pin figure that can't be parsed.
