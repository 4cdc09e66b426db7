Runs
====

One row per run that reached a stage and decided something. Timing is at
the slow corner (SS) in the functional mode. Before the clock tree it uses
ideal clocks and parasitics estimated from placement, so it is an estimate,
and every figure that rests on the SRAM macros' typical-only timing is an
estimate too. Cell area counts standard cells without the macros (8,146
um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 49e109a
     - synthesis at skid depths 2, 4 and 6
     - see record
     -
     -
     -
     -
     - 5,551 at depth 6
     - ``r01_synthesis_depth.rst``
   * - r02
     - d4d61b4
     - global placement, detailed placement
     - +45.5
     - 0
     - +6.8
     - 0 (estimate)
     -
     - 6,011 at synthesis, 56.3% placed utilization
     - ``r02_first_placement.rst``
   * - r03
     - 67ec8bc
     - GDS, whole sign-off
     - +52.1
     - 0
     - +8.8
     - 0
     - 0
     - 7,433
     - ``r03_first_signoff.rst``
   * - r04
     - 10c7d3f
     - GDS, whole sign-off (recorded)
     - +64.3
     - 0
     - +9.4
     - 0
     - 0
     - 7,456
     - ``r04_freeze_signoff.rst``
   * - r05
     - see record
     - power and IR on the layout of r04
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r05_ir_bumps.rst``
   * - r06
     - 9f1cf5f
     - GDS of the new grid on the netlist of r04, power and IR
     - +58.9 (router)
     - 0
     - +8.4 (router)
     - 2 after global route
     - 0
     - 7,465
     - ``r06_ir_grid.rst``
   * - r07
     - 477999c
     - GDS from a clean checkout, whole sign-off (recorded), SIGNOFF PASS
     - +51.3
     - 0
     - +6.5
     - 1 after global route
     - 0
     - 7,499
     - ``r07_signoff_pass.rst``
   * - r08
     - 477999c
     - release run on the build of r07, SIGNOFF PASS
     - +51.3
     - 0
     - +6.5
     -
     - 0
     - 7,499
     - ``r08_release.rst``
   * - r09
     - see record
     - bench in two and four states, macro read data while not enabled
     -
     -
     -
     -
     -
     -
     - ``r09_macro_read_hold.rst``
   * - r10
     - 0f9d7f6 to 3e67375
     - ECO of release 1.1 on the layout of r07, runs e1 to e9 (flow's own
       timing)
     - -179.4 to +25.5
     -
     - +6.4 to +6.7
     - 0
     - 0 (router)
     - see record
     - ``r10_eco_closure.rst``
   * - r11
     - 10cca75
     - 1.0 and the ECO of 1.1 from a clean checkout, whole sign-off of
       ``fld`` and ``fld_eco`` (recorded)
     - +40.4 (1.1), +51.3 (1.0)
     - 0
     - +6.1 (1.1), +6.5 (1.0)
     - 0
     - 0
     - 7,583 (1.1), 7,499 (1.0)
     - ``r11_eco_signoff.rst``
   * - r12
     - b58b521
     - release run of ``fld_eco`` on the build of r11, SIGNOFF PASS
     - +40.4
     - 0
     - +6.1
     -
     - 0
     - 7,583
     - ``r12_release_1_1.rst``
   * - r13
     - 616bbeb
     - 1.0 and the ECO of 1.1 from a clean checkout, whole sign-off of
       ``fld`` and ``fld_eco`` (recorded), own equivalence, hand-off and
       release run; replaces r11 and r12
     - +44.3 (1.1), +51.3 (1.0)
     - 0
     - +6.5 (1.1), +6.5 (1.0)
     - 0
     - 0
     - 7,583 (1.1), 7,499 (1.0)
     - ``r13_eco_signoff.rst``
   * - r14
     - 568d8b5
     - 1.1 GHz grade: synthesis trials, a layout stopped at its clock tree
       checks (f01), GDS and whole sign-off but the record (f02)
     - +27.9 at 0.909 ns
     - 0
     - +6.5
     - 0
     - 0
     - 7,543
     - ``r14_fast_first.rst``
   * - r15
     - 568d8b5
     - 1.0, the 1.1 ECO and the 1.1 GHz grade from a clean checkout, whole
       sign-off of ``fld``, ``fld_eco`` and ``fld_fast`` (recorded),
       release run of ``fld_fast`` and hand-off
     - +27.9 (grade), +44.3 (1.1), +51.3 (1.0)
     - 0
     - +6.5 (each)
     - 0
     - 0
     - 7,543 (grade), 7,583 (1.1), 7,499 (1.0)
     - ``r15_fast_signoff.rst``
   * - r16
     - see record
     - hand-off of 1.1 and the grade on sign-off's parasitics, extraction
       of the 1.1 layout by both extractors
     - +44.3 (1.1), +27.9 (grade)
     - 0
     - +6.5 (each)
     -
     -
     -
     - ``r16_handoff_parasitics.rst``
   * - r17
     - 3e826f9
     - compact derivative: projection from the 1.1 layouts, seven
       candidates to the layout after repair on global routes, clock tree
       trials
     - +50.0 (kept candidate, global routes)
     - 0
     - +26.5
     - 0
     -
     - 7,694 (global routes)
     - ``r17_compact_floorplan.rst``
   * - r18
     - 3e826f9
     - compact derivative: first routed layout, two whole sign-off runs
       (not recorded), static drop, project checks, hand-off
     - +58.3
     - 0
     - +9.1
     - 0
     - 0
     - 7,569
     - ``r18_compact_first_signoff.rst``
   * - r19
     - c7f1346
     - 1.0, the 1.1 ECO, the grade and the compact derivative from a clean
       checkout, whole sign-off of all four (recorded), release run of
       ``fld_compact``, hand-off of three levels
     - +58.3 (compact), +27.9 (grade), +44.3 (1.1), +51.3 (1.0)
     - 0
     - +9.1 (compact), +6.5 (others)
     - 0
     - 0
     - 7,569 (compact)
     - ``r19_compact_signoff.rst``
   * - r20
     - 828a6b5
     - the derivative's tree by region gate against 1.1, three attempts at
       the tree stage, hold margins to the routed layout, whole sign-off of
       the first 1.3.1 layout (not recorded)
     - +69.4
     - 0
     - +11.7
     - 0
     - 0
     - 7,699
     - ``r20_compact_clock_tree.rst``
   * - r21
     - 95e781d
     - 1.0, the 1.1 ECO, the grade and the compact derivative (1.3.1) from
       a clean checkout, whole sign-off of all four (recorded), release run
       of ``fld_compact``, hand-off of the derivative
     - +69.4 (compact), +27.9 (grade), +44.3 (1.1), +51.3 (1.0)
     - 0
     - +11.7 (compact), +6.5 (others)
     - 0
     - 0
     - 7,699 (compact)
     - ``r21_compact_1_3_1_signoff.rst``
   * - r22
     - a254422
     - all four levels from a clean checkout with the bench's ``data_count``
       run and the grade's clock at 0.909 ns, whole sign-off of all four
       (recorded), release run of ``fld_fast``; layouts byte-equal to r21
     - +69.4 (compact), +27.9 (grade), +44.3 (1.1), +51.3 (1.0)
     - 0
     - +11.7 (compact), +6.5 (others)
     - 0
     - 0
     - 7,699 (compact)
     - ``r22_bench_data_count.rst``
   * - r23
     - e836fbb, ``eco/eco.tcl`` of 08ddb45
     - release 1.4: all four levels built anew from the mended RTL from a
       clean checkout, whole sign-off of all four (recorded); ``fld_eco``
       failed clock slew once (63.2 ps) and passed with the ECO's leaf rule
     - +16.4 (compact), +32.5 (grade), +41.2 (1.1), +41.8 (1.0)
     - 0
     - +9.4 (compact), +8.8 (grade), +7.3 (1.1), +8.5 (1.0)
     - 0
     - 0
     - see record
     - ``r23_release_1_4.rst``
   * - r24
     - 9843fde
     - release 1.4.1 RTL from a clean checkout, sign-off of ``fld``: failed
       slew on the scan_en tree (22 enable pins, 331.5 ps at SS)
     - +38.0 (1.0)
     - 0
     - +8.3 (1.0)
     - 0
     - 0
     - see record
     - ``r24_release_1_4_1.rst``
   * - r25
     - cc6ab07
     - working tree, ``fld`` and ``fld_fast`` routed with the scan_en tree
       kept, ``make scan-enable-report``
     - +64.1 (1.0), +22.3 (grade), flow's parasitics
     - 0
     - +23.7 (1.0), +23.5 (grade)
     - 0
     - 0
     - see record
     - ``r24_release_1_4_1.rst``
   * - r26
     - e614f28
     - clean checkout, sign-off of ``fld``, ``fld_eco`` and ``fld_fast``
       passed; the derivative's routed floorplan check failed (central
       channel 70.3%)
     - +30.8 (grade), +37.0 (1.1), +69.7 (1.0)
     - 0
     - +7.2 (grade), +4.3 (1.1), +7.4 (1.0)
     - 0
     - 0
     - see record
     - ``r24_release_1_4_1.rst``
   * - r27
     - e614f28
     - working tree, the derivative's central channel capped at 62 to 90 in
       placement, routed at 85
     - +30.7 (compact), flow's parasitics
     - 0
     - +24.2 (compact)
     - 0
     - 0
     - see record
     - ``r24_release_1_4_1.rst``
   * - r28
     - bea6379
     - release 1.4.1: all four levels from a clean checkout, whole sign-off
       of all four (recorded), the three hand-offs
     - +34.9 (compact), +30.8 (grade), +37.0 (1.1), +69.7 (1.0)
     - 0
     - +11.9 (compact), +7.2 (grade), +4.3 (1.1), +7.4 (1.0)
     - 0
     - 0
     - see record
     - ``r24_release_1_4_1.rst``
   * - r29
     - 7a8294c
     - release 1.4.2: all four levels from a clean checkout, whole sign-off
       of all four (recorded), the release run of each level
     - +34.9 (compact), +30.8 (grade), +37.0 (1.1), +69.7 (1.0)
     - 0
     - +11.9 (compact), +7.2 (grade), +4.3 (1.1), +7.4 (1.0)
     - 0
     - 0
     - see record
     - ``r29_release_1_4_2.rst``

RTL freeze
----------

The RTL was frozen at commit c955cf6, after run r03 called for its last
change (the queue entries spread over their macros). The outline was fixed
at the same commit from the synthesized area of that RTL. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit. One such change followed: commit 7a374c6 moved the East
two-entry output buffer, written twice, into one module, and the netlists
of the frozen and the new RTL were proved equivalent. Coverage joins the continuous integration checks from the
freeze on.
