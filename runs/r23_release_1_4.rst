r23: release 1.4, port outputs low from the fall of a reset and spread responses near one flit a cycle
=======================================================================================================

Release 1.4 changes the RTL that every level carries, so all four layouts
are built anew from it and signed off again. The locked limits, the flow's
settings and the floorplans are those of 1.3.1.

Cause
-----

Resets. Only the four reset-synchronizer flops take the asynchronous
reset. The port registers (``s_alloc_ready`` in the allocation path, the
East valids in the output buffers, the credit pulses, ``n_ring_out``) take
the synchronous one, so after ``rst_n`` fell they kept their values until
the next ``clk`` edge, and the handshakes completed at that edge. The bench's
new checks on the released RTL (commit 67e990a's design)::

    reset_core: 20 resets in traffic, high 20 ps after the fall / at the first edge: s_alloc_ready in 20 / 20, an East valid in 18 / 18, a credit in 14 / 14
    FAIL fld cycle 1609: s_alloc_ready e_home_valid e_rsp_valid high 20 ps after rst_n fell
    reset_ring: 14 response frames cut, n_ring_out not idle during the ring reset in 12
    FAIL fld cycle 4454: n_ring_out c0 0.02 ns after ring_rst_n fell, idle bytes during the ring reset

Rate. Three completions a flit to random entries ran below one flit a cycle
(``fld_depth_tb``, the new ``spread_`` runs, on the released RTL)::

    spread_clear  depth 6: 680 cycles, 100.00%   depth 2: 883 cycles, 77.01%
    spread_keep   depth 6: 8526 cycles, 93.83%   depth 2: 12373 cycles, 64.66%
    spread_write  depth 6: 100.00%               depth 2: 86.90%

Four things combined. Every checked response went into the write-back
buffer, so each took two cycles of the bank's single port. The room counter
of dispatch freed a skid entry on the registered ``skid_pop``, three cycles
after its slot left, so a bank with two entries took at most two responses
in three cycles. A slot waited for the room of every earlier slot's bank.
And the head flit held every other bank while one bank was full.

Fix
---

- Port gates. ``s_alloc_ready``, the East valids, the credit pulses, bit 31
  of ``n_err_report`` and ``n_ring_out`` are ANDed with a copy of their
  domain's synchronizer output, which falls through the synchronizer's
  asynchronous clear and rises two edges after the port. A gate on the port
  itself was tried first and rejected: a pulse shorter than a cycle reopened
  it over the old register value (the bench's short ring cuts found it).
  The constraints mark the synchronizers' release to the gated pins false,
  with the bench's check of the outputs through the clear as the reason.
  Timing does not carry the fall through the asynchronous clear, so the
  fall-to-pin delay is not timed.
- Only entries that change are written back. The bank reports each read in
  its cycle, so dispatch's room is the skid buffer's free entries, and a
  bank that will read in the next cycle promises it one cycle ahead, so that
  dispatch may send one slot more. A slot waits only for its own bank, and
  the flit behind the head uses the lanes of the head's sent slots.
- The reading of the changed plan (design review F4 to F8) found that with
  fewer write-backs a stream of reads that leave their entries could hold
  off the last write-back, and with it an allocation to that entry, as long
  as the stream lasted. Once an allocation has waited a cycle, the
  write-back buffer now goes ahead of reads.

Runs on the mended RTL (``make rate-bench``, ``make depth-bench``)::

    spread_clear  depth 6: 100.00%   depth 2: 100.00%
    spread_keep   depth 6: 99.66%    depth 2: 97.48%   FAIL depth2 cycle 10709: spread_keep: 8000 flits took 8207 cycles at depth 2, a flit rate of 97.48%, under 99%
    spread_write  depth 6: 100.00%   depth 2: 100.00%
    depth         latency 9 cycles at depths 2 and 6 (10 at depth 2 before)

``spread_keep`` at depth 2 stays a listed miss in ``tb/pending``. A flit
with three responses to one bank (1 in 64 with random nodes), or with two
right behind two, cannot put them all in a two-entry skid buffer in one
cycle, so the head waits a cycle, and the response queue and the merge move
one flit a cycle, so that cycle is not won back. A scratch bench of the
same traffic gave 99.3% at depths 3 to 5. The built levels use depth 6.

Sign-off
--------

A clean clone of commit e836fbb, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"``.
``fld`` passed, and ``fld_eco`` failed one check::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 63.2 ps (at most 60), u_err_report.masked_first[7]$_DFF_P_/CLK; 39 of 9935 pins over

The ECO joined each new flop's clock pin to the nearest leaf of its gate,
and on the new 1.0 layout that put 22 of the error report's new flops on one
leaf (``clknet_leaf_12__10975_``). ``eco/eco.tcl`` now takes the nearest
leaf that still has room, below the load of the gate's most loaded leaf
(commit 08ddb45). With that script in the same clone, the ECO stage, its
sign-off and the rest of the ``signoff`` target ran step by step::

    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project checks passed on all four routed netlists, the routed netlists
of the grade and the derivative are equivalent to the 1.1 RTL, and the
grade's clock arrival at the port registers stays within 20 ps of
``fld_eco``'s (+15.2 ps in sign-off). The layouts took 35 minutes for
``fld`` with its sign-off, and about 50 more for the rest.

.. list-table:: r22 against r23 (sign-off, and the project checks for power share)
   :header-rows: 1

   * - Figure
     - fld
     - fld_eco
     - fld_fast
     - fld_compact
   * - setup slack, ps
     - +51.3, then +41.8
     - +44.3, then +41.2
     - +27.9, then +32.5
     - +69.4, then +16.4
   * - hold slack, ps
     - +6.5, then +8.5
     - +6.5, then +7.3
     - +6.5, then +8.8
     - +11.7, then +9.4
   * - workload power at TT, mW
     - 138.1, then 135.6
     - 138.3, then 135.8
     - 152.7, then 148.5
     - 138.6, then 135.9
   * - logic cells
     - 38,638, then 38,957
     - 39,071, then 39,423
     - 37,832, then 38,444
     - 38,694, then 39,573
   * - placed cells
     - 49,035, then 49,002
     - 49,755, then 49,827
     - 49,588, then 49,501
     - 51,689, then 57,363
   * - worst rail drop
     - VSS 2.54%, then VDD 0.76%, VSS 2.53%
     - VSS 2.54%, then VDD 0.76%, VSS 2.53%
     - VSS 2.79%, then VDD 0.90%, VSS 2.79%
     - VDD 1.76%, then VDD 1.76%, VSS 0.93%
   * - idle share
     - 2.7%, then 3.2%
     - 2.7%, then 3.1%
     - 2.7%, then 3.4%
     - 3.7%, then 3.7%
   * - mutants, all and control
     - 29 of 30 and 18 of 20, then 29 of 30 and 17 of 20
     - 29 of 30 and 18 of 20, then 29 of 30 and 17 of 20
     - 29 of 30 and 18 of 20, then 29 of 30 and 17 of 20
     - 29 of 30 and 18 of 20, then 29 of 30 and 17 of 20

Workload power falls by 2.5 to 4.2 mW at every level, because responses
that leave their entries as they were no longer write the bank. The
derivative lost 53 ps of setup slack and gained 5,674 placed cells. Its
worst classes (``runs/excerpt.py --classes``) are::

    class   +16.4 ps  gen_bank[*].u_bank.u_sram.u_macro  from u_alloc.read_ptr[1]$_DFF_P_
    class   +31.5 ps  gen_bank[*].u_bank.read_promised  from u_rsp_queue.second_entry[5]$_DFFE_PP_
    class   +35.4 ps  gen_bank[*].u_bank.res_entry[*]  from gen_bank[5].u_bank.r_tag[1]$_DFFE_PP_

The allocation FIFO head reaches the bank SRAM through the hazard compare,
as in 1.3.1, and the read promise is new; repair works harder in its
denser channels. The survivors are 2 and 102 of 1.3.2 and two new ones
in ``read_next_ok`` (Testbench, Surviving mutants). Coverage falls from 100%
to 99.9% of lines and branches: one branch of the second flit's fit, three
of its slots on one bank, is not reached.

Open and unchecked
------------------

- ``spread_keep`` at depth 2 is a listed miss (97.48%).
- The fall-to-pin delay of the port gates is not timed.
- ``make -j 3 fast-handoff`` and ``compact-handoff`` wrote and read back
  every view on this build. ``make -j 3 handoff`` (``fld_eco``) first failed
  on every gated output, because the view writer keeps no false path
  (``e_home_valid`` 684.7 ps late against 561.0 ps in its session at SS);
  with the gates held open in the views and sessions (commit d4312a4) it
  still fails on ``n_ring_out[0]``, 240.0 against 247.6 ps, over the 5 ps
  allowed.
- The ``alloc`` step added after this run (commit 34d8127) ran on the RTL of
  every level in the bench, not in this sign-off.
- No release run (``--release``) was made for 1.4.
