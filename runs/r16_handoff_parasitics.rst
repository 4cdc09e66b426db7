r16: hand-off on sign-off's parasitics, and why the flow reads less slack
=========================================================================

The hand-off used to carry the flow's own extraction of the routed layout
(``fld_top.spef``) and wrote the Liberty views from it, while its timing
sessions and sign-off read sign-off's. On the 1.1 layout the two gave 22.9
and 44.3 ps of setup slack in the functional mode at SS. The integration
notes put this down to vias without resistance in the flow's extraction, but
that would make the flow's delays shorter, not longer. We looked for the
real cause, and changed the hand-off so that every view and session reads
sign-off's parasitics of its corner.

The runs were made from commit 8166071 with the changes of this record in
the working tree, on the layouts of r15 (1.1 DEF sha256 ``b9609ee9cfe0``, grade
``99f1dbd39322``) and the r15 sign-off runs of ``fld_eco`` and
``fld_fast``. The latest sign-off of ``fld_eco`` in the same build had read
an earlier ECO layout (DEF ``275c0b1e67b0``), which the summary's layout
check rejects, so ``HANDOFF_SIGNOFF`` named the r15 run.

Cause
-----

Both extractions give the vias their resistance. The flow's database
carries the platform's ``set_layer_rc`` values (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7), and a fit of each net's resistance on
its via count gives 17.0 to 17.2 ohm a cut on V1 to V3 in the flow's SPEF and
17.7 to 17.8 in sign-off's. The two differ in capacitance. Over the 51,129
nets of the 1.1 layout, fitted on each net's routed length per layer in the
DEF:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow (fF/um)
     - Sign-off (fF/um)
     - Flow against sign-off
   * - M2
     - 0.185
     - 0.155
     - +19%
   * - M3
     - 0.137
     - 0.127
     - +8%
   * - M4
     - 0.182
     - 0.171
     - +6%
   * - M5
     - 0.155
     - 0.144
     - +8%
   * - M6
     - 0.154
     - 0.151
     - +2%
   * - M7
     - 0.132
     - 0.139
     - -5%
   * - all nets
     - 71.18 pF
     - 64.95 pF
     - +9.6%

Wire resistance per um agrees within 0.2% on every layer, and the flow's
total resistance is 1.7% below sign-off's, from the vias. Short nets gain
the most capacitance: the nets below 1 fF carry 19% more in all. On the flow's worst
path (``u_core_regs.err_count_clear`` to ``u_err_report.err_count[30]``)
the 18 data nets have 51.96 fF against 47.48 fF (+9.4%) and 2.0% less
resistance, while the launch clock nets agree within 0.3%.

To find what makes the difference, we extracted the routed 1.1 layout again
in scratch sessions and timed each result with the hand-off's timing
session at func SS.

.. list-table::
   :header-rows: 1

   * - Extractor
     - Settings
     - Total C (pF)
     - Total R (Mohm)
     - Setup WNS (ps)
   * - the layout tool's own
     - the flow's: database with the platform's layer and via values, no
       process corner (the released ``6_final.spef``)
     - 71.18
     - 17.16
     - +22.9
   * - the layout tool's own
     - sign-off's: DEF read afresh, sign-off's via resistances, process
       corner of model 0
     - 71.18
     - 17.16
     - +22.9
   * - OpenRCX
     - the flow's database values
     - 64.95
     - 17.46
     - +44.3
   * - OpenRCX
     - sign-off's (its ``parasitics/SS.spef``)
     - 64.95
     - 17.46
     - +44.3
   * - OpenRCX
     - no via resistance
     - 64.95
     - 9.41
     - +53.0

The settings move nothing: the layout tool's extractor writes the same
totals under either set (the layer values in the database leave its SPEF
byte-equal), and OpenRCX under the flow's values writes a SPEF equal to
sign-off's but for the header. Swapping the extractor alone takes the slack
from +22.9 to +44.3 ps. The cause is the extractor: from the same rules
file, the layout tool's reads about 10% more capacitance than OpenRCX, most
on M2. Removing the via resistance, as the notes assumed, gains 8.7 ps
instead. Which part of the rules the two read differently we did not find.

The hand-off
------------

``fld_top.spef`` is replaced by ``fld_top_SS.spef``, ``fld_top_TT.spef``
and ``fld_top_FF.spef``, copies of the sign-off run's parasitics. Each view
and each timing session reads the copy of its corner. The timing sessions
now also measure clock-to-output at one output of each interface, without
derates, and the summary fails when a view is more than 5 ps from the
session of its mode and corner. ``make -j 3 handoff`` and ``make -j 3
handoff HANDOFF_LEVEL=fld_fast``, with one thread a session and the layout
files given as old (``-o``), took 3.5 minutes each and passed with every
bad case failing. From the 1.1 summary::

    mode   corner  setup_WNS  sign-off  difference  setup_TNS  hold_WNS  sign-off  difference  setup_violations  hold_violations
    func   SS           44.3      44.3        +0.0        0.0      21.3      21.3        +0.0                 0                0
    func   FF          253.0     253.1        -0.1        0.0       6.5       6.5        +0.0                 0                0
    Every difference is within the rounding of 0.1 ps.

    mode   corner  output            early  session  difference    late  session  difference
    func   SS      w_crd_home         599.6    597.3        +2.3   642.3    639.7        +2.6
    func   SS      e_home_valid       485.0    482.9        +2.1   529.0    526.9        +2.0

The views read 0.7 to 2.6 ps later than the sessions on the 1.1 layout and
0.8 to 2.9 ps on the grade, since a view takes an ideal edge at the clock
port, where a session drives it through the constraints' driving cell. With
the sessions also given an ideal edge, the 1.1 views at func SS agree within
0.9 ps. The new bad case writes the slow functional view from the flow's own
extraction::

    FAIL: .../parasitics/fld_top_SS.lib: w_crd_home clock-to-output 654.5 ps late, 639.7 ps in the timing session func SS, apart by more than 5 ps

That view is up to 15.2 ps late on the 1.1 layout (``w_crd_home``) and
7.5 ps on the grade (``n_ring_out[0]``, its other outputs within 4.6 ps).

The port slack of the integration notes, before on the flow's parasitics
(r13) and now on sign-off's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, in / out, r13 (ps)
     - r16 (ps)
     - Hold at FF, in / out, r13 (ps)
     - r16 (ps)
   * - West
     - 74.2 / 196.3
     - 79.5 / 208.7
     - 18.6 / 130.7
     - 18.4 / 129.8
   * - East
     - 66.5 / 168.4
     - 71.8 / 177.8
     - 28.4 / 43.6
     - 27.0 / 45.4
   * - South
     - 232.0 / 260.6
     - 233.4 / 271.1
     - 26.4 / 112.2
     - 25.1 / 108.7
   * - North
     - \- / 250.9
     - \- / 255.2
     - \- / 45.6
     - \- / 44.9
   * - Ring
     - 2,714.9 / 2,718.4
     - 2,714.6 / 2,720.2
     - 11.8 / 43.3
     - 11.6 / 42.9

The flow's extraction
---------------------

The layout stages still extract with the layout tool, which has no other
extractor, and their repair works on that result. The released layouts must
rebuild byte for byte, so the stage scripts are unchanged. The flow
therefore stays pessimistic against sign-off: 9.6% more capacitance and
21.4 ps less setup slack at func SS on the 1.1 layout (8.5 ps on sign-off's
own worst path, ``u_rsp_queue.head_valid`` to
``gen_bank[2].u_bank.skid_count[2]``), and 9.7% more capacitance on the
grade, whose own timing report gives 18.0 ps where sign-off reads 27.9 ps.
Repair therefore works against the lower figure: the ECO closed to +22.6 ps
on the flow's extraction (r13), which sign-off reads as +44.3 ps.

Not checked
-----------

- The per-layer figures are fits over whole nets, not an extraction by
  layer. The share of coupling was not compared, since the timing grounds
  every coupling.
- The experiment timed the functional mode at SS only. The three corner
  files of sign-off are equal, since the kit has one set of rules.
- The views' setup and hold arcs are not set against the sessions, only
  clock-to-output at seven outputs.
- On the grade the bad case fails on one output by 2.5 ps more than the
  tolerance.
- The ``fld_compact`` level ran once on a compact layout that was rebuilt
  during the run, and its summary failed with "the parasitics belong to
  another layout", as it must. Its figures are not recorded, and its drop
  was not run, since its feed-point file did not exist then.
