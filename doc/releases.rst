Release notes
=============

Maceio-FLD is released at four levels: ``fld`` (1.0), ``fld_eco`` (1.1),
``fld_fast`` (1.2) and ``fld_compact`` (1.3, rebuilt in 1.3.1); release
1.3.2 changed the bench of all four, releases 1.4 and 1.4.1 mended the
function of all four and rebuilt every layout, and release 1.4.2 corrected
the interface note. Every release is signed off
from a clean checkout by ``make signoff``, which builds all four levels. The
layouts of 1.0 to 1.3.2 build from commit 67e990a, and those of 1.4 from
commit 706125f. The figures of each level are in the README (Targets and
results) and in ``runs/signoff.csv``.

Release 1.4.2
-------------

Release 1.4.2 corrects the interface note alone. The RTL, the bench, the
constraints, the flow, the locked limits and all four layouts are those of
1.4.1. A clean checkout of commit 7a8294c ran ``make signoff`` (record r29),
rebuilt the routed DEFs of all four levels byte for byte to r28 and gave
SIGNOFF PASS on all four, and the release run of each level passed on the
same build. Continuous integration (``.ci/run`` on a clean clone with an
empty home folder) passed in 13 minutes at commit 7a8294c.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r29
     - 7a8294c
     - clean checkout, ``make signoff`` of all four levels (recorded), and the
       release run of each level

What changed:

- Interface, South port. Since 1.4 a response that fails or leaves its
  entry as it was is not written back, yet it holds an allocation of its
  entry while it is in R and C. The bound now reads 17 cycles plus the
  time for which responses to the entry hold the allocation, from each
  one's read to its write-back, or to the end of its check when it leaves
  the entry unchanged, so that a stream of them holds it while it lasts.
- The plan (Tracking banks) and the protocol models' decisions say the
  same. The testbench notes dropped a reading that put this hold inside
  the 17 cycles, against the plan, and say which run holds an allocation to
  17 cycles and why the hold fits there.

What stays open:

- Every item of 1.4.1 below stays open.
- The hand-off views were not rebuilt, since no layout changed.

Release 1.4.1
-------------

Release 1.4.1 completes the flit rate fix of 1.4: with three responses a
flit to random nodes the response path now holds one flit a cycle over
8,000 flits and over 40,000, in the depth bench at skid depths 2 and 6 and
in scratch simulations at depths 3 to 5. The RTL that every
level carries changes, so all four layouts are built anew and signed off
again. The locked limits, the constraints and the floorplans are those of
1.4. Every level now keeps the scan_en tree as placement sized it, and the
derivative caps the placement density of its central channel. A clean
checkout ran the sign-off of all four levels (record r28), after two clean
runs that stopped on the scan_en tree (r24) and on the derivative's central
channel (r26). Continuous integration (``.ci/run`` on a clean clone with
an empty home folder) passed in 16 minutes at commit 880b399.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r24
     - 9843fde
     - clean checkout, ``make signoff``: ``fld`` failed slew on the scan_en tree
   * - r25
     - cc6ab07
     - working tree, the scan_en trees of ``fld`` and ``fld_fast`` kept and not kept
   * - r26
     - e614f28
     - clean checkout, ``make signoff``: three levels passed, the derivative's routed floorplan check failed (central channel 70.3%)
   * - r27
     - e614f28
     - working tree, placement density caps of the derivative's central channel
   * - r28
     - bea6379
     - clean checkout, ``make signoff`` of all four levels (recorded), and the three hand-offs

What changed:

- Dispatch. A head with exactly one remaining slot that cannot go in the
  cycle leaves it in a one-entry retry register and is popped. The register
  sends on a fourth lane as soon as its bank has room, and no other slot
  goes to that bank while it waits.
- Five result entries per bank, so that one bank behind does not stop the
  others and the merge finds each flit's results ready.
- Bench: ``spread_long`` sends ``spread_keep``'s traffic over 40,000 flits,
  which the response credits cannot hide. ``spread_keep`` leaves
  ``tb/pending``, which is empty, and ``make rate-bench-listed-bad`` shows
  the rule failing on a stale list and on RTL with four result entries.
- Layout. Both modes hold scan_en constant, so repair saw no slew on its
  tree and rebuilt parts of it from x1 inverters. In r24 ``fld`` failed
  sign-off's slew check on 22 enable pins (331.5 ps at SS against 320 ps).
  Every level now keeps the tree from the clock tree stage on, as the
  derivative did since 1.3.
- The derivative's central channel, where the retry lane and the skid
  buffers' fourth write port sit, placed at 66.7% and routed at 70.3%
  against its 66% rule (r26). Its placement density is capped at 85, which
  gives 60.2% placed and 64.0% routed (r27). The 1.4 layout of r23 already
  routed that channel at 68.5%, a failure of the same check that release
  1.4 did not report.
- Hand-off: the timing sessions disable the arcs from the inputs that the
  held port gates reach. The timer had given those gates the slew of their
  held input, which put ``n_ring_out[0]`` 7.1 ps behind its view.
- Interface: a response credit returns when the flit's last response has
  left the response queue, which may be for the retry register.
- Design review: F9 and F10, and the reading of the change.

Figures (r28), for ``fld``, ``fld_eco``, ``fld_fast`` and ``fld_compact``:

- setup slack +69.7, +37.0, +30.8, +34.9 ps, hold slack +7.4, +4.3, +7.2,
  +11.9 ps;
- workload power 136.2, 136.4, 148.9, 136.4 mW, 0.4 to 0.6 mW above 1.4;
- logic cells 40,797, 41,227, 40,555, 41,116, 1,543 to 2,111 above
  1.4;
- bench 12 of 12, gate-level simulation 24 of 24, mutants 29 of 30 and 17
  of 20 at every level;
- the three hand-offs wrote and read back every view, each within 0.4 to
  3.0 ps of its timing session.

What stays open:

- The fall of a reset reaches the gated outputs through the synchronizer's
  asynchronous clear, which timing does not carry.
- Four mutants survive at every level (Testbench, Surviving mutants).
- The retry register is not in the protocol models.
- Every item of 1.4 below stays open, except the listed rate miss, the
  hand-off of ``fld_eco`` and the ``alloc`` step outside sign-off, which are
  closed.

Release 1.4
-----------

Release 1.4 mends two faults of the function that every level carried, so
all four layouts are built anew from the mended RTL and signed off again.
The locked limits, the constraints' budgets, the flow's settings and the
floorplans are those of 1.3.1. A clean checkout ran the sign-off of all
four levels (record r23), with the ECO's clock connections changed once
during the run. Continuous integration (``.ci/run`` on a clean clone with
an empty home folder) passed in 13 minutes at commit ef17aa7.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r23
     - e836fbb, ``eco/eco.tcl`` of 08ddb45
     - clean checkout, ``make signoff`` of all four levels (recorded)

What changed:

- Port outputs at a reset. ``s_alloc_ready``, the East valids, the credit
  pulses, bit 31 of ``n_err_report`` and ``n_ring_out`` go low with the
  fall of their domain's reset, through a gate driven by a copy of the
  reset synchronizer's output, so no port transfers at the edge after the
  fall and a pulse shorter than a cycle cannot bring an old value back. The
  integration notes and the interface say so.
- Flit rate with responses on random nodes. Only entries that change are
  written back, dispatch's room follows the skid buffers exactly with a
  read promise one cycle ahead, each slot waits only for its own bank, and
  the flit behind the head uses the free lanes. Once an allocation has
  waited a cycle, the write-back buffer goes ahead of reads. At skid depth 2
  three responses to one bank now leave in cycle 9.
- Bench: every reset is checked from its fall, ``reset_core`` adds 20
  resets inside a cycle of traffic, ``reset_ring`` cuts each byte of a
  response frame, ``alloc`` answers an entry allocated during a stream of
  reads after the 17-cycle bound, and the depth bench has the three
  ``spread_`` runs (``make rate-bench``, in CI as ``make
  rate-bench-listed``).
- Interface: the allocation bound (17 cycles, derived in the plan), the
  gated outputs, the response credit's return, the latency at depth 2, and
  the fifteen corrections of the interface and integration notes.
- Design review: F1 to F8.
- The ECO joins each new clock pin to the nearest leaf with room, since
  nearest alone took one leaf of the error report over the slew limit.
- The hand-off views and their timing sessions hold the port gates open.

Figures (r23), for ``fld``, ``fld_eco``, ``fld_fast`` and ``fld_compact``:

- setup slack +41.8, +41.2, +32.5, +16.4 ps, hold slack +8.5, +7.3, +8.8, +9.4 ps;
- workload power 135.6, 135.8, 148.5, 135.9 mW, 2.5 to 4.2 mW below 1.3.2,
  since unchanged entries are no longer written back;
- bench 12 of 12, gate-level simulation 24 of 24, mutants 29 of 30 and 17
  of 20 at every level.

What stays open:

- ``spread_keep`` at skid depth 2 runs at 97.48% against 99%, listed in
  ``tb/pending`` (99.66% at depth 6, which every level builds).
- The fall of a reset reaches the gated outputs through the synchronizer's
  asynchronous clear, which timing does not carry.
- The hand-off views of ``fld_fast`` and ``fld_compact`` pass their reader
  checks. Those of ``fld_eco`` fail on ``n_ring_out``, 7.6 ps apart from
  its timing session (record r23).
- The ``alloc`` step added after r23 ran in the bench, not in r23's
  sign-off.
- Four mutants survive at every level (Testbench, Surviving mutants).
- Every item of 1.3.2 below stays open, except that the hand-off views now
  follow the new layouts.

Release 1.3.2
-------------

Release 1.3.2 changes the testbench alone. The RTL, the constraints, the
flow, the locked limits and all four layouts are those of 1.3.1. A clean
checkout of commit a254422 ran ``make signoff`` (record r22), rebuilt the
routed DEFs of all four levels byte for byte to r21 and gave SIGNOFF PASS
on all four, and the release run of ``fld_fast`` passed on the same build.
Continuous integration (``.ci/run`` on a clean clone with an empty home
folder) passed in 23 minutes at commit 60f89ae, with every package installed
anew on a replaced machine.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r22
     - a254422
     - clean checkout, whole sign-off of all four levels (recorded), release
       run of ``fld_fast``

What changed:

- A directed run, ``data_count``, written from the interface
  specification, checks every bank's data count. At each of the eight
  banks it answers data entries with remainders of 1 to 3 with data
  responses of 0 to 3 data flits, and sends second responses to one entry
  both after the first was written back and close behind it, so that the
  stored and the forwarded remainder are both used. Every report, credit
  and East message is checked by the model, as in the other runs.
- Sign-off takes at most twelve bench runs, so ``data_count`` follows
  ``latency`` in one entry (``+test=latency +then=data_count``), after a
  core reset. The other entries, and every seed and check, are unchanged.
- The bench drives its clock in whole picoseconds per phase, so the grade
  runs at 0.909 ns (455 ps low, 454 ps high), not 0.910 ns. Sign-off's
  bench item for ``fld_fast`` now reads "the runs applied 0.909 ns". At
  1.0 ns nothing changes. Latency and flit rate, counted in cycles, are as
  before; the grade's workload window is 1 ps a cycle shorter and its
  workload power 152.7 mW (152.6 mW).
- The grade's mutant check catches 29 of 30 mutants (28 before). Mutant
  24, bit 1 of bank 6's data count held at 0 on data responses, is caught.
  ``make data-count-mutant`` applies it to a copy of the 1.1 RTL and
  requires ``data_count`` alone to fail at 1.0 and 0.909 ns and to pass on
  the unmutated RTL; ``make data-count-mutant-bad`` shows that it reports
  a survivor.
- ``eco/tb.patch`` is regenerated, so the 1.1 bench of ``fld_eco``,
  ``fld_fast`` and ``fld_compact`` carries the new run.

What stays open:

- Sign-off credits mutant 24 of the grade to ``reset_ring``, the first run
  in its list that fails, which reaches the case by chance at 0.909 ns. The
  new run's catch is shown by ``make data-count-mutant`` and by sign-off's
  own mutated build (record r22).
- Whether the close response pairs of ``data_count`` reach the bank in
  consecutive cycles cannot be seen at the ports.
- Three mutants survive at every level without any change at the ports
  (Testbench, Surviving mutants). Mutants are drawn with sign-off's
  default seed only.
- The hand-off views were not rebuilt, since no layout changed.
- Every item of 1.3.1 below stays open.

Release 1.3.1
-------------

Release 1.3.1 rebuilds the compact derivative with its clock tree balanced
at its cause. The RTL, the bench, the locked limits and the layouts of 1.0,
1.1 and the grade do not change. A clean checkout of commit 95e781d ran
``make signoff`` (record r21), rebuilt ``fld``, ``fld_eco`` and
``fld_fast`` byte for byte and gave SIGNOFF PASS on all four levels, and
the release run of ``fld_compact`` passed on the same build. Continuous
integration (``.ci/run`` on a clean clone with an empty home folder) passed
in 12 minutes at commit 3ef29eb.

.. image:: layout_compact.png
   :width: 370

The routed layout of the compact derivative, record r21 at commit 95e781d
(``make compact-picture``), drawn like the grade's picture under release
1.2. It shows the arrangement of 1.1 in a die of 171.7 x 141.8 um, with
the queue macros on the core edges, the pair channels at 23.9 um and bands
of 3.9 um.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r20
     - 828a6b5 and the trials before it
     - the tree by region gate against 1.1, three attempts at the tree
       stage, hold margins after routing, sign-off of the first layout
   * - r21
     - 95e781d
     - clean checkout, whole sign-off of all four levels (recorded), release
       run of ``fld_compact``, hand-off of the derivative

What changed:

- Half of the registers of pairs 1 and 3 lie west of their macros, so
  those regions' trees span the die, while the register file, the merge
  and the order queue lie beside the gate block. The root net to the region
  gates was held, so the tree builder could not delay one region against
  another. The derivative now leaves that net to the builder, which delays
  the early regions ahead of their gates (``root_net_held`` 0). The 63
  port-register clock buffers of 1.3 are gone (``port_clock_window`` 0).
- The route stage repairs hold to 14 ps in the derivative
  (``route_hold_margin``), because detailed routing took up to 6 ps from
  scan paths that repair had left at 10 ps on global routes.
- ``make clock-branches`` and ``compact-clock-branches`` report the
  ``clk`` tree by region gate, and ``make scan-enable-report`` (with its
  ``fast-`` and ``compact-`` forms) the ``scan_en`` tree's insertion and
  slew at SS (Project checks, Scan enable tree).
- The README is short again, and these notes hold what it said of each
  release. The equivalence check's build folders of the grade and the
  derivative are named ``equivalence``.

.. list-table:: The derivative, 1.3 (r19) against 1.3.1 (r21), sign-off
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1
   * - clock skew over all registers, SS
     - 94.1 ps
     - 43.2 ps
   * - port skew, functional mode (shift mode), SS
     - 30.3 ps (54.0 ps)
     - 11.4 ps (25.1 ps)
   * - port-register clock buffers
     - 11 buffers in front of 63 registers
     - none
   * - hold repair cells
     - 5,651
     - 7,785
   * - setup at SS, hold at FF
     - +58.3 ps, +9.1 ps
     - +69.4 ps, +11.7 ps
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 300.9, 222.1, 177.5 ps
     - 317.4, 235.1, 188.3 ps
   * - workload power at TT, idle share
     - 138.4 mW, 3.0%
     - 138.6 mW, 3.7%
   * - cells: placed, standard-cell area
     - 49,210, 7,569 um2
     - 51,689, 7,699 um2
   * - SLVT share
     - 2.0%
     - 4.6%

What stays open or estimated for the derivative:

- Its ``clk`` insertion is 17 ps longer than that of 1.1 at SS, so a chip
  tree balanced to 1.1 must take the derivative's views (integration notes,
  Compact derivative).
- The hold margin costs 2,134 hold repair cells. A repair after detailed
  routing that pads only the paths that routing moves was not tried.
- Every other item of 1.3 below stays open, but the skew over all
  registers, which is now 43.2 ps.

Release 1.3
-----------

Release 1.3 adds the compact derivative ``fld_compact``, the 1.1 function
at 1.0 GHz built anew in a die of 24,341 um2, 15.2% smaller than that of
1.1, with a floorplan of its own. It is not a drop-in. The integrator takes
its new abstract, whose pins keep the edge, layer and order of 1.1, and
places it at a stated offset on the chip's bump array.

The derivative's picture, redrawn from the layout of 1.3.1, stands under
that release.

The compact derivative is signed off. A clean checkout of commit c7f1346
ran ``make signoff`` (record r19). It rebuilt 1.0, the 1.1 ECO and the
1.1 GHz grade byte for byte and gave SIGNOFF PASS on ``fld``, ``fld_eco``
and ``fld_fast``, then built the derivative and gave SIGNOFF PASS on
``fld_compact``, and the project checks passed on all four routed netlists.
The release run (``signoff run signoff/fld_compact.toml --release``) on that
build gave SIGNOFF PASS with every figure equal to the record.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r16
     - 8166071, with the record's changes in the working tree
     - hand-off of 1.1 and the grade on sign-off's parasitics, extraction of
       the 1.1 layout by both extractors
   * - r17
     - 3e826f9
     - projection from the 1.1 layouts, seven candidate floorplans to the
       layout after repair on global routes, clock tree trials
   * - r18
     - 3e826f9
     - first routed layout, two whole sign-off runs (not recorded), static
       drop, project checks, hand-off
   * - r19
     - c7f1346
     - clean checkout, whole sign-off of all four levels (recorded), release
       run of ``fld_compact``, hand-off of three levels

What changed:

- The derivative takes the 1.1 RTL and bench unchanged, the released
  constraints, synthesis and repair, and has its own design description
  (``build/fld_compact/design.json``), settings by stage (``flow/compact``)
  and build folder. ``make compact-gds`` builds it, and any layout target
  runs on it as ``compact-TARGET``.
- The outline has 509 rows, the floor that the column of four queue macros
  sets, and the width that the die goal leaves. The die is 171.72 x
  141.75 um (24,341 um2, 15.2% below 1.1) at 62% starting utilization
  (Maceio-FLD plan, Compact derivative).
- The floorplan keeps the arrangement of 1.1 with the macros on the core
  edges, 1 um halos on the banks' pin faces and bands of 3.9 um. The cells
  of each channel were counted by unit on the 1.1 layouts and projected onto
  the outline before it was fixed. Of seven candidates judged after repair
  on global routes, we kept the one that caps global placement at 72% in
  the east channel. Every channel is at or under 64.9% against the rule of
  66%, and no edge is over capacity (runs r17 and r18).
- Every pin is on the edge and layer and in the order of 1.1, held by the
  frozen ``pin_order`` check against the routed 1.1 layout.
- The block sits on the chip's bump array at its own offset. VSS is fed
  from (12.0, 33.5) um with 12 pads and a column over the data queue, and
  VDD from (37.0, 8.5) um with 9 pads. The static drop is 0.92% on VSS and
  1.76% on VDD. The integration notes give the offset as a placement rule.
- Port registers that the clock tree left more than 20 ps ahead of their
  mean get a clock buffer each, which brings the port skew to 30.3 ps from
  50.1 ps in the first layout. The ``scan_en`` tree keeps the sizes that
  placement gave it, because repair had shrunk it to 0.67 ns of slew.
- The project checks on the routed netlist flushed 21 chains and found no
  unknown control output after reset, SLVT 2.0% and idle power 3.0% of full
  load. The floorplan and scan check passed with the derivative's density
  limit, and the equivalence check proved the routed netlist against the
  1.1 RTL.
- ``make compact-handoff`` writes the derivative's views into
  ``build/handoff_compact`` (integration notes, Compact derivative).
- ``make ci`` runs the derivative's lock, design and bench checks, synthesis
  and placement with the floorplan and scan check (utilization, aspect,
  halos, pin sides and order, macro orientation, chains, routing layers and
  channel density), the equivalence check of the placed netlist against the
  1.1 RTL, and the early sign-off run. ``make signoff`` builds the
  derivative last, to GDS, runs the project checks and the equivalence check
  on its routed netlist, writes its feed points and signs it off as
  ``fld_compact``.

The same release changed every level with a hand-off:

- The hand-off carries sign-off's parasitics, one SPEF per corner, and the
  Liberty views and port tables are written from them. The views' read-back
  fails when the clock-to-output of a view and of its timing session differ
  by more than 5 ps.
- The flow's own extraction reads 9.6% more capacitance than sign-off's
  (M2 +19%), which is why the 1.1 hand-off read 22.9 ps of slack where
  sign-off reads 44.3 ps. Repair works on the flow's figure, so the layouts
  carry that pessimism as margin (run r16).
- Each layout stage depends on the content of the scripts that it reads, so
  an edit to a view script reruns no layout stage (run r19).
- The settings file of the grade's floorplan, which changed nothing, is
  gone.

What stays open or estimated for the derivative:

- The skew over all registers is 94.1 ps, against 50.5 ps in 1.1. Sign-off
  limits only that of the port registers (30.3 ps against 50 ps). Release
  1.3.1 brings it to 43.2 ps.
- The bands are not channels of the density rule. By the census, which
  leaves taps out, the south band holds 70.8% of its 463 um2 of rows.
- The seven candidates differ in placement, not in the macros'
  arrangement, and the east channel's cap was bracketed by four values
  (run r17).
- The congestion map is OpenROAD's global route of the layout's DEF, not
  the layout tool's own.
- The rtl check settles 592 of 32,223 compare points by random cycles, and
  the DRC deck runs on a sample of the die's windows, as for 1.1.
- Mutant 24 of the grade (bit 1 of bank 6's data count stuck at 0) stays a
  listed miss, because the bench is locked for this release too. The
  derivative kills it.
- Timing and power that rest on the SRAM macros are estimates, as for 1.1.

Release 1.2
-----------

Release 1.2 adds a 1.1 GHz speed grade of the 1.1 function, the level
``fld_fast``. The same RTL and bench are implemented anew at a core clock
of 0.909 ns, as a drop-in for the 1.1 layout. The die, the pins with their
shapes, layers and order, the M9 straps and feed points, the scan ports and
chains per domain, and the clock arrival at the port registers are those of
1.1, so a chip built around 1.1 takes the grade without change.

.. image:: layout_fast.png
   :width: 400

The routed layout of the 1.1 GHz grade, record r15 at commit 568d8b5
(``make fast-picture``). The logic is drawn in grey and the framed macros
in black, with the straps and filler cells left out, so that the channels
between the macros show. The macros stand where they stand in 1.1.

The 1.1 GHz grade is signed off. A clean checkout of commit 568d8b5 ran
``make signoff`` (record r15). It rebuilt 1.0 and the 1.1 ECO byte for byte
and gave SIGNOFF PASS on ``fld`` and ``fld_eco``, then built the grade and
gave SIGNOFF PASS on ``fld_fast`` with 29 checks passed, and the project
checks passed on all three routed netlists. The release run (``signoff run
signoff/fld_fast.toml --release``) on that build gave SIGNOFF PASS with 30
checks passed and every figure equal to the record.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r14
     - 568d8b5
     - synthesis trials, a layout stopped at its clock tree checks (f01),
       GDS and whole sign-off but the record (f02)
   * - r15
     - 568d8b5, release run at cc349a5, which adds the record and changes no
       input of sign-off
     - clean checkout, whole sign-off of ``fld``, ``fld_eco`` and
       ``fld_fast`` (recorded), release run of ``fld_fast``, hand-off

What changed:

- The grade takes the 1.1 RTL and bench unchanged, and has its own design
  description (``build/fld_fast/design.json``, ``clk`` at 0.909 ns),
  functional constraints (``constraints/fld_fast``), settings by stage
  (``flow/fast``) and build folder. ``make fast-gds`` builds it, and any
  layout target runs on it as ``fast-TARGET``.
- The margin came from the threshold mix alone. LVT is used for every flop,
  clock gate and logic cell, SLVT where repair needed it (3.0% of the
  cells), and RVT only for the RTL's region clock gates, the taps and the
  hold delay cells. The RTL and the settings of the clock tree and of
  placement are those of 1.1 (Maceio-FLD plan, Speed grade at 1.1 GHz, and
  runs r14 and r15).
- Sign-off's frozen check finds no change of pins, pin order or outline
  against the routed 1.1 layout, and the grade's abstract equals the 1.1
  abstract in all 958 pins (``make fast-handoff``, ``outline.diff``).
- The mean ``clk`` arrival at the port registers at SS is 304.4 ps against
  300.1 ps for 1.1 in sign-off. The difference is +4.4 ps in sign-off and
  +1.2 ps after the clock tree, inside the 20 ps window of the
  clock-arrival check.
- The port slack per interface at SS is +37.8 ps on the East ready inputs,
  +60.9 ps on the West inputs, +104.9 ps on the North error outputs and
  +134.0 ps on the East outputs, and above +170 ps on the rest.
- The project checks on the grade's routed netlist flushed 21 chains and
  found no unknown control output after reset, SLVT 3.0% and idle power
  2.7% of full load. The floorplan and scan check and the clock-arrival
  checks passed, and the equivalence check proved the routed netlist against
  the 1.1 RTL.
- ``make fast-handoff`` writes the grade's views into ``build/handoff_fast``
  after the 1.1 views, whose abstract it compares with its own (integration
  notes, Views of the 1.1 GHz grade). The hand-off timing of both levels now
  reads sign-off's parasitics, so it equals sign-off's slack.
- ``make ci`` runs the grade's lock, design and bench checks, synthesis and
  placement with the floorplan and scan check, the clock tree with the
  clock-arrival check and its bad case, the equivalence check of the placed
  netlist against the 1.1 RTL, and the early sign-off run on the placed
  design. ``make signoff`` builds the grade to GDS after the 1.1 ECO, runs
  the project checks, the clock-arrival checks and the equivalence check on
  its routed netlist, and signs it off as ``fld_fast``.

What stays open or estimated for the grade:

- The static drop on VSS is 2.79% against the 3% limit, at the data queue
  macro at the east edge. The wider M5 to M7 straps planned for it were not
  needed and not built.
- The mutant check kills 28 of 30 and 18 of 20. Mutant 24 (bit 1 of a
  bank's data count on data responses stuck at 0) survives in the grade,
  while the ``illegal`` run catches it at 1.0 ns in ``fld_eco``. At the
  grade's clock the bench's traffic falls differently in cycles. The
  testbench is locked for this release, so no test was added (run r15).
- The bench applies the grade's clock as 0.91 ns, and sign-off's bench
  check notes it against 0.909 ns. Latency and rate are counted in cycles.
- The rtl check settles 28 of 32,223 compare points by random cycles, and
  the DRC deck runs on a sample of the die's windows, as for 1.1.
- Timing and power that rest on the SRAM macros are estimates, as for 1.1.

Release 1.1
-----------

Release 1.1 adds the error mask register ``ERR_MASK``, which keeps single
error codes off the report port while the registers still count them. It is
a functional ECO on the routed layout of release 1.0, not a new build.

Release 1.1 is signed off. A clean checkout of commit 616bbeb ran ``make
signoff`` (record r13). It rebuilt 1.0 and gave SIGNOFF PASS on ``fld``,
applied the ECO and gave SIGNOFF PASS on ``fld_eco`` with 29 checks passed,
and the project checks passed on both routed netlists. The release run
(``signoff run signoff/fld_eco.toml --release``) on that build gave
SIGNOFF PASS with 30 checks passed and every figure equal to the record.
``make eco-equivalence`` proved the ECO's routed netlist against the
patched RTL in the same build. The rebuilt 1.0 layout is byte-equal to that
of r07, with r07's figures but for the workload power (138.1 against
138.0 mW), which comes from the corrected macro model of run r09.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r09
     - 9e79900
     - bench in two and four states, read data of the macros while not
       enabled
   * - r10
     - 0f9d7f6 to 3e67375
     - ECO on the layout of r07, runs e1 to e9
   * - r11
     - 10cca75
     - clean checkout, whole sign-off of ``fld`` and ``fld_eco``, replaced
       by r13
   * - r12
     - b58b521
     - release run of ``fld_eco`` on the build of r11, replaced by r13
   * - r13
     - 616bbeb
     - clean checkout, whole sign-off of ``fld`` and ``fld_eco``
       (recorded), own equivalence, hand-off and release run

What changed:

- ``ERR_MASK`` is at 0x16 and ``ID`` reads 0x464C4402 (Maceio-FLD interface,
  Registers and Error report). A masked code is counted in ``ERR_STATUS``,
  ``ERR_FIRST`` and ``ERR_COUNT`` but takes no queue entry and is not sent
  on ``n_err_report``.
- The ECO has 257 registers with a changed input and 50 new scan flops
  (chain ``core_2`` from 482 to 532 flops). It added 1,345 cells, removed
  625, moved no start cell, swapped 29 start cells to SLVT in place and
  rerouted 2,945 nets. The frozen check holds pins, pin order, outline,
  placement and the clock tree to the 1.0 layout, with the removed cells and
  new flops listed (runs r10 and r13).
- The project checks on the ECO's routed netlist flushed 21 scan chains and
  found no unknown control output after reset, SLVT 1.5% and idle power
  2.7%. The floorplan and scan check passed.
- ``make handoff`` writes the views of the 1.1 layout into ``build/handoff``
  and reads each one back. They are the GDS, the LEF, the Liberty views of
  the functional and the shift mode at SS, TT and FF, the netlist, the
  constraints, the extracted timing per mode and corner, the static drop
  with its feed points, the pin order and the scan chains, and from release
  1.3 sign-off's SPEF of each corner (integration notes, Timing views).
- ``make ci`` runs the lock, design and bench checks of the sign-off command
  on the patched sources of 1.1. ``make signoff`` applies the ECO to the
  routed 1.0 database, runs the project checks on the ECO's routed netlist
  and signs it off as ``fld_eco``.

The ECO is built as follows. The 1.0 RTL, testbench, scripts and
configuration are kept as they are. ``eco/rtl.patch`` and ``eco/tb.patch``
are applied to a copy (``build/eco/sources``), which is synthesized with the
1.0 script. ``eco/patch.py`` compares that netlist with the routed 1.0
netlist register by register, copies the cones of the changed register
inputs, proves every register input of the changed units equal to the new
netlist in ABC, and writes the edits. ``eco/eco.tcl`` applies them to the
routed database with every start cell locked, routes the changed nets
incrementally and restores the fill, and ``eco/eco_timing.tcl`` swaps
thresholds in place where setup misses. ``signoff/fld_eco.toml`` includes
the locked limits of ``fld_eco`` and holds the ECO to the 1.0 layout in its
``[frozen]`` table, with the ECO's own targets as goals.

What stays open or estimated:

- Timing and power that rest on the SRAM macros are estimates, because the
  kit gives them a typical view only.
- Three mutants survive (29 of 30 and 18 of 20 killed), the same three as
  in 1.0. None of them changes anything at the ports (Testbench, Surviving
  mutants).
- The sign-off DRC deck runs on a sample of 61 of the 304 windows of the
  die, and the rtl check settles 592 bank points by random cycles.
- ``fld_eco`` compares the layout with the 1.0 synthesized netlist patched
  in the same way (``build/eco/gates``). Against a fresh synthesis of the
  patched RTL, which restructures unchanged units, its equivalence check
  left the banks' forwarding points undecided (run r10).
- The message queues rely on the two-port memory holding its read data
  while not read, which no view of the kit states (run r09). It is a
  requirement on the memories in the plan and the integration notes.

Release 1.0
-----------

Release 1.0 is signed off. The release run (``signoff run signoff/fld.toml
--release``, record r08) on the build of commit 477999c ended with SIGNOFF
PASS on ``fld``, every figure equal to the recorded run r07, which was built
from a clean checkout. ``make signoff`` still rebuilds that database and
signs it off as ``fld`` before the ECO starts from it. The RTL was frozen at
commit c955cf6, and one change followed for a stated reason (Runs, RTL
freeze).

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Run
   * - r01 to r06
     - 49e109a to 9f1cf5f
     - synthesis at three skid depths, first placement, first sign-off,
       sign-off at the RTL freeze, bump arrangement and power grid
   * - r07
     - 477999c
     - clean checkout, GDS and whole sign-off (recorded), SIGNOFF PASS
   * - r08
     - 477999c
     - release run on the build of r07, SIGNOFF PASS

``make ci`` runs on 1.0 the sign-off command's lock, design, bench,
coverage and mutant checks, the depth bench, the four-state bench with its
bad case, synthesis, the floorplan, scan swap and placement with their
checks, the equivalence check of the placed netlist against the RTL, the
early sign-off run on the placed design, the floorplan and scan check, and
the project checks with their bad cases. ``make signoff`` builds 1.0 from a
clean checkout to GDS, runs the project checks on its routed netlist and
signs it off as ``fld``.

What stays open or estimated (run r07):

- Timing and power that rest on the SRAM macros are estimates, since their
  views are typical only.
- The DRC deck runs on 61 of the die's 304 windows, as sign-off draws them.
- The rtl check compares 592 of 32,073 points by 20,000 random cycles, not
  by proof.
- Three mutants survive (29 of 30 and 18 of 20 killed), and none of them
  changes anything at the ports (Testbench, Surviving mutants).
