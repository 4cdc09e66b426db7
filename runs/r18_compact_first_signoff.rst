r18: compact derivative, first routed layout and its sign-off
==============================================================

The kept candidate of r17 (F, the east channel capped at 72% in global
placement) went to GDS and through a whole sign-off run of ``fld_compact``
twice, from the changes that commit 3e826f9 holds, in ``build/`` with
``-j 10``. Neither run had ``--record``, so each ended FAIL on the
``record`` check alone once the layout passed.

First run
---------

The first routed layout had the released tree and repair. Sign-off::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 107 pins over; worst clockgate$_370/SE 0.672 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.050142 ns (at most 0.05),
          u_core_regs.err_status_clear[7]$_DFF_P_/CLK at 0.2492, mean 0.2993
    SIGNOFF FAIL fld_compact (not signed off): 27 passed; failed: clocks, electrical, record

Every pin over the slew limit was on the ``scan_en`` tree (52 clock-gate
enables, 41 buffer inputs of the tree, three scan-out gates). The inverter
``rebuffer3580`` at the north edge drove 20 of them across the die. Placement
had made it ``INVx8`` while ``scan_en`` was free, and the later stages,
whose modes both hold ``scan_en`` constant, had shrunk it to ``INVx1``. The
port skew came from the tree (r17). The fixes are the derivative's
``scan_enable_keep`` and ``port_clock_window`` settings, and the layout was
built again from the tree.

Second run
----------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fld_compact: run once with --record
    SIGNOFF FAIL fld_compact (not signed off): 29 passed; failed: record

The routed DEF has the sha256 ``00e5f7f5ea4e``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fld_compact
     - fld_eco (1.1, r13)
   * - die
     - 171.72 x 141.75 um, 24,341 um2
     - 185.87 x 154.44 um, 28,705 um2
   * - setup, func SS
     - +58.3 ps
     - +44.3 ps
   * - hold, FF
     - +9.1 ps
     - +6.5 ps
   * - shift, setup
     - +390.6 ps
     - +301.8 ps
   * - clock skew, port skew (func SS)
     - 94.1 ps, 30.3 ps
     - 50.5 ps, 19.6 ps
   * - mean ``clk`` arrival at the port registers, SS
     - 300.9 ps
     - 300.1 ps
   * - static drop VDD, VSS
     - 1.76%, 0.92%
     - 0.76%, 2.54%
   * - workload power, TT
     - 138.4 mW
     - 138.3 mW
   * - cells: synthesized, logic, placed
     - 38,917, 38,694, 49,210
     - 39,336, 39,071, 49,755
   * - placed utilization
     - 68.8%
     - 58.2%
   * - wire length
     - 385,643 um
     - 415,515 um
   * - mutants (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Static drop
-----------

The drop was run on this first routed layout with the block's own offset on
the bump array: VSS from (12.0, 33.5) um with 12 pads and a column over the
data queue, VDD from (37.0, 8.5) um with 9 pads. VSS, at 2.54% in 1.1 with
about 8 pads and no column over the data queue, fell to 0.92%. VDD rose from
0.76% with 12 pads to 1.76% with 9, both under the 2.8% at which the wider
M5 to M7 straps would have been needed::

    rail  status  worst_%  limit_%  worst_mV  average_mV  worst point
    VDD   pass      1.765      3.0      12.4        2.99  macro_clock_buffer_10 (158.544, 33.750)
    VSS   pass      0.922      3.0       6.5        2.24  gen_bank[6].u_bank.u_sram.u_macro (84.878, 28.776)

Worst paths by class and port slack
-----------------------------------

From ``runs/excerpt.py --classes``, functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - fld_compact (ps)
     - fld_eco (ps)
   * - ``gen_bank[*].u_bank.res_entry[*]`` from ``r_tag``
     - +58.3
     - +51.3
   * - ``gen_bank[*].u_bank.u_sram.u_macro`` from ``u_alloc.read_ptr``
     - +72.1
     - +69.9
   * - ``gen_bank[*].u_bank.skid_count[*]`` from the response queue head
     - +82.0
     - +44.3
   * - ``u_err_report.err_count[*]``, ``entry[*][*]``
     - +100.3 (entry)
     - +45.7, +54.3

.. list-table::
   :header-rows: 1

   * - Interface
     - fld_compact (ps)
     - fld_eco (ps)
   * - ``w_*`` in
     - +75.5
     - +79.5
   * - ``w_crd_*`` out
     - +216.9
     - +208.7
   * - ``s_*`` in
     - +235.9
     - +233.4
   * - ``s_alloc_ready`` out
     - +313.5
     - +271.1
   * - ``e_*_ready`` in
     - +73.2
     - +71.8
   * - ``e_*`` out
     - +162.9
     - +177.8
   * - ``n_err_*`` out
     - +162.7
     - +255.2
   * - ``n_ring_*`` in, out
     - +2,570.5, +2,510.5
     - +2,714.6, +2,720.2

The worst path is now the bank's tag compare, which lies in one pair
channel. The response queue head into the skid counts, the worst path of
1.1, gained 38 ps, because the central channel is shorter.

Project checks
--------------

On the routed netlist (``make compact-final-checks``) and against the 1.1
RTL (``make compact-final-equivalence``)::

    SCAN SHIFT PASS    21 chains flushed, 9,888 flops
    RESET X PASS       RTL and routed netlist, no unknown control output
    VT MIX PASS        SLVT 2.0% (LVT 28.2%, RVT 69.7%)
    IDLE POWER PASS    3.0% of full load (0.461 of 15.317 mW)
    floorplan check    7 of 7, the densities of r17
    equivalence        EQUIVALENT (exit 0)

Not done
--------

- The skew over all registers, 94.1 ps, is nearly twice that of 1.1.
  Sign-off sets no limit on it, and the tree builder's own figure was 92 ps
  before routing.
- ``make compact-handoff`` on this build wrote and read back every view,
  and each view's clock-to-output is within 2.5 ps of its timing session.
  The clean-checkout run (r19) repeats it.
