Spare cells
===========

Release 1.1 carried no spare cell, so a change after the base layers would
have needed new base layers. This run adds spare cells to both levels as
the specification's Spare cells section plans them (Floorplan), and signs
off that base as release 1.2. The RTL, the constraints and the clock trees
are those of release 1.1.

The figures of the closing layouts come from the layouts of commit
``43f96ae``, signed off one configuration at a time with ``--record``, and
from the project's scripts on the same build. The trials before it were
read on the flow's own extraction at the final stage, with ``make
cells-engine``, ``make cells-top`` and ``make spares-engine``, and with
sign-off's timing, clocks, electrical and power groups alone (``signoff
run --only``).

The pool
--------

The engine carries six clusters of 56 spares and a grid of 64 single
buffers, 400 spares in all (2.2% of release 1.1's 17,802 placed cells).
The top carries eight clusters of 70, 560 spares. Every cluster has one
tie cell, whose low output holds the spares' inputs and whose high output
holds the reset flops' resets. The pictures show the pool over each
level's logic density, the free spares as rings:
``runs/cluster_engine-spares.svg`` and ``runs/waal_fex-spares.svg`` (which
now shows run 12's pool; run 10's is at commit ``22b3557``).

The clusters follow the logic. In the engine they stand in two columns of
three, and at the top three sit in the aligner's west band, two at the
central SRAM gap and the spine below it, two at the east band, and one
between. ``make spares-engine`` and ``make spares-top`` on the final
layouts:

.. code-block:: text

   spares of cluster_engine in build/cluster_engine/final/cluster_engine.odb: 70 cl
   type                           planned  count  used  free  distance (um) limit (
   sky130_fd_sc_hd__fa_2               66     66     0    66          218.7        
   sky130_fd_sc_hd__inv_2              48     48     0    48          234.8        
   sky130_fd_sc_hd__nand2_2            36     36     0    36          227.4        
   sky130_fd_sc_hd__o21ai_2            36     36     0    36          229.2        
   sky130_fd_sc_hd__a21oi_2            18     18     0    18          229.2        
   sky130_fd_sc_hd__buf_4              76     76     0    76           77.1        
   sky130_fd_sc_hd__mux2_2             18     18     0    18          246.9        
   sky130_fd_sc_hd__xnor2_2            18     18     0    18          236.3        
   sky130_fd_sc_hd__nor2_2             12     12     0    12          240.8        
   sky130_fd_sc_hd__xor2_2             12     12     0    12          241.4        
   sky130_fd_sc_hd__and2_2             12     12     0    12          239.2        
   sky130_fd_sc_hd__or2_2              12     12     0    12          236.3        
   sky130_fd_sc_hd__a22oi_2             6      6     0     6          265.5        
   sky130_fd_sc_hd__nand3_2             6      6     0     6          253.2        
   sky130_fd_sc_hd__sdfrtp_1           12     12     0    12          262.0        
   sky130_fd_sc_hd__dlygate4sd3_1       6      6     0     6          270.6        
   sky130_fd_sc_hd__diode_2             6      6     0     6          242.7        

.. code-block:: text

   spares of waal_fex in build/waal_fex/final/waal_fex.odb: 8 clusters, 8 tie cells
   type                           planned  count  used  free  distance (um) limit (
   sky130_fd_sc_hd__inv_2              96     96     0    96         1367.8       1
   sky130_fd_sc_hd__o21ai_2            80     80     0    80         1362.9       1
   sky130_fd_sc_hd__or2_2              56     56     0    56         1362.2       1
   sky130_fd_sc_hd__a21oi_2            48     48     0    48         1360.1       1
   sky130_fd_sc_hd__nand2_2            48     48     0    48         1359.5       1
   sky130_fd_sc_hd__and2_2             32     32     0    32         1388.5       1
   sky130_fd_sc_hd__nor2_2             32     32     0    32         1356.9       1
   sky130_fd_sc_hd__buf_4              32     32     0    32         1356.5       1
   sky130_fd_sc_hd__a22oi_2            16     16     0    16         1395.9       1
   sky130_fd_sc_hd__nand3_2            16     16     0    16         1352.9       1
   sky130_fd_sc_hd__xor2_2             16     16     0    16         1351.7       1
   sky130_fd_sc_hd__xnor2_2            16     16     0    16         1352.0       1
   sky130_fd_sc_hd__mux2_2             16     16     0    16         1375.8       1
   sky130_fd_sc_hd__fa_2               16     16     0    16         1348.6       1
   sky130_fd_sc_hd__sdfrtp_1           16     16     0    16         1353.9       1
   sky130_fd_sc_hd__dlygate4sd3_1      16     16     0    16         1352.8       1
   sky130_fd_sc_hd__diode_2             8      8     0     8         1366.2       1

Where the spares go
-------------------

The mix was first sized from the presampler change alone and placed after
global placement, and a review of that plan (DR-28 to DR-35 in the design
review) found eight faults, among them an ECO that failed sign-off's
electrical check and a top pool with the engine's adder mix. The mix is
now sized from sets of change cases for each level, the flop is a reset
flop, constants of a change go to the tie cells, and the ECO's repair
reads slew and capacitance.

Where the spares are placed moved the rest of the layout more than the
spares themselves. Three ways were tried, each read at the final stage:

.. list-table::
   :header-rows: 1

   * - placement of the spares
     - engine (tree buffers, hold buffers, setup at ss, power)
     - top (tree buffers, setup at ss)
   * - dropped onto the logic after global placement and legalized,
       clusters of 40
     - logic rebuilt by repair 3,598 cells against 1,382, 19,998 placed
     - not built
   * - the same, logic placed again around the held clusters by an
       incremental global placement
     - 312 tree buffers (limit 300), skew 0.158 ns (limit 0.15), 4.619 mW
     - 490 tree buffers, +0.084 ns
   * - in the free sites of the legalized global placement, no cell moved
     - 219 tree buffers, 299 hold buffers, +0.271 ns, 4.582 mW (1.2% over
       release 1.1)
     - 535 and 537 tree buffers, +0.003 to +0.008 ns, in two builds
   * - in the free sites of the routed layout, before fill (kept)
     - 285 tree buffers, 49 hold buffers, as release 1.1
     - 500 tree buffers, +0.098 ns

With the spares in the free sites after global placement, no cell moved,
but every later stage ran on other free space. The engine's tree came out
with fewer, larger leaves, its window banks saw the edge about 0.04 ns
later, and global-route hold repair put 214 buffers on their inputs, in
chains that added up to 0.55 ns to the column inputs' setup at the
engine's pins. The top, timed against those views, placed and built its
tree differently, needed eight more delay stages on its taps, and left two
scan inputs' retiming flops at 0.01 ns of setup. Repair margins, the tree
builder's cluster size and its skew limit moved these figures in both
directions between builds without a cause that we could fix, so the spares
now come last. The final stage places them in the free sites of the
routed and repaired layout, one site apart from every cell, routes their
tie nets, and then lays the fill. Every engine stage before it is release
1.1's and gives release 1.1's databases. The top is built against the
engine's new views, which moved by picoseconds with the spares' tie
routes, and came out with 500 tree buffers instead of 489.

The top's sign-off first failed its clocks check: one leaf of 32
``obj_data`` registers at one end of a 270 um column reached 157 ps of
clock slew at tt, against 150 ps. The final stage now moves such a leaf to
the centre of its registers and makes it a ``clkbuf_16`` (at a level that
sets ``clock_pin_slew_max``, 0.24 ns at ss at the top). Upsizing alone
gave 160 ps after routing; with the move the worst register sees 0.218 ns
at ss and the check passes.

Release 1.2 against release 1.1
-------------------------------

The counts of checks passed are those of each figure's own run: release
1.1's from its release run, in a clone whose parent held no lock (``lock``
not applicable, ``record`` counted); release 1.2's from the runs with
``--record`` at ``43f96ae``, whose checkout's parent held the lock
(``lock`` counted, ``record`` not). The release run of release 1.2 counts
both and gives one more at each level (Release run, below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 09)
     - release 1.2 (run 10)
   * - engine: SIGNOFF, checks passed
     - PASS, 28
     - PASS, 28
   * - engine: setup at ss, hold at ff (sign-off)
     - +0.244, +0.071 ns
     - +0.245, +0.071 ns
   * - engine: placed cells, function and spares
     - 17,802
     - 17,802, and 400 spares with 70 tie cells
   * - engine: insertion (midpoint), skew at ss
     - 2.218, 0.127 ns
     - 2.219, 0.127 ns
   * - engine: tree buffers, hold buffers
     - 285, 49
     - 285, 49
   * - engine: power, clock network power
     - 4.526, 0.8893 mW
     - 4.529, 0.8898 mW
   * - top: SIGNOFF, checks passed
     - PASS, 30
     - PASS, 30
   * - top: setup at ss, hold at ff (sign-off, both modes)
     - +0.120, +0.099 ns
     - +0.124, +0.112 ns
   * - top: flat setup, hold (``make flat-timing``)
     - +0.107, +0.099 ns
     - +0.124, +0.112 ns
   * - top: placed cells, function and spares
     - 17,295
     - 17,340, and 560 spares with 8 tie cells
   * - top: registers' late mean arrival at ss
     - 4.239 ns
     - 4.262 ns
   * - top: tree buffers, hold buffers
     - 489, 625
     - 500, 895
   * - top: power, clock network power
     - 110.72, 5.776 mW
     - 110.65, 5.838 mW
   * - engine port budgets, flat (column bus, candidates)
     - 5.47 of 6.0, 7.18 of 8.0 ns
     - 5.18 of 6.0, 7.36 of 8.0 ns
   * - IR drop, engine and top
     - 0.01%, 1.26%
     - 0.01%, 1.26%
   * - largest distance to a free spare, engine and top
     - no spares
     - 271 um and 1,396 um (limits 280 and 1,400 um)

Failed or not checked
---------------------

* The top's clock network power rose from 5.776 to 5.838 mW (1.1%), and
  the engine's from 0.8893 to 0.8898 mW, so "no higher" is missed at both
  levels. The engine's 0.5 uW comes from the tie nets' coupling to the
  trunk's wires; the top's from its rebuilt tree. The top's 5.0 mW target
  stays open as in release 1.1.
* The top's tree came out at exactly its limit of 500 buffers.
* The top's limit on the distance to a spare (1,400 um) is the figure that
  the layout meets, not one derived from timing (DR-33).
* The figures above were signed off one configuration at a time at
  ``43f96ae``; the release run below rebuilt the same layouts and gave the
  same figures.

Release run
-----------

The first ``SIGNOFF_ARGS=--release make signoff`` from a fresh clone, at
``a3844ec``, failed four of its steps: the scan shift checks of both levels
and of the ECO'd chip counted the spare flops, which are on no chain by
design, as scan flops on no chain. The check now counts a flop apart when
it is named under a spare cluster and clocked from that cluster's low tie
net, as the floorplan check does, and its bad case holds one such flop and
one clocked by ``clk``, which must still be reported (``473c6e5``). Every
other step of that run passed.

``SIGNOFF_ARGS=--release make signoff`` from a fresh clone at ``3d4b772``
rebuilt the layouts of ``43f96ae`` and passed in 97 minutes, with every
sign-off figure equal to ``runs/signoff.csv``. The clone's parent held the
specification's lock, so each count includes ``lock``, and under
``--release`` also ``record``; the checks that were not applicable are
listed beside each count.

.. code-block:: text

   SIGNOFF PASS cluster_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS waal_fex: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS cluster_engine-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS waal_fex-eco: 32 passed; not applicable: rebuilt, faults
   open, listed in signoff/pending: top-clock-power
   33 passed, 1 open, 0 failed

The scan shift checks passed every chain, 5 in the engine and 25 at the
top, with 12 and 16 spare flops counted apart, on the base and on the
ECO'd chip alike.
