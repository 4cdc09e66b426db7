Maceio-FLD plan
===============

Maceio-FLD is the flit decoder and protocol checker behind the link layer of
one coherent socket link. A server socket carries four instances, one per
link. The block takes one CRC-checked 192-bit flit per cycle (192 Gb/s at
1.0 GHz), splits header flits into their three slots, checks each message,
checks every response against the tracking entry that our transmit side
allocated, and hands the messages to the protocol agents in per-class order.
It is one flat level in ASAP7 at 1.0 GHz, of about 48,000 cells and 17 SRAM
macros.

The ports, message formats, registers and the outcome of every meeting of
requests are in Maceio-FLD interface. This note gives the pipeline, the
units, the floorplan, the clocks and resets, and the sizes behind them.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
     - Work
   * - 1
     - W0
     - west pins
     - flit, type and valid registered; the flit register is gated off for
       null flits
   * - 2
     - U
     - west band
     - slots extracted, opcodes decoded, data counts per slot
   * - 3
     - D
     - west band
     - credit copies, legality, pending count and keep mask, data numbers,
       class steering into the queues
   * - 4
     - X
     - central channel
     - the response queue head dispatched slot by slot over the crossbar
       into the skid buffers
   * - 5
     - R
     - bank macros
     - skid head read from the bank SRAM
   * - 6
     - C
     - bank channels
     - forwarding, checks, new entry, result queue written
   * - 7
     - E
     - east pins
     - the merge gathers a flit's results into the East response buffer

Home, snoop and data messages go D, queue bypass register, East output
register, and are valid on the East port in cycle 5. A flit's responses are
valid in cycle 7 when they sit on different banks, in cycle 8 when two share
a bank and in cycle 9 when three do. At a skid depth of 2 the third of three
responses on one bank takes the entry that the first frees as it is read,
one cycle later, and still leaves in cycle 9.

Units
-----

Every unit runs on ``clk`` with the synchronous core reset ``reset`` out of
the reset synchronizer, except the ring unit. ``clear`` is high during the
256 cycles of the bank clear that follow a core reset. The signals between
units are named below. Widths are in bits.

Ingress and decoder
~~~~~~~~~~~~~~~~~~~

``fld_ingress`` registers the West pins at W0. The valid flop is free
running; the 192-bit flit register sits behind its own clock gate, enabled
only for a flit that is present and not null. It gives ``w0_valid``,
``w0_type`` and ``w0_flit``. Flits are ignored while ``reset`` or ``clear``
is high.

``fld_unpack`` (U) registers the flit with its slots decoded: class, fit,
announced data count and response fields of each slot.

``fld_decoder`` (D) holds the pending data count, the nine-bit keep mask,
the data number counter and the four credit copies. Each of these is a loop
of one register, updated in one cycle from U and from the credit pulses
(``crd_pulse[3:0]``, the credit registers behind the ``w_crd_*`` pins). It
writes, each registered at edge 3:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``d_home_valid``, ``d_home_msg``
     - 1, 96
     - accepted home request, bits 95:88 the data number
   * - ``d_snp_valid``, ``d_snp_msg``
     - 1, 56
     - accepted snoop request
   * - ``d_rsp_valid``, ``d_rsp_entry``
     - 1, 74
     - response queue entry: lane k at bits 22k+21:22k is {status 4, data
       flits 2, tag 8, node 3, opcode 4, valid 1}; bits 73:66 the data
       number of the beat
   * - ``d_dat_valid``, ``d_dat_payload``
     - 1, 192
     - a data flit owed to an accepted message
   * - ``d_return_home``, ``d_return_snp``
     - 2 each
     - credits of dropped messages, returned at once
   * - ``d_return_rsp``, ``d_return_dat``
     - 1 each
     - the same, response and data
   * - ``d_err_valid``, ``d_err_event``
     - 3, 69
     - up to three error events (lane k at 23k+22:23k), laid out as
       ``n_err_report[30:8]``
   * - ``d_flit_taken``
     - 1
     - a non-null flit was taken (``FLIT_COUNT``)

Response queue and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fld_rsp_queue`` holds 128 entries in two ``fakeregfile_128x64`` macros,
with a head and a second register behind them. When the queue is empty the D
register is dispatched directly. A slot of the head goes when its bank has
room for it and for the remaining slots before it on the same bank, whatever
the other banks hold, and a mask records the slots already sent. Once the
head has started, the second flit may send its slots on the lanes of the
head's sent slots, to banks on which the head had nothing left at the start
of the cycle, so that one full bank does not hold the others. A slot of the
second flit follows the same rule as the head's and goes only together with
or after the second flit's earlier slots on its bank, so each bank's slots
stay in flit and slot order and only one flit sends to a bank in a cycle. When a flit starts dispatch, its order record is written
(``oq_write``, ``oq_record``: valid mask 3, bank of each slot 3 x 3, data
number 8, 20 bits in all), provided the order queue has room (``oq_ready``).
The head and the second flit never start in one cycle. The head is popped,
and ``rsp_credit_return`` pulses, in the cycle in which it has no slot left
to send: when its last slot leaves, or in its first cycle as the head if it
sent every slot as the second flit.

A head with exactly one remaining slot that cannot go in the cycle, because
its bank has no room or the retry register holds that bank, leaves the slot
in the retry register and is popped as if the slot had gone, provided the
retry register is empty or sends its own slot in that cycle. The other
remaining slots go in the same cycle. Without it, a flit of
three responses to one bank at depth 2, or two right behind two, held the
head for a cycle, and every lane lost that cycle for good, because the
lanes, the pops and the merge each move one flit a cycle. The retry register
sends on a fourth lane as soon as its bank has room. While it holds a slot,
no other slot goes to that bank, so each bank still takes its slots in flit
and slot order and the fourth lane never shares a cycle with another lane to
its bank. The hold is folded into the registered room flags, so the grants of
the three slot lanes are formed as before.

The room per bank is kept as the bank's free skid entries, exactly, because
the bank reports each read in its cycle (``skid_pop``). A bank also tells
dispatch one cycle ahead that it can read whatever arrives
(``read_next_ok``): its result queue will have room, its write-back buffer
will not be full, the clear is over and no allocation waits. If an entry will
then be waiting, both sides set a read promise for the next cycle, and
dispatch may send one slot more than the free entries, into the entry that
the promised read frees. The promised read goes ahead of an allocation that
arrives in its cycle, and that allocation waits one cycle.

Dispatch drives ``x_valid[3:0]``, ``x_bank[11:0]`` and ``x_resp[71:0]``
(each lane's {status 4, data flits 2, tag 8, opcode 4}, lane 3 the retry
register). ``fld_xbar`` turns them into ``x_write[31:0]``, four lane bits for
each bank.

Tracking banks
~~~~~~~~~~~~~~

``fld_bank`` (one per node, parameter ``BANK``) contains one
``fakeram_256x64`` behind ``fld_sram_sp256x64``, a skid buffer of
``SKID_DEPTH`` entries with four write ports (X), the read stage R, the
check stage C with forwarding, a three-entry write-back buffer and a
five-entry result queue. A read starts only when a result entry is reserved.
With four result entries the banks could not read far enough ahead of the
merge. A bank that fell behind filled the others' result queues and then
their skid buffers, dispatch stopped, and the merge later lost the cycle at
every depth. The 128 response credits hide the first hundred or so of these
cycles, which is why the depth bench runs ``spread_long`` as well as
``spread_keep``. A fifth entry holds the rate at every depth from 2 to 6.
Only an entry that changes is written back (a passing response that clears
the entry or takes data flits from it), so a response that fails or leaves
the entry as it was takes one cycle of the port. The port goes, in priority
order, to a full write-back buffer, the clear, a promised read, an
allocation, a read, then any other write-back. An allocation waits while a
response to the same entry is in R, in C or in the write-back buffer, which
is the hold that the interface states (Interface, South port).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``x_write``, ``x_resp``
     - in
     - 4, 72
     - lanes for this bank this cycle
   * - ``skid_pop``
     - out
     - 1
     - a skid entry is read in this cycle
   * - ``read_next_ok``
     - out
     - 1
     - the bank can read in the next cycle
   * - ``alloc_valid``, ``alloc_tag``, ``alloc_entry``
     - in
     - 1, 8, 64
     - the allocation FIFO head, when it is for this bank
   * - ``alloc_take``
     - out
     - 1
     - the allocation is written this cycle
   * - ``clear``, ``clear_addr``
     - in
     - 1, 8
     - the bank clear
   * - ``res_count``
     - out
     - 3
     - entries in the result queue
   * - ``res_data``
     - out
     - 120
     - the first three result entries, each a lane of ``e_rsp_msg``
   * - ``res_pop``
     - in
     - 2
     - entries the merge takes this cycle
   * - ``busy``
     - out
     - 1
     - the bank holds work, for its pair's clock gate

``fld_alloc`` registers the South pins, holds the four-entry allocation
FIFO, drives the registered ``s_alloc_ready`` and runs the clear sequencer
(``clear``, ``clear_addr``).

The transmit side may send a response to an entry right behind its
allocation, so the interface bounds the time from an allocation's transfer
to its write at the bank. We derive the 17 cycles from the FIFO and the
port priority. The hold by responses to the same entry comes on top:

- The pin register takes the allocation at its transfer edge and the FIFO at
  the next one. An allocation at the FIFO head is written at the edge after
  the cycle in which its bank's port takes it, so one with nothing ahead is
  written two edges after its transfer.
- ``s_alloc_ready`` keeps two FIFO entries free, so at most three
  allocations are ahead of it, and the FIFO serves them in order.
- At the head, an allocation waits for a promised read (one cycle, since a
  waiting allocation stops the next promise) or for a full write-back
  buffer. A full buffer blocks new reads, and only the two responses already
  in R and C can refill it, so it stays full for at most three cycles, and a
  promise never meets a full buffer. The clear is over, since
  ``s_alloc_ready`` stays low through it.
- Each allocation therefore spends at most four cycles at the head, and the
  bound is 1 + 4 x 4 = 17 cycles from the transfer edge to the write edge.

Queues, merge and East port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fld_msg_queue`` (home two macros, snoop two, data three) holds 128
entries, with a bypass register when empty and the two-entry East output
buffer at the pins. Its ``pop`` pulse marks an East handshake. An entry is
spread evenly over the queue's macros (home 48 bits in each, snoop 28, data
64), so that every macro holds part of every entry.

``fld_order_queue`` holds the order records. ``fld_merge`` takes the head
record, waits until every bank it names holds that flit's results, pops them
all in one cycle (``res_pop``), and writes the beat into the East response
buffer. It reports failed checks as error events (``m_err_valid``,
``m_err_event``) and counts checked responses (``m_rsp_checked``, 0 to 3).

Credits, errors and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fld_credit`` holds a return counter per class, loaded with 128 when the
clear ends, and drives ``w_crd_*`` one pulse per cycle per class. Home and
snoop returns come from their queues' ``pop``, response returns from
``rsp_credit_return``, and immediate returns from the decoder. Data credits
retire in number order from a bitmap of numbers whose header has
left the East port, set from the ``e_home`` and ``e_rsp`` handshakes, and a
count of ``e_dat`` handshakes. The bitmap has 256 entries, one per 8-bit
number: a home write can leave the East port before its data arrive, and
can name a number 128 above the oldest one still held, so a 128-entry map
would mark that number for the older owner and retire it early.

``fld_err_report`` queues the events of the decoder and the merge (16
entries, up to six writes a cycle, decoder lanes first), drives
``n_err_report`` and holds ``ERR_STATUS``, ``ERR_FIRST``, ``ERR_COUNT`` and
``ERR_LOST``. From release 1.1 a lane whose code is set in ``ERR_MASK``
leaves the packing stage, and a side register beside the packed slots keeps
the number of masked lanes, their codes and the first masked event. The
queue stage counts them after the queued reports of the same cycle, so the
packing, the queue write and the report stamps keep their 1.0 form.

``fld_core_regs`` is the core side of the register handshake: it holds the
core copy of ``CHECK_EN``, ``ERR_MASK`` (from release 1.1), ``FLIT_COUNT``
and ``RSP_COUNT``, answers reads, and drives ``core_active``, low during
reset and the clear.

``fld_ring`` is the ring unit on ``ring_clk``: the ring pins, the frame
handling, ``ID``, ``CHECK_EN`` and ``SCRATCH``, and the requesting side of
the handshake.

Register handshake
~~~~~~~~~~~~~~~~~~

The ring unit raises ``hs_req`` with ``hs_write``, ``hs_addr[7:0]`` and
``hs_wdata[31:0]`` held stable. The core side sees the request through a
two-flop synchronizer, makes the access, holds ``hs_rdata[31:0]`` and raises
``hs_ack``. The ring unit sees the acknowledge through its own synchronizer,
captures ``hs_rdata`` and drops ``hs_req``, and the core side then drops
``hs_ack``. The ring unit starts the next request only once it sees
``hs_ack`` low. ``core_active`` reaches the ring unit through a third
synchronizer. It is low for at least the 256 cycles of the clear, which is
about 51 ring cycles, so the ring unit never misses a core reset.

Primitives
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``fld_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - the kit's integrated clock gate; ``test_enable`` is ``scan_en``
   * - ``fld_sync``
     - ``clk``, ``reset``, ``d``, ``q`` (parameter ``WIDTH``)
     - two flops per bit
   * - ``fld_reset_sync``
     - ``clk``, ``async_rst_n``, ``test_mode``, ``rst_n``
     - asserted at once, released after two edges; ``test_mode`` passes
       ``async_rst_n`` straight through
   * - ``fld_sram_sp256x64``
     - ``clk``, ``enable``, ``write``, ``addr[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``
     - one ``fakeram_256x64``; read data appear after the edge that reads
   * - ``fld_sram_tp128x64``
     - ``clk``, ``write_enable``, ``write_addr[6:0]``, ``write_data[63:0]``,
       ``read_enable``, ``read_addr[6:0]``, ``read_data[63:0]``
     - one ``fakeregfile_128x64`` with the write mask held all ones

The design relies on the memories in two ways, and a memory that replaces
either macro must keep both.

- The two-port memory must hold its read data while ``read_enable`` is low.
  The middle stage of ``fld_msg_queue`` leaves an entry that waits for the
  East output buffer on the read data of its macros, rather than copying
  it, in the home, snoop and data queues. ``fld_rsp_queue`` uses its read
  data only in the cycle after a read and needs no hold.
- The read data of the single-port memory are never used in a cycle after
  an edge with ``enable`` low, so they may be unknown then, as in the kit's
  model.

Clocks and resets
-----------------

``clk`` (1.0 ns) runs every unit but the ring unit, which runs on
``ring_clk`` (5.0 ns). The two are asynchronous. Every crossing is in the
register handshake: ``hs_req``, ``hs_ack`` and ``core_active`` each pass a
two-flop synchronizer, and the request's address and data, and the read
data, are held stable while their handshake signal is high, so they are
captured as qualified data. The constraints bound every crossing path by one
core period and leave its hold check out.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. These four flops are the only ones with an
asynchronous reset. Logic behind them uses a synchronous reset, so that every
other flop has a scan equivalent. In ``test_mode`` the synchronizers pass
the reset ports straight through, so that scan controls the resets.

A synchronous reset clears a port register only at the next edge, so the
pins that start a transfer or mark a report are gated by the output of
their domain's reset synchronizer: ``s_alloc_ready``, the four East valids,
the four credit pulses and bit 31 of ``n_err_report`` in the core, and
``n_ring_out`` in the ring unit. That output falls with the reset port,
through the synchronizer's asynchronous clear, and rises only two edges
after the port, when the registers are clear, so a pulse shorter than a
cycle cannot bring an old value back. Each synchronizer drives the gates
from a copy of its bypass cell, so the fall reaches the pins over a short
net of its own rather than the reset tree. These gates are the only logic
between a port register and its pin. The logic behind them samples the
synchronized reset as before.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core tree is gated near its root. Each region has one ``fld_clock_gate``:
the flit register, the decoder, the response queue, each of the four bank
pairs, the home, snoop and data queues, the merge and the allocation path.
The gates are placed within a few microns of the root buffer, and the tree is
built below them. Each gate is enabled while its region holds work, while
work arrives in the cycle, and while ``reset`` or the bank clear is active,
so that synchronous reset reaches every flop and no enable is unknown after
reset. Synthesis adds register-level gates below the region gates.

With null flits only, the root, the region gates, the valid flops of the
west pins and the ring domain are all that switch. The idle-power target
(standard-cell power with null flits at most 15% of the full-load power) is
measured on the workload run, from its load window and its idle window.

Scan
~~~~

Every flop but the four reset synchronizer flops is replaced by its ``SDFH``
equivalent after the floorplan, and the chains are stitched by location
after the first global placement. Chains stay within one clock domain: 20
core chains of at most 700 flops on ``scan_in`` and ``scan_out``, and one
ring chain on ``scan_ring_in`` and ``scan_ring_out``. The region gates take
``scan_en`` as their test enable, so shift clocks every flop. No chain ends on
the first stage of a synchronizer.

Floorplan
---------

The data flow runs west to east, and the floorplan follows it.

.. code-block:: text

    north: ring unit, error report, clocks, resets, scan pins
   +------------------------------------------------------------------+
   | W |  bank0 |chan| bank1  bank2 |chan| bank3 |home |   | data    |
   | e |   MY   |    |  R0      MY   |    |  R0   | MY  | e | R0      |
   | s | rsp queue  central channel: X, skid buffers, order queue,   |
   | t | R0  R0      merge, crossbar point                 |   | pins|
   |   |  bank4 |chan| bank5  bank6 |chan| bank7 |snoop|   |         |
   |   |  R180  |    |  MX      R180 |    |  MX   | MY  |   |         |
   +------------------------------------------------------------------+
    south: allocation pins and registers, under the bank array

- The west band (14.5 um) holds W0, U and D at the 199 West pins.
- The response queue's two macros sit east of the decoder at mid height,
  pins facing west.
- The eight banks form four pairs around the crossbar point. The two banks
  of a pair face each other across the pair channel, which holds their R
  and C stages, write-back buffers and the hold cells at their pins. North
  pairs are ``MY`` and ``R0``, south pairs their mirrored forms ``R180`` and
  ``MX``, so that the read-data pins face the pair channels, and every
  pair channel lies the same distance from the crossbar point (54 um in
  run r02).
- Pairs stand back to back, 0.5 um apart, because a 6 um gap would leave
  rows too short for taps.
- The east band holds the home and snoop macros in one column and the data
  macros against the east edge, with an 18.5 um channel between them for
  the queue control and the East output registers.
- Every row beside a macro is at least 14 um long, so that it gets taps.
- Macros have a 2 um halo, and soft blockages keep logic out of the mouths
  of the pair channels until placement is legal.

Outline
~~~~~~~

The outline comes from the synthesized cell area and the macro area at 52%
starting utilization. A row across the pairs needs the west band, four
banks, two pair channels of at least 26 um, the response queue gap and the
east band, so the width is the larger of that sum and the square root of
the core area times the aspect ratio of 1.21. The pair channels take the
width that is left. In run r02 (6,011 um2 of cells, 8,146 um2 of macros)
this gives a core of 181.5 x 150.1 um (aspect 1.21, 51.9% utilization),
pair channels of 31.0 um and a central channel of 38.1 um, inside a die of
185.9 x 154.4 um. This outline was fixed at RTL freeze
(``flow/floorplan_settings.tcl``). The floorplan still derives it from the
netlist of the day and fails when the starting utilization leaves 52% by
more than two points.

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M2 to M7 (M1 carries the cell rails), West and East pins on
M4 and M6, North and South pins on M5 and M7. The grid has M1 and M2 rails,
M5 to M7 straps, and an M8 and M9 mesh that carries power only. Because no
signal uses M8 or M9, the mesh is filled to the layers' limits: 2.0 um
straps on a 6 um pitch per pair, so that a 16 um pad covers two or three
straps of its net. The banks are joined by M5 straps over their M4 supply
pins. The queue macros draw the most current per area, so each gets four
0.408 um M5 pairs over its pins and three M7 pairs of its own up to the
mesh. Static IR drop is judged with each 50 um bump fed as points on the M9
straps under a 16 um pad, with the macros at 5 mW (single port) and 4 mW
(two port) on top of their Liberty power. Each rail has its bumps at a
50 um pitch in both directions, VDD from (25, 25) um and VSS from
(50, 50) um, so that the rails form a checkerboard, and each pad feeds the
straps of its rail under it at points 4 um apart
(``flow/bump_sources.py``).

Sizes
-----

.. list-table:: Cells by kind at synthesis (run r01, SKID_DEPTH 6, 7-bit data numbers)
   :header-rows: 1

   * - Kind
     - Cells
   * - flops
     - 9,558
   * - register clock gates (synthesis) and region gates
     - 485
   * - combinational
     - 25,974
   * - logic cells (buffers and ties aside)
     - 36,017
   * - buffers
     - 164

The skid depth is the parameter that moves size most. Each step of
``SKID_DEPTH`` moves about 700 to 1,100 cells, and depth 6 gives the
count nearest the planned 48,000 logic cells. The design is about a quarter
smaller than planned, mostly because the skid and result entries carry 18
and 40 bits where the estimate assumed 44 bits and wider state. The 8-bit
data numbers and their 256-entry retirement map (run r02) added about
2,400 cells, and the frozen RTL synthesizes to 38,414 logic cells (9,842
flops). Clock tree, hold and repair cells bring the routed design to about
48,300 cells (run r04). No logic is added to reach the planned size.

Speed grade at 1.1 GHz
----------------------

Release 1.2 adds a second speed grade of the 1.1 function for links that run
the core clock at 1.1 GHz. It is a new implementation of the same RTL and
bench at a ``clk`` period of 0.909 ns, as the level ``fld_fast``, and a
drop-in for the 1.1 layout: the die, the pins with their shapes, layers and
order, the M8 and M9 mesh with its feed points, the scan ports with one
chain set per clock domain, and the clock arrival at the port registers are
those of 1.1. ``ring_clk``, the shift mode, the latency and the flit rate in
cycles do not change. The grade has its own design description, functional
constraints (``constraints/fld_fast``), settings by stage (``flow/fast``) and
build folder, and the 1.0 and 1.1 levels build as before.

Port budgets
~~~~~~~~~~~~

The port delays are the same absolute times as in 1.0, counted from the mean
clock arrival at the port registers, so each port keeps the period less its
delay and the 30 ps setup uncertainty.

.. list-table:: Port shares at 0.909 ns
   :header-rows: 1

   * - Port
     - Budget (ps)
     - Share left (ps)
     - Plan
   * - ``w_*`` in
     - 400
     - 479
     - registered at the west edge
   * - ``s_*`` in
     - 450
     - 429
     - registered at the south edge
   * - ``e_*`` out
     - 500
     - 379
     - output registers at the east edge
   * - ``e_*_ready`` in
     - 500
     - about 335
     - unregistered, into the East output buffers and the credit unit;
       the share is left after setup and about 20 ps of port skew
   * - ``n_err_*`` out
     - 550
     - 329
     - the tightest share; the report registers sit near the north pins
   * - ``n_ring_*``
     - 2,000 on ``ring_clk``
     - unchanged
     -

Where the ready inputs or the North outputs run short, their input buffers
are duplicated and the registers are held at their pins in placement. The
crossings and the reset ports keep a max delay of one core period, 909 ps.

Internal paths
~~~~~~~~~~~~~~

At 0.909 ns the worst released paths would miss by 40 to 47 ps with their
cells as they are:

- the bank's tag compare into its result entry (``r_tag`` to ``res_entry``,
  +51.3 ps at 1.0 ns in 1.1), which lies in one bank's pair channel and is
  mostly RVT;
- the response queue head into a bank's skid count (+44.3 ps in 1.1), which
  ends in the central channel and already carries 52 SLVT swaps.

Neither crosses a channel, so placement cannot shorten them. Both are
budgeted by the threshold mix.

Threshold mix
~~~~~~~~~~~~~

On the kit's SS tables LVT is about 24% faster than RVT and SLVT about 37%.
The grade's synthesis and repair use LVT for every flop, clock gate and
logic cell, and SLVT where a path still needs it; RVT is left to the region
clock gates that the RTL instantiates and to hold delay cells. LVT alone
covers the 40 to 47 ps on paths of about 800 ps. We allow up to about 20%
SLVT. An SLVT scan flop leaks about ten times an LVT one, and 10,000 SLVT
cells would add about 0.15 mW to the 0.4 mW idle figure, well inside the 15%
idle-power limit. The SLVT limit is 35% of the cells.

Synthesis builds the whole netlist for the period its estimate reaches, so
one slow path sets the sizing of every other one. Two such paths had to be
mended before the grade's netlist was built for 909 ps (run r14): the core
reset tree, held unbuffered behind the bypass gate, and the North error
outputs, whose port buffer and wire the estimate overrates. The bypass
cells are kept in place of their net, and the North outputs get 350 ps in
synthesis only.

Clock tree
~~~~~~~~~~

The total insertion stays that of 1.1 (about 300 ps at SS), because the
port-register arrival is part of the interface. If OCV has to be won back,
it comes from a deeper common trunk and shorter branches, so that less of
each path's clock is uncommon, not from a shorter tree. The grade uses the
released tree (LVT buffers, the root buffer and region gates at the centre
of the sinks, M5 clock wires, the macros' clock pins on the register
tree). The clock-arrival check holds the mean arrival within 20 ps of 1.1's
after the tree, on the routed layout and in sign-off.

Static drop
~~~~~~~~~~~

The macros' power for the drop scales with the clock, to 5.5 mW per
single-port and 4.4 mW per two-port macro. The drop scales with current,
so the VSS drop of 1.1 (2.54%, 17.8 mV) comes to about 2.8% of the 3% limit.
M8 and M9 are at their widths, and the M9 straps and bumps stay, so the
levers left are wider M5 to M7 straps and more vias over the east band,
where the data queue macros draw the most current. The drop is judged on the
first routed layout before either is used.

Results
~~~~~~~

Run r14 met the period in its first routed layout with LVT and 3.0% SLVT:
+27.9 ps of setup and +6.5 ps of hold at sign-off, every port interface
with at least 37.8 ps (the East ready inputs), the port-register arrival
4.4 ps after 1.1's, and a VSS drop of 2.79%. The duplicated ready buffers,
the registers held at their pins, a deeper trunk and the wider straps were
therefore not built. Run r15 is the recorded sign-off of the grade.

Compact derivative
------------------

Release 1.3 builds the 1.1 function again for chips that place the four
link instances closer together, as the level ``fld_compact``. It is the 1.1
RTL and bench at the 1.0 GHz core clock with the released constraints,
synthesis and repair, in a die at least 15% smaller than the 28,705 um2 of
1.1, with a floorplan of its own. It is not a drop-in: the integrator takes
a new abstract, but every pin keeps the edge, layer and order that it has in
1.1, so the neighbours' buses keep their order. The stage settings are in
``flow/compact`` and the build folder is ``build/fld_compact``.

Outline
~~~~~~~

The height is set by the home and snoop column of four queue macros. Their
origins snap to 2.16 um steps so that their M4 pins sit on tracks, and the
column then needs 137.28 um. The core keeps 509 rows (137.43 um), and with
the 2.16 um margin the die is 141.75 um high. The die goal of 24,400 um2
then allows a die up to 172.1 um wide, a core up to 167.8 um. We take
167.4 um (3,100 sites):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - Compact
   * - core
     - 181.548 x 150.120 um
     - 167.400 x 137.430 um
   * - die
     - 185.868 x 154.440 um, 28,705 um2
     - 171.720 x 141.750 um, 24,341 um2 (-15.2%)
   * - aspect
     - 1.21
     - 1.22
   * - starting utilization
     - 52%
     - 62% (6,047 um2 of cells, 8,146 um2 of macros)
   * - pair channels
     - 31.0 um, rows 27.0 um wide
     - 23.9 um, rows 21.9 um wide
   * - central channel
     - 38.1 um
     - 37.6 um
   * - north and south bands
     - 10 um
     - 3.9 um (2.7 and 3.4 um of rows once the banks snap to their tracks)

A row through the pairs holds the west band (14.5 um), a 2 um halo, four
banks (66.9 um), the two back gaps, the home and snoop column, the 18.5 um
east channel and the data column, 119.6 um in all, so each pair channel gets
(167.4 - 119.6) / 2 = 23.9 um. The central channel keeps room for the
response queue (33.6 um and two halos), and the bands take what is left of
the height.

Floorplan
~~~~~~~~~

.. code-block:: text

    north: ring unit, error report, clocks, resets, scan pins (band 3.9 um)
   +-------------------------------------------------------------+
   | W |  bank0 |ch| bank1  bank2 |ch| bank3 |home |        |     |
   | e |   MY   |  |  R0      MY   |  |  R0   | MY  |  east  |     |
   | s | rsp queue  central channel            |snoop| channel| data|
   | t | R0  R0                                |  MY | 18.3 um| R0  |
   |   |  bank4 |ch| bank5  bank6 |ch| bank7 |     | capped |     |
   |   |  R180  |  |  MX      R180 |  |  MX   |     |  at 72%|     |
   +-------------------------------------------------------------+
    south: allocation pins and registers (band 3.9 um)

The arrangement and the data flow are those of 1.1. What changes:

- Macros meet the core edge without a halo, so the four queue macros of the
  east column and the data column stand on the edges.
- The gap in the middle of the home and snoop column closes to 0.96 um, so
  the merge's wires to the East pins cross the column on M5 to M7, which the
  queue macros leave free.
- The banks keep a halo of 1 um on their pin faces and 2 um elsewhere,
  which gives each pair channel 2 um more rows than 2 um halos would.
- Global placement is held to 72% in the east channel (a partial placement
  blockage, lifted before legalization), so that the hold cells that repair
  puts at the seven queue macros' pins find room there.
- The pins keep the edges, layers and order of 1.1 and spread over the
  shorter edges: West and East over the core height, North centred on the
  crossbar point, South under the bank array.

The floorplan script finds the macros by name and derives every place from
the settings (``flow/floorplan.tcl`` with ``flow/compact``), and the
floorplan check holds the outline, the halos, the channels and their
densities to these figures.

Channel densities
~~~~~~~~~~~~~~~~~

The rule for the derivative is that no channel carries more than about 66%
of its free rows in cells after repair on global routes, before detailed
routing. It replaces the 26 um minimum of review finding R1. Before the
outline was fixed, the cells of each channel were counted by unit on the
placed and routed 1.1 layouts and set against the rows of the planned
floorplan (``make compact-channel-census``; run r17). A synthesized gate
counts for the unit of the first register or macro that it feeds.

.. list-table:: Projection of the 1.1 routed cells onto the compact floorplan
   :header-rows: 1

   * - Channel
     - 1.1 routed
     - Compact, 2 um bank halos
     - Compact, 1 um on the pin faces
   * - pair 0,1
     - 50.9%
     - 69.9%
     - 63.5%
   * - pair 2,3
     - 55.4%
     - 76.0%
     - 69.0%
   * - pair 4,5
     - 51.0%
     - 69.9%
     - 63.5%
   * - pair 6,7
     - 46.4%
     - 63.7%
     - 57.9%
   * - central
     - 56.3%
     - 65.5%
     - 65.2%
   * - east
     - 49.3%
     - 54.3%
     - 54.3%
   * - west band
     - 14.0%
     - 15.5%
     - 15.5%
   * - north band
     - 50.3%
     - 162%
     - 159%
   * - south band
     - 43.4%
     - 130%
     - 127%

The 1 um halos bring three pairs under the rule. Pair 2,3 stays over
because 1.1 placed 342 um2 of the error report there, beside a north band
that was full. The bands of 3.9 um cannot hold the 1,215 um2 that 1.1 put in
its 10 um bands (the error report, the ring unit, the register file and the
allocation registers). These units are not bank traffic, and the west band,
at 15% in 1.1, has room for about 1,000 um2 of them. Hold and clock leaf
cells took 40 to 60 um2 in each 1.1 pair channel, four to six points at the
compact size, and the derivative repairs hold with the released settings.

Each candidate was then judged after repair on global routes by the channel
densities, the congestion map and the worst paths (run r17). The placer
spreads the error report and the register file over the central channel
and the bands by itself, and the pair channels came out at 53% to 58%. The
east channel was the one over the rule: hold cells at the queue macros'
pins added about 120 um2 after placement and took it to 67%. Widening it by
1.2 um drew more logic into it (69%), so the placement density there is
capped instead. At a cap of 72% the densities after repair on global routes
are:

.. list-table::
   :header-rows: 1

   * - Channel
     - Density
   * - pair 0,1 / 2,3 / 4,5 / 6,7
     - 56.6% / 56.2% / 56.6% / 58.0%
   * - central
     - 64.9%
   * - east
     - 53.3%
   * - core
     - 61.2%

Global routing ends with no edge over capacity, at 22% of the tracks.

The retry lane and the skid buffers' fourth write port of release 1.4.1 add
logic to the central channel, which then placed at 66.7% and routed at
70.3% (run r26). Its placement density is capped at 85 in the same way as
the east channel's, and the overflow moves into the pair channels. The
routed densities are then 64.0% in the central channel and 63.4% to 65.2%
in the pair channels (run r27).

Clock tree
~~~~~~~~~~

The tree is built with the released settings except those below, and the
derivative has its own abstract, so its insertion need not match that of
1.1. Half of
the registers of pairs 1 and 3 lie west of their macros, about 300 a pair in
the west band, so those two regions' trees span the die and are a level
deeper than in 1.1. The register file, the merge and the order queue lie
beside the gate block and have shallow trees. Below a held root net the
builder cannot delay one region against another, and the first layout
spread its registers over 94 ps and put port registers up to 50 ps from
their mean.

- The derivative leaves the root net between the root buffer and the
  region gates to the builder, which then delays the early regions ahead of
  their gates (up to 95 ps for the order queue). The register spread falls
  to about 43 ps and the port registers come within 12 ps of their mean,
  with no clock buffers of their own (r20).
- Detailed routing takes up to 6 ps of hold from scan paths inside one
  region, which repair leaves at 10 ps on global routes, so the route stage
  repairs hold to 14 ps in the derivative.
- Behind placement both modes hold ``scan_en`` constant, so repair sees
  neither timing nor slew on its tree. In the first routed layout it shrank
  an x8 inverter of that tree at the north edge to x1, and 107 enable pins
  saw up to 0.67 ns of slew. The tree now keeps the sizes that placement
  gave it.

Power
~~~~~

The die shrinks and the power does not, so the current per bump rises. At
the bump origins of 1.1 the compact die would get 9 VDD and 6 VSS pads, and
VSS would reach about 3.5%. The bump array keeps its 50 um pitch per rail
and its checkerboard, because it belongs to the chip, and the block's offset
on it is chosen in both axes:

- VSS, the near rail, from (12.0, 33.5) um: 4 x 3 = 12 pads, with the
  column at 162 um over the data queue, which draws the most current per
  area. VSS was the rail at 2.54% in 1.1.
- VDD, the far rail, from (37.0, 8.5) um: 3 x 3 = 9 pads.

Both rails have three full rows, which needs a die at least 141.5 um high.
The grid is that of 1.1, and wider M5 to M7 straps over the east band stay
ready for a rail above 2.8%. The feed points are written by
``flow/bump_sources.py`` into ``signoff/fld_compact.sources.toml``, and the
integration notes give the offset as a placement rule for the chip.

Risks
~~~~~

- Pin access at the banks' 1 um halos, where each bank's 139 signal pins on
  its 42 um face meet a 23.9 um channel. Global and detailed routing left no
  violation.
- Hold at FF, since shorter wires bring more hold cells into channels that
  are already dense.
- The static drop, above.
