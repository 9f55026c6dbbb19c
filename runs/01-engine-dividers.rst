Engine size against DIVIDERS
============================

The engine was synthesized alone at every legal ``DIVIDERS`` with the flow's
own synthesis settings (``make engine-dividers``, at commit ``f7764fc``):
registers kept under their names, clock gating, the technology LEF, the
slow-corner Liberty. Scan flops, repair buffers and the clock tree come
later, so placed counts are higher.

.. list-table::
   :header-rows: 1

   * - DIVIDERS
     - cells
     - flip-flops
   * - 2
     - 19,066
     - 2,931
   * - 3
     - 20,191
     - 2,981
   * - 4
     - 21,109
     - 3,031
   * - 5
     - 21,499
     - 3,081
   * - 6
     - 22,104
     - 3,131

Each divider costs about 600 to 1,100 cells. Even at two dividers the engine
is 2,066 cells (12%) above the planned 17,000, so we set ``DIVIDERS`` to 2,
the legal value nearest the plan. Most of the difference is the depth
weighting (24 small multipliers for W, N_eta and N_phi of two seeds, about
5,300 cells), which the plan's estimate did not separate out. The function
was neither padded nor cut to meet the figure. The first placement at
``DIVIDERS`` = 2 holds 20,995 cells (run 02).

The crossing rate and latency do not depend on the value: ``make
test-dividers`` builds the testbench at 2 to 6 and each build reports
``cycles_per_crossing`` 8 and ``latency_cycles`` 17.
