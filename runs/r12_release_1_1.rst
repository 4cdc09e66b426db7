r12: release run of 1.1 on the build of r11, SIGNOFF PASS
=========================================================

``signoff run signoff/fld_eco.toml --release -j 12`` ran on the build of
r11 in the same clean clone, with the sources of commit b58b521. Between
10cca75 and b58b521 only documents, the hand-off's IR reader, the pending
list and two refactors of the ECO scripts changed; those scripts, run
again, wrote edits, netlists and a DEF byte-equal to r11's. The release
bars leave nothing open, and the record check compares every figure with
the rows of r11 in ``runs/signoff.csv``.

::

    PASS  frozen       6 of 6 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 750 s
    PASS  drc          3 of 3 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fld_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Every figure equals r11's: setup +40.4 ps, hold +6.1 ps, 138.3 mW, cells
added 1,345, removed 625, moved 0, nets rerouted 2,977. The project's own
row in ``signoff/pending`` (``eco_equivalence``) is not one of sign-off's
checks, and stays open. The release run of 1.0 is r08.

Run r13 replaces this run and r11: the patch was proved again with
``test_mode`` free (r10, e10), and the release run repeated on that build.
