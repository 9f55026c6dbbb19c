Top spares by floorplan region
==============================

Release 1.2 gave the top eight clusters of 70 spares, cut by logic area
alone, with a distance limit of 1,400 um that run 10 measured rather than
derived (design review DR-32 and DR-33). This run places the top's pool by
the regions of its floorplan, derives the reach from timing at ss, sizes the
mix from five change cases of the top, and maps every case onto the placed
pool with the ECO's own assignment (Waal-FEX specification, Spare cells).

The figures come from the top's final stage run again in its own build on
release 1.2's databases up to global route (commit ``3d4b772``, the engine's
views of run 10), with ``flow/lib/final.tcl`` and the settings of this
record, and from ``make spares-top``, ``make spares-reach``, ``make
spares-dry-run-top`` and ``make spares-dry-run-engine`` on that build, and
from sign-off's ``slack`` and ``electrical`` groups alone (``signoff run
signoff/waal_fex.toml --only slack,electrical``). The rest of the top's
sign-off, flat timing, clock and power reports were not run on it. The
sections from The pool at the derived reach on, and the table at the end,
are of release 1.3's layouts (commit ``a210c34``, the same layouts as
built at ``f64c7e5`` with eight threads), signed off with ``--record``.

The regions
-----------

The final stage reads the regions from the placed macros: the north margin
above the SRAM row, the nine SRAM gaps (the two end margins among them) with
the foot of the spine below each, the bands west and east of the engine
row, and the spine under SRAMs 1 to 6 between them. Every region gets one
cluster. Where cells are then out of reach of every cluster, one more goes
to them; the rest go by logic area per cluster. From the final stage's log:

.. code-block:: text

   spares: cluster 1 in east (929 cells, 14804 um2, 1 clusters) at 3101.6, 776.6 um
   spares: cluster 2 in gap0 (95 cells, 872 um2, 1 clusters) at 34.5, 1094.8 um
   spares: cluster 7 in gap5 (182 cells, 1941 um2, 1 clusters) at 2286.2, 1143.8 um
   spares: cluster 11 in north (804 cells, 10516 um2, 1 clusters) at 1925.8, 1584.4 um
   spares: cluster 18 in spine6 (2921 cells, 24981 um2, 2 clusters) at 2927.9, 714.0 um
   spares: cluster 20 in west (5498 cells, 75122 um2, 4 clusters) at 260.1, 436.6 um
   spares: cluster 24 for 32 cells beyond the reach at 3677.9, 199.9 um

.. list-table:: Clusters by region
   :header-rows: 1

   * - region
     - clusters
   * - west band (aligner, link inputs, bus launch)
     - 4
   * - spine 3 and spine 6
     - 2 each
   * - spine 1, 2, 4 and 5, east band, north margin
     - 1 each
   * - SRAM gaps 0 to 8
     - 1 each
   * - output buffers at the east edge, beyond the reach
     - 1

Two faults showed in the first builds. The free rows of the final stage
kept only the last piece of a row that macros cut, so the south band's rows
west of the engines and in the channels were never offered: the west
band's clusters landed up to 220 um north of their centres, at the engine
row's height. The rows now keep every piece, and the engine, whose rows
are whole, gives release 1.2's final DEF and netlist byte for byte
(``cmp`` against ``build/cluster_engine/final`` of run 10). With 24
clusters by region and logic area alone, the output buffers along the east
edge stood 1,136 to 1,178 um from a spare of each type, above the reach. A
second cluster in the east band, cut at its median by area, still left
1,123 to 1,147 um, since the band's logic lies in its northern half. The
cluster for cells beyond the reach took them to 712 um (681 um with the
final mix).

The reach
---------

``make spares-reach`` on the rebuilt top:

.. code-block:: text

   case             copies   slack (ns)  worst register pin
   plateau               8        2.604  u_peak_check.g_column\[1\].g_seed\[0\].newest\[0\]$_DFF_P_/Q
   tie_order             4        1.906  u_candidate_sorter.header_energy\[16\]$_DFF_P_/Q
   status_counter        1        3.250  u_status_counters.g_counter\[4\].count\[0\]$_DFF_PP0_/D
   readout_field         1        5.322  u_readout_path.chain_valid\[2\]$_DFF_PP0_/Q
   least slack 1.906 ns (case tie_order), 0.10 ns kept, 1.806 ns for the run
         800      1.617            0.650
        1000      1.888            0.803
   reach by timing 930 um, by slew 1250 um
   flow and targets: 920 and 920 um

On release 1.2's routed top the tie order's slack was 1.890 ns and the
reach 920 um, which the flow and ``mk/targets.mk`` keep. ``make
spares-reach`` with ``TOP_SPARE_DISTANCE_MAX=1400`` fails ("FAIL
TOP_SPARE_DISTANCE_MAX is 1400, above the reach of 930 um").

The mix and the pool
--------------------

Synthesized with release 1.2's masters, the plateau rule took 30 cells a
seed, because synthesis builds each XOR from an OAI and a NAND, which
together are smaller than an ``xor2_2``. With ``xnor2_1`` and ``xor2_1``
and with ``nand4_2`` and ``nor3_2`` added it takes 17 (12 ``xnor2_1``, 3
``nand4_2``, 1 ``nor3_2``, 1 ``or2_2``); the other cases take 38, 26, 31 and
6 cells. The mix went through three sizes:

.. list-table:: Mixes tried
   :header-rows: 1

   * - spares a cluster
     - what showed
   * - 94, one part of each case
     - dry run: only six clusters lie within reach of the
       ``above_previous`` registers, and no inverter was left for the peak
       rule's seventh part
   * - 117, with the peak rule's inverters, OAI and AOI in those six and
       two plateau parts a cluster
     - dry run passes; the plateau rule's parts, placed at the comparators
       by the ECO's own copies, went to five clusters 66 to 443 um away,
       and a trial of the top's ECO stage (below) ran out of spare buffers
   * - 155, four plateau parts a cluster and 8 ``buf_4``
     - dry run passes with all eight plateau parts in the two clusters
       beside the comparators, 65 to 166 um away (85 to 151 um in the
       inverted form that the stage now takes); kept

.. list-table:: Release 1.2 against this run
   :header-rows: 1

   * - figure
     - release 1.2 (run 10)
     - this run
   * - clusters, spares a cluster
     - 8, 70, by logic area
     - 24, 155, by floorplan region
   * - spares, area
     - 560, 4,945 um²
     - 3,720 and 24 tie cells, 32,461 um²
   * - utilization of the core outside the macros
     - 6.5%, 6.6% with spares
     - 6.5%, 7.5% with spares
   * - farthest cell from a free spare of a type
     - 1,396 um (limit 1,400 um)
     - 681 um, ``diode_2`` (limit 920 um)
   * - clusters in SRAM gaps and the north margin
     - none
     - 9 and 1
   * - plateau rule, cells a seed
     - 30
     - 17
   * - setup and hold, flow's extraction at the final stage
     - +0.098 ns, +0.129 ns
     - +0.097 ns, +0.129 ns
   * - setup and hold, sign-off's slack group
     - +0.124 ns, +0.112 ns
     - +0.124 ns, +0.112 ns (PASS, 48 of 48 items)
   * - sign-off's electrical group
     - PASS
     - PASS, 19 of 19 items
   * - tree and hold buffers (``make cells-top``)
     - 500 and 895
     - 500 and 895

``make spares-top`` passes, every type within 650 to 681 um. ``make
spares-top-case``, with every ``nand4_2`` spare moved to the core's
south-west corner, fails as it must ("FAIL sky130_fd_sc_hd__nand4_2: largest
distance to a free spare above the limit of 920 um"). The picture is
``runs/waal_fex-spares.svg`` (``scripts/spare_picture.tcl`` on the final
database), in place of run 10's.

The dry runs
------------

``make spares-dry-run-top`` on the rebuilt top, each case on the whole
pool, the plateau rule's parts from the top ECO stage's own groups
(``plateau_groups`` and ``eco_insert_parts``), which take every seed's
comparison over at its first repeater, in the inverted form (18 cells):

.. code-block:: text

   plateau: seed 0 takes over net5253, inverted
   plateau                  part  1 at 560.5, 732.1 um: 18 cells in cluster 23 (18), 97.7 um
   plateau                  part  5 at 561.4, 680.1 um: 18 cells in cluster 23 (18), 150.6 um
   plateau                  part  8 at 681.8, 746.7 um: 18 cells in cluster 12 (18), 139.6 um
   plateau                  8 parts, 144 cells, farthest cluster 150.6 um
   peak_rule                part  7 at 2894.8, 806.5 um: 38 cells in cluster 18 (20), 1 (16), 19 (2), 238.3 um
   peak_rule                part  8 at 2897.3, 776.6 um: 38 cells in cluster 17 (20), 8 (15), 9 (2), 1 (1), 716.2 um
   peak_rule                8 parts, 304 cells, farthest cluster 744.7 um
   tie_order                4 parts, 104 cells, farthest cluster 243.6 um
   status_counter           3 parts, 31 cells, farthest cluster 163.5 um
   readout_field            1 parts, 6 cells, farthest cluster 524.2 um
   DRY RUN PASSED

The plateau rule's parts stand at the roots of the seeds' comparisons,
beside the comparators in the west of the spine, and go four each into
the west band's cluster 23 and spine 1's cluster 12. Centred instead on the
``above_previous`` and ``selected`` registers at the east end, as a first
dry run placed them, they went into four clusters there, 156 to 554 um
away. The peak rule, built anew as a whole comparator at the
``above_previous`` registers, takes six parts whole and two over three and
four clusters.

``make spares-dry-run-engine`` on the pool placed on the globally placed
engine, at the engine's 280 um:

.. code-block:: text

   presampler_4_0           2 parts, 56 cells, farthest cluster 187.2 um
   presampler_3_5           2 parts, 52 cells, farthest cluster 187.2 um
   presampler_4_5           part  1 at 433.3, 222.4 um: 30 cells in cluster 5 (29), 6 (1), 257.9 um
   MISS case presampler_rounded, listed: parts of 38 and 35 cells, spares needed up to 302 um away against 280 um
     no free spare of sky130_fd_sc_hd__inv_2 for _09291_ within reach
   DRY RUN PASSED

The rounded form now synthesizes to parts of 38 and 35 cells, with 21 and
15 inverters and 13 and 12 full adders against a cluster's 8 and 11, where
design review DR-28 counted 32 and 30. With a reach of 350 um it fits, its
second part taking 8 cells from a cluster 302 um away. The engine's pool
stays as released, so the form stays a listed miss. ``make
spares-dry-run-case``, on the engine's pool cut down to its first cluster
and the buffer grid, fails on the other three forms, as it must.

A trial of the top's ECO stage
------------------------------

The top's ECO stage (``flow/waal_fex/eco.tcl``, as ``make top-eco`` runs
it, with ``ECO_REACH_UM`` at 920 and the ECO'd engine's views of run 11)
was run by hand on this build's final top, as a trial of the pool, not as
the ECO of record. In its first version, which took each comparison over
at the comparator's own gate, it placed the eight parts of the 117 mix in
five clusters, and its first repair round found 4 late registers, 78 nets
over their limits and 34 slowed sources. It then took all 96 spare buffers
of the top and stopped ("key sky130_fd_sc_hd__buf_4 not known in
dictionary" in ``flow/lib/eco_close.tcl``, which has no message for an
empty pool). With 155 a cluster it placed all parts in clusters 23 and 12,
but stopped on two comparison roots, each driven by an ``a22oi_1`` of the
comparator, at 1.04 and 1.14 ns of slew against 1.0 ns. The stage's
present version takes the comparison over at the first repeater, and on
the final pool it closes:

.. code-block:: text

   eco: 144 spares used, 8 loads moved
   eco: round 0, 0 late registers, 7 nets over their limits, 0 slowed sources
   eco: round 1, 0 late registers, 0 nets over their limits, 0 slowed sources
   eco: spares_used 144 spare_buffers 7 electrical_violations 0 ... changed_setup_ss 1.392 setup_wns_ss 0.097 hold_wns_ss 0.539 hold_wns_ff 0.115

``scripts/eco_touched.py`` against the final top gives 159 instances
touched (all reconnected; none added, removed, resized or moved; fill and
taps unchanged) of at most 421, 2% of the 21,095 placed cells with the
spares; 2% of the function's 17,339 cells would be 346. Sign-off was not
run on the trial.

The review's rows on the reach and the dry run
----------------------------------------------

Design review DR-36 to DR-43 found that the reach assumed a pool buffer
beside every placed gate, which the top doesn't have, took the platform's
wire, and that the dry run measured a part's centre only. ``make
spares-reach`` now also takes the wire from the routed top's extraction
and derives the unbuffered reach of every driver that the cases read, and
the top's dry run holds each part's input and output wires to their
drivers' reach (Waal-FEX specification, Spare cells). Both ran on the
release's rebuilt top (final DEF sha256 ``04ad12c9``, release 1.2's engine
views), read-only, and the reach also on release 1.2's routed top:

.. code-block:: text

   FAIL spare_reach in flow/waal_fex/spares.tcl is 920 um, above the buffered reach
   FAIL TOP_SPARE_DISTANCE_MAX is 920 um, above the buffered reach
   long met3 and met4 nets: 452, 205925 um of pin distance, 0.1679 fF and 0.4442 ohm per um on average (0.1091 to 0.4239 fF)
   wire per um, ninth decile: 0.2358 fF, 0.6129 ohm
   least slack 1.833 ns (case tie_order), 0.10 ns kept, 1.733 ns for the run
   driver, arc                    count   load   input slew    by slew     by cap cap limit (fF)    delay added
   sdfxtp_1 CLK-Q                   455   37.3        0.217         90        240          102.5          0.295
   inv_2 A-Y                          4   59.6        0.306        300        600          209.7          0.388
   sdfrtp_1 CLK-Q                    23   24.8        0.132        180        350          115.4          0.423
   buffered reach on the platform's wire: by timing 880 um, by slew 1250 um
   buffered reach on the extracted wire: by timing 650 um, by slew 960 um
   unbuffered reach of the weakest driver, sky130_fd_sc_hd__sdfxtp_1: 90 um

.. list-table:: Reach, release 1.2's routed top against the release's rebuilt top
   :header-rows: 1

   * - figure
     - release 1.2
     - rebuilt top
   * - least slack of the cases (tie order)
     - 1.890 ns
     - 1.833 ns
   * - wire, ninth decile of the long met3 and met4 nets
     - 0.231 fF, 0.614 ohm per um (434 nets)
     - 0.236 fF, 0.613 ohm per um (452 nets)
   * - buffered run, platform's wire
     - 920 um
     - 880 um
   * - buffered run, extracted wire
     - 690 um
     - 650 um
   * - unbuffered, ``sdfxtp_1`` at its worst load
     - 80 um
     - 90 um
   * - farthest cell from a spare of each type
     - 1,396 um (eight clusters)
     - 694 um

The check fails on the rebuilt top against the 920 um that the flow and
``mk/targets.mk`` hold, and it would fail on the platform's wire as well,
since the tie order's slack fell by 0.07 ns in the rebuild. The pool was
not changed: its farthest cell stands 694 um from a spare, so a limit of
650 um needs more clusters, and the layout of record is being built with
this pool. A first version of the script took the mean of the long nets
(0.168 fF per um), which gave 960 um on release 1.2's top, so the result
rests on the choice of the decile. We keep the decile because a change's
wire may take any of these routes.

The dry run passes with every top case a listed miss:

.. code-block:: text

   plateau                  part  4 wires: farthest input 231 um from u_peak_check.g_column\[1\].g_seed\[1\].newest\[1\]$_DFF_P_ (sdfxtp_1), farthest output load 638 um from spare_12_and2_2_2 (and2_2)
   plateau                  4 outputs take a buf_4 of cluster 12, which has 8
   MISS case plateau, listed: 5 tower-sum inputs of parts 2, 4 and 6 run 200 to 231 um against their registers' 190 to 220 um; the ECO stage's repair and sign-off's electrical check decide
   MISS case peak_rule, listed: centred on above_previous, it reads tower sums 1,824 to 3,096 um away against 110 to 360 um, and two parts split
   MISS case tie_order, listed: 64 header_energy and selected inputs run 146 to 451 um against their registers' 90 to 290 um
   MISS case status_counter, listed: 12 count inputs run 211 to 243 um against 180 to 210 um, and 15 outputs need more than a cluster's 8 buf_4
   MISS case readout_field, listed: 9 inputs run 460 to 1,203 um against their registers' 200 to 680 um
   DRY RUN PASSED

Every part still finds its clusters as before. The wires are what the pool
can't serve: the registers that the tie order, the counter and the field
read stand 146 to 1,203 um from their parts' clusters, and an
``sdfxtp_1`` or ``sdfrtp_1`` reaches 90 to about 250 um unbuffered, by its
present load. The plateau rule, the ECO of record, misses by 2 to 31 um
on five of its 192 sum inputs under the model's pessimistic wire. The ECO
stage's trial above ended with no net over its limits after placing seven
spare buffers, and the stage's own repair and sign-off decide on the
routed result, so the finding does not block it.

The new bad cases fail as they must, each with its committed lines:
``make spares-reach-case`` ("FAIL TOP_SPARE_DISTANCE_MAX is 5000 um, above
the buffered reach"), ``make spares-dry-run-top-case`` on the six clusters
west of the engine row (the four east cases find no cluster within
reach), and the
second half of ``make spares-top-case``, which moves the cluster at the
south-east corner 800 um west and leaves the output buffers there 929 to
950 um from a spare. The engine's dry run and its case pass as before. In
a fresh build both took 55 s, the engine's synthesis and global placement
included.

The pool at the derived reach
----------------------------

The reach that the extracted wire gives, 650 um, is what the flow and
``mk/targets.mk`` now hold, so the top's final stage was run again at
650 um. With the count kept at 24, the coverage rule took four clusters
for the cells beyond 650 um (the ends of the north margin and the output
buffers at the east edge) from the regions, the west band fell from four
clusters to two, and the cluster beside the comparators moved 120 um west.
The top's ECO stage then found 95 nets over their limits in its first
round. With 29 clusters the regions keep what they had, the west band gets
six, and the four coverage clusters come on top:

.. code-block:: text

   spares: cluster 12 in spine1 (700 cells, 8574 um2, 1 clusters) at 759.2, 735.8 um
   spares: cluster 24 in west (5127 cells, 73294 um2, 6 clusters) at 488.8, 673.2 um
   spares: cluster 26 for 103 cells beyond the reach at 2514.8, 1595.3 um
   spares: cluster 27 for 88 cells beyond the reach at 1271.0, 1589.8 um
   spares: cluster 28 for 65 cells beyond the reach at 3677.9, 398.5 um
   spares: cluster 29 for 2 cells beyond the reach at 3453.9, 1581.7 um
   spares: 29 clusters

``make spares-top`` then gives every type within 579 um of every cell
(``nand3_2``; ``xnor2_1`` 543 um), ``make spares-reach`` holds 650 um
against 650 um, and ``make spares-dry-run-top`` passes with the five
cases listed: the peak rule now finds no cluster within 650 um of its
``above_previous`` registers that still holds its ``a22oi_2``, and the
plateau rule's parts go whole to clusters 24 and 12, up to 151 um away. The
bad cases' expected lines take the new limit, and the edge case moves its
cluster 340 um, which leaves the output buffers 17 to 38 um beyond it.

Hold buffers
------------

Release 1.2's top had 895 hold buffers against release 1.1's 625, and its
tree 500 buffers against 489, although the engine's views had moved by
picoseconds only. Following every ``hold*`` cell of both final databases
to its timing endpoints:

.. list-table:: Hold buffers by endpoint group, release 1.1 against 1.2
   :header-rows: 1

   * - endpoint group
     - 1.1
     - 1.2
   * - link aligner, scan inputs (shift)
     - 82
     - 182
   * - link input registers, from the link ports
     - 55
     - 141
   * - top ring status snapshot, from the status counters
     - 4
     - 61
   * - link aligner, data
     - 0
     - 54
   * - readout path, scan inputs
     - 22
     - 57
   * - candidate sorter, from the engines' ``cand_*`` pins
     - 93
     - 121
   * - engine ``col_*`` inputs (minimum-delay budget)
     - 127
     - 104
   * - all others
     - 242
     - 175
   * - all
     - 625
     - 895

250 of the 270 came from the global-route and final stages. The engine's
views moved by picoseconds, but the top's synthesis reads the engine's ss
view, so the top's netlist differed (8,308 against 8,340 cells), and with
it the placement and the tree. Both trees are valid: whole groups of
registers moved by a few tens of picoseconds against each other (the
status counters 0.060 ns early at ff, the link input registers 0.025 ns
late), well inside the clock stage's 0.2 ns balancing step. A picosecond
change turned into hundreds of buffers because most of the buffers were
padding. After the tree, the router's hold repair also pads endpoints that
already meet the margin. Run again on each release's clock database with
that padding off, the global-route stage needed 20 and 10 buffers instead
of 325 and 486, and the final stage, which found no violation in either
release, had padded 150 and 240. About 716 of release 1.2's 895 buffers
were padding.

The padding also hid a real gap. The constraints count each port's delay
from the register nearest the mean clock arrival. Sign-off times one
corner a session and takes the register nearest that corner's mean, while
the flow times ss and ff together and got one register for both, 0.018 ns
later at ff than sign-off's. With the padding off alone, sign-off's hold
fell to +0.018 ns on the link ports.

The fix has two parts. After the tree, hold repair goes to the level's
0.06 ns margin and no further (``tools/hooks/hold.tcl``, the top only), and
before each such repair the top's minimum port delays count from the
register nearest the mean arrival at ff (``port_delays_at_fast_corner`` in
``flow/waal_fex/setup.tcl``). The top's placement and tree came out
identical, and the hold buffers fell to 115. The tree stays at 500, at its
limit: three placements of one netlist gave 489, 500 and 506 buffers, and
that spread is not addressed.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 10)
     - release 1.3 (run 12)
   * - spare clusters, spares, area
     - 8 of 70, 560, 4,945 um²
     - 29 of 155, 4,495, 39,224 um²
   * - farthest cell from a spare of each type, limit
     - 1,396 um, 1,400 um measured
     - 579 um, 650 um derived (``make spares-reach``)
   * - placed cells of the function
     - 17,340
     - 16,181
   * - tree buffers, hold buffers
     - 500, 895
     - 500, 115
   * - utilization of the core outside the macros, with the spares
     - 6.6% (sign-off's cell area)
     - 7.5% (6.2% without)
   * - sign-off setup at ss, hold at ff
     - +0.124, +0.112 ns
     - +0.280, +0.044 ns
   * - flat setup, hold
     - +0.124, +0.112 ns
     - +0.280, +0.044 ns
   * - engine port budgets, flat
     - met, column bus 5.18 of 6.0 ns
     - met, column bus 5.46 of 6.0 ns, candidates 6.36 of 8.0 ns
   * - late mean of ``clk`` at the top's registers, ss
     - 4.262 ns
     - 4.267 ns
   * - clock network power
     - 5.838 mW
     - 5.827 mW
   * - power (sign-off; SRAMs at 6 mW in brackets)
     - 110.65 mW (86.01)
     - 110.35 mW (85.72)
   * - static IR drop
     - 1.26%
     - 1.25%
   * - SIGNOFF under ``--release``
     - PASS
     - PASS, 31 checks (release run from a fresh clone at ``a210c34``)

Not done
--------

The tree stays at its limit of 500 buffers, and the top's clock network
power stays above its 5.0 mW target and above release 1.1's 5.776 mW
(``signoff/pending``). Hold at sign-off has 0.014 ns over its goal, less
than before, because the flow no longer pads it. The top's change cases
other than the plateau rule stay listed misses of the dry run: no single
buffers stand beside the registers that they read (design review DR-36),
and the peak rule finds no cluster within the reach of its
``above_previous`` registers. The guard that stops the stage when no
minimum port delay counts from a register has no bad case of its own.

