r10: the ERR_MASK ECO on the released layout, from first edits to closure
==========================================================================

Release 1.1 is an ECO on the routed database of release 1.0
(``build/fld/6_final.odb``, the layout of r07 and r08). The patched RTL was
synthesized with the 1.0 script. ``eco/patch.py`` compares that netlist with
the routed 1.0 netlist, register by register, and writes the edits that
``eco/eco.tcl`` applies to the routed database. These runs were made on the
layout of a build of 9e79900 (byte-equal to r07's), with the commits named
below. Timing figures are the flow's own, from its extraction, at the slow
corner in the functional mode. The 1.0 layout reads +49.0 ps there, against
+51.3 ps in sign-off.

Logic difference
----------------

257 existing registers change their next-state function and 50 are new:
``u_core_regs.err_mask`` (12), ``u_err_report.masked_count`` (3),
``masked_codes`` (12) and ``masked_first`` (23). The changed ones are the
packed slots and their count, ``ERR_STATUS``, ``ERR_FIRST`` and ``ERR_COUNT``
in the error unit, the register read data and the region gate's enable in
the core registers, three inferred clock gates and the response registers of
the ring unit (``ID``, and 0x16 as a core register). The patch copies each
changed input's cone from the new netlist, and stops where a net of the new
netlist equals one of the old, or its complement. Old logic left driving
nothing is removed. The new flops are scan flops on the leaves of their
unit's region gate, appended to ``core_2``, the shortest chain of ``clk``
(482 to 532 flops).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS, fast (ps)
     - What it showed
   * - e1
     - first edits; new cells at the centre of their nets, repair of new
       cells only
     - -179.4
     - +6.7
     - paths from ``err_mask`` ran back and forth between the core
       registers and the error unit; the first scan-enable leaf took all
       50 new flops (84 loads, over the tree's limit)
   * - e2
     - relaxation of the new cells' places, enables spread over the unit's
       leaves
     - -164.5
     - +6.7
     - the masked count path went through unsized copies (an INVx1 with
       eleven loads); the bank's ``skid_count`` paths lost 60 ps
   * - e3
     - setup margin of 20 ps; threshold swaps of start cells in the repair
     - -76.4
     - +6.7
     - the repair took its threshold swaps back; the bank paths were still
       slow, because two copied gates hung on a decoder net 70 um away
   * - e4
     - buffers that isolate start nets from distant new loads, inverters
       sized by fan-out
     - +25.2
     - +6.4
     - sign-off ``equiv``: 14 registers differ, since random patterns had
       missed rare changes (a carry into ``ERR_COUNT[31:29]``)
   * - e6
     - patterns with a density of their own for every signal
     - +37.4
     - +6.7
     - sign-off ``equiv``: 275 registers differ; a net was taken for an
       old one that equals it only on the patterns
   * - e7
     - every register input of the changed units proved equal in ABC;
       inputs the patterns missed are forced, chance matches copied
     - +7.9
     - +5.8
     - ``rtl`` passes; ``equiv`` leaves the bank's forwarding points
       undecided against a fresh synthesis; ``rst_n`` read by a copied
       gate without its input buffer
   * - e8
     - proofs with ``scan_en`` and ``test_mode`` low; inputs read behind
       their buffers; ``files.synth`` the 1.0 netlist with the same patch
     - -43.3
     - +6.7
     - 14 ``ERR_FIRST`` paths from ``free`` and ``packed_count`` miss
   * - e9
     - threshold swaps in place on the routed ECO, on its own extraction
     - +25.5
     - +6.7
     - 46 cells to SLVT (23 start cells, 23 new), no wire touched; the
       layout of r11
   * - e10
     - proofs with ``test_mode`` free, ``scan_en`` still low
     - +22.6
     - +6.7
     - ``make eco-equivalence`` proves the ECO's routed netlist against the
       patched RTL; 52 cells to SLVT; the layout of r13

Diagnosis and fixes
-------------------

Two things decided the closure. The first was where the copied logic
stands. New cells set down at the centre of their nets, one at a time,
zig-zagged between the core registers (x about 45 um) and the error unit
(x about 105 um), and copied gates that reused a net of another unit hung
long wires on that unit's own late paths. Relaxing the places of all new
cells together, buffering a start net's distant new loads beside its
driver, and sizing the inverters of complemented nets took the miss from
-164.5 ps to +25 ps. The second was the proof of the patch. Random
patterns, even at mixed densities, missed changes that need a full counter
beside an empty queue and took some nets for equal that are not; sign-off's
``equiv`` found 14 and then 275 registers that differ. Since e7 every
register input of the changed units and every North output is proved in
ABC before the layout run. Points that the proof does not settle force
their register into the patch, and reused nets that it does not prove are
copied instead. In e8 the first attempt left 34 points unproved, the
second 2, and the third none.

The copies are no longer placed by chance matches, which moved the worst
path to ``ERR_FIRST`` (e8, -43.3 ps). Cells on the paths that still miss
after routing take the SLVT cell of their footprint in place, on the
ECO's own extraction (e9), which moves no shape above the implants. The
last change after e9 gives each new flop the nearest scan-enable leaf of
its polarity, after sign-off found 17 enable pins at 0.3249 ns against a
0.32 ns limit.

Our own equivalence job (``make eco-equivalence``) did not prove the
layouts of e4 to e9, while sign-off's ``equiv`` and ``rtl`` proved e9. Both
sign-off checks compare with ``test_mode`` held low, and so did the patch's
proofs; the job holds only ``scan_en``. The patch had reused nets that equal
the new logic only while ``test_mode`` is low, such as the reset behind its
synchronizer, which ``test_mode`` bypasses. With ``test_mode`` free in the
proofs (e10) the first attempt left 84 points unproved, the fourth none,
and the job proves the routed netlist.

Not checked
-----------

- Runs e1 to e10 were judged on the flow's timing; only e4, e6, e7, e9 and
  e10 had sign-off runs, of some checks each or whole (r11, r13).
