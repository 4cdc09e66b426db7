r19: release 1.3 from a clean checkout, SIGNOFF PASS on all four levels
=========================================================================

A clean clone of commit c7f1346, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in
62 minutes. It rebuilt 1.0 and signed it off as ``fld``, applied the 1.1 ECO
and signed it off as ``fld_eco``, built the 1.1 GHz grade and signed it off
as ``fld_fast``, and then built the compact derivative to GDS, ran its
project checks and the equivalence check of its routed netlist against the
1.1 RTL, wrote its feed points and signed it off as ``fld_compact``::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS fld_compact: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The routed DEFs of 1.0, 1.1 and the grade are byte-equal to those of r15
(sha256 ``3114cf622bcc``, ``b9609ee9cfe0`` and ``99f1dbd39322``), and their
rows in ``runs/signoff.csv`` did not change. The derivative's routed DEF
(``00e5f7f5ea4e``) is byte-equal to that of r18, and its figures are those
of r18. The record added the ``fld_compact`` rows.

Release run
-----------

``signoff run signoff/fld_compact.toml --release -j 12`` on the same build,
with its own output folder, took 12 minutes::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Project checks of the derivative
--------------------------------

::

    SCAN SHIFT PASS    21 chains flushed, 9,888 flops
    RESET X PASS       RTL and routed netlist, no unknown control output
    VT MIX PASS        SLVT 2.0%
    IDLE POWER PASS    3.0% of full load
    floorplan check    7 of 7 on the routed layout, every channel at or under 64.9%
    equivalence        EQUIVALENT (exit 0), routed netlist against the 1.1 RTL

Hand-off
--------

On the same build, ``make -j 3 handoff`` (3.8 minutes), ``make -j 3
fast-handoff`` (4.3 minutes) and ``make -j 3 compact-handoff`` (4.2 minutes)
wrote and read back every view, and every bad case failed with its message.
The derivative's six timing sessions equal sign-off's slack to 0.1 ps
(func SS +58.3 ps, FF hold +9.1 ps), each view's clock-to-output lies within
2.5 ps of its session, and the drop summary quotes VDD 1.76% and VSS 0.92%
with the feed points of ``signoff/fld_compact.sources.toml``.

Stage inputs by content
-----------------------

After the grade's hand-off, a comment was added to ``flow/views.tcl`` (the
Liberty view writer) in the clone, and ``make -j 3 fast-handoff`` ran again.
It took 29 seconds and ran the six view sessions and the bad view, and no
layout stage: the databases of ``build/fld_fast`` kept their times::

    01:24:22.610106745 build/fld_fast/4_cts.odb
    01:24:46.614105527 build/fld_fast/5_route.odb
    01:24:52.522105227 build/fld_fast/6_final.odb

Before the stamps, the same edit made make see every layout of the build as
stale, and r15 had to give them to make as old. The edit was then taken
back.

Not done
--------

- The rtl check of the derivative settles 592 of 32,223 compare points by
  random cycles, as for 1.1, and the DRC deck ran on a sample of the die's
  windows.
