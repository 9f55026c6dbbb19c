Metal-only presampler ECO
=========================

The presampler change of ``eco/presampler.patch`` (Waal-FEX specification,
ECO: presampler in the front fraction) is made again, on release 1.2's
signed-off engine (run 10), in the metal layers only: every cell of the
change is a spare that the engine already holds, and no cell is added,
removed, resized or moved. The stage is ``flow/cluster_engine/eco.tcl``
(``make engine-eco``), and the ECO's plan is the specification's ECO plan.
The function, its tests and the benches of the ECO's copy are those of
releases 1.0 and 1.1.

The figures come from the layouts of commit ``43f96ae``, the same build as
run 10's: the ECO stage, both ECO configurations signed off one at a time
with ``--record``, and flat timing of the reassembled chip.

The stage
---------

The changed module is synthesized with the engine's spare logic masters
only. The cones of the 28 ``front_sum`` registers hold 56 cells in two
parts of 28, one for each seed, and each part went whole into one
cluster, clusters 5 and 4, the clusters nearest to the ``front_sum``
registers that each part feeds. The spares are
taken off their tie nets and connected, the numerator registers' data pins
move to the new logic, and the changed nets are routed again.

One round of repair on the extracted routes found two numerator registers
short of 0.2 ns, 12 touched nets over a slew or capacitance limit and 14
layer-sum registers whose own paths the long new wires had slowed. It took
19 spare buffers, 17 of them from the grid beside the layer-sum registers
and two from clusters 1 and 2 beside the adders' last gates. The router
cured its antenna faults with metal bridges, so no spare diode was needed.

.. list-table:: Spares used
   :header-rows: 1

   * - type
     - used
     - from
   * - ``fa_2``
     - 20
     - clusters 4 and 5
   * - ``inv_2``, ``nand2_2``, ``o21ai_2``
     - 8, 6, 6
     - clusters 4 and 5
   * - ``a21oi_2``, ``nor2_2``, ``or2_2``
     - 4, 3, 3
     - clusters 4 and 5
   * - ``mux2_2``, ``a22oi_2``, ``xor2_2``
     - 2, 2, 2
     - clusters 4 and 5
   * - ``buf_4``
     - 19
     - 17 from the grid, 2 from clusters 1 and 2
   * - all
     - 75 of 400
     -

The used spares drive their loads over a median of 101 um. The longest
wires are those of the grid buffers beside the presampler sums' registers
at the engine's west side, up to 654 um to the adders in the east
clusters. The picture ``runs/cluster_engine-eco.svg`` marks the used
spares in red, with a line to each pin that they drive.

``make engine-eco-touched`` counts 103 instances touched (75 spares and 28
numerator registers reconnected), against the 365 that 2% of the 18,272
placed cells allows, with no cell added, removed, resized or moved, and
the fill unchanged (22,438 cells before and after). 172 nets were routed
again.

Attempts
--------

The stage took three different ways before it closed:

.. list-table::
   :header-rows: 1

   * - attempt
     - setup of the changed paths at ss (flow)
   * - each cell on the nearest free spare of its master, clusters of 20
     - -3.34 ns: the carry chain hopped between six clusters, 250 um a hop
   * - each part whole in the cluster nearest the registers that it reads
       and feeds, cluster buffers on late registers (trial engine with the
       spares placed after global placement)
     - +0.748 ns, engine +0.120 ns
   * - the same on run 10's engine, cluster buffers for slowed sources
     - -0.184 ns: the layer-sum registers' paths into the weighted sums
       lost up to 0.6 ns to the new wires, and the nearest cluster buffer
       stood 150 um or more away
   * - the grid of spare buffers for slowed sources, each part in the
       cluster nearest the registers that it feeds (kept)
     - +0.303 ns, engine +0.111 ns

The run-10 engine has less slack on the layer-sum registers' paths than
the trial engine had, so every register that the adders read had to be
isolated close to itself. Clusters alone could not do that, and the grid
of 64 single buffers was added to the pool for it (specification, Spare
cells).

Before and after
----------------

Counts of checks passed: release 1.1's from its release run (``lock`` not
applicable), run 11's from the runs with ``--record`` (``lock`` counted,
``record`` not); the release run of release 1.2 gives 30 and 32 (run
record Spare cells, Release run).

.. list-table::
   :header-rows: 1

   * - figure
     - all-layer ECO on run 09
     - metal-only ECO on run 10
   * - cells added, removed, resized, moved
     - 128, 0, 0, 0
     - 0, 0, 0, 0
   * - cells reconnected (spares among them)
     - 28
     - 103 (75)
   * - touched, against 2% of the placed engine
     - 156 of 356
     - 103 of 365
   * - sign-off ``frozen`` keeps
     - ports, pins, pin order, outline, placement, clock tree
     - ports, pins, pin order, outline, base layers, clock tree
   * - nets routed again (sign-off's count)
     - 265
     - 261
   * - ECO'd engine: SIGNOFF, checks passed
     - PASS, 29
     - PASS, 29
   * - ECO'd engine: setup at ss, hold at ff
     - +0.242, +0.071 ns
     - +0.242, +0.072 ns
   * - ECO'd engine: power
     - 4.548 mW
     - 4.550 mW
   * - ECO'd chip: SIGNOFF, checks passed
     - PASS, 31
     - PASS, 31
   * - ECO'd chip: top setup, hold (sign-off)
     - +0.120, +0.099 ns
     - +0.124, +0.112 ns
   * - ECO'd chip: flat setup at ss, hold at ff, both modes
     - +0.104, +0.099 ns
     - +0.108, +0.112 ns
   * - ECO'd chip: engine port budgets, flat
     - every row met
     - every row met, column bus 5.18 of 6.0 ns, candidates 7.37 of 8.0 ns
   * - ECO'd chip: power
     - 110.83 mW
     - 110.75 mW

Failed or not checked
---------------------

* The ECO'd chip's flat setup (+0.108 ns) is 0.016 ns below the top's own,
  on the engines' paths that the change slowed; it keeps the +0.10 ns bar.
* The tie-off and registered forms of a change, and the other synthesized
  forms of this one, ran through the stage only on a trial engine (DR-28,
  DR-30, DR-31); the registered form stops, since no step maps a new
  register onto a spare flop.
* No spare diode and no delay cell was needed, so those repairs ran on no
  real case.
* The figures above were signed off one configuration at a time. The
  release run from a fresh clone at ``3d4b772`` (run record Spare cells,
  Release run) rebuilt the ECO and gave the same figures: the ECO'd engine
  SIGNOFF PASS with 30 checks, the ECO'd chip with 32, flat setup and hold
  +0.108 and +0.112 ns, and the ECO'd chip's scan shift, reset and clock
  steps passed.
