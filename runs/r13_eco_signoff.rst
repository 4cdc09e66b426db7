r13: release 1.1 from a clean checkout, SIGNOFF PASS on fld and fld_eco
========================================================================

A clean clone of commit 616bbeb, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"``.
It rebuilt 1.0 to GDS, ran its project checks and signed it off as ``fld``,
then applied the ECO to that routed database, ran the project checks on the
ECO's routed netlist and signed it off as ``fld_eco``, in 43 minutes. In the
same build ``make eco-equivalence`` then proved the ECO's routed netlist
against the patched RTL, ``make -j 3 handoff`` wrote the 1.1 views and read
each one back, and the release run followed (below). This run replaces r11,
whose patch had been proved with ``test_mode`` held low (r10, e10).

::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The rebuilt 1.0 layout is byte-equal to that of r07 and r11, with r11's
figures.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - registers with a changed input (copied cones)
     - 257
   * - new flops, scan, on their unit's region gate
     - 50
   * - cells of the logic difference (flops included)
     - 1,016
   * - buffers that isolate start nets from distant new loads
     - 231
   * - buffers added and cells sized by repair, new cells only
     - 97 and 136
   * - cells added, as sign-off counts them
     - 1,345
   * - cells removed
     - 625
   * - start cells moved
     - 0
   * - cells swapped to SLVT in place after routing
     - 52 (29 start cells, 23 new)
   * - nets routed anew by the stage, nets rerouted as sign-off counts them
     - 2,055, 2,945
   * - scan chain ``core_2``
     - 482 to 532 flops

The frozen check, against the 1.0 routed layout::

    PASS  frozen       6 of 6 items passed
        pins 0 changes; pin_order 0 changes; outline 0 changes
        placement 0 changes (frozen.except allows 625)
        clock_tree 0 changes (frozen.except allows 50)
        listed: 0 frozen.except names that match no change

The goals of the ECO held: cells added 1,345 (at most 1,800), cells removed
625 (at most 650), cells moved 0, nets rerouted 2,945 (at most 3,500).

Timing before and after
-----------------------

Worst slack of the sign-off runs (``python3 runs/excerpt.py``).

.. list-table::
   :header-rows: 1

   * - Mode, check
     - 1.0 (fld)
     - 1.1 (fld_eco)
     - 1.1 worst path
   * - func, setup at SS
     - +51.3 ps
     - +44.3 ps
     - ``u_rsp_queue.head_valid`` to ``gen_bank[2].u_bank.skid_count[2]``
   * - func, hold at FF
     - +6.5 ps
     - +6.5 ps
     - ``u_alloc.fifo_entry[214]`` to ``u_alloc.fifo_entry[160]`` (scan),
       as in 1.0
   * - shift, setup at SS
     - +422.0 ps
     - +301.8 ps
     - ``u_ring.hs_addr[4]`` to ``u_core_regs.err_mask[11]`` (1 ns max
       delay)
   * - shift, hold at FF
     - +6.5 ps
     - +6.5 ps
     - as the functional hold path

The worst setup path is no longer the ECO's: the bank's skid count, whose
source net now also feeds new cells behind an isolation buffer. The routed
ECO read -38.1 ps on the flow's extraction before the threshold stage and
+22.6 ps after it. Clock skew is 50.5 ps (49.2 in 1.0), and the port
registers stay within 19.6 ps of the mean in the functional mode (25.7 ps
in shift).

Other figures of ``fld_eco``: power 138.3 mW at TT (macros 123.2 mW),
static drop VDD 0.76% and VSS 2.54%, 39,071 logic cells (39,336 with
buffers and ties), 49,755 placed, coverage 100% of lines and branches,
mutants 29 of 30 and 18 of 20 (the three survivors of 1.0), gate-level
simulation 24 of 24 on the patched 1.0 netlist and on the ECO's routed
netlist, ``rtl`` with the same 592 bank points on random cycles as 1.0.

Project checks on the ECO's routed netlist (``build/checks/eco``): 21
chains flushed, no unknown control output after reset on the patched RTL
and on the netlist, SLVT 1.5% of the cells, idle power 2.7% (0.408 of
15.270 mW of standard cells at TT), and the floorplan and scan check with
core chains of 483 to 532 flops.

Release run
-----------

``signoff run signoff/fld_eco.toml --release -j 10`` on the same build,
after the hand-off, applied the release bars: nothing open, and every
figure compared with the rows that this run recorded in
``runs/signoff.csv``.

::

    PASS  frozen       6 of 6 items passed, 155 s
    PASS  rtl          7 of 7 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fld_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The hand-off ran twice. The first ``make -j 3 handoff`` failed in a bad
case, where two bad cases wrote the same copy of the slow view at once;
commit f1cf5cd gives the view-mode case a folder of its own, and the second
run passed every reader and bad case.

What was not checked
--------------------

- The sign-off compares the ECO with the 1.0 synthesized netlist patched in
  the same way, not with the fresh synthesis of the patched RTL, against
  which the bank's forwarding points stayed undecided (r10, e7). Our own
  equivalence job compares with the RTL and proves the routed netlist.
- The four-state bench ran on the patched RTL outside sign-off only.
- DRC ran on the deck's sample of 61 of the 304 windows.
