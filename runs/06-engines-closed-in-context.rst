Engines closed in their context
===============================

Run 05 signed off both levels and met timing flat, but three groups of
engine ports took more of the period at the top than the budgets that the
engine was closed against. The engine's side of those paths was shorter
than it was allowed to be, so the chip met timing only by that slack. In
this run the top is laid out against the budgets themselves, the scan
chains of the engines get retiming flops on both clocks, and two shift
budgets are derived again from the routed top where its share is
physically needed. The outline joins the limits as a die-area goal at both
levels.

The figures come from the layouts built with the flow of commit ``a4d5e29``
(``make engine-gds engine-abstract top-gds top-abstract``), the sign-off
runs recorded in ``runs/signoff.csv`` and ``make flat-timing`` on sign-off's
extraction.

Column bus
----------

The worst column path of run 05 ran from ``u_column_bus_launch`` at the
west end to ``u_engine3/col_energy[178]``. The launch register's output
reached the engine's pin 8.0 ns later, through eight repeaters of the
smallest sizes (``buf_2``, ``inv_2``, ``inv_1``), each driving 0.06 to
0.10 pF of met1 to met3 with a slew of 0.4 to 0.86 ns:

.. code-block:: text

   6.130  col_energy[178]$_DFF_P_/Q   (sdfxtp_1)
   6.647  rebuffer9775/X              (buf_2)    slew 0.491
   8.136  rebuffer2482/Y              (inv_1)    slew 0.691
   8.969  load_slew11130/X            (buf_2)    slew 0.539
  10.952  rebuffer2478/Y              (inv_2)    slew 0.672
  14.134  load_slew11502/X            (buf_2)    slew 0.356
  14.142  u_engine3 pin                           share 8.68 ns

The cause was not the wire but the repair. The top sees each engine
through its timing view, whose setup arc at a column pin holds only the
engine's own short capture path, so the top's side had more than 1 ns of
slack and no repair step made it faster. The top's layout steps now time
that side against the budget itself (``flow/waal_fex/budgets.tcl``): the
views' arcs at the column and ``cfg_apply`` pins are set aside, and every
path from a top register to such a pin must arrive within the budget less
0.3 ns, counted from the launch edge without clock latency. The candidates
and ``cfg_staged`` are held the same way from the engine's pin to the top's
registers, and ``u_engine3``'s ring output to the north edge. Sign-off and
flat timing still time these pins through the views. With the budget in
view, repair built the same run from larger cells:

.. code-block:: text

   7.480  col_energy[115]$_DFF_P_/Q   (sdfxtp_1)
   7.928  rebuffer1863/Y              (inv_8)    slew 0.524
   8.843  rebuffer9054/X              (buf_6)    slew 0.298
  10.769  load_slew11120/X            (buf_2)    slew 0.740
  11.934  load_slew11178/X            (buf_2)    slew 0.223
  12.179  u_engine3 pin                           share 5.61 ns

Scan inputs and shift mode
--------------------------

``scan_in[4]`` of each engine, the ``ring_clk`` chain, came straight from
its block pin over up to 2.5 mm, 3.1 ns through ten small inverters, so
the top took 13.06 ns of the engine's 10.5 ns budget. The ``ring_clk``
chains now get a retiming flop beside each scan pin, as the ``clk`` chains
had since run 04, and the wire down to the engine has a whole period.

In shift mode two groups of pins pass the top unregistered. The resets fan
out from the north edge to every register of the block, and carry the hold
delay that the top's own registers need (1.6 ns of delay cells in run 05).
``u_engine3``'s ring output runs to the north edge. Their budgets of 10.5 ns
left the top 0.5 ns for that, which no layout can meet. Both are now derived
from the routed top: 20 ns for the resets (the top's 10 ns at its pins and
up to 10 ns for the reset trees; flat 16.9 ns in run 05) and 12 ns for the
ring outputs (the top's 10 ns and 2 ns for about 1.1 mm). The ring output
pins moved above the SRAM gap over ``u_engine3`` to make that distance
short. The engine keeps 29.6 and 38.0 ns of the 50 ns shift period. Its
sign-off in shift still ends at +5.2 ns, on the crossing bound of the
``engine_id`` strap, not on these pins.

Settings and cells
------------------

The top's repair had kept 30% of every slew limit in hand in every step,
for long nets whose slew sign-off's maximum wire rules read up to 0.15 ns
over the limit. That margin now applies only in the final repair on
extracted wires, as 10%, and sign-off's slew, capacitance and fanout checks
pass. Design repair buffers at the top went from 1,542 to 1,111. Hold
repair keeps 0.02 ns in hand at the top instead of 0.05 ns, since the
retiming flops of the scan inputs sit on the ungated part of the clock tree
and their hold delay at ff cost their 10 ns port paths at ss. Hold buffers
still rose from 1,608 to 1,838 with the new tree. The top places 18,916
cells against 18,966 in run 05; the engine is unchanged at 18,369.

Two failures of intermediate layouts are worth keeping. A setup margin of
0.15 ns in every repair grew the top's clock tree (the mean arrival at the
top's registers went from 5.2 to 6.4 ns at ss), and a scan input's path to
the head of its chain missed its 10 ns by 0.02 ns at sign-off; the margin
was taken out. The tree stayed at 6.34 ns in the final layout, so that
lesson is only partly understood. Sign-off also found one antenna fault on
via4 at an SRAM input that the final stage had reported but not failed on;
the final stage now repairs antennas left after routing and fails on any
router marker, wiring fault or antenna violation.

Flat timing counted the top's port delays from a register near the mean
over every register, the engines' included, 0.16 ns earlier at ss than the
top's own sign-off counts them, and failed hold by 0.003 ns on the engines'
scan inputs. It now gives them from the top's register nearest the mean of
the top's own registers, as the block's port budgets are defined.

Results
-------

.. list-table:: Engine port budgets against flat timing (top's share, ns)
   :header-rows: 1

   * - ports
     - mode
     - budget
     - run 05
     - run 06
   * - ``col_*``
     - ``func``
     - 6.0
     - 8.68
     - 5.61
   * - ``cfg_apply``
     - ``func``
     - 5.0
     - 3.19
     - 3.66
   * - ``cand_*``, ``cfg_staged``
     - ``func``
     - 8.0
     - 7.41
     - 7.60
   * - ``scan_in``
     - every mode
     - 10.5
     - 13.06
     - 3.42
   * - ``scan_out``
     - ``shift``
     - 10.5
     - 12.06
     - 3.32
   * - ``rst_n``, ``ring_rst_n``
     - ``shift``
     - 10.5, now 20.0
     - 16.9
     - 17.29
   * - ``ring_out_*``
     - ``shift``
     - 10.5, now 12.0
     - 13.1
     - 11.06
   * - every other port
     - ``shift``
     - 10.5
     - 8.68
     - 7.60

Every minimum figure is above its budget of 0 ns (least 0.07 ns, at
``scan_out`` in shift).

.. list-table:: Sign-off and flat timing
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - engine setup, hold (sign-off)
     - +0.194, +0.068 ns
     - +0.194, +0.068 ns
   * - top setup, hold (sign-off)
     - +0.129, +0.061 ns
     - +0.024, +0.002 ns
   * - flat ``func`` setup at ss, hold at ff
     - +0.112, +0.057 ns
     - +0.024, +0.002 ns
   * - flat ``shift`` setup at ss, hold at ff
     - +10.83, +0.057 ns
     - +10.83, +0.002 ns
   * - top mean clock arrival at ss
     - 5.22 ns
     - 6.34 ns
   * - top cells placed
     - 18,966
     - 18,916
   * - top IR drop
     - 1.26%
     - 1.27%

Both levels give SIGNOFF PASS, with the die-area goals (engine 333,512 um2
of 334,000, top 6,030,634 um2 of 6,040,000). The top's setup and hold
margins are thinner than in run 05: the top's own sign-off and flat timing
both end with 2 ps of hold at ff, on the scan inputs' retiming flops.

Not done: a second layout with the same settings, to see how far these
thin margins at the top move from one layout to the next. The scan shift of
the final netlists passes all 25 chains; the ``ring_clk`` chains are now
367 flops long at the block's pins.
