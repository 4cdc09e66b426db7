r11: release 1.1 from a clean checkout, SIGNOFF PASS on fld and fld_eco
========================================================================

A clean clone of commit 10cca75, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"``.
That rebuilt 1.0 to GDS, ran its project checks and signed it off as
``fld``, then applied the ECO to that routed database, ran the project checks
on the ECO's routed netlist and signed it off as ``fld_eco``. It took 46
minutes: 2 for the 1.0 layout, 16 for the 1.0 sign-off run, 6 for the ECO
and its project checks, and 18 for the ECO's sign-off run. ``make -j 3
handoff`` then wrote the 1.1 views in 3 minutes and read each one back.

::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The rebuilt 1.0 layout is byte-equal to that of r07, and its figures equal
r07's but for the workload power, 138.1 mW against 138.0 mW. The bench's
single-port macro model now drives X after an edge without ``ce_in`` (r09),
and Verilator turns those bits into values that toggle.

The ECO
-------

The patch and the layout stage are those of r10, run e9 with the scan
enable of each new flop moved to its nearest leaf.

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
     - 98 and 139
   * - cells added, as sign-off counts them
     - 1,345
   * - cells removed
     - 625
   * - start cells moved
     - 0
   * - cells swapped to SLVT in place after routing
     - 46 (23 start cells, 23 new)
   * - nets routed anew by the stage, nets rerouted as sign-off counts them
     - 2,054, 2,977
   * - scan chain ``core_2``
     - 482 to 532 flops

The frozen check, against the 1.0 routed layout::

    PASS  frozen       6 of 6 items passed, 324 s
        pins 0 changes; pin_order 0 changes; outline 0 changes
        placement 0 changes (frozen.except allows 625)
        clock_tree 0 changes (frozen.except allows 50)
        listed: 0 frozen.except names that match no change

The goals of the ECO held: cells added 1,345 (at most 1,800), cells removed
625 (at most 650), cells moved 0, nets rerouted 2,977 (at most 3,500).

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
     - +40.4 ps
     - ``u_core_regs.err_mask[12]`` to ``u_err_report.masked_count[1]``
   * - func, hold at FF
     - +6.5 ps
     - +6.1 ps
     - ``u_err_report.entry[0][23]`` to ``u_err_report.packed_event[5][15]``
       (scan)
   * - shift, setup at SS
     - +422.0 ps
     - +266.9 ps
     - ``u_ring.hs_addr[4]`` to ``u_core_regs.err_mask[8]`` (1 ns max delay)
   * - shift, hold at FF
     - +6.5 ps
     - +6.1 ps
     - as the functional hold path

The setup path is the new masked count: the mask bit, the lane's code
compare and the adder of the masked lanes. The layout stage read +15.4 ps
on its own extraction, and the threshold stage had taken it from -35.6 ps.
Clock skew is 49.9 ps (49.2 in 1.0), and the port registers stay within
19.6 ps of the mean in the functional mode (25.7 ps in shift).

Other figures of ``fld_eco``: power 138.3 mW at TT, static drop VDD 0.76%
and VSS 2.54%, 39,071 logic cells (39,336 with buffers and ties), 49,755
placed, coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20,
gate-level simulation 24 of 24 on the patched 1.0 netlist and on the ECO's
routed netlist, ``rtl`` with the same 592 bank points on random cycles as
1.0.

Project checks on the ECO's routed netlist (``build/checks/eco``): 21
chains flushed, no unknown control output after reset on the patched RTL
and on the netlist, SLVT 1.4% of the cells, idle power 2.7% (0.407 of
15.272 mW of standard cells at TT), and the floorplan and scan check with
core chains of 483 to 532 flops.

What was not checked
--------------------

- The ECO's own equivalence job (``make eco-equivalence``, run on this
  build afterwards) ends NOT-EQUIVALENT on the ECO's netlist, at
  ``n_err_report[0]`` in frame 894, with 4,011 registers left without a
  partner (3,971 when the synthesis hints are left out). It ends the same
  on the 1.0 netlist patched in the same way, and proves the fresh
  synthesis of the patched RTL. Sign-off's ``equiv`` and ``rtl`` prove the
  ECO's netlist, and the patch's own proofs in ABC settle every register
  input of the changed units. The cause was not found here, so the job was
  not part of ``make signoff`` and stood in ``signoff/pending``. It was the
  patch's proofs holding ``test_mode`` low (r10, e10), and r13 replaces
  this layout.
- The sign-off compares the ECO with the 1.0 synthesized netlist patched in
  the same way, not with the fresh synthesis of the patched RTL, against
  which the bank's forwarding points stayed undecided (r10, e7).
- The four-state bench ran on the patched RTL outside sign-off only.
- DRC ran on the deck's sample of 61 of the 304 windows.
