Top mends: apply at a relock and status copy in a core reset
============================================================

Two faults in the top's RTL, shared by the base and Waal-FEX L64, are
mended in one change of the top (release 1.5). Both tops are laid out
again on it: run 16 is the base top, run 17 the ECO'd chip on it and run
18 L64. The engine's RTL is untouched, and the engine and the ECO'd engine
rebuild byte for byte. The same change measures the engine's starting
utilization instead of reading its setting.

A new layout was chosen over an ECO on the signed-off databases. The
status mend adds two ``ring_clk`` registers, which would have to be
mapped onto spare flops (tried only on a copy of the engine, design
review DR-31), and a clear on the 146 copy registers' inputs, about 150
gates in the top's north-east. The apply mend is one gate. The layouts
are those of commit ``e1ff386`` (the ECO'd top of ``c335444``), built at
eight threads for the top and six for L64 and the ECO; thread count does
not change these layouts, and release 1.4's top rebuilt byte for byte at
six threads (DEF ``aa460030``).

The apply at a relock
---------------------

``config_apply`` treated the aligner as hunting from its registered
``locked``, which is still low in the cycle in which the aligner decides to
release a column 0 from hunting. An apply decided in that cycle raised
``cfg_apply`` in the first locked cycle, one edge before that column 0
reached the bus, so the new link enables acted on column 1. With links 1
and 2 newly enabled and empty, column 1 stalled: the slot held column 0
alone, and ``REALIGNS`` and ``WORDS_DROPPED`` matched neither legal
outcome. The aligner now reports its release decision (``releasing``),
and the apply control counts it as hunting only while it is not
releasing, so such an apply follows one cycle later with column 0 on the
bus.

The test is a phase of L64's ``relock`` run, which the testbench drives
and checks itself, since the model cannot place an apply in a given
cycle. After an apply that enables links 1 and 2 while the links are
stopped, all four return with column 0 of a new crossing at each of edges
12 to 136 after the apply load, and the slot is read back through
``l1a`` and ``ro_*`` and the two counters through the ring. It runs on L64
and, with ``BASE_TOP``, on the base top (``make l64-bench-base``, in CI).
The base testbench itself is the specification's and stays as given. On
the unmended RTL one point fails:

.. code-block:: text

   MISMATCH relock: column 0 at edge 35 after the apply load: columns 9------- written, incomplete 1, REALIGNS +4, WORDS_DROPPED +2

The counts alone do not separate the fault, since a legal apply with
column 0 on the bus gives the same +4 and +2; the slot read back does.

The status copy during a core reset
-----------------------------------

The core side holds its status request low while the core is in reset, so
no snapshot is offered, and the ring side's copy changed only on a copy or
a ring reset. Reads from about 2 us into a long core reset returned the
counts and ``STATE`` from before it (design review DR-L9). The ring side
now clears its copy while it sees the core side's running flag low
through a two-stage synchronizer on ``ring_clk``.

The first form synchronized the core reset net itself. Sign-off's slack
failed it in shift mode, where the reset net is the ``rst_n`` pin, with a
10 ns input delay against the 12.5 ns crossing bound:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -6.1501 ns (at least 0), rst_n to u_top_ring.u_status.u_reset_sync.first_stage$_DFF_PP0_/D

The running flag is a core register, which the synchronizer crossing now
lists. The test is in the ``reset`` case, which both testbenches run:
core resets held alone for 2.5, 4.5 and 8 us in mid-traffic, with
``STATE``, ``CROSSINGS_SUPPRESSED`` and ``ACCEPTS_EARLY`` read through
them and after their release. On the unmended RTL thirteen reads fail, the
first two being

.. code-block:: text

   MISMATCH ring: ring cycle 4772: read value 00000003 outside check 35 (kind 2, 00000001..00000000)
   MISMATCH ring: ring cycle 4876: read value 00000001 outside check 47 (kind 0, 00000000..00000000)

L64's status fault demonstration keeps only the copy fault. A status
request that the core reset leaves high can no longer show an old copy
outside the interface's bound, so no run fails on it.

Clock tree
----------

The first placement of the mended RTL gave 593 tree buffers against the
limit of 500 (release 1.4: 500). The extra buffers stood below the clock
gates, 439 against 356 in release 1.4's layout, and almost every gate's
tree had more leaves (link input gates: five leaves of 13 registers where
release 1.4 had three of 22, on the same span of sinks). Two settings of
the tree builder did this. It clustered the leaves by the data paths'
timing, and it could delay the gated trees for the hold of paths into the
trees built after them (up to 0.56 ns in one build). The placer also left
the clock gates a mean 183 um, and up to 830 um, from their registers.

.. list-table:: Top tree buffers on the mended RTL's placement
   :header-rows: 1

   * - build
     - tree buffers
     - below the gates
   * - release 1.4's layout
     - 500
     - 356
   * - mended RTL, release 1.4's clock script
     - 593
     - 441
   * - without the delay of earlier trees
     - 589
     - 439
   * - leaves clustered by place alone (clock stage)
     - 511
     - 349
   * - and the gates moved to the centre of their registers (clock stage)
     - 479
     - 321
   * - and a leaf slew aim of 0.20 ns (final, run 16)
     - 492
     -

With the gates moved, one leaf of 30 ``ring_status`` registers reached
154 ps at tt in sign-off against the 150 ps limit, which the tree
builder's estimate (226 ps at ss against its 220 ps aim) had missed; the
aim is now 0.20 ns. Clustering by timing with the gates moved gave 500
buffers and +0.178 ns at the clock stage, against 492 and +0.375 ns by
place. The delay of earlier trees and the clustering by timing are turned
off in ``build_leaf_trees`` of the tool layer; release 1.4's placement
keeps its 500 tree buffers at the clock stage with the first of them.

Top ECO
-------

On run 16 the plateau ECO's parts went to the clusters in list order.
Cluster 12, beside four seeds' registers, filled with the first four
parts, so the other four went 300 um away and 41 register nets were over
the 1.0 ns slew limit. The stage's repair then found no free spare buffer
nearby and failed with 27 nets over their limits and -1.19 ns. Parts of
equal size now go nearest first: four seeds into cluster 12 and four into
cluster 23, nine nets over their limits in the first round and none after
it, nine spare buffers, changed paths +1.072 ns. The engine's ECO gives
the same DEF with the new order.

Engine starting utilization
---------------------------

The floorplan check read the setting ``utilization`` (54) instead of a
figure. It now counts the cells that placement starts from, scan flops in
and taps out, in the floorplan stage's netlist: 196,056 um² on a core of
327,389 um², so 59.9% against the target of 54%. The outline was sized at
54% of the synthesized cells, which still hold plain flops (177,609 um²).
Starting at 54% would need a core of about 363,000 um², above the
engine's die area goal of 334,000 um², so the miss stands in
``signoff/pending`` and the engine is not laid out again.

Figures
-------

The sign-off figures come from ``signoff run ... --record`` on the main
build (layouts of ``e1ff386``, the ECO'd top of ``c335444``), recorded in
``runs/signoff.csv`` at commit ``49c000b``; the tree, hold buffer and
clock power figures from ``make cells-top``, ``make cells-l64``, ``make
clock-power-top`` and ``make clock-power-l64`` on the same build.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - top, run 12
     - top, run 16
     - ECO'd chip, run 17
     - L64, run 15
     - L64, run 18
   * - setup, ns
     - +0.280
     - +0.322
     - +0.318
     - +0.331
     - +0.216
   * - hold, ns
     - +0.044
     - +0.054
     - +0.055
     - +0.041
     - +0.071
   * - power, mW
     - 110.35
     - 111.04
     - 111.23
     - 121.87
     - 121.98
   * - synthesized cells
     - 8,340
     - 8,451
     - 8,455
     - 8,474
     - 8,640
   * - placed function cells
     - 16,181
     - 17,036
     - the same
     - 17,208
     - 17,292
   * - clock tree buffers (limit)
     - 500 (500)
     - 492 (500)
     - the same
     - 526 (540)
     - 497 (540)
   * - hold buffers (limit)
     - 115 (1,200)
     - 144 (1,200)
     - the same
     - 209 (300)
     - 245 (300)
   * - clock network power, mW (limit)
     - 5.827 (5.0)
     - 6.013 (5.0)
     -
     - 6.106 (6.2)
     - 5.854 (6.2)

The ECO'd chip uses 153 spares at the top (144 for the plateau rule and 9
buffers) and the presampler ECO's spares in the engines, which are
unchanged. The top's clock network power rose by 0.19 mW and stays open
in ``signoff/pending``; L64's fell by 0.25 mW with its tree.

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` ran from a fresh clone at
``436c867`` on a new machine, with an empty build folder and eight
threads, in 134 minutes: 51 steps passed, 3 open (the top's clock network
power, the engine's starting utilization and L64's spare reach, each
listed in ``signoff/pending``) and 0 failed.

.. code-block:: text

   SIGNOFF PASS cluster_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS waal_fex: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS cluster_engine-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS waal_fex-eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS waal_fex_l64: 31 passed; not applicable: frozen, rebuilt, faults

Every final DEF equals the one that the figures above were taken from
(SHA-256 prefixes: engine ``a61d4c14``, top ``e6d18374``, ECO'd engine
``e542dfb6``, ECO'd top ``15a8c581``, L64 ``975805c8``), so L64, first
built at six threads, is the same at eight. The top's sign-off gave
+0.3216 ns of setup, +0.0541 ns of hold and 111.04 mW, as recorded.

The spare dry runs' listed misses still carried release 1.3's and run
15's figures. A listing of every listed fault on the release run's build
gave the present ones, which the case lists now hold (``ed75685``); the
top's status counter fits its wires on run 16 and is listed for its
cluster's buffers alone, and L64's readout field has four inputs beyond
reach, not eight. ``make spares-dry-run-top spares-dry-run-top-case
spares-dry-run-l64 spares-dry-run-l64-case`` passed again on that build.

Not run or open
---------------

* The engine starts at 59.9% utilization against its 54% target, listed
  in ``signoff/pending``; restoring it needs a larger outline, above the
  engine's die area goal.
* The top's clock network power, 6.013 mW against 5.0 mW, is 0.19 mW
  above release 1.4's and stays open. The tree keeps 8 buffers below its
  limit of 500.
* The relock across an apply runs on the base top only through L64's
  testbench with ``BASE_TOP`` (``make l64-bench-base``, in CI), since the
  base testbench is the specification's and is kept as given; the base's
  own sign-off bench does not run it. L64's extra ``apply`` run does not
  run the sweep either.
* The model leaves status reads within 4.7 us after a core reset's
  release unchecked, so a copy that stays old after the release is not
  caught, and the 2.5 us reset gets one conclusive read.
* L64's mutant 105 (the status request never reset) now survives; the
  specification argues it unobservable under the interface, and no run
  was added for it. The base top's mutants are unchanged (27 of 30, 20 of
  20).
* The ``-no_timing`` and ``-no_tree_balance`` leaf trees and the gate
  moves were judged on run 16's placement and L64's; no placement spread
  over several netlists was run for them.
* The earlier form of the status mend, which synchronized the reset net,
  is not kept.
