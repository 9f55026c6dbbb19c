L64 spare pool
==============

Waal-FEX L64's first layouts carried the base's pool: its settings file
read the base's, so the final stage placed 29 clusters of 155 spares at
the base's reach of 650 um. This run derives L64's reach on its own
routed wires, sizes its mix from the base's change cases on L64's logic
without the plateau rule, which is RTL in L64, and adds one change case
that was written before the mix was sized and kept out of the sizing
(Waal-FEX specification, Derivative: Waal-FEX L64, Spare pool).

The figures come from L64's global-route and final stages run again in
this branch's build, at eight threads, on L64's netlist and floorplan of
the layout before it (the ECO copy at depth 64 with the ECO'd engine's
views). The floorplan, placement and clock tree did not change, and
neither did the placed cells of the function (17,259 cells, 196,477 um²
in both final layouts). Sign-off was not run.

The case left out of the sizing
-------------------------------

The readout margin clips a ``LATENCY`` write to 1 to 58 instead of 1 to
59, which keeps six slots of readout margin instead of five. It was
committed first, before the reach or the mix moved. With the top's spare
masters it takes 11 cells (three of them ``buf_4`` for the bits that pass
through). It reads ring data bits 5:0, which reach the top's node through
repeater trees from the north pins, and writes the ``LATENCY`` register in
the ring node. Bit 3's nearest repeater of true polarity stands at
(1,939, 1,394) um, 490 um up the central gap from the register.

The reach
---------

``make spares-reach-l64`` on the layout with the base's pool:

.. code-block:: text

   case             copies   slack (ns)  worst register pin
   peak_rule             8        2.723  u_core.u_peak_check.g_column\[2\].g_seed\[0\].newest\[0\]$_DFF_P_/Q
   tie_order             4        1.657  u_core.u_candidate_sorter.header_energy\[98\]$_DFF_P_/Q
   status_counter        1        2.810  u_core.u_status_counters.g_counter\[4\].count\[0\]$_DFF_PP0_/D
   readout_field         1        2.886  u_core.u_readout_path.chain_valid\[2\]$_DFF_PP0_/Q
   readout_margin        1       55.432  u_core.u_top_ring.u_registers.latency\[0\]$_DFF_PP0_/D (unforeseen, sets no reach)
   wire per um, ninth decile: 0.2246 fF, 0.6167 ohm
   least slack 1.657 ns (case tie_order), 0.10 ns kept, 1.557 ns for the run
   buffered reach on the extracted wire: by timing 590 um, by slew 1010 um
   FAIL spare_reach in flow/waal_fex_l64/spares.tcl is 650 um, above the buffered reach
   FAIL L64_SPARE_DISTANCE_MAX is 650 um, above the buffered reach

The tie order's slack is 0.18 ns below the base's, so the reach falls to
590 um, which the settings and ``mk/targets.mk`` now hold. On the final
layout with L64's pool the check passes at 590 against 590 um (tie order
1.659 ns).

The pool
--------

At 590 um the coverage rule needs nine clusters for cells beyond the
regions' clusters, seven along the north margin and the gaps' upper ends
and two for the output buffers at the east edge. With 34 clusters the
regions keep the base's share: six in the west band, two each in spines 3
and 6. The mix drops the plateau rule's four parts a cluster and holds two
parts of the peak rule, since five clusters lie within 590 um of its
``above_previous`` registers. A first mix with 8 ``buf_4`` left the status
counter 12 outputs against 8 buffers in its cluster, and with 12 it fits.

.. list-table:: Base pool on L64 against L64's pool
   :header-rows: 1

   * - figure
     - base pool
     - L64's pool
   * - clusters, spares a cluster
     - 29, 155
     - 34, 133
   * - spares and tie cells, area
     - 4,495 and 29, 39,224 um²
     - 4,522 and 34, 37,223 um²
   * - utilization of the core outside the macros, with the spares
     - 6.97%
     - 6.91% (5.81% without)
   * - farthest cell from a free spare of a type
     - 609 um (``fa_2``), above 590 um
     - 524 um (``nand3_2``)
   * - cells of the final layout
     - 21,783
     - 21,815 (limit 24,000)
   * - setup at ss, hold at ss and ff (flow's extraction, ``final:`` line)
     - +0.190, +0.283, +0.057 ns
     - +0.187, +0.282, +0.062 ns
   * - router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0

The picture is ``runs/waal_fex_l64-spares.svg`` (``scripts/spare_picture.tcl``
on the final database).

The dry run
-----------

.. code-block:: text

   peak_rule                8 parts, 304 cells, farthest cluster 370.1 um
   MISS case peak_rule, listed: centred on above_previous, its eight parts go whole into four clusters up to 370 um away, but its 192 tower-sum inputs run 1,931 to 2,726 um against their registers' 150 to 400 um; the rule must be built beside the comparators
   tie_order                part  4 at 3129.2, 928.9 um: 26 cells in cluster 8 (26), 527.0 um
   tie_order                4 parts, 104 cells, farthest cluster 527.0 um
   MISS case tie_order, listed: 88 header_energy and selected inputs run 130 to 1,013 um against their registers' 90 to 590 um
   status_counter           3 parts, 31 cells, farthest cluster 98.2 um
   status_counter           12 outputs take a buf_4 of cluster 16, which has 12
   readout_field            1 parts, 6 cells, farthest cluster 33.8 um
   MISS case readout_field, listed: 8 inputs run 859 to 1,380 um against their registers' 140 to 620 um
   readout_margin           4 parts, 11 cells, farthest cluster 118.5 um
   UNFORESEEN case readout_margin: fits its clusters and wires
   DRY RUN PASSED

On the base's pool at 650 um the same run had found the peak rule without an
``a22oi_2`` within reach and the status counter 15 outputs against 8
buffers. The readout margin fitted there too, in cluster 15, 120 um away.
Its fit says little about the mix: the case is small and sits at the
spine's centre, where two clusters stand. The tie order's parts each take
a cluster, since a cluster now holds one part where the base's plateau
surplus held three, and the fourth goes 527 um away.

The bad cases fail as they must, each with its committed lines: ``make
spares-reach-l64-case`` ("FAIL L64_SPARE_DISTANCE_MAX is 5000 um, above
the buffered reach"), ``make spares-l64-case`` (``nand4_2`` at the
south-west corner, and cluster 33 moved 150 um west, which leaves
``mux2_2``, ``diode_2``, ``nor2_2`` and ``fa_2`` 602 to 605 um away), and
``make spares-dry-run-l64-case``, where every case and the readout
margin's verdict fail on the clusters west of the engine row. The base's
reach figures, reach log and dry run are unchanged by the scripts'
changes.

Not done
--------

Sign-off, flat timing and the clock and power reports were not run on
this layout. No ECO stage was tried on L64's pool, so the readout margin
is a dry-run fit, not a routed change. The case reads bit 3 at a repeater
490 um up the gap, and a change that read it inverted nearer the register
would need one more inverter, which the case does not count. L64's spare
targets are not yet steps of ``make signoff``.
