r04: frozen RTL, whole sign-off run
===================================

The frozen RTL (queue entries spread over their macros) was synthesized,
placed, routed and merged to GDS with the fixed outline, and the testbench
now drives its pins from processes of its own. The whole sign-off run
(``--record``) passed 27 checks and failed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - logic cells at synthesis
     - 38,464
     - 38,414
   * - placed cells
     - 48,302
     - 48,357
   * - setup slack at SS
     - +52.1 ps
     - +64.3 ps
   * - hold slack at FF
     - +8.8 ps
     - +9.4 ps
   * - clock skew, port skew
     - 45.6, 25.6 ps
     - 29.1, 14.5 ps
   * - gatesim
     - 0 of 13
     - 24 of 24
   * - rtl, equiv, structure, crossings
     - could not run
     - pass
   * - power at TT, workload
     -
     - 138.1 mW (macros 123.1 mW: Liberty power plus 5 or 4 mW each)
   * - static drop VDD, VSS
     -
     - 1.72%, 4.19%

::

    FAIL  ir           1 of 2 items passed, 885 s
            fail drop/VSS: 4.1851 % (at most 3), 29.3 mV at
            u_dat_queue.gen_sram[2].u_sram.u_macro (179.518, 20.88)

The VSS bumps of the checkerboard stood at x = 50, 100 and 150 um, so the
data queue's macros against the east edge, which draw 12 mW in one column,
were fed from 30 um away, while VDD had a column of bumps at 175 um. The
bump array now has shared rows at y = 25, 75 and 125 um, over the bank
pairs and the central channel, with the rails alternating along them half a
pitch apart (VDD columns from 3 um, VSS from 28 um). Each rail keeps its 50
um pitch, and both have a column over the east band (VDD at 153 um, VSS at
178 um).

The project checks on the routed netlist passed: all 21 chains shift, no
control output is unknown after reset, SLVT is 1.3% of cells, and
standard-cell power with null flits is 2.8% of full load (0.42 of 15.1 mW at
TT, with the extracted parasitics).

Not run in this record: the hand-off views were written from run r03's
database only.

Worst paths
-----------

The timing reports of r04 itself were not kept. The whole run of r05 timed
the same routed layout with the same figures, and its reports give these
paths (``python3 runs/excerpt.py``):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Start
     - End
   * - func, setup at SS
     - +64.3 ps
     - ``gen_bank[6].u_bank.r_tag[2]``
     - ``gen_bank[6].u_bank.res_entry[79]``
   * - func, hold at FF
     - +9.4 ps
     - ``u_err_report.n_err_report[23]``
     - ``u_err_report.entry[9][25]`` (SI)
   * - shift, setup at SS
     - +421.0 ps
     - ``u_ring.hs_addr[4]``
     - ``u_core_regs.hs_rdata[1]`` (1 ns max delay)
   * - shift, hold at FF
     - +9.4 ps
     - ``u_err_report.n_err_report[23]``
     - ``u_err_report.entry[9][25]`` (SI)

The setup path is the bank's tag compare into the result entry (arrival
1.188 ns against 1.252 ns required), the hold path a scan hop between two
flops of the error log on the same leaf buffer. The worst static drop per
rail of that layout, with the bumps of r05: VDD 3.21% (22.5 mV) at the
bottom data-queue macro, VSS 2.20% (15.4 mV) at the middle one.
