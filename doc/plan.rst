Scallop-RSP specification
=========================

Scallop-RSP is the receive responder of one 800 GbE port of an AI-cluster NIC.
The packets of a message are sprayed over many paths and arrive in any order.
For every packet the receive parser hands us a descriptor. We set the packet's
bit in its message's received bitmap, flag duplicates, and return a selective
ACK that echoes the packet's path tag and ECN, so that the transmit scheduler
can time each path by its ACK return. When a message has all its packets, its
completion goes to the host, and completions leave in the order in which the
host posted the messages. The NIC carries one responder per port and has two
ports.

The block runs at 1.2 GHz in ASAP7. It takes one descriptor and returns one
ACK every cycle, which is 1.2 Gpps against the 1.19 Gpps of minimum-size
800 GbE frames (84 bytes on the wire), also when every packet belongs to one
message. The ports, field layouts, ordering rules and registers are specified
in the interface specification, which is what verification works from. This
document explains how the block is built and derives its sizes and margins.
Where the two documents and the requirements differ, the requirements hold.

Function
--------

A message holds one of 256 slots while it is open. The host opens it with a
post that names the slot, a 16-bit generation, the expected packet count (1 to
256) and a completion tag. The low two bits of the slot select one of four
tracker banks and the upper six bits the row within it, so all packets of a
message meet in one bank and one row. Each accepted post takes the next
completion sequence number (CSN) of a ring of 1,024, and completions are
released in CSN order.

A descriptor names slot, generation and PSN (0 to 255) and carries ECN and
path tag. The bank compares the generation and state stored for the slot,
sets bit PSN of the 256-bit bitmap, counts the packet if the bit was new, and
answers with one ACK. The ACK's 64-bit SACK window is the aligned quarter of
the bitmap that holds the packet's bit (bits 64q to 64q+63, with q = PSN[7:6]).
A descriptor whose generation does not match, or whose slot is idle, is stale
and changes nothing. When the received count reaches the expected count, the
slot is done and the bank sends a completion report to the sequencer, which
holds the record until every earlier CSN has been released.

Levels and units
----------------

The partitions are hardened once and placed as macros. The bank is placed four
times without parameter overrides, so it holds no bank number. The top puts
the bank number back into the slot fields of ACKs and reports.

============================== =========== ========================= ==================== ======================
Level                          Module      Instances                 Own cells (estimate) Macros
============================== =========== ========================= ==================== ======================
Top                            rsp_top     1                         14,000               none of its own
Tracker bank partition         rsp_bank    u_bank0 to u_bank3        20,000 each          5 x fakeregfile_64x64
Completion sequencer partition rsp_cseq    u_cseq                    19,000               4 x fakeram_256x64
============================== =========== ========================= ==================== ======================

The cell counts in the table are the requirements' estimates. The first
synthesis found the partitions at about a third of them and the top somewhat
smaller, and the corrected sizes are given in Size.

The top's own logic consists of these units:

* ``u_ingress`` (``rsp_ingress``). Each of the two input ports has a pin
  register with no logic in front of it and a two-entry buffer behind it
  (``rsp_ingress_input``). Descriptors go straight to their bank's op
  register while the bank holds a credit. A post is checked, rejected if
  its slot is open or its count outside 1 to 256, and takes a CSN; it goes
  straight to its bank's op register when the bank is free, and otherwise
  waits in a one-entry post register of its bank until the bank has a cycle
  without a descriptor. A post that finds the check stage empty is checked
  at the head of the post input, otherwise in the check stage. The unit also
  holds the 256-bit open-slot
  vector, the CSN allocator and the ring credit count. Every post holds a
  ring credit from its handshake until it is rejected or its completion is
  delivered, so a post that passes the check never waits for a CSN.
* ``u_ack_merge`` (``rsp_ack_merge``). A two-entry skid buffer per bank, a
  round-robin choice, and an output skid buffer on ``ack_*``. The bank number
  is restored as slot[1:0] here.
* ``u_cpr_merge`` (``rsp_cpr_merge``). The same merge for completion reports,
  towards the sequencer. Each report that wins the merge clears its slot's
  open bit in the ingress.
* ``u_cpl_out`` (``rsp_cpl_out``). Takes released records from the sequencer
  and drives ``cpl_*``, one record a beat with ``cpl_tlast`` high. Each beat
  that the port takes gives one ring credit back to the ingress.
* ``u_regs`` (``rsp_regs``). The AHB-Lite slave on ``fab_clk``, the
  core-side register block with the event counters and status, and one
  request and acknowledge handshake between the two clock domains. Every
  word access, also to ID and to unmapped addresses, is carried out by the
  core half, so the fabric half holds no register contents.
* ``u_core_rst_sync`` (``rsp_reset_sync``), the core reset synchronizer,
  and the synchronizers that give each domain its view of the other's
  reset.

The bank (``rsp_bank``) contains the op queue (``u_queue``), the issue control
(``u_issue``), four bitmap lanes (``u_lane0`` to ``u_lane3``), the context
lane (``u_ctx``), the check stage (``u_check``) and the ACK and report output
FIFOs. Lane q holds bits 64q to 64q+63 of every message of the bank in one
64x64 two-port SRAM, one row per slot. The context lane holds the context
words in the fifth SRAM. A 64-bit row-valid register marks every row idle
after reset, because the SRAMs are not cleared.

The sequencer (``rsp_cseq``) keeps the ring of 1,024 records in four 256x64
single-port SRAMs. SRAM s holds the CSNs with CSN[1:0] = s at row CSN[9:2], so
consecutive releases read different SRAMs. Beside them are 1,024 filled flags
in registers, a write holding register per SRAM, the release pointer and a
release output buffer. Each SRAM serves, in this order, the release read,
the write waiting in its holding register, and a direct write of the report
at the head of the input. A report that finds its SRAM busy waits in the
holding register. A flag is set only once its record is in the SRAM, and it
is cleared when the record is read for release. The release pointer keeps a
window of the flags of its own row and of the next row, kept current from
the set requests, and fetches the row after next from the flag array as it
enters a new row, so the 1,024 flags are never searched in one cycle. The
output buffer has four entries (the output register and three behind it),
which covers the three edges from the release decision to the record's
transfer, so the sequencer releases one record per cycle. A report whose CSN
is the next to go leaves as a record on ``rel_*`` six edges after its
handshake at the sequencer input.

Every partition output comes from a register, and every input goes into one
next to its pin, except that a sender uses the receiver's ready in a few gates
before its own registers. The op interface from the top to a bank is credit
based, and the other partition interfaces are valid and ready with a two-entry
skid buffer at the receiver, so that ready always comes from a register. The
partition ports are listed in the interface specification, section Partition
interfaces.

Fields
------

The port fields are given bit by bit in the interface specification, section
Fields. The context word lives only inside the bank.

========= ============================= =============================================================
Bits      Field                         Use
========= ============================= =============================================================
8:0       expected count                1 to 256, from the post
17:9      received count                new bits counted so far
33:18     generation                    from the post, compared with every descriptor
43:34     CSN                           from the post, carried into the completion report
45:44     state                         0 idle, 1 open, 2 done (3 is never written)
46        errored                       written zero by a post, otherwise written back as read
62:47     completion tag                from the post
63        spare                         written zero by a post
========= ============================= =============================================================

The errored bit is always zero in the base revision, but because it is written
back from the value read rather than tied, synthesis keeps its path through
the context forwarding and into the report. The second revision only has to
set it (see Second revision).

Bank pipeline
-------------

An op passes six stages. The table counts edges from the edge at which the op
issues, that is, the edge at which the SRAMs sample its read address.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Ends at edge
     - Work
   * - I
     - issue - 1
     - Input register. It captures every op from the top and has no ready.
   * - Q
     - (waits)
     - Op queue of ``DEPTH`` entries, bypassed while empty.
   * - S
     - issue
     - The head issues if the output FIFOs have room. Its row goes to the read
       ports of the context SRAM and of the lane that PSN[7:6] selects.
   * - R
     - issue + 1
     - Read data arrives. Each lane replaces it with the newest in-flight write
       of the same row and sets the packet's bit. The context lane derives the
       op's write qualifier and reads the row-valid bit. Results are
       registered in M.
   * - M
     - issue + 2
     - Duplicate, stale and done checks, received count, completion test, next
       context word, ACK and report. The lane writes its word back, and the ACK
       and report are pushed into the output FIFOs at the end of M.
   * - W
     - issue + 3
     - The context word is written.

A post reads nothing and writes a zero word to all four lanes and a fresh
context word. It also sets its row's bit in the row-valid register at the end
of its R cycle, and every later op of the row reads that bit in its own R
cycle.

Forwarding. A read must see every earlier write of its row, but the SRAMs
return an op's write only from the edge after it is written, and a read of a
row at the edge that writes it returns undefined data. A lane writes at the
end of M, so when an op reads at edge e, the op ahead of it writes at e + 1
and the one before that at e itself. Each lane therefore forwards from two
places, its M register and its W register, which keeps the word written at the
last edge. The context is written one stage later, at the end of W, so the
context lane forwards from three: the next word being built in M, the W
register, and a register that keeps the word written at the last edge. The
newest match wins. The match signals are registered in S by comparing the
head's row with the rows of the three ops ahead, so only the final multiplexer
waits on read data.

Write qualifier. An op writes, and can be forwarded from, only if it changes
the row. A post always does. A descriptor does only if the row is valid, the
generation matches and the slot is open. A stale descriptor, or any descriptor
of a done slot, writes nothing and is never a forwarding source. The context
lane derives this qualifier in R from the forwarded context word, and it is
registered into the M write enable of every lane and of the context lane.
The forwarding match of each lane uses that same write enable, so a write and
its forwarding cannot disagree (see the design review, DR-1). The write
enables come from M registers, which settle early in the cycle, ahead of the
read data.

Duplicates. A descriptor of an open slot whose bit is already set is a
duplicate, and it writes back the word it read, which changes nothing. A
descriptor of a done slot writes nothing, and its ACK carries the stored word
as it was read, without the packet's bit if that bit was never set.

Issue and output FIFOs. The pipeline never stalls after S. The head issues only
when an ACK FIFO entry and, for a descriptor, a report FIFO entry are free for
it. Both are reserved at issue. A descriptor that does not complete its
message gives its report entry back at the end of M. Posts reserve neither.
Each FIFO has four entries, and the first of them is the register that drives
the partition pin, which a push into an empty FIFO reaches directly. An entry
is reserved at the issue edge, written two edges later at the end of M, and
popped at the third edge at the earliest. Its free count is seen by the issue
at the fourth edge, so four entries keep one issue per cycle. A report entry
given back at the end of M serves the issue three edges after its own.

The hard path. Consecutive packets of one message hit the same row every
cycle, so the same-row path runs in R from the SRAM clock pin through the read
data, the forwarding multiplexer and the bit set into the M register. The
context lane's path is longer: read data, forwarding multiplexer, 16-bit
generation compare, the qualifier, and the wire to the write-enable registers
of the four lanes. The budget is worked out in Timing budgets below.

Loops and latency
-----------------

Descriptor to ACK. The table counts edges from the descriptor's handshake at
the receive port. Without contention the ACK handshake comes at edge 8.

==== =========================================================================
Edge Register that takes the descriptor or its ACK
==== =========================================================================
0    receive port pin register (the handshake)
1    the bank's op register in the ingress
2    bank input register (I)
3    issue, SRAM read (S)
4    M
5    bank ACK FIFO output register
6    the bank's skid buffer in the ACK merge
7    ACK output register, ``ack_valid`` rises
8    earliest ACK handshake
==== =========================================================================

The requirement is 10 cycles handshake to handshake, so at most two registers
may be added on this path, for a channel or for timing (see the design review,
DR-12). The testbench measures the latency in the same way.

Op credits. The ingress starts with ``DEPTH`` credits per bank and sends an op
only while it holds one. The bank returns a credit when the op issues. With an
empty queue a credit comes back to the ingress in five edges:

==== =================================================================
Edge Event
==== =================================================================
t    the op register in the ingress takes the op (credit spent)
t+1  bank input register
t+2  issue, and the bank's ``op_credit`` register
t+3  the ingress registers ``op_credit``
t+4  the credit count is incremented
t+5  the next op can be sent on the same credit
==== =================================================================

One op per cycle therefore needs five credits. Every register added to the
channel costs one edge on the op wires and one on the credit wire, so each
added register pair costs two more credits. ``DEPTH`` is 12, which covers the
five-edge loop and two added register pairs (9 credits) and leaves three
entries for posts and for bursts behind a stalled output. At 4, the lower end
of what the requirements accept, one message would run at four ops in five
cycles, which is 0.96 Gpps and below 1.19 (see the design review, DR-3), so
``DEPTH`` is never set below 8. How 12 was chosen is given in Size.

Completion delay. The interface specification bounds the wait of a
completion at 34 cycles while ``cpl_tready`` stays high. We count from edge
t, the later of the ACK handshake of the descriptor that completed the
message and the handshake of the completion before it. The report was pushed
into its bank's report FIFO together with that ACK, so at least three edges
before t.

Between t and the write of the report's record, no release read can turn
the sequencer input away. The release reads records in CSN order and waits
for this one, and the record before it was read at least five edges before
its own completion handshake. A read turns the input away only when the
report at its head belongs to the SRAM being read and that SRAM's holding
register is full, and only for one cycle, because the next read goes to
another SRAM. The last such cycle is at least four edges before t, and the
skid buffers between the report merge and the sequencer have emptied their
second entries within three edges of it. From t on, the sequencer takes a
report and the merge grants one at every edge. Reports turned away earlier
have only filled buffers, and these bound what is ahead of the report:

* at most five of its own bank, three in the report FIFO and two in the
  bank's skid buffer in the report merge,
* at most three of other banks before each grant of its own bank, because
  the merge serves the banks in turn and the report's bank does not run
  empty before the report wins.

So the report wins the merge by the 24th grant after t. From its grant it
takes nine edges to the completion handshake:

==== =============================================================
Edge Register that takes the report or its record
==== =============================================================
g    report merge output register
g+1  sequencer input register
g+2  record SRAM write and the flag set request
g+3  release window
g+4  release read
g+5  read data
g+6  release output register
g+7  completion port input buffer
g+8  completion port register
g+9  completion handshake
==== =============================================================

It takes one edge more when the SRAM's holding register still holds the
report before it. The worst case is therefore t + 24 + 10, 34 cycles, and
without contention the report is granted at t - 1 and the completion
transfers at t + 8. The count is not tight, because five reports ahead and
three other grants before the first of its own cannot both hold at t. The
testbench checks the bound in every run, and ``completion_delay`` backs the
report path up in every bank as the oldest message completes. It measures
28 cycles.

Posts. A post costs its bank one op cycle. It takes the first cycle in which
no descriptor goes to its bank. If no such cycle comes within 16 cycles, the
descriptors of that bank are held for one cycle and the post goes. Posts to a
bank that receives no descriptor at that moment cost the port nothing (see the
design review, DR-4). A post that finds the check stage empty is checked in
the cycle in which it is at the head of the post input, with the open-slot
lookup of the pin's post in front of the decision, and goes straight to its
bank's op register in that cycle when the bank has a credit, holds no parked
post and receives no descriptor of another slot: it is in the pin register
at its handshake edge (0) and in the bank's op register at edge 1, as a
descriptor is. Otherwise it enters the check stage at edge 1 and goes from
there straight to the op register under the same terms, or into its bank's
post register. A descriptor of its own slot in the same cycle waits one
cycle, the post's own op cycle, so a post costs the receive port at most one
cycle whatever its lead over its first descriptor (DR-41).

Order of posts and descriptors. A descriptor waits in the ingress while a post
of its slot that the check can accept sits in the post input, in the check
stage or in its bank's post register. So a descriptor taken at the port in
the same cycle as its slot's post, or later, always reaches the bank after the
post. A descriptor taken before its post may reach the bank first and is then
stale. The lookup in front of the post's decision reaches only the post's
own enables (op register, CSN, the check stage's valid bit), never the
descriptor's. The decision reads no 256-way lookup, which was the top's longest
path after placement: each post in the input buffer carries its slot's open
bit in a register that follows the vector's own set and clear, and the post
at the pin uses the bit of the post before it when both have the same slot.
A post at the pin to another open slot blocks its slot's descriptors as if
it were acceptable, for at most a cycle, so a stream of rejected posts to one
slot does not stall the descriptors.

Ring credits. A post takes a ring credit at its handshake, one of 1,024, and
holds it until the check rejects it or its completion is delivered on
``cpl_*``. ``post_ready`` is a register and allows for a post that may already
sit in the pin register, so it is low whenever 1,024 credits are held. A
rejected post gives its credit back two edges after the check decides, through
the event register, which keeps the check decision off the ready path, so
``post_ready`` can be low for a cycle while a post that will be rejected still
holds a credit. The open bit of a slot is cleared when the slot's completion
report passes the report merge, well before the completion reaches ``cpl_*``.

Valid and ready. A receiver's ready comes from a register, and the sender may
use it in a few gates before its own registers. Because ready is registered,
it cannot fall in the cycle in which the receiver's output stalls, so one more
beat may be taken in that cycle. The second entry of the two-entry skid buffer
at every receiver holds it. Each register pair added to a channel puts two
more beats in flight and needs two more entries. The receive and post ports
work the same way from the outside. The pin register takes a beat whenever
ready was high, and the two-entry buffer behind it keeps ready high only while
it can hold every beat still in flight.

Clocks, modes and resets
------------------------

=========== ============= =================== ======================================== ==========================
Clock       Period (func) Period (shift)      Domain                                   Setup uncertainty
=========== ============= =================== ======================================== ==========================
core_clk    833.3 ps      5 ns                everything except the AHB slave          25 ps
fab_clk     1666.6 ps     5 ns                AHB slave, fabric half of the handshake  50 ps
=========== ============= =================== ======================================== ==========================

The two clocks are asynchronous. Hold uncertainty is 8 ps on both, and timing
takes 5% on-chip variation. The SRAMs have a typical view only, so their
arcs are derated by a further 10% and every figure that rests on them is an
estimate. The partitions have ``core_clk`` only. Targets are met at the slow
corner (SS, 0.63 V, 100 C), and hold also at the fast corner.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` and
``scan_mode`` are low. In ``shift`` the tester drives both clock ports at
200 MHz with ``scan_en`` and ``scan_mode`` high. Crossings between the clocks
are 2-flop synchronizers (``rsp_sync2``) with qualified data words, and they
exist only in the register handshake. A core reset reaches the fabric half
through a reset synchronizer on ``fab_clk`` (see below). The handshake needs
``core_clk`` to run at least as fast as ``fab_clk``, which holds in both
modes (see the interface specification, section Registers).

``core_rst_n`` is caught at once by ``u_core_rst_sync``, whose first flop it
clears, so a pulse of any length is seen. The second flop takes the first at
each ``core_clk`` edge, so the synchronized reset falls at the first edge
after ``core_rst_n`` falls and rises two edges after it rises, always at an
edge: the second flop is the first to sample the asynchronous fall, and
every register that takes the synchronized reset is a second stage. The
logic uses the synchronized reset synchronously, because the kit's scan
flops have no asynchronous reset. The ingress, the two merges, the
completion port and each partition register it once more, so all of them
enter reset at the third edge after the fall and leave it at the third edge
after the rise. The core half of the register block takes it directly for
its handshake, and its event counters clear while either it or a register
of it is low, in step with the units that send the event pulses, so that an
event that a unit registers at the edge at which a reset takes effect is
never counted after it, also when the synchronized reset is low for a
single edge (DR-43).
Every core valid and ready output of the top is the AND of its register with
the reset register of the unit behind it (the ingress for the two readies,
the ACK merge for ``ack_valid``, the completion port for ``cpl_tvalid``), so
each output changes only on a timed ``core_clk`` path, falls just after the
second edge after ``core_rst_n`` falls, and shows ready or valid only at
edges at which its unit works normally (DR-42). ``rxd_ready`` and
``post_ready`` rise at the fourth edge after ``core_rst_n`` rises, one edge
after the ingress has left reset. With ``scan_mode`` high the bypass passes
the pin to the units' reset registers, which take it at each edge.

The skid buffers inside the merges and at the partition inputs show ready
while in reset. This is safe because every unit that sends into them leaves
reset at the same edge as the buffer, so no sender can offer a beat to a
buffer that is still in reset.

The fabric half learns of a core reset through a third synchronizer of the
same kind, ``u_regs.u_fabric.u_down_rst_sync`` on ``fab_clk``, so the raw
``core_rst_n`` reaches reset synchronizers and nothing else. Its output sets
the fabric half's core-down flag at once and lets it go two ``fab_clk`` edges
after ``core_rst_n`` rises, or at once with ``scan_mode`` high, where its
bypass passes the pin. The flag holds until the fabric half has seen it
through the 2-flop synchronizer ``u_down_sync``, so a reset pulse of any
length is seen, also one that falls between two ``fab_clk`` edges. The flag
is set at any time, so only ``u_down_sync`` reads it.

For example, a pulse of 0.6 ns between two rising edges of ``fab_clk``
clears the synchronizer's flops and sets the flag at once. ``u_down_sync``
takes the flag at the next edge, and its output rises at the second, which
is also the edge at which the synchronizer lets the flag go. The handshake
acts on the reset at the third edge, the flag is cleared at the fourth, and
the output of ``u_down_sync`` falls at the sixth. After a long reset the
flag is cleared at the third edge after ``core_rst_n`` rises and the output
falls at the fifth, two edges later than when the raw reset set the flag
itself. An access whose address phase comes at the first edge after a pulse
within which ``fab_clk`` did not rise sends its request at the second edge,
before the handshake has seen the pulse, and then ends with ERROR. After a
reset during which ``fab_clk`` rose, and ``u_down_sync`` could take the flag
at that edge, its output is high before such an access could send its
request. Every reset of two ``fab_clk`` cycles or more is of that kind.

``fab_rst_n`` is the AHB bus reset, released synchronously to ``fab_clk`` by
the system. It resets the slave and the request of the handshake
asynchronously, so ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the
first instant of the reset, and the slave leaves reset on the same edge as its
master. What a reset of each domain alone does is specified in the interface
specification, section Resets.

Clock gating
------------

Most registers of the design hold their value on most cycles: a data word
waits in a queue entry or a buffer, a pipeline word loads only for a valid
op, a counter moves only on its event. Such a register group sits behind a
clock gate, and the register itself loads on every edge of its gated clock,
with no hold term of its own. A lost enable therefore changes what the
design does, and the tests see it.

Every gate is the wrapper ``rsp_clock_gate`` around the kit's integrated
gate ``ICGx2_ASAP7_75t_R``, which latches its enable while the clock is low.
Its test enable is ``scan_en`` (section Test). A group is gated when about
eight or more flops load together. Narrower registers, single valid flops,
the port registers that sample their pin on every edge and every
synchronizer stay on the free clock. An enable is made as narrow as the
function allows: a data word that nobody reads while its valid is low loads
only with a new beat, so an idle design clocks almost nothing. Registers
with a synchronous reset keep it and take ``!rst_n`` into their enable. The
skid buffers' data words also load during reset, from their sender: where
the sender's word is known, as at the top's input buffers, they leave reset
with it. Logic that selects by a field of such a word while its valid is low
then stays known in the four-state runs, where it had gone unknown and made
``post_ready`` and ``cpl_tvalid`` unknown. A word whose sender is unknown, as
a bank FIFO's output word from power-up, stays unknown until its first beat,
which no control output reads. Each SRAM clock pin has a
gate of its own, opened by the port's enable (a register file's read or
write enable, a RAM's chip enable). The SRAM ignores an edge without its
enable, so it behaves as before at its pins, but its view charges every
clock edge, 1.345 pJ a pin, which was most of the block's power.

The tables give the groups of each level, with flop counts per instance
and the share of clock edges in which the group loads at the sign-off
workload, from ``make gate-shares`` on sign-off's activity of the release
1.1 netlists (bank-signoff-13, cseq-signoff-8, top-signoff-10). The
workload sends a descriptor in nearly every cycle, spread over the four
banks, and few posts and completions (about one cycle in 75).

Bank (46 gates, 2,432 of 2,484 flops behind a gate):

.. list-table::
   :header-rows: 1
   :widths: 26 10 46 18

   * - Group
     - Flops
     - Enable
     - Loads
   * - register file read clock, 5 SRAMs
     - SRAM pin
     - a descriptor issues (a bitmap lane: one whose PSN bits 7:6 select the lane)
     - 2 to 12%, context 26%
   * - register file write clock, 5 SRAMs
     - SRAM pin
     - bitmap lane: the op in M is a post, or a descriptor of the lane with its write qualifier set; context: the op in W is a post, or a descriptor of an open slot
     - 3 to 12%, context 25%
   * - queue input word ``in_data``
     - 58
     - a valid op at the pin (``op_valid``)
     - 26%
   * - queue entries, a gate each of 12
     - 58
     - an op moves down into the entry or arrives in it from the input register, and the entry is filled after the edge
     - 0%
   * - queue fill marks ``filled``
     - 12
     - an op enters or leaves the queue, not both, or reset
     - 0%
   * - issue word ``r_data`` and row compares
     - 65
     - an op issues
     - 26%
   * - issue ``row_valid``
     - 64
     - a post in R, or reset
     - 0.4%
   * - context M word and flags
     - 73
     - an op in R
     - 26%
   * - context W word, W2 word
     - 70, 64
     - the op in M (W word) or in W (W2 word) writes its context: a post, or a descriptor of an open slot
     - 25%
   * - lane M word, hit and row, 4 lanes
     - 72
     - an op in R that is a post or a descriptor of this lane
     - 3 to 12%
   * - lane W word, 4 lanes
     - 64
     - the lane's SRAM is written at this edge
     - 3 to 12%
   * - check M data
     - 58
     - an op in R
     - 26%
   * - ACK and report FIFO output words
     - 124, 58
     - a push while the ring is empty and the output word is empty or taken, or a pop while the ring holds a beat
     - 26%, 0.3%
   * - ACK and report FIFO entries, 3 each
     - 124, 58
     - a push that cannot go to the output word, into the entry at the ring's tail
     - 0%

Sequencer (37 gates, 1,766 of 1,805 flops):

.. list-table::
   :header-rows: 1
   :widths: 26 10 46 18

   * - Group
     - Flops
     - Enable
     - Loads
   * - record RAM clock, 4 SRAMs
     - SRAM pin
     - the RAM's chip enable: a release read or a record write
     - 0.7%
   * - input skid words
     - 60, 60
     - output word: a beat moves into it from the spare word or the input; spare word: every beat taken at the input; both in reset
     - 1.3%
   * - lane hold record, 4 lanes
     - 60
     - a record enters the holding register
     - 0%
   * - lane set row, 4 lanes
     - 8
     - the lane's SRAM is written
     - 0.3%
   * - flags, 16 blocks of 16 rows
     - 64
     - reset, or a set or clear names a row of the block
     - 0 to 0.3%
   * - flag stage
     - 76
     - a row fetch, in the cycle after the pointer leaves its row
     - 0.3%
   * - release column and read row
     - 10
     - a record is released, or reset
     - 1.3%
   * - release row, next and fetch row
     - 24
     - the pointer leaves its row, or reset
     - 0.4%
   * - output record
     - 60
     - a record moves into the output register
     - 1.3%
   * - output store entries, 3
     - 60
     - a record arrives while the entry is the tail, also one that goes straight to the output register
     - 0 to 1.3%

Each flag keeps its own set and clear terms, since the flags of a block do
not load together. The block's gate stops their clock while no row of the
block changes. The flag stage loads with a row fetch, as its hold term had
it, and is read only in the cycle after the fetch, when the set requests of
that cycle are merged in by the snoop.

Every gated group keeps the load term that its hold term had, or a
narrower one where the old term also loaded words that nobody reads. A
few enables stay wider than the function needs: a skid buffer's spare
word and the output store's tail entry load with every beat that arrives,
also one that goes straight on and is never read from them. An enable
that is too narrow loses data and the tests see it. One that is too wide
changes nothing at the ports and only costs power, so the testbench
cannot see it at the ports.

The probe runs therefore hold every gate to its row (``make
bench-probes``). A checker is bound to each of the 278 gates of the block
(``tb/rsp_gate_check.sv`` and one file of rows for the bank, the
sequencer and the top). On every edge of the free clock with ``scan_en``
low, it fails the run if the gate's test enable is high, if the gate
opens while its row's condition is low, or if it stays shut while the
condition holds. Each condition is worked out from the unit's own state
and inputs, in the words of the row. For example, a queue entry's
condition counts the queue's fill marks, its push and its pop, and the
gate must open exactly when the entry is filled after the edge and its op
moves down into it or arrives. A census pairs every ``rsp_clock_gate``
instance with one check, so a gate without a row fails the run. A check
that never saw known values also fails it. In all twelve runs every
gate's enable equals its condition on every judged edge. The checkers
bind inside the RTL, so sign-off's bench, which stays at the ports, does
not read them, and sign-off's mutant runs, which simulate a flattened
netlist, have no module to bind them to.

Some conditions come close to the RTL's own terms, because the row names
the signal (``op_valid``, an op in R) or the state that the enable reads
(the issue rule, ``row_valid``). Such a check confirms the wiring and the
gate's place, and a fault in the state itself is left to the tests at the
ports. The descriptor input buffer's second word (58 flops) loads with
every beat, in 99% of the workload's cycles, although its word is needed
only when the first word is full. A load on a beat while the first word is
full would serve, from a register and at no cost in timing. The RTL is
frozen, so the row states what the RTL does, and the saving waits for a
later change of the RTL.

Top's own logic (57 gates, 3,242 of 3,741 flops):

.. list-table::
   :header-rows: 1
   :widths: 26 10 46 18

   * - Group
     - Flops
     - Enable
     - Loads
   * - skid data words, 12 buffers
     - 2 x 58 to 126
     - output word: a beat moves into it from the spare word or the input; spare word: every beat taken at the input; both in reset
     - 0.4 to 99%
   * - ingress input buffers' words
     - 58, 49
     - first word: a beat while it is empty, or its word leaves; second word: every beat
     - 99% (rxd), 1.3% (post)
   * - ingress check stage
     - 51
     - a post enters it
     - 1.3%
   * - next CSN and set slot
     - 18
     - a post passes the check into its bank's post register or straight to its bank, or reset
     - 1.3%
   * - outstanding CSNs
     - 11
     - an accepted post or a delivered completion, not both, or reset
     - 2.6% (the three)
   * - reserved
     - 11
     - a post beat, a delivered completion or a rejected post's returned credit, or reset
     - with the row above
   * - open slots
     - 9
     - an accepted post or a slot clear, not both, or reset
     - with the row above
   * - last post slot, slot clear
     - 8, 8
     - a post beat, a slot clear
     - 1.3%
   * - parked post word, 4 banks
     - 58
     - a post of that bank passes the check and cannot go straight to the bank
     - 0.3%
   * - op word to each of 4 banks
     - 58
     - an op goes to that bank
     - 24 to 26%
   * - report merge's slot clear
     - 8
     - a report wins the merge
     - 1.3%
   * - request words (``core_clk``)
     - 19
     - a request is seen while idle
     - 0%
   * - read data (``core_clk``)
     - 32
     - an access is carried out, read or write (a write loads zero)
     - 0%
   * - event counters, 8, a gate each
     - 32
     - its event, a CLEAR write with its bit set, or the core reset or its
       register one edge later
     - 0 to 99%
   * - AHB address phase (``fab_clk``)
     - 14
     - a NONSEQ or SEQ transfer with HSEL and HREADY, also while ``fab_rst_n`` is low
     - 0.1%
   * - request words (``fab_clk``)
     - 19
     - a request starts
     - 0.1%
   * - ``ahb_hrdata`` (``fab_clk``)
     - 32
     - a sent access ends OKAY on the core's acknowledge
     - 0.1%

The 256 open-slot flags stay on the free clock: each bit loads alone, and a
gate shared by several bits would still need a hold term in every bit. With
the pin registers (109 flops) they are most of the 499 top flops that still
see every edge at idle. The fabric half's flops that ``fab_rst_n`` resets
asynchronously have no scan version in the kit and stay as they were.

A gate's enable must be set up before the gate's own clock edge, which
comes a tree stage before its flops see theirs. Most enables come from a
register through a few gates. Some come from ports: in the bank
``op_valid`` (the queue's input word) and ``ack_ready`` and ``cpr_ready``
(the FIFOs' output words through their refill), in the sequencer
``cpr_valid`` (the input skid words) and ``rel_ready`` (the output record),
at the top the partitions' valids over the channels (the merges' skid
words) and the AHB pins (the address phase). Sign-off times each gate's
enable against the gate's own clock at every corner in both modes, like
any other setup and hold check, so a port budget that leaves the gate too
little time fails there.

The synchronized core reset changes only at ``core_clk`` edges, and a reset
term in an enable comes from a unit's own register of it, so it is timed
like any other enable term. Only the groups that the reset clears take it
into their enable, and they are cleared again at every edge while the reset
is held. The enables of the other groups, such as the register block's
request words, come from registers and do not change until the next edge.

Test
----

Scan is mux-D. The flops are swapped for scan flops after the floorplan, and
the chains are stitched by location after global placement. There are 24
chains, each with its own ``scan_in`` and ``scan_out`` port.

================= ================================================ ======================== ========
Chains            Flops, from ``scan_in`` to ``scan_out``           Ports                    Length
================= ================================================ ======================== ========
0 to 15           bank b's chain j (623), then 49 top flops        ``scan_in[4b+j]``        672
16 to 19          the sequencer's chain j (453, 453, 453, 454),    ``scan_in[16+j]``        672
                  then 219, 219, 219 and 218 top flops
20 to 22          top ``core_clk`` flops                           ``scan_in[22:20]``       669, 669, 670
23                top ``fab_clk`` flops                            ``scan_in[23]``          69
================= ================================================ ======================== ========

``scan_out`` uses the same indices. A load takes as many shift cycles as the
longest chain has flops, so the ``core_clk`` chains are balanced. The 15,448
``core_clk`` flops over 23 chains give 672 a chain, and the top's 3,667 flops
make up the difference. Behind each partition chain the top stitches a
segment of its own flops that brings the chain to 672, and its three own
chains share the rest. The spare flops of every level (section Spare cells)
are in the chains like any other flop. A segment takes the top flops nearest its
partition's scan outputs, so bank 0 takes ingress flops in the west column,
bank 1 and bank 3 the merges' skid words in the channels, bank 2 the event
counters in the south strip, and the sequencer the merges and the
completion port below it. The partitions' chains, pins and tables stay as
they are. The second revision's new register is a spare flop that is
already in a bank chain, so the chains are the same in both revisions. The segments stand
behind the partitions and not ahead of them because sign-off's equivalence
compares each partition's inputs with ``scan_en`` at 0, and the RTL wires
the partitions' ``scan_in`` pins straight to the top's ports, while a scan
output is not compared. Each partition's ``scan_out`` now feeds a top flop,
so its minimum output delay is derived from the top's hold requirement there
(section Partition ports).

No chain mixes ``core_clk`` and ``fab_clk`` flops, and no chain ends on a
synchronizer's first stage, whose value may not have settled. The segments
leave the first stages to the top's own chains and end on no port register.
The slave's flops that ``fab_rst_n`` resets
asynchronously, the core-down flag and the flops of the three reset
synchronizers have no scan version in the kit and stay off the chains, so
chain 23 holds the other ``fab_clk`` flops. ``scan_mode`` makes the reset
synchronizers pass their pin straight through, also to the core-down flag.
The bypass is an AO22 kit cell instantiated in the synchronizer, because
synthesis had merged a plain mux into a form in which the raw reset reached
every load in functional mode. After the clock tree each chain and each
segment is stitched again leaf by leaf, keeping its last flop.

Clock gates are the kit's integrated gate (ICG) behind the wrapper
``rsp_clock_gate``, and their test enable is ``scan_en``. While ``scan_en`` is
high every gate is open, so shift clocks every flop of every chain. In
capture, with ``scan_en`` low, each gate follows its functional enable, so a
gated flop captures only where its enable is high in that cycle, as in
functional mode. The gating table in section Clock gating lists the groups.

Testbench runs
~~~~~~~~~~~~~~

The testbench checks every ACK, completion and register read against the
reference model, in order, holds the output ports to the valid and ready
rule at every edge, and holds each completion to its delivery bound after
the ACK that completed its message. A core reset takes effect in the bench
at the second ``core_clk`` edge after ``core_rst_n`` falls (the first with
``scan_mode`` high): transfers up to that edge count, the four core ready and
valid outputs must be low after it, and none of them may change at any time
other than a rising edge of ``core_clk``. Sign-off runs the same bench on the
netlists, so it works at the ports only. Compiled with the define
``RSP_TB_PROBES``, in RTL simulation, it also checks inside the design. At each partition port and each
output port the sender's occupancy must fall on the edge of the beat itself,
which a sender that registered ready would miss. The core must raise its
acknowledge once per access that it carries out, and the fabric half must
complete an access only on an acknowledge that rose during its own request.
``ready_toggle`` must fill every buffer behind the two output ports,
``post_overtake`` must meet its post in each place of the ingress, and
``release_collide`` must see every record SRAM turn a report away and every
bank run out of report entries with ACK entries free.

Sign-off runs every test below except ``out_of_range``. It allows twelve
runs, so ``post_overtake``, ``ready_toggle``, ``fabric_reset_pulse``,
``release_collide``, ``core_reset_traffic``, ``core_reset_pulse``,
``completion_delay``, ``flag_coincidence``, ``stale_before_post`` and
``core_reset_ports`` follow ``post_collide``, ``long_message``,
``reset_pending``, ``latency``, ``reset_first_access``, ``post_limits``,
``completion_burst``, ``one_message``, ``stale_mix`` and
``generation_reuse`` in the same run (plusarg ``+then``), each after a reset
of both domains. The second revision's
sign-off adds ``+eco`` to every run and runs ``out_of_range`` after
``registers``, so the last run must keep a single test.

====================== =====================================================================
Run                    What it shows
====================== =====================================================================
workload               sustained mixed traffic on every bank, the throughput figures and the
                       power activity
one_message            every packet on one message at full rate (DR-3): 24 messages of 256
                       packets with each post well ahead, then twice 20 on four slots in
                       turn, one per bank, with each post in the same cycle as its message's
                       first descriptor and one cycle ahead (DR-41). Each of the three must
                       reach 1,190 Mpps of descriptors and ACKs, and in the last two no post
                       may cost more than one cycle; the figures are the lowest
latency                descriptor to ACK without contention, exactly 8 cycles for every kind of
                       descriptor, against the limit of 10 (DR-12)
long_message           256-packet messages under ACK and completion backpressure (DR-5)
completion_burst       one-packet messages completing back to back in one bank, reports
                       meeting at the merge, the ring wrapping (DR-5)
stale_mix              stale and late duplicate descriptors back to back with live ones on
                       one row (DR-1)
stale_before_post      descriptors to every slot before its first post, from the run's reset
                       and after two core resets, with the generations of the open and done
                       messages that each reset dropped and the SRAMs still hold. The first
                       posts go in eight groups of rows, in turn forwards, backwards and
                       forwards, and every slot not yet posted is tried again before each
                       group, so each row is seen unposted while other rows of its bank
                       hold messages. All these must be stale with a zero window, and the
                       posted messages then complete as usual
generation_reuse       slots reused while late packets of older generations arrive, and posts
                       racing the report merge (DR-9)
core_reset_ports       16 core resets with all four core handshakes under way (ten completions
                       streaming, stale descriptors, their ACKs and rejected posts in every
                       cycle), core_rst_n falling at 16 points of the cycle, as a pulse or
                       for up to three cycles: every port must transfer at the two edges up
                       to the reset's and be low after it. Then, with ``scan_mode`` high, a
                       reset seen by one edge with an ACK and a completion held at their
                       ports and a descriptor and post offered from the release: nothing
                       may transfer at the next edge and neither held beat come out (DR-42).
                       Then seven resets with all four ports transferring at the edges up
                       to the reset, each followed by a read of every register with no
                       transfer since: four pulses that no core_clk edge samples in func
                       and three resets low across one edge with ``scan_mode`` high. Every
                       counter must read 0 (DR-43)
post_collide           posts into a bank busy at full rate and the 16-cycle rule (DR-4)
post_overtake          up to four posts of bank 0 held in the post register, the check stage
                       and both input entries by a busy bank, then the first descriptor of the
                       last post's slot at every offset 0 to 20 cycles after that post, also
                       with the chain taking the ring's last credits
post_limits            rejected posts and the ring at 1,024 held posts
release_collide        reports for one record SRAM back to back in CSN order while the release
                       streams, for each SRAM in turn. They wait in the holding register, and
                       every release read of that SRAM turns the sequencer input away, so they
                       back up into one bank, which runs out of report entries while its ACKs
                       still leave. A message of the next bank completes meanwhile, and its
                       report must pass the report merge in its turn
completion_delay       the oldest message completes in bank 3 while 119 records stream out
                       and one-packet messages, all with CSNs in its record SRAM, complete
                       on every bank, so every release read turns their reports away and the
                       report path backs up in every bank. Its completion must come within
                       34 cycles of its ACK, and the longest of the six trials must be at
                       least 26
flag_coincidence       the release streams half a block of the sequencer's filled flags while
                       one-packet messages complete in other blocks: every lane into every
                       other block, and lane 2 into each row of 80 to 95 while block 1
                       streams. The flag that a wrong row compare in the streamed block
                       would set belongs to a message that is completed only once the
                       release waits at it, so a flag set early releases a record too soon.
                       With the probes the run fails unless every lane wrote into every block
                       while each other block was read (960 cases), with that flag still
                       held back
ready_toggle           ``ack_ready`` and ``cpl_tready`` with single-cycle drops, alternation,
                       long stalls, and stalls of 1 to 24 cycles in turn so that a release
                       falls in the cycle in which each buffer fills, under traffic on every
                       bank
reset_first_access     each reset alone in traffic, and an access in the first cycle after it
                       (DR-6). Then, with ``scan_mode`` high, a read at each of the last nine
                       ``fab_clk`` edges of a core reset and at the first edge after it, with
                       the release at two points of the cycle. The reads at the last five
                       edges and after must return their data, the earlier ones ERROR
reset_pending          each reset during a pending register access (DR-7)
fabric_reset_pulse     ``fab_rst_n`` pulses of one and three cycles at every offset 0 to 12 of
                       a read, then a read of another register at once, at nine phases of
                       ``fab_clk`` against ``core_clk`` and two clock ratios (DR-14)
registers              every register, illegal sizes, transfer types and a clock ratio near 1
core_reset_traffic     core resets alone, from pulses shorter than a ``fab_clk`` cycle to 150
                       ``core_clk`` cycles, at random instants in traffic, with reads and CLEAR
                       writes back to back on the bus. After each long one a read takes the
                       first ``fab_clk`` edge after the release (DR-15)
core_reset_pulse       core reset pulses of 0.25 to 1.62 ns, shorter than a ``fab_clk`` cycle.
                       Each first cuts a read just after its request went out, which must end
                       with ERROR, and then ends at one of eight points of a ``fab_clk`` cycle
                       with a read of the descriptor count at the first edge after it (DR-15)
out_of_range           PSNs at or beyond the expected count back to back with live ones on one
                       row. Each bank first gets messages of 1 and 2 packets with
                       out-of-range PSNs before and after they complete, PSN 255 with counts
                       of 255 and 256, and a 40-packet message at full rate with
                       out-of-range PSNs one to three cycles from live ones, every one of
                       which must be ACKed 8 cycles after its handshake. With ``+eco`` the
                       model expects the second revision, in which each such descriptor is
                       ACKed with the out-of-range flag and a zero window, counts nothing
                       and marks its record errored (DR-8, DR-13). That mode needs the
                       patched RTL, and the base design fails it.
====================== =====================================================================

The one offset of 0 to 20 that ``post_overtake`` cannot meet in each chain is
the cycle in which the waiting post takes its sixteenth cycle, because the
receive port is not ready then. ``fabric_reset_pulse`` failed on the RTL
as frozen, which led to the first change after the freeze (see RTL freeze and
DR-14).

The two core reset runs judge each register access by when it met a core
reset. It must end OKAY with its data unless its address phase came while
``core_rst_n`` was low, a core reset came before its response, or its
address phase was the first ``fab_clk`` edge after a pulse within which
``fab_clk`` did not rise (see Clocks, modes and resets). Both runs count the
accesses at the first edge after a reset and fail if too few were made. A
pulse that the fabric half missed would leave the cut read without an
answer. Both runs passed on the RTL before the change of DR-15, whose flag
was set by the raw reset itself, and both fail on a copy whose flag is set
through a plain 2-flop synchronizer of ``core_rst_n``, which misses a pulse
between two edges.

The bench counts the second revision's cases at each descriptor's handshake,
from the model's slot before it and the ACK it is owed, and at each
completion beat: a PSN equal to the count and above it, PSN 255 of 256,
a count of 1 completed and out of range, an out-of-range PSN repeated and
one after its message completed, live ops one, two (same lane) and three
cycles behind an out-of-range op of their row, an out-of-range op right
behind a live one, and errored records. ``out_of_range`` prints the counts
and, with ``+eco``, fails if any case was not met. Under ``+eco`` the other
runs draw a packet that must count below its message's count, since the
second revision counts no other. The base runs draw the same numbers as
before, so they are unchanged.

Sign-off draws its mutants from each expression's text, so the clock
gating of release 1.1 drew a new set. Every mutant drawn at the three levels
is caught by these runs except three, listed in ``tb/pending``: one in the
bank and two at the top (29 of 30, 30 of 30 and 28 of 30 of the general
draw, every one of the control draw). Release 1.2 left five. The
sequencer's held a bit of lane 2's set row at 0 in one flag block's
compare, which shows only when that lane writes a row of 80 to 95 in a
cycle in which the block is clocked for a change of its own, and one at
the top held bank 1's ``row_valid[32]`` at 1 in the term that records a
post, which shows only for a descriptor to that row before its first post,
sent after another row of the bank was posted. ``flag_coincidence`` and
``stale_before_post`` now make those cases for every lane, block, bank and
row, and each fails on its mutant.

Two of the three change nothing at any port. The bank's holds the test
enable of lane 2's SRAM read gate at 1, so the read clock runs while the
read enable is low, which the register file ignores. One at the top lets a
pop alone clock the newest queue entry of bank 2, which is empty after the
pop and never read. Sign-off's prover did not settle either. The gate
checks of the probe runs (section Clock gating) fail on both: ``make
test-own-checks`` applies each to a copy of the RTL and sees the probe run
fail with the gate's message. Sign-off's own mutant runs cannot use those
checks, because its bench must stay at the ports and it simulates its
mutants on a flattened netlist, so both stay survivors there. The release
1.0 survivors (``u_issue``'s ``r_lane_select`` and ``r_same_row_w`` loaded
in every cycle) are no longer drawn.

The third survivor, at the top, holds ``scan_mode`` at 0 in ``!scan_mode`` of
``u_regs.u_fabric.u_down_rst_sync``, so ``test_off`` is always 1 and the
bypass gives ``(scan_mode & arst_n) | stage2``. With ``scan_mode`` low that
is the original. With it high ``stage2`` adds nothing, because it is cleared
asynchronously whenever ``arst_n`` is low, so the mutant is equivalent to
the RTL. Sign-off's own check does not clear it.
``make prove-reset-bypass``, which CI runs, proves the synchronizer and the
mutant equivalent with the cell's function taken from the kit's Liberty. It
models the asynchronous clear two ways and starts from zeros and from an
unknown state, and it fails on a copy with ``scan_mode`` stuck at 0 in the
bypass's AND term. Since it proves the module, it covers the same change in
the other two synchronizers too. No test at the ports can catch this mutant.
What the bypass itself shows at the ports, a fabric half that sees a core
reset end two edges sooner in test mode, is checked by
``reset_first_access``, which fails on a copy whose fabric synchronizer has
lost its bypass.

Floorplan
---------

Outlines
~~~~~~~~

The floorplan script sizes each partition's core from the cell area of its
synthesized netlist at a starting utilization, where utilization is cells and
macros over the core, in whole sites and rows. The SRAMs of a partition stand
in one row along its north edge, each behind a 6 um pin-access strip on its
west (pin) side, with 1 um free at each end of the row. The macros are
5 x 8.36 x 28 um in the bank and 4 x 16.72 x 42 um in the sequencer. The row
sets the core width, 5 x (8.36 + 6) + 2 = 73.8 um for the bank and
4 x (16.72 + 6) + 2 = 92.88 um for the sequencer, rounded up to whole sites,
and the area then sets the height. The die, which is the partition's
abstract, adds 0.54 um on every side. The outlines below are those of
release 1.2, sized from the gated netlists (bank-signoff-15 and
cseq-signoff-10, the release 1.2 record). The routed utilization counts the
cells without fill, and the macros, over the core:

========== =========== ================ ================ ========== ============
Level      Starting    Core             Die              Die area   Utilization,
           utilization                                              routed
========== =========== ================ ================ ========== ============
bank       52.0%       73.82 x 61.02 um 74.90 x 62.10 um 4,651 um²  59.7%
sequencer  54.0%       92.88 x 76.95 um 93.96 x 78.03 um 7,332 um²  58.3%
========== =========== ================ ================ ========== ============

The cores are 1,367 sites by 226 rows and 1,720 sites by 285 rows. In both
partitions the SRAM row sets the width and the area sets the height.
Releases 1.0 and 1.1 had cores of 240 and 290 rows, drawn for the ungated
netlists, which the gated ones filled to only 49.0% and 53.0%.

Each partition's pins come from its pin table (``flow/rsp_bank/pins.csv``
and ``flow/rsp_cseq/pins.csv``), which gives every pin its edge, layer and
M5 track. ``make pin-tables`` writes the tables from the pin groups of the
layout settings: each group is packed at three M5 tracks (0.144 um) and
centred in its stretch of the south edge, with its bits in index order from
west to east. The floorplan places exactly these pins and stops on a port
without a row, so the pins stay where the top expects them while the
netlists change. The four banks share one table. ``make check-pins``
compares each partition's layout and abstract, and the top that places
them, with the tables (part of the own checks of both revisions).

The SRAM row stands at the north edge of the core, lowered until the centres
of the SRAMs' pins lie on M4 tracks. The pins are M4 bars 24 nm wide at a
pitch of two M4 tracks, and the router reaches them only along M4 tracks.
Flush with the top of the core, every pin's centre lay 44 nm off the track
grid in the bank and 24 nm in the sequencer, and the first detailed route of
the bank (bank-route-1) found no access point for 1,040 pins (the partition
routing record).

Each SRAM carries a halo of one site to the east and west, so that the rows
beside it and their M1 and M2 rails stop 54 to 64 nm short of its
obstruction, which covers M1 to M4. Without it the router's final check found
2,060 markers in the bank (bank-route-2), where the rows began 10 nm east of
each macro, and 1,240 shorts in the sequencer (cseq-route-2), where the rows
ended on the macros' west edges (the partition routing record). The rows
below an SRAM keep a halo of 1 um.

Top
~~~

The data flows west to east. The banks stand in two rows, with the sequencer
at the east end of the north row and the ACK merge, report merge and
completion port below it. The drawing gives die coordinates in um, rounded to
0.1 um, and is not to scale.

::

       x  0     29.8        104.7  116.2       191.1  202.6         297.1
   175.0  +--------+-----------+------+-----------+------+-------------+
          |        | 15.9 strip|      | 15.9 strip|      |   u_cseq    |
   158.5  |        +-----------+      +-----------+      |   pins S    |
          |        |  u_bank0  |      |  u_bank1  |      |             |
          |        |  pins S   |      |  pins S   |      |             |
    96.4  |        +-----------+------+-----------+------+-------------+
          |ingress |  channel A: ops of banks 0 and 1, their ACKs      |
    84.5  |        +-----------+------+-----------+------+ ACK merge,  |
          | W pins |  u_bank2  |      |  u_bank3  |      | report      |
          |        |  pins S   |      |  pins S   |      | merge,      |
          |        |           |      |           |      | cpl out,    |
    22.4  |        +-----------+------+-----------+------+ E pins      |
          |        |  channel B: the same for banks 2 and 3            |
    10.5  +--------+---------------------------------------------------+
          |  south strip: registers, handshake, reset sync, scan       |
       0  +------------------------------------------------------------+

Each row of partitions stands right on its channel, so both channels have
the set width wherever the partitions differ in height. That width is 12 um
rounded down to whole 0.27 um rows, 11.88 um. The partitions stand on a
0.432 um grid, a common multiple of the site width and the M5 pitch, so that
their pins fall on the top's M5 tracks, and the vertical channels between
them, at most 12 um, come to 11.50 um. The north row takes the sequencer's
78.03 um, and banks 0 and 1, at 62.10 um, leave a strip of 15.9 um above
them. Height: 0.54 (margin) + 9.99 (south strip) + 11.88 (channel B) + 62.10
(south row) + 11.88 (channel A) + 78.03 (north row) + 0.54 = 174.96 um. At
1.7:1, with the sequencer placed on the 0.432 um grid at the east edge, the
width is 297.108 um (1.70:1, 51,982 um²). The partitions and the vertical
channels take 74.90 + 11.50 + 74.90 + 11.50 + 93.96 = 266.8 um of it, and
the ingress column gets the remaining 29.3 um.

The floorplan script derives this outline from the partitions' abstracts,
and the figures are those of release 1.2 (the release run, top-signoff-12,
the release 1.2 record). Release 1.1 had 305.748 x 180.09 um with the taller partitions of
that release. The height is set by the partitions' two rows, the channels
and the south strip, and the width by the aspect ratio. Of the 51,473 um²
core the partitions take 25,936 um², the six channel blockages 7,329 um²
and the top's own cells 2,558 um², which leaves 15,650 um² (30.4%) of white
space, most of it under the sequencer and in the strips above banks 0 and
1. The top's own logic does not set the outline. The first plan had a
taller sequencer than the banks beside a channel that was drawn for the
banks alone, which did not fit (see the design review, DR-10).

All four banks have the same orientation, with their pins on the south edge.
Op pins are at the west end of that edge and ACK and report pins at its east
end. At 0.144 um (three M5 tracks) a pin, the 186 east-bound pins take
26.6 um of the edge (43.36 to 70.00 um from the bank's west edge) and the 60
op pins 8.5 um (8.03 to 16.52 um), with the clock, reset and scan pins
between them (31.45 to 33.04 um). The sequencer has its pins on its south
edge too, facing the merges across the east end of channel A: the reports
from 15.42 to 24.20 um, clock, reset and scan from 45.28 to 46.86 um and
the released records from 68.56 to 77.92 um (the pin tables).

Top pins, each group spread evenly over its stretch of the edge:

====== ============================================= ===== ================ ============
Edge   Interfaces                                    Pins  Length available Pitch
====== ============================================= ===== ================ ============
west   descriptors, posts                            164   162.4 um         0.99 um
east   ACKs, completions                             197   85.9 um          0.44 um
south  AHB-Lite, clocks, resets, scan                140   265.3 um         1.9 um
====== ============================================= ===== ================ ============

The west pins run from the south strip to 2 um below the top edge. The east
pins sit below the sequencer, between the south strip and the north row. The
south pins run from the west edge of bank 0 to 2 um short of the east
corner, and their pitch is an average over groups of different density.

Channels
~~~~~~~~

The partitions route on M2 to M6 and the top on M2 to M7, so signals that run
east and west between partitions use the horizontal layers M2, M4 and M6 of
channels A and B. M7 is vertical and may cross the partitions. The channels
hold no logic of the top, only the repeaters that timing repair puts there.

Horizontal tracks in an 11.88 um channel, at the kit's track pitches:

===== ======================== ========
Layer Pitch                    Tracks
===== ======================== ========
M2    7 tracks per 0.27 um row 308
M4    48 nm                    247
M6    64 nm                    185
Total                          740
===== ======================== ========

We count 70% of them as usable, 518 tracks. The global router holds back 25%
of every layer in the kit's set-up, and the top's M6 straps and the M2 rails
take a little more.

Each bank sends 186 signals east (ACK 124 bits, report 58 bits, and
``ack_valid``, ``ack_ready``, ``cpr_valid``, ``cpr_ready``) and receives 60
from the west (``op_valid``, ``op_data`` of 58 bits and ``op_credit``). In
channel A the count grows from west to east:

============================================ ========================== ===== ======
Cut in channel A                             Signals                    Count Of 518
============================================ ========================== ===== ======
west end, at bank 0's op pins                ops of banks 0 and 1       120   23%
between bank 0's east end and bank 1         bank 0 east, bank 1 ops    246   47%
east end, past bank 1's ACK and report pins  banks 0 and 1 east         372   72%
============================================ ========================== ===== ======

Channel B has the same counts for banks 2 and 3. The slot clears and ring
credits that the merges and the completion port send back to the ingress
(ten signals) can take channel B or the south strip. Counted in channel B
they raise its east end to 382 (74%). A single channel for all four banks
would have needed 744 signals at its east end (see the design review, DR-2).
In top-route-1 the incremental update after the repairs left one track over
at the east end of channel B. The stage now routes afresh after the repairs.
In release 1.2 the top's global route ends with two gcell edges one track
over the capacity that it keeps for detailed routing, each with real tracks
free, and its tightest area at 100% of what detailed routing can fill, in
the east region beside the merges (the release run, top-signoff-12, the
release 1.2 record). Detailed routing ends with no marker.

The 11.50 um vertical channels between the partitions carry the clocks,
resets and scan of the partitions, 12 signals each, and the M7 tracks over
the partitions are free for the same use.

SRAM pin access, clock and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM has all its pins on its west edge, on M4. The 64x64 register file
has 208 signal pins in 25.7 um at 0.096 um, every second M4 track. The 6 um
strip in front of the pins holds 125 M5 tracks and 166 M3 tracks, so every pin
can turn onto its own vertical track inside the strip. The ties of the write
masks are fixed in the strip, in the row of their pin and packed from the
row's end at the macro outwards.

Through placement each strip is closed to logic by hard blockages, row by row
between the end caps and ties fixed in it. The clock stage replaces them by
exclusive regions over the whole rows beside each macro, whose groups hold
only the strip's end caps and ties, the SRAM's clock gates and buffers and
the hold buffers of its inputs. A buffer that a later repair leaves in a strip joins
the strip's group before legalization. In cseq-clock-3 two general hold
buffers in a strip were moved 30 um west by the legalizer and setup fell to
-13.8 ps, and with the buffers in the group setup came back to +37.1 ps (the
partition clock-tree record).

Each SRAM clock pin is driven by its own clock gate (section Clock gating),
and the gates are taken off the clock net while the partition's tree is
built. They then get a branch of their own that starts at the clock pin: a
BUFx6f beside the tree's root buffer, which loads the port's net with a
small input only, a BUFx24 in the strip of the middle SRAM at the height of
the clock pins, and in each strip the gate beside its pin, behind a BUFx12f
that drives the pin's 25 fF. The gate alone took 88 ps into that load at
the fast corner. The branch has one stage less than a register path, so in
the bank the SRAMs are clocked before the registers' mean at the slow
corner and within a few ps of it at the fast one. Behind the root net, as
in release 1.0, they came about 20 ps after the mean. The partition
clock-tree record gives the trials.

The SRAM view asks for 50 ps hold on every input at every corner. At the fast
corner a flop's clock to output is about 35 ps and a BUFx2 adds about 14 ps.
With the 8 ps hold uncertainty and some clock skew between the flop and the
SRAM clock pin, we estimated about 40 ps more for each input, two or three
buffers. A register file has 78 inputs that switch (write data 64, two
addresses of 6, two enables), and the 64 write-mask pins are tied and need
none. The estimate was therefore about 1,200 buffers for a bank's five SRAMs
and about 900 for the sequencer's four, whose SRAMs have 74 switching inputs
each.

The clock stage puts these buffers in itself, one per failing input and
round, until every input meets hold by a margin at both corners, leaving out
inputs whose setup slack could not pay for another buffer; the general hold
repair, which may use the kit's delay cells, takes the rest. The margin
covers only how much better the placement estimate reads than sign-off at
SRAM inputs, up to 10 ps in the bank, since sign-off's 8 ps hold uncertainty
is in the constraints already. Counted by ``make hold-buffers`` on the
routed partitions:

========== ================ ============================ ============================
Partition  Estimate         Release 1.0.1                Release 1.1
========== ================ ============================ ============================
bank       about 1,200      1,139 at SRAM inputs         277 at SRAM inputs
                            (848 from the rounds)        (232 from the rounds)
sequencer  about 900        409 at SRAM inputs           149 at SRAM inputs
                            (272 from the rounds)        (70 from the rounds)
========== ================ ============================ ============================

Each partition had 1,420 and 491 hold buffers in all in release 1.0.1, and
282 and 192 in release 1.1, where the others stand at input ports (5 and
43) and none at scan inputs. Release 1.2 has 310 and 225: 246 and 211 at
SRAM inputs and 64 and 14 at input ports, after its partition hold
budgets were derived again from the new top (the integration notes).

Timing budgets
--------------

Top ports
~~~~~~~~~

Every top port is registered in the top's own logic next to its pin. Data and
valid inputs pass no logic before their first register. Port drivers are
``BUFx2_ASAP7_75t_R`` and loads 5 fF. The budget is both the input and the
output delay, and the time left inside is the period less the budget and the
setup uncertainty.

================================== ===== =========== ========== ==============
Interface                          Edge  Clock       Budget     Left inside
================================== ===== =========== ========== ==============
receive descriptors (``rxd_*``)    west  core_clk    540 ps     268 ps
message posts (``post_*``)         west  core_clk    335 ps     473 ps
ACKs (``ack_*``)                   east  core_clk    375 ps     433 ps
completions (``cpl_*``)            east  core_clk    415 ps     393 ps
registers (``ahb_*``)              south fab_clk     750 ps     866.6 ps
================================== ===== =========== ========== ==============

There are two exceptions to the rule that an input meets no logic before its
register. ``ack_ready`` and ``cpl_tready`` each pass one gate into the load
enable of their output register (the main entry of the output skid buffer).
A beat can leave every cycle only if that register reloads at the edge at
which ready is seen high, so ready must reach its enable in the same cycle.
With a registered ready the output register would learn a cycle late that
its beat had left, and it could then send only every second cycle.
The ACK and completion budgets leave about 430 ps and 390 ps inside for that
gate and its wire. Since release 1.1 the load enable is a clock gate's
enable (section Clock gating), which must be set up before the gate's own
clock edge, a tree stage before the register's, and sign-off times it so.
The AHB-Lite address-phase registers are gated by the transfer decode
(``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``), which the 866.6 ps
left inside allows easily.

Port budgets count from the mean clock arrival at the port registers, so the
clock insertion delay is not part of them, but a port register that the clock
reaches later than the mean loses the difference. The receive port is the
tight one, because the parser resolves headers late in its cycle. Its 268 ps
must hold about 100 ps of clock to output at the slow corner, the reset AND
on ``rxd_ready``, the output buffer and the wire to the pin, which leaves
about 100 ps for skew and wire (an estimate). The input side needs only a
buffer and the setup time of the pin register.

In ``shift`` the top's scan ports have 2,000 ps input and output delay.
``core_rst_n`` is asynchronous and goes only to the two reset synchronizers'
flops that clear at once (the core one's first flop, the fabric half's
two), whose second stages resolve it, and to their scan bypasses, which are
off in ``func``. No path from the pin to a core output is left but through
the core synchronizer's second flop, from which every path is timed. ``fab_rst_n`` is released
synchronously to ``fab_clk``, and its release is timed like the AHB-Lite
inputs, as recovery and removal at the slave's flops.

Partition ports
~~~~~~~~~~~~~~~

Every data port of a partition has 500 ps input and output delay, 60% of the
833.3 ps period, because every partition port is registered next to its pin (a
ready input reaches its registers through a few gates). The partition keeps
833.3 - 500 - 25 = 308 ps on its side, and a register at the pin uses about
130 ps of it for an output (clock to output and a buffer) and about 60 ps for
an input. The partition's ``core_rst_n`` input has the same budget. In
``shift`` every partition port has 3,000 ps, the same 60% of the 5 ns period,
which leaves 1,000 ps for the top's wire between a partition scan input and
its top pin, or a partition scan output and the first flop of its segment
(section Test).

The minimum delays come from the top's layout, at the fast corner, with
10 ps kept for a rebuilt top: an input's is the earliest arrival that the
top gives at the pin, and a scan output's is the latest hold requirement of
the top flop that takes it, with the sign turned, so that the partition
holds its scan outputs for 40 ps (bank) and 35 ps (sequencer) after its
registers' mean clock. The other outputs have a ``-min`` of 0 ps, so they
are held only until that mean clock. The integration notes give the
figures.

A budget keeps 10 ps back for a rebuilt top, but a rebuilt top moves an
arrival by 20 ps or more, so the top keeps the budgets by construction. A
partition's timing view gives the hold checks of its own registers from
its clock pin and says nothing of the budgets. The top's hold repair on
the routed wires therefore reads, for each partition and corner, a budget
view as the early library in place of that view, while setup is timed on
the partition's own view as before. In the budget view each input's hold
check is the partition's mean clock insertion from its clock pin to its
registers plus the input's ``-min``, and each output's early clock to
output is that insertion plus the time the output is held, lengthened by
the top's early derate, which the top applies to it like any cell delay.
The insertion is measured on the finished partition at that corner for
each clock slew at the pin. A repaired top thus gives every input an
earliest arrival of at least the partition's mean register clock plus its
``-min``, and requires every output (the top flop's requirement less the
least delay from the pin to it) for no longer than that mean plus the
time held. The top's 8 ps of hold uncertainty applies to these checks as
to any other, so by the flow's own timing the repair keeps every input at
least 8 ps clear of its budget.

A minimum delay to the partition pins in the top's SDC would count from
the top's clock port and replace the partition's own check at the pin, so
it would have to be derived again from the top's tree after every rebuild,
where a view follows the tree by itself. The clock and global routing
stages repair to the partitions' own views: repaired on their estimates,
the same budgets took 506 and 421 hold buffers at the top, against 280 on
the routed wires. Flat timing across the levels fails when a partition
port falls outside its budget in any mode, corner or revision.

The top's side of a channel then has 500 ps. The longest channel wire runs
from the ACK and report pins of bank 0 or 2 to the merges, about 180 um in
the outline of Floorplan.
Estimated at the slow corner:

================================================= ==========
Top's side of a bank-to-merge path                 Time
================================================= ==========
180 um of repeated M4 or M6 wire                  about 130 ps
setup of the skid buffer register                 about 30 ps
clock skew between the partition and the top      about 30 ps
Total, of 500 ps                                   about 190 ps
================================================= ==========

In the other direction the top's op register spends about 100 ps of clock to
output before a wire of at most 100 um (the ingress to bank 1 or 3), so the
channel has more than 200 ps to spare either way. A channel register is not
needed for timing, which keeps the two registers that the latency allows in
reserve.

The bank's R stage
~~~~~~~~~~~~~~~~~~

============================================== ========
R stage, slow corner                            Time
============================================== ========
period                                          833.3 ps
setup uncertainty                               -25 ps
SRAM read, 218 ps from the typical view + 10%   -240 ps
setup of the M register                         -30 ps
left for wire and logic, before 5% derate       about 540 ps
============================================== ========

That is room for the read-data wire, the forwarding multiplexer, the 16-bit
generation compare and the wire to the lane write enables, about six gates at
the slow corner with the SRAM figure an estimate. Note that the context lane
forwards the next word from M, which is built by M's count and completion
logic in the same cycle, so that path is the sum of M's logic and R's compare.

Repair margins
~~~~~~~~~~~~~~

The repairs read sign-off's constraints, uncertainties and derates
included, so a margin only has to cover how much kinder the flow's own
reading at that stage is than sign-off's. The margins are set in each
level's clock settings, in ps:

===================================================== ====== ========= =====
Margin                                                Bank   Sequencer Top
===================================================== ====== ========= =====
setup, every setup repair                             15     15        20
hold, the hold repair behind the tree                 4      4         0
SRAM hold, the SRAM input rounds of the clock stage   10     4
routed hold, the repairs on routed wires              -0.01  -0.01     -0.01
===================================================== ====== ========= =====

The first three serve the stages that time estimated wires, and follow from
how those estimates read against sign-off (section SRAM pin access, clock
and hold buffers). The routed hold margin serves the repairs that time the flow's own extraction,
and the correlation record of the flow's timer with sign-off measures what
it has to cover.

On release 1.3's final databases, with the extraction read for each corner
and the SDC read again on it, the flow's worst slack comes within 3.0 ps of
sign-off's in the partitions and within 5.2 ps at the top, in every mode and
corner. Of what remains, only the flow's extractor, which gives the nets
about 10% more capacitance than sign-off's, makes the flow kinder than
sign-off, and only in hold. Among the endpoints with less than 20 ps of hold
slack at the fast corner it reads at most this much more hold slack:

=============== ====== ========= =====
Endpoints       Bank   Sequencer Top
=============== ====== ========= =====
SRAM inputs     4.3    2.0
registers       1.4    1.3       3.2
=============== ====== ========= =====

In setup the flow reads every endpoint near the worst at least as harshly
as sign-off at the slow and fast corners, so no setup margin is spent on
the difference between the timers. A routed hold repair that stops at -0.01 ps can leave up to 4.3 ps
of hold violation at sign-off in the bank, 2.0 ps in the sequencer and
3.2 ps at the top, so the margin that the record gives is 4.5 ps in the
partitions and 3.5 ps at the top. Release 1.3 repairs to -0.01 ps and met
sign-off's hold with +2.5 to +2.9 ps. A margin moves every repair behind it
and its hold buffers count against the bars. On the release 1.4 partitions
a routed hold margin of 4.5 ps took the bank from 339 to 510 hold buffers
and the sequencer from 165 to 305, over its bar of 245, and 2.0 ps still
gave the sequencer 303. At the top 3.5 ps took the hold buffers from 256
to 1,392. Any margin at or above zero also pads every endpoint that meets
hold narrowly at the other corner. The routed hold
margin therefore stays at -0.01 ps at every level, and sign-off's hold
check, on the lighter extraction, is the one that holds the last few ps.
The thin hold slack at sign-off is listed as open in the README.

Power
-----

The partitions carry rails on M1 and M2 and straps on M5 and M6, with their
power pins on M6. The rails are 18 nm wide and carry the cells' current only
to the next M5 strap, so the M5 straps of the core stand every 1.8 um. Over
each SRAM the partition has M5 straps of its own every 1.08 um, joined to the
SRAM's M4 supply bars and to the M6 straps. The M6 straps and pins stay at
5.4 um, where the top's grid meets them.

The top, as its flow builds it, gives its own rows the same rails and M5 and
M6 straps every 5.4 um, and covers the whole die, partitions included, with
M7 straps every 5.4 um and M8 and M9 straps 1.6 um wide every 5.2 um. The
M8 and M9 straps keep the 1.0 um spacing that the kit asks between wide
wires. Each partition is fed where the top's M7 straps cross its M6 pins,
so the M7 pitch sets the drop over the banks more than the bump pitch does.
The bumps stand on M9 on a checkerboard of 17.5 um, so the bumps of each
rail are 35 um apart along rows and columns, and sign-off takes each 16 um
pad as points on the M9 straps of its net under it. With M7 every 10.8 um
and bumps 50 um apart, the first top sign-off read 4.06% on VDD. The top's
sign-off record compares the grids that led to this one, which drops 1.64%
on VDD and 1.70% on VSS (top-signoff-4).

The 3% static IR-drop limit per rail is shared between the levels, because
their drops add. The top gets 2.5% (about 16 mV at 0.63 V) and each
partition 0.5% (about 3 mV), see the design review, DR-11. The densest load
is an SRAM, 1.5 mW in 234 um² (about 6 W/mm²), which draws 2.4 mA at 0.63 V.
We had estimated about 1 mV there, but with the M5 straps every 5.4 um one
strap crossed each register file and took its current down alone, and the
first whole sign-off of the bank (bank-signoff-2) read 1.56% on VDD and 1.27%
on VSS. The grid above came from a comparison of grids on the routed bank,
which the partition sign-off record gives. Its drops are:

========== =============== =============== ====== ===============================
Level      VDD             VSS             Limit  Run
========== =============== =============== ====== ===============================
bank       0.45% (3.1 mV)  0.43% (3.0 mV)  0.5%   bank-signoff-3, same in -6
sequencer  0.20% (1.4 mV)  0.18% (1.2 mV)  0.5%   cseq-signoff-2
top        1.64% (11.5 mV) 1.70% (11.9 mV) 2.5%   top-signoff-4
========== =============== =============== ====== ===============================

The bank's drop leaves about a tenth of the limit in hand, and its worst
point is the SRAM clock buffer in a strip, which switches 50 fF every cycle.
Both figures rest on the SRAM power that Liberty and this specification give,
so they are estimates. The whole sign-off of top-route-7 read 11.25 mW and a
static drop of 0.44% (3.1 mV) for the top, which passed (the top routing
record). The partitions' power in it is what their Liberty views state, so
that figure is an estimate too. Together with the bank's 0.45% the drops
come to about 0.9%, against the 3%.

The SRAM power that sign-off takes is 1.5 mW per 64x64 register file and
1.8 mW per 256x64 RAM, which is 7.5 mW per bank, 7.2 mW for the sequencer and
37.2 mW for the block. Sign-off puts the workload power at 46.4 mW per bank
(bank-signoff-6) and 24.5 mW for the sequencer (cseq-signoff-2). With the
clocks gated (section Clock gating), release 1.1 draws 12.9 mW per bank
(bank-signoff-12), 8.2 mW in the sequencer (cseq-signoff-8) and 65.9 mW in
the block (top-signoff-10), and the static drops fall to 0.18%, 0.15% and
0.48% (the release 1.1 record). Release 1.2, with its smaller outlines,
draws 12.87 mW per bank (bank-signoff-15), 8.16 mW in the sequencer
(cseq-signoff-10) and 65.7 mW in the block (top-signoff-12), with the same
drops (the release 1.2 record).

SLVT cells may be at most 28% of the cells at each level. LVT cells are not
limited.

Size
----

We expected the bank's size to follow ``DEPTH`` most, at about 150 cells an
entry, and planned to set ``DEPTH`` within 8 to 12 (see Loops and latency) to
come nearest 20,000 placed cells per bank. The first synthesis found the
bank far smaller. An entry costs 59 flops (58 op bits and a filled bit), and
the bank came to about 6,800 cells at ``DEPTH`` = 8 (2,207 flops) and 7,022
at ``DEPTH`` = 12 (2,443 flops), so the whole range moves the bank by about
3%. ``DEPTH`` is set to 12, the top of the range, which comes nearest the
estimate (see the design review, DR-3). The remaining difference is not
padded. The planned sizes are corrected to the synthesized counts instead,
and the outlines in Floorplan follow them.

The synthesis counts below come from a trial synthesis of each unit at the
slow corner with LVT and RVT cells, before scan and layout. The top was
synthesized with the partitions as black boxes, and its count includes the
register block. The corrected planned size adds the SRAM hold buffers as
estimated, about 1,200 per bank and 900 in the sequencer. The last column
gives the placed cells of the signed-off layouts of release 1.0 (bank-signoff-10,
cseq-signoff-6, top-signoff-7), after scan, clock tree and repair, as
sign-off counts them, without taps, ties and fill. The top's count is its
own cells, and the block's is four banks, the sequencer and the top.

=================== ======== =============== ========= ================== ====== ============
Level               Estimate First synthesis Registers Planned, corrected Placed Placed, 1.1
=================== ======== =============== ========= ================== ====== ============
bank (each of four) 20,000   7,022           2,443     about 8,200        10,904 8,475
sequencer           19,000   6,884           1,805     about 7,800        9,059  8,327
top, own logic      14,000   about 11,800    3,723     about 11,800       17,477 14,805
block (24 SRAMs)    113,000  about 46,800              about 52,500       70,152 57,032
=================== ======== =============== ========= ================== ====== ============

The partitions came out above their corrected sizes, although their SRAMs
needed fewer hold buffers than estimated (848 and 272, see Floorplan). The
bank's clock stage added 132 clock buffers and 350 hold buffers besides
those of the SRAMs, and the repair on extracted wires 97 more; in the
sequencer these were 99, 85 and 68 (the partition clock-tree and routing
records). The top's own cells grew from 13,060 in synthesis to 17,477, most
of them repair buffers on the wires between the partitions (the top's
routing record counts them by kind). The second revision's bank has 45
cells more (51 added, 6 removed). The block comes to 62% of the
requirements' estimate, because the bank is far smaller than estimated and
no logic is added to reach a size.

Release 1.1 gates the clocks (section Clock gating), which removes the hold
muxes of the gated registers: synthesis gives 7,461 cells for the bank and
7,111 for the sequencer. Its hold buffers fall with their causes (see
Floorplan), and the last column counts them in. Release 1.1 kept the
outlines drawn for release 1.0, so its starting utilization was 49.0% in
the bank and 53.0% in the sequencer. Release 1.2 sizes them again from the
gated netlists, at 52.0% and 54.0% (see Floorplan).

The sign-off limits set ``cells`` to 16,400 for the bank, 15,600 for the
sequencer and 28,000 for the top, twice the corrected planned sizes (and, at
the top, twice its own estimate). This figure is a ceiling, not a planned
size: sign-off holds the synthesized cells to at most 1.5 times it.

Spare cells
-----------

Every level carries spare cells, so that a logic change found after the
base masks are made can be done in the metal and via layers alone. The
second revision showed what such a change needs. Its out-of-range rule
took a nine-bit compare beside the context lane, one more term in each
bitmap lane's write enable, a new flag register behind the context lane's
M gate, the errored bit of the context word in M and W and a new slice of
the ACK FIFO. That is 45 gates and one flop, mostly two-input gates and
AND-OR terms, all within about 20 um of the context lane and the lanes'
M stage. The spare set follows from it.

A group of spare gates holds the kinds below, all at the low threshold,
so that a spare on a late path costs no speed. Low-threshold leakage is
about ten times the regular one, but a group leaks about 9 nW at the
typical corner (the kit's Liberty, mean over input states). Sign-off's
power check of the release 1.4 run gives 0.29 uW for a bank's spares,
0.22 uW for the sequencer's and 0.40 uW for the top's, against a bank's
idle logic power of 334 uW.

==================== =============================== ======== =========================================
Kind                 Cell                            In group Use
==================== =============================== ======== =========================================
inverter             ``INVx2_ASAP7_75t_L``            2        polarity, a flop's value from its QN
buffer               ``BUFx2_ASAP7_75t_L``            1        a long new wire, or a delay for hold
NAND2, NOR2          ``NAND2x1``, ``NOR2x1`` (_L)     2 each   bit terms of compares and decodes
AND2, OR2            ``AND2x2``, ``OR2x2`` (_L)       1 each   enables and qualifiers
AOI21, OAI21         ``AOI21x1``, ``OAI21x1`` (_L)    1 each   tree levels of a compare, enable terms
AO21, OA21           ``AO21x1``, ``OA21x2`` (_L)      1 each   a term added to a register's next state
AO22                 ``AO22x1_ASAP7_75t_L``           1        the multiplexer (the kit has no mux)
XOR2                 ``XOR2x1_ASAP7_75t_L``           1        parity, counters, compares for equality
tie low, tie high    ``TIELOx1``, ``TIEHIx1`` (_R)    1 each   hold the group's inputs, a new constant
==================== =============================== ======== =========================================

The drive is the kit's x1 or x2 size, the smallest that the layout's
don't-use list leaves open, since a spare mostly drives one or two gates
close by. Every input of a spare gate is on its group's tie-low net, and its
output is left unconnected. The tie-high net has no load. Spare gates, ties
and tie nets are marked don't-touch, so that repair neither removes nor
sizes them.

Spare flops are the kit's scan flop ``SDFHx1_ASAP7_75t_R``, with D on a
tie-low cell of its own. A spare flop sits on an existing gated clock leaf
and in a scan chain, so a change can use it without a new clock sink or
chain link. On the free clock a flop's clock pin alone draws about 1 uW at
idle, and the bank's idle bar allows 17 uW more than release 1.3. Behind a
gate it clocks only with its group, so spare flops go only to gated groups
that a late change is likely to extend. The second revision's new register
loads with the context lane's M word, so the bank puts four spare flops on
that gate's leaf.

Spare flops are added to the synthesized netlist, each with its tie, on
the clock net of a named register behind a gate. They are therefore
registers of the equivalence reference as well, which pairs registers by
name, and a flop that no reference holds is an undecided point there. From
the floorplan on they are flops like any other: swapped for scan flops,
placed beside their leaf, stitched by place and stitched again leaf by leaf
after the tree. The floorplan sizes the core without them. Gate groups are
inserted at global placement, after the repair of the placed wires, one at
each point of a regular grid that no macro, halo, blockage or pin-access
strip covers, and one more at the centre of each cluster's registers.
Detailed placement then legalizes them next to their points.

========== ===================== ============================================ ======= ======= ==================================================
Level      Grid                  Clusters                                     Groups  Flops   Spare flops on the leaves of
========== ===================== ============================================ ======= ======= ==================================================
bank       15 um, 10 points      context lane (2), issue, check, the M stage   18      8       context M word (4), check M data (2),
                                 of each bitmap lane                                           ACK FIFO output word (2)
sequencer  18 um, 10 points      release (2), flag stage, output store         14      8       release fetch row (3), flag stage (2),
                                                                                               output record (3)
top        28 um, 18 points      ingress check (2), CSN and slot control,      25      16      ingress check (4), set slot (4),
                                 ACK and report merge outputs, completion                      ACK merge output (4), completion port
                                 port, core registers                                          release buffer (4)
========== ===================== ============================================ ======= ======= ==================================================

The clusters sit where the data flow makes changes likeliest: the compares
and qualifiers of the bank's R and M stages beside the context SRAM, the
bitmap lanes' write enables in front of their SRAMs, the sequencer's
release pointer and flag stage, and the top's ingress checks, merge outputs
and completion port, which hold the protocol's rules. The grid covers the
rest, so that no cell lies more than about half a pitch from a group.

Each bank has 322 spare cells (306 in gate groups, 8 flops and their ties),
3.7% of its 8,770 placed cells, the sequencer 254 (3.0% of 8,592) and the
top 457 (3.0% of 15,433), in the release 1.4 run. The spare flops lengthen the bank's chains from
621 to 623 flops and the sequencer's to 453 or 454, so the longest
``core_clk`` chain grows from 670 to 672 flops, within the 700 of section
Test. The starting utilization is still that of the synthesized netlist
against the core, 52.0% and 54.0%. The spares add 30.8 um2 of cells to a bank's
core of 4,504 um2 and 24.7 um2 to the sequencer's 7,147 um2, 0.7 and 0.3
points, and 44.8 um2 to the top.

``make handoff`` writes each level's spare table into each revision's
folder (``spares/LEVEL.csv``): instance, cell, kind, place, whether it is
free, and for a flop its clock leaf, clock gate and chain with the number of
flops behind it. ``make spare-images`` draws them.

Second revision (ECO)
---------------------

In the next transport revision a descriptor whose PSN is at or beyond its
message's expected count sets no bit and does not count. It is ACKed with the
out-of-range flag and a zero window, and it sets the context's errored bit,
which marks the completion record. Both revisions ship. Only the bank
changes.

The base design carries everything else from its first netlist: the
out-of-range flag in the ACK path, and the errored bit through the context
forwarding, the report, the sequencer and the record (see the design review,
DR-8). The change is a patch to three bank files, applied by make to a copy of
the RTL, and an ECO script that makes the same change in the routed base
bank.

Outcomes
~~~~~~~~

An op is out of range when its slot is open, its generation matches and
{0, PSN} is not below the expected count, all read from the context word as
forwarded in R. A done slot is never out of range, so a late packet of a
completed message is a duplicate as before, whatever its PSN. The table
gives what each case shows in the second revision. Cases not listed behave
as in the base revision.

============================== ========================================================================
Case                           Result
============================== ========================================================================
PSN = expected count           out of range: flag set, window zero, no bit, no count, errored set
PSN > expected count           the same
PSN 255, expected count 256    in range: a new packet or a duplicate as in the base revision
expected count 1, PSN 0        in range; completes the message
expected count 1, PSN 1 to 255 out of range
duplicate of such a PSN        out of range again (its bit was never set, so never a duplicate)
same row, back to back         the next op reads the forwarded word: no bit from the out-of-range op,
                               errored set, count unchanged; no stall
after the message completed    done slot: duplicate flag, the stored window, nothing changes
stale slot or generation       stale as before, never out of range
completion record              errored bit 59 set if any out-of-range op reached the open slot
============================== ========================================================================

The errored bit is sticky until the slot's next post clears it. A message
still completes when its in-range packets arrive, so an out-of-range packet
never blocks completion.

RTL change
~~~~~~~~~~

Every term is decided in R and registered into M, where the base design
decides its qualifier.

* ``r_in_range`` in the context lane becomes {0, PSN} < expected count, from
  the forwarded context word. The PSN comes from the op register.
* The bitmap lanes' write qualifier ``r_qualified`` (open and in range) gates
  their writes and their forwarding, so an out-of-range op writes no bit and
  forwards none. It also reaches ``m_qualified``, which stops the count. Both
  are computed for every op, posts included, and only a descriptor's are
  used.
* The context lane's own write enable stays post or open, with no in-range
  term, and so do its W and last-write valids. An out-of-range op therefore
  writes its context, the errored bit is stored, and the next op of the row
  gets it through the context forwarding.
* A new register ``m_out_of_range`` takes open and not in range. It is the
  ACK's out-of-range flag, zeroes the ACK window together with ``m_stale``,
  and sets the errored bit of the next context word for a descriptor.
* The count enable drops its out-of-range term, since an out-of-range op is
  never qualified, and the report's errored bit is taken from the context read
  in M. A report is pushed only by the op that completes its message, which
  is in range, so that bit is the stored one.

The patch adds one flop. The last point keeps the change away from the
received counter and the report FIFO, which synthesis had merged with other
logic.

ECO
~~~

The ECO works on the routed, filled and signed-off base bank and changes
its metal and vias alone. The new logic is wired from the bank's spare cells
(section Spare cells), the new register is a spare flop, and no cell of the
base layout is added, moved, removed or resized. The ECO finds every object
by its RTL register name and changes only the next-state logic of the
registers whose function changes.

========================================= ==========================================================
Register                                  New next state, from the old one
========================================= ==========================================================
``u_lane0`` to ``u_lane3.m_write``        old and (post or in range)
``u_ctx.m_qualified``                     old and in range
``u_ctx.m_out_of_range`` (a spare flop)   open and not in range, where open is the old next state
                                          of ``m_qualified``
``u_ctx.m_write``, ``w_write``,           unchanged
``w2_write``
``u_ctx.w_context[46]``                   old or (descriptor in M and out of range)
``u_ctx.m_context[46]``                   old or (M forwarding and descriptor in M and out of range)
ACK FIFO, window, 256 registers           unchanged logic, with the stale register's output
                                          replaced by stale or out of range
ACK FIFO, out-of-range flag, 4 registers  the ECN bit's FIFO function on the new register: the
                                          entries take the flag, the output register the flag on
                                          a direct push and the ring's head otherwise
========================================= ==========================================================

Each new gate takes the free spare of its kind nearest to the mean of the
centres of its nets. Its don't-touch mark is cleared, its inputs leave the
group's tie-low net for their new nets, and its output gets a new net.
A register's value is read where its buffer tree ends, so that a new load
does not slow the register's own paths. When all gates are wired, the
spares are settled: a gate moves to a free spare of its kind, or trades
places with a used one, where that shortens the sum of distances from the
spare to its nets' centres. Base gates that the change no longer needs are
not removed. The two gates and three ties that held the ACK FIFO's
out-of-range flag at zero get their inputs on the tie-low net of the
nearest spare group and their outputs left open, and so become spares
themselves. An input on a net whose wires reach above the ECO's routing
layers stays on its net, because cutting its branch would leave a via pad
on M4 below the minimum area, under a V4 cut that the held masks keep.
Four inputs of those two gates stay so.

The compare reads the PSN from the op register's outputs and the expected
count from the D pins of the context register, which take the forwarded
word. The expected bits arrive last, about 650 ps after the clock at the
slow corner when an op follows a post of its row, while the PSN is known
early. The compare {0, PSN} < expected is therefore a tree of inverting
spare gates of alternating polarity, four levels deep from an expected bit:

* bit terms: a bit is above where expected is 1 over PSN 0 (NAND2, inverted)
  and covered where expected is 1 or PSN 0 (NOR2, inverted). PSN bit 8 is
  zero, so expected bit 8 joins the term of bit 7 in an AOI21, and bit 0
  needs no covered term.
* pairs of bits: above is OAI21 and covered NOR2, both true.
* halves: above is AOI21 and covered NAND2, inverted again.
* the whole: in range is an OAI21 of the halves.

One OAI21 gives in range to the four lanes' write enables, each an OA21
(old and (in range or post)), and to the qualifier's AND2 with open. An
inverter on it gives out of range to the new register's AND2 with open.
Copies of the last gate for each pair of lanes and for the context lane,
with an OA21 of its own for out of range, had shorter wires, but they took
the spares nearest the compare from its other levels, and the ECO's worst
endpoint read 15 ps less with them.

The window's select is an AND2 on the stale register's output, between the
register and the buffers that take it to the 64 window bits, so it adds one
gate to an M-stage path that starts at two registers. The stale flag's own
FIFO logic, and the scan input of the next flop in the chain, are moved back
to the register's output. The out-of-range flag's FIFO slice is built from
spare kinds: an OR2 and two OA21 give the complement of the ring's head from
the entries and the read places, an inverter the head, and an AO22 selects
the flag on a direct push and the head otherwise. Its push select and the
complement are taken from the ECN bit's output multiplexer, whose pins are
told apart by their nets, since the repairs swap like pins. The errored bit
takes two AO21 and the M forwarding term a NOR2 and an AND2.

The new register ``u_ctx.m_out_of_range`` is one of the four spare flops
behind the context lane's M gate, the clock gate of ``m_qualified``, which
is opened by every op in R, the same enable as the new register's in the
patched RTL. It sits on a leaf of that gate and in a scan chain, so only its
D pin changes, and the tree and the chains keep their sinks and links. A
used spare keeps its instance name, since a renamed cell counts as removed
and added. The ECO stage therefore writes a map from each used spare flop to
its RTL register, ``build/eco/rsp_bank/spare_map.txt``, one line each::

    spare_ff04 u_ctx.m_out_of_range$_DFF_P_

``make eco-changes`` reads it to name the cones of the changed registers,
``make eco-equiv`` gives each used spare flop its register's name in the
checker's copy of the netlist, and the reference of sign-off's equivalence
check (``build/eco/rsp_bank/synth_spares.v``) is the patched netlist with
each such register named as its spare flop and that flop's free copy left
out.

The stage fails if a cell would be added, moved, removed or resized, and if
less than half of any spare kind of the bank stays free after the change,
so that a second late change stays possible. The table gives the count of
the release 1.4 run, the same as bank-eco-15 and bank-eco-16 (the run
record Second revision of the bank: the ECO). Tie
cells are not counted as a kind, since they are shared by their group.

===================== ====== ==== ====
Kind                  Spares Used Free
===================== ====== ==== ====
NAND2x1               36     8    28
NOR2x1                36     11   25
INVx2                 36     5    31
AOI21x1               18     3    15
OAI21x1               18     5    13
OA21x2                18     6    12
AND2x2                18     4    14
AO21x1                18     2    16
OR2x2                 18     1    17
AO22x1                18     1    17
BUFx2, XOR2x1         18     0    18
SDFHx1 (spare flops)  8      1    7
===================== ====== ==== ====

The spare gates are of the low threshold, but they cannot be resized, and
their wires are longer than those of a placed gate. The base therefore
builds the cones that the change extends in the low threshold as well. The
setting ``low_threshold_cones`` of the bank names the four lanes'
``m_write``, ``m_qualified`` and the nine expected-count bits of
``m_context``, and detailed placement swaps every gate of their next-state
cones to the low-threshold cell of the same footprint and marks it
don't-touch, so that the repairs behind the tree keep it. In the base of
run bank-eco-15, 371 of the 428 cone cells were swapped (the others were of
the low threshold already), which adds 0.36 uW of leakage at the typical
corner (``make eco-base-leakage``, the kit's Liberty, mean over input
states). The ECO stage judges its setup with the flow's timer on the
extracted wires of the ECO (``eco.endpoints.txt``, every register whose D
pin changed). With the changed nets routed alone on M2 to M4 (section
Routing of the change) and the spares with crowded pins passed over, the
worst ECO endpoint reads +9.3 ps at the slow corner, on lane 3's write
enable through the base's qualifier (bank-eco-16 and the release 1.4
run). With the incremental route up to M6 it read +22.7 ps, and +7.2 ps
for the same change on the base without the cones (bank-eco-13 and
bank-eco-14). Sign-off reads the ECO's endpoints more kindly than the
flow's timer: its worst setup path of the second revision runs from
``ack_ready`` to ``u_ack_fifo.out_data[123]``, the out-of-range flag's
FIFO output register that the ECO rebuilt, at +20.2 ps in the release run
(bank-eco-signoff-10), against +22.7 ps on a base path of the base bank.

The patched RTL is synthesized as the reference for the register names and
for sign-off's netlist comparison, and the ECO's netlist is also proved
equal to the patched RTL itself (``make eco-equiv``).

The second revision has its own sign-off configuration with the same limits.
Its frozen table holds ports, pins, pin order, outline, clock tree,
placement and the base layers (the same cells in the same places, fill
included) against the base bank, with no exception, and its goal is at most
200 cells added or moved. Its testbench runs add ``+eco`` to every run and
chain ``out_of_range`` behind ``registers``, and the throughput and latency
runs are measured on both revisions. The top's second revision is the base
top's database with the second revision's bank views and GDS.

Routing of the change
~~~~~~~~~~~~~~~~~~~~~

The second revision is a metal-only change, so its routing may change only
the nets whose connections the ECO changes, and every other net must keep
its wires exactly. The router alone cannot do that: asked to route a few
nets in the routed database, it also moves their neighbours and the clock
trunks, and neither a fixed wire type nor ``dont_touch`` stops it. The
stage therefore holds the other nets outside the router's reach:

1. The edit session changes the connections, takes the changed nets' wires
   off, and writes the patched DEF with the list of changed and removed
   nets (``eco_patched.def``, ``eco_nets.txt``).
2. ``scripts/eco_hold_nets.py`` writes every other net as a special net,
   whose special wires are its base shapes: each segment with its real
   width and end extensions, each via and each patch. A router session
   reads that DEF with the LEFs (``flow/stages/eco_route.tcl``), keeps the
   special nets as they are, and routes the changed nets alone, global
   route first, on M2 to M4.
3. ``scripts/eco_splice.py`` puts the new wires into the patched DEF as
   ``final.def``, and the router's checker reads it over the whole die. The
   final database, netlist and parasitics are read from that DEF.
4. ``scripts/eco_wiring.py`` compares ``final.def`` with the base DEF. Every
   net that the ECO did not change, the supply grid and the pins must be
   the base's byte for byte. It also lists the masks that changed. The
   second revision's frozen check holds every layer above M4.

A changed net whose base wires stay on M4 and below is routed again whole,
since that changes no mask that the change does not need anyway. A changed
net whose base wires reach M5 or M6 (a buffered net that gains a load, for
example) keeps them. The branch to each pin that it lost comes off, back to
the first wire that serves another pin or reaches above M4. The router then
joins each pin that the net gained to a tap on the kept wire. It also joins
any upper piece that reached the net's other pins only through a lost
pin's cell, from a tap of its own. In the router session the rest of such
a net is held under a second name, so the router's own report counts the
new branch against the net's own wires. The check over the spliced DEF,
where they are one net again, is the one that counts.

The masks that change are M1 to M4 with V1 to V3. M1 and V1 change wherever
a pin gains or loses a via, since the via's M1 pad is drawn on the pin, and
M2 to M4 carry the new wires. M4 is the lowest top layer that routes clean.
With M2 and M3 alone, nine violations were left over the die after two
passes, and no held net beside them could be released under the rule
below.

A spare gate can sit under base wires that leave its pins too little room.
The edit stage therefore passes over every spare gate whose pins the base
wires crowd (``scripts/spare_access.py``, on the base bank's routed DEF).
A pin is reached from M2, so it needs a track over it on which no other
net's M2 comes within 45 nm, leaving the spare groups' tie nets out, which
the change routes again. A spare is crowded where a pin has no such track,
or where two of its pins are left with one and the same track, since two
branches on one track can't keep the M2 end-of-line rule. Three of the
bank's 270 spare gates are crowded. Before this rule, the ECO used one of
them, ``spare_g04_ao22_1``, whose B1 and B2 pins share one free track
under five held M2 wires, and the routing could close only by releasing
three held nets beside it (bank-eco-15). With the rule the changed nets
route clean in the first pass (bank-eco-16). The flow's worst ECO endpoint
then reads +9.3 ps at the slow corner, on the same write enable, and
sign-off's worst setup path of the second revision is the out-of-range
flag's output register from ``ack_ready``, at +20.3 ps, whose AO22 now sits
one group further away. The stage can still release
the held nets beside a violation that a pass leaves, only nets on M4 and
below that carry no clock, and the wiring check lists them. The bank's
limit is 0 releases, so a release fails the stage, and every net that the
change does not touch keeps its base wires. The held clock nets are
special nets in the router session, so their non-default spacing is
unknown there, and a new wire can come nearer a clock net than that rule
asks while it keeps the LEF's spacing, which sign-off judges.

RTL freeze
----------

The base revision's RTL is frozen at commit 5afefff ("Top assertions also
wait for the unit's reset input"). From there on, an RTL change needs a
reason from a report, a review or a failing test, and the coverage check runs
in CI at every level. At the freeze the testbench reached 743 of 743 lines and
324 of 324 branches of the top's RTL in a trial sign-off run, the partitions'
whole sign-off runs passed their coverage and mutant checks, and CI's mutant
checks passed at every level.

After the freeze the RTL changed twice. The first change was for the
failing run ``fabric_reset_pulse`` (DR-14). The fabric half of the register
handshake now loads the request's address and write flag when the request
starts, from registers that the address phase loads, so that a transfer seen
during a fabric reset cannot change a request that the core may still take.
It adds eleven flops to the top's fabric domain and leaves the partitions as
they were.

The second change was for the crossings check of the top (DR-15 and the
top's crossings record). The raw ``core_rst_n`` set the fabric half's
core-down flag itself, and the flag feeds its own clear as well as
``u_down_sync``, so the check could not take the path as a synchronizer and
the top's sign-off listed it under scheme ``other``, as not verified. The
raw reset now goes to a reset synchronizer on ``fab_clk``
(``u_regs.u_fabric.u_down_rst_sync``, the project's ``rsp_reset_sync``),
whose output sets the flag, so the raw reset reaches reset synchronizers
alone and the top's sign-off lists it under scheme ``reset``. The change adds
two flops and one AO22 kit cell to the top's fabric domain, none of them on
a chain, and leaves the partitions as they were. A core reset is seen two
``fab_clk`` edges longer after a long reset. The runs ``core_reset_traffic``
and ``core_reset_pulse`` were added for it, and the top's coverage stayed at
every line and branch (747 and 326).

The third change is release 1.1's clock gating (DR-30 and section Clock
gating), for power. The enabled registers of every level lose their hold
terms and are clocked through gates, the SRAM clock pins get gates of their
own, and the completion port passes only the record's 60 field bits. Each
level's coverage stayed at every line and branch (the top's 730 and 295
after the change) and the mutant bars are met, with the survivors listed in
``tb/pending``. Release 1.0.1 is rebuilt from commit 676f182.

The fourth change is release 1.5's, for two failing testbench cases, and
touches only the top's own logic (``u_ingress``, the ACK merge, the
completion port, the top and the core reset synchronizer). A post in the
same cycle as its slot's first descriptor cost the receive port three
cycles (DR-41), and the core ready and valid outputs fell on an untimed path
at a core reset and, with ``scan_mode`` high, opened again while their units
were still in reset (DR-42). The runs ``one_message`` (extended) and
``core_reset_ports`` fail on the RTL before the change and pass after it.
Release 1.4 is rebuilt from commit 4578cb6.

The fifth change is release 1.6's, for a failing testbench case, and
touches only the core half of the register block: a core reset that held
the synchronized reset low for a single edge left events in the counters
(DR-43). The counters now keep their clear while a register of the core
reset is low as well, which adds one flop to the top's core domain. The
run ``core_reset_ports`` (extended) fails on the RTL before the change and
passes after it. Release 1.5 is rebuilt from commit da536b9.
