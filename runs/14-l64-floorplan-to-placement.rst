L64 floorplan to placement
==========================

Waal-FEX L64 is laid out by the base top's scripts with its own settings
(Waal-FEX specification, Derivative: Waal-FEX L64). This run takes it from
the synthesized netlist through placement, with the grid, the early drop,
the congestion of the first global route and the worst paths at
placement. The figures are of the layout built at commit ``3ee01bd`` with
eight threads (``make l64-place``, ``make route-usage-l64``), whose
floorplan and placement are the same as those of the first L64 layout.

Netlist
-------

``make l64-synth`` synthesizes ``waal_fex_l64`` from the copy of the
sources with both ECOs applied, at depth 64, with the 2 KB SRAM's view and
the ECO'd engine's views as the black box's: 8,486 cells (8,474 standard
cells) against the base's 8,340 and the copy's base top's 8,309. The
registers go from 3,634 to 3,680, with the wider slot and address, the
6-bit ``LATENCY`` and 32 more complete bits.

Outline and gaps
----------------

From the floorplan stage's log:

.. code-block:: text

   floorplan: die 3836.32 x 1840.3000000000002 um, 2.08 to 1, spine 476.1 um
   floorplan: 260 instances of u_core.u_link_input.* kept in west_strip
   floorplan: 431 instances of u_core.u_candidate_sorter.* u_core.u_object_serializer.* u_core.u_readout_controller.* kept in east_band

The die is 7.06 mm² against the limits' 7.2 mm², and ``make
floorplan-check-l64`` passes it (2.08 to 1, channels between the engines
of 29.7 to 30.6 um). The gaps keep 56 um, as derived from the nets at
their mouths, and the global route bears that out: the busiest vertical
cut of a gap carries 54.3% of its tracks in signal wires (gap 6), against
53.8% in the base's busiest (gap 4, run 12).

.. list-table:: Track use in L64's global route (``make route-usage-l64``), percent of the tracks across each cut
   :header-rows: 1

   * - region
     - horizontal, router / signal wires (max)
     - vertical, router / signal wires (max)
     - overflow h/v
   * - spine
     - 85.1 / 42.2
     - 63.8 / 27.6
     - 5/0
   * - gap 4 (the trunk's)
     - 100.0 / 2.0
     - 82.4 / 47.6
     - 0/0
   * - gap 6
     - 100.1 / 2.2
     - 83.8 / 54.3
     - 2/0
   * - base's spine (run 12)
     - 85.8 / 40.9
     - 64.0 / 25.2
     - 6/0

The spine's busiest cut carries 42.2% of its horizontal tracks in signal
wires, under the 70% budget, which is what the specification's choice to
keep the base's spine rests on. The router's own figures include its
reserve on every layer, which is why they reach 100% in the gaps' short
horizontal cuts. The congestion map (``runs/waal_fex_l64-congestion.png``)
shows the base's picture: the column bus and candidates along the engines'
north edges and the trunk down the central gap, with no hot spot at a
gap's mouth.

Grid and early drop
-------------------

The met5 straps run on over the SRAM row at the spine's 60 um pitch, 22
more straps of each net's share between 1,115 and 1,745 um, clear of the
bands at the row's foot (1,099 and 1,103 um) and head (1,775 and
1,778 um), and every strap is fed at both ends (126 feed points, against
the base's 84). Sign-off's static drop could not be read on the placed
floorplan: its power run needs extracted wires and stops there ("extraction
found no routed net"). On the first routed L64 layout it gives 0.97% on
each rail (``signoff run signoff/waal_fex_l64.toml --only
timing,power,ir,layout,function``), against the 1.64 to 1.74% that the
plan's resistor model gave L64 without the straps over the row and the
base's 1.25%.

Placement
---------

.. code-block:: text

   global_place: cells 14847 ... setup_wns_ss -1.471 setup_tns_ss -6.136 hold_wns_ss 0.028 hold_wns_ff -0.230
   place: cells 15669 macros 12 utilization 54.9 ... setup_wns_ss 0.365 setup_tns_ss 0.000 hold_wns_ss 0.339 hold_wns_ff 0.027

Placement closes setup with +0.365 ns at ss on the placement's estimate
(the base: +0.403 ns). The worst path of ``clk`` is the core reset from
its synchronizer into ``u_engine0``'s ``rst_n`` (+0.37 ns), then the scan
inputs into the link registers (+0.59 ns, timed at the functional period
in this report). The worst paths overall are the ring's unregistered
output from ``u_engine3`` to the north pins (+0.54 ns against the held
1.5 ns). The placement picture is ``runs/waal_fex_l64-place.png``.

Hold buffers at the first tree
------------------------------

The first clock stage on this placement gave 357 hold buffers at the end
of the flow, against L64's budget of 300 (base: 115). They sat on the
link input registers (152), the engines' column bus inputs (57, the
budgets' minimum delay at ``u_engine0``) and the status snapshot (33).
The clock report by tap at ff showed the cause:

.. code-block:: text

   clock_tap010495  1306 registers  ss 4.752 ff 1.680  u_link_aligner 1044 u_link_input 260
   clock_tap110497   460 registers  ss 4.581 ff 1.612  u_link_aligner 258 u_peak_check 200
   clock_tap210499   315 registers  ss 4.446 ff 1.570  u_column_bus_launch 249

The west tap, with the link inputs and the aligner (38% of the
registers), came latest, and the tap balance leaves the others up to
0.2 ns earlier at ss. The link ports' minimum delays count from the
register nearest the mean arrival, which then lay 0.05 to 0.1 ns before
the link registers at ff, and hold repair padded their inputs. The taps
are now balanced to within 0.1 ns for L64 (``tap_balance_within``; the
base keeps 0.2 ns and rebuilds byte for byte), which gave 194 hold
buffers and 522 tree buffers (``make cells-l64``).

Not done
--------

* Sign-off's drop on the placed floorplan, which its power run can't
  read; the first routed layout stands in for it.
* No other floorplan (gap or spine width) was laid out; the figures above
  are of the derived one.
