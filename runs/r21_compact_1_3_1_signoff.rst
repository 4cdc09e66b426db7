r21: release 1.3.1 from a clean checkout, SIGNOFF PASS on all four levels
===========================================================================

A clean clone of commit 95e781d, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in
68 minutes. It rebuilt 1.0, the 1.1 ECO and the 1.1 GHz grade and signed
them off, then built the compact derivative with the tree of r20 to GDS,
ran its project checks and the equivalence check of its routed netlist
against the 1.1 RTL, and signed it off::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_compact: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The routed DEFs of 1.0, 1.1 and the grade are byte-equal to those of r19
(sha256 ``3114cf622bcc``, ``b9609ee9cfe0`` and ``99f1dbd39322``), and their
rows in ``runs/signoff.csv`` did not change. The derivative's routed DEF
(``21a4d05c99b5``) is byte-equal to the layout that r20 signed off, and the
record replaced five of its rows (setup, hold, power, cell area and wire
length).

Clocks of the derivative::

    port_skew/func/SS/clk     0.011428 ns (at most 0.05), u_ingress.w0_flit[6]$_DFF_P_/CLK
                              at 0.3289, mean 0.3174; 0 of 820 port registers over
    port_skew/shift/SS/clk    0.025055 ns (at most 0.5), u_rsp_queue.read_pointer[2]$_DFFE_PP_/CLK
                              at 0.3425, mean 0.3174; 0 of 2120 port registers over
    slew/func/TT              31.023 ps (at most 60); 0 of 9892 pins over
    figures: clock_skew_ns=0.043175 setup_slack_ns=0.069402 hold_slack_ns=0.01172

.. list-table:: The derivative before and after
   :header-rows: 1

   * - Figure
     - 1.3 (r19)
     - 1.3.1 (r21)
   * - clock skew over all registers, SS
     - 94.1 ps
     - 43.2 ps
   * - port skew, SS, functional (shift) mode
     - 30.3 ps (54.0 ps)
     - 11.4 ps (25.1 ps)
   * - port-register clock buffers
     - 11, in front of 63 registers
     - 0 (``port_clock_window`` 0)
   * - hold repair cells
     - 5,651
     - 7,785
   * - setup at SS, hold at FF
     - +58.3 ps, +9.1 ps
     - +69.4 ps, +11.7 ps
   * - shift mode setup at SS
     - +390.6 ps
     - +391.3 ps
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 300.9, 222.1, 177.5 ps
     - 317.4, 235.1, 188.3 ps
   * - mean ``ring_clk`` arrival, SS, TT, FF
     - 155.6, 117.0, 94.7 ps
     - 155.0, 116.4, 94.3 ps
   * - workload power at TT
     - 138.4 mW
     - 138.6 mW
   * - static drop VDD, VSS
     - 1.76%, 0.92%
     - 1.76%, 0.92%
   * - cells: synthesized, logic, placed
     - 38,917, 38,694, 49,210
     - 38,917, 38,694, 51,689
   * - standard-cell area, placed utilization
     - 7,569 um2, 68.8%
     - 7,699 um2, 69.4%

Release run
-----------

``signoff run signoff/fld_compact.toml --release -j 12`` on the same build,
with its own output folder, took 11 minutes::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Project checks of the derivative
--------------------------------

::

    SCAN SHIFT PASS    21 chains flushed, 9,888 flops
    RESET X PASS       RTL and routed netlist, no unknown control output
    VT MIX PASS        SLVT 4.6%
    IDLE POWER PASS    3.7% of full load (0.577 of 15.570 mW)
    floorplan check    7 of 7 on the routed layout, every channel at or under 65.5%
    equivalence        EQUIVALENT (exit 0), routed netlist against the 1.1 RTL

The idle share rose from 3.0% to 3.7%. Most of it is the ``clk`` tree,
whose idle power went from 0.195 to 0.285 mW, because the buffers that the
builder put on the root net ahead of the region gates switch in idle too.
SLVT rose from 2.0% to 4.6% of the cells, which we did not trace to a step
of repair.

Hand-off
--------

On the same build ``make -j 3 compact-handoff`` (3.8 minutes) wrote and
read back every view of the derivative, and its bad cases failed with their
messages (the view written from the flow's parasitics, for one, lies 16.8
ps from its session at ``w_crd_home``). The six timing sessions equal
sign-off's slack to 0.1 ps (func SS +69.4 ps, FF hold +11.7 ps), each
view's clock-to-output lies within 2.4 ps of its session, and the drop
summary quotes VDD 1.76% and VSS 0.92% for the DEF ``21a4d05c99b5``. The
worst port slack at SS is +72.7 ps into the East interface and +120.4 ps
into the West (+73.2 and +75.5 ps in 1.3).

Not checked
-----------

- The DRC deck ran on a sample of the die's windows, as in every record.
- The hand-offs of 1.1 and the grade were not rebuilt, because their
  layouts did not change.
