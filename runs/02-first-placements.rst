First placements of both levels
===============================

Both levels were taken through placement, clock tree and global route on
their designed floorplans (``make -j2 engine-groute top-groute`` at commit
``6d71d50``, four threads a run). Slack is for the functional mode with scan
held off, at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% OCV,
the locked clock uncertainty and scan flops in place. The top's figures rest
on the placed engine's abstract and the typical-only SRAM view, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - level and stage
     - cells
     - utilization
     - WNS / TNS (ns)
     - hold ff (ns)
   * - engine, global placement
     - 19,780
     - 62.7%
     - −1.418 / −194.5
     - +0.035
   * - engine, placement
     - 20,995
     - 64.7%
     - −0.611 / −15.9
     - +0.099
   * - engine, clock tree
     - 21,522
     - 65.7%
     - −0.646 / −36.6
     - +0.060
   * - engine, global route
     - 21,522
     - 65.7%
     - −0.871 / −66.8
     - +0.012
   * - top, global placement
     - 13,820 and 12 macros
     - 54.9%
     - −1.073 / −14.3
     - +0.021
   * - top, placement
     - 14,020
     - 55.0%
     - −1.027 / −17.3
     - +0.076
   * - top, clock tree
     - 15,158
     - 55.2%
     - −1.401 / −25.3
     - +0.059
   * - top, global route
     - 15,158
     - 55.2%
     - −1.122 / −24.4
     - −0.018

The engine was reported as 642 um square at 54% starting utilization and
the top die as 3,630 x 1,663.76 um (2.18 to 1). These two figures do not fit
the top's floorplan rule (height = 40 + engine + 480 + 479.78 + 40 um), so
one of them comes from another build; run 04 gives outlines read from the
DEFs. The top's utilization counts the macros in
the core area.

The engine's worst path at placement runs from the stage valid register
through the divider issue select into the first divider stage, whose three
chained 25-bit subtract-and-select steps take the rest of the period
(slack −0.61 ns)::

   0.67    0.67 v stage_valid[6]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.49    1.68 v _29018_/X (sky130_fd_sc_hd__a22o_1)
   ...
   0.94   11.79 v _30653_/COUT (sky130_fd_sc_hd__fa_1)
   0.19   12.24 v u_dividers.divider_unit[0].u_divider.remainder[13]$_DFF_P_/D
          -0.61   slack (VIOLATED)

After global route the isolation ring adder and the eta and phi numerators
join it. The top's worst paths at placement are the engines' scan ports in
functional mode: the specification's limits give the scan ports 10 ns
outside in every mode, which leaves about 2 ns for more than 1 mm of wire
between the north-edge scan pins and the engines.

The power grid check of the top failed: only two of the four met5 straps
over the SRAM ring bands were built and no via reached the bands, so the
SRAM supplies were open (DR-10). Hold at ff missed by 18 ps after global
route. Detailed routing was not run.

These runs decided the next steps: the divider issue and the numerators are
restructured in the RTL, the SRAM band straps and their vias are rebuilt,
and the scan port paths at the top get a physical fix.
