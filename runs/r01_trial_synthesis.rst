R01: trial synthesis and the fraction width
===========================================

Commit ``c88db6d`` before the F change (full RTL at F = 8), Yosys 0.69 with ``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the slow library, one run for each accepted fraction width (the top parameter set by ``read_slang -G F=...``). The counts include every mapped cell. This is a quick count outside the flow, run to choose F before the first placement.

.. list-table::
   :header-rows: 1

   * - F
     - Cells
     - Flops
     - Cell area (um2)
   * - 6
     - 38,812
     - 6,435
     - 658,000
   * - 8
     - 42,202
     - 6,723
     - 705,000
   * - 10
     - 46,195
     - 7,035
     - 759,000

Each step of F moves the count by about 1,700 to 2,000 cells, somewhat more than the plan's estimate of 1,200, because the CORDIC loses two stages and every interpolation multiply narrows. Even at F = 6 the block is 25% over the planned 31,000, so F = 6, the width nearest the plan, was chosen. The bench and the model were moved to F = 6 in the same commit, and every case passed bit-exact again.

The larger units against the plan's budget, at F = 8 from the unit syntheses:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (two instances where there are two)
     - Plan
   * - CORDICs
     - 5,580
     - 7,000
   * - Coordinate scaling
     - 8,600
     - 4,000
   * - Interpolators
     - 12,600
     - 7,000
   * - Blend
     - 1,160
     - 2,500
   * - Scheduler and lookups
     - 5,310
     - 3,100

The scaling multiplies (17 x 16, 19 x 16 and 21 x 16 bits, three per family) and the fourteen lerp multiplies per family are where the plan undercounted. Hand-written Booth rows in the interpolator saved about 10% per lerp in a trial on one lerp; that change was not made.

The flow's own synthesis (ORFS, ``ABC_AREA = 1``, which maps for delay on this kit) gives more logic cells than this quick count. Its figures are in the placement run records.
