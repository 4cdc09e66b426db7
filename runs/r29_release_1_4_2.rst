r29: release 1.4.2, the interface note's allocation bound, and the release runs
===============================================================================

Release 1.4.2 changes the documents alone: the allocation bound of the
interface note (Interface, South port) now counts the time for which
responses to the allocation's own entry hold it, and the plan, the
protocol models' decisions and the testbench notes say the same. The RTL,
the bench, the constraints, the flow and the locked limits are those of
1.4.1.

Sign-off
--------

A clean clone of commit 7a8294c, with an empty ``build/`` linked to a folder
under ``/var/cache``, ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in
76 minutes::

    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fld_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed DEFs are byte-equal to r28 (sha256 ``ead32fe759d0``,
``cb2a918637c8``, ``a73445caae09`` and ``5518032b21e1`` for ``fld``,
``fld_eco``, ``fld_fast`` and ``fld_compact``). The project checks and the
equivalence checks of the routed netlists passed on every level. The record
left ``runs/signoff.csv`` unchanged: every figure equals r28's.

Release runs
------------

On the same build, ``signoff run signoff/NAME.toml --release -j 12`` ran
for each level in turn, each with its own output folder, in 10 to 12
minutes each::

    fld  PASS  record       23 of 23 items passed
    SIGNOFF PASS fld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    fld_eco  PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fld_fast  PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fld_compact  PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs add sign-off's record check, which the recorded run
leaves out, and it passed its 23 items on each level. No item is pending at any level (there is no
``signoff/pending``, and ``tb/pending`` is empty).

Continuous integration
----------------------

``.ci/run`` on a clean clone of 7a8294c with an empty home folder passed in
13 minutes (12 min 38 s), exit 0.

Not run
-------

- The hand-offs were not rebuilt, because no layout changed.
- No simulation was made for the corrected sentence. It follows the bank's
  port arbitration (Plan, Tracking banks): an allocation waits while a
  response to its entry is in R, in C or in the write-back buffer, and a
  response that leaves its entry unchanged enters no write-back buffer.
