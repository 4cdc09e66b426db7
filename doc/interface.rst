Maceio-FLD interface
====================

Maceio-FLD sits behind the link layer of one coherent socket link. It takes
at most one CRC-checked 192-bit flit per cycle on the West port, checks every
message, checks each response against the tracking entry that our own
transmit side allocated on the South port, and hands the messages to the
protocol agents on the East port in per-class order. Errors leave on the
North port, and registers are reached over the 8-bit register ring.

This note gives what is seen at the ports and registers, fully enough to
verify from. The plan (Maceio-FLD plan) gives the pipeline, floorplan and
clocking behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except the ring and scan ports is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer.
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released through a
       two-flop synchronizer of the ring domain.
   * - ``test_mode``
     - in
     - Low in operation. High bypasses both reset synchronizers (scan).
   * - ``scan_en``
     - in
     - Low in operation. High shifts the scan chains.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Core scan chains, on ``clk``. ``scan_out`` is low in operation.
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - Ring scan chain, on ``ring_clk``.

A transfer on a valid/ready pair takes place at a rising edge where both are
high. Every output is driven from a register, through a reset gate for
``s_alloc_ready``, the East valids, the credit outputs, bit 31 of
``n_err_report`` and ``n_ring_out``. Every input is registered at the pin,
except that the East ready inputs steer a two-entry output buffer directly.

West port (link layer)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``w_valid``
     - in
     - 1
     - A flit is present. There is no ready: the link layer sends only
       against credits.
   * - ``w_type``
     - in
     - 2
     - 0 null, 1 header, 2 data, 3 reserved.
   * - ``w_flit``
     - in
     - 192
     - The flit.
   * - ``w_crd_home``, ``w_crd_snp``, ``w_crd_rsp``, ``w_crd_dat``
     - out
     - 1 each
     - One credit of the class per cycle that is high. A pulse high in
       cycle c pays for a flit from cycle c+1 on.

A flit with ``w_valid`` low, or of type 0, carries nothing and is ignored.
Flits that arrive while the core is in reset or in the bank clear are
ignored without a report.

Header flits
~~~~~~~~~~~~

A header flit has three slots: slot 0 is bits 87:0, slot 1 bits 143:88 and
slot 2 bits 191:144. Every message starts at bit 0 of its slot with the
common fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Home request (88 bits)
     - Snoop request (56 bits)
     - Response (40 bits)
   * - 3:0
     - opcode
     - 1 to 6
     - 7 to 9
     - 10 to 14
   * - 6:4
     - node
     - requesting node
     - target node
     - responding node, selects the tracking bank
   * - 14:7
     - tag
     - transaction tag
     - transaction tag
     - tag of the tracking entry
   * - 16:15
     - data flits
     - announced data flits (opcodes 5 and 6)
     - not used
     - announced data flits (opcodes 11 and 12)
   * - 20:17
     - status
     - part of the address
     - part of the address
     - response status, passed to the agent
   * - rest
     -
     - address and attributes
     - address
     - reserved, not passed on

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Class
     - Slots
     - Data
   * - 0
     - empty
     -
     - any
     -
   * - 1, 2, 3, 4
     - RdShared, RdUnique, RdCur, CleanEvict
     - home
     - 0
     - none
   * - 5, 6
     - WrBack, WrPartial
     - home
     - 0
     - data flits field
   * - 7, 8, 9
     - SnpShared, SnpInv, SnpCur
     - snoop
     - 0, 1
     - none
   * - 10
     - Cmp
     - response, class completion (0)
     - 0, 1, 2
     - none
   * - 11, 12
     - DataShared, DataUnique
     - response, class data (1)
     - 0, 1, 2
     - data flits field
   * - 13, 14
     - SnpRspI, SnpRspS
     - response, class snoop response (2)
     - 0, 1, 2
     - none
   * - 15
     - reserved
     -
     -
     -

A data flits field of 0 on a data opcode announces no data.

Data flits
~~~~~~~~~~

The data flits that a header flit announces follow it, in slot order, before
the next header flit. Null flits may come between them. The decoder keeps a
pending data count (at most 9) of the flits still owed, and a keep mask that
says, for each owed flit, whether its message was accepted.

Slot and flit checks
~~~~~~~~~~~~~~~~~~~~

Each slot of a header flit that arrives with no data owed is checked in this
order, and the first rule that fails gives its error code:

.. list-table::
   :header-rows: 1

   * - Code
     - Rule
   * - 8
     - The message's class has no credit left in the decoder's copy (see
       Credits).
   * - 1
     - The opcode is reserved (15).
   * - 2
     - The opcode does not fit the slot.
   * - 3
     - A slot before it is empty.
   * - 4
     - It is a home or snoop request, and an earlier slot holds a home or
       snoop opcode.

A slot that fails is dropped and reported. A slot that passes is accepted.
Whole flits are checked as follows:

.. list-table::
   :header-rows: 1

   * - Code
     - Case
     - Outcome
   * - 5
     - A header flit arrives while data is owed.
     - The flit is dropped whole, adds nothing to the pending count, and is
       reported once with slot 3.
   * - 6
     - A data flit arrives while no data is owed.
     - Dropped and reported (orphan).
   * - 7
     - A flit of type 3.
     - Dropped and reported.

A header flit that is not dropped whole sets the pending count to the sum of
the data flits announced by all its slots with a data opcode, accepted or
not. Each data flit then decrements the count. A data flit owed to an
accepted message is numbered and queued. A data flit owed to a dropped
message is dropped without a report, unless it finds the data copy at zero
(see Credits).

Data numbering
~~~~~~~~~~~~~~

Each queued data flit takes the next data number, 8 bits, from 0 after
reset and wrapping at 256. Dropped flits take no number, so the number of a
payload equals the count of ``e_dat`` beats before it since reset, modulo
256. Data credits return in number order (see Credits), so at most 128
numbers are held by payloads or messages that have not both left, and a
header flit can name at most nine numbers beyond them. A number is therefore
never given again while the agents may still hold its earlier owner. A home
write carries in ``e_home_msg`` the number of its first data flit. A
response beat carries the number of the first data flit that follows the
data of the flit's home write. The accepted data responses of that beat own
consecutive numbers from there, in slot order.

Credits
~~~~~~~

The decoder keeps its own copy of the credits that the link layer holds, one
counter per class. The link layer spends credits as follows, whether the
message is legal or not:

.. list-table::
   :header-rows: 1

   * - Class
     - Spent by
     - Returned
   * - home
     - each slot with a home opcode
     - when the message leaves on ``e_home``, or at once when it is dropped
   * - snoop
     - each slot with a snoop opcode
     - when the message leaves on ``e_snp``, or at once when it is dropped
   * - response
     - a header flit with one or more response opcodes (one credit)
     - when the flit's last accepted response has left the response queue
       for its bank and every earlier flit's responses have, or at once when
       none is accepted. A flit's last response that cannot go to its bank
       at once may leave for a one-entry retry register in front of the
       banks.
   * - data
     - each data flit
     - in number order, once its payload has left on ``e_dat`` and the
       message that announced it has left on ``e_home`` or ``e_rsp``; at once
       when the flit is dropped

Messages of a flit take credits in slot order. A message that finds its
class's copy at zero is dropped, reported with code 8, and returns nothing.
A data flit that finds the data copy at zero is dropped, reported with code
8 alone, and returns no credit, whether it is owed to an accepted message,
to a dropped one or to none.
For a response-bearing flit without a response credit, every response slot
is dropped and one code 8 report names the first response slot. A header
flit dropped whole takes what credits it finds and returns them at once.

After reset and the bank clear, the block returns 128 credits of each class,
one pulse per cycle per class. Later returns of one class that fall in the
same cycle are spread over the following cycles. The link layer clears its
own counters with ``rst_n``.

After a data credit error
~~~~~~~~~~~~~~~~~~~~~~~~~

A data flit owed to an accepted message that finds the decoder's data copy
at zero is dropped, reported with code 8 and returns no credit. The message
is still delivered, and still carries the numbers that its data would have
taken. Until the next core reset the block then works as follows.

- Later data flits are checked, numbered and delivered as usual. The number
  of a payload is still the count of ``e_dat`` beats before it since reset,
  modulo 256.
- The payloads that follow take the numbers that the message carried, so
  two messages can carry one number, and the pairing of data by number is
  not guaranteed.
- Data credits still return in number order, one for each data flit that
  found a credit. The credit of number n returns once its payload has left
  on ``e_dat`` and a message carrying n has left on ``e_home`` or ``e_rsp``
  since the credit of n last returned. A message carrying n that leaves
  while the credit of n returns may count for that return or for the next.
  Either of two messages that carry n releases it, so a credit can return
  before the message that announced its payload has left.
- Once every message and payload has left, the decoder's data copy is back
  at 128.

A core reset restarts the numbers from zero and forgets every number that a
message carried, so the pairing holds again from the first flit after the
clear.

East port (protocol agents)
---------------------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
     - Message
   * - home
     - ``e_home_valid`` (out), ``e_home_ready`` (in), ``e_home_msg[127:0]``
     - bits 87:0 the home request as received, bits 95:88 the data number of
       its first data flit (the next number when it has no data), 127:96 zero
   * - snoop
     - ``e_snp_valid``, ``e_snp_ready``, ``e_snp_msg[127:0]``
     - bits 55:0 the snoop request as received, 127:56 zero
   * - response
     - ``e_rsp_valid``, ``e_rsp_ready``, ``e_rsp_msg[127:0]``
     - the checked responses of one header flit, below
   * - data
     - ``e_dat_valid``, ``e_dat_ready``, ``e_dat_msg[191:0]``
     - the payload of one data flit as received

Each channel keeps the order in which its messages arrived on the West port.
The ready of one channel must not wait for another channel.

Response beat
~~~~~~~~~~~~~

``e_rsp_msg`` carries every accepted response of one header flit in one
beat. Lane k (bits 40k+39 to 40k) holds slot k, and is all zero when slot k
held no accepted response. Bits 127:120 hold the data number defined above.

.. list-table:: One lane
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 4:1
     - opcode
   * - 7:5
     - node
   * - 15:8
     - tag
   * - 17:16
     - data flits, the field as received, for every opcode
   * - 21:18
     - response status from the message
   * - 24:22
     - check result (below)
   * - 27:25
     - request type from the tracking entry
   * - 39:28
     - agent field from the tracking entry

The request type and agent field are zero when the check result is 1 or 2.

Latency
~~~~~~~

Latency counts from the cycle a flit is on the West port to the cycle its
message is valid on the East port, with East ready high, the queues empty
and no allocation or earlier response waiting at the banks.

.. list-table::
   :header-rows: 1

   * - Message
     - Cycles
   * - home, snoop, data
     - 5
   * - responses of a flit, each on its own bank
     - 7
   * - two of them on one bank
     - 8
   * - three on one bank
     - 9

The limit is 10 at every bank.

South port (allocation)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_alloc_valid``
     - in
     - 1
     - An allocation is offered.
   * - ``s_alloc_index``
     - in
     - 11
     - Bits 10:8 node (bank), 7:0 tag.
   * - ``s_alloc_entry``
     - in
     - 64
     - The tracking entry, written as given.
   * - ``s_alloc_ready``
     - out
     - 1
     - Registered, and low from the fall of ``rst_n``. Low in reset, during
       the bank clear and while two or fewer entries of the four-entry
       allocation FIFO are free.

An allocation is written within 17 cycles of its transfer, plus the time for
which responses to its own entry hold it. A response to its own entry holds
it, and every later allocation, from its read until its write-back, or until
its check ends when it leaves the entry unchanged. A stream of such
responses therefore holds it while the stream lasts. Reads of other entries
delay a write-back by at most three cycles once an allocation waits.

Tracking entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 2:1
     - expected response class (0 completion, 1 data, 2 snoop response)
   * - 4:3
     - remaining data flits
   * - 7:5
     - request type
   * - 19:8
     - agent field
   * - 62:20
     - reserved, kept as written
   * - 63
     - parity, so that the 64 bits have even parity

A response is checked against the entry of its node and tag. The first
check that fails gives the result:

.. list-table::
   :header-rows: 1

   * - Result
     - Check
   * - 1
     - the entry's parity is odd
   * - 2
     - the entry is not valid
   * - 3
     - the response's class differs from the expected class
   * - 4
     - the data flits of a data response (zero for opcodes 10, 13 and 14)
       exceed the remaining data flits
   * - 0
     - passed

A passing response subtracts its data flits from the remainder. When the
remainder reaches zero the entry is cleared to all zeros, or else it is
written back with the new remainder and parity. A failing response leaves the
entry unchanged, and is still delivered, with its result, and reported with
code 8 plus the result (9 to 12).

After ``rst_n`` is released, every bank writes zero to all 256 entries in
256 cycles (the bank clear).

North port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``n_err_report``
     - out
     - 32
     - One error report per cycle, on ``clk``.
   * - ``n_ring_in``
     - in
     - 8
     - Register ring input, on ``ring_clk``.
   * - ``n_ring_out``
     - out
     - 8
     - Register ring output, on ``ring_clk``.

Error report
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - a new report, high for one cycle
   * - 30:27
     - error code
   * - 26:25
     - slot (3 for a whole flit)
   * - 24:23
     - message class (0 home, 1 snoop, 2 response, 3 data)
   * - 22:20
     - node
   * - 19:12
     - tag
   * - 11:8
     - opcode
   * - 7:0
     - low eight bits of ``ERR_COUNT`` including this report

For a whole-flit error the node, tag and opcode are zero and the class is 3
for data and type 3 flits, 0 for a header flit. A reserved opcode (code 1)
is reported with class 0. Codes 1 to 8 come from the decoder in flit order
and slot order. Codes 9 to 12 come from the response beat, in beat order and
lane order. The two streams are each in order, but
the order between them is free. Reports wait in a 16-entry queue. A report
that finds the queue full is lost and counted in ``ERR_LOST``. A report whose
check group is disabled in ``CHECK_EN`` is neither sent, logged nor counted,
and the message is handled as with the check enabled.

``ERR_MASK`` silences single codes on ``n_err_report``. A report whose code
has its bit set in ``ERR_MASK`` is counted as usual, in ``ERR_STATUS``,
``ERR_FIRST`` and ``ERR_COUNT``, but it takes no queue entry and is not
sent, so it is never lost or counted in ``ERR_LOST``. The message is handled
as with the bit clear. ``CHECK_EN`` comes first: a report of a disabled
group is not counted, whatever its mask bit.

Reports are counted in the cycle they reach the queue, up to six in one
cycle. Within that cycle the reports that take a queue entry are counted
first, in order, and the masked reports after them, in order. Bits 7:0 of a
sent report, and ``ERR_FIRST``, follow this counting order. A report that
finds the queue full is not counted in ``ERR_COUNT``, and does not delay the
counting of the masked reports behind it. A lost report sets no
``ERR_STATUS`` bit and does not enter ``ERR_FIRST``.

The mask acts on a report as it is counted. Reports already waiting in the
queue when a bit is set are still sent, and clearing a bit affects only
reports counted later. A report counted in the core cycle in which a write
of ``ERR_MASK`` is made, or in the next cycle, may see the old or the new
value. Later reports see the new value.

Register ring
~~~~~~~~~~~~~

The ring carries frames of six bytes, least significant data byte first.
Between frames the ring carries idle bytes (bit 7 low, sent as zero).

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - bit 7 one, bits 6:4 kind, bits 3:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, bits 7:0 first

.. list-table:: Frame kinds
   :header-rows: 1

   * - Kind
     - Meaning
   * - 1
     - read request
   * - 2
     - write request
   * - 4
     - read response, with the data
   * - 5
     - write response, data zero
   * - 6
     - the register is in the core, and the core is in reset or in the bank
       clear. Nothing was written, and the data is zero.
   * - 7
     - no register at this address, data zero

Every byte passes through the unit with a delay of two ``ring_clk`` cycles.
A request with a hop count other than zero is passed on with the count
decremented. A request with hop count zero is taken: idle bytes go out in
its place, the access is made, and the response frame (hop count zero) goes
out in place of later idle bytes. Responses pass unchanged. The ring master
must keep one request outstanding at a time and send only idle bytes until
its response returns, so that a response never meets another frame.

Answer time
~~~~~~~~~~~

The answer time of a request runs from the ring cycle that carries its last
byte on ``n_ring_in`` to the ring cycle that carries the first byte of its
response on ``n_ring_out``. The ring unit answers the ring registers, and
addresses without a register, on its own. A core register, and a write of
``CHECK_EN``, are reached through a request and acknowledge handshake with
the core, and each side samples the other through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Step
     - Ring cycles
   * - Last byte registered at the pin, request complete
     - 2
   * - Request queued and raised to the core. The core synchronizes it,
       makes the access and raises the acknowledge within 4 core cycles,
       inside the second of these ring cycles.
     - 2
   * - Acknowledge synchronized into the ring domain, with one cycle allowed
       for the synchronizer
     - 2 to 3
   * - Response loaded, first byte registered at the pin
     - 2

A ring register is therefore answered in 4 ring cycles, and a core register
or a write of ``CHECK_EN`` in at most 9. The bound of 9 also holds for the
answers given during a core reset or the bank clear. A core-register request
that waits for its answer within 4 ring cycles after the fall of ``rst_n``,
or after the end of the bank clear, may be answered as in either state.

The ring unit sends its own copy of ``CHECK_EN`` to the core through the
same handshake after a core reset and after a ring reset (see Resets). Only
core registers and writes of ``CHECK_EN`` wait for that transfer. The others
are answered in 4 ring cycles. Such a request whose last byte falls within 20
ring cycles of the end of the bank clear, or of the release of
``ring_rst_n``, can wait up to 6 ring cycles for that transfer, and is
answered in at most 15.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - ring
     - read
     - 0x464C4402
     - block identifier, bits 7:0 the revision (2 from release 1.1)
   * - 0x01
     - ``CHECK_EN``
     - ring, copied to the core
     - read, write
     - 0xF
     - bit 0 slot rules (codes 1 to 4), bit 1 flit rules (5 to 7), bit 2
       credits (8), bit 3 tracking checks (9 to 12); bits 31:4 read zero
   * - 0x02
     - ``SCRATCH``
     - ring
     - read, write
     - 0
     - free for software
   * - 0x10
     - ``ERR_STATUS``
     - core
     - read, write one to clear
     - 0
     - bit n set when a report of code n is counted
   * - 0x11
     - ``ERR_FIRST``
     - core
     - read, any write clears
     - 0
     - bits 22:0 the first report counted since it was cleared (report bits
       30:8), bit 31 set when it holds one
   * - 0x12
     - ``ERR_COUNT``
     - core
     - read, any write clears
     - 0
     - reports counted, stops at all ones
   * - 0x13
     - ``ERR_LOST``
     - core
     - read, any write clears
     - 0
     - reports lost to a full queue, stops at all ones
   * - 0x14
     - ``FLIT_COUNT``
     - core
     - read
     - 0
     - non-null flits outside reset and the clear, dropped ones included,
       wraps
   * - 0x15
     - ``RSP_COUNT``
     - core
     - read
     - 0
     - accepted responses checked at their bank, wraps
   * - 0x16
     - ``ERR_MASK``
     - core
     - read, write
     - 0
     - bit n (1 to 12) set: a counted report of code n is not queued or sent;
       bits 0 and 31:13 read zero

A write to a read-only register changes nothing and is answered with kind 5.
Release 1.0 (revision 1, ``ID`` 0x464C4401) has no ``ERR_MASK``, and
answers address 0x16 with kind 7.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An allocation and a response to the same entry
     - The order is free. The response is checked against the entry as it
       stands when the response reads it at the bank: a response that reads
       before the allocation is written sees the old entry, and its
       write-back completes before the allocation is written. Every
       allocation is written exactly once.
   * - Back-to-back responses to one entry
     - Checked in arrival order. The second sees the first one's update,
       forwarded from the pipeline or the write-back buffer.
   * - A write-back and a read on one bank port
     - Reads go ahead while the three-entry write-back buffer has room. A
       read never returns an entry older than a write-back still waiting.
   * - East stall
     - A channel whose ready is low holds its message. Its queue fills, its
       credits stop, and the link layer stops sending that class. The other
       channels go on, but a stalled response channel stops the banks once
       their result queues fill.
   * - A message without a credit
     - Dropped and reported with code 8. No credit is returned for it, and no
       queue entry is used.
   * - A ring access during a core reset
     - A core register is answered with kind 6 and is not written. A ring
       register is read or written as usual.
   * - A write of ``CHECK_EN``
     - Reports counted between its last byte and its answer may see the old
       or the new value, and later reports see the new one.
   * - A write of ``CHECK_EN`` during a core reset
     - Written in the ring domain. The core copy takes it when the core
       leaves reset.
   * - A clearing write of ``ERR_STATUS``, ``ERR_FIRST``, ``ERR_COUNT`` or
       ``ERR_LOST`` in the cycle a report is counted
     - The order is free.
   * - A write of ``ERR_MASK`` in the cycle a report of that code is counted
     - The order is free: that report, and a report counted in the next
       core cycle, may see the old or the new value of the bit. Reports
       counted later see the new value.
   * - A write of ``ERR_MASK`` while reports of that code wait in the queue
     - The waiting reports are sent. The mask applies only to reports
       counted after the write.
   * - An ``ERR_MASK`` access during a core reset, or in the first cycle
       after the reset ends
     - Answered with kind 6, as for every core register during the reset
       and the bank clear that follows it. Nothing is written, and
       ``ERR_MASK`` reads 0 once the clear ends.

Resets
------

A core reset alone (``rst_n``) drops every flit and message in flight,
clears the banks, sets the data number and pending count to zero and
restarts the credits from zero, with the 128 returns after the clear. The
core registers, ``ERR_MASK`` among them, return to their reset values. The
ring registers keep their values, and the ring unit sends ``CHECK_EN`` to the
core again during the clear. ``s_alloc_ready``, every East valid, every
credit output and bit 31 of ``n_err_report`` go low with the fall of
``rst_n``, after the output's delay as for a register, and stay low until
the clear ends. No transfer takes place at an edge that follows the fall by
more than that delay.

A ring reset alone (``ring_rst_n``) returns ``CHECK_EN`` and ``SCRATCH`` to
their reset values, and sends ``CHECK_EN`` to the core once it ends. The core
keeps running, and ``n_ring_out`` carries idle bytes from the fall of
``ring_rst_n`` until the reset ends. A
request or response frame passing through the unit at that moment is lost.
A request already taken may still be made in the core. Its response is
lost.
