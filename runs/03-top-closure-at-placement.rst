Top level closed at placement, grid joined to the SRAMs
=======================================================

The first top placement (run 02) missed setup by 1.03 ns, held the SRAM
supplies open, and missed hold by 18 ps after global route. Four causes were
found in the reports and fixed in one series of changes (commits ``d85679d``
to ``d88f69c``), then the top was built again from the same synthesized
netlist and engine abstract, four threads a run.

Causes and fixes
----------------

* **SRAM supplies (DR-10).** Two of the four band straps were never created
  and the other two lay 0.3 um off the SRAM ring bands, so no via4 fitted.
  The power grid script now reads each placed SRAM's met4 band heights after
  the quarter turn and lays the straps as two-net pairs on them. It stops if
  a macro shows other than four bands. ``check_power_grid`` is clean on both
  nets, and each engine's met4 straps take 150 via4 per net from met5.
* **Scan ports in functional mode.** The worst paths ran from the north-edge
  scan ports to the engines' scan pins, about 1.1 mm, with 2 ns left after the
  specification's 10 ns port budgets. Each engine ``clk`` chain now starts and
  ends at a scan flop placed beside the top's scan pin, clocked by the chain's
  clock (32 flops). Each such chain is two bits longer at the top.
* **Placement guides.** The scan flop swap ran after the guides were formed
  and emptied every group, so no guidance had acted. The link registers are
  now guided to a strip along the west edge and the sorter, serializer and
  readout to the east band, and a check fails on an empty guide.
* **Shift-mode resets.** The resets are timed as tester inputs in shift mode;
  the clock stage repairs the removal checks at the reset synchronizers
  (shift hold at ss went from −1.05 to +0.15 ns).

Results
-------

Functional mode with scan held off, setup at ss_100C_1v60, hold at
ff_n40C_1v95; SRAM and engine figures are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS / TNS (ns)
     - hold ff (ns)
   * - global placement
     - 13,951
     - 54.9%
     - −1.074 / −1.204
     - +0.005
   * - placement
     - 14,466
     - 55.0%
     - +0.672 / 0
     - +0.056
   * - clock tree
     - 15,391
     - 55.3%
     - +0.018 / 0
     - +0.050
   * - global route
     - 15,391
     - 55.3%
     - +0.076 / 0
     - +0.026

Shift mode after global route: setup +10.87 ns, hold +0.18 ns at ss and
+0.03 ns at ff.

Spine and gaps after global route (``make top-route-usage``)::

   region      width  height  horizontal max/mean      vertical max/mean        overflow
                  um      um  router     wires         router     wires         h/v
   spine      3630.0   480.0  100.2/74.2   38.3/17.6    67.5/54.9   25.7/12.9   38/2
   gap4         50.0   479.8  100.0/64.4    3.2/2.5     93.8/81.8   47.8/35.7   0/0
   gap7         50.0   479.8   99.8/64.0    2.8/2.2     97.8/63.4   54.9/20.2   0/0

The busiest spine cut carries about 870 signal wires, 38% of the met1 to met5
horizontal tracks. Counted with the router's reserve on each layer it reaches
100%, and 38 horizontal gcell edges overflow. The congestion picture
(``runs/waal_fex-congestion.png``) shows the hot spots along the spine's lower
edge, where the engines' north-edge pins enter, and at the two ends of the
engine row. The gaps carry 2 to 3% horizontal and up
to 55% vertical signal wires and do not overflow (DR-7, DR-8).

No SRAM read pin exceeds its capacitance limit after placement, and two do
after global route detours (``u_sram7`` ``dout1[7]`` by 0.01 pF,
``u_sram0`` ``dout1[26]`` at the limit). The SRAM to capture register paths
have +3.76 ns and the readout output ports +3.51 ns at placement (DR-11,
estimates).

Not done: detailed routing; the overflow at the spine's west end must be
cleared before it. The top's tree has about 5 ns of insertion delay at ss,
and the top's ``clk`` chains are unbalanced (2,029, 561, 191 and 610 flops).
