Engine long paths fixed in the RTL
==================================

After run 02 the engine missed setup at ss by 0.61 ns at placement and
0.91 ns after global route (with the flow as it stood at commit ``d88f69c``).
The paths were the divider issue select feeding three chained 25-bit
subtract-and-select steps, the eta and phi numerators at C+3, and the last
stage of the isolation ring adder. Three RTL changes followed, each checked
against the testbench and ``make test-dividers``, and the levels were then
rebuilt (``make -j2 engine-groute top-groute top-route-usage`` at commit
``a3aa45f``, four threads a run).

* **Divider (``2e247c7``).** The numerator never exceeds the divisor, so the
  weight-32 step and the saturation are not needed: five steps give 31 when
  they are equal. The issue cycle takes the first step, and each stage holds
  two steps.
* **Depth weighting in two passes (``43addd4``).** A crossing arrives every
  eight cycles, so W, N_eta and N_phi add layers 0 and 1 at C+3 and layers 2
  and 3 at C+4 on half the multipliers. The dividers issue from C+5; the
  outputs still change at C+4 and C+9 at every DIVIDERS.
* **Isolation ring (``a3aa45f``).** Each stage now adds about sixteen towers'
  cells, and the column-4 towers that both seeds share are summed once.

.. list-table:: Engine, functional mode, setup at ss, hold at ff
   :header-rows: 1

   * - stage
     - before: cells, WNS / TNS, hold
     - after: cells, WNS / TNS, hold
   * - placement
     - 20,995, −0.611 / −15.88, +0.099
     - 17,235, −0.182 / −0.646, +0.088
   * - clock tree
     - 21,539, not recorded
     - 17,903, +0.108 / 0, +0.055
   * - global route
     - 21,539, −0.907 / −65.32, +0.022
     - 17,903, −0.096 / −0.723, +0.055

The engine now synthesizes to 15,882 cells at DIVIDERS 2 and places with
17,235, 1.4% over the planned 17,000. Its floorplan, sized from the
synthesized area at 54%, is 579.2 um square. At the other legal values it
synthesizes to 16,509 (3), 17,082 (4), 16,869 (5) and 16,494 (6) cells
(``make engine-dividers`` at ``a3aa45f``). Synthesis does not order these by
the divider count; we have not looked into why. Placement added 8.5% at DIVIDERS 2, so every other
value would place further above 17,000, and DIVIDERS stays 2. The worst
remaining engine paths, −0.10 to 0 ns after global route, are in the weighted
sums, the divider hold registers and the layer sums. The margin is thin, and
small RTL changes moved the layout results by up to 0.5 ns.

The smaller engine made the top 3,630 x 1,619.0 um (2.24 to 1):

.. list-table:: Top, functional mode, setup at ss, hold at ff
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS / TNS (ns)
     - hold ff (ns)
   * - placement
     - 14,502
     - 53.1%
     - +0.658 / 0
     - +0.069
   * - clock tree
     - 15,700
     - 53.3%
     - +0.003 / 0
     - +0.073
   * - global route
     - 15,700
     - 53.3%
     - +0.137 / 0
     - +0.009

The spine's overflow after global route rose from 38 to 224 horizontal and
from 2 to 32 vertical gcell edges, and gaps 4, 6 and 7 now overflow by a few
edges (gap 7 by 5 and 13)::

   region      width  height  horizontal max/mean      vertical max/mean        overflow
   spine      3630.0   480.0  100.9/73.3   39.2/17.0    69.0/54.5   27.6/12.8   224/32
   gap7         50.0   479.8  100.2/64.1    3.0/2.3    107.1/69.9   65.2/28.6   5/13

Signal wires still use at most 39% of the spine's horizontal tracks, which
points at the router's reserve and the pin access along the engines' north
edges rather than the wire count; this is not confirmed yet. The overflow
must be cleared before detailed routing. Not done: detailed routing of either level.
