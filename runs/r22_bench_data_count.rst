r22: release 1.3.2, a directed run for every bank's data count and the grade's exact bench clock
=================================================================================================

Release 1.3.2 changes the testbench alone. The RTL, the constraints, the
flow and the four layouts are those of 1.3.1.

Cause
-----

Mutant 24 of the grade's mutant check holds bit 1 of bank 6's data count at
0 on data responses, so a response with two or three data flits to that
bank is counted as zero or one. No run was built to check a bank's data
count. The random runs reached the case by chance, and which run did so
depended on the period. The same change, applied by hand to a copy of the
1.1 RTL (``tests/cases/bank6_data_count.patch``), was run through every run
of the 1.1 bench with sign-off's seed and start state. At 0.910 ns, the
period that the bench applied for the grade until now, no run fails::

    1.0   illegal:    BENCH FAIL  FAIL fld cycle 4312: e_rsp lane 1 node 6 tag 204 check bits 2aa60, expected 00002
    0.91  every run:  BENCH PASS
    0.909 reset_ring: BENCH FAIL  FAIL fld cycle 6090: e_rsp lane 1 node 6 tag 236 check bits 08fa0, expected 00002

The bench also drove its clock with ``#(period_ns / 2.0)`` at 1 ps
precision, so 0.909 ns ran as two phases of 455 ps, and sign-off's bench
item read "period_ns is 0.909; the runs applied 0.91 ns".

Fix
---

- The clock is split into whole picoseconds, the odd one in the low phase
  (455 ps low and 454 ps high at 0.909 ns, 500 and 500 at 1.0 ns). The
  depth bench drives its clock the same way. At 1.0 ns every run is
  unchanged.
- A new run, ``data_count``, written from the interface specification. At
  every bank it allocates data entries with remainders of 1 to 3 and answers
  each with a data response of 0 to 3 data flits, with both data opcodes.
  It then sends pairs of responses to one entry, the second one after the
  first has been written back (far) or close behind it (adjacent slots,
  consecutive flits, behind six completions queued at the bank, and 1 to 8
  null flits apart). Second responses pass, fail with result 4 or find the
  entry cleared (result 2). It sends 456 responses a bank with 2,048
  allocations, every (remainder, data flits) pair at least 14 times a bank,
  and fails itself if a bank misses a pair or a kind of second response.
  Reports, credits and East messages are checked by the model as in every
  run. It takes 12,818 cycles alone at 1.0 ns.
- Sign-off's design check allows twelve runs, and a thirteenth entry failed
  it ("bench/runs: 13 runs (at most 12)"). The entry ``+test=latency``
  became ``+test=latency +then=data_count``: ``latency`` runs to its end as
  before, then a core reset and its clear, then ``data_count``, under one
  verdict. The other eleven entries are unchanged, and their logs are
  byte-equal to those before the change.
- ``eco/tb.patch`` was regenerated on the new bench and carries the run into
  the 1.1 bench of ``fld_eco``, ``fld_fast`` and ``fld_compact``.
- ``make data-count-mutant`` builds the 1.1 bench on the 1.1 RTL and on the
  mutated copy, and requires the run alone to pass on the first and fail on
  the second at 1.0 and 0.909 ns. ``make data-count-mutant-bad`` gives it a
  patch that only changes a comment and requires the survivor to be
  reported. Both are in ``make ci``.

The new run alone on the mutated copy::

    ok   clean  +test=data_count +period_ns=1.0: BENCH PASS
    ok   mutant +test=data_count +period_ns=1.0: BENCH FAIL (FAIL fld cycle 860: e_rsp lane 2 node 6 tag 4 check bits 05d38, expected 05d3c)
    ok   clean  +test=data_count +period_ns=0.909: BENCH PASS
    ok   mutant +test=data_count +period_ns=0.909: BENCH FAIL (FAIL fld cycle 862: e_rsp lane 2 node 6 tag 4 check bits 23740, expected 23744)
    PASS the mutant of tests/cases/bank6_data_count.patch is caught at 1.0, 0.909 ns, and the unmutated RTL passes

The first failure is an entry with a remainder of 1 answered with two data
flits. Result 4 is expected (bits 2:0 of the check field), and the mutant
passes it. The run also passed at 1.1 and 0.95 ns and failed on the mutant
there, and it passed in the four-state simulator.

Sign-off's own mutated build of the grade (the bench of its mutant check
with ``+signoff_mutant=24``) gives the same verdicts for the new entry::

    no mutant +test=latency +then=data_count 0.909: BENCH PASS
    mutant 24 +test=latency +then=data_count 0.909: BENCH FAIL FAIL fld cycle 3929: e_rsp lane 2 node 6 tag 4 check bits 3af90, expected 3af94
    mutant 24 +test=latency +then=data_count 1.0: BENCH FAIL FAIL fld cycle 3927: e_rsp lane 2 node 6 tag 4 check bits 07388, expected 0738c

In the mutant check itself, ``reset_ring`` comes first in the list and is
credited with the catch at 0.909 ns::

    24,all,caught,test=reset_ring,".../fld_bank.sv:259: bit 1 of the value after 'OP_DATA_SHARED, OP_DATA_UNIQUE: begin' stuck at 0 ..."

Sign-off
--------

A clean clone of commit a254422, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in
72 minutes::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed DEFs are byte-equal to r21 (sha256 ``3114cf622bcc``,
``b9609ee9cfe0``, ``99f1dbd39322`` and ``21a4d05c99b5``). The project
checks and the equivalence checks of the routed netlists passed on every
level. The grade's bench item and mutant check now read::

    clock/clk   period_ns is 0.909; the runs applied 0.909 ns
    mutants     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
                90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

On the same build, ``signoff run signoff/fld_fast.toml --release -j 12``
with its own output folder took 12 minutes::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record replaced six rows of the grade in ``runs/signoff.csv``: bench
cycles, the four window bounds and workload power. No row of the other
levels moved.

.. list-table:: Function and workload, r21 against r22 (sign-off)
   :header-rows: 1

   * - Figure
     - fld
     - fld_eco
     - fld_fast
     - fld_compact
   * - bench entries passing (runs)
     - 12 of 12 (12), then 12 of 12 (13)
     - 12 of 12 (12), then 12 of 12 (13)
     - 12 of 12 (12), then 12 of 12 (13)
     - 12 of 12 (12), then 12 of 12 (13)
   * - gate-level simulations passing
     - 24 of 24, both
     - 24 of 24, both
     - 24 of 24, both
     - 24 of 24, both
   * - mutants caught, all and control
     - 29 of 30 and 18 of 20, both
     - 29 of 30 and 18 of 20, both
     - 28 of 30, then 29 of 30, and 18 of 20
     - 29 of 30 and 18 of 20, both
   * - bench cycles (workload run)
     - 9,238, both
     - 9,238, both
     - 9,320, then 9,319
     - 9,238, both
   * - longest entry, cycles
     - 17,833 (``stall``), both
     - 41,223 (``ring``), both
     - 44,765, then 44,814 (``ring``)
     - 41,223 (``ring``), both
   * - entry ``latency`` (with ``data_count`` in r22), cycles
     - 15,883 in r22
     - 15,883 in r22
     - 15,947 in r22
     - 15,883 in r22
   * - latency, flit rate, response flit rate
     - 9 cycles, 100%, 100%, both
     - 9 cycles, 100%, 100%, both
     - 9 cycles, 100%, 100%, both
     - 9 cycles, 100%, 100%, both
   * - workload power at TT
     - 138.1 mW, both
     - 138.3 mW, both
     - 152.6, then 152.7 mW
     - 138.6 mW, both
   * - bench time in sign-off (``rtl_simulation_s``)
     - 1.1 s, then 1.8 s
     - 1.3 s, then 2.2 s
     - 1.6 s, then 2.3 s
     - 2.1 s, then 1.6 s

The grade's workload window is 1,521.2 to 5,158.1 ns (1,522.9 to 5,163.8
before), because the same cycles are now 1 ps shorter. Its idle power
check gives 2.7% (0.483 of 17.639 mW, 17.619 before). The bench times
follow the load of the machine as much as the runs: the derivative's fell
while the others rose. The latency of 9 cycles is the ``latency`` run's
figure, unchanged by the run that follows it.

Not checked
-----------

- Whether the close pairs of ``data_count`` reach the bank in consecutive
  cycles cannot be seen at the ports. For two responses to one bank in one
  flit the latency table of the specification implies it, and for the other
  shapes it is intended but not confirmed.
- The mutant check credits the grade's mutant 24 to the first failing run
  in the list, ``reset_ring``, so sign-off itself does not show that the
  new entry catches it. The lines above from sign-off's mutated build, and
  ``make data-count-mutant``, do.
- Mutants were drawn with sign-off's default seed only, as in every record.
- The hand-offs were not rebuilt, because no layout changed.
