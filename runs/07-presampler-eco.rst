Presampler ECO
==============

The front fraction's numerator changed from S_1 to S_1 + floor(S_0 / 2)
after sign-off (Waal-FEX specification, ECO: presampler in the front
fraction). The change is a patch in ``eco/``, applied by ``make eco-source``
to a copy of the tracked files, and made as a scripted stage on the
signed-off engine database of run 06 (``make engine-eco``). The top's own
database is not changed: the chip is reassembled from it, the ECO'd
engine's views and its GDS (``make eco-chip``), and signed off in its own
configuration. Before anything was built the change was reviewed (DR-18 to
DR-23 in the design review). Two findings had to be fixed first: the 2%
goal was written so that sign-off could not measure it, and ``make
signoff`` did not yet build or sign off the ECO.

The figures come from the layouts of run 06 with the ECO stage of commit
``aa70a49``, and from the sign-off runs recorded in ``runs/signoff.csv``.

The stage
---------

The patched ``depth_weighting`` is synthesized alone, and the fan-in of the
28 ``front_sum`` registers (74 cells) is copied into the routed database by
register name. Each layer-sum bit reaches the new adders through a
``buf_4`` placed beside its register. A first try without these buffers
slowed the layer sums' existing paths into the weighted sums by about
0.5 ns (engine setup -0.47 ns), since the new wires run about 350 um to the
numerator registers. The new cells are placed in free sites next to their
loads with every signed-off cell locked, fill is removed and laid again,
and the 201 nets whose pins changed are routed again incrementally. The
adders meet their timing without sizing.

Synthesis first built a ripple adder for the new logic, because it counts
a full adder's carry at about half of the 1.0 ns that the routed cell takes
at ss. With the layer sums' input delay honest at 2.5 ns, that adder needed
two sizing rounds and met by only 0.11 ns. The ECO's synthesis constraint
gives the layer sums 4.0 ns instead (its reason is written there), which
gives a shorter carry chain that meets by 0.84 ns with no sizing.

.. list-table:: Instances touched (``make engine-eco-touched``)
   :header-rows: 1

   * - kind
     - count
   * - added
     - 128 (74 adder cells, 54 buffers)
   * - removed, resized, moved
     - 0
   * - reconnected
     - 28 numerator registers
   * - touched
     - 156 of at most 367 (2% of 18,369)

Fill is counted apart: 254 fill cells were removed or moved and 147 laid.
Sign-off's own figures agree (128 added, nothing removed, resized or moved)
and its goal ``cells_touched`` passes at 128 of 367; it counts no
reconnected cell, so the project's count is the binding one. The router
rewired 265 nets in all by sign-off's count, 66 of them neighbours whose
pins did not change, six of those clock leaf nets (DR-20).

Sign-off
--------

.. list-table:: Engine before and after the ECO (sign-off)
   :header-rows: 1

   * - figure
     - run 06
     - ECO
   * - SIGNOFF
     - PASS, 28 checks
     - PASS, 29 checks (``frozen`` added)
   * - setup at ss, hold at ff
     - +0.194, +0.068 ns
     - +0.191, +0.068 ns
   * - placed cells
     - 18,369
     - 18,497
   * - power
     - 4.842 mW
     - 4.864 mW
   * - IR drop
     - 0.174 mV (0.01%)
     - 0.174 mV (0.01%)
   * - clock latency, skew
     - 2.871, 0.214 ns
     - 2.878, 0.213 ns

The ``frozen`` check holds the ports, pins, pin order, outline, placement
and clock tree of the signed-off engine. The equivalence check proves the
ECO'd netlist equal to the whole patched engine synthesized again; the
``rtl`` check compares it with the patched RTL, 555 of its 8,892 points
on random cycles. Mutants: 90% caught by the engine's own bench, with the
refetch synchronizer's second stage as the survivor, as in the frozen
design. The ECO'd engine's LEF has the
signed-off outline and all 357 pins (``make engine-eco-lef``).

The reassembled chip
--------------------

The top's database, DEF, netlist and extraction are the signed-off top's,
byte for byte (``make eco-top-same``). Its GDS is streamed again with the
ECO'd engine's, and its views are written again with the ECO'd engine's
views. Its configuration ``signoff/waal_fex-eco.toml`` takes the ECO'd
engine's LEF, Liberty, GDS and sign-off report. Its ``[frozen]`` table
first started from the signed-off DEF, and sign-off refused it ("frozen.start
is the final layout itself"), since the two files are equal. The table now
starts from the signed-off netlist and holds the ports, netlist and clock
tree, and ``make eco-top-same`` holds the rest.

.. list-table:: The chip before and after the ECO
   :header-rows: 1

   * - figure
     - run 06
     - ECO
   * - top setup, hold (sign-off, engines by their views)
     - +0.024, +0.002 ns
     - +0.024, +0.002 ns
   * - flat ``func`` setup at ss, hold at ff
     - +0.024, +0.002 ns
     - +0.024, +0.002 ns
   * - flat ``shift`` setup at ss, hold at ff
     - +10.83, +0.002 ns
     - +10.83, +0.002 ns
   * - column bus, flat (budget 6.0 ns)
     - 5.61 ns
     - 5.61 ns
   * - candidates, flat (budget 8.0 ns)
     - 7.60 ns
     - 7.61 ns
   * - power
     - 112.47 mW
     - 112.58 mW
   * - top IR drop
     - 22.8 mV (1.27%)
     - 22.8 mV (1.27%)

Every engine port group stays within its budget in every mode (``make
flat-timing`` into ``build/eco/flat`` with the ECO'd netlists and sign-off
extraction). The worst flat paths are the same as before the ECO; the new
adders' own paths keep +1.0 ns of setup at ss inside the engine. All of
the ECO's checks pass in the sign-off run of the reassembled chip but
``frozen``, which ran again once its start was the netlist.

From a fresh clone at commit ``da297b5``, ``SIGNOFF_ARGS=--release make
signoff`` rebuilt both levels and the ECO and passed all 27 steps in 94
minutes: all four configurations SIGNOFF PASS under the release bars, each
run's figures within 2% of the record, and the project's scripts on both
chips, the hand-off of both sets included.

Not run: a timing ECO at the top, which no path needed.
