Waal-FEX design review
======================

Before any design work the plan was read against the requirements by
readers who had no part in writing it. They took it from three sides:

* ordinary operation,
* limits, errors, resets and mode changes,
* the budgets of area, wiring, timing and power.

Each finding is a concrete case worked through the plan step by step, and
only faults that could be shown are listed. DR-1 to DR-11 come from that
reading. A second reading of the corrected plan found DR-12 to DR-15. The
plan was fixed for all of them, and the design follows the fixes as the
Waal-FEX interface and the Waal-FEX specification describe. Later work that
changes the architecture is reviewed in the same way and adds its rows here.

The covering tests are runs of the top-level testbench, named by their
plusargs and checked against the reference model, and runs of the layout
flow. A cell marked planned names a test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 28 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-1
     - The core reset is released in mid-crossing with the links 3, 2, 1
       and 0 cycles late. Link 0's head stands at column 5 and link 3's at
       column 2. The aligner released a column only when all heads matched
       and never dropped a head, so no head moved again and objects stopped
       for good. A one-cycle gap in ``link_valid``, a skew of five cycles
       and a link enabled in mid-crossing ended the same way.
     - blocks throughput
     - In every cycle a head that another head is ahead of is dropped, and
       a FIFO that overflows is emptied. Both are counted, the crossing
       they touch sends no objects, and alignment restarts at the next
       column 0 that every enabled link shows.
     - ``+test=align`` (skews 3, 2, 1, 0 through a core reset released
       in mid-crossing, a one-cycle valid drop, skews 4 and 5, a link
       disabled and enabled again)
   * - DR-2
     - An apply reaches ``u_engine0`` and a ring reset follows 50 ns later.
       The ring registers return to their defaults while the core's
       synchronizer still shows the request, so the core loads the
       defaults, a mix of old and new bits, or nothing, depending on the
       edge. A ring write during an open transfer tears the set in the same
       way.
     - blocks the reset requirement
     - The ring side copies the set into a holding register that no reset
       clears, and the core side commits only a completed handshake. The
       staged set is wholly old or wholly new.
     - ``+test=apply`` (a ring reset, and a ring write, in every core
       cycle of a transfer)
   * - DR-3
     - Frames are sent back to back with valid held high, and a ring reset
       comes at byte 2 of frame F. The nodes restart their byte count on a
       data byte of frame F+1, so every later frame is read two bytes out
       of step, and a data byte can write all engines as node 7. A read of
       node 7 comes back overwritten by four engines, and a read of the
       absent nodes 5 and 6 comes back unchanged, as if it had worked.
     - blocks the reset requirement
     - Valid delimits the frames, with at least one idle cycle between
       them. A node starts a frame only on a rising valid and, after its
       reset, ignores the ring until valid has been low. Reads of node 7,
       of an absent node and of an unused register return the error flag.
     - ``+test=ring`` (a ring reset at each byte of back-to-back frames,
       a read-back of every register, the error reads)
   * - DR-4
     - After a core reset the fresh configuration arrives 12 to 37 cycles
       later, so up to five crossings run on a stale or reset copy. The
       slot counter restarts, so an accept in the first L crossings reads
       slots written before the reset or never written, and the first
       crossing is partial.
     - blocks the reset requirement
     - Links, accepts and objects stay as in reset until the refetched set
       is applied and a whole crossing from column 0 is aligned. Accepts
       are dropped and counted until L slots have been written.
     - ``+test=reset`` (from a random start state, a core reset during a
       readout with registers away from their defaults, then accesses in
       the first cycles after it) and
       the four-state simulation after power-on (planned)
   * - DR-5
     - Noise thresholds of 30, a seed threshold of 100 and a seed tower
       holding 29 in each layer. The tower sum of 116 makes the seed valid
       although no cell passes its noise threshold. The cluster energy is
       0, all three divisions are 0/0, both cross-multiplied cuts pass, and
       a noise tower is sent as an object. Zero depth weights give a zero
       divisor for the position in the same way.
     - costs a redesign later
     - A seed is valid only when its cluster energy and its depth-weighted
       energy are both above zero, so no divider sees a zero divisor.
     - ``+test=cluster`` (these values, and zero depth weights) and
       ``+test=random`` (seeds 1 and 2, random sets with zero depth
       weights)
   * - DR-6
     - A broadcast of new cuts and an apply reach the engines one ring
       cycle, which is one crossing, apart. ``u_engine0`` switches at
       crossing K and ``u_engine3`` at K+3, so for three crossings the
       sorter ranks candidates cut under two configurations. Inside one
       engine, a switch at a column boundary gives one candidate the old
       thresholds and the new cuts.
     - costs a redesign later (an engine port)
     - Each node only stages a new set. When all five are staged, the top
       raises ``cfg_apply`` at a crossing boundary and each stage switches
       as the first crossing under the new set reaches it. The engine
       gains the ports ``cfg_apply`` and ``cfg_staged``.
     - ``+test=workload`` (new thresholds and cuts applied in mid-run)
       and ``+test=apply``
   * - DR-7
     - Writing the SRAMs at the bus launch edge needs a second 256-bit bus
       from the aligner to the east end, and all engines load from one
       repeater in mid-spine, so the bus runs twice west of it. The cut
       above ``u_engine1`` then needs about 640 wires against 598 tracks in
       a 260 um spine, 107% before the spine's own cells and pins.
     - blocks routing
     - The bus is launched once and runs east in one cycle to every
       engine's input registers and to the SRAM write pins, which take it
       one edge later, off the trigger path. It carries the 240 energy bits
       and their tags, and the spine is sized for at most 70% of its
       tracks.
     - ``make top-groute top-route-usage`` at commit ``d88f69c``, the
       top's placement and global route with the track use of the spine.
       The signal wires stay within 70% of the spine's tracks, but the
       router's own count overflows at the busiest cut (Waal-FEX
       specification, Spine), so the finding stays open until detailed
       routing.
   * - DR-8
     - With the macros turned, their read data pins sit 141 to 335 um up a
       30 um gap. The pins' limit of 27.6 fF allows about 170 um of wire,
       so 27 of each macro's 32 read nets need a buffer in the gap, which
       already uses 84 of its 97 vertical tracks. Eight macros also have 16
       port edges, but seven gaps face only 14 of them.
     - blocks sign-off (capacitance, routing)
     - The gaps are 50 um wide, with cell rows and taps for the buffers,
       and the row ends 50 um from the west and east die edges for the two
       outer ports.
     - ``make top-groute top-route-usage`` at commit ``d88f69c``. No read
       pin is over its limit after placement, two are after global route,
       and no gap overflows (Waal-FEX specification, SRAM row and Spine).
   * - DR-9
     - The SRAM row fixes the width at 3,470 um and the height comes to
       1,380 um, 2.5 to 1 against an outline required to be about twice as
       wide as tall.
     - blocks a requirement
     - The spine takes the extra height, which also gives the wiring room.
       The outline must stay between 2.0 and 2.3 to 1.
     - ``make floorplan-check-top``, which fails a die outside 2.0 to 2.3
       to 1 and passes on the measured outline (Waal-FEX specification,
       Die outline), and the die-area goal set at RTL freeze (planned)
   * - DR-10
     - After the quarter turn the SRAMs' met4 supply stripes become
       horizontal bands 1.74 um tall, parallel to the east-west met5
       straps. A regular strap pitch lands on none of them, so every SRAM
       supply is left open.
     - blocks CI (unconnected supply)
     - Four met5 straps are laid on the supply bands of the SRAM row, at
       positions read from the macro's pins.
     - the grid check in ``make floorplan-check-top``, which found the SRAM
       supplies open at the first placements (run record First placements
       of both levels) and finds every supply shape connected since the
       band straps were rebuilt, and the sign-off grid check (planned)
   * - DR-11
     - Port 1 launches at the falling edge, and a chain of multiplexers
       from the link 0 pair to the output registers at the east end, about
       3.9 mm long, takes 6.1 to 6.7 ns against a half cycle of 6.25 ns at
       ss with the 10% derate of a typical-only view.
     - costs a redesign later
     - Each macro's read data is captured by a rising-edge register at the
       foot of its gap, and the readout path east is registered.
     - a static timing report of the SRAM read and readout paths at ss on
       the top's placement at commit ``d88f69c``, with positive slack on
       both, reported as estimates (Waal-FEX specification, Read timing)
   * - DR-12
     - The links are locked at skew 0 when link 2 loses one word (its
       ``link_valid`` is low where column 3 belonged, and column 4 follows
       on time). The stall and the drop that follow leave every FIFO
       holding two words at each decision instead of one, and no rule
       ever takes the extra word out. Each later column leaves the aligner
       a cycle late, and the objects come 18 cycles after the last link
       word instead of 17, until the next reset. Further losses can add
       more cycles.
     - blocks a requirement (fixed latency)
     - The excess-depth rule. When every enabled FIFO holds two words or
       more, all FIFOs are emptied, ``REALIGNS`` counts one, and alignment
       restarts at the next column 0 with the least depth.
     - ``+test=align`` (link 0 pauses for two cycles, then skips two
       words)
   * - DR-13
     - The slot counter advances at each column 0. The links are lost for
       three crossings, and an accept for a crossing before the loss reads
       the slot L column 0s back, which holds a crossing three crossings
       older. A crossing lost half way leaves a slot that holds a newer
       crossing's first columns and an older one's last columns. Neither
       readout is flagged.
     - blocks a requirement (readout)
     - The write slot counts crossings by time and returns to the links'
       phase at the next column 0. Each slot has a complete bit, and a
       readout of a slot without it carries ``ro_incomplete`` and counts in
       ``READOUTS_INCOMPLETE``.
     - ``+test=readout`` (an incomplete crossing accepted, links lost for
       several crossings)
   * - DR-14
     - The links are lost just after crossing N, so crossing N+1 is never
       summed. The peak check of N compares against tower sums left from an
       earlier crossing, and N's candidates are kept or rejected on a value
       unrelated to N+1. After the links return, the first crossing is
       compared against a previous crossing from before the loss.
     - blocks a requirement (objects)
     - The locked-window rule. A crossing's objects are sent only if the
       aligner stayed locked from the release of column 2 of the previous
       crossing to the release of column 5 of the next one. Otherwise the
       frame is sent empty and ``CROSSINGS_SUPPRESSED`` counts it.
     - ``+test=align`` (link 1 lost for two crossings) and
       ``+test=random`` (random word losses)
   * - DR-15
     - A core reset ends while a broadcast write to node 7 is passing the
       engines. Every node refetches from its registers in the same ring
       cycle, so ``u_engine0`` and ``u_engine1`` take the new value and
       ``u_engine2`` and ``u_engine3`` the old one. The engines then run
       under different configurations with no flag.
     - blocks the reset requirement
     - A refetch sends the last applied set again and never reloads it from
       the registers. A generation count, equal in all nodes, advances at
       every apply load, and a node reports its set as staged only when the
       generations match, so a node that missed a transfer is not applied
       with the others.
     - ``+test=apply`` (a ring write to node 7 during the refetch after
       a core reset)
   * - DR-16
     - The block runs in ``func`` mode, so ``scan_en`` is held low. In the
       RTL, pin ``scan_in[0]`` of ``u_engine0`` is the block's port
       ``scan_in[5]``. In the netlist from global placement on, it is the
       output of the retiming flop ``scan_retime_scan_in_5``, whose D pin
       is tied to its own Q, so the pin keeps the flop's undefined
       power-on value while the port may change in every cycle. Sign-off's
       equivalence and RTL checks compare every macro input in functional
       mode, and the top's sign-off configuration names only the scan ports
       as inserted, which exempts outputs alone. The two designs therefore
       differ at ``scan_in[3:0]`` of all four engines, 16 compared points.
       The flow's equivalence job covers only the engine, so no
       equivalence run has seen the retiming flops.
     - blocks sign-off (equivalence)
     - The top's sign-off configuration holds the engines' ``scan_in[3:0]``
       pins at 0 in its inserted entry, with the reason that they reach
       only the scan data pins of the engines' first chain flops, which
       nothing observes while ``scan_en`` is low. An equivalence job of the
       flow for the top treats them the same way.
     - the top's equivalence and RTL sign-off checks on its first final
       netlist (run 05), and the flow's equivalence job for the top
       (planned)
   * - DR-17
     - The integration notes say that the chip can chain the block with
       other ring nodes. Take one more node with its own registers on the
       same ring. Node addresses 0 to 4 belong to the block, address 7
       writes every engine, and ``u_engine3`` sets the error flag on every
       read or write of nodes 5 and 6. Placed after the block, the other
       node receives each frame for 5 or 6 with the flag set, and such a
       frame changes nothing. Placed before it, the node does the access
       but the frame comes back flagged as an error. Every apply frame also
       loads the block's nodes whatever its address. No address is left
       for another node.
     - blocks integration (ring addressing)
     - The integration notes say that the block's nodes take every node
       address and every apply command, so the block needs a ring of its
       own. Sharing a ring would need a wider node address.
     - ``+test=ring`` (the flags for nodes 5, 6 and 7 that the corrected
       text relies on)

Two results of the review are figures that the design must state rather
than faults. The accept latency range of 1 to 27 crossings keeps a readout
clear of the slots being written, and the latency is the same 17 cycles at
every legal ``DIVIDERS``. Both are derived in the Waal-FEX specification
(Memories and Pipeline and latency).

The same readings found these parts of the plan sound: the link word map
and the input rate, the column ownership of the engines, the four-word FIFO
for three cycles of skew, the depth of cluster growth, the timing of the
peak check and its three-crossing history, the divider schedule, the sort
and frame timing, the SRAM addressing and the 32-cycle readout, read data
insertion on the ring, the size of the later ECO (about 70 cells against
the 340 that 2% allows), the engine's pin count and pitch, the scan chain
lengths, the port slack with registers at the pins, the cell totals and the
split of the IR drop between the levels.

Four later changes to the architecture were read in the same way. These
cases were worked for each:

* The hold-back of SRAM writes into the slot being read (Waal-FEX
  interface, Latency buffer and readout). An accept never reads the slot
  being written, because the slot read lies at least five advances ahead of
  the write slot and advances are at least four edges apart. The write slot
  therefore reaches it at edge a+17 at the earliest, and the guard covers
  launches from a+6 on. A column c launched into it at a+8+4c is held, and
  one launched at a+9+4c is written one edge after pair 3 has latched its
  address. A crossing that enters the slot at a+17, a+21 or a+29 loses
  columns 3, 5 or 7 onwards, and one that enters at a+30 loses none. With
  accepts 32 edges apart, the earlier readout's guard keeps its own copy of
  the slot until a+36. Latency changes, a core reset during a readout and
  accepts in the first cycles after it were also worked.
* The 32 scan retiming flops at the top (Waal-FEX integration notes, Scan).
  A shift passes two more bits in each engine ``clk`` chain, and the flops
  take ``scan_en`` and the engine's clock net. In ``func`` mode and during
  capture they hold their value. Their undefined power-on value reaches the
  block's ``scan_out`` bits of these chains and the engines' ``scan_in``
  pins. It was followed into the gate-level runs from random start states
  and the four-state reset check, which it does not disturb, and into
  equivalence (DR-16). The flops take about 840 um² of cells and give the
  wire to each engine a whole period.
* The error flag in byte 1 with 7-bit register addresses (Waal-FEX
  interface, Register ring). The cases were reads and writes of unused and
  read-only registers up to address 0x7F at the top and at an engine, of
  nodes 5, 6 and 7, a frame that arrives flagged, command 3, frames of
  three to five bytes and of eight and twelve, a ring reset at each byte
  and a frame in the first ring cycle after it. The flag is decided in the
  ring cycle in which byte 1 passes the node. Another node on the block's
  ring was also worked (DR-17).
* The output ``ro_incomplete`` and the counter ``READOUTS_INCOMPLETE``
  (Waal-FEX interface, Latency buffer and readout). A slot half written
  across a core reset is marked incomplete by the reset, and an accept can
  reach it only L advances after the first locked column 0. Slots advanced
  by time while the links are lost, a slot entered by a relock during its
  own readout and back-to-back readouts each carry the flag that the
  interface gives. The counter counts at the take and is cleared by a core
  reset together with the readout it counted. The new pin falls under the
  ``ro_*`` budgets and pin rules.

Every run of the top-level testbench passes at commit ``c509be3`` in both
simulators, among them ``+test=readout``, ``+test=ring`` and
``+test=reset``. The hold-back and ``ro_incomplete`` were also run in a
random test of the write slot, readout controller and readout path, which
is not kept in the repository. It compared the slot counter, the held
columns, every readout word and ``ro_incomplete`` with the interface's
rules over 40 seeds of 400,000 cycles with relocks, latency changes and
core resets. A guard that starts one edge early or late made it fail. The
retiming flops and the sharing of the ring were checked by reading only.
The hold-back, the ring node's error flag and ``ro_incomplete`` were found
sound, and the reading added DR-16 and DR-17. The fix of DR-16 stands in
the top's sign-off configuration, whose equivalence and RTL checks pass with
it in run 05, and that of DR-17 in the integration notes (Register ring).

Presampler ECO
--------------

The change of the front fraction's numerator to S_1 + S_0 / 2 (Waal-FEX
specification, ECO: presampler in the front fraction) was read in the same
way before its sign-off, by readers who had no part in it. They read the
requirements, the specification's ECO section with its ECO plan, and the
parts of the specification and the Waal-FEX interface that give the layer
sums, the cluster energy, the cuts, the divider and the candidate and
object formats. They then checked the plan against the patch, the ECO
scripts and constraints, and the ECO'd engine that ``make engine-eco``
builds at commit ``1573632`` (DEF sha256 ``b0928908``). DR-18 to DR-23 come
from that reading. Each row names the fix that the ECO needed; all six were
applied before the ECO's sign-off runs of run 07.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 28 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-18
     - The engine's ECO configuration bounds the 2% count with
       ``figure = "cells_added + cells_removed + cells_resized +
       cells_moved"``. Sign-off reads ``figure`` as the name of one
       measured figure, so on the ECO'd DEF the goal ends in an error
       ("this run measured no figure cells_added + cells_removed + ...")
       although the same run measured all four (128, 0, 0 and 0). The
       engine's ECO sign-off can therefore never pass. ``signoff
       validate`` accepts the file, so only a run with the goals check
       shows the fault.
     - blocks sign-off (ECO engine)
     - The goal names a figure of its own and gives the sum as its value
       (``figure = "cells_touched"``, ``value = "cells_added +
       cells_removed + cells_resized + cells_moved"``, ``max = 367``). In
       a scratch copy of the configuration the goal then reads 128 of at
       most 367, and a bound of 100 fails it.
     - ``signoff run signoff/cluster_engine-eco.toml --only
       frozen,goals``, whose goal item must read 128 (at most 367), and
       the ECO engine's sign-off of run 07 (SIGNOFF PASS, 128 of 367)
   * - DR-19
     - From a clean checkout ``make signoff`` builds and signs off the
       frozen levels only. Its script builds neither the ECO'd engine nor
       the reassembled top and runs neither ECO configuration. It also
       leaves out ``make engine-eco-touched``, the only count of the 2%
       that includes the 28 reconnected registers (sign-off's goal leaves
       them out), and its flat timing, scan shift and reset checks read the
       frozen engine's netlist and parasitics. No run therefore shows that
       the ECO'd chip passes flat sign-off, which the requirements set as
       the end of the work.
     - blocks sign-off (ECO chip)
     - After the frozen levels, ``make signoff`` runs ``make eco-chip``
       and ``make eco-bench``, ``make engine-eco-touched``, sign-off of
       ``cluster_engine-eco`` and then of ``waal_fex-eco``, flat timing
       with the ECO'd engine's netlist and the ECO runs' parasitics
       (``ENGINE_NETLIST``, ``ENGINE_SPEF`` and ``TOP_SPEF``, into an
       output folder of its own), and the scan shift and reset checks on
       the ECO'd engine's netlist.
     - ``make signoff`` with these steps (run 07, from a fresh clone)
   * - DR-20
     - The ECO plan says that only the nets whose pins changed are routed
       again and that the clock tree is untouched. Against the signed-off
       DEF, the ECO'd DEF has 144 new nets, 57 nets with changed pins and
       66 more whose wires alone changed, six of them leaf nets of the
       clock tree (``clknet_leaf_1__00014_`` and ``clknet_leaf_15__00015_``
       among them). The new wires also add up to 5.2 fF to 71 clock nets
       (0.65 fF on ``clknet_0_clk``, 1.7 fF on ``clknet_1_0__f_clk``). At
       ss_100C_1v60 the clock reaches ``u_output.cand_valid[0]`` 7.8 ps
       later, and the ECO'd engine's timing views move at every ``clk``
       port. Outputs come 6.0 to 7.5 ps later, hold constraints rise by
       4.3 to 9.5 ps and setup constraints change by −9.9 to +15.9 ps
       (for ``scan_en`` against ``ring_clk`` by +26.6 ps). At
       ff_n40C_1v95 the outputs move by at most 1.8 ps and the hold
       constraints by at most 2.4 ps. The change thus reaches the
       top through the engine's clock latency, while the top keeps its
       signed-off tree and database. The ECO's own summary counts 201
       rerouted nets where sign-off's frozen check counts 265.
     - minor (no limit missed, since flat timing of run 05 kept +0.112 ns
       of setup and +0.057 ns of hold)
     - No design change. The ECO plan says that the router also rewires
       neighbouring nets, clock leaves included, and gives the shift of
       the views. The top's frozen reason (no timing ECO needed at the
       top) holds only once the top's ECO sign-off and the ECO's flat
       timing pass. The ECO summary's ``nets_rerouted`` (201) counts the
       nets whose wires the stage removed, and sign-off's (265) every net
       whose wires changed; the run record says so.
     - the top's ECO sign-off with the ECO'd engine's views, and flat
       timing with the ECO'd engine (run 07: +0.024 ns setup and +0.002 ns
       hold, as before the ECO)
   * - DR-21
     - The plan and the specification's Later change section say that the
       numerator bus is as wide as the cluster energy, 16 bits.
       ``front_sum`` holds 14 bits a seed in the frozen RTL and in the
       patch, and the ECO section says so, so the specification gives two
       widths for one register. No value is lost, because F ≤ 9,207 +
       4,603 = 13,810 < 16,384.
     - minor (documents)
     - Later change says that the 14 bits of ``front_sum`` hold F up to
       13,810, and the ECO section's note on the plan is dropped.
     - the ``presampler`` case with every layer at 9,207, where F = 13,810
       sets the register's top bit (``make eco-bench``)
   * - DR-22
     - Later change gives one adder of about 70 cells, and the ECO plan
       gives 53 cells a seed, 106 in all, inserted next to their loads.
       The ECO'd database adds 128 cells. 74 are the adders (37 a seed)
       beside ``front_sum``, and 54 are ``buf_4`` buffers placed at the
       layer-sum registers that the adders read (S_0 bits 13 to 1 and S_1
       bits 13 to 0 of both seeds), about 350 um away. The plan mentions
       neither the buffers nor their reason. With the 28 reconnected
       registers the ECO touches 156 instances. The first reading of the
       plan above also took about 70 cells against 340.
     - minor (documents)
     - The ECO plan gives the built counts (74 adder cells, 54 buffers,
       28 reconnected registers, 156 of at most 367) and the reason for
       the buffers. Without them the wire to the adders loaded the
       layer-sum registers and slowed their paths into the weighted sums
       by 0.5 ns.
     - ``make engine-eco-touched`` (156 of at most 367) and sign-off's
       frozen figures (128 added, none removed, resized or moved)
   * - DR-23
     - The ECO section prefers truncation partly because an exact half
       would need a 15-bit numerator 2·S_1 + S_0 with new cut products.
       Since 256·(S_1 + S_0 / 2) = 128·(2·S_1 + S_0), the exact cut
       compares ``{1'b0, N, 7'h00}`` against the same ``FRACTION_CUT``·E
       product. The divider takes 2·S_1 + S_0 over 2·E (at most 27,621
       over 73,656, within its 23-bit numerator and 24-bit divisor). The
       exact half costs one flop more a seed and a doubled divisor, but no
       new product.
     - minor (documents)
     - The sentence gives the real cost. A new numerator flop would also
       have to join a scan chain, while truncation changes only the D
       inputs of existing registers, so the choice stands, with its bias
       of half a count for odd S_0 stated as it is now.
     - none needed. The ``presampler`` clusters that miss the cut by less
       than one count of F show the truncation.

The reading found these parts of the ECO sound. At the largest sums every
width holds, with S_l ≤ 9,207, E ≤ 36,828 and F ≤ 13,810 in the 14-bit
register, 256·F ≤ 3,535,360 and ``FRACTION_CUT``·E ≤ 9,391,140 in the
24-bit compare, and F in the low 14 bits of the divider's 23-bit numerator,
and a model of the five restoring steps gave q(F, E) in all of 200,007
cases, the extremes included. The shift S_0 >> 1 is floor(S_0 / 2), so S_0
of 0 and 1 leave F = S_1, S_0 alone gives a fraction of 16 when even and 0,
10 and 15 for S_0 of 1, 3 and 9,207, and the largest sums miss a cut of 96
by exactly 128, as the section says. F never exceeds E, since floor(S_0 /
2) ≤ S_0, and F equals E only for layer 1 alone, so the quotient needs no
saturation. The new path meets timing at ss_100C_1v60 with the 0.375 ns
uncertainty and the 5% derate, by +1.035 ns from ``layer_sum[58]`` to
``front_sum[27]``, and holds by +0.342 ns at ff_n40C_1v95, while the
cluster energy's adder from the same registers keeps +0.493 ns and the
engine +0.191 ns of setup and +0.068 ns of hold (signed off +0.194 ns and
+0.068 ns). That margin rests on the ECO synthesis constraint that gives
the layer sums 4.0 ns of input delay, which buys a carry chain shorter than
a ripple of 14 full adders at about 1 ns each. The ECO touches 156 of the
367 instances that 2% of 18,369 allows (128 added, 28 reconnected, none
removed, resized or moved), and sign-off's frozen check finds the ports,
pins, pin order, outline, placement and clock tree cells unchanged. The
ECO'd LEF keeps the outline of 577.505 um and all 357 pins. No engine port
path passes the new adder, which lies between two register stages inside
the engine, and the engine's port budgets hold in the ECO's sign-off
timing. The directed cases exist as listed, their generator checks each
cluster against the frozen, truncated and rounded-up numerators, and the
``presampler`` run and every run of the engine's own testbench fail on the
frozen RTL and on two changed adders (S_0 / 2 rounded up, and S_0 bit 0
wrapped into bit 13). The copy's interface defines F with 14 bits and uses
it in the cut and the fraction, as the section does.

These were run at commit ``1573632``: ``make eco-bench`` (all 56 runs
pass), ``make eco-bench-frozen`` and the same check on the two changed
adders, ``signoff run signoff/cluster_engine-eco.toml`` with ``--only
timing`` and with ``--only frozen,goals`` on the ECO'd DEF, the latter also
with the goal of DR-18 corrected in a scratch copy, and
``scripts/eco_touched.py`` and ``scripts/lef_compare.py`` on the ECO'd DEF
and LEF. The nets of both DEFs, the clock nets' capacitance in both SPEF
files, the clock arrivals in both databases and the timing views of both
engines were compared once with scripts that are not kept, and the widths
and the divider were checked in a short Python model, also not kept. The
whole ECO sign-off of either level, the top's timing with the ECO'd views
and flat timing with the ECO'd engine were not run.

Clock distribution of release 1.1
---------------------------------

DR-24 to DR-27 come from a review of the release 1.1 clock distribution
(Waal-FEX specification, Clocking), read against the requirements, the
sections on clock gating, scan and resets, the engine port budgets of the
integration notes and the scripts that build the top's tree and time its
side of the engine ports. The cases were worked on the top's clock stage
built at commit ``77d3fb1`` with release 1.0's engine views, timed at
ss_100C_1v60 and ff_n40C_1v95 on placement estimates with the 5% derate.
Arrivals are late arrivals from the ``clk`` port unless a row says early.
The engine's own figures are the Engine plan's (2.2 ns at ss, 0.8 ns at
ff), since its designed tree is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 28 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-24
     - The plan says that the column bus launch, the sorter's candidate
       capture, the apply control, the reset synchronizers and the scan
       retiming flops must see the edge with the engines' registers. The
       top's clock script does not build that. These registers hang under
       the spine taps like every other sink, and each tap's tree pads its
       ungated registers up to its deepest gate. In the trial stage
       ``u_column_bus_launch`` sees the edge at 4.25 to 4.30 ns at ss,
       ``u_reset_sync_core`` at 4.68 ns, the ``scan_in`` retiming flops at
       4.65 to 4.73 ns, ``u_config_apply`` at 3.32 ns and the sorter at
       3.69 to 3.89 ns, while the engines' pins see it at 1.53 to 1.60 ns.
       With the engine's 2.2 ns the engines' registers see it at 3.73 to
       3.80 ns, so the column bus is launched 0.45 to 0.57 ns after them.
       Only 0.85 ns (root and trunk to the hub) is common to both clock
       paths, and the derate of the 3.4 ns from the hub to the launch
       registers is in those figures. The layout steps time the top's side
       of the column bus without clock latency and against 5.7 ns (the
       budget less the 0.3 ns kept for skew), and the stage is built
       against release 1.0's views, in which the engines' registers stand
       at 4.4 to 4.7 ns and look balanced. A layout that meets every step
       can thus give 5.7 + 0.57 = 6.27 ns against the 6.0 ns budget in
       flat timing. With run 06's data path (about 5.3 ns, its 5.61 ns
       less 0.2 to 0.4 ns of skew) the 0.39 ns margin shrinks to about
       0.13 to 0.25 ns and then moves one for one with the engine's
       final insertion, which its targets bound only from above.
     - blocks sign-off (flat timing)
     - Give the boundary registers a branch of their own. The script
       collects the fan-in registers of the engines' ``col_*`` and
       ``cfg_apply`` pins, the fan-out registers of ``cand_*`` and
       ``cfg_staged``, both reset synchronizers and the 40 retiming
       flops, takes them off the taps, and drives them from a
       ``clkbuf_16`` on the hub beside ``clock_engines``. After their
       leaves are built, clkbuf stages are added on that branch until
       each group's mean arrival lies within 0.1 ns of the engines' pin
       arrival plus the views' clock tree path at the pin's slew, at ss
       and at ff, and the stage fails if it cannot get there. The top's
       clock stage reads the engine views of release 1.1, not release
       1.0's, and ``budget_skew`` is set from the measured difference
       plus the derate of the unshared parts, not a fixed 0.3 ns.
     - Run 09, applied differently: the boundary registers stay on their
       taps, and the clock stage, on a global route, holds the column bus
       and candidate registers 0.15 to 0.5 ns after the engines'
       registers with a stage at the foot of the trunk; the group and tap
       balance keeps the others with them. ``make clock-report-top``: the
       top's registers at 4.24 ns, the engines' at 4.25 to 4.27 ns at ss.
       ``make flat-timing``: column bus 5.47 of 6.0 ns, candidates 7.18 of
       8.0 ns. ``budget_skew`` stays 0.3 ns.
   * - DR-25
     - The top reads each engine's insertion from its timing view, which
       indexes it by the slew at the ``clk`` pin. The engine is closed
       alone with ``clk`` driven by a ``buf_2``, about 0.1 to 0.2 ns of
       slew. At the top one ``clkbuf_16`` drives about 2.4 mm of wire to
       all four pins, and the trial stage shows 0.67 ns of slew at
       ``u_engine0/clk`` and 0.70 ns at ``u_engine3/clk``. Release 1.0's
       view then gives 3.11 ns at ss instead of 2.93 ns at 0.22 ns
       (+0.19 ns), but 1.07 ns instead of 1.04 ns at ff (+0.02 ns). The
       engines' registers therefore move 0.17 ns against the top's
       registers between the corners, from the pin slew alone. At ss the
       sorter (3.69 to 3.89 ns) then captures up to 0.30 ns before the
       engines' registers (3.92 to 3.99 ns with the Engine plan's tree),
       which takes the candidates' whole 0.3 ns skew reserve. The plan's
       table adds 2.2 ns to the pin and assumes one ratio of fast to slow
       delay for both.
     - costs a redesign later (top tree)
     - Split the engines' branch: ``clock_engines`` drives four
       ``clkbuf_16``, one on the spine above each engine's ``clk`` pin,
       so that every pin sees under 0.2 ns of slew as it did alone. The
       engine is closed with that slew on its ``clk`` port
       (``set_input_transition``), and the top's clock report prints the
       slew at each engine pin with the views' insertion at it.
     - Run 09, applied differently: a ``clkbuf_16`` above each pair of
       engines drives its two pins, no branch wire is longer than about
       600 um, and the engine is still closed with its own driver. The
       top's worst clock slew is 0.58 ns at ss, at a pair buffer's input.
       The engines' registers see the edge with the top's within 0.03 ns
       at ss, tt and ff (``make clock-report-top``), and flat timing holds
       at both corners (+0.107 ns setup, +0.099 ns hold).
   * - DR-26
     - The plan says that the far tap sees its edge less than 0.05 ns
       after the near one and that the other groups are balanced tap by
       tap. In the trial stage the taps' inputs see the edge at 1.35 to
       1.66 ns at ss and 0.57 to 0.85 ns at ff. On the east wire the far
       tap is 0.26 ns behind the near one at ss and 0.25 ns at ff, so
       that share is wire delay and does not shrink at ff. The slew at
       ``clock_tap7`` is 0.84 ns against the 1.0 ns limit. The taps'
       outputs spread from 1.90 to 2.29 ns, and their trees differ in depth
       (four cells from ``clock_tap4`` to ``address3[0]`` below, seven
       from ``clock_tap7`` to ``u_sram7``'s ``clk1``), so the top's registers see the edge from 3.26 to
       4.82 ns at ss (1.56 ns, against 0.34 ns in run 06) and from 1.13 ns
       (early) to 1.89 ns at ff. The top has no skew target. The SRAM clock pins
       and the registers that drive them fall on different taps: the read
       address register ``u_readout_path.address3[0]`` hangs under
       ``clock_tap4`` at 1.19 ns (ff) and ``u_sram7``'s ``clk1`` under
       ``clock_tap7`` at 1.75 ns, and its path into ``addr1[0]`` misses
       hold by 0.024 ns at ff after the stage's hold repair (an estimate,
       on the macro's typical view). At ss the same pair is 0.78 ns apart,
       and every path between taps pays the difference in hold buffers at
       both corners.
     - blocks sign-off (hold at ff, SRAM paths as estimates)
     - Balance the taps to one another: the leaves below all eight taps
       are built to one insertion, the largest of the eight, with clkbuf
       stages added at the lighter taps. The slices follow the SRAM row
       instead of equal steps in x, with their edges on the gaps' centre
       lines, so that each macro's two clock pins and the registers that
       drive their address, data and capture pins share one tap. The top
       gets a skew target (0.4 ns at ss over its own registers in
       ``mk/targets.mk``), and the specification gives the measured spine
       delay.
     - Run 09: the slices follow the SRAM row, slices with under 100
       registers join a neighbour, and the taps and the groups inside them
       are balanced on a global route in whole stages. No skew target was
       added; the top's registers spread over 0.36 ns at ss and 0.16 ns at
       ff. Sign-off hold +0.099 ns at ff in both modes, 625 hold buffers
       (``make cells-top``).
   * - DR-27
     - The plan holds hold across the engine boundary by the 0.3 ns
       minimum delay of the budgets. The engine takes a minimum delay of
       0 ns at its pins, so the 0.3 ns of the top's side is the whole
       guard. ``u_config_apply`` sees the edge at 1.18 ns (early) at ff,
       and the engines' registers see it at 1.47 to 1.54 ns (the pins'
       0.67 to 0.74 ns late and the engine's 0.8 ns). The capture follows
       the launch by up to 0.36 ns, and with the 0.05 ns of hold
       uncertainty the budgets leave ``cfg_apply`` 0.11 ns short. It
       holds today only because its wire of about 3 mm takes far longer
       (+0.49 ns of hold in the trial stage).
     - minor (no path fails)
     - With DR-24 the apply control is on the boundary branch and within
       0.1 ns of the engines' registers. The integration notes then give
       the skew that the 0.3 ns covers, and the budgets' minimum rises to
       that skew plus 0.1 ns wherever a group stays off the branch.
     - Run 09, ``make flat-timing``: minimum delays at ff of 0.59 ns on
       ``cfg_apply``, 0.43 ns on ``col_*`` and 0.50 ns on ``cand_*``;
       the budgets' 0.3 ns minimum is unchanged.

Some cases were found sound. Scan shift keeps its own margins: the
``scan_in`` retiming flops launch 0.9 ns after the engines' registers at
ss, which their 10.5 ns budget carries with about 6 ns to spare, and at ff
they launch after the engines' registers, while the ``scan_out`` flops
capture before them (1.32 ns late against the engines' 1.36 ns early), so
shift hold holds at the boundary. The clock gates open in shift through
``scan_en``, the chains never mix clocks, and hold between chain flops on
different taps was repaired in the trial stage (+0.048 ns at ff with scan
free). The column bus and the candidates keep their hold at ff (+0.378 ns
and +0.687 ns in the trial stage with release 1.0's views), and the Engine
plan's shorter tree moves the candidates' figure by about 0.2 ns toward
zero. The ECO adds no register and moves
none, so the engine's designed tree gains no sink from it. The ECO's path
keeps +1.035 ns of setup and +0.342 ns of hold inside the engine, more
than any skew the Engine plan allows, and the 54 buffers and 74 adder
cells need only free sites beside the layer-sum and numerator registers.
``ring_clk`` reaches the engines' pins at about 1.57 ns at ss, and its
100 ns period needs no closer match. The SRAM writes from the column bus
hold by +0.346 ns at ff. What was not run: the engine's designed tree,
the top with release 1.1's engine views, any routed layout and flat
timing. The figures of the trial stage are placement estimates and will
be replaced by those runs.

DR-28 to DR-35 come from a review of the spare-cell plan against the
requirements. The reading covered the Spare cells section under Floorplan, Floorplan,
Clocking, Cell counts, the presampler ECO and the ECO plan of the
specification at commit ``70c0e2f`` and the flow scripts
(``flow/lib/spares.tcl``, the global placement, place, clock, route and
final stages, both levels' settings, the ECO procedures and stage,
``mk/eco.mk``, the ECO's sign-off configuration and the floorplan,
constraint and cell-kind checks), checked again at ``872ffca``, which
added the spare check and its limits. The ECO procedures behave the same at both
commits. The cases were worked on the release 1.2 candidate engine
(``build/cluster_engine/final``, DEF sha256 ``64a04a78``), the metal-only
ECO's result (``build/eco/cluster_engine/final``, DEF sha256 ``efc7cfbd``)
and the top rebuilt with spares (``build/waal_fex/final``, DEF sha256
``94da6be8``), all read-only. On copies of these the cases ran
``signoff run`` with ``--only`` on the engine (structure, equiv, clocks,
constrained, electrical, slack) and on the ECO'd engine (the same with
frozen and goals), synthesized the changed ``depth_weighting`` and the
top's ``peak_check`` with the spares' masters as ``make engine-eco`` does,
ran ``flow/cluster_engine/eco.tcl`` on the release 1.2 engine with those
netlists, and ran the top's global placement again from its floorplan
database up to the legalized clusters. The whole sign-off of either level,
flat timing and the spare-diode repair (no antenna fault arose) were not
run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 28 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-28
     - Each cluster holds the larger part of one synthesized netlist type
       for type: 10 of its 10 full adders, 4 of 4 NAND and OAI, 3 of 3
       multiplexers and XNOR, 1 of 1 AOI, AND, OR and XOR. Only that netlist
       fits. The same change synthesized with the layer sums' input delay at
       3.5 ns instead of 4.0 ns gives parts of 23 and 22 cells with 11 full
       adders each. At 4.5 ns the parts have 33 and 32 cells with 8 and 5
       NAND and 5 OAI. Rounded half up, S_1 + ((S_0 + 1) >> 1), which the
       ECO section names as the alternative, they have 32 and 30 cells with
       11 full adders and 8 and 6 inverters. No cluster holds any of these
       parts, so the assignment takes the nearest spare of each master
       across clusters (28, 15 and 2 spares from clusters 2, 5 and 1 at
       3.5 ns), and the ECO stage on the release 1.2 engine stops on setup
       at ss: −3.180, −1.154 and −1.989 ns. The section's "No cluster is
       aimed at the cells of a known change" holds for the places only. The
       mix is the known change.
     - blocks a later metal-only change
     - Size the mix from a set of cases for each level, not from one
       netlist: the presampler at 3.5 to 4.5 ns, rounded half up, a
       comparator rule, a tie-off (DR-30) and an added register (DR-31).
       Every part of every case must fit one cluster, type by type, and the
       section states the cases and the margin they leave. A dry run maps
       each case's netlist onto the placed pool with the ECO's assignment,
       without routing, and fails when a part finds no cluster.
     - Applied: the engine's cluster is sized from four forms of the change
       (4.0 and 3.5 ns whole, 4.5 ns and rounded up with up to four cells
       from the next cluster), 59 spares, and a part that no cluster holds
       takes most of its cells from one cluster and the rest from the
       nearest. Run by hand through the ECO stage on a trial engine with
       the spares placed after global placement: the 4.0 and 4.5 ns forms
       met setup (+0.576 and +0.908 ns on the changed registers); the
       3.5 ns form, whose adders synthesis built as longer ripple chains,
       missed by 0.476 ns after three rounds of spare buffers, and the
       rounded form holds a register and stops (DR-31). Not run on run 10's
       engine, and no dry run in CI.
   * - DR-29
     - The ECO'd engine fails sign-off's electrical check. ``signoff run
       signoff/cluster_engine-eco.toml --only electrical`` finds 10 pins
       over their slew limit and 2 over their capacitance limit at ss, in
       both modes. ``spare_2_a21oi_2_1/Y`` drives ``front_sum[0]/D`` about
       300 um east with 1.542 ns of slew (limit 1.488 ns) and 80.6 fF
       (limit 77.83 fF). ``layer_sum[23]/Q`` now also drives three spare
       inputs in cluster 2, about 150 um west, and reaches 104.7 fF (limit
       102.5 fF) and 1.528 ns at its old loads ``_23768_``, ``_18370_``,
       ``_18255_`` and the next flop's scan input. Seed 0's part lies in
       cluster 2 at (127, 227) um, near its S_0 registers (centre (92, 230)),
       about 180 um from its S_1 registers (294, 243) and 325 um from its
       ``front_sum`` registers (447, 221), so its outputs run about 300 um.
       The all-layer ECO put a ``buf_4`` beside each layer-sum register for
       these wires. The metal-only stage checks setup, hold and the routes
       only, and its summary (WNS +0.120 ns) shows none of this.
     - blocks sign-off (the ECO's electrical check)
     - After each routing round the stage reports slew, capacitance and
       fanout of the touched nets at ss on the maximum wire rules and treats
       a violation like a late register: a free spare ``buf_4`` of the
       cluster nearest the driver takes the long run (two are free in
       cluster 2). It fails on any violation left and writes the count into
       ``summary.txt``.
     - Applied: each repair round reads the touched nets' slew and
       capacitance at ss, buffers the new loads of an overloaded net with
       the free ``buf_4`` nearest to its driver, and does the same for a
       layer-sum register whose own paths fell below 0.1 ns and below their
       slack before the change. An 8 x 8 grid of single spare buffers puts
       one within about 35 um of every register. The stage fails on any
       violation left. Run 11: two late registers, 12 nets over their
       limits and 14 slowed registers, mended in one round with 19 spare
       buffers, and sign-off's electrical check of the ECO'd engine
       passes.
   * - DR-30
     - A change that ties register bits off, a usual kind of change in the
       metal layers, can't be made. ``front_sum <= {front_next[27:14],
       14'd0}``, synthesized with the spares' masters, gives one
       ``conb_1`` on the 14 data pins of seed 0, and the stage stops with
       "no free spare of sky130_fd_sc_hd__conb_1 for _09548_", since
       ``eco_free_spares`` leaves tie cells out. A literal constant in the
       netlist stops ``eco_cone`` instead ("constant ... in the new logic").
       Yet every cluster's tie cell has an unused HI output, and its low net
       is already the 0 that the change needs.
     - blocks a later metal-only change
     - A tie cell or a constant in the cone is mapped onto the nearest
       cluster's tie cell: loads of a 0 join its low net and loads of a 1 its
       HI pin, and no spare is counted for it.
     - Applied: a literal bit or a tie cell's output in the cone is taken
       from the tie net of the cluster that reads it, or of the nearest
       cluster for a register, and the spare check lists such a use. The
       tie-off case ran by hand through the ECO stage on the same trial
       engine: 27 spares used, setup +0.693 ns on the changed registers.
       The ECO's equivalence check was not run on it.
   * - DR-31
     - The pool's register can't be used. ``eco_cone`` stops at any flop in
       the cone: a change that holds S_0 / 2 in a register for a cycle
       before the adder stops with "the cone of the changed registers
       reaches register seed_weighting[0].half_presampler[0]$_DFF_P_". No
       step maps a new register onto ``spare_N_sdfxtp_1_1``, connects its
       clock or puts it on a chain, although the section says that a change
       does so. The spare is an ``sdfxtp_1`` without reset, while 363 of the
       engine's 2,938 registers and 622 of the top's 3,674 are reset or set
       flops (``sdfrtp``, ``sdfstp``), and sign-off's equivalence compares
       each register's reset. A new control register that clears on
       ``rst_n`` has no spare.
     - blocks a later metal-only change
     - Make the spare register a reset flop (``sdfrtp_1``, its
       ``RESET_B`` on the tie cell's HI output, so that it also serves as a
       plain register), two in each cluster. The ECO maps each new register
       of the cone onto a free spare flop. Its clock pin joins a leaf net of
       the clock gate that clocks the changed registers, its reset the
       level's reset net, its scan enable ``scan_en``, and its scan input is
       spliced between two neighbours on one chain.
     - Applied in part: each cluster holds two ``sdfrtp_1`` with the reset
       on the tie cell's high output. A trial stage (``make eco-register``,
       ``flow/cluster_engine/eco_register.tcl``) maps each new register of
       a cone onto a free spare flop. Its clock joins the leaf net of the
       registers it feeds that has the fewest new sinks, its reset stays on
       the high net unless it resets (then it takes the module's reset
       net), its scan enable takes its neighbours' net, and its scan input
       is spliced between the nearest pair of a chain of its clock. The
       stage writes the chains before and after beside the database. On a
       copy of the signed-off engine, a registered form that holds the
       upper two bits of S_0 / 2 a seed for a crossing took four flops in
       clusters 4 and 5, 46 gates and 17 spare buffers (98 instances
       touched). Chains 2 and 3 grew from 643 and 644 to 644 and 647 flops,
       and ``make eco-register-scan-shift`` passes on all five chains.
       ``signoff run signoff/cluster_engine-eco-register.toml --only
       equiv,clocks,slack`` passes: 2,942 registers equal, functional
       setup +0.241 ns at ss, hold +0.072 ns at ff in both modes. The new
       flops have
       over 10 ns of setup and 0.35 ns of hold, and one of them has the
       engine's worst clock slew, 148 of 150 ps at tt. Since the held bits
       come from the crossing before, the trial tests the stage and is not
       the ECO of record. Still open: S_0 / 2 held whole needs 26 flops
       against the pool's 12 (``make eco-register-whole-case``), and the
       other eight flops lie 250 to 450 um from the stage's four clock
       leaves. With six bits a seed they slowed those leaves by up to about
       0.3 ns, and the engine missed setup by 0.019 ns. The ECO stage of
       record does not call the trial's procedures yet.
   * - DR-32
     - The top gets the engine's adder mix, a quarter of it full adders,
       while the top's own logic holds 102 full adders among 4,604 gates
       and is built from AOI, NAND and inverters (640 ``a22oi``, 566
       ``a221oi``, 555 ``nand2``, 467 ``inv``, 338 ``nand3`` in synthesis).
       Take a change of the peak rule to "not less than the previous
       crossing" (``above_previous <= ~(current > newest)`` in
       ``peak_check.v``). Synthesized with the spares' masters, its cones
       are 8 parts of 48 or 49 cells, one for each seed, 388 cells in all.
       They need 52 AOI, 53 OR, 33 AND, 96 inverters, 80 OAI, 43 NAND and
       31 NOR against the top pool's 8, 8, 8, 32, 32, 32 and 16. No part
       fits a cluster of 40, and the whole pool holds 320 spares. The
       section's "room for four such changes" counts only changes shaped
       like the engine's adder.
     - blocks a later metal-only change (top)
     - Give the top a mix of its own, from the types of its logic and from
       top change cases (the peak rule, the sorter's tie order, a status
       counter, a readout field), with the AOI and three-input NAND types
       that it uses (with the full library the same parts take 34 cells).
       Every part of a case must fit one cluster.
     - Applied: the top has a mix of its own, 8 clusters of 70, each of
       which holds one seed's part of the peak rule case whole (12
       inverters, 10 OAI, 7 OR, 6 AOI, 6 NAND, 4 AND, 4 NOR), with
       ``a22oi`` and ``nand3`` added. The top has no ECO stage, so the case
       was mapped on paper only, not through a layout.
   * - DR-33
     - At the top the median cuts run across the SRAM row, and a part's
       centre of gravity is taken whatever lies there. The top's global
       placement, run again from its floorplan database, gives region 6 its
       centre at (1,693.7, 1,137.9) um, 40.7 um inside ``u_sram3``.
       Legalization packs its 41 cells into three rows along the macro's
       south edge (x 1,661.5 to 1,721.8 um, y 1,082.6 to 1,090.7 um), where
       the final layout keeps them. No cluster stands in an SRAM gap or in
       the north margin, although the section places them "along the spine
       and the SRAM gaps". On the final top the readout path's 567 cells,
       most of them in the gaps, are 454 um on average and up to 1,184 um
       from a spare, the reset synchronizers 640 um, the link input
       registers up to 537 um, and 2,690 of the 17,327 placed cells lie
       more than 500 um away (1,365 um at most, at the east edge).
       ``TOP_SPARE_DISTANCE_MAX`` went from 400 um to 1,400 um when the
       plan's limits were set, just above the measured 1,365 um, and the
       section derives neither figure. In the engine the clusters stand four
       in a column at x of about 127 um and five east of x = 330 um, not in
       a 3 x 3 grid, though every cell there lies within 202 um of a spare.
     - blocks a later metal-only change (top)
     - Cut the top into its own regions first (the two ends of the south
       band, the spine under each SRAM slice, each gap with its capture
       registers and buffers) and give each region clusters in proportion to
       its logic area. A centre that falls on a macro or a blockage moves to
       the region's cell nearest to it. Derive the distance limit from the
       delay of a run to a spare and back at ss (the section's 0.2 to 0.4 ns
       for one hop between engine clusters) and keep 400 um at the top.
     - Applied in part: each cluster stands on the logic cell of its region
       nearest to the region's centre, so none lands on a macro, its spares
       take the free sites nearest to it on the routed layout, and the
       spare check lists each cluster's tie cell. The regions are still cut
       by logic area alone, and the top's limit is the 1,400 um that run 10
       meets (1,396 um at most, at the east edge's output buffers); the
       400 um limit and the floorplan's own regions are not done, since
       the top's sparse corners would need about twice the clusters.
   * - DR-34
     - The floorplan check exempts every scan flop whose name starts with
       ``spare_`` from "on no chain", whatever its clock. A spare flop that
       a change has clocked from a leaf net and left off every chain
       passes, although the design must be full scan. The constraint check
       does it right and exempts only a clock pin on a tie cell.
     - minor
     - Exempt a spare flop only while its clock pin is on its cluster's low
       net.
     - Applied: the floorplan check counts a spare flop apart only while
       its clock is on its cluster's low net. ``make
       floorplan-check-case`` clocks ``spare_1_sdfrtp_1_1`` from a leaf net
       and expects "scan flop spare_1_sdfrtp_1_1 is on no chain".
   * - DR-35
     - The rewritten ECO plan says hold "is repaired, if ever needed, with
       the clusters' delay cells", but ``flow/cluster_engine/eco.tcl`` has
       no hold step and only stops when hold is negative. The Spare cells
       section and the ECO plan cite the run records Spare cells and
       Metal-only presampler ECO, which ``runs/`` does not hold at
       ``872ffca``.
     - minor (documents)
     - Say that the stage stops on negative hold, or add the step with the
       delay cells. Add the two run records.
     - Applied: the ECO plan says that the stage stops on negative hold and
       has no hold step, and the run records Spare cells and Metal-only
       presampler ECO are in ``runs/``.

Found sound: after creation no step moves a spare out of its cluster, or
resizes, removes, buffers or rewires one. In both final layouts every
cluster keeps its 41 cells with the planned masters, every input is on its
own low net (91 loads, one driver, dont_touch), no output is connected, and
no repair or antenna cell sits on a low net. The spare flop with its clock
tied is no tree sink, is on no chain and upsets no check: the engine with
spares passes sign-off's structure, equiv, clocks, constrained, electrical
and slack (+0.286 ns setup at ss, +0.076 ns hold at ff). The tie nets break
no slew or capacitance limit (the tie's low output may drive 1.92 pF, and
no fanout limit is set). The claim about the clock power and hold of unused
spares is right. The ECO keeps the base layers (sign-off's frozen check
passes with ``base_layers``, the touched-cell goal is 0, and 85 cells are
reconnected against 358). The engine's pool lies within 202 um of every
cell, and the area and utilization figures (4,493 um², 55.7%) are right.
These figures are of the layouts that the review read, with clusters of 40
spares. Run record Spare cells gives those of run 10.

DR-36 to DR-43 come from a review of the top's spare pool plan, the
scripts that place and check the pool, and the top's metal-only ECO that
the pool must serve. The reading covered the Spare cells section of the
specification at commit ``f1fae80`` (Top pool above all), with
``flow/lib/spares.tcl``, ``flow/waal_fex/spares.tcl``,
``flow/lib/final.tcl``, ``flow/waal_fex/setup.tcl``, ``mk/spares.mk``,
``mk/targets.mk`` and ``scripts/spare_check.tcl`` at that commit. The
reach and dry-run scripts (``scripts/spare_reach.tcl``,
``scripts/spare_dry_run.tcl``) and the top's change cases
(``tests/cases/spares_top_*``) were read as they stood before their first
commit. The ECO side was read at ``9eda3fc`` (``flow/lib/eco.tcl``,
``flow/waal_fex/eco.tcl``, ``flow/waal_fex/plateau.tcl``). The cases were
worked on release 1.2's routed top (``build/waal_fex/final``, DEF sha256
``9003b057``), read-only: the plan's own ``spare_centres`` with 24
clusters, the ECO's ``eco_repeater_root`` and ``eco_assign`` on those
centres with the plan's mix, setup slack and slew at ss on the top's own
extraction, and the ss Liberty's tables with the section's RC line. The
spare check of the top rebuilt with the plan's pool (DEF sha256
``d00d4263``) was read. No layout, dry run, reach script, ECO stage or
sign-off was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 28 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-36
     - The reach of 920 um assumes a pool ``buf_4`` beside the placed gate
       and a second one beside the spare. The top has neither. Its pool
       holds four ``buf_4`` in each cluster, 96 in all, and no buffer grid
       like the engine's, and those buffers stand in their clusters. The
       plateau change reads, for each seed, the 24 tower-sum registers and
       the comparator output at the root of the repeater chain. 191 of the
       192 registers are ``sdfxtp_1``, whose Q nets carry 6 to 10 fF today,
       and the comparator is an ``a21oi_1`` or ``a22oi_1`` in seven of the
       eight seeds. At ss, on the section's own wire of 0.1815 fF per um, an
       ``sdfxtp_1`` with an ``xnor2_1`` at the far end reaches the 1.0 ns
       slew limit at about 310 um and its 102.5 fF capacitance limit at
       about 500 um. The ``a21oi_1`` reaches 1.0 ns at about 160 um and the
       ``a22oi_1`` at about 145 um. The register's clock-to-output delay
       rises from 0.78 to 1.39 ns at 300 um, and every existing path of
       that register pays it. The derivation bounds none of this.
     - blocks the top's metal-only ECO
     - Derive the reach from the drivers that the cases read, the weakest
       register and gate output among them, driving the wire and the spare
       inputs at ss, with the part's own levels and the delay that the
       register's existing paths then gain. Where that reach is shorter
       than the way to a cluster, give the top single spare buffers beside
       the register banks that the cases read (the tower sums, the header
       energies), as the engine's grid does, and count them in the pool.
       ``make spares-reach`` prints both figures and takes the smaller.
     - Applied in part. ``make spares-reach`` derives the unbuffered
       reach of every driver that the cases read, with its present load,
       on the routed top's extracted wire, and prints it beside the
       buffered run. On the release's rebuilt top an ``sdfxtp_1`` at its
       worst load reaches 90 um, the comparison repeaters 300 to 820 um,
       and a driver's existing paths gain up to 0.44 ns at its reach. The
       buffered figure stays the pool's coverage limit. No single buffers
       were added beside the register banks, because the layout of record
       keeps its pool, so the dry run lists every top case but the plateau
       rule as a miss of the wire check. Open for the pool's next
       revision.
   * - DR-37
     - Each plateau part needs 12 of a cluster's 16 ``xnor2_1``, so the
       eight seeds need eight clusters. Their tower-sum registers lie at x
       506 to 716 um and y 654 to 777 um, across the border of the west
       band and spine 1. With the plan's 24 centres on release 1.2's top,
       the ECO's own assignment (parts centred on the first repeater, reach
       920 um) puts the eight parts whole into clusters 23, 12, 24, 21, 22,
       13, 3 and 4. Only the first three lie within 310 um of all 24
       registers of their seed. Clusters 3 and 4 stand 180 and 74 um up SRAM
       gaps 1 and 2, so 26 wires of each of those seeds climb a gap. In all,
       120 of the 192 register inputs run more than 310 um and 62 more than
       500 um (Manhattan, register to cluster centre), and the comparator
       outputs run 80 to 651 um. At the east end the tie order's fourth part
       goes to the gap 7 cluster, 364 um from ``wins_pair[27]``, and reads
       ``header_energy`` registers up to 802 um away, 11 of its 32 of them
       ``sdfxtp_1``. The mix holds one part whole, but too few clusters
       stand within a driver's reach of the change's logic. Repair would
       need a spare buffer on about 127 nets, against 24 ``buf_4`` in the
       west band's and spine 1's clusters and 96 in the pool.
     - blocks the top's metal-only ECO
     - Size the pool from where each case's logic stands as well as from
       the logic area. The plateau needs about 96 ``xnor2_1`` within an
       ``sdfxtp_1``'s reach of the tower sums, for example two clusters
       there with 48 each, and the tie order needs the same beside the
       header energies. The dry run of DR-38 shows it.
     - Applied for the plateau rule by the mix of 155, with four plateau
       parts a cluster, and six clusters in the west band. ``make
       spares-dry-run-top`` on release 1.3's top puts all eight parts whole
       into clusters 24 and 12, up to 151 um from their centres, and finds
       5 of their 192 sum inputs 2 to 31 um beyond an ``sdfxtp_1``'s reach
       on the ninth-decile wire, a listed miss. The top's ECO stage on the
       same top needed three spare buffers and left no net over its limits
       (run record Top metal-only ECO). Open for the tie
       order, whose 64 ``header_energy`` and ``selected`` inputs run 146 to
       451 um against 90 to 290 um.
   * - DR-38
     - The dry run's plateau case centres each copy on the seed's
       ``above_previous`` and ``selected`` registers, and the section says
       that the ECO places its parts so. The ECO centres a part on the loads
       that it takes over, the first repeater beside the comparator. On
       release 1.2's top ``above_previous`` stands at x 2,895 to 2,908 um
       and ``selected`` at 3,048 to 3,074 um (spine 6), and the first
       repeaters at x 586 to 756 um, about 2,200 um further west. With the plan's centres
       the dry run's places put the parts into clusters 18, 1, 19, 9, 8 and
       17 and split the last two, 7 cells in cluster 19 or 8 and 10
       elsewhere, and the run still passes, since ``eco_assign`` accepts a
       split part. The peak rule case (DR-32) is also centred on
       ``above_previous``, while it reads the same 24 registers at the west
       end, so no cluster can lie within 920 um of both ends. The dry run
       would pass it, because it measures only from a part's centre to its
       cluster and never the input and output wires that the reach is
       about. ``make spares-top`` likewise measures the nearest spare of
       each master apart, though a part needs all its cells in one cluster.
     - blocks a later metal-only change (the dry run proves another
       change)
     - Take the plateau's parts from ``plateau_copies`` and
       ``eco_insert_parts``, as the ECO stage does, and describe every other
       case by the block nets that it reads and the loads that it takes
       over. Report for each part the farthest input driver and output load
       from its cluster, and fail on a split part and on a wire beyond its
       driver's reach. The peak rule case as written must then fail.
     - Applied for the top. The dry run takes the plateau rule's parts from
       ``plateau_groups`` and ``eco_insert_parts``, describes the other
       cases by the registers that they read and write, prints each part's
       farthest input driver and output load, and fails on a split part
       and on a wire beyond its driver's unbuffered reach. The peak rule as
       written fails (192 inputs 1,824 to 3,096 um away, two parts split)
       and is a listed miss. ``make spares-dry-run-top`` on the release's
       rebuilt top passes with five listed misses. The engine's dry run
       still accepts a split part and has no wire check, and ``make
       spares-top`` still measures each master apart.
   * - DR-39
     - The centres of ``f1fae80`` (one cluster for each region, further ones
       by logic area per cluster) leave cells beyond the stated reach.
       ``spare_centres`` on release 1.2's top puts the east band's one
       cluster at (3,101.6, 776.6) um and leaves the output buffer
       ``output8639`` at (3,677.9, 44.9) um 1,164.7 um from the nearest
       centre. The spare check of the top rebuilt with this pool (17,339
       placed cells) gives 1,136.9 to 1,178.2 um for every master at that
       cell. It passes only because ``mk/targets.mk`` at ``f1fae80`` still
       holds ``TOP_SPARE_DISTANCE_MAX`` at 1,400 um, while the section says
       that it holds 920 um.
     - blocks ``make signoff`` (the spare check at the stated limit)
     - Place further clusters by distance until every cell of the function
       lies within the reach less a cluster's own spread, and only then by
       logic area. Hold ``TOP_SPARE_DISTANCE_MAX``, the flow's reach and
       the derivation to one figure, and state the count that results.
     - Applied. Clusters go to the cells beyond the reach before the rest
       go by logic area, and the count is 29, so that the four coverage
       clusters leave the regions' own as they were. On release 1.3's top
       every cell lies within 579 um of a free spare of each type (``make
       spares-top``), and ``make spares-reach`` holds the flow's reach and
       ``TOP_SPARE_DISTANCE_MAX`` at the 650 um that it derives.
   * - DR-40
     - The run takes the platform's layer RC for met3 and met4 (0.1567 ohm
       and 0.1815 fF per um). The routed top's own extraction gives 0.21 to
       0.24 fF per um of pin distance on the spine's long nets (seed 0's
       repeater chain, 62.2 to 68.6 fF of wire for each 290 um between its
       ``inv_2`` repeaters). At 0.235 fF per um the section's own
       ``buf_4`` run reaches its 1.79 ns budget at 720 um and the 1.0 ns
       slew at 970 um, not at 920 and 1,250 um. The run also takes one
       ``nand2_2`` as the spare, while the plateau part is four levels deep
       (``xnor2_1``, ``nand4_2``, ``nor3_2``, ``or2_2``), and it leaves out
       the delay that the new load adds to the source register's existing
       paths, which DR-29 found in the engine.
     - costs a redesign later (a reach about a fifth too long)
     - Take the wire's capacitance and resistance per um from the routed
       top's extraction of long met3 and met4 nets, and run each case's own
       driver, part depth and load. Take the slowed existing paths of each
       source register off its slack.
     - Applied. ``make spares-reach`` takes the wire from the ninth
       decile of the routed top's long met3 and met4 nets (0.236 fF and
       0.613 ohm per um), the cases' own drivers and loads for the
       unbuffered reach, and prints the delay that their existing paths
       gain. Its buffered run gives 650 um on the extracted wire (880 um on
       the platform's), and the flow, the targets and the pool of release
       1.3 (29 clusters) now hold 650 um. The buffered run still takes one
       ``nand2_2`` as the spare, which stays open.
   * - DR-41
     - ``make spares-top-case`` compares its log with
       ``tests/cases/spares_top_far.expected`` and ``make
       spares-dry-run-case`` with ``tests/cases/spares_dry_small.expected``.
       Neither file exists, so both targets fail on the missing file
       whatever the check prints, and neither case has been seen to fail
       for its own reason. The top's dry run and ``make spares-reach`` have
       no bad case. The top's case moves every ``nand4_2`` spare to the
       south-west corner, about 5,000 um from the far cells, which shows a
       gross fault but not the limit's edge. ``scripts/ci_checks.sh`` runs
       neither the engine's dry run nor its bad case, and
       ``scripts/signoff_all.sh`` runs neither the top's dry run, ``make
       spares-reach`` nor ``make spares-top-case``, although the section
       says that the engine's dry run runs in CI and the top's in ``make
       signoff``.
     - minor (checks)
     - Commit the expected lines from a run that fails for the intended
       reason. Add a bad case for the top's dry run (the pool cut to the
       west band's clusters), one for the reach (a limit that differs from
       the derivation), and one that moves a single cluster just beyond the
       reach. Run the dry runs and their cases in CI and in ``make
       signoff`` as the section says.
     - Applied. Every bad case has expected lines from a run that fails
       for its own reason: the limit with ``nand4_2`` spares moved away and
       with the south-east cluster moved 800 um west (929 to 950 um against
       920 um), the engine's dry run on its first cluster, the top's on the
       clusters west of the engine row, and the reach with a limit of
       5,000 um. CI runs the engine's dry run and its case (55 s in a fresh
       build), and ``make signoff`` runs the top's reach, dry run and spare
       check with their cases.
   * - DR-42
     - The region table puts the peak check in the spine. On release 1.2's
       top its tower sums and comparators stand at the west end (137 of its
       named cells in the west band, 55 in spine 1) and its
       ``above_previous`` registers in spine 6, which is what misled the
       dry run's centres (DR-38). The north margin holds no ring or accept
       logic. ``u_top_ring`` has 292 cells in spine 3, 131 in spine 4 and
       20 in gap 4, and the readout controller, which takes the accepts,
       sits in the east band. Gap 0 holds link input cells and no capture
       registers. The nine gap clusters serve 8.5% of the logic area
       (17,035 um²) and the west band's five serve 37.4% (75,122 um²),
       about 1,900 um² a cluster against 15,000 um², so clusters follow
       the logic for 6 of the 24 only.
     - minor (documents)
     - Give each unit its place from the layout in the region table (the
       peak check's two ends, the ring in spines 3 and 4), and say that one
       cluster for each region puts more than a third of the pool into the
       gaps.
     - Applied. The region table gives each unit its place in the
       release's rebuilt top (the peak check's two ends, the ring in spines
       3 and 4, the north margin's readout chain, link inputs in gap 0),
       and the section says that one cluster for each region puts 9 of the
       24 into the gaps, which hold less than a tenth of the logic area.
   * - DR-43
     - Both new scripts begin by listing the environment variables that
       they read, which the project's style keeps out of a file's first
       lines. Two rows of the change-case table join facts with a colon
       ("greater than the next one's: the frozen comparison OR a 12-bit
       equality"). The section says that with the ``_2`` sizes synthesis
       builds each XOR from an OAI and a NAND, but the 30-cell netlist of
       ``make top-eco-synth`` with release 1.2's mix still holds three
       ``xor2_2``. The 30 and 17 cells a seed and the pool's area and
       utilization name no run or netlist.
     - minor (style)
     - Start the scripts with a short line, rewrite the two table rows as
       plain sentences, say "nine of the twelve", and name the synthesis
       run and the layout that each figure comes from.
     - Applied. Both scripts start with a short line, the two rows are
       plain sentences, the section says that synthesis built nine of the
       twelve XORs from an OAI and a NAND (30 cells with release 1.2's
       masters, three of them ``xor2_2``), and the cell counts, area and
       utilization name their synthesis run or layout.

Found sound in the same reading: the section's run gives 0.539 ns at no
distance, 1.779 ns at 920 um, 1.888 ns at 1,000 um and a 0.994 ns slew at
1,250 um, as stated. The slacks that it quotes (2.612 ns at a seed's
``newest``, 1.890 ns at ``header_energy[16]``, 3.250 ns at counter 4's
``count[0]`` and 5.322 ns at ``chain_valid[2]``) are those of release
1.2's routed top at ss. The clusters by region (5, 1, 1, 2, 1, 1, 2, 1, 1
and 9) and their cell counts and logic areas come out of ``spare_centres``
as the table gives them, the spine's regions 0 and 7 are empty because
the engine row starts east of gap 1's centre and ends west of gap 7's, and
no centre falls on a macro. A cluster of 94 spares and its tie cell covers
822 um², and the utilization of 6.5% without and 7.1% with the spares is
right for 3,105,525 um² of core outside the macros. The ECO's assignment
with parts centred on the first repeater keeps every plateau part whole in
one cluster.

Derivative L64
--------------

The derivative's section of the plan was read against the requirements,
the released specification, interface and RTL, and both SRAM macros' LEF
and Liberty views, looking for faults between the parts in operation, at
limits and mode changes, and against the budgets. Four faults could be
shown, and the plan took their fixes. Later findings of this job follow
them as DR-L5 onwards.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40 40

   * - id
     - failing case
     - severity
     - fix
     - covering test or run, and status
   * - DR-L1
     - The base as shipped carries both ECOs, which live only as patches to
       the frozen RTL. Built from the frozen source, L64 would lose them:
       with S_1 = 100, S_0 = 40 and E = 400 the ECO'd engine gives a front
       fraction of 9 where the frozen function gives 8, and tower sums 50,
       60, 60, 50 peak at crossing N in the frozen function and at N+1 in
       the shipped base.
     - ships the wrong function
     - L64 is built from the copy with the patches in series, its engines
       are the ECO'd engine's views with that engine's sign-off report, and
       its model and testbench come from the same copy.
     - L64's bench runs the presampler and plateau cases at depth 64
       (``make l64-bench``), and ``make l64-bench-frozen`` shows them
       failing on the frozen RTL.
   * - DR-L2
     - Both products would answer the same ``IDENT``, while a ``LATENCY``
       write of 40 gives L = 40 in L64 and L = 8 in the base (bits 4:0
       kept, then clipped), so the base reads crossings 0.8 us old while
       software believes them 4.0 us old.
     - wrong data in the field
     - L64 answers 0x57464001 (bits 15:8 the depth, 0x40), and its
       interface gives the 1 to 59 range and the 6-bit field.
     - L64's ``latency`` run reads ``IDENT`` and writes ``LATENCY`` 0, 1,
       40, 59, 60 and 63 on both products, against the model
       (``make l64-bench``).
   * - DR-L3
     - The 2 KB view draws about 4.44 mW per macro at 80 MHz against
       3.07 mW for the 1 KB, so with the 6 mW added each SRAM counts about
       10.4 mW, and the north supply bands sit 672 um above the south ones
       (469 um in the base). With the general met5 straps ending at the
       row's south edge, a resistor model puts L64's drop at about 1.64 to
       1.74% against the 1.5% limit.
     - blocks sign-off (estimate)
     - The general met5 straps run on over the SRAM row at the spine's
       pitch, clear of the macros' supply bands, and join the met4 straps
       in every gap (``straps_over_srams``).
     - Sign-off's static drop on L64's first placed floorplan, then on its
       final layout.
   * - DR-L4
     - The depth parameter changes the frozen top's source. A netlist that
       is equivalent but differs in names or order places differently, so
       ``make signoff`` would rebuild a base that is not the released one,
       and the top's metal-only ECO would pick other spares.
     - loses the released base
     - The released netlists' hashes are recorded, and CI fails when the
       base synthesized from the new source differs.
     - ``make base-identity`` in CI, seen to fail once on a netlist with
       one cell changed (``make base-identity-case``).
   * - DR-L5
     - The plan makes the depth and its macro parameters of the top. A
       parameter can choose the wrapper only inside a generate block, and
       synthesis gives that block a scope of its own: the base's SRAM
       instances would become ``genblk1.u_sram0.u_macro`` and the like, and
       the released netlist would move (DR-L4).
     - loses the released base
     - The depth stays a parameter, and the wrapper is chosen by the define
       ``LATENCY_SRAM`` (the 1 KB wrapper by default). Each wrapper asserts
       the depth that it serves, so a wrong pairing stops synthesis and
       simulation.
     - ``make base-identity``: the four base netlists are byte-identical.
       Synthesis of ``waal_fex_l64`` without the define stops at the
       wrapper's assertion.
   * - DR-L6
     - L64's first tree put 357 hold buffers into the layout against the
       300 derived for it. The west tap, with the link inputs and the
       aligner, came latest, and with the other taps up to 0.2 ns earlier
       the mean arrival, from which the link ports' minimum delays count,
       lay before the link registers at ff.
     - minor (area, budget)
     - L64 balances its taps to within 0.1 ns (``tap_balance_within``),
       rounding the last stage; the base keeps 0.2 ns.
     - ``make cells-l64``: 209 hold buffers, 526 tree buffers.
   * - DR-L7
     - The 2 KB macro's read address pins stand 593 to 683 um up the gap.
       Sign-off's antenna check found four of their nets over the side-area
       ratio of the pin's own met3 segment (up to 2,449 against 400), where
       the router's check passed them, so the flow could not find them.
     - blocks sign-off
     - A buffer beside every read address pin (``antenna_buffered_pins``),
       which leaves the pin only that buffer's short wire.
     - L64's sign-off, ``antenna``.
   * - DR-L8
     - L64's clock network came out at 6.229 mW against the 6.2 mW derived
       for it, with 16 balancing stages of ``clkbuf_16`` that each drive
       one buffer's input.
     - minor (budget)
     - L64 builds its balancing stages from ``clkbuf_8``
       (``balance_buffer``).
     - ``make clock-power-l64``: 6.104 mW.
   * - DR-L9
     - The status handshake stops while the core reset is held, so the
       ring side's copy of the counters kept its old values. Reads 2.75 us
       into a core reset held alone returned the old ``ACCEPTS_EARLY`` and
       ``STATE``, older than the interface's 2 us, in both products, since
       the RTL is shared.
     - major (stale status during a long reset)
     - Mended in release 1.5: the ring side clears its copy while it sees
       the core side's running flag low through a two-stage synchronizer
       on ``ring_clk``, so the copy reads zero, as the core's counters and
       state are, from three ring cycles into a core reset.
     - The ``reset`` run holds core resets of over 3 us with status reads
       during them and after their release, in both products' testbenches.
   * - DR-L10
     - L64's spare reach follows the layout closely: with the taps balanced
       to 0.1 ns the tie order's least slack fell from 1.659 to 1.545 ns and
       the reach from 590 to 470 um, so a pool sized on one layout can fail
       its own check on the next.
     - minor (pool)
     - The reach, the cluster count (34 to 46) and the check were derived
       again on the closed layout. ``make signoff`` runs the reach, the
       check and the dry run on every L64 layout. On run 18 the derived
       reach fell to 420 um against the pool's 470 um, listed in
       ``signoff/pending``; every spare type stands within 390 um.
     - ``make spares-reach-l64``, ``make spares-l64``, ``make
       spares-dry-run-l64``.
