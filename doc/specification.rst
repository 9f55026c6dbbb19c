Waal-FEX specification
======================

Waal-FEX is the electron feature extractor of the calorimeter trigger ASIC.
Each chip sees a window of 6 x 8 calorimeter towers in four depth layers,
which is a two-tower halo around a core of 2 x 4 towers. Four layer links
deliver the window one phi column per cycle. Waal-FEX aligns the links by
crossing, keeps every crossing in a latency buffer for a level-1 accept, and
sends up to four electron candidates per crossing as 32-bit trigger objects.

The design is built in sky130 (sky130hd cells) for a core clock of 80 MHz. It
is a top level, ``waal_fex``, with eight SRAM macros and four hardened copies
of one cluster engine, ``cluster_engine``. A crossing arrives every 100 ns,
which is eight core cycles. Every unit handles one crossing every eight
cycles and none of them can stall, so there is no back-pressure anywhere in
the design. The input rate is four links of 64 bits at 80 MHz, or
20.48 Gb/s.

Everything that is seen at the ports and through the register ring is
specified in the Waal-FEX interface. This document describes how the design
meets it and why it is built this way. It refers to the interface's sections
for formats and cycle rules instead of repeating them.

Data flow
---------

We follow one crossing through the chip.

The four links (layer 0 presampler, 1 front, 2 middle, 3 back) enter on the
west edge and are registered at the pins. Each link word holds one column of
six energies of one layer (Waal-FEX interface, Link words). The links may
arrive up to three cycles apart, so the aligner gives each link a four-word
FIFO and releases a column only when every enabled link shows the same
column of the same crossing at its head. The rules by which it drops late
heads, flushes FIFOs and locks are in the interface's Alignment section.

A released column is launched on the column bus, which carries the 240
energy bits of the column (four layers of six energies) with its column
number, parity and link valid bits. The bus is launched once at the west end
of the spine and runs east in one cycle. On its way it reaches the input
registers of the four engines and the write pins of the eight SRAMs, so
every cut of the spine carries it exactly once. The SRAM words are rebuilt
from the bus, and the latency buffer therefore holds the link words as
received, with zero energies for a disabled link.

Engine j owns core column j + 2 of the window, with its two seed towers at
eta 2 and eta 3. It captures window columns j to j + 4 from the bus, which
covers the 5 x 5 isolation ring of both seeds. For example, ``u_engine1``
keeps bus columns 1 to 5 and has its seeds in column 3. The four engines are
identical. Each learns its column from its ``engine_id`` strap and starts
work on a crossing when column 7 is sampled from the bus, so all four run in
step and their candidates reach the top in the same cycle.

In the engine, every cell above its layer's noise threshold can join the
cluster of a seed. The engine grows both clusters, forms the per-layer sums,
the cluster energy, the depth-weighted eta and phi offsets, the front
fraction (layer 1 over the total) and the isolation sum of the 16 towers
around the 3 x 3. The exact definitions are in the interface's Cluster engine
function section. The fraction and isolation cuts are applied by
cross-multiplication, so a candidate's validity and energy are known before
any division. The three quotients of each seed are computed afterwards by a
bank of ``DIVIDERS`` pipelined restoring dividers, two in this design. As
an example, a cluster with E = 150 and S_1 = 60 has a front fraction of
floor(32 x 60 / 150) = 12, or 12/32 of its energy in the front layer, and it
passes a ``FRACTION_CUT`` of 96 (3/8) because 256 x 60 = 15,360 is not below
96 x 150 = 14,400.

The top sums the four layers of each of the eight seed towers for every
crossing, straight from the aligner's output. A candidate survives the peak
check when its tower is a local maximum in time against the previous and the
next crossing. The survivors are sorted by cluster energy, and the first four
are sent in slots 0 to 3 of the crossing's eight-cycle frame. The peak check
needs the next crossing's seed towers, so the frame waits for columns 2 to 5
of the next crossing. That wait is part of the fixed latency.

On a level-1 accept, the readout controller reads the accepted crossing out
of the latency buffer as 32 words of 64 bits, one link word per cycle
(Waal-FEX interface, Latency buffer and readout).

Configuration registers sit on a register ring with its own 10 MHz clock,
which passes the top's node and the four engines. The core works on its own
copy of the configuration, and a new set takes effect for all five nodes at
the same crossing.

Units
-----

The top level contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - unit
     - module
     - function
   * - link input registers
     - ``link_input``
     - registers the four link words and ``link_valid`` at the west pins
   * - link aligner
     - ``link_aligner``, ``link_fifo``
     - four-word FIFO per link, head comparison, flush, drop, release and lock
   * - column bus launch
     - ``column_bus_launch``
     - the one register that drives the column bus
   * - write slot
     - ``write_slot``
     - slot counter by time, complete bits, slots written since the start
   * - latency buffer
     - ``sram_256x32`` (``u_sram0`` to ``u_sram7``)
     - the eight macros, written from the bus
   * - readout controller
     - ``readout_controller``
     - accept checks, slot to read, column addressing of pair 0
   * - readout path
     - ``readout_path``
     - pair sequencing, read capture registers, chain east, ``ro_*`` registers
   * - tower sums and peak check
     - ``peak_check``
     - four-layer sums of the eight seed towers, peak flags
   * - locked window
     - ``lock_window``
     - length of the locked run, timing of the candidate headers
   * - candidate sorter
     - ``candidate_sorter``
     - header capture, selection, pair comparisons, ranks
   * - object serializer
     - ``object_serializer``
     - join with the quotients, eight-cycle frame, ``obj_*`` registers
   * - status counters
     - ``status_counters``
     - the nine event counters of the core side
   * - ring node and registers
     - ``top_ring``
     - framing, top registers, configuration and status transfers
   * - apply control
     - ``config_apply``
     - ``cfg_apply`` and the running state
   * - reset synchronizers
     - ``reset_sync``
     - release of ``rst_n`` and ``ring_rst_n``

The cluster engine contains these units.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - unit
     - module
     - function
   * - window capture
     - ``window_capture``
     - five clock-gated banks of 240 bits, columns ``engine_id`` to ``engine_id`` + 4
   * - crossing configuration
     - ``crossing_config``
     - the set of each crossing, taken at its column 0
   * - cell thresholds
     - ``cell_thresholds``
     - noise comparisons of the 48 cells of the 3 x 4 towers around both seeds, seed tower sums T
   * - cluster growth
     - ``cluster_growth``
     - each seed's members after four growth steps
   * - layer sums
     - ``layer_sums``
     - S_l, U_l − D_l and R_l − L_l for each seed and layer
   * - isolation ring
     - ``isolation_ring``
     - the sum I of the 16 towers outside each 3 x 3, over three stages
   * - depth weighting
     - ``depth_weighting``
     - E, W, N_eta, N_phi and the seed validity
   * - cut products
     - ``cut_products``
     - the cross-multiplied fraction and isolation cuts
   * - divider bank
     - ``divider_bank``, ``restoring_divider``
     - ``DIVIDERS`` dividers, their issue groups and hold registers
   * - candidate output
     - ``candidate_output``
     - the ``cand_*`` registers
   * - ring node and registers
     - ``engine_ring``
     - framing, engine registers and the configuration transfer

The shared leaf modules are ``sram_256x32`` (the SRAM macro
``sky130_sram_1kbyte_1rw1r_32x256_8``), ``clock_gate`` (the integrated clock
gate ``sky130_fd_sc_hd__sdlclkp_1``), ``sync_2ff`` and ``reset_sync``. No other
module instantiates a kit cell or a macro.

Pipeline and latency
--------------------

The latency runs from edge 0, the rising edge of ``clk`` that samples the
last link word of a crossing (column 7 of the slowest link), to the edge
that launches the last of its four object slots. The specification's limit
is 22 cycles. The design takes 17 at every legal ``DIVIDERS``, which leaves
five edges of margin. The routed layout needed no repeater registers.

Let C be the edge at which the engines sample column 7 from the bus. At the
top C is edge 3. The table shows what each edge registers for one crossing
N. On edges 7 and 8 the top also handles crossing N + 1, whose column 5
leaves the aligner at edge 7. The engine column shows ``DIVIDERS`` = 2,
the longest divider schedule, and the divider schedule below gives the
other values.

.. list-table:: Edges of crossing N
   :header-rows: 1

   * - edge
     - top
     - engine edge
     - engine
   * - 0
     - link input registers take column 7 of the slowest link
     -
     -
   * - 1
     - aligner releases column 7
     -
     -
   * - 2
     - column bus launch
     -
     -
   * - 3
     - SRAM write of column 7
     - C
     - window capture holds the whole window
   * - 4
     -
     - C+1
     - above-noise flags, seed tower sums and cluster growth
   * - 5
     -
     - C+2
     - layer sums and the eta and phi differences
   * - 6
     -
     - C+3
     - cluster energy, seed validity, isolation sum, weighted sums of
       layers 0 and 1
   * - 7
     - aligner releases column 5 of crossing N + 1
     - C+4
     - weighted sums of layers 2 and 3 added; cut products decide
       ``cand_valid``, which is registered with ``cand_energy``
   * - 8
     - candidate headers captured, crossing N + 1's column 5 summed, peak
       flags of crossing N ready
     - C+5
     - first divider issue
   * - 9
     - selection by valid, peak flag and the locked window
     - C+6
     - second divider issue (``DIVIDERS`` 2 to 5)
   * - 10
     - 28 pair comparisons of the eight energies
     - C+7
     - third divider issue (``DIVIDERS`` 2)
   * - 11
     - rank of each candidate (the comparisons it lost)
     - C+8
     - first divider stage of the third issue
   * - 12
     - candidates of rank 0 to 3 picked for the slots
     - C+9
     - last quotient into ``cand_eta``, ``cand_phi``, ``cand_frac``
   * - 13
     - slots joined with the engines' quotients
     -
     -
   * - 14 to 17
     - object slots 0 to 3
     -
     -

The peak check sums each seed column (columns 2 to 5) over the four layers
as it leaves the aligner, and keeps the newest sum, the one before it and
whether that one beat its own predecessor. Column 5, which holds
``u_engine3``'s seeds, is the last seed column, so crossing N's peak flags
are complete once crossing N + 1's column 5 has been summed at edge 8. At
edge 9 the locked-window check asks whether the 20 releases from column 2 of
crossing N − 1 to column 5 of crossing N + 1 were one locked run. A run
always starts at a column 0, so the check only needs to see that the run
still goes on and has released three columns 0. The sort then compares every
pair of the eight candidates, takes the number of comparisons a candidate
lost as its rank, and fills slots 0 to 3 with ranks 0 to 3. Each comparison
favours the lower candidate number on equal energies, so the tie rule of the
interface costs no extra logic.

Each engine stage works on a crossing in one cycle out of eight. Its
registers are clock-gated by the stage's valid signal, so they hold for the
other seven cycles.

The engine keeps only one window, and its stages read the energies straight
from it for three cycles. This works because the next crossing overwrites
the window in column order. Its column 0 reaches the bus no earlier than the
cycle after column 7, and each further column one cycle later, so bank k of
``u_engine0`` holds the crossing until edge C+1+k (the other engines' banks
hold it longer). Each stage reads only banks that still hold its crossing.
For example, the isolation sum takes window columns 0 and 1 at C+1, columns
2 and 3 at C+2 and column 4 at C+3, and the layer sums read columns 1 to 3
at C+2.

Divider schedule
~~~~~~~~~~~~~~~~

Each crossing needs six divisions (the eta offset, phi offset and front
fraction of two seeds). The weighted sums are complete at edge C+4, and the
divider bank issues ``DIVIDERS`` divisions per cycle from edge C+5 on, so it
needs ceil(6 / ``DIVIDERS``) issue cycles. A division issued at edge E makes
its first restoring step at E, two more at E+1 and the last two at E+2. Its
quotient waits in a hold register until the outputs change at C+9, so the
engine's outputs change at the same edges at every legal value. At
``DIVIDERS`` = 2 the third group's quotients go straight into the output
registers at C+9.

.. list-table::
   :header-rows: 1

   * - ``DIVIDERS``
     - divisions per issue
     - issue edges
     - last quotient
     - ``cand_eta``, ``cand_phi``, ``cand_frac``
   * - 2
     - 2, 2, 2
     - C+5, C+6, C+7
     - C+9
     - C+9
   * - 3
     - 3, 3
     - C+5, C+6
     - C+8
     - C+9
   * - 4
     - 4, 2
     - C+5, C+6
     - C+8
     - C+9
   * - 5
     - 5, 1
     - C+5, C+6
     - C+8
     - C+9
   * - 6
     - 6
     - C+5
     - C+7
     - C+9

A single divider would need six issue cycles, and its last quotient would
come four edges after C+9, which is why two is the lowest legal value. More
than six dividers would only stand idle. With at most three issue cycles per
eight-cycle crossing, the bank is free long before the next crossing's first
issue.

Because the numerator never exceeds the divisor, five restoring steps give
the quotient bits of weight 16 down to 1, and a numerator equal to the
divisor gives 31 with no separate saturation. Each step is a 25-bit trial
subtraction and a select, and at most two steps share a stage. These chains
were the design's longest logic paths until they were split this way (run
record Engine long paths fixed in the RTL). The operands and divisors stay
in the C+3 and C+4 registers until the next crossing reaches those stages,
so the dividers carry no copy of the divisor.

Throughput and latency figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's sustained workload run measures the crossing rate and the
latency and prints them as ``FIGURE cycles_per_crossing`` and
``FIGURE latency_cycles``. Sign-off holds both to the specification's limits
given above. ``make test-dividers`` builds the testbench at every legal
``DIVIDERS``, and every build reports 8 cycles per crossing and a latency of
17 cycles (run record Engine size against DIVIDERS).

Readout pipeline
~~~~~~~~~~~~~~~~

An accept sampled at edge a is taken or dropped at edge a+1, where the
controller also registers the slot to read and that slot's complete bit. The
SRAMs are read in pairs, pair k being SRAMs 2k and 2k + 1, which hold link
k. Pair 0 gets the address of column 0 at edge a+2 and latches it at a+3.
Port 1 launches its data after the falling edge, so each macro's data is
captured at a+4 by a rising-edge register at the foot of its gap. Each
further pair reads two cycles after the pair to its west, and its word joins
a 64-bit chain that runs east with one register per pair, so no wire has to
cross the whole die in one cycle.

.. list-table:: Readout of column c, accept at edge a
   :header-rows: 1

   * - pair (link)
     - address latched
     - data captured
     - word at ``ro_data``
   * - 0
     - a+3+4c
     - a+4+4c
     - a+8+4c
   * - 1
     - a+5+4c
     - a+6+4c
     - a+9+4c
   * - 2
     - a+7+4c
     - a+8+4c
     - a+10+4c
   * - 3
     - a+9+4c
     - a+10+4c
     - a+11+4c

Pair 0 reads a new column every four cycles, and the words reach
``ro_data`` in the order the interface gives, word 4c + k at edge a+8+4c+k.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 12.5 ns
     - 100 ns, asynchronous to ``clk``
     - 0
     - 0
   * - ``shift``
     - 50 ns
     - 50 ns, asynchronous to ``clk``
     - 1
     - 1

Every clock has 375 ps of setup and 50 ps of hold uncertainty in both modes.
Setup and hold are closed at ss_100C_1v60 and hold also at ff_n40C_1v95,
with 5% on-chip variation and 10% on the SRAMs, whose timing views exist
only for the typical corner. Every figure on an SRAM path is therefore an
estimate.

The only signals between the two clock domains are the configuration and
status handshakes of the ring nodes and the resets. Every request and
acknowledge passes through a ``sync_2ff``, and the handshake holds the data
stable while it is taken, so the data paths between the domains carry a
bound of one core period (12.5 ns) instead of a false path.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Every register is a scan flop. Register banks with an enable are clocked
through ``clock_gate``, whose test enable is ``scan_en``, so they shift in
scan mode like the others. A chain never mixes the two clocks, so no lockup
latch is needed. Each level has four ``clk`` chains and one ``ring_clk``
chain, which gives the chip 25 chains. The chains are stitched by location
after global placement. Each clock's flops are cut, west to east, into
upright stripes of equal count, one for each chain, and each chain runs
down its stripe and back up, so both of its ends lie near the north edge,
where the scan ports are.

In the final netlists of run 06 the top's ``clk`` chains hold 847, 848, 848
and 848 flops and its ``ring_clk`` chain 243. Each engine's ``clk`` chains
hold 643, 643, 643 and 644 flops and its ``ring_clk`` chain 365, and at
the block's pins 645, 645, 645, 646 and 367 with the retiming flops. The
longest chain, 848 flops, shifts in 42.4 us at 20 MHz. The scan shift
checks (``make scan-shift-engine``, ``make scan-shift-top``) shift through
every chain of the final netlists.

The engines' chains pass one more scan flop at each end at the top.
The specification's limits give every scan port 10 ns outside the block in
every mode, and the scan paths are timed in ``func`` mode as well. That
leaves about 2 ns of the 12.5 ns period for more than 1 mm of wire from a
north-edge scan pin down to an engine, and the top's first placement missed
it by about 1 ns on these ports (run record First placements of both
levels). A scan flop therefore stands beside each of the 40 top scan pins
that lead to an engine's chain, clocked like the chain, and the long wire
to the engine gets a whole period. Each engine chain is two bits longer at
the top than in the engine alone. Up to run 05 the ``ring_clk`` chains went
without, but in ``shift`` their 10.5 ns budget at the engine left the top
0.5 ns for the same wire, which took 3.1 ns (run record Engines closed in
their context).

Resets
~~~~~~

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are asserted
asynchronously and released through ``reset_sync`` at the top, and the
engines receive the synchronized resets on their own ``rst_n`` and
``ring_rst_n`` ports. All four engines therefore leave reset in the same
cycle as the top. In ``shift`` mode ``test_mode`` bypasses the synchronizers
so that scan controls every reset.

What each reset does alone, and the minimum length of both, are given in the
interface's Resets section. The minimum length lets the release synchronizer
see two edges of its own clock and lets each handshake's far side see the
reset values through its own synchronizer, which the slower ``ring_clk``
bounds.

The reset rules follow one principle. A core reset leaves the ring's
registers alone, and a ring reset leaves the core running on the set it has
already applied. After a core reset the design waits until a whole crossing
can be processed under a whole configuration before it accepts links and
accepts again.

Configuration
-------------

Each node keeps its registers on the ring side, and the core works from its
own copy. A new set goes through three steps. An apply command loads every
node's last applied set from its registers in the same ring cycle, so a ring
write lands wholly before or wholly after the load in all five nodes. A
transfer then copies that set into a holding register on the ring side,
which no reset clears, and the core side takes it into its staged set
through a four-phase handshake. Last, when the top and all four engines are
staged, the top raises ``cfg_apply`` at a crossing boundary and every node
applies its staged set to the same crossing. The rules of each step, and the
outcome wherever two requests meet, are in the interface's Configuration
transfer section.

We want each crossing processed under one whole configuration in all five
nodes, and each part of the design serves that aim. The holding register
keeps a ring reset or a ring write in mid-transfer from tearing the staged
set. The generation count keeps a node that missed a transfer from being
applied with the others. The refetch after a core reset sends the last
applied set again and never reloads it from the registers, so a ring write
in flight at that moment cannot reach some nodes and miss others.

In the core, the set is taken in the cycle that a crossing's column 0 is on
the bus and travels with the crossing through the stages that use it. A
crossing already in the pipeline keeps its set while the next one starts
with the new set.

Memories
--------

The latency buffer is eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of
256 words of 32 bits. SRAM 2k holds bits 31:0 of link k's word and SRAM
2k + 1 bits 63:32. Port 0 is the write port and port 1 the read port, both
on ``clk``.

Slot addressing
~~~~~~~~~~~~~~~

The address is ``{slot, column}``, a 5-bit slot and a 3-bit column, so the
buffer holds 32 crossings of eight columns. All eight macros are written
straight from the bus, with the same address, at the edge after the column
is launched.

The slot counts crossings by time, not by column 0s. It advances every eight
cycles, and the first column 0 after a loss of alignment puts it back in
phase with the links (Waal-FEX interface, Latency buffer and readout). We
count by time because an accept refers to a crossing by its age. If the
links are lost for three crossings, the slot still advances three times, and
an accept for a crossing before the loss still finds it L slots back. Had
the slot counted column 0s, that accept would have read a crossing three
slots older than the one accepted.

Complete bits
~~~~~~~~~~~~~

Each slot has a complete bit. It is cleared when the slot advances to it and
set when column 7 of a complete crossing is written into it. A readout of a
slot whose bit is clear carries ``ro_incomplete`` on every word, so the
readout system can tell a partial or stale crossing from a good one. In the
example above, the three slots written during the loss hold no complete
crossing, and an accept that refers to one of them is read out with
``ro_incomplete`` high.

Accept latency
~~~~~~~~~~~~~~

An accept refers to slot R = S − L, where S is the slot after the accept's
edge a. With the default L of 16, an accept sampled while slot 20 is written
reads slot 4, the crossing written 1.6 us earlier.

During the readout the write slot moves on, and L must keep it from
overwriting R before R has been read. While the links keep their phase the
slot advances every eight cycles, and it advanced to S at edge a−7 at the
earliest. With L = 27, R is S + 5 modulo 32, and the fifth advance comes at
edge a+33 at the earliest. The new crossing then writes column c of R at
edge a+34+c or later, which is at least four edges after the last read of
that column (pair 3 at a+9+4c in the table above). With L = 28 it would
overwrite column 7 before pair 3 has read it. L of at least 1 keeps the
read off the slot being written. The 27 crossings allow accepts up to 2.7 us
after their crossing, and the remaining five slots give the readout its
0.5 us.

The four edges of margin assume that the links keep their phase. After a
loss of alignment, a column 0 that returns in a new phase advances the slot
as soon as four edges after the previous advance. With L = 27 the write slot
can then reach the slot being read while pair 3 still has columns of it to
read, and a new crossing would overwrite them first.

We hold those writes back (Waal-FEX interface, Latency buffer and readout).
The readout controller counts the edges since it took the accept and
reports the slot being read together with the first column that pair 3 has
still to latch. The write slot turns this into a registered SRAM write
enable, which drops every column of that slot that would be written before
pair 3 has latched its address. The readout in progress therefore reads the
words the slot held when the accept was taken. Column 7 is always among the
dropped columns, so the new crossing never sets the slot's complete bit, and
a later readout of that slot carries ``ro_incomplete``. While the links keep
their phase, the slot advances every eight edges and nothing is dropped.

For example, take L = 27 and an accept sampled at edge a, and let the
aligner lock again in a new phase so that column 0 of a new crossing is
launched into the slot being read at edge a+17. Its column c is launched at
a+17+c, and pair 3 latches column c for the last time at a+9+4c. Columns 0
to 2 are written after they have been read, and columns 3 to 7 are not
written. The testbench's readout run (``+test=readout``) relocks the
aligner one to five times during readouts at L = 27 and reads each such
slot again later.

Read timing
~~~~~~~~~~~

Port 1 latches its address on a rising edge and gives its data after the
following falling edge: 0.339 to 0.484 ns after it at tt by the macro's
timing view, with which the capture is timed. The 3 ns of the macro's
simulation model is that model's delay only. A rising-edge register at the
foot of each SRAM gap captures the data half a cycle later, which leaves
the long run east to the readout pins to ordinary registered stages. The macro's timing view
exists only at the typical corner, so this path is reported as an estimate.

A static timing report of the top's placement at ss (commit ``d88f69c``,
the SRAMs on their typical-only view) gives these estimates: +3.76 ns of
slack from the SRAM read pins to the capture registers, and +3.51 ns to the
readout ports. On the routed layout of run 05 these paths meet timing in
flat timing with the rest (Flat timing), and they stay estimates.
With the SRAM's delays and checks scaled by the corner ratios of the kit's
flops and buffers, release 1.5's read paths keep +3.18 ns of setup at ss,
and the SRAM paths' smallest hold is +0.171 ns at ff (Waal-FEX integration
notes, SRAM timing is an estimate).

Floorplan
---------

The eight SRAMs set the die's width, and the four engines with the spine set
its height. The sketch shows the floorplan, north at the top.

.. code-block:: text

                  north: l1a, ring, clocks, resets, scan
   +-------------------------------------------------------------------+
   | S0 | S1 | S2 | S3 |c| S4 | S5 | S6 | S7 |   SRAM row, 56 um gaps   |
   |-------------------------------------------------------------------|
   |  spine: column bus, candidates and readout words, all running east |
   |-------------------------------------------------------------------|
   | aligner | engine 0 | engine 1 | engine 2 | engine 3 | sorter,      |
   | launch  |          |          |          |          | serializer,  |
   |         |          |          |          |          | readout      |
   +-------------------------------------------------------------------+
    west: links                                  east: objects, readout

The clock comes down the central gap, marked c.

SRAM row
~~~~~~~~

The macro is 479.78 x 397.5 um, with port 0's pins on one long edge and port
1's on the other. We turn every macro a quarter turn, to 397.5 x 479.78 um,
so that both ports face the gaps beside it and lead straight down to the
spine. Each gap then holds port 1 of the macro to its west and port 0 of the
macro to its east, 90 signal pins in all.

The gap width comes from the read pins and from the wires at the gap's
mouth. The read data pins sit 141 to 335 um up the gap from the spine. The
pins' limit of 27.6 fF allows about 170 um of wire, so 27 of each macro's 32
read nets need a buffer inside the gap. The gap's wires take 84 vertical
tracks. At 70% use they need 120 tracks, and met2 (0.46 um pitch) and met4
(0.92 um pitch) give 3.26 tracks per um, so the wires need about 37 um. The
buffers and their tap cells need a column of cell rows about 10 um wide
beside the read pins. That gives 47 um, and we planned the gaps at 50 um.
At the mouth, where the gap meets the spine, about 150 nets cross the gap's
width (the inputs of both ports and the outputs of the capture registers).
A 50 um mouth has about 155 tracks of met2 and met4 for them, and global
route overflowed there. The gaps are therefore 56 um wide, which gives 12%
more tracks. The two outer ports face the die's west and east edges, so the
row ends 56 um from each edge for the same reason.

The row is 8 x 397.5 + 7 x 56 = 3,572 um long, and with its two end margins
the die is 3,684 um wide. The floorplan builds it this way, every macro
turned R90, and the top's floorplan check (``make floorplan-check-top``)
holds the orientation, the single row and the soft blockages that keep
ordinary placement out of the gaps.

After the top's placement no SRAM read pin was over its capacitance limit,
but after global route two were, because the global routes came out longer
than placement had estimated. The placement repair therefore works to a 20%
capacitance margin (commit ``d88f69c``). On the routed and extracted layout
of run 05 the top's sign-off finds no pin over its capacitance limit.

Engines
~~~~~~~

The engine's outline comes from its cells. The RTL holds about 3,000 flops
at ``DIVIDERS`` = 4, each a scan flop of 26.3 um². The other 14,000 cells
are mostly the full adders, XOR gates and multiplexers of the sums,
products and dividers, and we take them at an average of 7.3 um². That gives
about 181,000 um² of cells. At 54% utilization the engine needs
335,000 um², so it is planned at 580 x 580 um. The engine's floorplan
sizes the outline at 54% of the synthesized cells, which still hold plain
flops, and swaps in the scan flops afterwards. The frozen engine is
577.5 um square (577.505 um, with a core of 573.16 x 571.2 um), 54% of its
synthesized cells (177,609 um²). The cells that placement starts from, scan
flops in, take 196,056 um², so the engine starts at 59.9% utilization
(``make floorplan-check-engine``). Starting at 54% would take a core of
about 363,000 um², above the engine's die area goal of 334,000 um², so the
target is missed and listed as open. After placement, clock tree and
repair the engine's cells fill 67.7% of the core.

The engines stand in a row along the south edge, ``u_engine0`` in the west,
with 30 um channels between them. The channels are plain and carry only the
power straps, which keeps them within the specification's limit of 40 um.

An engine has 355 signal pins (272 inputs, most of them the column bus, and
83 outputs). They all stand on its north edge, on met2 and met4, about
1.6 um apart on the 577.5 um outline, facing the spine. The engine routes on
met1 to met4.

The row of engines is 4 x 577.5 + 3 x 30 = 2,400 um long. The row is
centred, so it runs from x = 642.2 um at the west edge of ``u_engine0`` to
x = 3,042.2 um at the east edge of ``u_engine3``, with ``u_engine1`` and
``u_engine2`` starting at 1,250.3 and 1,857.5 um. The engines sit on the
0.46 um placement sites, which makes the channels 29.7 to 30.6 um wide. The
remaining 642 um at each end of the south band take the aligner and bus
launch in the west, next to the link pins, and the sorter, serializer and
readout output registers in the east, next to their pins. Placement guides
keep the link registers in a strip along the west edge and the sorter,
serializer and readout controller in the east band.

Spine
~~~~~

The spine's busiest cut is at its east end, east of ``u_engine3``, where the
bus still runs to SRAM 7 and all four engines' candidates and the readout run
east. It carries about 630 horizontal wires: 249 for the bus, 272 candidate
bits (68 per engine), 64 readout bits, and clocks, resets, ring and scan. The
horizontal layers give about 2.3 tracks per um (met3 at 0.68 um pitch gives
1.47, and we count a little over a quarter of met1's 2.94, the rest serving
the cells). At the specification's limit of 70% use, the wires need
630 / (2.3 x 0.7) = 391 um.

The first global routes of the top overflowed along the engines' north
edges and at the mouths of the SRAM gaps (runs 03 and 04). Routed by slack,
the critical bus wires kept to the shortest way along the engines' north
edges and crowded there. Wider gaps, the grid alignment of the row edges
(Die outline), a lower placement density (0.40 instead of 0.55) and smaller
track reserves on every layer, with the buses routed without weighting by
slack, removed nearly all of that overflow.

In run 05 the spine's signal wires take at most 44.5% of the horizontal
tracks of met1 to met5 at the busiest cut, and 17.5% on average, against
the target of 70% (``make top-route-usage``, which ``make signoff`` holds
to 70%). This share counts all the tracks of met1, where the plan above
counted about a quarter of them. In the SRAM gaps the signal wires take at
most 3.3% of the horizontal tracks and, depending on the gap, at most 29 to
53% of the vertical ones.
After repair at global route, 17 gcell edges of the top and 53 of the
engine exceed the router's reserved capacity by about one track each. None
of them exceeds the tracks themselves, so the global route has no overflow,
and the flow's global route stage now fails on any. Detailed routing ends
with no router marker at either level.

Die outline
~~~~~~~~~~~

The die must be between 2.0 and 2.3 times as wide as it is tall, so a width
of 3,684 um asks for a height between 1,602 and 1,842 um. The height is the
south margin, the engines, the spine, the SRAM row (479.78 um) and the north
margin. The north margin is 60 um, since it carries the wires from the north
pins along the SRAMs to the central gap. The south margin of about 40 um
holds the edge straps. The outline alone then asks for a spine of at least
1,602 − 40 − 577.5 − 479.78 − 60 = 445 um, which is more than the wiring's
391 um, and we plan the spine at about 480 um.

The floorplan puts the engines' north edge and the SRAM row's south edge
each 0.1 um above a line of the router's 6.9 um grid, because a grid cell
that a macro edge cut near its middle overflowed in global route. This makes
the south margin 43.6 um and the spine 476.1 um, so the die is
43.6 + 577.5 + 476.1 + 479.78 + 60 = 1,636.98 um tall. At 3,684.0 x
1,636.98 um it covers 6.03 mm² and is 2.25 times as wide as it is tall.

The ratio stays within 2.0 to 2.3 for any engine between about 550 and
775 um square. The floorplan computes the height from the engine's abstract,
and the top's floorplan check (``make floorplan-check-top``) fails a die
outside 2.0 to 2.3 to 1. The outline is now fixed with the RTL (RTL freeze).

.. list-table:: Main sizes
   :header-rows: 1

   * - item
     - planned
     - built, run 05
   * - SRAM macro, turned R90
     - 397.5 x 479.78 um
     - as planned
   * - SRAM gaps and end margins
     - 50 um
     - 56 um
   * - north and south margins
     - 40 um
     - 60 um and 43.6 um
   * - engine
     - 580 x 580 um
     - 577.5 um square, 59.9% starting utilization
   * - channels between engines
     - 30 um
     - 30 um (29.7 to 30.6 um on the placement sites)
   * - spine height
     - 480 um, 57% of its horizontal tracks at the busiest cut
     - 476.1 um, signal wires on 44.5% of the horizontal tracks of met1 to
       met5 at the busiest cut
   * - die
     - 3,630 x 1,620 um, 5.88 mm², 2.24 to 1
     - 3,684.0 x 1,636.98 um, 6.03 mm², 2.25 to 1

The built sizes are read from the final DEFs of run 05 (run record First
routed layouts of both levels).

Pins
~~~~

The links and ``link_valid`` stand on the west edge, the objects and the
readout on the east edge, and ``l1a``, the ring, the clocks, the resets and
the scan ports on the north edge. Every pin sits next to the unit that
registers it.

Spare cells
~~~~~~~~~~~

Once the base layers of a chip are made, a change can only go into the
metal layers. Both levels therefore carry a pool of unused cells in
clusters, and a later change is mapped onto them by rewiring only (ECO
plan). A change's gates form chains, and on sky130 at ss a full adder's
carry takes about 0.8 ns, so a part of a change must find its cells in one
place: each hop between clusters added 0.2 to 0.4 ns, and the first trials,
whose parts were spread over several clusters, missed setup by 0.5 to
3.3 ns (run record Spare cells). We therefore size each cluster to hold a
whole part of a typical change, and size the pool by the number of such
clusters.

Engine pool
^^^^^^^^^^^

The sizing case is the presampler change, synthesized with the engine's
spare masters alone (``make engine-eco``). It takes 56 cells in two
independent parts of 28, one for each seed's 14-bit adder. We also
synthesized it in three other forms, with the layer sums' input delay at
3.5 and 4.5 ns and with the half rounded up, which give parts of 22 to 33
cells.

.. list-table:: Spare mix of an engine cluster
   :header-rows: 1

   * - type
     - master
     - a cluster
     - cases, largest part
   * - full adder
     - ``fa_2``
     - 11
     - 10 (4.0 ns), 11 (3.5 ns, rounded up)
   * - inverter
     - ``inv_2``
     - 8
     - 3 (4.0 ns), 12 (rounded up)
   * - two-input NAND
     - ``nand2_2``
     - 6
     - 4 (4.0 ns), 8 (4.5 ns)
   * - OAI
     - ``o21ai_2``
     - 6
     - 4 (4.0 ns), 5 (4.5 ns)
   * - AOI
     - ``a21oi_2``, ``a22oi_2``
     - 3, 1
     - 1 (4.0 ns), 2 (3.5 ns)
   * - buffer
     - ``buf_4``
     - 2, and 64 on a grid
     - 0, used for long wires
   * - multiplexer
     - ``mux2_2``
     - 3
     - 3
   * - XNOR, XOR
     - ``xnor2_2``, ``xor2_2``
     - 3, 2
     - 3, 1
   * - NOR, AND, OR
     - ``nor2_2``, ``and2_2``, ``or2_2``
     - 2, 2, 2
     - 1, 1, 1
   * - three-input NAND
     - ``nand3_2``
     - 1
     - 0
   * - flop with reset
     - ``sdfrtp_1``
     - 2
     - 0
   * - delay cell for hold repair
     - ``dlygate4sd3_1``
     - 1
     - 0
   * - antenna diode
     - ``diode_2``
     - 1
     - 0
   * - tie cell
     - ``conb_1``
     - 1
     - holds the inputs

An engine cluster holds 56 spares. It takes either part of the change in
its synthesized form (4.0 ns) and of the 3.5 ns form whole, and the
4.5 ns and rounded forms with up to four cells from the next cluster. It
adds buffers for long wires, two flops, delay cells for hold repair and a
diode. The drive strengths are one step above the smallest, because a
spare usually drives a longer wire than a placed gate. The flop is
``sdfrtp_1`` at both levels, since 363 of the engine's 2,938 registers and
622 of the top's reset on ``rst_n``. With its reset tied inactive it also
serves as a plain register.

The engine also carries a grid of 8 x 8 single ``buf_4`` spares, each with
its own tie cell, about 70 um apart. A register that a change reads must
drive the long wire to the change's cluster, and on the engine's slowest
paths (the layer sums into the weighted sums) that cost up to 0.6 ns; a
grid buffer within about 35 um of the register takes the wire over.

The engine carries 6 clusters and the grid, 400 spares, which is 2.2% of
the 17,802 cells placed in release 1.1.

The engine's clusters are found by query from the placed database. The placed
standard cells are cut at the median of the longer side of their box, by
logic area, and each part gets clusters in proportion until every part
holds one. Each cluster's centre is the cell of its part nearest to the
part's centre of gravity, so the clusters follow the logic and never
centre on a macro. No cluster is aimed at the cells of a known change,
though the mix is sized from known changes. On the engine every cell lies
within 280 um of a free spare of each type (``ENGINE_SPARE_DISTANCE_MAX``
in ``mk/targets.mk``; run 10 measured 271 um).

Top pool
^^^^^^^^

The top's logic lies in bands along a die 3,684 um wide, between macros
that cover half of its core. Cut by logic area alone, its clusters fell on
the aligner and the spine, one region's centre of gravity lay inside an
SRAM, no cluster stood in an SRAM gap or in the north margin, and the
readout path's cells in the gaps were up to 1,184 um from a spare (design
review DR-33). The top's clusters therefore
follow its floorplan. The final stage reads the regions from the placed
macros, so they move with the floorplan, and puts every placed standard
cell into the first region that holds it, in the order of the table.

.. list-table:: Regions of the top's spare pool
   :header-rows: 1

   * - region
     - rule, from the placed macros
     - holds, in the release's rebuilt top
   * - north margin
     - above the SRAM row's north edge
     - the readout chain above the row; no ring or accept logic
   * - SRAM gap 0 to 8
     - between two neighbouring SRAMs, or an end SRAM and the core edge
       (gaps 0 and 8), from the row's north edge down to two gap widths
       below its south edge, and within one gap width of the gap's centre
     - read buffers and the SRAM wrappers' cells, the readout path's
       capture registers in gaps 2 to 6 and 8, link input cells in gap 0,
       and in gap 4 the reset synchronizers and a few ring and counter
       cells
   * - west band
     - west of the engine row's west edge
     - link inputs, aligner, column bus launch, and the peak check's tower
       sums and comparators (137 of its 192 sum registers)
   * - east band
     - east of the engine row's east edge
     - sorter, serializer, and the readout controller, which takes the
       accepts
   * - spine 1 to 6
     - the rest, cut at the centres of the gaps, so that spine k lies
       under SRAM k
     - spine 1 the other 55 tower sums and part of the bus launch, spines 3
       and 4 the ring (292 and 131 cells) and the status counters, spine
       6 the peak check's ``above_previous`` registers, the sorter's
       selection and the write slot, and every spine the readout chain

The peak check therefore has two ends: its sums and comparators at the
west end, and its ``above_previous`` registers 2,300 um east in spine 6,
joined by a chain of repeaters. The unit counts are of registers and other
cells that keep their hierarchical names, in the release's rebuilt top
(run record Top spares by floorplan region).

Every region gets one cluster. Where some cells then lie beyond the reach
(below) of every cluster, less 60 um for the spread of a cluster's spares
around its centre, one cluster goes to those cells, and this repeats until
every cell is covered. Each further cluster goes to the region with the
most logic area per cluster. Where a region holds more than one, its cells
are cut at medians as in the engine. Each cluster is centred on the cell
of its region (or part of it) nearest to the centre of gravity of its
logic, so no cluster centres on a macro. The floorplan has 18 regions, and
we give the top 29 clusters. One cluster for each region puts 9 of them
into the gaps, which hold less than a tenth of the logic area. At the
reach of 650 um four more cover cells that no region's cluster reaches,
the ends of the north margin and the output buffers at the east edge, and
the other seven go to the most loaded regions, six of them to the west
band, which holds 38% of the logic area and the peak check's comparators.
On release 1.3's top (run record Top spares by floorplan region):

.. list-table:: Clusters by region, release 1.3
   :header-rows: 1

   * - region
     - cells
     - logic area (um²)
     - clusters
   * - west band
     - 5,127
     - 73,294
     - 6
   * - spine 1, 2
     - 700, 652
     - 8,574, 6,248
     - 1, 1
   * - spine 3, 4
     - 1,862, 1,103
     - 22,719, 11,811
     - 2, 1
   * - spine 5, 6
     - 630, 2,844
     - 4,484, 24,212
     - 1, 2
   * - east band
     - 815
     - 14,094
     - 1
   * - north margin
     - 768
     - 10,327
     - 1
   * - SRAM gaps 0 to 8
     - 95 to 370 each, 1,680 in all
     - 608 to 4,237 each, 16,735 in all
     - 1 each, 9
   * - beyond the reach of the regions' clusters
     - 103 and 2 at the north margin's east end and east edge, 88 at its
       west end, 65 output buffers at the east edge
     -
     - 4

The mix is sized from five change cases of the top. Each is a small module
under ``tests/cases`` (the plateau rule is the ECO's own module in
``eco/``), synthesized with the top's spare logic masters alone, and each
copy of it is one part. The plateau rule's parts are those of the top's ECO
stage, each centred on the pins that it connects, its 24 tower-sum
registers and the repeaters of its seed's comparison. The other cases'
parts are centred on the registers that they feed.

.. list-table:: Change cases of the top
   :header-rows: 1

   * - case
     - change
     - copies, centred on
     - cells a part
   * - plateau rule
     - a seed peaks when its sum is not less than the previous crossing's
       and greater than the next one's, which adds a 12-bit equality of
       the two sums to the frozen comparison
     - 8, where the ECO stage takes each seed's comparison over
     - 17, or 18 where a seed takes the inverted form (``make
       top-eco-synth``)
   * - peak rule (DR-32)
     - ``above_previous`` takes ``~(current > newest)``, built anew
     - 8, each seed's ``above_previous``
     - 38
   * - sorter tie order
     - a tie between the two seeds of one engine goes to eta 3, so the
       frozen comparison counts only where the two 17-bit keys differ
     - 4, ``wins_pair`` 0, 13, 22 and 27
     - 26
   * - status counter
     - counter 4 counts crossings with dropped candidates, the count plus
       one
     - 1, the counter's 16 registers
     - 31
   * - readout field
     - bit 63 of a readout's first word carries the incomplete flag
     - 1, ``ro_data[63]``
     - 6

.. list-table:: Spare mix of a top cluster, against one part of each case
   :header-rows: 1

   * - master
     - a cluster
     - plateau
     - peak rule
     - tie order
     - counter
     - field
   * - ``xnor2_1``
     - 48
     - 12
     - 0
     - 15
     - 7
     - 0
   * - ``xor2_1``
     - 8
     - 0
     - 0
     - 2
     - 8
     - 0
   * - ``inv_2``
     - 18
     - 0
     - 12
     - 0
     - 2
     - 1
   * - ``o21ai_2``
     - 12
     - 0
     - 8
     - 0
     - 0
     - 1
   * - ``a21oi_2``
     - 8
     - 0
     - 5
     - 0
     - 0
     - 0
   * - ``a22oi_2``
     - 4
     - 0
     - 3
     - 0
     - 0
     - 1
   * - ``nand2_2``
     - 6
     - 0
     - 4
     - 0
     - 3
     - 0
   * - ``nand3_2``
     - 2
     - 0
     - 0
     - 0
     - 1
     - 0
   * - ``nand4_2``
     - 12
     - 3
     - 0
     - 4
     - 0
     - 0
   * - ``nor2_2``
     - 4
     - 0
     - 3
     - 1
     - 3
     - 0
   * - ``nor3_2``
     - 4
     - 1
     - 0
     - 0
     - 0
     - 2
   * - ``or2_2``
     - 8
     - 1
     - 3
     - 3
     - 3
     - 0
   * - ``and2_2``
     - 4
     - 0
     - 0
     - 1
     - 4
     - 0
   * - ``mux2_2``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 1
   * - ``fa_2``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``buf_4``
     - 8
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``sdfrtp_1``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``dlygate4sd3_1``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``diode_2``
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``conb_1``
     - 1
     - ties
     - ties
     - ties
     - ties
     - ties
   * - all
     - 156
     - 17
     - 38
     - 26
     - 31
     - 6

A cluster holds 155 spares and its tie cell (1,352.5 um² by the kit's
cell sizes), and takes one
part of every case whole, and four of the plateau rule (48 ``xnor2_1``, 12
``nand4_2``, 4 ``nor3_2`` and 8 ``or2_2``). The plateau rule's parts stand
at the comparators, beside the tower sums whose 24 outputs each part reads,
and a part that stands farther from them loads those outputs with a long
wire. With room for two plateau parts a cluster, four parts went to
clusters 300 to 440 um from their sums, and in a trial of the ECO stage its
repair met 78 nets over their limits (run record Top spares by floorplan
region). With four, all eight go into the two clusters beside the
comparators. The peak check's ``above_previous`` registers stand at the
east end of the spine, and six clusters lie within reach of them (the east
band's, spine 5 and 6 and gaps 6 and 7). The mix therefore also lets those
six hold the peak rule's 96 inverters, 64 OAI and 40 AOI with a few to
spare (18, 12 and 8 a cluster). The flops, delay cells, diode and buffers
serve a new register, hold repair, antennas and long wires, as in the
engine. XOR and XNOR are the smallest size, because inside a part they
drive only the next gate of their own cluster. With release 1.2's ``_2``
sizes synthesis built nine of the plateau rule's twelve XORs from an OAI
and a NAND, which together are smaller than one ``xor2_2``, and the rule
took 30 cells a seed (``make top-eco-synth``'s script with release 1.2's
masters) instead of 17. The other drive strengths follow the engine's
reasoning.

The mix was sized with the plateau rule already known, four parts a
cluster beside the comparators. The top's metal-only ECO on this pool (run
record Top metal-only ECO) therefore shows that the ECO stage works at the
top, not that the pool takes a change that nobody foresaw. Such a change
is seen only through the other cases' dry runs, and the derivative's pool
keeps one case out of its sizing for that reason (Derivative: Waal-FEX L64).

The reach of a spare comes from timing at ss. A change that uses a spare
runs from a placed gate to the spare and back. We take a ``buf_4`` of the
pool beside the placed gate driving d um of wire to the spare, a ``nand2_2``
as the spare, and a second ``buf_4`` beside it driving d um back to a gate
input. The wire has the platform's layer RC of met3 and met4, averaged
(0.1567 ohm and 0.1815 fF per um), as an RC line, and the cells have their
delays and transitions from the ss Liberty, the worse edge, under
sign-off's 5% late derate. The run must fit in the slack of the paths that
the cases touch, less the 0.10 ns of setup slack that the specification
asks of the top: the worst setup slack at ss, on the routed top's own
extraction, at the outputs of the registers that a case reads and the
inputs of those that it writes.

.. list-table:: Reach of the top's spares, release 1.2's routed top
   :header-rows: 1

   * - case
     - worst slack at ss
     - at
   * - plateau rule, peak rule
     - 2.612 ns
     - ``newest`` of a seed, output
   * - sorter tie order
     - 1.890 ns
     - ``header_energy[16]``, output
   * - status counter
     - 3.250 ns
     - ``count[0]`` of counter 4, input
   * - readout field
     - 5.322 ns
     - ``chain_valid[2]``, output

The tie order leaves 1.79 ns for the run. On the platform's wire the run
takes 0.54 ns at no distance and 1.89 ns at 1,000 um, and stays within
1.79 ns up to 920 um. Its worst transition reaches the top's 1.0 ns limit
at 1,250 um, so on that wire timing sets it at 920 um. The distance is that of
the run's each way, from the placed gate to the spare.

The platform's wire is lighter than the top's own. ``make spares-reach``
therefore also takes the wire from the routed top's extraction: every net
with one driver and one load, neither a macro, at least 250 um apart and
routed at least 80% on met3 and met4, per um of the distance between the
two pins, so that a detour counts. We take the ninth decile of those nets'
figures, C and R apart, because a change's wire may take any of these
routes. The script prints the nets at the low and high ends and at the
decile. The run is then repeated on that wire.

The run assumes a pool buffer beside the placed gate, which the top does
not have: its buffers stand in the clusters. A wire from a placed register
or gate to a cluster is therefore driven by that register or gate itself.
``make spares-reach`` gives the unbuffered reach of every driver that the
cases read (the registers that they read and the seeds' comparison
repeaters), with the driver's present load from the extraction and its
input transition at ss, one spare input at the far end (the largest of
the pool's logic inputs, 7.58 fF) and the extracted wire. The reach ends
where the far end's transition passes 1.0 ns, the transition being the
driver's widened by ln 9 times the wire's Elmore delay, or where the load
passes the driver's capacitance limit. It also prints the delay that the
driver's existing paths gain at that reach.

.. list-table:: Reach on release 1.3's top (``make spares-reach``)
   :header-rows: 1

   * - figure
     - value
   * - wire, mean of 452 long met3 and met4 nets
     - 0.168 fF and 0.444 ohm per um
   * - wire, ninth decile
     - 0.236 fF and 0.613 ohm per um
   * - least slack of the cases
     - 1.835 ns, tie order at ``header_energy[16]``
   * - buffered run, platform's wire
     - 880 um by timing, 1,250 um by transition
   * - buffered run, extracted wire
     - 650 um by timing, 960 um by transition
   * - unbuffered, ``sdfxtp_1`` at its worst load (37 fF)
     - 90 um, and 240 um by capacitance
   * - unbuffered, comparison repeaters (``inv_2``, ``clkinv_4``, ``inv_6``)
     - 300, 740 and 820 um
   * - delay that a driver's existing paths gain at its reach
     - up to 0.44 ns

``make spares-reach`` fails where the flow's ``spare_reach`` or
``TOP_SPARE_DISTANCE_MAX`` in ``mk/targets.mk`` exceeds the buffered run on
the extracted wire. Both hold 650 um, the figure that it derives on
release 1.3's top. At release 1.2's 920 um, the figure of the platform's
wire, the check failed, so the pool was built again at 650 um with 29
clusters instead of 24 (design review DR-40).
``make spares-reach-case`` runs the derivation with a limit of 5,000 um
and must see it fail.

``make spares-top`` measures, for each spare type, the largest Manhattan
distance from the centre of any placed standard cell of the function
(taps, fill and spares aside) to the centre of the nearest free spare of
that type, and fails above the limit. ``make spares-top-case`` must see
it fail twice: with every ``nand4_2`` spare moved to the core's south-west
corner, and with the cluster at the south-east corner, which alone serves
the output buffers there, moved 500 um west, which puts them beyond the
limit on release 1.5's top.

The top carries 29 clusters, 4,495 spares and 29 tie cells in 39,224 um².
On release 1.3's top its 16,181 placed cells of the function cover
192,498 um², 6.2% of the core outside the macros (3,105,525 um²), and
7.5% with the spares. Release 1.2's eight clusters of 70 took 4,945 um²,
and their farthest cell stood 1,396 um from a spare. On release 1.3's top
every cell lies within 579 um of a free spare of each type (``make
spares-top``).

A dry run shows whether every case fits. ``make spares-dry-run-top`` maps
every part of every case onto the final top's free spares with the ECO's
own assignment, each case on the whole pool, with the reach of 650 um
between a part's centre and the centre of its cluster's free spares. The
plateau rule's parts are those of the top's ECO stage (``plateau_groups``
and ``eco_insert_parts``), whose inputs are the block nets that the stage
reads (the 24 tower sums and the comparison at the first repeater) and
whose outputs take over that repeater's loads. The other cases are
described by the registers that they read and write: each part of a copy
reads every register that the copy reads, and each of its cells that
drives an output loads the farthest register that the copy writes. For
each part the run prints its clusters and the farthest input driver and
output load, and it fails when a part finds no cluster within reach, when
a part is split over clusters, or when a wire is longer than its driver's
unbuffered reach from ``make spares-reach``'s figures with the wire's
far-end load. An output beyond its spare's own reach may take a free
``buf_4`` of its cluster, as the ECO stage's repair does. An input can't,
since no pool buffer stands beside the placed drivers.

On release 1.5's top (run 16) four cases fit their clusters and the peak
rule does not. The status counter fits its wires, but its cluster has too
few ``buf_4`` for its outputs; the other three cases that fit their
clusters do not fit the wires. Each is a listed miss of the kinds of fault
that it names:

.. list-table:: Dry run of the top's cases on release 1.5's top (run 16)
   :header-rows: 1

   * - case
     - clusters
     - wires beyond their driver's reach
   * - plateau rule
     - each part whole in cluster 23 or 12, up to 231 um away
     - 6 tower-sum inputs of parts 1 and 5, 235 to 267 um against 220 to
       250 um; 5 outputs take a ``buf_4`` of their cluster
   * - peak rule (DR-32)
     - no cluster within 650 um of the ``above_previous`` registers still
       holds the parts' ``a22oi_2``
     - not reached
   * - sorter tie order
     - each whole in cluster 1 or 19, up to 292 um
     - 53 ``header_energy`` inputs of three parts, 144 to 527 um against
       100 to 290 um
   * - status counter
     - whole in cluster 15, 138 um
     - none; 15 outputs need a ``buf_4`` where the cluster has 8
   * - readout field
     - whole in cluster 9, 446 um
     - 9 inputs, 356 to 1,164 um against 190 to 300 um

The figures rest on the ninth-decile wire and the largest spare input, so
they are pessimistic. The plateau rule's six inputs lie within 7% of
their reach, and the ECO stage repairs and times its own result on the
routed database (ECO plan), so the dry run does not block it. For the
tie order and the readout field, the registers that they read stand
beyond an unbuffered register's reach from every cluster, and only single
buffers beside those registers, as the engine's grid has, would take them
(design review DR-36 and DR-37). The status counter needs more buffers
than one cluster holds. The dry run reports a listed miss and fails once it fits, so
that the list is kept true. ``make spares-dry-run-top-case`` must see the
run fail on the pool cut down to the clusters west of the engine row,
where the four cases at the east end find no cluster within reach.

``make spares-dry-run-engine`` does the same for the engine's four forms
of the presampler change on the pool placed on the globally placed engine,
within the engine's 280 um, without the wire check, since that engine has
no extraction. The 4.0, 3.5 and 4.5 ns forms fit (one cell of the 4.5 ns
form from the next cluster). The rounded form, whose parts now synthesize
to 38 and 35 cells with 21 and 15 inverters and 13 and 12 full adders
against a cluster's 8 and 11 (the table above gives the figures of release
1.2's synthesis), needs spares 302 um away, and stays a listed miss of the
engine's pool, which this release keeps as released. ``make
spares-dry-run-case`` must see that dry run fail on the engine's pool cut
down to its first cluster. The engine's dry run and its case run in CI.
The top's reach, dry run and their cases run in ``make signoff``. Their
results are in the run record Top spares by floorplan region.

Placement and tie-offs
^^^^^^^^^^^^^^^^^^^^^^

At both levels the spares take the free sites nearest to their cluster's
centre, one site apart from every placed cell, so no placed cell moves.

The spares are placed in the final stage, after routing and timing repair
and before fill, and their tie nets are then routed. The logic, its clock
trees and its routes therefore stay as they were closed. Two ways that
placed them after global placement were tried first. Clusters dropped
onto the logic and legalized pushed their neighbours aside and cost the
engine 2,200 cells of timing repair. Clusters in the free sites of the
legalized placement left every cell in place, but every later stage then
ran on other free space and gave other trees and repairs: the engine
needed 250 more hold buffers (1.2% more power), and its views moved the
top's placement so far that the top's tree grew to 535 buffers and its
setup slack fell to 0.003 ns. ``make spares-engine`` and ``make
spares-top`` give the largest distance from any standard cell to the
nearest free spare of each type on the final layout, and fail above the
limits of ``mk/targets.mk``.

Every input of a spare, the diode's included, is tied to the low output of
its cluster's tie cell, the flop's reset to its high output, and every
output is open. The spare flops' clock, data and scan pins are tied low,
and they are on no scan chain: a clocked spare would cost clock power every
cycle, add a sink to the tree and need a place in a chain. A change that
needs a register connects a spare flop's clock to a leaf net of its clock,
its reset to the level's reset net, its scan enable to ``scan_en`` and its
scan input into a chain. A trial stage does this (``make eco-register``),
and on a copy of the signed-off engine it put a registered form of the
presampler change on four spare flops and passed the scan shift check and
sign-off's equivalence, clock and slack checks. The ECO stage of record does
not do it yet, and only the four flops of clusters 4 and 5 stand close
enough to the weighting stage's clock leaves (design review DR-31).

Spares are named under the prefix ``spare_``. Every spare but the flops,
the tie cells and their tie nets are dont_touch, so no later step sizes,
buffers or removes them, and fill is laid around them. The flops stay free
of dont_touch, since a dont_touch flop stops the tree builder in a later
build that places them earlier. With the clock tied a spare flop is no
sink, and no step times or sizes it. The floorplan, constraint and scan
shift checks count such flops apart; a spare flop clocked from any other
net counts as a scan flop and must be on a chain.

Both outlines stay as frozen at the RTL freeze. The spares take 4,715 um²
in the engine, 1.4% of its core: its starting utilization is 59.9% without
them and 61.3% with them, which leaves them room. The top's figures are
given under Top pool. Cell figures in this document and the README give
the function's cells and the spares apart, since the spares are not part
of the planned size.

Clocking
--------

``clk`` enters at the middle of the north edge, and every level distributes
it through a trunk that the flow builds from the floorplan: its buffers are
placed where the floorplan's geometry says, found by query, and its wires
carry a double-width, double-spacing rule on met3 and met4. The tree
builder then makes only the leaves, below the trunk's taps and below the
clock gates. ``ring_clk`` has a root buffer below its pin and a tree of
the tree builder at both levels, at the top with a group buffer in front
of its ungated registers. Shift mode uses the same trees, since
``scan_en`` only opens the clock gates.

The trunks replace the tree builder's own upper levels, which were the
cause of the long insertion in release 1.0. At the top the tree builder
padded every one of the top's registers up to the engines' pins plus the
engines' internal 2.87 ns, and it reached the engines' pins in 9 levels
with a detour up an SRAM gap (run record Clock trees of release 1.0). At
ss_100C_1v60 a clock buffer stage costs 0.26 to 0.51 ns with its wire, so
the number of stages sets the insertion.

Top
~~~

The top's distribution has five parts. Before they are built, each clock
gate moves to the centre of its registers, as in the engine. The placer
leaves many of them by the spine, a mean 183 um and up to 830 um from
their registers in the placement of release 1.5, and each such branch
would need buffers of its own along the way.

#. The root, a ``clkbuf_16``, stands in the central SRAM gap 10 um below
   the pin, at the gap's centre line. The gap is found as the space
   between the SRAMs on either side of the pin. Its trunk runs down the
   gap (about 600 um on met4) to the spine's middle height, where it ends
   on three buffers side by side.
#. The engines' buffer drives two ``clkbuf_16``, each 15 um above the
   middle of a pair of engines' ``clk`` pins, so that no branch wire is
   longer than about 600 um, each engine's pin is three stages from the
   port and sees a sharp edge, as the engine is closed with.
#. The west and east spine buffers each drive one met3 wire of up to
   1.8 mm along the spine with the taps on it. Each SRAM has a slice of the
   top's sinks, which runs between the middles of the gaps on either side
   of it, so a macro's two clock pins and the registers at its gaps mostly
   share a tap. A slice with under 100 registers joins its neighbour on the
   trunk's side (in this floorplan the slices of SRAM 5 and SRAM 7, with 41
   and 2 registers), since its tap would otherwise need a chain of stages
   to wait for the others. The other six slices get a tap on the spine
   below their SRAM's centre. On a spine wire the far tap sees its edge
   about 0.26 ns after the near one at ss (design review, DR-26), which
   the tap balance below takes up. A binary H-tree over the same 3.6 mm
   would take three stages more (about 1.2 ns at ss).
#. Each tap drives its slice's clock gates and a group buffer, which
   drives the slice's ungated registers and SRAM clock pins. The group
   buffer stands in for a gate's delay, so every sink of a tap is a cell
   with a tree behind it. Registers in the north margin above the SRAMs
   (the scan ports' retiming flops) get a group of their own there, so
   that only the group's input crosses the SRAM row. A tree that crosses
   it is bound by its wire, which does not scale with the corner: it saw
   the edge early at ss against the others and late at ff, and narrowed
   the scan inputs' window between setup and hold.
#. The leaves. The tree builder first makes the trees below each clock
   gate and each group buffer, and then the trees below the taps and
   below the ``ring_clk`` port, balancing each one's sinks with the time
   behind them counted in. It builds with ``clkbuf_8`` and ``clkbuf_16``,
   sized by load, at a slew aim of 0.20 ns at ss, because sign-off holds
   register clock pins to 150 ps at tt, about 0.6 of the ss figure.
   ``ring_clk``'s ungated registers have a group buffer too. The leaves
   are clustered by the sinks' places alone, and no tree is made to end
   later for the hold of paths into another, since the tap balance and
   the repairs after the tree do that work (run record Top mends, Clock
   tree).

Three balancing steps follow, all measured in the clock stage on a global
route of the design, since placement's estimate missed the trunk's long
wires by a few tenths of a nanosecond, and all add ``clkbuf_16`` stages
where the tree branches, so that no leaf carries padding. A lightly
loaded ``clkbuf_16`` adds about 0.2 ns at ss, and a branch gets as many
stages as that divides into its lead, for up to three rounds.

#. Inside each tap, a group whose registers see the edge 0.2 ns or more
   before the tap's gated registers gets stages in front of its buffer,
   since the tree builder counts the time behind the gates only in part.
#. Between the taps, whose trees differ in depth with their gates' fanout
   (a gate of 248 registers has three stages below it, one of 8 has one),
   a tap that sees the edge 0.2 ns or more before the latest tap gets
   stages in front of it.
#. Against the engines, whose registers see the edge at their pin's
   arrival plus the insertion of the engine's timing view, the top's
   column bus and candidate registers are held 0.15 to 0.5 ns after
   them. The side that is early gets a stage at the foot of the trunk, in
   front of the engines' buffer or in front of both spine buffers.

The registers that exchange data with the engines must see the edge with
the engines' registers, within what their port budgets leave. These are
the column bus launch (``u_column_bus_launch``), which launches ``col_*``
into all four engines, the candidate capture of the sorter, which takes
``cand_*``, the configuration apply control with ``cfg_apply`` and
``cfg_staged``, the reset synchronizers and the scan retiming flops at the
engines' chains. The balance step holds the first two, and the others are
kept with them by the group and tap balance. All other groups are only
balanced among themselves and with the SRAM clock pins. A column bus
register that sees the edge late costs the column bus its setup margin
one for one, and a sorter register that sees it early costs the
candidates theirs. The candidates have less to spare in flat timing (in a
layout whose engines saw the edge 0.28 ns after the top's mean they took
8.008 ns of their 8.0), so the top's side is held after the engines', and
the 0.15 ns comes from the clock stage's global route, which read the
exchange registers 0.2 ns later against the engines' than sign-off's
extraction did.

The routed layouts of run 09 (``make clock-report-top`` and ``make
clock-report-engine`` on sign-off's extraction) give these late arrivals
of ``clk`` from the block's pin. The engines' registers see the edge with
the top's own, within 0.03 ns of their mean at every corner, and the
top's registers spread over 0.36 ns at ss.

.. list-table:: ``clk`` arrival in run 09 (ns), mean, with the spread in brackets
   :header-rows: 1

   * - sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - engines' ``clk`` pins
     - 1.90 to 1.93
     - 1.06 to 1.09
     - 0.70 to 0.72
   * - engines' registers
     - 4.25 to 4.27 (0.13)
     - 2.35 to 2.37 (0.08)
     - 1.55 to 1.56 (0.05)
   * - the top's registers
     - 4.24 (0.36)
     - 2.36 (0.21)
     - 1.57 (0.16)
   * - SRAM clock pins, port 0 and port 1
     - 4.26 and 4.32
     - 2.40 and 2.43
     - 1.61 and 1.63

The worst slew on the top's clock paths is 0.58 ns at ss, at the input of
a pair buffer above the engines, against the design limit of 1.0 ns.
``ring_clk`` reaches the top's ring registers at 4.26 ns (0.12 ns spread)
and the engines' at 4.10 to 4.28 ns at ss.

In release 1.2 (run 10, layouts rebuilt with the spares) the top's
registers see ``clk`` at 4.26 ns (0.34 ns spread), the engines' registers
at 4.26 to 4.30 ns, their pins at 1.92 to 1.95 ns and the SRAM pins at
4.25 ns at ss. In release 1.3 (run 12, the same tree with hold repair to
the margin only) the top's registers see it at 4.27 ns (0.36 ns spread),
the engines' registers at 4.20 to 4.23 ns, their pins at 1.85 to 1.88 ns
and the SRAM pins at 4.26 and 4.27 ns. In release 1.5 (run 16, the gates
at their registers and the leaves clustered by place) the top's registers
see it at 4.18 ns (0.55 ns spread), the engines' registers at 4.29 to
4.30 ns, their pins at 1.94 to 1.95 ns and the SRAM pins at 4.09 and
4.11 ns; the integration notes give every corner.

What sets the top's tree buffer count
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's tree has 492 buffers in release 1.5 (run 16) against the 500
that the targets allow. The clock script places 38 of them (root, engines'
branch, pair and spine buffers, one stage at the trunk's foot, six taps,
eight group buffers and fourteen balance stages), and the tree builder
adds the rest, mostly below the clock gates.

.. list-table:: The top's ``clk`` and ``ring_clk`` tree in releases 1.5 and 1.4
   :header-rows: 1

   * - part
     - release 1.5 (run 16)
     - release 1.4 (run 12)
   * - root, engines' branch, two engine pair buffers, two spine buffers
     - 6
     - 6
   * - stages at the trunk's foot against the engines
     - 1
     - 2
   * - spine taps (eight slices, small slices merged)
     - 6
     - 6
   * - tap balance stages
     - 14
     - 12
   * - group buffers
     - 8
     - 10
   * - tree builder, taps to their gates and groups
     - 50
     - 43
   * - tree builder below the group buffers (16 of them one leaf for each
       SRAM clock pin)
     - 54
     - 45
   * - tree builder below the 61 clock gates (about 3,230 registers)
     - 319
     - 343
   * - ``ring_clk`` tree
     - 34
     - 33

The registers behind the gates set most of the count, at about one leaf
for 16 registers and a few buffers above each gate's leaves. Since the
gates stand at the centre of their registers, a gate's tree no longer
carries a wire of its own from the spine, and the taps' trees, which
reach the gates, grew instead. The four peak check gates take 49
buffers for 200 registers, because each gate's registers span the whole
engine row. The count moves between placements mostly in the tap balance
(one stage for every 0.2 ns that a tap leads the latest), in which slices
merge (a slice of under 100 registers joins its neighbour), and in the
trees from the taps to their gates. On release 1.3's three placements of
one netlist it moved between 489 and 506, and a prediction from the
floorplan (six fixed buffers, one a tap and a group, about three balance
stages a tap, and for every built clock net with k registers, s SRAM
clock pins and a sink box of w by h um, about k/16 + s leaves, at least
one for every 350 um square of the box, and 1 + log2(max(w, h)/350)
buffers above them) gave 462 to 463 from the tree builder against 459 to
467 built. The limit of 500 leaves 8 buffers in release 1.5, so a change
that adds a gate or moves a slice across 100 registers can still pass it.

Engine
~~~~~~

The engine's ``clk`` pin stands on its north edge, about 410 um from its
west edge. Before the trunk is built, each of the 25 clock gates on
``clk`` is moved to the centroid of its registers and legalized, since the
placer leaves the gates in a column next to the clock pin and every gated
branch would otherwise cross the core. The root, a ``clkbuf_16``, stands
10 um below the pin and drives four taps, one ``clkbuf_8`` in each
quadrant of the core at the centroid of that quadrant's gates and ungated
registers. The root's and the taps' nets carry the trunk rule on met3 and
met4. The tree builder then builds everything below the taps, including
the trees behind the gates, and balances the gated branches against the
ungated ones. At this size (580 um) it does that well, unlike at the top,
so the engine needs no balancing steps of its own. ``ring_clk`` gets a
``clkbuf_8`` root below its pin and a tree of the tree builder.

A window bank's register is then six stages from the pin: the root, the
tap, the gate and three stages of the tree. In run 09 the engine's
registers see the edge 2.33 ns after its pin at ss (late mean; sign-off's
insertion, the midpoint of early and late, is 2.22 ns), 1.28 ns at tt and
0.85 ns at ff, with 0.13, 0.08 and 0.05 ns of skew. The trial layouts that led to
this choice are in the run record Designed clock trees. Larger taps
(``clkbuf_16``) gave a shorter tree but more power, 16 taps and taps fixed
at the gates gave a longer one, and a tighter skew aim (0.10 ns) padded the
tree to 2.5 ns and more. The engine's hold repair keeps 0.1 ns in hand,
since the flow times ff on the maximum wire rules and sign-off finds up to
0.035 ns less hold slack on the column inputs into the window banks.

Release 1.0
~~~~~~~~~~~

In release 1.0 (run 06) both trees were the tree builder's own. The
engine's had 518 buffers on ``clk`` in 7 to 8 levels and an insertion of
2.87 ns at ss_100C_1v60, 1.58 ns at tt_025C_1v80 and 1.04 ns at
ff_n40C_1v95, with 0.21 ns of skew (engine sign-off). The top's reached
the engines' pins at 3.41 to 3.61 ns and its own registers at a mean of
6.66 ns (``make clock-report-top``, run 06).

.. list-table:: Clock arrival at ss_100C_1v60, run 06
   :header-rows: 1

   * - sinks
     - mean arrival (ns)
     - skew (ns)
   * - the top's registers
     - 6.66
     - 0.34
   * - registers of ``u_engine0`` to ``u_engine3``
     - 6.48, 6.36, 6.52, 6.33
     - 0.22 in each
   * - SRAM clock pins, port 0 and port 1
     - 6.64 and 6.66
     - 0.30 and 0.30

In the routed layout the ``ring_clk`` tree reaches the top's ring
registers at a mean of 3.50 ns and the engines' at 3.47 to 3.62 ns at ss.
The ring's paths have a 100 ns period and need no closer match.

Targets
~~~~~~~

The trees of release 1.1 must be shorter and cheaper. The targets are
kept in ``mk/targets.mk`` and each make target below fails above them.

.. list-table:: Clock, cell, slack and power targets
   :header-rows: 1

   * - figure
     - limit
     - run 06 (release 1.0)
     - run 09
     - checked by
   * - engine, mean arrival of ``clk`` at its registers at ss (midpoint of early and late)
     - 2.3 ns
     - 2.871 ns
     - 2.218 ns
     - ``make clock-report-engine``
   * - engine, skew of the late arrival at ss
     - 0.15 ns
     - 0.224 ns
     - 0.127 ns
     - ``make clock-report-engine``
   * - top, late mean arrival of ``clk`` at its own registers at ss
     - 4.5 ns
     - 6.660 ns
     - 4.239 ns
     - ``make clock-report-top``
   * - tree buffers, engine and top
     - 300 and 500
     - 572 and 973
     - 285 and 489
     - ``make cells-engine cells-top``
   * - the top's hold buffers
     - 1,200
     - 1,838
     - 625
     - ``make cells-top``
   * - top setup at ss and hold at ff, both modes, sign-off and flat
     - +0.10 and +0.03 ns
     - +0.024 and +0.002 ns
     - +0.120 and +0.099 ns (sign-off), +0.107 and +0.099 ns (flat)
     - sign-off's goals, ``make flat-timing``
   * - engine setup at ss and hold at ff
     - no lower than run 06
     - +0.194 and +0.068 ns
     - +0.244 and +0.071 ns
     - sign-off's goals
   * - clock network power, engine and top
     - 1.0 and 5.0 mW
     - 1.083 and 6.299 mW
     - 0.889 and 5.776 mW
     - ``make clock-power-engine clock-power-top``
   * - power, engine and top
     - below run 06
     - 4.842 and 112.47 mW (top 87.84 mW with the SRAMs at 6 mW)
     - 4.526 and 110.72 mW (top 86.09 mW with the SRAMs at 6 mW)
     - sign-off's goals

The top's clock network misses its 5.0 mW and stands in ``signoff/pending``.
About 3.4 mW of it is the part that runs every cycle: the root and the
spine wires at double width, the taps and their trees, and the group
trees of about 180 ungated registers and 16 SRAM pins spread over 3.6 mm.
Three attempts missed it (run record Designed clock trees).

The engine's mean is held on the midpoint of early and late arrival,
which is sign-off's insertion figure and the one that gave release 1.0's
2.87 ns, and the top's on the late arrival, which gave its 6.66 ns. Skew is
the maximum less the minimum late arrival over the level's ``clk``
registers.

The clock network is found from the level's final netlist. We start at the
``clk`` and ``ring_clk`` ports and follow every buffer, inverter and clock
gate whose input is on a clock net, down to the clock pins of registers,
SRAMs and engines. A cell whose output leads to no such pin is left out.
The network's power is then summed from the instance table of sign-off's
power run. Counted by name instead (``clkbuf``, ``clkinv`` and ``sdlclkp``
cells), it would read 1.21 and 7.49 mW in run 06, because repair and hold
buffers are also built from ``clkbuf`` cells. Sign-off's own clock power
figure counts the same cells and, at the top, one antenna load on a clock
net (0.0006 mW). The top's table holds each engine as one macro, so the
top's figure covers its own tree up to the engines' ``clk`` and
``ring_clk`` pins and none of the engines' trees.

The column bus is the main cross-level path. It is launched at the west end
and captured in all four engines, and its one-cycle budget includes the
repeaters along the spine and the skew between the top's tree and each
engine's tree.

Power grid and IR drop
----------------------

The engine's cells sit on met1 rails under every row, joined by vertical
met4 straps 1.6 um wide at a 40 um pitch, so no rail is more than 20 um from
a strap. The met4 straps are also the engine's supply pins (``VDD`` and
``VSS``). The top has the same met1 rails and met4 straps in its own cell
areas. Horizontal met5 straps run east to west over the whole die, mostly
for power, and join the engines' met4 straps through via4.

The turned SRAMs bring their met4 supply rings round to four horizontal
bands at the same heights in every macro of the row. A regular strap pitch
would land on none of them, so four met5 straps are laid on those bands.
The floorplan reads the band heights from the met4 supply pins of every
placed macro and stops unless the whole row shows the same four bands, in
two pairs of both nets. Each pair gets one two-net pair of met5 straps
centred on its bands, and every SRAM supply pin joins the grid through
via4. A first version laid one strap per band and only the first band of
each net got its strap, which left the SRAM supplies open (run record First
placements of both levels). The grid check in the top's floorplan check
(``make floorplan-check-top``) now finds every shape of ``VDD`` and ``VSS``
connected in both modes.

A cell inside an engine sees the drop of the top's grid up to the engine's
straps plus the drop of the engine's own grid, so the specification's limit
of 3% per rail is shared between the levels. Each level is held to 1.5% per
rail, 3% together. The analysis takes the power of the sustained workload
run, and it counts each SRAM twice. The SRAM's typical view gives it
3.08 mW at the workload's activity, and sign-off then adds the
specification's 6 mW to every instance (``macro_mw`` in the ``[power]``
table of ``signoff/waal_fex.limits.toml``), so each SRAM carries 9.08 mW
and the row 72.6 mW. The specification asks for 6 mW for each SRAM, 48 mW
for the row, so the analysis carries 24.6 mW more than that, and both the
top's drop and its power figure are pessimistic. The stated figure and the
drop limit stay as they are, since the error lies on the safe side. The
SRAMs' share still rests on a stated figure and a typical-only view, so
the top's drop is an estimate.

The table gives sign-off's power of the top beside the same figure with
the SRAMs at 6 mW in all, which is sign-off's figure less the eight SRAMs'
own view power in the instance table of the same run
(``build/signoff/waal_fex/power/instances.tsv``). The engines count at the
power of their own sign-off in both.

.. list-table:: The top's power at the sustained workload
   :header-rows: 1

   * - run
     - sign-off (SRAMs at 9.08 mW)
     - SRAMs at 6 mW
     - SRAMs' own view power, all eight
   * - run 06 (release 1.0)
     - 112.47 mW
     - 87.84 mW
     - 24.63 mW, taken from run 09
   * - run 09 (release 1.1)
     - 110.72 mW
     - 86.09 mW
     - 24.63 mW
   * - run 10 (release 1.2)
     - 110.65 mW
     - 86.01 mW
     - 24.63 mW
   * - run 11 (ECO'd chip on run 10)
     - 110.75 mW
     - 86.12 mW
     - 24.63 mW
   * - run 12 (release 1.3)
     - 110.35 mW
     - 85.72 mW
     - 24.63 mW
   * - run 13 (ECO'd chip on run 12, both changes)
     - 110.53 mW
     - 85.90 mW
     - 24.63 mW

The sign-off record of run 06 keeps only its total, so its row takes the
SRAMs' power of run 09. Run 06's macro share of 92.0 mW agrees with it (four
engines at 4.842 mW and eight SRAMs at 9.08 mW). The SRAMs' share moves by
less than 1 uW between the runs, since the workload and their view are the
same.

Each level is fed in the analysis only where its supply really arrives. The
engine is fed at the 266 points where the top's met5 straps cross its met4
straps, and its worst static drop is 0.17 mV (0.01%). Met5 is the kit's
highest metal, so the chip can join the top's straps only at the block's
edges, and the top is fed only at the west and east ends of each met5
strap. Its worst drop is then 22.7 mV (1.26%), against its 1.5%, and both
levels together come to at most 1.27% against 3%. Fed along the whole
length of every strap, the top showed 0.03%, a figure that says nothing
about the block, since the chip cannot feed the straps there.

Layout results
--------------

Both levels were first routed, extracted and taken through sign-off in
run 05 (run record First routed layouts of both levels), and laid out again
in run 06 with the top closed against the engines' port budgets (run
record Engines closed in their context, ``make engine-gds top-gds``). In
run 06 both levels pass sign-off, the engine with 28 checks and the top
with 30 (SIGNOFF PASS), the die-area goals included. The engine's layout is
the same as in run 05. Slack is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with extracted parasitics and 5% OCV. The top's
figures rest on the typical-only SRAM view, so they are estimates.

.. list-table:: Sign-off figures, run 06
   :header-rows: 1

   * - figure
     - engine
     - top
   * - cells after synthesis
     - 15,449
     - 8,302
   * - cells as routed, without fill and taps
     - 18,369
     - 18,916
   * - flops
     - 2,938
     - 3,634
   * - setup slack, ``func``
     - +0.194 ns
     - +0.024 ns
   * - hold slack, ``func``
     - +0.068 ns
     - +0.002 ns
   * - setup slack, ``shift``
     - +5.17 ns
     - +10.89 ns
   * - clock skew
     - 0.214 ns
     - 0.322 ns
   * - power, sustained workload
     - 4.84 mW
     - 112.5 mW (87.8 mW with the SRAMs at 6 mW)
   * - static IR drop
     - 0.17 mV (0.01%)
     - 22.8 mV (1.27%)
   * - wire length
     - 805 mm
     - 2,738 mm
   * - vias
     - 155,622
     - 174,588
   * - router markers after detailed routing
     - 0
     - 0
   * - DRC errors
     - 0
     - 0
   * - lines and branches covered
     - 100%
     - 100%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20

The top's routed count excludes the engines and includes the 40 scan
retiming flops, the clock tree and the repair and antenna cells. Its power
covers the whole block, 92.0 mW of it in the macros as sign-off counts
them: the four engines at 4.84 mW and the eight SRAMs at 9.08 mW, which is
their typical view's 3.08 mW at the workload with the specification's
6 mW added. With the SRAMs at 6 mW in all the top takes 87.8 mW (Power
grid and IR drop). The figure is an estimate, since the SRAMs' share rests
on their typical-only view and a stated figure, and it is pessimistic by
24.6 mW. The engine's LVS, antenna, equivalence and RTL checks pass,
and its clock-pin slew is 113 ps.

In run 05 the top's first sign-off found one DRC error, a met4 hole of
0.139 um² between router wires of one net, under the kit's minimum of
0.2 um². The router does not check hole areas, so the GDS finish step fills
such holes in the top cell.

Before run 05 the levels were placed and globally routed only. Those runs
have their own records, from First placements of both levels (run 02) to
Engine long paths fixed in the RTL (run 04).

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the top with its four engines flat, from the
final netlists and the sign-off parasitics of both levels, in both modes at
both corners. No endpoint fails. Paths through the SRAMs rest on their
typical-only view, so these figures are estimates.

.. list-table:: Flat timing, run 06
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ns)
     - worst hold slack (ns)
   * - ``func``
     - ss_100C_1v60
     - +0.024
     - +0.200
   * - ``func``
     - ff_n40C_1v95
     - +1.425
     - +0.002
   * - ``shift``
     - ss_100C_1v60
     - +10.832
     - +0.200
   * - ``shift``
     - ff_n40C_1v95
     - +12.008
     - +0.002

The top's port delays count from the top's register nearest the mean over
its own registers, as the top's sign-off counts them. Every group of engine
ports is within its budget in every mode (the column bus at 5.61 ns against
6.0 ns); the Waal-FEX integration notes (Engine port budgets) give the
figures of every group. In run 05 the column bus had taken 8.68 ns and the
engines' ``ring_clk`` scan inputs 13.06 ns against 10.5 ns.

Cell counts
-----------

The block's size is taken from its layout. In run 06 each engine is placed
as 18,369 cells and the top as 18,916, without taps and fill, so the chip
holds 4 x 18,369 + 18,916 = 92,392 standard cells and eight SRAMs (92,442
in run 05). These placed counts are the reference for the block's size.
They replace the plan's 80,000 cells (68,000 in the engines and 12,000 at
the top), which counted too few of the cells that layout adds. The
specification's ceiling stays at 34,000 cells per engine and 24,000 at the
top.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

``make cells-engine cells-top`` sorts every cell of a level's final
database by the step that made it, from the cell's name and master, and
prints one line per kind. Synthesis numbers its gates (``_05611_``) and keeps
the names of registers and clock gates from the RTL. The flow's scan edits,
the tree builder and each repair step name their cells in their own way,
for example ``clkbuf_leaf_1_clk`` for a tree buffer or ``hold10532`` for a
hold buffer. Repair names share one counter that runs on from stage to
stage, and the count uses it to tell global placement's buffers from those
of later timing repair, which carry the same prefix. The count fails on a
cell that fits no kind or more than one, on a tree buffer that is on no
clock net, and when the kinds do not add up to the placed count. ``make
cells-case`` holds it to that on a bad engine. ``CELL_STAGE=place`` (or any
other stage, ``synth`` included) counts an earlier database, and ``make
cells-stages-engine`` and ``make cells-stages-top`` print every stage side by
side.

.. list-table:: Placed cells by kind, run 05 (commit ``bcf2efe``) and the top of run 06 (flow of ``a4d5e29``), ``make cells-engine cells-top``
   :header-rows: 1

   * - kind
     - engine
     - top
     - top, run 06
   * - logic from synthesis
     - 11,713
     - 4,507
     - 4,492
   * - logic rebuilt by timing repair
     - 1,277
     - 76
     - 161
   * - flops
     - 2,938
     - 3,634
     - 3,634
   * - clock gates
     - 41
     - 67
     - 67
   * - scan retiming flops
     - 0
     - 32
     - 40
   * - scan output gates
     - 5
     - 5
     - 5
   * - tie cells
     - 1
     - 64
     - 65
   * - clock tree buffers
     - 572
     - 994
     - 973
   * - global placement's repair buffers
     - 838
     - 4,480
     - 4,663
   * - design repair buffers
     - 13
     - 1,542
     - 1,111
   * - port buffers
     - 346
     - 423
     - 415
   * - timing repair buffers
     - 321
     - 1,135
     - 986
   * - hold buffers
     - 302
     - 1,608
     - 1,838
   * - antenna diodes
     - 2
     - 216
     - 245
   * - antenna repeaters and loads
     - 0
     - 183
     - 221
   * - placed cells
     - 18,369
     - 18,966
     - 18,916
   * - taps, apart
     - 4,346
     - 40,213
     - 40,213
   * - fill, apart
     - 22,645
     - 351,867
     - 351,532

Neither level has decap cells, and the top's twelve macros are not counted.
Synthesis gives the engine 15,449 cells (12,468 logic, 2,938 flops, 41
clock gates and 2 tie cells) and the top 8,302 (4,599 logic, 3,634 flops, 67
clock gates and 2 tie cells). The floorplan swaps the flops for scan flops
and adds only taps. The kinds then enter as follows, counted in each stage's
database of run 05.

* Global placement adds the scan output gates and, at the top, the 32
  retiming flops. Timing-driven placement repairs slew, load and fanout as
  it goes and keeps the buffers, 1,120 in the engine and 6,432 at the top.
  That repair takes out 113 synthesized inverters in the engine and 7 at
  the top, and the top's scan edits take out the 32 inverters that stood
  between the engines' scan pins and the ports.
* The place stage adds the port buffers (346 and 423) and repair's buffers
  (11 in the engine, 840 at the top, with 47 tie cells copied so that no
  tie drives many pins). Timing repair then rebuilds logic (1,277 cells in
  place of 642 synthesized ones in the engine), adds 321 and 840 buffers and
  removes 282 and 1,693 of global placement's buffers and 462 of the top's
  design repair buffers.
* The clock stage adds the trees (572 and 994 buffers) and the first hold
  buffers (61 and 170). At the top, timing repair adds 295 buffers and
  takes out 335 others.
* The global route stage adds 887 design repair buffers at the top (3 in
  the engine), 1,164 hold buffers (241), and 37 diodes and 119 antenna
  repeaters and loads (2 diodes).
* After detailed routing the top's repair adds 316 design repair buffers,
  274 hold buffers and 15 tie cells, and the router's antenna repair adds
  179 diodes and 64 repeaters and loads. The engine is unchanged there.

Of the top's 1,542 design repair buffers, 318 are left from the place
stage's repair, 21 were made by timing repair in the same stage, 887 come
from the repair after global route, and 55 from the repair after detailed
routing. The other 261 were put after detailed routing next to engine and
SRAM pins whose nets a switching neighbour could upset.

Several of these kinds follow from settings of the flow rather than from a
failing path or limit of the design.

* Hold buffers. After global route hold already passed on the routing
  estimates (worst slack +0.020 ns at the top, +0.022 ns in the engine),
  and the 1,164 and 241 hold buffers added there only serve the route
  stage's 0.05 ns hold margin. Of the top's 274 hold buffers after detailed
  routing, 273 pad endpoints that met hold narrowly, which the repair does
  by default, and one repairs a real violation. Only the clock stage's hold
  buffers (170 and 61) repair real violations, which reached 0.708 ns at
  the top and 0.403 ns in the engine, both at reset pins.
* Design repair buffers. The top's repair works to a 20% capacitance
  margin and a 30% slew margin (SRAM row). Under these margins it found 728
  slew violations at the place stage and 823 after global route. The
  engine's repair, which works without a margin, added 11 and 3 buffers,
  but the engine has no long nets, so the comparison does not separate the
  margin from the top's wiring. How many of the top's 1,542 the margin
  accounts for has not been measured in a layout.
* Buffers at block pins. The 261 buffers that the repair after detailed
  routing puts next to engine and SRAM pins are a default of that repair.
  No limit of the specification asks for them.
* Tie cells. 62 of the top's 64 are copies that repair makes by default.
* Port buffers. The place stage buffers every input and output port,
  whatever its load (423 at the top, 346 in each engine).
* Global placement's repair buffers. Placement is timing driven, and in
  that mode it keeps the buffers of its own repair. They largely stand for
  repair that the place stage would otherwise do, and 4,480 of them are
  left at the top and 838 in the engine.

The logic, flops, clock gates, scan cells, clock trees, timing repair and
antenna cells follow from the design, though the size of the trees and of
timing repair also depends on their settings.

In run 06 the top's slew margin moved from every repair step to the final
repair on extracted wires, as 10%, and sign-off's slew, capacitance and
fanout checks still pass. Design repair buffers at the top fell from 1,542
to 1,111. The hold margin at the top went from 0.05 to 0.02 ns for the
scan inputs' port paths (run record Engines closed in their context), yet
hold buffers rose from 1,608 to 1,838 with that layout's clock tree, so the
hold margin is not what sets their number there. The router's own padding
of endpoints that already meet the margin does: in release 1.2 it was about
716 of the top's 895 hold buffers. From release 1.3 the top's hold repair
after the tree goes to the margin and no further, and the top has 115 (run
record Top spares by floorplan region, Hold buffers). The engine's count is
unchanged in run 06, since its layout did not change. The top's run 06
count adds the 8 retiming flops of the ``ring_clk`` chains.

Planned estimates
~~~~~~~~~~~~~~~~~

The figures below were estimated before synthesis. They count standard
cells, including flops, clock gates and the buffers that placement adds,
and exclude tap and fill cells. They are kept to show where the plan fell
short of the layout.

.. list-table:: Engine, at ``DIVIDERS`` = 4 (planned)
   :header-rows: 1

   * - unit
     - cells
     - basis
   * - window capture
     - 1,300
     - 1,200 flops (five columns of 24 cells of 10 bits) and their clock gates
   * - crossing configuration
     - 300
     - the snapshot of each crossing's set and the copy for the later stages
   * - cell thresholds
     - 900
     - 48 ten-bit comparisons, two seed tower sums and their comparisons
   * - cluster growth
     - 500
     - membership of 2 x 36 cells in four steps and its register
   * - layer sums
     - 2,900
     - masked nine-term sums and two differences for 2 seeds x 4 layers, 320 flops
   * - isolation ring
     - 1,800
     - 2 x 16 four-layer tower sums over three stages
   * - depth weighting
     - 4,400
     - 24 products of 8 x 13 or 8 x 14 bits for W, N_eta and N_phi, and their sums
   * - cut products
     - 1,200
     - four products of 8 x 16 bits and their comparisons
   * - divider bank
     - 2,300
     - four dividers of about 450 cells, issue selection, hold registers
   * - candidate output
     - 200
     - 68 output flops and the sign handling of the offsets
   * - ring node and registers
     - 1,200
     - registers, last applied, holding, staged, reported and applied sets, framing
   * - total
     - 17,000
     -

.. list-table:: Engine by ``DIVIDERS``, synthesized cells
   :header-rows: 1

   * - ``DIVIDERS``
     - planned
     - run 01, first synthesis (``f7764fc``)
     - run 04, frozen RTL (``a3aa45f``)
     - RTL and constraints of run 05 (``bcf2efe``)
   * - 2
     - 16,100
     - 19,066
     - 15,882
     - 15,449
   * - 3
     - 16,550
     - 20,191
     - 16,509
     - 16,055
   * - 4
     - 17,000
     - 21,109
     - 17,082
     - 16,289
   * - 5
     - 17,450
     - 21,499
     - 16,869
     - 16,407
   * - 6
     - 17,900
     - 22,104
     - 16,494
     - 17,411

The synthesized columns come from ``make engine-dividers`` and leave out the
scan edits, repair buffers and clock tree that layout adds. The first
synthesis (run record Engine size against DIVIDERS) was about 12% over the
plan even at ``DIVIDERS`` = 2, mainly in the depth weighting, whose 24 small
multipliers for W, N_eta and N_phi of both seeds took about 5,300 cells, so
``DIVIDERS`` was set to 2, the legal value nearest the planned 17,000 cells.
The divider, the depth weighting and the isolation ring were then
restructured for timing (run record Engine long paths fixed in the RTL),
which gives the frozen RTL's column. After the freeze only the engine's
constraints changed (``engine_id`` budgeted as a strap, commit
``40b80a0``). The last column was synthesized at commit ``374dcb0``, whose
RTL, constraints and synthesis settings are those of ``bcf2efe``. Its 15,449
cells at ``DIVIDERS`` = 2 are run 05's synthesized engine, 4% under the plan
for that value, and that engine is placed as 18,369 cells. The function was
neither padded nor cut to meet a figure. The value does not change the
latency or the crossing rate (Throughput and latency figures).

.. list-table:: Top level (planned)
   :header-rows: 1

   * - unit
     - cells
     - basis
   * - link input registers
     - 300
     - 260 flops and their clock gates
   * - link aligner
     - 2,000
     - 1,024 FIFO flops, the release register, head selection and comparison
   * - column bus launch
     - 300
     - 249 flops
   * - write slot
     - 300
     - slot counter, 32 complete bits, the start count
   * - latency buffer
     - 300
     - the read-pin buffers in the gaps, added by placement
   * - readout controller
     - 200
     - accept checks and pair 0 addressing
   * - readout path
     - 900
     - 256 capture flops, the 64-bit chain, addresses of pairs 1 to 3, ``ro_*`` registers
   * - tower sums and peak check
     - 500
     - eight four-layer sums, 200 history flops, 16 comparisons
   * - locked window
     - 50
     - run length and header timing
   * - candidate sorter
     - 1,900
     - header flops, 28 comparisons of 17 bits, rank counts, slot selection
   * - object serializer
     - 700
     - join flops, four eight-way selections, 34 output flops
   * - status counters
     - 600
     - nine saturating 16-bit counters
   * - ring node and registers
     - 1,300
     - framing, top registers, the counters' copy on the ring side, transfers
   * - apply control and reset synchronizers
     - 50
     -
   * - spine repeaters
     - 2,600
     - buffers on the bus, candidate and readout wires, added by placement
   * - total
     - 12,000
     -

The plan's 12,000 cells at the top held 2,900 for the buffers that layout
adds (the read-pin buffers and the spine repeaters). Layout added 10,664
cells to the top's 8,302 synthesized ones, most of them global placement's
repair buffers (4,480), hold buffers (1,608), design repair buffers
(1,542), timing repair buffers (1,135) and the clock tree (994). The
engine's plan named no separate share of its 17,000 for such cells, and
layout added 2,920 to its 15,449. The placed counts at the head of this section
replace these estimates.

Verification
------------

The top-level testbench (``tb/waal_fex_tb.sv``) drives the chip's ports
from a case file and checks every object frame, every readout word, every
ring output byte and every register read against the reference model.
``model/make_cases.py`` writes the cases into ``tests/cases`` from the model.
Where a new set may or may not have been applied yet, the model gives both
sets, and every frame must match exactly one of them, old before new. The
engine's own testbench (``tb/cluster_engine_tb.sv``) checks one engine at
its ports for what the chip's ports do not show, such as the error flags of
each ``engine_id`` and the timing bounds of ``cfg_staged``. The runs below
are the ones that sign-off and CI take, and each lasts a few seconds.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - 430 crossings at full rate with accepts every 40 to 72 cycles, new
       thresholds and cuts applied in mid-run, the crossing rate and latency
       figures
   * - ``+test=random``, seeds 1 and 2
     - random sets (zero depth weights among them), core resets, link skews,
       lost words, accepts and register reads
   * - ``+test=align``
     - link skews, gaps and lost links, a core reset released in
       mid-crossing, sequence errors while locked, link enables
   * - ``+test=readout``
     - accept latencies 1 and 27, accepts in every phase of a crossing and
       too close together, incomplete crossings, the slot advance threshold,
       relocks during a readout
   * - ``+test=ring``
     - every register of every node, the error flags, the clipping of
       ``LATENCY``, short, long and back-to-back frames, a ring reset at each
       byte of a frame
   * - ``+test=apply``
     - a ring reset and a ring write in every core cycle of a transfer, a
       ring write during the refetch after a core reset, flagged applies
   * - ``+test=reset``
     - from a random start state, each reset alone and both together in
       mid-traffic, a core reset and both resets in every core cycle of a
       transfer, accesses in the first cycles after each reset, the
       ``test_mode`` bypass, core resets of 2.5 to 8 us with the status
       copy read through them
   * - ``+test=cluster``
     - the noise tower of DR-5, zero depth weights, cuts at their bounds,
       saturated quotients, ties in the sort, a different set in each engine
   * - ``+test=cuts``
     - clusters of every power of two in a single layer, fraction and
       isolation cuts met exactly and missed by one
   * - ``+test=saturate``
     - ``FIFO_OVERFLOWS`` and ``WORDS_DROPPED`` driven past 0xFFFF in steps
       of up to three, an accept in every cycle
   * - engine testbench, ``+engine=0`` to ``3``
     - one engine alone: register access and error flags, ``cfg_apply`` at
       columns 0, 1 and 7, between crossings and in each cycle after column
       7, a ring reset swept across a transfer, partial crossings, both
       resets

Coverage and mutants are taken by sign-off over all runs together
(``signoff run signoff/cluster_engine.toml --only bench,coverage,mutants``
and the same for ``signoff/waal_fex.toml``). At commit ``374dcb0`` both
levels reach 100% of lines and branches (engine 275 lines and 104
branches, top 633 and 246).

.. list-table:: Mutants caught, at commit ``374dcb0``
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - engine
     - 29 of 30 (27 without the engine testbench)
     - 20 of 20 (19 without the engine testbench)
   * - top
     - 27 of 30 (1 more proved equivalent)
     - 20 of 20 (2 more proved equivalent)

Surviving mutants
~~~~~~~~~~~~~~~~~

Four mutants survive. For each we looked for an input sequence that the
Waal-FEX interface allows and that tells the mutant from the design, and
found none, so no run was added for them. They stay listed as weaknesses
below. The checks and comparisons named with them were run once on the RTL
at commit ``374dcb0`` and are not kept in the repository, because they look
inside the design or need a modified copy of it.

**Engine, refetch synchronizer.** ``rtl/common/sync_2ff.v`` line 12:
``u_ring.u_transfer.u_refetch_sync.second_stage`` is never reset. The stage
feeds only the ring side's condition for opening a transfer. While a ring
reset holds the request and the pending load at zero, that condition reaches
nothing but the gate of the holding register. At the first ring edge in
reset the first stage's zero clears the second stage, as the reset does in
the design, and a reset of the minimum 400 ns spans at least three ring
edges. The mutant can therefore do one thing. It can reload the holding
register with the defaults at that first edge, while the stage still shows
the core's refetch request. The core side copies the holding register
afterwards only if it saw the request rise just before the reset, which
needs a core reset that ends less than about 40 ns before the ring reset
begins. It then sees the request fall in the same core cycle as the ring
side's ready flag, so that copy is never reported as staged. Every later
transfer reloads the holding register in the ring cycle that raises its
request. A comparison of the engine with and without the mutant, driven
alike with random ring frames, columns and legal resets (52 seeds of 2,000
resets each, half of them ring resets asserted within 60 ns of a core
reset's release), saw the core take the changed holding register 402 times
and no difference at any port.

**Top, apply control.** ``rtl/top/config_apply.v`` line 20:
``&engine_staged`` stuck at 1 in ``top_staged & (&engine_staged)``, so
``cfg_apply`` waits for the top's own set alone. The five nodes run the same
transfer logic on the same clocks, the same synchronized resets and the same
``cfg_apply``, and an apply command loads all five in the same ring cycle.
Once both resets have acted, every control register of the five transfers
therefore holds the same value in every cycle, and only the set data differ,
so each engine's ``cfg_staged`` equals the top's. The nodes can differ only
in their power-on state, before a ring reset, where the interface gives no
set at all. A check of the five staged outputs in every core cycle of the
eleven runs found them equal from the power-on resets on. The term matters
in silicon, where each node's synchronizers resolve a request that meets a
clock edge on their own, so one node can stage a core cycle after another.
The RTL's synchronizers cannot spread like that, and the testbench drives
ports only, so the wait for the engines is checked by reading.

**Top, status counter gate.** ``rtl/top/status_counters.v`` line 20: ``count
!= 16'hFFFF`` stuck at 1 in the clock gate enable of counter 1
(``FIFO_OVERFLOWS``). At 0xFFFF any step of 1 to 7 overflows the 17-bit sum,
and the saturating select loads 0xFFFF again, so a gate left open holds the
same value. The term only saves clock power, and the mutant equals the
design in every cycle. ``+test=saturate`` drives this counter past 0xFFFF
and reads it back. Sign-off's proof that a mutant changes no output did not
settle this one within its time limit.

**Top, status acknowledge.** ``rtl/common/status_transfer.v`` line 97: the
value after ``acknowledge <= 1'b0;`` stuck at 0 in ``acknowledge <= 1'b1;``.
In the design the ring side's acknowledge rises with the copy and holds
until the request is seen low. In the mutant it falls one ring cycle after
each copy, and while the request is still seen the ring side copies again
and raises it again. Each pulse lasts a ring period, eight core cycles,
which the core's synchronizer always sees, so every handshake ends and the
core takes its next snapshot sooner. In simulation each copy is a whole
snapshot, because the snapshot register changes in one edge. Over the eleven
runs, away from resets, the copy was at most 870 ns old in the design and
270 ns with the mutant, against the interface's bound of 2 us. The interface
bounds only the copy's age, so no port sequence tells the two apart. What
the held acknowledge prevents is a copy taken while the core rewrites the
snapshot, which only a ring edge and a core edge close enough to tear the
copy would show, and zero-delay simulation has no such case.

These survivors leave three parts of the design without a failing test: the
reset of the refetch synchronizer's second stage, the apply control's wait
for the engines, and the status handshake's protection of the copy against
tearing. The last two guard against effects that only silicon synchronizers
show, and all three are checked by reading only. The counter's gate term is
equivalent to the design and needs no test.

RTL freeze
----------

The RTL is frozen at commit ``a3aa45f``, the last commit that changed it.
At freeze the floorplans give the outline below, and the routed layouts of
run 05 are built on it.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - size
   * - engine die
     - 577.5 x 577.5 um, 59.9% starting utilization
   * - top die
     - 3,684.0 x 1,636.98 um, 2.25 to 1
   * - channels between engines
     - 30 um
   * - SRAM gaps and end margins
     - 56 um

After freeze, a change to the RTL needs a reason from a report, a review or
a failing test. The outline is fixed with the RTL, so such a change must fit
the engine and the top as they are.

Later change
------------

After sign-off, the front fraction's numerator becomes S_1 + S_0 / 2, which
adds the presampler at half weight. It is made as an ECO on the engine's
database with its outline and pins untouched, and may change at most 2% of
the engine's instances (about 370 of the routed engine's 18,369 cells). The
design keeps the change small. The per-layer sums are held in registers, so
S_0 exists as a net next to S_1, and the numerator register's 14 bits a
seed hold S_1 + S_0 / 2 up to 13,810. The change is one 14-bit adder a seed
before the numerator register, and the engine's utilization leaves room
for it there.

ECO: presampler in the front fraction
-------------------------------------

This section describes the ECO database. The frozen design above stays as
it is, and ``make`` still rebuilds its signed-off databases from the frozen
RTL. The change lives in a patch (``eco/presampler.patch``) that ``make
eco-source`` applies to a copy of the tracked files in ``build/eco/source``,
and the copy is what the ECO is built and signed off from.

Front numerator
~~~~~~~~~~~~~~~

The front fraction's numerator becomes F = S_1 + floor(S_0 / 2), which is
S_1 + (S_0 >> 1) in the RTL. Halving S_0 by truncation toward zero is the
cheapest choice, because the shift is only wiring and the adder needs no
carry-in. Rounding half up would add S_0 bit 0 as a carry-in. An exact
half would keep the cut product, since 256·(S_1 + S_0 / 2) = 128·(2·S_1 +
S_0), but it needs a 15-bit numerator 2·S_1 + S_0 divided by 2·E, and one
more flop a seed in a scan chain.

Each layer sum of a cluster covers the nine towers of its 3 x 3, and each
cell is at most 1023, so S_l ≤ 9 x 1023 = 9,207. Then F ≤ 9,207 + 4,603 =
13,810, which is below 2^14 = 16,384. The numerator register ``front_sum``
therefore keeps its 14 bits a seed, two bits narrower than the cluster
energy. Because
floor(S_0 / 2) ≤ S_0, F ≤ S_0 + S_1 ≤ E, so the fraction still lies between
0 and 1. F equals E only for a cluster in layer 1 alone, as before.

.. list-table:: Numerator in the frozen design and in the ECO
   :header-rows: 1

   * - item
     - frozen
     - ECO
   * - numerator
     - S_1
     - F = S_1 + floor(S_0 / 2)
   * - largest value
     - 9,207
     - 13,810
   * - register
     - ``front_sum``, 14 bits a seed
     - unchanged
   * - fraction cut
     - 256·S_1 ≥ ``FRACTION_CUT``·E
     - 256·F ≥ ``FRACTION_CUT``·E
   * - front fraction
     - q(S_1, E)
     - q(F, E)

The cut products and the divider bank read ``front_sum`` as before and need
no change. The cut compares 256·F, at most 3,535,360, in the same 24 bits
as ``FRACTION_CUT``·E (at most 255 x 36,828 = 9,391,140). The divider's
numerator stays 23 bits with F in its low 14, and F ≤ E keeps the five
restoring steps exact, so a fraction of 31 still needs no saturation.

Continuing the example of the data flow, a cluster with E = 150 and S_1 = 60
that holds S_0 = 25 gets F = 60 + 12 = 72. Its front fraction becomes
floor(32 x 72 / 150) = 15 instead of 12, and it now passes a
``FRACTION_CUT`` of 120, since 256 x 72 = 18,432 is not below 120 x 150 =
18,000, where the frozen design's 15,360 fails.

Where the result changes
~~~~~~~~~~~~~~~~~~~~~~~~

E, W, the offsets, the isolation cut, the seed validity, the peak check and
the sort are unchanged. Against the frozen design:

* With S_0 of 0 or 1, F = S_1 and nothing changes.
* The front fraction of a valid seed can only rise, and it rises when
  floor(S_0 / 2) carries 32·F / E past a whole number.
* A seed with 256·S_1 < ``FRACTION_CUT``·E ≤ 256·F now passes the fraction
  cut, so ``cand_valid`` can rise. Since F ≥ S_1 and E is unchanged, no
  seed that passed the frozen cut fails the new one, so no cut fails only
  with the presampler.
* At the top, a candidate that now passes can outrank one of the four
  objects that the frozen design sent. That object loses its slot and
  ``CANDIDATES_DROPPED`` counts it, which is the only way an object of the
  frozen design disappears.
* With an odd S_0 the numerator is half a count below S_1 + S_0 / 2. The
  cluster with every layer at its largest sum (E = 36,828) would meet a
  ``FRACTION_CUT`` of 96 exactly with the exact half (256 x 13,810.5 =
  3,535,488 = 96 x 36,828), but with F = 13,810 it misses by 128 and fails.
  It passes 95.

Timing
~~~~~~

The adder sits between the layer-sum registers (edge C+2) and the
numerator register (edge C+3), beside the four-input adder of the cluster
energy, whose path from the same registers is longer. The numerator
register keeps its clock gate, and the cut products at C+4 and the divider
issues from C+5 read it as before, so the pipeline, the latency and the
crossing rate are unchanged.

Tests
~~~~~

The patch changes the reference model and both case generators to use F,
and the copy's cases are all generated again by the patched generators,
with a header that says so. Every case whose result changes (``workload``,
``random_1``, ``random_2``, ``align``, ``readout``, ``apply``, ``reset``,
``cluster``, ``cuts`` and the engine's own cases) therefore has its ECO
version in the copy. The generator of the cut boundaries tunes only layers
1 to 3, since a step of layer 0 moves the margin by about 128 −
``FRACTION_CUT``. Both testbenches take the case folder from a
``CASE_FOLDER`` define, so that a bench built from the project's root reads
the copy's cases.

.. list-table:: New directed cases
   :header-rows: 1

   * - case
     - what it shows
   * - ``presampler``, cuts 64, 128, 192 and 200
     - clusters of engines 0 and 3 with odd S_0 that pass only with the
       presampler, meet 256·F = ``FRACTION_CUT``·E exactly, miss it by less
       than one count of F (rounding S_0 / 2 up would pass), or pass in both
       designs with a fraction apart from q(S_1, E) and q(F + 1, E)
   * - ``presampler``, S_0 alone
     - only layer 0 above its noise threshold, S_0 of 1, 2, 3, 4, 9,206,
       9,207 and two random values; at a cut of 128 even S_0 passes at the
       bound and odd S_0 fails, and at a cut of 0 the fraction is 16 for even
       S_0 and 0, 10 or 15 for odd
   * - ``presampler``, largest sums
     - every layer at 9,207, so F = 13,810 sets the register's top bit;
       cuts of 95 (passes only with the presampler) and 96 (fails by the
       truncation)
   * - ``presampler``, displaced object
     - more than four candidates pass, and one that passes only with the
       presampler takes the slot of an object of the frozen design
   * - engine bench, sets 8 to 10
     - cuts of 128, 95 and 96 over the special crossings, with a new
       crossing of layer 0 alone (S_0 of 900 for seed 0 and 903 for seed 1)

``make eco-bench`` runs every bench run of the copy at both levels
(``+test=presampler`` is added to both lists) and the engine's own bench,
in Verilator and in the simulator, with the pass rules of ``make bench``.
``make eco-bench-frozen`` builds the copy's benches on the frozen RTL and
passes only if the ``presampler`` run and every run of the engine's own
bench fail, which shows that the new cases see the change. ``make
eco-bench-frozen-case`` gives that check the copy's own RTL instead, on
which it must fail.

At commit ``bba0bff`` all 56 runs of ``make eco-bench`` pass (12 runs at
each level and 4 of the engine's own bench, each in Verilator and in the
simulator), and ``make bench`` still passes all 22 runs of the frozen
design. On the frozen RTL the ``presampler`` run fails with 48 frame
mismatches and one ring mismatch (a register read back), and the
engine's own bench fails in all four runs, between 27,216 and 28,934
mismatches each. Nine of the other eleven top-level runs fail there too,
and only ``ring`` and ``saturate``, which send no objects, pass.

ECO: plateau rule of the peak check
-----------------------------------

The second change of the ECO database is made at the top. Like the
presampler's, it lives in a patch (``eco/peak_plateau.patch``) that ``make
eco-source`` applies to the copy in ``build/eco/source``, and the frozen RTL
and testbench stay as they are. ``eco/series`` gives the order of the
patches, the presampler's first, and each must apply with no fuzz. A patch
in ``eco/`` that the series leaves out stops the copy (``make
eco-series-case`` shows it).

Reason and rule
~~~~~~~~~~~~~~~

A plateau is a seed tower with the same sum in two or more consecutive
crossings. The frozen peak check gives it to its first crossing, because a
tower must be greater than the previous crossing's and not less than the
next one's. The ECO gives a plateau to its last crossing instead: a tower
peaks when its sum is not less than the previous crossing's and greater
than the next one's. It is also the top's change to be taken in the metal
layers only, as the engine took the presampler.

.. list-table:: Peak rule in the frozen design and in the ECO
   :header-rows: 1

   * - item
     - frozen
     - ECO
   * - tower T_N of crossing N peaks when
     - T_N > T_N−1 and T_N ≥ T_N+1
     - T_N ≥ T_N−1 and T_N > T_N+1
   * - plateau T_N = T_N+1, between lower sums
     - crossing N
     - crossing N + 1
   * - flop ``above_previous`` takes
     - ``~(current >= newest)``
     - ``~(current > newest)``, that is ``newest >= current``
   * - peak flag
     - ``above_previous & (current >= newest)``
     - ``above_previous & (current > newest)``

In the patched ``peak_check`` the frozen comparison stays as the wire
``not_below_next`` (``current >= newest``). The new one is derived from it
as ``greater_than_next = not_below_next & ~(current == newest)``, and both
the flop's input and the peak flag use ``greater_than_next``. The flop
keeps the name ``above_previous``, although it now means "not less than the
previous crossing", so that the metal-only change can reuse it. Each seed
tower thus gains one 12-bit equality and two gates, and the tower adders,
the registers and the comparators of the frozen design stay.

Where the result changes
~~~~~~~~~~~~~~~~~~~~~~~~

Only the peak flags change. The engines, the locked-window rule, the sort
and the frame timing are as before, and the flags of crossing N are still
complete at edge 8, so the latency stays 17 cycles. Against the frozen
design:

* A tower whose sum differs from both neighbours' peaks as before.
* A plateau between lower sums peaks at its last crossing instead of its
  first, and no crossing inside a plateau of three or more ever peaks. The
  object therefore moves to a later frame, with the energy, position and
  fraction of the later crossing's cluster.
* A plateau after a higher crossing (a falling edge) now peaks at its last
  crossing if the crossing after it is lower, where the frozen design sent
  nothing. A plateau before a higher crossing (a rising edge) no longer
  peaks, where the frozen design sent its first crossing if the crossing
  before it was lower.
* A plateau between higher crossings peaks in neither design.
* Because an object can appear in a crossing or leave it, the survivors of
  a crossing can change in number, and with them ``CANDIDATES_DROPPED``.

Among the cases of the frozen design, only ``random_1`` and ``random_2``
hold plateaus of valid seeds. With the frozen ``peak_check`` alone in the
copy (``make eco-bench-frozen ECO_FROZEN_RTL=rtl/top/peak_check.v``), they
miss 7 and 6 frames, and ``random_2`` also reads a different
``CANDIDATES_DROPPED``. Every other case of the frozen design passes there.

Timing
~~~~~~

The change adds logic on the paths that start at the ``newest`` and
``current`` registers of a seed tower, which the column's gated clock
loads. The equality runs beside the frozen comparator, and one gate joins
the two. Two kinds of register-to-register path pass through it: into the
tower's own ``above_previous`` flop at the next load of the column, and
through the peak flag into the sorter's ``selected`` register at edge 9.
The tower adders into ``newest`` and every other path of the top are
unchanged. No timing exception covers these paths, so they are timed as
single-cycle paths of the core clock at both corners and in both modes.
The layout ECO gives their slack.

Tests
~~~~~

The patch changes the reference model, the interface's rule and the
top-level case generator, whose header then names both patches. Every case
of the copy is generated again. The engine's cases do not depend on the
rule. The new case ``plateau`` keeps layer 0 empty, so S_0 is 0 and the
presampler changes none of its candidates. It runs each pattern below on
two seed towers at once, (engine j, seed s) and (engine j + 2, seed 1 − s),
whose 3 x 3 windows share no tower, with the second one crossing later. Four
such pairs cover both seeds of every seed column, and empty crossings lie
between the patterns. The seed threshold is 200 and both cuts are open, so
a tower above 200 is a valid candidate. The generator checks that every
planned peak, and no other, follows from the sums in each rule.

.. list-table:: Patterns of the plateau case (sums of one seed tower)
   :header-rows: 1

   * - pattern
     - sums
     - peaks, frozen
     - peaks, ECO
   * - two equal
     - X, X
     - first
     - second
   * - three equal
     - X, X, X
     - first
     - third
   * - after a step
     - L, X, X, L'
     - first X
     - second X
   * - rising edge
     - X, X, H
     - first X, H
     - H
   * - falling edge
     - H, X, X
     - H
     - H, second X
   * - valley
     - H, X, X, H'
     - H, H'
     - H, H'
   * - full scale
     - 3,069, 3,069
     - first
     - second
   * - at the seed threshold
     - 201, 201, 201
     - first
     - third
   * - near plateau, bit k = 0 to 11
     - X, X + 2^k and X + 2^k, X, with bit k of X clear
     - the larger
     - the larger

Here L, L' < X < H, H', and X is between 400 and 2,800 except in a near
plateau, where it lies anywhere above the threshold. Every bit of a near
plateau is run in both orders on two towers each. Each tower sum is split
at random over layers 1 to 3, so equal sums come from different cells.
A plateau with the previous crossing alone is the second X of "two equal",
"after a step" and "falling edge", and one with the next crossing alone is
the first X of "two equal", "after a step" and "rising edge".

The copy's bench list already holds the twelve runs that sign-off allows a
bench, so ``+test=plateau`` runs as an extra bench of the top's ECO
configuration, on the copy's design and testbench. ``make eco-bench`` and
``make eco-bench-frozen`` run it as a level of its own
(``waal_fex_extra``), and sign-off's coverage and mutants count it. Sign-off's
bench check runs only the bench list, and so does its gate-level
simulation. At a release the extra bench does not count for coverage and
mutants either, so there the plateau rule is seen only through
``random_1`` and ``random_2``.

At commit ``2c1e05e`` all 58 runs of ``make eco-bench`` pass (12 runs at
each level, the plateau run and 4 runs of the engine's own bench, each in
Verilator and in the simulator). ``make eco-bench-frozen`` passes: on the
frozen RTL the ``plateau`` run fails with 84 frame mismatches, the
``presampler`` run with 48 frame mismatches and one ring mismatch, and every
run of the engine's own bench fails. With the frozen ``peak_check`` alone,
``plateau`` still misses the same 84 frames, so the case sees the peak rule
and not the presampler. ``make eco-bench-frozen-case`` passes, since that
check rejects the copy's own RTL for all three levels.

Sign-off's coverage and mutants of the copy were run at the same commit
(``signoff run signoff/waal_fex-eco.toml --only
lock,design,bench,coverage,mutants -j 6``, and the engine's ECO
configuration likewise). Both give SIGNOFF PARTIAL with no failed item.

.. list-table:: Coverage and mutants of the copy at commit ``2c1e05e``
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - top
     - 633 of 633
     - 246 of 246
     - 27 of 30 (1 more proved equivalent)
     - 20 of 20 (2 more proved equivalent)
   * - engine
     - 275 of 275
     - 104 of 104
     - 29 of 30
     - 20 of 20

The survivors are the four of the frozen design (Verification, Surviving
mutants). The draw put one mutant into ``peak_check``, the peak flag of
seed 7 stuck at 0, which ``workload`` catches, and none into the new
logic. We therefore ran mutants of the new logic by hand on the plateau
run: the equality stuck at 0 and at 1, the flop's input or the peak flag
back on the frozen comparison, and the equality without one of its 12 bits.
All 16 fail the run, with 4 to 116 frame mismatches. A first form of the
case, whose near plateaus had each bit in one order only, let the mutant
without bit 0 pass, so every bit now runs in both orders. These mutants
are not kept in the repository, since they need modified copies of the
RTL.

ECO plan
--------

Both changes are made in the metal layers only, on spare cells that the
signed-off databases already hold (Floorplan, Spare cells), the presampler
on the engine's and the plateau rule on the top's. Every cell keeps its
master, place and orientation, fill stays, and nothing below the first
metal changes. The engine's stage is described first, then the top's.

The patched ``depth_weighting`` is synthesized alone with the engine's
spare logic masters only, and the fan-in cones of the 28 ``front_sum``
registers are taken from that netlist by register name. They hold 56
cells in two parts of 28, one for each seed, and read the S_0 and S_1
layer-sum registers directly. Each part goes to the cluster nearest to the
centre of the registers that it feeds, among the clusters that still hold
a free spare of every master it needs, since the change's own paths end
there. Where no cluster holds a part whole, it goes to the cluster that
holds most of it, and the rest comes from the clusters nearest to that
one. A constant in the cone is taken from the tie net of the cluster that
reads it. Each spare used is taken off its tie net and connected as the
netlist says, and the numerator registers' data pins move to the new
logic. The old connections from the
S_1 registers to the numerator registers are removed, and the nets whose
pins changed are routed again, incrementally.

Repair uses spares and routing only, in up to three rounds on the
extracted routes at ss. A numerator register whose setup slack is below
0.2 ns gets a free spare buffer on its data net. A touched net over a slew
or capacitance limit, and a layer-sum register whose own paths the new
loads slowed below 0.1 ns and below their slack before the change, get
one for their new loads. The buffer is the free ``buf_4`` nearest to the
net's driver, so that the long wire has a strong driver; beside a
register that is usually one of the grid's. The router cures antenna
faults with metal bridges alone, and any left get a free spare diode of
the nearest cluster, never a new one. The stage has no hold repair: it
stops on negative hold, as it does on negative setup, on an unclean route
and on any cell that was added, removed, resized or moved. Hold repair
with the clusters' delay cells is left for a change that needs it.

In the release 1.2 engine the two parts went whole to clusters 5 and 4,
and repair took 19 spare buffers in one round, 17 of them from the grid:
75 spares used and 28 registers reconnected, 103 instances touched against
the 365 (2% of the 18,272 placed cells, spares included) that the ECO may
touch (``make engine-eco-touched``). Run record Metal-only presampler ECO
gives the figures.

The top's stage (``make top-eco``) maps the plateau rule without copying a
cone. The frozen netlist already compares each seed's next tower sum with
its current one: an ``a21oi_1`` or ``a22oi_1`` beside the tower-sum
registers at the spine's west end, and a chain of six to eight repeaters,
about 290 um apart, that carries the result 2.4 mm east to the seed's
``above_previous`` register and the sorter's selection. The change keeps
both and adds only the equality of the two 12-bit sums. It takes the
comparison over at the first repeater, which drives more strongly than the
comparator's own gate, and where the net carries "not less than the next"
the new logic is ``not_below_next & (current != newest)`` (the inverted
form in ``eco/peak_plateau_spares.v``, synthesized with the top's spare
logic masters alone, 18 cells a seed). Its output takes over the net's one
load, the second repeater, and the rest of the chain carries the new
comparison to both of its old loads. Rebuilding each seed's comparator
instead would take 38 cells a seed.

Each seed's logic is one part. It stands at the centre of the pins that it
connects, its 24 tower-sum registers and the two repeaters, and goes whole
to the nearest cluster within the reach that holds it, by the engine's
assignment. Repair, antenna rounds and the stage's checks are the
engine's (``flow/lib/eco_close.tcl``). The stage reads the ECO'd engine's
views, so the chip that it gives carries both changes. In release 1.3 the
eight parts went to clusters 24 and 12 beside the comparators, and repair
took three spare buffers in one round: 147 spares used and 155 instances
touched against the 414 (2% of the 20,717 placed cells, spares included)
that the ECO may touch (``make top-eco-touched``). Run record Top
metal-only ECO gives the figures.

The ECO is signed off in its own configurations, one for the engine and one
for the top, with the same limits as the frozen design. The engine's
configuration checks its function with the copy's bench lists at both
levels, proves its final netlist equal to the synthesized patched RTL, and
holds the ports, pins, pin order, outline, base layers and clock tree of
the signed-off database. The top's configuration proves the ECO'd top
equal to the copy's synthesized top, holds the ports, pins, outline, base
layers and clock tree of the signed-off top, times it with the ECO'd
engine's views, and the chip is timed flat across both levels.

The all-layer ECO of releases 1.0 and 1.1, which added 128 cells in free
sites, stays buildable at release 1.1's commit.

Derivative: Waal-FEX L64
------------------------

Waal-FEX L64 (top ``waal_fex_l64``) serves a detector whose level-1
latency is longer than Waal-FEX's 2.7 us. Its latency buffer holds 64
crossings (6.4 us) in eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
(683.1 x 416.54 um, 512 words of 32 bits, the same two ports), and
everything else is the base's: ports and their widths, clocks, modes, port
delays, the latency of 17 cycles, one crossing every eight cycles, at most
one accept in four, full scan, clock gating and the register ring. It
carries the function that the base ships, both ECOs included, and it
reuses the shipped engine as a hardened block. Only the top is designed
and laid out again.

Source and build
~~~~~~~~~~~~~~~~

There is one source. The top ``waal_fex`` takes the buffer's depth as a
parameter ``DEPTH`` (32 by default), which sets the slot and address
widths, the complete bits, the saturation of ``slots_written``, the
``LATENCY`` field and its clip, and ``IDENT``. The 2 KB macro has its own
wrapper, ``sram_512x32``, beside the 1 KB one. ``waal_fex_l64`` is a thin
top with the base's ports around ``waal_fex`` at depth 64, so its
instances carry the prefix ``u_core.``.

The wrapper is chosen by a define, ``LATENCY_SRAM``, whose default is the
1 KB wrapper, and each wrapper asserts the depth that it serves. A
parameter can choose a module only inside a generate block, and synthesis
gives such a block a scope of its own, so the base's SRAM instances would
be renamed from ``u_sram0.u_macro`` to a longer path and the released
netlist would move. The define keeps the base's netlists byte for byte.

L64 is built from the copy of the sources with the patches of ``eco/``
applied in series (``make eco-source``), at depth 64, so its top has the
plateau rule as ordinary RTL. Its engines are the ECO'd engine's views,
LEF and GDS as signed off, with that engine's sign-off report for the
levels check. No engine is rebuilt for L64.

The released base must not move when the source changes. The sha256 of
the base's four synthesized netlists (frozen top and engine, the copy's
top and engine) are recorded, and ``make base-identity``, run in CI,
synthesizes them again and fails on any difference.

What changes with the depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - Waal-FEX
     - Waal-FEX L64
   * - SRAM
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - slot, address ``{slot, column}``
     - 5 bits, 8 bits
     - 6 bits, 9 bits
   * - complete bits
     - 32
     - 64
   * - ``slots_written`` saturates at
     - 31
     - 63
   * - ``LATENCY`` field, legal L
     - 5 bits, 1 to 27
     - 6 bits, 1 to 59
   * - accepts up to
     - 2.7 us after the crossing
     - 5.9 us after the crossing
   * - ``IDENT``
     - 0x57460001
     - 0x57464001

The readout margin is derived as in Accept latency. With L = D − 5 the
slot read is S + 5 modulo D, and the fifth advance comes at edge a+33 at
the earliest, whatever the depth, so both products keep the same five slots
(0.5 us) for the readout, and the held-back writes after a relock work as
in the base. L64's largest legal L is therefore 59.

``IDENT`` tells the products apart before software writes ``LATENCY``.
Without it a write of 40 gives L = 40 in L64 but L = 8 in the base (bits
4:0 kept, then clipped), and the base would then read crossings 0.8 us old
while software believes them 4.0 us old. Bits 15:8 of ``IDENT`` give a
derivative's depth in crossings (0x40) and read 0 in the base.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

L64's floorplan is the base's, built by the same script from the level's
settings (``flow/waal_fex_l64/setup.tcl``), with the 2 KB row in place of
the 1 KB one. The eight macros are turned a quarter turn (416.54 um wide,
683.1 um tall), so both ports face a gap as in the base. Seven gaps and
two end margins of 56 um give a width of 3,836.3 um. Over the base's
engine row, spine and north margin the macro height gives 1,840.3 um, a
die of 7.06 mm² at 2.08 to 1 against the 7.2 mm² that the limits allow.
The engine row stays centred, which moves it 76 um east of its place in
the base.

The gap width comes from the wires at the gap's mouth, where every net of
both ports and of the capture registers crosses. The 9-bit addresses add
one write and one read address bit to each gap, about 152 nets against the
base's 150, and 56 um gives about 174 tracks of met2 and met4 there, the
base's 87%. The 2 KB macro's read pins stand higher up the gap (read data
144 to 531 um, read address and clock 593 to 683 um, against 335 and
479 um in the base), which makes the wires in the gap longer but adds none
at the mouth, so the gaps keep 56 um. The 2 KB macro's timing view gives
its read data 0.383 to 0.529 ns after the falling edge at tt, with which
the capture is timed (its simulation model's 3 ns is that model's delay
only). One buffer beside each read data pin reaches the capture register
at the gap's foot in the half period.

The spine keeps the base's height (476.1 um). Its busiest cut carried
40.9% of the horizontal tracks in the base's global route (run 12, ``make
top-route-usage``), against the 70% that the budget allows, so it could
be narrowed by about a third. L64 keeps it, because its buses are the
base's, the engines' port budgets were closed with this spine and the
outline is within the limits with it. Narrowing it would move the
engines' pins against the column bus launch and the candidates' capture,
whose budgets the engine must meet unchanged.

The 2 KB view draws about 4.4 mW per macro at the workload, so sign-off
counts each SRAM at about 10.4 mW with the 6 mW added, and the macro's
supply bands lie 672 um apart. The spine's met5 straps (3.2 um at a
60 um pitch) therefore go on over the SRAM row at the same pitch, clear of
the bands at the row's foot and head, and join the met4 straps in every
gap (``straps_over_srams``). Each SRAM's bands keep their own two-net
straps, as in the base. Neither macro draws met5.

The read address pins high up the gap brought one layout fault that the
base does not have. On the first routed layout sign-off's antenna check
found four read address nets whose met3 segment at the SRAM pin broke the
side-area ratio of the pin's 0.06 um² gate (up to 2,449 against 400),
where the router's own check passed them. Every read address pin
therefore gets a buffer beside it (``antenna_buffered_pins``), so the pin
keeps only the buffer's short wire.

Clock budgets
~~~~~~~~~~~~~

L64's tree is the base's design on its own floorplan, and its budgets are
derived from that floorplan. They were written down while the first tree
was being built, before any of its figures were read. Four things
differ from the base's floorplan. The SRAM row is 203 um taller, so the
trunk down the central gap grows from about 600 to about 800 um, and each
SRAM's clock pins stand 593 to 683 um up its gap instead of about 480 um.
The die is 152 um wider, which lengthens each spine wire by 4%. The top has
3,680 registers after synthesis against the base's 3,634 (the wider slot,
address and ``LATENCY`` registers and the 32 more complete bits).

.. list-table:: L64's clock budgets at ss, derived from the base's run 12, and L64's runs 15 and 18
   :header-rows: 1

   * - figure
     - base (run 12, and the spread over three placements)
     - what L64 adds
     - L64 budget
     - L64, run 15
     - L64, run 18
   * - tree buffers
     - 500 (489 to 506)
     - about 16 for the SRAM pins' longer branches (one buffer each), 2
       where the north margin's group crosses the taller row, and 1.3% more
       leaves (6)
     - 540
     - 526
     - 497
   * - late mean arrival of ``clk`` at the top's registers
     - 4.267 ns
     - at most one more trunk stage for the longer trunk (0.26 to 0.4 ns)
     - 4.7 ns
     - 4.440 ns
     - 4.428 ns
   * - hold buffers
     - 115
     - none by design, since hold repair pads no endpoint that meets the
       margin and the ports and scan paths are the base's; the SRAM pins'
       longer branches may need some on the SRAM inputs
     - 300
     - 209
     - 245
   * - clock network power
     - 5.827 mW
     - about 2.8 mm more clock wire to the SRAM pins and 200 um more trunk
       (0.15 mW at 80 MHz), the added buffers and leaves (0.1 mW)
     - 6.2 mW
     - 6.106 mW
     - 5.854 mW

The base's clock network power target of 5.0 mW is not met by the base
either (``signoff/pending``), so L64's budget is its own derived figure,
not that target.

The first tree on L64's floorplan missed two of these budgets, and both
misses were mended at their cause (run records L64 floorplan to placement
and L64 closure and sign-off). Its west tap, with the link inputs and the
aligner, came latest, and the link inputs' hold then took padding (357
hold buffers), so L64's taps are balanced to within 0.1 ns instead of the
base's 0.2 ns (``tap_balance_within``). The finer balance added stages,
and the clock network came to 6.229 mW, so its balancing stages are
``clkbuf_8`` (``balance_buffer``), which drive only one buffer's input
each. The estimate of the tree buffers held (522 predicted, 526 built);
the clock power's was 0.15 mW low before that change.

Spare pool
~~~~~~~~~~

L64's pool is placed by the base's regions (Spare cells, Top pool), read
from the macros that L64 places, and its reach and mix are set again
from its own layout. ``flow/waal_fex_l64/spares.tcl`` holds the count, the
reach and the mix, and takes the region procedures from the base's file.

``make spares-reach-l64`` derives the reach on L64's routed wires as ``make
spares-reach`` does for the base. The tie order again has the least
slack, and on L64's closed layout, with the taps balanced to within
0.1 ns, it is 1.545 ns, 0.29 ns less than in the base. The reach falls
from 650 to 470 um, which ``spare_reach`` and ``L64_SPARE_DISTANCE_MAX``
in ``mk/targets.mk`` hold. On L64's first layout, with the taps balanced
to 0.2 ns, the same derivation gave 590 um, so the reach follows the
layout closely and is derived again whenever the tree changes. On run 18,
laid out again on the mended RTL, the tie order's least slack is
1.304 ns and the derived reach 420 um, below the 470 um that the flow
placed the pool with. Every type still stands within 390 um, but the
step fails and stays open in ``signoff/pending`` until the pool is placed
at the derived reach on a later layout.

.. list-table:: Reach on L64's final layout (``make spares-reach-l64``)
   :header-rows: 1

   * - figure
     - L64
     - base (release 1.3)
   * - wire, ninth decile of the long met3 and met4 nets
     - 0.255 fF and 0.621 ohm per um (508 nets)
     - 0.236 fF and 0.613 ohm per um (452 nets)
   * - least slack of the sizing cases
     - 1.545 ns, tie order
     - 1.835 ns, tie order at ``header_energy[16]``
   * - buffered run, extracted wire
     - 470 um by timing, 890 um by transition
     - 650 um by timing, 960 um by transition
   * - unbuffered, ``sdfxtp_1`` at its worst load
     - 80 um
     - 90 um, and 240 um by capacitance

At 470 um the regions' clusters leave 21 groups of cells uncovered,
against four in the base. The taller SRAM row lifts the north margin
about 200 um farther from the spine, so the margin, the upper ends of
the gaps and the die's corners need most of them. L64 therefore carries
46 clusters, so that the regions keep the base's share after them (six
in the west band, two each in spines 3 and 6, one in every other region).

The sizing cases are the base's peak rule, tie order, status counter and
readout field, with the same modules and registers under ``u_core.``
(``tests/cases/spares_l64_cases.tcl``). The plateau rule is ordinary RTL in
L64 and is no case, so its four parts a cluster are dropped (48
``xnor2_1``, 12 ``nand4_2`` and 4 ``nor3_2`` in the base). A cluster holds
two parts of the peak rule, whose eight parts then go whole into four of
the clusters near its ``above_previous`` registers, and 16 ``buf_4``,
since the status counter's cluster gave 15 of its outputs one.

.. list-table:: Spare mix of an L64 cluster
   :header-rows: 1

   * - master
     - L64
     - base
     - peak rule
     - tie order
     - counter
     - field
     - readout margin
   * - ``xnor2_1``, ``xor2_1``
     - 16, 8
     - 48, 8
     - 0, 0
     - 15, 2
     - 7, 8
     - 0, 0
     - 0, 0
   * - ``inv_2``
     - 24
     - 18
     - 12
     - 0
     - 2
     - 1
     - 0
   * - ``o21ai_2``, ``a21oi_2``, ``a22oi_2``
     - 16, 10, 6
     - 12, 8, 4
     - 8, 5, 3
     - 0, 0, 0
     - 0, 0, 0
     - 1, 0, 1
     - 0, 1, 0
   * - ``nand2_2``, ``nand3_2``, ``nand4_2``
     - 8, 2, 4
     - 6, 2, 12
     - 4, 0, 0
     - 0, 0, 4
     - 3, 1, 0
     - 0, 0, 0
     - 0, 1, 0
   * - ``nor2_2``, ``nor3_2``
     - 6, 2
     - 4, 4
     - 3, 0
     - 1, 0
     - 3, 0
     - 0, 2
     - 3, 1
   * - ``or2_2``, ``and2_2``, ``mux2_2``
     - 6, 4, 2
     - 8, 4, 2
     - 3, 0, 0
     - 3, 1, 0
     - 3, 4, 0
     - 0, 0, 1
     - 1, 1, 0
   * - ``buf_4``
     - 16
     - 8
     - 0
     - 0
     - 0
     - 0
     - 3
   * - ``fa_2``, ``sdfrtp_1``, ``dlygate4sd3_1``, ``diode_2``
     - 2, 2, 2, 1
     - 2, 2, 2, 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all, with the tie cell
     - 138
     - 156
     - 38
     - 26
     - 31
     - 6
     - 11

The readout margin is a change written before the mix was sized and kept
out of the sizing, so that its dry run shows whether the pool takes a
change that nobody planned for. It keeps six slots of readout margin
instead of five: a ``LATENCY`` write is clipped to 1 to 58, so a readout
reads slot S + 6 at the nearest. The clip sits in the ring node's
register at the spine's centre. Its inputs are ring data bits 5:0, which
come from the north pins through repeaters down the central gap, and the
case reads each bit at the repeater of true polarity nearest to the
``LATENCY`` register. One of them, bit 3, stands 490 um up the gap. The
case is marked ``unforeseen`` in the case list, sets no reach, and gets a
verdict line of its own in the dry run.

``make spares-dry-run-l64`` maps every case onto L64's final pool at
470 um, with the wire check on L64's own figures. On run 18:

.. list-table:: Dry run of L64's cases
   :header-rows: 1

   * - case
     - clusters
     - wires
   * - peak rule
     - each part whole in clusters 20, 21, 22 and 23, up to 334 um away
     - listed miss: 192 tower-sum inputs run far beyond their registers'
       reach
   * - tie order
     - each part whole, the third in cluster 36, 401 um away
     - listed miss: ``header_energy`` and ``selected`` inputs beyond their
       registers' reach
   * - status counter
     - whole in cluster 17, 112 um
     - fits
   * - readout field
     - whole in cluster 11, 97 um
     - listed miss: 4 inputs beyond their registers' reach
   * - readout margin (unforeseen)
     - whole in cluster 18, 52 um
     - fits

The readout margin fits. It is small (11 cells) and sits in a region
with two clusters, so its fit shows that the pool covers the ring node,
not that the mix takes a larger change that nobody planned for. The
status counter fitted on run 18 and missed by a few microns on run 15,
which shows how closely the wire check follows the layout (DR-L10). The
misses are the base's kind: the registers that the cases read stand
beyond an unbuffered register's reach from every cluster, which a change
mends with one of the cluster's buffers or a spare beside the register.

L64 carries 46 clusters, 6,302 spares and 46 tie cells. On run 18 its
17,292 placed cells of the function and the spares make 23,640 placed
cells. ``make spares-l64`` gives every type within 390 um of every cell
against 470 um.
The bad cases are the base's, on L64: ``make spares-reach-l64-case`` at a
5,000 um limit, ``make spares-l64-case`` with every ``nand4_2`` spare at
the core's south-west corner and with the clusters within 600 um of the
south-east corner moved 1,500 um west, and ``make spares-dry-run-l64-case`` on the clusters west of the
engine row, where every case fails, the readout margin's verdict
included. Run record L64 closure and sign-off gives the figures before
and after.

Testbench
~~~~~~~~~

L64's testbench (``tb/waal_fex_l64_tb.sv``) is the copy's testbench with
the depth taken from each case's parameter file, and it instantiates
``waal_fex_l64``, or the base top when ``BASE_TOP`` is defined. Its cases
come from the copy's model at depth 64 (``tests/cases/l64``, written by
``make eco-source``), and a model of the 2 KB SRAM of our own stands in for
the macro (the kit's model prints every access). Sign-off runs twelve runs
from L64's design list and six more as an extra bench, and ``make
l64-bench`` also runs the bench's own runs on the base top at depth 32.

.. list-table:: L64's runs beyond the copy's
   :header-rows: 1

   * - run
     - what it checks
   * - ``latency``
     - ``IDENT`` read, then ``LATENCY`` writes of 0, 1, 40, 59, 60 and 63
       read back and used by accepts, on both products (DR-L2)
   * - ``relock``
     - accepts at L = 59 at one in four, with the links relocked during
       readouts, then a relock at each edge around an apply's decision
       (below)
   * - ``wrap``
     - the slot wrapping at 64 with every complete bit set and cleared
   * - ``readout_reset``
     - a core reset and a ring reset during a readout, and the status copy
       read while the core reset outlasts a ring reset
   * - ``count_limit``
     - a status counter climbing one a cycle to its saturation

The relock run ends with a phase that the testbench drives and checks
itself, since the model cannot place an apply in a given cycle. After an
apply that enables links 1 and 2 while the links are stopped, all four
return with column 0 of a new crossing at one of edges 12 to 136 after
the apply load. The crossing's slot must then hold it whole, in columns 0
and 1 under the old enables, or not at all, with the matching
``REALIGNS`` and ``WORDS_DROPPED``.

Each new run is seen to fail on a wrong build: ``make l64-bench-on-base``
runs L64's cases on the base top, where nine runs that depend on the depth
fail, ``make l64-bench-frozen`` puts the frozen RTL of the changed modules
in place of the copy's, where the presampler, plateau and every run that
sends objects fail (DR-L1), ``make l64-bench-counter-fault`` stops the
counters at 0xFFFE, where ``count_limit`` fails, and ``make
l64-bench-status-fault`` keeps the ring side's status copy through both
resets, where ``reset`` and ``readout_reset`` fail. Scan shift through
every chain of L64's final netlist is ``make scan-shift-l64``. The
``saturate`` run fails on neither wrong build and has no demonstration of
its own.

On L64's twelve runs, sign-off finds 100% of lines and 99.6% of branches
covered and catches 27 of 30 mutants and 18 of 20 in control logic (run
18). The ``readout_reset`` run asserts both resets at once and holds the
core reset until two status reads 2.3 us after the ring reset's release,
twenty times at phases 3 edges apart, which sweep more than one loop of
the status handshake. The counters were cleared with the core and the
copy is valid again, so both reads must return zero. A copy that a reset
leaves alone returns the counts from before it (``make
l64-bench-status-fault``).

Five mutants survive, and none changes a port in any sequence the
interface allows. For the first four, a comparison of every output in
every cycle, with and without each of them, over the eighteen runs and
over a run of 64 core resets with a column on the bus at each of its
eight numbers (half of them with the ring reset, a third followed by an
apply), found no difference. The fifth rests on the argument given with
it.

* Mutant 17 lets an engine process its window again in every idle cycle
  after a column 7. The window and the crossing's set are unchanged then,
  so the results equal the crossing's own.
* Mutant 24 also loads an engine's set at column 4. The set differs from
  column 0's only if ``cfg_apply`` came in between, and the top raises it
  while locked only with a column 0 on the bus, which the ``relock`` run's
  sweep across an apply checks.
* Mutant 26 holds the column bus's valid through a core reset. Only the
  engines read it, and they leave reset at the same edge, so an engine may
  process the crossing in flight once more. The next complete crossing
  replaces those results before any frame reads them, and the buffer's
  writes do not depend on the bus's valid.
* Mutant 98 keeps an engine's refetch request up while its transfer is
  open. The core drops the acknowledge at the third core edge after the
  ring edge that drops the request, and the refetch at the fourth, so the
  next ring edge, eight core cycles on, sees both low and no second
  transfer opens.
* Mutant 105 keeps the core side's status request through a core reset.
  While the core is in reset the ring side holds its copy cleared and
  acknowledges the held request, so the old snapshot never reaches the
  copy after a core reset alone. Only when a ring reset ends after the
  core reset, so that the ring side sees the request and the running flag
  at the same edge, is the old snapshot copied, and the next handshake
  replaces it within 2 us of the ring reset's release, where the interface
  does not yet hold the copy valid.

While the ring side sees the core in reset, it holds the status copy
cleared, so reads from 2 us into a long core reset return the core's
reset values. The ``reset`` run checks this on both products.

Checks
~~~~~~

L64 is checked by the base top's scripts with its own settings: the top
level ``waal_fex_l64``, the core path ``u_core.`` and the 2 KB SRAM. Flat
timing reads the shipped engine's final netlist and its sign-off
extraction, and the SRAM estimate reads that engine's views. The targets
carry the base's names with ``-l64`` at the end (``make flat-timing-l64``,
``make clock-report-l64`` and so on), and ``make handoff HANDOFF_SET=l64``
gathers L64 with the ECO'd engine. The clock budgets above are the limits
of the clock report, the cell count and the clock power. Every other
figure is held to the base's limit: 0.10 ns of flat setup at ss and
0.03 ns of flat hold at ff, every engine port budget, 70% of the spine's
horizontal tracks, and the floorplan check's 2.0 to 2.3 to 1, SRAM row
along the north edge and channels of at most 40 um. The floorplan check
also holds the die to L64's own area limit of 7.2 mm2, as it holds each
level to its own.

Results
~~~~~~~

L64 was closed in run 15 (run record L64 closure and sign-off) and laid
out again on the mended RTL of release 1.5 in run 18 (run record Top
mends). The table gives run 18's figures beside the base's in run 16.

.. list-table:: L64 against the base (release 1.5, runs 18 and 16)
   :header-rows: 1

   * - figure
     - base
     - L64
   * - die
     - 3,684.0 x 1,637.0 um, 6.03 mm²
     - 3,836.3 x 1,840.3 um, 7.06 mm² (limit 7.2 mm²)
   * - synthesized cells, placed cells of the function, spares
     - 8,451, 17,036, 4,495
     - 8,640, 17,292, 6,302
   * - setup at ss and hold at ff (sign-off, both modes)
     - +0.322 ns, +0.054 ns
     - +0.216 ns, +0.071 ns
   * - flat setup and hold across both levels
     - +0.322 ns, +0.054 ns
     - +0.216 ns, +0.071 ns
   * - column bus and candidates in flat timing
     - 5.28 of 6.0 ns, 6.44 of 8.0 ns
     - 5.57 of 6.0 ns, 6.24 of 8.0 ns
   * - power (sign-off; SRAMs at 6 mW in brackets)
     - 111.04 mW (86.41)
     - 121.98 mW (86.48), each SRAM at 4.44 mW from its view plus 6 mW
   * - static drop, worst rail
     - 1.26%
     - 0.99%
   * - spine's busiest cut, signal wires
     - 40.5%
     - 39.7%
   * - scaled SRAM estimate: read setup at ss, request hold at ff
     - +3.18 ns, +0.171 ns
     - +3.08 ns, +0.157 ns

The drop is lower than the base's although each SRAM draws more. The
likely cause is the straps over the SRAM row, which reach each SRAM's bands
through the gaps' met4 from both sides, where the base's bands hang on
their own two-net straps alone; no layout of L64 without them was run. The SRAM figures are
estimates, since the macro has a typical timing view only.
