r24 to r26: release 1.4.1, one flit a cycle with random nodes at every skid depth
====================================================================================

Release 1.4.1 changes the response path of the RTL that every level
carries, so all four layouts are built anew and signed off again. The
locked limits, the constraints and the floorplans are those of 1.4.

Cause
-----

Two limits of the 1.4 response path cost flit rate with three responses a
flit to random nodes (``fld_depth_tb``, seed 1, on the RTL of 706125f)::

    spread_keep  depth 6: 8000 flits in 8027 cycles, 99.66%   depth 2: 8207 cycles, 97.48%
    spread_long  depth 6: 40000 flits in 40706 cycles, 98.27% depth 2: 41367 cycles, 96.70%
    FAIL depth6 cycle 43208: spread_long: 40000 flits took 40706 cycles at depth 6, a flit rate of 98.27%, under 99%

- At skid depth 2, three responses to one bank in one flit, or two right
  behind two, held the head flit for a cycle. The lanes, the queue's pops
  and the merge each move one flit a cycle, so the cycle was never won back.
- Each bank had four result entries. Behind a bank that fell behind, the
  other banks' result queues and then their skid buffers filled, dispatch
  stopped, and the merge later lost the cycle, at every depth. The 128
  response credits hide the first hundred or so of these cycles, so
  ``spread_keep``'s 8,000 flits passed at depth 6 while the rate that the
  design sustains was 98.3%. The new run ``spread_long`` sends 40,000.

Fix
---

- A head with exactly one remaining slot that cannot go in the cycle leaves
  it in a one-entry retry register and is popped. The register sends on a
  fourth lane as soon as its bank has room, and no other slot goes to that
  bank while it waits, so each bank keeps its order. The hold is folded
  into the registered room flags, so the three slot lanes' grants are
  formed as before.
- Five result entries per bank.

Each alone does not reach the rule. With the retry register and four
result entries, ``spread_long`` gives 98.27% at depth 6 and 98.10% at depth
2 (``make rate-bench-listed-bad`` runs this as its second bad input).
Scratch simulations with five or eight result entries and no retry register
gave 97.0% at depth 2 over 40,000 flits.

Runs on the mended RTL (commit 19ad14b and later)::

    spread_clear  depth 6: 100.00%   depth 2: 100.00%
    spread_keep   depth 6: 100.00%   depth 2: 100.00%
    spread_write  depth 6: 100.00%   depth 2: 100.00%
    spread_long   depth 6: 100.00%   depth 2: 99.96%
    depth         latency 9 cycles at depths 2 and 6

A reading of the change (Design review, Release 1.4.1) found no failing
case.

Scan enable tree (r24, r25)
---------------------------

The first clean sign-off of the new RTL (r24, commit 9843fde) failed
``fld`` on slew::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 22 pins over; worst gen_pair[2].u_pair_gate.u_icg/SE 0.3315 ns (at most 0.32), u_rsp_queue.u_gate.u_icg/SE 0.3315 ns (at most 0.32)
    SIGNOFF FAIL fld (not signed off): 27 passed; failed: electrical

Both modes hold ``scan_en`` constant, so repair saw no slew on its tree,
and after placement it rebuilt parts of the tree from x1 inverters. ``make
scan-enable-report`` on that layout gave 347.5 ps worst (41 pins over 320
ps) and an insertion delay of 1,057.5 ps. The derivative had kept its tree
as placement sized it since 1.3. In the working tree (r25) the same setting
gave these routed trees:

.. list-table::
   :header-rows: 1

   * - Level
     - Tree not kept
     - Tree kept
   * - fld
     - 347.5 ps worst, 41 pins over, 1,057.5 ps insertion (r24)
     - 216.7 ps worst, 0 over, 399.4 ps insertion
   * - fld_fast (wide nets split)
     - 371.0 ps worst, 19 pins over
     - 226.6 ps worst, 0 over, 409.3 ps insertion

Every level now keeps the tree (commits cc6ab07 and e614f28). The defaults
of the scan enable settings come before the settings files, so that the
base settings can set them.

Central channel of the derivative (r26, r27)
--------------------------------------------

The second clean run (r26, commit e614f28) signed off ``fld``,
``fld_eco`` and ``fld_fast``, and stopped at the derivative's floorplan
check on its routed layout::

    FAIL density: cell area over free row area, fill and decap cells left out, at most 66% a channel
      central   115.16 x 43.32   17883  2654.7    3775.9   70.3%

The check on its placed layout, which continuous integration runs, gave
66.7%. The retry lane and the skid buffers' fourth write port sit in the
central channel. Note that the 1.4 layout of r23 already routed that channel
at 68.5%, which failed the same check, and release 1.4 did not report it.
The derivative now caps the placement density of the central channel as it
does the east channel's, and the cap is lifted before legalization. In the
working tree (r27):

.. list-table:: Channel density of the derivative
   :header-rows: 1

   * - Channel
     - r26 placed
     - r26 routed
     - cap 85 placed
     - cap 85 routed
   * - pairs
     - 55.9% to 56.3%
     - 60.3% to 62.1%
     - 58.9% to 59.2%
     - 63.4% to 65.2%
   * - central
     - 66.7%
     - 70.3%
     - 60.2%
     - 64.0%
   * - east
     - 51.6%
     - 57.5%
     - 53.8%
     - 59.8%

Caps of 62, 72, 80 and 90 gave 47.8%, 53.7%, 57.9% and 62.7% placed in the
central channel, with the pairs at up to 63.9%, 61.9%, 60.4% and 59.0%.
Eighty-five is the cap that leaves both under the rule once repair has
added its cells.

Hand-off timing sessions
------------------------

On r26, ``make handoff`` (``fld_eco``) failed its reader check again, as in
r23::

    FAIL: build/handoff/fld_top_SS.lib: n_ring_out[0] clock-to-output 251.6 ps late, 258.7 ps in the timing session func SS, apart by more than 5 ps

The output's NOR gate has the ring port gate's held input on pin A and the
register on pin B. The timing session gave the gate the slew of its held
input (127 to 174 ps from the INVx1 that drives ten gates), 43.9 ps at its
output where the table gives 19.2 ps for pin B, and that cost the output
buffer 8.5 ps. The view writer leaves the held input out. The sessions now
disable the arcs from every input that the held nets reach through buffers
and inverters (commit bea6379), and a rerun of the hand-off on r26 passed,
with ``n_ring_out[0]`` at 250.3 ps in the session against 251.6 ps in the
view.

Sign-off (r28)
--------------

A clean clone of commit bea6379, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"``::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project checks passed on all four routed netlists, the floorplan check
passed on every routed layout, and the routed netlists of the grade and the
derivative are equivalent to the 1.1 RTL. The routed DEFs of ``fld``,
``fld_eco`` and ``fld_fast`` are byte-equal to r26's. The run took 81
minutes. Commit a329da5 later gave both channel caps one macro query, and
with it the derivative's placed and routed DEFs and the placed DEF of
``fld`` are byte-equal to r28's.

.. list-table:: r23 (release 1.4) against r28 (sign-off, and the project checks for power share)
   :header-rows: 1

   * - Figure
     - fld
     - fld_eco
     - fld_fast
     - fld_compact
   * - setup slack, ps
     - +41.8, then +69.7
     - +41.2, then +37.0
     - +32.5, then +30.8
     - +16.4, then +34.9
   * - hold slack, ps
     - +8.5, then +7.4
     - +7.3, then +4.3
     - +8.8, then +7.2
     - +9.4, then +11.9
   * - workload power at TT, mW
     - 135.6, then 136.2
     - 135.8, then 136.4
     - 148.5, then 148.9
     - 135.9, then 136.4
   * - logic cells
     - 38,957, then 40,797
     - 39,423, then 41,227
     - 38,444, then 40,555
     - 39,573, then 41,116
   * - placed cells
     - 49,002, then 52,822
     - 49,827, then 53,548
     - 49,501, then 55,863
     - 57,363, then 55,795
   * - worst rail drop
     - VSS 2.53%, then VSS 2.53%
     - VSS 2.53%, then VSS 2.53%
     - VSS 2.79%, then VSS 2.79%
     - VDD 1.76%, then VDD 1.78%
   * - idle share
     - 3.2%, then 3.3%
     - 3.1%, then 3.3%
     - 3.4%, then 3.1%
     - 3.7%, then 3.3%
   * - mutants, all and control
     - 29 of 30 and 17 of 20, unchanged
     - 29 of 30 and 17 of 20, unchanged
     - 29 of 30 and 17 of 20, unchanged
     - 29 of 30 and 17 of 20, unchanged

The worst endpoint classes (``runs/excerpt.py --classes``)::

    fld          +69.7 ps  u_rsp_queue.avail_three[*]  from u_alloc.read_ptr[0]$_DFF_P_
    fld_eco      +37.0 ps  u_err_report.packed_event[*][*]  from u_decoder.lane_code[1][0]$_DFF_P_
    fld_fast     +30.8 ps  gen_bank[*].u_bank.u_sram.u_macro  from u_alloc.read_ptr[1]$_SDFF_PP0_
    fld_compact  +34.9 ps  gen_bank[*].u_bank.res_entry[*]  from gen_bank[4].u_bank.r_tag[7]$_DFFE_PP_

The worst class of ``fld`` ends at dispatch's room flags, which now also
take the retry register's hold, at +69.7 ps. The worst classes of the other
levels lie outside the change. The derivative gained 18.5 ps of setup, and
its central channel is no longer its densest. Each bank's fifth result entry and the fourth
write port of its skid buffer add about 1,800 logic cells. The mutant
survivors are those of 1.4 (Testbench, Surviving mutants).

Hand-offs
---------

On the r28 build, ``make -j 3 handoff``, ``fast-handoff`` and
``compact-handoff`` wrote and read back every view. The clock-to-output of
each view lies 1.3 to 2.3 ps (``fld_eco``), 0.9 to 3.0 ps (``fld_fast``)
and 0.4 to 1.4 ps (``fld_compact``) after its timing session.

Open and unchecked
------------------

- The fall-to-pin delay of the port gates is not timed.
- The retry register is not in the protocol models.
- No release run (``--release``) was made for 1.4.1.
