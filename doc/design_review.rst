Maceio-FLD design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added the cases S1 to S6. Every fix below is in
the plan or the interface note, and each row names the testbench run or the
flow run that covers it. Runs are those of the top-level testbench
(``+test=NAME``), of the depth bench (``fld_depth_tb``) and of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank-pair channels of 14 um held 420 um2 of rows for 700 to 810 um2 of
       cells, and rows of 10 um got no taps.
     - serious
     - Pair channels of about 26 um, skid buffers and X registers in the
       central channel, west band of 14 um, east channel of 18 um, no row
       beside a macro under 14 um.
     - first placement: local density per channel and the tap rule
       (``signoff run --early``, floorplan check)
   * - R2
     - Flits of three responses each, nodes in rotation, ran at a third of a
       flit per cycle, limited by one response credit and one response a
       beat.
     - serious
     - One response credit per response-bearing flit, and one East beat
       carries all responses of a flit.
     - ``rsp_heavy`` and ``workload`` (flit rate printed)
   * - R3
     - At a skid depth of 2, three responses of one flit to one node
       deadlocked, because dispatch waited for room for the whole flit.
     - serious
     - Slot-by-slot dispatch in slot order with a sent mask.
     - ``fld_depth_tb`` at depths 2 and 6
   * - R4
     - Three responses of one flit on one bank left in cycle 11.
     - serious
     - Three-entry write-back buffer, reads ahead of write-backs, forwarding
       from C and the buffer.
     - ``latency``: one, two and three responses on one bank, every bank
   * - R5
     - A data response delayed behind a busy bank reached the agents after a
       later home write, and pairing by arrival gave the write the wrong
       data.
     - serious
     - Data flits numbered, and every home write and response beat carries
       its number.
     - ``datanum``, with data paired by number
   * - R6
     - Two write-backs held a bank port while ``s_alloc_ready`` stayed high,
       and a second allocation overwrote the first.
     - serious
     - Four-entry allocation FIFO and a registered ready that falls with two
       or fewer entries free.
     - ``alloc``: back-to-back allocations during read-modify-writes, each
       entry checked by a later response
   * - R7
     - With the decoder's clock gate off during a core reset the pending
       count kept its value, and every later header flit was dropped.
     - serious
     - Every region gate is enabled while its reset or the bank clear is
       active.
     - ``reset_core``: reset while data is owed, header flit right after the
       clear; four-state reset simulation
   * - R8
     - With a full home queue and three stale credits at the link layer,
       three messages overwrote the queue head.
     - serious
     - A message without a credit is dropped and reported, and returns no
       credit. The link layer clears its counters with ``rst_n``.
     - ``credit``: every class with its queue full
   * - R9
     - An illegal header announcing nine data flits after a legal one took
       the pending count to 18, which wrapped to 2.
     - serious
     - A header flit that arrives while data is owed is dropped whole and
       adds nothing.
     - ``illegal``: that pair of flits, then legal traffic
   * - R10
     - One feed point per bump gave about 4.5% static drop over the macros.
     - serious
     - Each bump fed as points under a 16 um pad, bump rows over the bank
       array and the east band, M8 and M9 widened there.
     - ``signoff run --only power,ir`` on the first routed layout
   * - R11
     - Hold cells at the macro inputs, scan hold and the clock tree (about
       9,000 cells) were left out of the estimate.
     - minor
     - The estimate and the channel sizes carry them.
     - cell counts by kind at synthesis and after repair (runs table)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A response holding data number 0 waits 200 cycles while 64 home
       writes with two data flits each pass. The last write takes number 0
       again while the agents still hold the response's payload under it.
     - serious
     - A data credit returns in number order, once the payload has left on
       ``e_dat`` and its message has left the East port, so no more than
       128 numbers are ever live.
     - ``datanum``; the message model
   * - S2
     - A flit with a home write of two data flits in slot 0 and a data
       response in slot 1: the beat's data number pointed at the write's
       data.
     - serious
     - The beat carries the number that follows the home write's data.
     - ``datanum``
   * - S3
     - A dropped slot returned a credit while the flit's response credit
       was also returned on dispatch, and dropped data flits never returned
       theirs.
     - serious
     - One response credit per flit, returned once; every other dropped
       message returns its own credit once.
     - ``illegal``, ``credit``; credit conservation at the end of every run
   * - S4
     - An orphan data flit took a number, so every later payload was paired
       one off.
     - serious
     - Only queued data flits take numbers.
     - ``illegal`` and ``datanum``, pairing checked after each kind of drop
   * - S5
     - With three responses to random nodes a flit held the merge for 1.36
       cycles on average, so the link ran at 0.74 flits per cycle.
     - serious
     - A result queue per bank, from which the merge takes all of a
       flit's results in one cycle; a read starts only with a result entry
       reserved. Release 1.4 adds F3, and release 1.4.1 F9 and F10.
     - ``spread_clear``, ``spread_keep``, ``spread_write`` and
       ``spread_long`` in ``fld_depth_tb`` at depths 2 and 6 (``make
       rate-bench``)
   * - S6
     - After a reset of one domain alone, the core's check enables differed
       from the ring register.
     - serious
     - The ring unit sends ``CHECK_EN`` again after either reset, during the
       clear for a core reset.
     - ``reset_core`` and ``reset_ring`` with non-default enables

Release 1.1
-----------

The change of release 1.1 (``ERR_MASK``) and the findings of the review of
release 1.0 had the same reading. Each row is covered on the patched RTL and
bench, and on the ECO's routed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A flood of one error code fills the 16-entry report queue, so the
       reports of every other code are lost and counted in ``ERR_LOST``.
       ``CHECK_EN`` can only turn off a whole group, which then stops the
       logging and counting of that group too.
     - serious
     - ``ERR_MASK`` (0x16): a masked code is counted in ``ERR_STATUS``,
       ``ERR_FIRST`` and ``ERR_COUNT`` but takes no queue entry and is not
       sent. Within a cycle the queued reports are counted before the
       masked ones.
     - ``ring`` (each code masked alone, floods of a masked code with
       another code between, the mask set while reports wait),
       ``reset_core`` and ``reset_ring`` (access during and after a core
       reset, value kept through a ring reset)
   * - E2
     - In a cycle whose reports are all masked, the error unit's region
       clock gate saw no queue activity and stopped, so the masked reports
       were never counted.
     - serious
     - The masked count, codes and first event are registered beside the
       packed slots, and the region gate's enable includes a non-zero
       masked count.
     - ``ring`` (masked flood with nothing queued), mutants on the
       patched RTL
   * - E3
     - The bench's model of the single-port macro held its read data while
       ``ce_in`` was low, where the kit's model drives X, and the message
       queues rely on the two-port macro holding its read data, which no
       view of the kit states.
     - moderate
     - The single-port model drives X after an edge without ``ce_in``. The
       hold of the two-port read data is a stated requirement on the
       memories (plan, Primitives; integration notes, Memories).
     - ``make four-state-bench`` (12 of 12), ``make read-hold-bench`` (the
       home, snoop and data queues fail without the hold), run r09

Speed grade at 1.1 GHz (release 1.2)
------------------------------------

The plan of the 1.1 GHz grade was read against its budgets, the locked
limits and the released run records. Every fix is in the plan's speed-grade
section, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Port budgets count from the block's own mean register arrival, so a
       shorter tree passes sign-off but moves the port timing against a chip
       tree balanced to 1.1. Cutting 100 ps of insertion leaves the West
       inputs 379 of their 479 ps and makes the East and credit outputs
       change about 60 ps before the receiving edge at FF.
     - serious
     - The mean port-register arrival at SS stays within 20 ps of the 1.1
       layout's. OCV is won back by a deeper common trunk, not a shorter
       tree. The integration notes state the insertion.
     - ``make fast-clock-arrival`` (after the tree), ``-final`` (routed)
       and ``-signoff``, with a bad case; runs r14 and r15
   * - F2
     - The plan aimed placement at paths that do not cross channels: the
       1.0 worst path (``r_tag`` to ``res_entry``) lies in one bank's pair
       channel and misses by 40 ps at 0.909 ns, and the 1.1 worst path (the
       response queue head to ``skid_count``) ends in the central channel
       and misses by 47 ps despite 52 SLVT swaps.
     - minor
     - Both paths are budgeted by threshold mix: LVT throughout, SLVT where
       a path still needs it.
     - worst paths by class at placement (``make fast-path-classes``) and
       at sign-off (``runs/excerpt.py --classes``); runs r14 and r15
   * - F3
     - The port shares were counted before the setup uncertainty. The East
       outputs keep 379 ps, not 409, the North error outputs 329 ps and the
       unregistered East ready inputs about 335 ps.
     - minor
     - The table of port shares, with the North error registers at their
       pins and duplicated input buffers on the ready inputs where the
       port slack calls for them.
     - port slack per interface at SS in the sign-off record (runs r14 and
       r15)
   * - F4
     - Ten percent more current takes the VSS drop from 2.54% to about
       2.8% of the 3% limit, while M8 and M9 are at their widths and the M9
       straps and bumps stay.
     - minor
     - The drop is run with 5.5 and 4.4 mW per macro on the first routed
       layout, with wider M5 to M7 straps and more vias over the east band
       ready.
     - ``signoff run --only power,ir`` of ``fld_fast`` on its first routed
       layout (whole sign-off of run r14)

Compact derivative (release 1.3)
--------------------------------

The plan of the compact derivative was read against its budgets, the locked
limits and the released run records. Every fix is in the plan's section on
the derivative, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A pad column over the east band does not fix the static drop. With
       the rows of 1.1 the VSS row at 150 um falls off a 142 um die, VSS
       gets 6 pads and its drop comes to about 3.5%, and at the origins of
       1.1 the VDD column over the data queue falls off too.
     - serious
     - The block's offset on the bump array is chosen in both axes: the
       near rail (VSS) from (12.0, 33.5) um with 12 pads and a column over
       the data queue, the far rail (VDD) from (37.0, 8.5) um with 9 pads,
       and a die at least 141.5 um high. The integration notes state it as
       a placement rule for the chip.
     - ``signoff run`` (power, ir) of ``fld_compact`` on its first routed
       layout, run r18
   * - G2
     - At 23 to 24 um the pair channels would hold the routed cells of 1.1
       at 65% to 76%, and the central channel at about 69%. Moving cells
       between them cannot help, and the plan's levers touched no pair
       channel.
     - serious
     - No channel above about 66% after repair on global routes. Bank
       halos of 1 um on the pin faces, the cells of each channel counted
       by unit on the 1.1 layouts before the outline was fixed, and the
       arrangement changed before global route where a channel stays
       over. The east channel, the one found over, has its placement
       density capped.
     - ``make compact-channel-census`` (projection and densities after
       repair on global routes), the density limit of the floorplan check
       with its bad case, run r17
   * - G3
     - The margin in height was 0.15 um, not 2 um: the column of four queue
       macros at snapped origins needs 137.28 um of the 137.43 um core, and
       the gap in that column where the merge's wires reached the East pins
       closes from 10.7 um to about 1 um.
     - minor
     - A floor of 509 rows, and those wires cross the column on M5 to M7,
       which the queue macros leave free.
     - the floorplan check on the outline and macro places, and the
       congestion map over the east band after repair on global routes
       (``make compact-congestion-map``), run r17
   * - G4
     - The plan gave a mean for the pair channels where pair 2,3 is the
       densest, and went below the 26 um minimum of R1 without saying so.
     - minor
     - Each channel has its own figure in the plan, and R1's minimum is
       replaced for the derivative by the density rule of G2.
     - as G2

Release 1.4
-----------

The release mends two faults that every level carried (F1 to F3). The
changed parts of the plan (dispatch, write-back, port gates and the
allocation bound) were then read with only the requirements, the plan and
the interface note at hand, and the rows F4 to F8 are that reading's
findings. It found the allocation bound of 17 cycles conservative (its worst
case spends four cycles at the head), and worked a promise meeting an
allocation or the clear, a core reset during a promise, a full write-back
buffer, three responses to one bank at depth 2 and per-class order without
a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``rst_n`` falls 300 ps after an edge while an allocation is offered
       with ``s_alloc_ready`` high and ``e_home_valid`` and ``e_home_ready``
       are high. At the next edge both ports transfer, and the allocation
       is lost, because the port registers clear only at that edge.
     - serious
     - The pins that start a transfer or mark a report are gated by a copy
       of the reset synchronizer's output, which falls with ``rst_n`` and
       rises only when the registers are clear.
     - every run (outputs sampled 20 ps after each fall and at the next
       edge), ``reset_core`` (20 resets inside a cycle of traffic)
   * - F2
     - ``ring_rst_n`` falls while a byte of an ``ID`` response is on
       ``n_ring_out``, and the next unit samples that byte at the next
       ``ring_clk`` edge.
     - serious
     - ``n_ring_out`` is gated in the same way by the ring synchronizer.
     - every run (``n_ring_out`` watched while ``ring_rst_n`` is low),
       ``reset_ring`` (each byte of a frame cut, short and long)
   * - F3
     - Three completions a flit to random entries: 680 flits took 838 to
       863 cycles at depth 2, and 8,000 flits that keep their entries ran
       at 0.66 (depth 2) and 0.94 (depth 6) flits per cycle. Every response
       was written back, the room counter freed an entry three cycles after
       its slot left, a slot waited for the other banks' room, and the head
       flit held every other bank.
     - serious
     - Only changed entries are written back, room follows the skid buffer
       exactly with a read promise one cycle ahead, each slot waits only
       for its own bank, and the flit behind the head uses the free lanes.
       F9 and F10 complete the fix.
     - ``spread_clear``, ``spread_keep`` and ``spread_write`` at depths 2
       and 6
   * - F4
     - A response clears entry (3,5), an allocation of (3,5) waits on its
       write-back, and bank 3 gets one response a cycle that leaves its
       entry as it was. No read refills the write-back buffer, so the
       write-back never gets the port, and every allocation behind waits
       as long as the stream lasts.
     - serious
     - Once an allocation has waited a cycle, the write-back buffer goes
       ahead of reads.
     - ``alloc`` (a response to the entry allocated again, sent more than
       17 cycles after the allocation during such a stream)
   * - F5
     - The plan still gated the pins with the reset ports. A pulse shorter
       than a cycle reopens the gate over the old register value, so a
       transfer, a credit or a byte of a cut frame gets through.
     - serious
     - The plan gives the synchronizer copy that the RTL uses, released two
       edges after the port.
     - ``reset_ring`` (cuts shorter than a ring cycle); every run's checks
       from the fall of each reset
   * - F6
     - The plan's rule for the second flit named only the head's slots, so
       a later slot of the second flit could pass an earlier one on the
       same bank while that one waits for its lane.
     - serious
     - A slot of the second flit goes only with or after its flit's earlier
       slots on its bank, on banks where the head had nothing left at the
       start of the cycle.
     - ``spread_clear``, ``spread_keep``, ``spread_write`` and
       ``rsp_heavy`` (every response checked in order by the model)
   * - F7
     - A second flit that sent all its slots before the head did had no
       "last slot leaves" event, and its response credit came a cycle after
       its last dispatch.
     - minor
     - The head is popped in the cycle it has nothing left to send, and
       the interface returns a response credit once the flit's responses
       and every earlier flit's have been dispatched.
     - credit conservation at the end of every run, ``spread_`` runs
   * - F8
     - ``rst_n`` falling 50 ps before an edge cannot stop a transfer at that
       edge, and "every output is driven from a register" no longer held.
     - minor
     - The interface gives the gated outputs low after the output's delay,
       as for a register, and names the reset gates.
     - ``reset_core`` (falls 300 ps after an edge and at random points at
       least 60 ps from an edge)

Release 1.4.1
-------------

The release completes the flit rate fix of F3 in every level (F9 and F10).
The changed plan and RTL were then read for failing cases against the plan
and the interface note, and the reading found none. It worked per-bank
order (the head, the second flit, the D bypass, a move in the cycle of a
retry send), the order record of a flit whose only dispatch is a move, skid
overflow, deadlock, the response credit, a core reset with the retry
register full, an allocation while it waits, the read promise with five
result entries and the latency table, with an invariant checker at depths 2
to 6 in scratch simulations that are not part of the bench. Two sentences of
the plan and the interface on when a slot moves were made exact.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - At depth 2, three responses to one bank in one flit (1 in 64 with
       random nodes), or two right behind two, held the head flit for a
       cycle. The lanes, the pops and the merge each move one flit a cycle,
       so the cycle was lost: ``spread_keep`` ran at 97.48% at depth 2 (run r23).
     - serious
     - A head with one slot left whose bank is full leaves it in a retry
       register, which sends on a fourth lane while no other slot goes to
       its bank.
     - ``spread_keep`` and ``spread_long`` at depth 2
   * - F10
     - Over 40,000 flits of three responses to random nodes the rate fell
       to 98.27% at depth 6 and 96.70% at depth 2 (record r24). Behind a bank that fell
       behind, the other banks' four result entries and then their skid
       buffers filled, dispatch stopped, and the merge lost the cycle. The
       128 response credits hid this over 8,000 flits.
     - serious
     - Five result entries per bank.
     - ``spread_long`` at depths 2 and 6
