L64 closure and sign-off
========================

This run takes Waal-FEX L64 from its first routed layout to sign-off. The
first layout, on the floorplan and placement of run 14, routed clean in
the flow but missed two of the clock budgets that the specification
derived for it, and its sign-off found antenna faults at the SRAMs' read
address pins. Each was mended at its cause, the spare pool was sized
again on the closed layout, and the layout was signed off. The closed
layout is that of commit ``8a528ef``, built with eight threads; its
sign-off (``signoff run signoff/waal_fex_l64.toml --record``) and L64's
own checks (``make flat-timing-l64``, ``clock-report-l64``,
``clock-power-l64``, ``cells-l64``, ``scan-shift-l64``, ``reset-check-l64``,
``sram-sensitivity-l64``, ``spares-l64``, ``spares-reach-l64``,
``spares-dry-run-l64``) ran on it in the main build.

Hold buffers of the first tree
------------------------------

The first tree gave 357 hold buffers against the 300 derived for L64. The
west tap, with the link inputs and the aligner, came latest, and the link
ports' minimum delays, which count from the register nearest the mean
arrival, then lay 0.05 to 0.1 ns before the link registers at ff (run
record L64 floorplan to placement). L64's taps are now balanced to within
0.1 ns, with the last stage rounded (``tap_balance_within``; the base
keeps 0.2 ns and rebuilds byte for byte). From the clock stage's log:

.. code-block:: text

   clock balance: latest tap 4.421 ns, earlier: 1.25 0.35 0.36 0.48 0.38
   clock balance: latest tap 4.505 ns, earlier: 0.12 0.18
   clock balance: latest tap 4.603 ns, earlier: 0.20 0.10 0.12 0.14

Hold buffers fell to 194, and 209 on the closed layout.

Antennas at the SRAMs' read address pins
-----------------------------------------

Sign-off's antenna check on the first layout failed four nets into the
2 KB SRAMs' read address pins, which stand 593 to 683 um up the gaps:

.. code-block:: text

   fail nets: 4 nets break an antenna rule: net4457 on met3 at u_core.u_sram4.u_macro/addr1[4]
   (ratio 2449.47, at most 400.00), net4475 on met4 at u_core.u_sram7.u_macro/addr1[1] (ratio 495.47,
   at most 400.00), net4479 on met3 at u_core.u_sram6.u_macro/addr1[2] (ratio 3848.67, at most 400.00)
   and 1 more

The router's own check passed the same layout with no violation, so the
flow's antenna repair never saw them. The pin's gate is the 0.06 um² that
the run-time LEF gives every SRAM input, and its own met3 segment broke
the side-area ratio, which no diode on the register's side of the net
cures. Every read address pin now gets a buffer beside it
(``antenna_buffered_pins`` in L64's settings, read by the final stage),
and sign-off's antenna check passes.

Clock network power
-------------------

With the finer tap balance the clock network came to 6.229 mW against
the 6.2 mW derived for it (``make clock-power-l64`` on a partial
sign-off's power table). Its 16 balancing stages were ``clkbuf_16``, each
driving only one buffer's input. Built from ``clkbuf_8``
(``balance_buffer``) they give the same delays in four balancing rounds,
and the network came to 6.104 mW, 6.106 mW in the final sign-off, with
526 tree buffers.

The spare pool
--------------

L64's pool was first sized on the first layout (reach 590 um, 34
clusters of 133 spares, readout margin kept out of the sizing and
fitting). On the closed layout ``make spares-reach-l64`` failed that pool:
the tie order's least slack had fallen from 1.659 to 1.545 ns with the
finer tap balance, and the reach with it to 470 um. The dry run then
found the status counter's cluster with 15 outputs for its 12 buffers.
The pool was derived again on the closed layout (Waal-FEX specification,
Derivative: Waal-FEX L64, Spare pool):

.. code-block:: text

   least slack 1.545 ns (case tie_order), 0.10 ns kept, 1.445 ns for the run
   buffered reach on the extracted wire: by timing 470 um, by slew 890 um
   spares: 46 clusters
   UNFORESEEN case readout_margin: fits its clusters and wires
   DRY RUN PASSED

At 470 um the coverage rule needed 46 clusters (21 for cells beyond the
regions' clusters), now of 137 spares with 16 ``buf_4``. The status
counter's count inputs run 174 to 207 um from its cluster against their
registers' 160 to 190 um unbuffered reach and stand as a listed miss, of
the base's kind. The readout margin, the change left out of the sizing,
fits in cluster 18, 53 um from its centre. The picture of the pool is
``runs/waal_fex_l64-spares.svg``.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: ... power_mw=121.87 period_ns=12.5 setup_slack_ns=0.33141 hold_slack_ns=0.040931 ...
   SIGNOFF PASS waal_fex_l64: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing across both levels (``make flat-timing-l64``) gives the same
worst paths, +0.331 ns of setup at ss and +0.041 ns of hold at ff in both
modes, and every engine budget row is met (column bus 5.41 of 6.0 ns,
candidates 6.74 of 8.0 ns).

.. list-table:: L64 before and after
   :header-rows: 1

   * - figure
     - first routed layout
     - taps balanced to 0.1 ns
     - closed layout (run 15)
   * - sign-off
     - not run
     - antenna failed (four read address nets), the rest of the groups run
       passed
     - SIGNOFF PASS, 30 checks
   * - setup at ss, hold at ff (sign-off)
     - not read
     - +0.273 ns, +0.055 ns
     - +0.331 ns, +0.041 ns
   * - tree buffers, hold buffers
     - 518, 357
     - 522, 194
     - 526, 209
   * - late mean arrival of ``clk`` at the top's registers, ss
     - not read
     - 4.370 ns
     - 4.440 ns
   * - clock network power
     - not read
     - 6.229 mW
     - 6.106 mW
   * - spare pool
     - the base's, 29 clusters of 155 at 650 um
     - the base's, then 34 of 133 at 590 um
     - 46 clusters of 137 at 470 um
   * - static drop, worst rail
     - not read
     - 0.97%
     - 1.00%
   * - power (SRAMs at 6 mW in brackets)
     - not read
     - not read with the engines counted
     - 121.87 mW (86.37)

The middle column's timing and drop come from a partial sign-off
(``--only timing,power,ir,layout,function``) whose power table counted
the engines at zero, because the ECO'd engine's sign-off report no longer
matched its re-streamed GDS. Its clock power is read from that table,
which the engines do not enter.

Failed or not checked
---------------------

* The first layout's hold buffers and clock power missed their budgets;
  both were mended and are met on the closed layout.
* Sign-off's drop could not be read on the placed floorplan (run record
  L64 floorplan to placement).
* No ECO stage was run on L64's pool. The readout margin is a dry-run
  fit, not a routed change, and it is small (11 cells).
* The spare reach follows the layout closely (590 to 470 um between the
  first and the closed layout), so the pool is derived again on every
  layout that moves the tree (design review DR-L10).
* L64's own function ran in sign-off and CI; the status copy during a
  core reset held alone for over 2 us is older than the interface allows
  in both products, and stays open (design review DR-L9).
