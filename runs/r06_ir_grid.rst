r06: static drop traced through the grid, and a new grid
=========================================================

Run r05 judged three bump arrangements on the grid of r04 and left the
grid alone. This run traces the drop from the bumps to the macro pins layer
by layer and changes the grid where the trace shows the loss. The bumps go
back to the plan's checkerboard (50 um pitch per rail, VDD from (25, 25) um
and VSS from (50, 50) um, 16 um pads).

Where the drop goes
-------------------

``flow/ir_layers.tcl`` repeats the static analysis on a routed database
with the instance power of the sign-off workload window, and dumps the drop
of each layer on a 1 um grid. Over the bottom data-queue macro
(``u_dat_queue.gen_sram[2]``, 175.3 to 183.7 um by 4.3 to 37.9 um) the
worst drop on each layer was as follows (mV, grid of r04).

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD, bumps of r05 (kept arrangement)
     - VSS, plan's checkerboard
     - VSS, checkerboard, new grid
   * - M9
     - 15.0
     - (no VSS strap over the macro)
     - 16.2
   * - M8
     - 15.1
     - 22.6
     - 16.6
   * - M7
     - 16.7
     - 24.3
     - 16.7
   * - M6
     - 19.7
     - 27.5
     - 17.3
   * - M5
     - 22.0
     - 29.6
     - 17.9
   * - M4 (macro pins)
     - 22.5
     - 29.7
     - 18.0

Two thirds of the drop is lateral, in the M8 and M9 mesh between the
nearest bump of the rail and the east edge (about 30 um away for either
arrangement, since the die is 186 um wide and each rail has a bump every
50 um). The last third, 7.5 mV, is the way down from M9 to the macro pins.
There each queue macro had two 0.12 um M5 strap pairs, one M7 strap pair at
the core pitch of 10.8 um, and M8 straps that stopped at the last M9 strap,
3 um short of the data macros' east half.

Fix
---

Every change is in ``flow/pdn.tcl``:

- M8 and M9 carry only the mesh, so both are filled to their limits: 2.0 um
  straps on a 6 um pitch per pair (was 8 um, and 1.2 um outside the bank
  array and east band). This adds a third to the lateral copper and puts an
  M9 strap of each net within 3 um of the east edge.
- Each queue macro gets four 0.408 um M5 pairs over its M4 supply pins (was
  two 0.12 um pairs) and three 0.544 um M7 pairs of its own, with full via
  arrays from M4 to M8. The queue grid reaches the core edge above and
  below, because pdngen can't repair the 1 um channel left there.
- No M4 or M6 track is taken in the east band, so the East buses keep their
  pin layers. M5 and M7 lose 39% of their tracks over the queue macros only.

The way down from M9 to the macro pins now costs 1.8 mV in place of 7.5.

Results
-------

Layout of the new grid with the netlist of r04 (``build/g1``): routed with
0 violations, utilization 58.0%, global routing left 2 tracks of overflow
on 2 gcell edges (1,875 after the first routes, against 2,346 in r04),
which detailed routing cleared, final setup WNS +58.9 ps at SS
and hold WNS +8.4 ps at FF (router's own report), so the grid costs no
timing.

::

    PASS  power        4 of 4 items passed, 353 s
    FAIL  ir           2 of 3 items passed, 578 s
            fail pending/*: nothing fails under the pending row fld:ir: remove the row

.. list-table:: Static drop, sign-off ``--only power,ir`` (workload 138.1 mW at TT)
   :header-rows: 1

   * - Rail
     - r04 grid, r05 bumps
     - New grid, checkerboard
     - Worst point
     - Worst bank macro
   * - VDD
     - 3.21%
     - 0.76% (5.3 mV)
     - ``gen_bank[7]`` (139.7, 34.9)
     - ``gen_bank[7]``, 0.76%
   * - VSS
     - 2.20%
     - 2.54% (17.8 mV)
     - ``u_dat_queue.gen_sram[2]`` (179.5, 20.9)
     - ``gen_bank[4]``, 1.34%

Both rails are under the 2.7% aim at every macro, with the bumps where the
plan puts them. The pending row for the drop was removed. The quick loop
(the grid rebuilt on the r04 database, both arrangements) gave 0.76% and
2.54% for the checkerboard and 1.58% and 0.83% for the arrangement of r05,
so the grid no longer depends on where the bump columns fall.

The power figure counts each macro at its Liberty power plus the
specification's 5 mW (single port) or 4 mW (two port), which sign-off adds
on top, so the macros draw 123 mW in this analysis, not 76 mW.
