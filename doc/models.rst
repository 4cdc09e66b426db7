Protocol models
===============

Two Murphi models check the link protocol before the bank RTL is written.
``models/fld_messages.m`` follows messages and credits from the link layer
through the decoder, the response path and the East ports to the agents.
``models/fld_bank.m`` follows one tracking bank cycle by cycle, from the skid
buffer through the SRAM port to the result queue. Both are checked by rumur
(Debian package ``rumur``) and run outside CI.

``make model`` builds each model in ``build/models/`` (rumur, then
``cc -O2 -mcx16``), runs it with a 300 s limit and fails when a model reports an
error or does not finish. ``make model-faults`` rebuilds the models with one
seeded fault each (the constant ``FAULT``) and fails unless every one of them is
reported.

Results
-------

Runs with 8 threads on the shared 15-core development machine, with the figures
printed by rumur:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - bits per state
     - time
     - result
   * - messages, one bank, every class
     - 3,068,040
     - 34,793,039
     - 235
     - 45 s
     - no error
   * - messages, two banks, responses only
     - 3,501,567
     - 30,869,349
     - 271
     - 42 s
     - no error
   * - bank
     - 1,455,491
     - 17,107,728
     - 96
     - 14 s
     - no error

The times vary by about a third with the load from other jobs. Most of the early
run time went on growing the seen-set, so the make fragment sizes it for 8 GiB
when full. The runs use at most about 0.5 GB. ``make model-faults`` takes about
90 s for all fifteen faults, most of it in compiling.

Message model
-------------

The model has one step per message event: the link sends a header flit, a data
flit or a message without a credit, the decoder returns a credit pulse, dispatch
sends one response slot to a skid buffer, a bank checks a response, the merge
sends a beat, an agent takes a message from its queue, a data credit retires,
the transmit side allocates an entry, or a core reset occurs. Stage D is one
atomic step, so each flit is decoded whole. Dispatch's retry register (Plan,
Response queue and crossbar) is not in the model. Its bank order rests on the
plan's hold rule and on the depth bench's spread runs, and it cannot wait
forever, since every entry ahead of it in its bank is older and drains.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - home, snoop, response queues
     - 128 entries
     - 2 entries
   * - data queue and data credits
     - 128
     - 2
   * - data number
     - 7 bits
     - 2 bits (4 numbers) and one ghost bit
   * - data flits announced by one header flit
     - up to 9
     - up to 2
   * - banks, tags
     - 8, 256
     - 1 or 2, one tag each
   * - skid buffer
     - 2 to 6
     - 2
   * - bank result queue
     - 5
     - 3
   * - order queue
     - one record a flit
     - 2 records

The link sends 10 header flit shapes with one bank:

- a home write of one or two data flits, a snoop, a completion, or a data
  response of one data flit alone
- two snoops, the second illegal as a second request
- a snoop and a home write in slot 1, illegal with its data counted and dropped
- a home write and a data response
- a completion, a home write in slot 1 and a data response (drop, then keep)
- three completions to one node

With two banks it sends 5 shapes: a completion or a data response to node 0, a
completion to node 1, a completion to node 1 and a data response to node 0, and
completions to nodes 1, 0 and 1.

A header flit sent while data is owed, a data flit with none owed and a message
sent without a credit are all reachable. The transmit side allocates node 0 for
one data flit and node 1 for a completion whenever it holds no outstanding entry
there, and frees the tag when the agent sees the final response.

The agents pair by number as real agents would. Each agent slot (one per data
number) is free, holds a payload, or holds a header waiting for its payload.
The data number carries one ghost bit above its real width, so a header paired
with the payload of another header shows as a mismatch of the ghost value.

Checks:

- No queue is written beyond its size.
- The decoder's copy of the link's credits equals the link's own count.
- Per class, the link's credits, the credits freed and not yet pulsed, and the
  credits held by queue entries and unretired data numbers add up to the total.
- An agent never pairs a header with another header's payload, never finds two
  headers or two payloads on one number, and counts data beats with the same
  numbers as stage D.
- Response beats reach the agent in flit order, and a final response is seen
  only for an outstanding tag.
- A valid entry is always outstanding at the transmit side.
- With the link silent, some decoder step is always enabled until every credit
  is back, and every decoder step lowers a count of remaining work. The decoder
  therefore drains from every reachable state.
- When every credit is back and no data is owed, no agent slot is half paired.

Covers name situations that a run must reach, so that a check cannot pass
because its case never occurs. Rumur reports a cover that is never reached as an
error. In this model they are a payload waiting for its header, a header waiting
for its payload, all four data numbers in use at the agent at once, a data
credit held behind an older number, three responses of one flit checked on one
bank, and (with two banks) a younger flit checked while the oldest waits.

Rumur's own deadlock check is left on. We check progress by the work count
rather than by rumur's ``liveness`` properties, whose proof took more than three
quarters of the run time on the bank model alone.

Two normalizations keep the state count down without losing behaviour. Every
data number is held relative to the agent's next number, so all numbers move
down by one when the agent takes a data beat. Response flits carry their age
(the number of older response flits still in flight) instead of a sequence
number. Idle queue entries and fields are undefined.

Bank model
----------

One rule is one clock cycle, with three inputs chosen freely in every cycle: a
response from the crossbar (none, or tag 0 or 1 with one or two data flits), an
allocation at the pin (none, or tag 0 or 1, while ``s_alloc_ready`` is high) and
the East side taking the oldest result. A separate rule is a core reset in any
cycle. The SRAM powers up with any value and keeps its contents through reset.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - tags
     - 256
     - 2
   * - clear after reset
     - 256 cycles
     - 2 cycles
   * - skid buffer
     - ``SKID_DEPTH``
     - 2, with the bypass to R when empty
   * - write-back buffer
     - 3
     - 3
   * - allocation FIFO
     - 4 after the pin register
     - 4 after the pin register
   * - result queue
     - 5
     - 4, a read only with a free slot reserved
   * - entry values
     - 64 bits
     - invalid, one or two data flits left

Each cycle arbitrates the port on the state at the clock edge in the planned
order (full write-back buffer, clear, allocation, read, other write-back). An
allocation does not request the port while a response to its entry is in C or
in the write-back buffer. Stage R takes the newest matching value from C, else
from the write-back buffer, else the SRAM. ``s_alloc_ready`` is a register that
is low during the clear and while two or fewer FIFO entries are free.

A shadow copy of each entry is the sequential reference. It is updated at each
read (a response's serialization point) and at each allocation write.

Checks:

- The value a response is checked against equals the shadow value at its read.
- No write is lost. For every cleared entry, the newest value in the bank (C,
  then the write-back buffer, then the SRAM) equals the shadow.
- No allocation is lost, and no skid buffer, write-back buffer or result queue
  overruns.
- Results leave in arrival order.
- With no input and East ready, every cycle lowers a count of remaining work
  until the bank is empty.

The covers of this model are a read that takes its entry from C, a read while the
entry's write-back is pending, an allocation waiting for a write-back, a full
write-back buffer, a full result queue and three queued allocations.

What the models leave out
-------------------------

- Sizes are scaled as in the tables. Both models check collisions on one or two
  entries only.
- The message model runs twice because one run with two banks and every class
  passed 100 million states without finishing. With two banks, home and snoop
  traffic and the flits with several responses to node 0 are left out, so
  cross-bank order is checked with responses and data only.
- Reserved opcodes and the rule on an empty slot before a used one are left out.
  Each is a combinational check with no state.
- A credit pulse reaches the link in the step that sends it. The copy's lead
  over the link by the pulses on the wire is not modelled.
- The link sends a data flit without a credit only when no data is owed. A
  numbered data flit without a credit is not modelled (see the decisions).
- The banks in the message model check a response in one step. Their pipeline is
  the bank model's subject.
- Parity, request type and the agent field are not modelled. Latency and
  throughput are not checked.
- The bank model assumes no response reaches a bank during the clear, since the
  response credits only return after it.
- Progress is shown along the path on which inputs stop. An allocation that keeps
  waiting because the remote keeps sending responses to its entry is not
  reported, although it holds ``s_alloc_ready`` low for as long as that lasts.

Decisions for the specification
--------------------------------

Writing the models forced these choices, and the checks pass with them. The
seeded faults below show what goes wrong without most of them.

#. The decoder keeps, for every data flit still owed, whether it is to be kept or
   dropped, in arrival order (a keep mask of up to 9 bits). A single pending
   count cannot say which flits to drop when one flit holds a legal and an
   illegal slot that both announce data.
#. Only data flits written to the data queue take a data number, so a number
   equals the agents' count of ``e_dat`` beats since reset. A dropped data flit
   (orphan, owed to a dropped message, or without a credit) takes none and
   returns its credit at once.
#. A data credit retires in number order. Number n retires when its data flit
   has left on ``e_dat`` and the header that owns it has left on ``e_home`` or
   ``e_rsp``. One header-left flag per data number and a retire pointer do this.
#. The data number space must exceed the data credits by the most data that one
   header flit can announce (9). A header can reach the agent before its data,
   and its numbers are then in use without holding a credit. With 128 data
   credits the number needs 8 bits (256 header-left flags), which fills bits
   127:120 of the ``e_rsp`` beat. With 7-bit numbers the block could return at
   most 119 data credits.
#. A header flit dropped whole because data is owed returns the credit of each of
   its messages. A message that finds its class's copy at zero returns none.
#. The number in the ``e_rsp`` beat counts only the data of a home write in slot 0
   that was both legal and credited. A home write dropped as a credit error adds
   no numbers.
#. Agents pair a header with its payload as soon as both have arrived, whichever
   comes first. On a core reset of the block the agents must discard every
   unpaired header and payload of this link and restart their data count at 0,
   and the transmit side must consider every tag free. The block cannot clear
   them itself, so this goes into the integration notes.
#. A bank's result queue must hold all of one flit's responses to that bank
   (three), because the merge waits for the whole flit. The planned four is
   enough for that, and the design has five for the flit rate (Plan,
   Tracking banks). The order queue may have any size, since dispatch waits when it is
   full.
#. The outcome for a response and an allocation on one entry is set by their
   order at the bank's port. A response read while an allocation waits for that
   entry is checked against the old entry, and the allocation is written after
   the response's write-back, or after its check when it leaves the entry
   unchanged.
#. ``s_alloc_ready`` falling at two or fewer free entries leaves one entry of
   margin. The FIFO never holds more than three allocations in the model.
   Falling at one or fewer still loses nothing, and falling only when the FIFO is
   full loses allocations.

Open points that the models do not settle:

- A data flit that arrives without a credit while data is owed is dropped, but
  the header that announced it may already be at the agent. That number then
  never gets a payload, and in-order retirement stops every later data credit. We
  propose that the specification treats it as fatal until the next core reset,
  and that it is reported as such.
- A reserved opcode announces no data that the decoder can count. We propose that
  it counts as announcing none, so that any data flits sent for it are dropped
  as orphans.

What the runs found
-------------------

With the rules above, all three runs find no error. Each rule that the models
depend on was then removed in turn, and the model reports the fault:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - reported
     - trace steps
   * - messages 1
     - data credit returned when the data flit leaves ``e_dat``
     - agent pairs a header with another header's payload
     - 15
   * - messages 2
     - data credit retired when both halves have left, in any order
     - agent pairs a header with another header's payload
     - 17
   * - messages 3
     - in-order retirement, but 3 data credits for 4 numbers
     - two headers wait on one data number
     - 14
   * - messages 4
     - dispatch waits for room for the whole flit
     - decoder does not drain
     - 9
   * - messages 5
     - one drop flag for all data of a flit
     - two headers wait on one data number
     - 15
   * - messages 6
     - no credit check at stage D
     - credit conservation
     - 1
   * - messages 7
     - dropped data flits take a number
     - agent and decoder number data differently
     - 10
   * - messages 8
     - agents keep unpaired halves through a core reset
     - two headers wait on one data number
     - 7
   * - messages 9
     - bank result queue of 2
     - decoder does not drain
     - 15
   * - bank 1
     - allocation does not wait for a response to its entry
     - write lost
     - 5
   * - bank 2
     - no forwarding from C
     - write lost
     - 8
   * - bank 3
     - no forwarding from the write-back buffer
     - write lost
     - 8
   * - bank 4
     - read without a reserved result slot
     - result queue overrun
     - 10
   * - bank 5
     - full write-back buffer loses its priority
     - write-back buffer overrun
     - 7
   * - bank 6
     - ``s_alloc_ready`` falls only with no entry free
     - allocation lost
     - 8

The trace length changes from run to run, because the search is spread over
threads and the first error found is not always the shortest.

Faults 2 and 3 show that no retire rule alone makes 7-bit data numbers safe.
Credits must retire in number order, and even then, with 128 data credits and
7-bit numbers, a header can be given the number of a header or payload that still
waits at the agent. Decisions 3 and 4 fix both.

Test cases
----------

Each counterexample becomes a directed test. The testbench's agent model pairs
headers and payloads by data number, compares payload contents, and discards
unpaired halves on ``rst_n``. Cycle offsets count from the cycle the first flit
named is on the West port.

``data_number_held_response`` (messages 1 and 2)
  Allocate node 0, tag 0 for one data flit. Hold ``e_rsp_ready`` low. Send a
  header flit with a data response to node 0, tag 0 announcing one data flit,
  then that data flit, which leaves on ``e_dat``. Keep ``e_home_ready`` and
  ``e_dat_ready`` high and send home writes of three data flits each with their
  data, until the link stalls for data credits. Send one more home write header.
  Raise ``e_rsp_ready`` and send the remaining data. Every header must pair with
  its own payload, and the data response with the first data flit.

``data_number_stalled_data`` (messages 3)
  Hold ``e_dat_ready`` low. Send home writes with their data until every data
  credit is used, then one more home write header announcing three data flits,
  and let it reach the agent on ``e_home``. Raise ``e_dat_ready`` and send its
  data. No number on ``e_home`` may equal a number that is still waiting for its
  payload. Repeat with a data response in place of the last home write.

``three_responses_one_bank`` (messages 4 and 9)
  At ``SKID_DEPTH`` 2 and 6, send one header flit with three completions to one
  node. All three leave in one ``e_rsp`` beat, the response credit returns, and
  the next flit is dispatched.

``mixed_slot_data`` (messages 5 and 7)
  With no data owed, send a header flit with a completion in slot 0, a home write
  announcing one data flit in slot 1 (illegal, home requests fit slot 0 only) and
  a data response announcing one data flit in slot 2, then two data flits. Slot 1
  is reported and its home credit returned. The first data flit is dropped and
  its credit returned. The second leaves on ``e_dat`` with the number carried in
  the ``e_rsp`` beat. A following home write with data takes the next number.
  Repeat with the order reversed: a data response in slot 0, slot 1 empty and a
  data response in slot 2 (illegal, empty slot before it), where the first data
  flit is kept and the second dropped.

``credit_violation_full_queue`` (messages 6)
  Fill each class to its full credit count with the East ready held low, then
  send one more message of that class without a credit. It is dropped and
  reported, no credit is returned for it, and queue contents are unchanged.

``reset_with_header_at_agent`` (messages 8)
  Send a home write announcing two data flits and let its header leave on
  ``e_home``, sending no data. Assert ``rst_n`` for a few cycles. After the clear,
  send a home write with one data flit. It takes number 0 and pairs with its own
  payload. The agent model must have dropped the old header at reset.

``alloc_meets_response`` (bank 1)
  With node b, tag T outstanding for one data flit, send a header flit with that
  data response and its data. Drive an allocation of (b, T) for two data flits on
  ``s_alloc`` at one offset from -4 to +8 cycles, one run per offset. Then send two
  responses to (b, T) with one data flit each. Two outcomes are legal, set by
  which reaches the bank's port first. Either the first response is final
  against the old entry and the next two pass and are final against the new one,
  or the allocation is written first, the first response passes against it, the
  second is final and the third fails on an invalid entry. A lost allocation
  shows as the last two responses both failing.

``same_entry_back_to_back`` (bank 2)
  Allocate (b, T) for two data flits. Send one header flit with data responses to
  (b, T) in slots 0 and 1, one data flit each. The first passes with one flit
  left, the second is final, and a third response to (b, T) fails on an invalid
  entry.

``same_entry_one_between`` (bank 3)
  Allocate (b, T) for two data flits and (b, U) for one. Send one header flit with
  data responses to (b, T), (b, U), (b, T). Both responses to T pass, the second
  as final, and U's is final.

``result_queue_east_stalled`` (bank 4)
  Hold ``e_rsp_ready`` low and send response flits to one node until the response
  credits stop. Raise ``e_rsp_ready``. Every response leaves once, in link order,
  with the result the reference model gives.

``write_back_buffer_full`` (bank 5)
  Send header flits of three responses each to one node on every cycle, mixing
  two tags, for at least 20 flits. Every result matches the reference model, and
  later responses to each tag see every earlier update.

``alloc_fifo_blocked`` (bank 6)
  Send back-to-back header flits of three responses to (b, T), so that one of
  them is always between its read and its write-back. Drive an allocation of
  (b, T), then allocations of other tags of node b on every cycle that
  ``s_alloc_ready`` is high. The first allocation waits at the FIFO head and the
  rest queue behind it. No allocation is lost, and each allocated entry is
  checked by a later response.
