First routed layouts of both levels
===================================

Both levels were taken from synthesis through detailed routing, fill and
GDS for the first time, and then through a whole sign-off run each. The
flow gained a final stage (detailed route, repair on extracted wires, fill
cells, extraction) and a GDS stage that streams the final DEF with the
cells' and macros' layouts in KLayout. The engine's views for the top are
now written from the routed engine, one corner a session, with the kit's
wire rules for that corner and without the driving cell of the engine's
constraints. Every level rebuilds in about two minutes on eight threads
(``make engine-gds engine-abstract top-gds``).

The figures below come from the layouts built at commit ``bcf2efe`` with the
GDS finish of ``8abd448``, and from the sign-off runs recorded in
``runs/signoff.csv`` (``signoff run signoff/LEVEL.toml --record``).

Global route
------------

The first global route of the new top (the floorplan of run 04) counted
482 gcell edges over the router's reserved capacity. They lay in four places:
a band just above the engines' north edges, where the column bus and the
candidates run beside 360 engine pins each; the mouths of the SRAM gaps,
where each gap carries about 150 nets across about 155 tracks of met2 and
met4; the north margin over the central gap, where the north pins' wires
gather; and the grid cells that an SRAM or engine edge cut near their
middle. We changed the floorplan for each cause and then the router's
settings:

* SRAM gaps and end margins from 50 to 56 um (12% more tracks at each
  mouth), which makes the die 3,684 um wide.
* a north margin of 60 um in place of 40.
* the engines' north edge and the SRAM row's south edge each 0.1 um above a
  line of the router's 6.9 um grid.
* placement density 0.40 in place of 0.55, since the spine's cells cover a
  small share of its area.
* smaller track reserves at the top (met1 0.2, met2 0.15, met3 to met5
  0.1), and the top's buses routed without slack weighting. Routed by
  slack, the critical buses kept to the shortest way along the engines'
  north edges and overflowed there.

Taking the sorter out of its east-band guide moved it over ``u_engine3``
and made the overflow worse (49 edges), so the guide stayed.

.. list-table:: Gcell edges over the router's reserved capacity after repair
   :header-rows: 1

   * - level
     - run 04
     - run 05
   * - engine
     - not read
     - 53
   * - top
     - 482 before repair
     - 17

None of the remaining edges exceeds the tracks themselves (the router
reports that all have free tracks), and both levels route in detail with no
marker. Global route without allowing congestion succeeds at both levels and
gives the same layout, so the global route stage now runs that way and fails
on any overflow. The spine's signal wires
take at most 44.5% of its horizontal tracks at the busiest cut, against the
70% target (``make top-route-usage``).

Sign-off findings and fixes
---------------------------

The first sign-off runs found these, each fixed before the runs recorded
here:

* **engine_id in shift mode.** The engine's strap was budgeted with the
  column bus at 6.0 ns in ``func`` and 10.5 ns in ``shift``. It also feeds
  the ring node's address match on ``ring_clk``, under the 12.5 ns bound of
  the crossings, so shift mode missed by 4.2 ns. It is now budgeted as a tie
  beside the engine, 1.0 ns in every mode (``40b80a0``).
* **Inferred clock gates out of scan.** Synthesis inferred two clock gates
  in the engine's ring node with their test enable tied low, so 14 flops did
  not shift and every engine ``ring_clk`` chain failed the scan shift check.
  The scan step now joins every clock gate's test enable to ``scan_en``
  (``0493fdc``).
* **Bench reset from a random start.** Gate-level simulation from one random
  start failed every test: both the core reset synchronizer and the reset
  net started low, so the reset held from time zero made no edge in the
  simulator, and registers behind stopped clock gates kept their random
  values. The bench now starts with the resets high and asserts them after a
  short power-up, and two runs start from the states that showed it
  (``9c3f9f3``). The RTL was not at fault.
* **Crossings, unread inputs and inserted logic.** The schemes of the
  configuration and status transfers, the strap and the synchronized resets
  are listed; the engine's unread bus fields and ``test_mode`` are allowed
  with reasons; the engines' retimed scan inputs are held in the top's
  functional comparison (DR-16).
* **Slew at the top.** 19 pins were up to 0.146 ns over the 1 ns limit at
  sign-off's maximum wire rules, on long nets with antenna diodes. The top
  now repairs with a 30% slew margin, and routed repair extracts with the
  kit's maximum rules (``bcf2efe``).
* **A met4 hole.** The top's DRC found one hole of 0.139 um² (m4.7, 0.2 um²
  at least) in a ring of one net's wires above ``u_engine2``. The router
  does not check hole areas. The GDS stage now fills holes under the
  minimum area in the top cell (``8abd448``); it filled this one and none
  in the engine.

Results
-------

.. list-table:: Sign-off of each level
   :header-rows: 1

   * - figure
     - engine
     - top
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - cells placed (synthesized)
     - 18,369 (15,449)
     - 18,966 (8,302)
   * - setup at ss, ``func`` / ``shift`` (ns)
     - +0.194 / +5.17
     - +0.129 / +10.9
   * - hold at ff (ns)
     - +0.068
     - +0.061
   * - clock insertion at ss, skew (ns)
     - 2.87, 0.214
     - 5.22, 0.373
   * - power (mW)
     - 4.84
     - 112.5 (SRAMs and engines 92.0)
   * - static IR drop
     - 0.17 mV, 0.01%
     - 22.7 mV, 1.26%
   * - DRC, LVS, router markers, antenna
     - 0, clean, 0, clean
     - 0 (1 in the first run), clean, 0, clean
   * - wire length
     - 805 mm
     - 2,821 mm

The engine is fed at the 266 points where the top's met5 straps cross its
met4 straps. The top is fed only at the west and east ends of its met5
straps, since met5 is the kit's highest metal and the chip can reach the
straps only at the block's edges. Fed along every strap, as the default
does, the top showed 0.03%, which says nothing about its grid.

Flat timing across both levels (``make flat-timing``, final netlists with
the sign-off parasitics of each copy) meets setup and hold in both modes:

::

   mode   corner        setup_worst  setup_tns  hold_worst  hold_tns
   func   ss_100C_1v60  0.112        0.000      0.475       0.000
   func   ff_n40C_1v95  1.425        0.000      0.057       0.000
   shift  ss_100C_1v60  10.832       0.000      0.293       0.000
   shift  ff_n40C_1v95  12.008       0.000      0.057       0.000

At the engines' pins the top's share of the column bus is 8.68 ns against a
6.0 ns budget and that of the scan inputs 13.06 against 10.5; the other
groups stay within their budgets. The paths still meet flat because the
engine's side is shorter than it was allowed to be. The table is in the
integration notes, Engine port budgets.

The top's tree matches the engines' internal insertion delay. At ss the
top's own registers see the clock at 5.48 ns on average, the engines'
registers at 5.39 to 5.58 ns and the SRAM clock pins at 5.40 and 5.46 ns
(``make clock-report-top``).

Scan shift passes through all 25 chains of the final netlists at the
lengths traced from them (longest 848 flops), and no control output of
either level is unknown after a reset from an unknown start
(``make scan-shift-top``, ``make reset-check-top`` and the engine targets).

``make signoff`` ran end to end in a fresh clone at commit ``a82efe4``: it
rebuilt both levels from the sources, signed both off (SIGNOFF PASS) and
passed the floorplan and scan targets, the spine's share, scan shift, the
reset check, flat timing and the clock reports, 13 steps in 42 minutes. Its
sign-off figures and flat timing equal those above, and it left the
generated feed points and ``runs/signoff.csv`` unchanged. A fresh clone with
an empty HOME passed ``.ci/run`` at ``0569d37`` (7 steps, 7 minutes).

Not done or open
----------------

* 17 top and 53 engine gcell edges over the router's reserved capacity
  after repair, none over the tracks.
* Metal density fill is not inserted; sign-off does not check density.
* Four mutants survive. None of them changes a port under inputs that the
  interface allows: the refetch synchronizer's second stage without reset
  (a legal ring reset always contains a ring edge that clears it), the
  engines' staged term of the apply control stuck at 1 (in simulation all
  five nodes stage in the same cycle), the saturation term of a status
  counter's clock gate stuck at 1 (the counter reloads 0xFFFF anyway) and
  the status transfer's acknowledge stuck at 0 (the copy is then refreshed
  more often, within the interface's 2 us). No test was added for them.
