Top metal-only ECO: the plateau rule
====================================

The plateau rule of the peak check (Waal-FEX specification, ECO: plateau
rule of the peak check) is made on release 1.3's signed-off top (run 12),
in the metal layers only: every cell of the change is a spare that the top
already holds, and no cell is added, removed, resized or moved. The stage
is ``flow/waal_fex/eco.tcl`` (``make top-eco``), with the top's part of the
specification's ECO plan. It reads the ECO'd engine's views, so the chip
that it gives carries both changes, the presampler in the engines and the
plateau rule at the top.

The figures come from the build of commit ``f64c7e5`` at eight threads
(the layouts of release 1.3, commit ``a210c34``): the stage, ``make
top-eco-touched``, the ECO'd chip signed off with ``--record`` (every check
but coverage, mutants, the gate-level simulation, crossings, the macros,
the grid, antennas, IR drop, DRC and LVS, which the release run adds) and
its flat timing.

The stage
---------

A whole-cone copy would rebuild each seed's comparator. The frozen netlist
already holds it: a ``a21oi_1`` or ``a22oi_1`` beside the tower-sum
registers at the spine's west end computes whether the next sum is
greater, and a chain of six to eight repeaters, about 290 um apart,
carries that 2.4 mm east to the seed's ``above_previous`` register and the
sorter's ``selected`` logic. The stage keeps the comparator and the chain
and adds only the equality of the two sums. It takes the comparison over
at the first repeater (``eco_repeater_root``), where every seed's net
carries "not less than the next", and maps ``not_below_next & (current !=
newest)`` there (``eco/peak_plateau_spares.v``, inverted form). The new
logic's output takes over the net's one load, the second repeater, and the
chain brings the new comparison to both of its old loads.

.. list-table:: Patch size against a whole-cone copy
   :header-rows: 1

   * - form
     - cells a seed
     - all seeds
     - from
   * - equality beside the frozen comparison (kept)
     - 18
     - 144
     - synthesized with the top's spare masters (``make top-eco-synth``)
   * - the same with release 1.2's mix (two XOR and two XNOR a cluster)
     - 30
     - 240
     - the same synthesis on release 1.2's settings
   * - comparator built anew for ``above_previous``
     - 38
     - 304
     - the peak rule case of ``make spares-dry-run-top``

Each seed's 18 cells are one part, which stands at the centre of the pins
that it connects (its 24 tower-sum registers and the two repeaters) and
went whole into the nearest cluster that holds it: seeds 0, 2, 4 and 6 into
cluster 24, seeds 1, 3, 5 and 7 into cluster 12, the two clusters beside
the comparators. One round of repair on the extracted routes found three
nets over their limits, the tower sums ``newest[0]`` of seed 1 and
``newest[1]`` of seed 3 and one new output net, and gave each a spare
``buf_4`` of its cluster. No register was
late, no source register was slowed below its margin, and the router cured
its antenna faults with metal bridges.

.. list-table:: Spares used
   :header-rows: 1

   * - type
     - used
     - from
   * - ``xnor2_1``
     - 96
     - clusters 12 and 24
   * - ``nand4_2``, ``or2_2``, ``and2_2``
     - 24, 16, 8
     - clusters 12 and 24
   * - ``buf_4``
     - 3
     - clusters 12 and 24
   * - all
     - 147 of 4,495
     -

The spares stand at most 153 to 227 um (by seed) from the tower-sum
registers that they read, and drive the second repeater 220 to 630 um
east. The picture
``runs/waal_fex-eco.svg`` marks the used spares in red, with a line to each
pin that they drive.

``make top-eco-touched`` counts 155 instances touched (147 spares and the
eight second repeaters), against the 414 that 2% of the 20,717 placed
cells allows (function and spares; 2% of the function's 16,181 would be
323), with no cell added, removed, resized or moved, and the fill and taps
unchanged. 349 nets were routed again.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the comparison taken over at the ``above_previous`` register's data
       net, on release 1.2's pool
     - the parts stood east, beside the loads, and their 24 inputs ran
       2.4 mm from the tower sums; two seeds alone found 76 nets over their
       limits and ran out of the pool's ``buf_4``
   * - taken over at the comparator's output, on release 1.2's pool
     - the nearest clusters stood 250 to 600 um from the tower sums, and
       the ``sdfxtp_1`` registers drove them with up to 2.67 ns of slew
       against 1.0 ns
   * - at the comparator's output, on the region pool with 117 and then 155
       spares a cluster
     - with 117 four parts stood 300 to 440 um away and repair ran out of
       buffers; with 155 all parts stood beside the comparators, but the
       comparators' ``a21oi_1`` still drove two new nets over the slew
       limit
   * - at the first repeater, parts centred on every pin they connect,
       on the pool of 24 clusters at a reach of 920 um
     - two nets over their limits, mended by two spare buffers in one
       round; changed paths +1.321 ns at ss in the flow
   * - the same on the pool of 24 clusters at 650 um
     - the coverage clusters took two of the west band's, the parts went
       to a cluster 200 um from the sums, and 95 nets were over their
       limits in the first round
   * - the same on the pool of 29 clusters at 650 um (kept)
     - three nets over their limits, mended by three spare buffers in one
       round; changed paths +1.116 ns at ss in the flow

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's top (run 12)
     - ECO'd chip (run 13)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (sign-off's ``cells_touched`` goal: 0)
   * - cells reconnected (spares among them)
     -
     - 155 (147), of at most 414
   * - sign-off ``frozen`` keeps
     -
     - ports, pins, outline, base layers, clock tree (5 of 5 items)
   * - equivalence with the copy's synthesized top (sign-off ``equiv``)
     -
     - 6 of 6 items, the copy's top synthesized to 8,309 cells
   * - top setup at ss, hold at ff, both modes (sign-off)
     - +0.280, +0.044 ns
     - +0.276, +0.045 ns
   * - flat setup at ss, hold at ff, both modes
     - +0.280, +0.044 ns
     - +0.276, +0.045 ns
   * - engine port budgets, flat
     - every row met, column bus 5.46 of 6.0 ns
     - every row met
   * - power (sign-off; SRAMs at 6 mW in brackets)
     - 110.35 mW (85.72)
     - 110.53 mW (85.90), the engines at the ECO'd engine's 4.550 mW
   * - SIGNOFF under ``--release``
     - PASS, 31 checks (release run at ``a210c34``)
     - PASS, 32 checks (at ``6371b94``, in the release run's clone, after
       the release run at ``a210c34`` failed only its ``record`` check:
       ``runs/signoff.csv`` lacked ``cells_touched``)

The setup of the changed paths, +1.116 ns in the flow, is far from the
top's worst path. The chip's worst setup moved by 0.004 ns between the two
columns, which also differ in the engines' views (the presampler ECO).

Failed or not checked
---------------------

* The pool's mix was sized with this change known (four plateau parts a
  cluster), so the run shows that the stage works at the top, not that the
  pool takes a change that was not foreseen.

* The dry run holds five of the 192 tower-sum inputs 2 to 31 um beyond an
  ``sdfxtp_1``'s unbuffered reach on its pessimistic wire, a listed miss;
  the stage's repair and sign-off's electrical check pass on the routed
  result.
* No spare diode, delay cell or spare flop was needed at the top, so those
  repairs ran on no real case there. A new register on a spare flop ran
  only in the engine's trial stage (design review DR-31).
* The other change cases of the top ran only in the dry run, without
  routing.
