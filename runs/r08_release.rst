r08: release run
================

The release run took the closing build of run r07 (the clean checkout of
commit 477999c, its routed layout and its recorded figures) through
``signoff run signoff/fld.toml --release -j 12``, which applies the release
bars and allows no open item. It took 18 minutes.

::

    PASS  slack        45 of 45 items passed, 225 s
    PASS  ir           2 of 2 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 849 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fld: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every figure equals the recorded one of r07 (the record check compared 23
items against ``runs/signoff.csv``): setup +51.3 ps at SS, hold +6.5 ps at
FF, power 138.0 mW at TT, die area 28,705 um2. The checks that do not apply
are the same as in r07: no frozen database (this is not an ECO), no antenna
rules in the kit, no rebuilt views, one flat level and no listed fault.

``make -j 3 handoff`` on the same build wrote every hand-off view and read
each one back in 4.6 minutes (``doc/integration.rst``).

The drc check samples 61 of the die's 304 windows. Two more draws on the
same GDS (``signoff run --only drc --seed 2`` and ``--seed 3``) also passed
with 0 violations, so 183 window draws in all were judged clean. Windows
may repeat between draws, so this is not a count of distinct windows, and
the die was not checked whole.

::

    PASS  drc          3 of 3 items passed (seed 2)
    PASS  drc          3 of 3 items passed (seed 3)
