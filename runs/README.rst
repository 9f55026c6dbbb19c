Runs
====

Each row is one layout run of a level, in functional mode with scan held
off: setup at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV and the
specification's clock uncertainty. Overflow counts gcell edges over capacity
after global route (horizontal/vertical) or, from run 05, gcell edges over
the router's reserved capacity after repair. Up to run 04 the top's figures
rest on the placed engine's abstract, and every top figure on the
typical-only SRAM view, so they are estimates. From run 05 the figures are
sign-off's, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - die area
   * - 02
     - engine
     - ``6d71d50``
     - global route
     - −0.871
     - −66.8
     - +0.012
     - not read
     - not routed
     - not recorded
   * - 02
     - top
     - ``6d71d50``
     - global route
     - −1.122
     - −24.4
     - −0.018
     - not read
     - not routed
     - not recorded
   * - 03
     - top
     - ``d88f69c``
     - global route
     - +0.076
     - 0
     - +0.026
     - spine 38/2
     - not routed
     - not recorded
   * - 04
     - engine
     - ``a3aa45f``
     - global route
     - −0.096
     - −0.723
     - +0.055
     - not read
     - not routed
     - 579.2 x 579.2 um
   * - 04
     - top
     - ``a3aa45f``
     - global route
     - +0.137
     - 0
     - +0.009
     - spine 224/32, gaps up to 5/13
     - not routed
     - 3,630 x 1,619.0 um
   * - 05
     - engine
     - ``bcf2efe``
     - GDS, sign-off PASS
     - +0.194
     - 0
     - +0.068
     - 53 edges at reserve
     - 0
     - 577.5 x 577.5 um
   * - 05
     - top
     - ``bcf2efe``
     - GDS, sign-off PASS
     - +0.129
     - 0
     - +0.061
     - 17 edges at reserve
     - 0
     - 3,684.0 x 1,637.0 um
   * - 06
     - engine
     - ``a4d5e29``
     - GDS, sign-off PASS
     - +0.194
     - 0
     - +0.068
     - 53 edges at reserve
     - 0
     - 577.5 x 577.5 um
   * - 06
     - top
     - ``a4d5e29``
     - GDS, sign-off PASS
     - +0.024
     - 0
     - +0.002
     - 5 edges at reserve
     - 0
     - 3,684.0 x 1,637.0 um
   * - 07
     - engine ECO
     - ``aa70a49``
     - ECO stage, sign-off PASS
     - +0.191
     - 0
     - +0.068
     - incremental
     - 0
     - 577.5 x 577.5 um
   * - 09
     - engine
     - ``9856e84``
     - GDS, sign-off PASS
     - +0.244
     - 0
     - +0.071
     - 25 edges at reserve
     - 0
     - 577.5 x 577.5 um
   * - 09
     - top
     - ``9856e84``
     - GDS, sign-off PASS
     - +0.120
     - 0
     - +0.099
     - 13 edges at reserve
     - 0
     - 3,684.0 x 1,637.0 um
   * - 09
     - engine ECO
     - ``9856e84``
     - ECO stage, sign-off PASS
     - +0.242
     - 0
     - +0.071
     - incremental
     - 0
     - 577.5 x 577.5 um
   * - 10
     - engine
     - ``43f96ae``
     - GDS, sign-off PASS
     - +0.245
     - 0
     - +0.071
     - as run 09
     - 0
     - 577.5 x 577.5 um
   * - 10
     - top
     - ``43f96ae``
     - GDS, sign-off PASS
     - +0.124
     - 0
     - +0.112
     - not read
     - 0
     - 3,684.0 x 1,637.0 um
   * - 11
     - engine ECO
     - ``43f96ae``
     - metal-only ECO stage, sign-off PASS
     - +0.242
     - 0
     - +0.072
     - not read
     - 0
     - 577.5 x 577.5 um
   * - 12
     - top
     - ``a210c34``
     - GDS, sign-off PASS
     - +0.280
     - 0
     - +0.044
     - not read
     - 0
     - 3,684.0 x 1,637.0 um
   * - 13
     - top ECO
     - ``a210c34``
     - metal-only ECO stage, sign-off PASS
     - +0.276
     - 0
     - +0.045
     - not read
     - 0
     - 3,684.0 x 1,637.0 um
   * - 14
     - L64 top
     - ``3ee01bd``
     - placement and global route, flow's estimate
     - +0.365
     - 0
     - +0.027
     - 5/0
     - not routed
     - 3,836.3 x 1,840.3 um
   * - 15
     - L64 top
     - ``8a528ef``
     - GDS, sign-off PASS
     - +0.331
     - 0
     - +0.041
     - not read
     - 0
     - 3,836.3 x 1,840.3 um
   * - 16
     - top
     - ``e1ff386``
     - GDS, sign-off PASS
     - +0.322
     - 0
     - +0.054
     - not read
     - 0
     - 3,684.0 x 1,637.0 um
   * - 17
     - top ECO
     - ``c335444``
     - metal-only ECO stage, sign-off PASS
     - +0.318
     - 0
     - +0.055
     - not read
     - 0
     - 3,684.0 x 1,637.0 um
   * - 18
     - L64 top
     - ``e1ff386``
     - GDS, sign-off PASS
     - +0.216
     - 0
     - +0.071
     - not read
     - 0
     - 3,836.3 x 1,840.3 um

Placement figures (the target is a WNS no worse than −0.63 ns, 5% of the period):

.. list-table::
   :header-rows: 1

   * - run
     - level
     - placed cells
     - utilization
     - WNS / TNS (ns)
     - hold (ns)
   * - 02
     - engine
     - 20,995
     - 64.7%
     - −0.611 / −15.9
     - +0.099
   * - 02
     - top
     - 14,020
     - 55.0%
     - −1.027 / −17.3
     - +0.076
   * - 03
     - top
     - 14,466
     - 55.0%
     - +0.672 / 0
     - +0.056
   * - 04
     - engine
     - 17,235
     - 63.5%
     - −0.182 / −0.646
     - +0.088
   * - 04
     - top
     - 14,502
     - 53.1%
     - +0.658 / 0
     - +0.069
   * - 05
     - engine
     - 17,490
     - 66.5%
     - +0.503 / 0
     - +0.074
   * - 05
     - top
     - 14,786
     - 51.6%
     - +0.687 / 0
     - +0.068

Records:

* 01, Engine size against DIVIDERS (synthesis only)
* 02, First placements of both levels
* 03, Top level closed at placement, grid joined to the SRAMs
* 04, Engine long paths fixed in the RTL
* 05, First routed layouts of both levels
* 06, Engines closed in their context
* 07, Presampler ECO
* 08, Clock trees of release 1.0 (a diagnosis, no layout row)
* 09, Designed clock trees
* 10, Spare cells
* 11, Metal-only presampler ECO
* 12, Top spares by floorplan region (and the top's hold buffers)
* 13, Top metal-only ECO: the plateau rule
* 14, L64 floorplan to placement
* 15, L64 closure and sign-off (the spare pool sized again, SIGNOFF PASS)
* 16, Top mends: apply at a relock and status copy in a core reset (runs 16
  to 18: the base top, its ECO'd chip and L64 laid out again on the mended
  RTL)

Pictures: ``cluster_engine-place.png`` (run 04 placement), ``waal_fex-groute.png`` and ``waal_fex-congestion.png`` (run 04
global route of the top), ``cluster_engine-final.png`` (run 05 routed engine, unchanged in run 06) and
``cluster_engine-final.png`` (run 10 routed engine), ``cluster_engine-spares.svg`` and ``cluster_engine-eco.svg`` (the engine's spare pool of run 10 and the spares that run 11 used, ``scripts/spare_picture.tcl``), ``waal_fex-spares.svg`` and ``waal_fex-eco.svg`` (the top's pool by floorplan region of run 12 and the spares that run 13 used, the same script), ``waal_fex-place.png`` and ``waal_fex-final.png`` (run 16's placed and routed top), ``waal_fex_l64-congestion.png`` (run 14's global route of L64), ``waal_fex_l64-place.png`` and ``waal_fex_l64-final.png`` (run 18's placed and routed L64), ``waal_fex_l64-spares.svg`` (run 15's spare pool), and ``waal_fex-clock.svg`` and
``cluster_engine-clock.svg`` (the clock trees of the final layouts with spare
cells, ``make clock-picture-top`` and ``clock-picture-engine``: the routed
wires of both clocks where they lie, the designed trunk in red, clock gate
outputs in green, the tree builder's upper levels in purple and its leaves in
blue, with each tree cell as a square).

Sign-off excerpts: ``05-signoff-*.txt``, ``06-signoff-*.txt`` and
``07-signoff-cluster_engine-eco.txt`` (the sign-off runs of those layouts),
and ``16-signoff-waal_fex.txt``, ``17-signoff-waal_fex-eco.txt`` and
``18-signoff-waal_fex_l64.txt`` (release 1.5's release run at ``436c867``,
each with every check's verdict line and notes).
