r15: release 1.2 from a clean checkout, SIGNOFF PASS on fld, fld_eco and fld_fast
=================================================================================

A clean clone of commit 568d8b5, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in
47 minutes. It rebuilt 1.0 and signed it off as ``fld``, applied the 1.1 ECO
and signed it off as ``fld_eco``, then built the 1.1 GHz grade to GDS, ran
its project checks, clock-arrival checks and equivalence check, and signed
it off as ``fld_fast``::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The 1.0 and 1.1 routed DEFs are byte-equal to those of r13 (sha256
``3114cf622bcc`` and ``b9609ee9cfe0``), and their rows in
``runs/signoff.csv`` did not change. The grade's routed DEF (sha256
``99f1dbd39322``) is byte-equal to that of run f02 in r14, and its figures
are those of r14. The record added the ``fld_fast`` rows; the release run
and the hand-off followed on the same build (below).

The grade
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - fld_fast
     - fld_eco (r13)
   * - setup, func SS
     - +27.9 ps at 0.909 ns
     - +44.3 ps at 1.0 ns
   * - hold, FF
     - +6.5 ps
     - +6.5 ps
   * - shift, setup and hold
     - +375.9 / +6.5 ps
     - +301.8 / +6.5 ps
   * - clock skew, port skew (func SS, shift SS)
     - 36.0 ps, 16.7 and 18.1 ps
     - 50.5 ps, 19.6 and 25.7 ps
   * - mean ``clk`` arrival at the port registers, SS
     - 304.4 ps
     - 300.1 ps
   * - static drop VDD, VSS
     - 0.83%, 2.79%
     - 0.76%, 2.54%
   * - workload power, TT
     - 152.6 mW
     - 138.3 mW
   * - cells: synthesized, logic, placed
     - 37,998, 37,832, 49,588
     - 39,336, 39,071, 49,755
   * - threshold mix (LVT, SLVT, RVT)
     - 88.2%, 3.0%, 8.8%
     - 26.5%, 1.4%, 72.1%
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The grade's worst paths by class and port slack by interface are those of
r14. The worst setup path runs from ``u_core_regs.rsp_checked[0]`` to
``u_core_regs.rsp_count[31]`` (+27.9 ps), and the worst hold path from
``scan_in[6]`` to a bank's ``wb_tag`` at FF (+6.5 ps). The static drop is
largest at the data queue macro at the east edge (19.5 mV on VSS).

Project checks
--------------

On the grade's routed netlist, with the 1.1 RTL and bench:

::

    SCAN SHIFT PASS    21 chains flushed, 9,888 flops
    RESET X PASS       RTL and routed netlist, no unknown control output
    VT MIX PASS        SLVT 3.0%
    IDLE POWER PASS    2.7% (0.483 of 17.619 mW, TT, extracted, 909 ps)
    floorplan check    7 passed, 0 failed
    CLOCK ARRIVAL PASS +1.2 ps after the tree, +5.2 ps routed, +4.4 ps in sign-off
    equivalence        EQUIVALENT (exit 0), routed netlist against the 1.1 RTL

The bad case of the clock-arrival check (a tree 42 ps shorter) failed with
its message, as did the bad cases of the other project checks.

Release run and hand-off
------------------------

``signoff run signoff/fld_fast.toml --release -j 12`` on the same build, at
commit cc349a5 (which adds the record to 568d8b5 and changes no input of
sign-off), took 12 minutes::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_fast: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Then ``make -j 3 handoff`` and ``make -j 3 fast-handoff`` wrote and read
back the views of the 1.1 layout and of the grade in 8 minutes, with every
bad case failing as it must. The layout files were given to make as old
(``-o``), since the later commits change scripts that they depend on by
date but not the layouts. The grade's abstract equals the 1.1 abstract::

    # lines only in the reference: 0, only in this abstract: 0

and its extracted timing, on sign-off's parasitics of each corner, equals
sign-off's slack in every mode and corner (func SS +27.9 ps setup, FF
+6.5 ps hold), with the tightest ports on the East ready inputs (+37.8 ps
setup at SS) and the West inputs (+8.8 ps hold at FF).

Not checked
-----------

- Mutant 24 survives in the grade: bit 1 of bank 6's data count on data
  responses stuck at 0. The draw is that of ``fld_eco``, where the
  ``illegal`` run catches the same mutant at 1.0 ns. At the grade's clock
  the bench runs a different number of cycles (9,320 against 9,238 in
  ``bench_cycles``), so its traffic falls differently in cycles and no run
  reaches the case. The testbench is locked for this release, so no test
  was added.
- sign-off's bench check notes that the runs apply the grade's clock as
  0.91 ns against the 0.909 ns of the design description.
- The rtl check settles 28 of 32,223 compare points by random cycles, and
  the DRC deck runs on a sample of the die's windows.
