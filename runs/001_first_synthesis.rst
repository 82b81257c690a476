First synthesis and the lane count
==================================

The first synthesis of the whole engine, at commit 47793f2, counted the cells at three lane counts by changing ``LANES`` in a copy of the package. Synthesis read the slow-corner LVT and SLVT libraries with the ``func`` constraints and kept every register.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - SLVT share
   * - 3
     - 76,733
     - 9.1%
   * - 4
     - 85,634
     - 9.7%
   * - 5
     - 94,722
     - 8.9%

A lane with its share of fetch and result logic costs about 9,000 cells, half as much again as the 6,000 of the plan. The rest of the difference from the plan's 46,000 lies in the solver, which holds its working matrices in registers (about 40,000 cells, against 9,000 planned), and in the flops: 17,538 against about 10,500, each with an inverter, because the kit's scan flop has only an inverted output.

Every count lies far above 50,000, so the lane count alone cannot reach the target. The solver's excess was weighed next. Its two complex multiply-add datapaths (four 18x18 multipliers each) are what the initiation interval of 160 cycles needs, and they alone take about 11,600 cells; moving the working matrices into the scratch would save at most about 10,000 cells at the cost of a new solver design. That redesign was not attempted, and the solver's size stays an open item.

The sizing rule of the plan sets ``LANES`` to the count nearest 50,000 cells, which is 3. The top testbench passed all twelve runs at three lanes (``FIGURE lane_cycles_per_vector 16.024``, ``FIGURE beats_lost 0``) before the change was committed, so ``LANES`` is 3 from the commit after 4a6d41b on.
