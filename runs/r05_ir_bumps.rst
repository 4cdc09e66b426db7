r05: static drop and the bump arrangement
=========================================

Run r04 missed the static drop limit on VSS only. Three arrangements of the
bumps were judged on the routed layout of r04 with ``signoff run --only
power,ir`` (workload power 138.1 mW at TT, of which the macros draw 123.1 mW, their
Liberty power plus 5 or 4 mW each).
Every arrangement keeps a 50 um pitch per rail in both directions and feeds
each bump as points 4 um apart on the M9 straps under a 16 um pad.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - VDD
     - VSS
     - Worst point
   * - checkerboard, VDD from (25, 25), VSS from (50, 50) um
     - 1.72%
     - 4.19%
     - VSS at the bottom data macro (179.5, 20.9)
   * - shared rows at y = 25, 75, 125 um, VDD columns from 3 um, VSS from 28 um
     - 3.21%
     - 2.20%
     - VDD at the bottom data macro (179.5, 21.3)
   * - shared columns at x = 28, 78, 128, 178 um, VDD rows from 25 um, VSS from 50 um
     - 1.84%
     - 3.73%
     - VSS at the bottom data macro (179.5, 20.9)

::

    FAIL  ir           1 of 2 items passed, 523 s
            fail drop/VDD: 3.2119 % (at most 3), 22.5 mV at
            u_dat_queue.gen_sram[2].u_sram.u_macro (179.518, 21.264)

In each case the worst point is the supply pin of a data-queue macro
against the east edge. The three macros draw 12 mW in one column, and
whichever rail has no bump within about 10 um of that column misses. A
bump of each rail over the column is not possible at a 50 um pitch per
rail with the other columns over the banks, so the drop lies in the grid
between the M9 straps and the macros' M4 pins. The second arrangement is
kept (best figure 3.21%), and the miss is listed in ``signoff/pending``.
The next step is wider M5 to M7 straps and more vias over the east band,
which needs a new layout.

A whole sign-off run with the kept arrangement and the miss listed then
ended as follows (same layout as r04, figures unchanged in
``runs/signoff.csv``):

::

    OPEN  ir           1 of 2 items passed, 756 s
            fail drop/VDD: 3.2119 % (at most 3), 22.5 mV at
            u_dat_queue.gen_sram[2].u_sram.u_macro (179.518, 21.264) [open: ...]
    SIGNOFF OPEN fld (not signed off): 27 passed; open: ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
