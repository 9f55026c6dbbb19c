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

The figures come from the build of commit ``0161b15`` at eight threads:
the stage, ``make top-eco-touched``, the ECO'd chip signed off with
``--record`` and its flat timing.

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
cluster 23, seeds 1, 3, 5 and 7 into cluster 12, the two clusters beside
the comparators. One round of repair on the extracted routes found two
nets over their limits, the tower sum ``newest[1]`` of seed 3 and one new
output net, and gave each a spare ``buf_4`` of its cluster. No register was
late, no source register was slowed below its margin, and the router cured
its antenna faults with metal bridges.

.. list-table:: Spares used
   :header-rows: 1

   * - type
     - used
     - from
   * - ``xnor2_1``
     - 96
     - clusters 12 and 23
   * - ``nand4_2``, ``or2_2``, ``and2_2``
     - 24, 16, 8
     - clusters 12 and 23
   * - ``buf_4``
     - 2
     - clusters 12 and 23
   * - all
     - 146 of 3,720
     -

The spares stand 141 to 227 um from the tower-sum registers that they
read, and drive the second repeater 220 to 630 um east. The picture
``runs/waal_fex-eco.svg`` marks the used spares in red, with a line to each
pin that they drive.

``make top-eco-touched`` counts 154 instances touched (146 spares and the
eight second repeaters), against the 398 that 2% of the 19,937 placed
cells allows (function and spares), with no cell added, removed, resized or
moved, and the fill and taps unchanged. 348 nets were routed again.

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
   * - at the first repeater, parts centred on every pin they connect
       (kept)
     - two nets over their limits, mended by two spare buffers in one
       round; changed paths +1.321 ns at ss in the flow
