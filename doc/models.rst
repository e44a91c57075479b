Scallop-RSP protocol and pipeline models
========================================

Two small Murphi models check the responder before the bank RTL is final. The
message model follows whole messages from the host's post to the delivered
completion, with every packet able to arrive late, early, twice or out of
order, and treats each bank op as one atomic step. The pipeline model looks
inside one tracker bank cycle by cycle, with its SRAMs, forwarding registers,
row-valid register and output FIFO accounting, and compares every ACK and
report with a reference that carries out the same ops one at a time. Both are
checked with rumur, which turns a model into a C verifier that visits every
reachable state.

The models live in ``model/``, and ``make -C model`` builds and runs them.
The machine needs the Debian package rumur and a C compiler. Each verifier is
compiled with ``-O2 -mcx16``, runs with at most four threads and is stopped
after 300 s, and a stopped run fails. Logs and verifiers are placed in
``build/model/``.

Message model
-------------

The model has one host, a sender and its network, the top's ingress, one bank
per slot, the report merge, the completion sequencer and the completion
output. The host posts a message with a new generation (the old one plus one),
an expected count and a completion tag. The sender then puts packets of that
message on the wire, as many copies as it likes, and may also start a message
before the host has posted it. The ingress takes packets off the wire in any
order and queues them for the bank, behind any post it has already accepted.
The bank answers each op against its context word and pushes a completion
report when the last packet arrives. The merge clears the open bit and writes
the record into the ring by CSN, the sequencer releases records in CSN order,
and the host takes each completion and frees its slot. The ring credit
reaches the ingress one step after the completion is taken, so a host that
posts again at once can find the ring full.

.. list-table:: Message model rules
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - What it does
   * - post accepted
     - A free host slot posts with the next generation and any count and tag.
       It waits while no ring credit is left or the bank queue is full.
   * - post rejected, slot open
     - The host posts again to a slot whose message has not been reported.
       The ingress must drop it.
   * - post rejected, bad count
     - A post with count 0 or above the maximum, to any slot. The ingress must
       drop it, and it takes no CSN.
   * - send packet, send early packet
     - A packet of the posted message, or of the message the host will post
       next, goes on the wire.
   * - descriptor to bank
     - Any packet on the wire enters its bank's op queue.
   * - bank takes op
     - A post writes a fresh context word. A descriptor is stale, a duplicate
       or new, and the one that completes the message pushes its report.
   * - report to sequencer
     - The merge clears the open bit and writes the ring entry of the CSN.
   * - release, completion to host, credit to ingress
     - The oldest CSN is released, delivered and its credit returned.

.. list-table:: Message model size
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - slots, each in its own bank
     - 2
     - 256 in 4 banks
   * - generation
     - modulo 2
     - 16 bits
   * - packets per message
     - 1 or 2
     - 1 to 256
   * - ring (CSNs)
     - 2
     - 1,024
   * - packets on the wire
     - 2
     - any
   * - bank op queue
     - 1
     - 8
   * - bank report FIFO
     - 1
     - 4
   * - completion tags
     - 2
     - 65,536

Every packet carries a ghost age: early (sent before its post), live, or late
(left over from a message whose slot has been posted again). The age is fixed
when the ingress takes the packet off the wire. A generation of two values
would alias at once, so the host does not post a generation while a late
packet of that generation is still on the wire. This stands for the 16-bit
generation, which a packet would have to outlive by 65,535 reuses. The host
also picks a count that covers any early packet already sent, because in the
base revision a PSN at or beyond the count would count toward completion.

The model checks:

* Ownership. Each slot holds exactly one message from acceptance to delivery
  while the host waits for it, and none otherwise. The open bit is set from
  acceptance until the report passes the merge. A post that reaches a bank
  slot that is open is an error.
* Data. A live packet is never ACKed stale, and an early or late one is never
  taken for the posted message. A completion holds exactly the bits 0 to
  count minus 1. The delivered completion carries the posted generation,
  count and tag.
* Order. The delivered completion belongs to the oldest post still waiting.
  A report for a CSN that is not outstanding, or whose ring entry is full, is
  an error, as is a completion that no post waits for.
* Ring credit. Credits held and in flight plus outstanding posts always make
  the ring size.
* Deadlock. From every state a state with no outstanding post can be reached
  (a rumur liveness property), and every state has a move to another state.

Cover statements make sure that a post is blocked by a full ring, that a
report waits in the ring for an older CSN, that a late packet sits behind the
post that reused its slot, and that an early packet is ACKed before its post.
A cover that is never reached fails the run.

The model leaves out the bank pipeline (the pipeline model covers it), the
ACK path, which is checked where the ACK is made, the ingress skid buffers,
the post register with its 16-cycle rule, and the credit that a rejected post
holds for a few cycles. The merge may take reports in any order and the ring
write is one step. Reset, registers, counters, the errored bit and the
out-of-range rule of the second revision are not modelled, and neither is
packet loss, since the sender can always send a packet again. Three-packet
messages did not finish within 15 minutes, and an op queue of two entries gave
8.8 million states in 14 minutes, both on two threads, so the model keeps one
entry and two packets. With one queue entry a post is accepted only when the
bank queue is empty. Any order of ops into the bank can still be reached,
because the wire reorders packets.

Pipeline model
--------------

Each rule firing is one clock cycle of one bank. The rule chooses whether an
op arrives at I, what op the queue head issues and whether the ACK and report
outputs are ready, and then every stage moves at once. An op issued at edge e
has its SRAM reads sampled at e, is in R during the next cycle, and in M
during the one after. Its bitmap word is written and its ACK and report
entries are pushed at e+2, when it moves into W. Its context word is written
at e+3 and stays in the hold register until e+4.

.. list-table:: Pipeline stages in the model
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Contents and work
   * - I, Q
     - Occupancy only. The top sends an op only with a credit, and the credit
       comes back when the op issues. The queue is bypassed when empty.
   * - S
     - The queue head issues. A descriptor needs a free ACK entry and a free
       report entry, counted from registers, and reserves both. A post needs
       neither.
   * - R
     - The SRAM data, unknown if the row (and lane) was written at the same
       edge. The bitmap lane takes the newest matching write from M or W,
       the context from M, W or the hold register. The write qualifier (row
       valid, slot open, generation matching) is formed here and registered
       into M, and the bit is set.
   * - M
     - Duplicate and stale flags, count, completion test, ACK. The bitmap
       word is written and the ACK entry pushed at the end of M. A completing
       descriptor pushes its report. Any other descriptor gives its report
       entry back.
   * - W
     - The context word is written at the end of W.
   * - hold
     - The context word written at the last edge, for the op that read that
       row at the same edge.

Forwarding follows from the write edges. An op issued k cycles ahead of op X
writes its bitmap word at the edge X reads (k = 2) or after it (k = 1), and
its context word at that edge (k = 3) or after it (k = 1, 2). Only an op whose
qualifier is set, or a post, is a forwarding source, and a post matches every
lane of its row. A post sets its row valid as it leaves R.

Ops in I and Q carry no content. The op is chosen when it issues, because
nothing before S looks at it apart from the issue test, and the rule that
issues a post may fire while a descriptor would have to wait. This covers
every program order and every issue timing, and removes the largest factor
from the state space.

The reference keeps one abstract slot per row (state, generation, expected
and received counts, and the bits) and carries out each op as it reaches M.
The model checks:

* Every ACK's window, duplicate, stale and completes flags, and every report's
  count and generation, equal the reference's.
* A read of a row written at the same edge, or of a row never written, is
  never used.
* The queue never overflows, the top never sends without a credit, and the
  credits match the ops held. The ACK and report FIFOs never overflow, and
  entries held plus reserved never exceed their depth.
* Deadlock. The issue test is the only stall, so we check that a descriptor
  held at the queue head gets its entries after one cycle with both readies
  high and no new issue. A waiting op then issues, and its own state is
  checked in turn. Rumur also checks that every state has a move to another
  state.

Cover statements make sure that a stale descriptor reaches M one cycle ahead
of a live one of its row and lane (the DR-1 case), that reads of a row
written at the same edge occur for both SRAMs, that the hold register
forwards, that a descriptor forwards from the post ahead of it, that messages
complete, that done slots see duplicates, and that a descriptor waits for its
output entries.

.. list-table:: Pipeline model configurations
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``pipeline``
     - ``pipeline-backpressure``
     - Design
   * - rows
     - 2
     - 1
     - 64
   * - lanes, bits per lane
     - 2, 2
     - 2, 2
     - 4, 64
   * - PSNs
     - 0 to 2
     - 0 to 2
     - 0 to 255
   * - packets per message
     - 1 or 2
     - 1 to 3
     - 1 to 256
   * - generation
     - modulo 2
     - modulo 2
     - 16 bits
   * - op queue
     - 2
     - 2
     - 8
   * - ACK and report FIFOs
     - 3 each
     - 3 each
     - 4 each
   * - output readies
     - always high
     - free
     - free

Lane 1 holds only PSN 2. In the ``pipeline`` run every message has at most
two packets, so PSN 2 is at or beyond the expected count, and in the base
revision it sets its bit and counts like any other. Three entries per FIFO
are the fewest with which two descriptors can be in flight ahead of an
issuing one. With registered counts an entry is held from the issue edge
until one cycle after the edge that pops it, so one descriptor per cycle
needs four entries, as the bank has.

The pipeline model leaves out the field widths, the CSN, tag and errored bit
(they travel in the context word like the generation), ECN and path tag, and
the second revision's out-of-range rule. FIFO contents are counts only. The
credit comes back to the top at issue, which is sooner than the real loop,
and the top's open bit is cleared when the completing descriptor is in M,
before its report has left. Both let more ops through than the design does.
On two threads, two rows with two lanes and free readies passed 2.4 million
states without finishing in 10 minutes, and three-packet messages on two rows
took 2.6 million states and 336 s with the readies high. Backpressure is
therefore checked on one row. One bank is modelled, without reset or scan.

Decisions
---------

Writing the models needed these choices. They belong in the specification,
and the RTL must keep them.

#. A post sets its row valid no later than the end of its R cycle, and every
   op reads row valid in its own R cycle. Set with the post's context write,
   a descriptor right behind the post finds the row idle (counterexample 4).
#. A post is a forwarding source for every lane of its row. The op word
   places the post's count in the bits a descriptor uses for its PSN, so the
   lane compare must be masked for a post (counterexample 5).
#. The context forwarding from the op in M takes the word that op is building
   in the same cycle. Taking it from W one cycle later gives the same value.
   The hold register is needed for the op three cycles behind
   (counterexample 3).
#. A duplicate on an open slot is qualified. It rewrites its unchanged word
   and may be forwarded from. Only stale descriptors and duplicates on a done
   slot write nothing.
#. A duplicate on a done slot returns the stored word, without setting its own
   bit. A stale descriptor returns a zero window.
#. Every descriptor reserves a report entry at issue, stale ones too, since
   staleness is known only in R, and gives it back at M unless it completes.
#. The issue test counts entries from registers, so entries given back or
   popped in a cycle are free from the next cycle. The ACK and report entries
   are pushed at the end of M.
#. For the post check a slot is open from the post's acceptance until its
   report passes the merge. A post after that, before the completion is
   delivered, is accepted, so the rule that hosts re-post only after delivery
   must be stated for the host (Scallop-RSP interface, section Message posts).
#. A post waits while ``post_ready`` is low even if it would be rejected.
#. A descriptor that reaches its bank before its post is ACKed stale and
   changes nothing. The rule that a descriptor of a waiting post's slot goes
   after the post therefore serves throughput only. Correctness does not rest
   on it.

Results
-------

Both models pass at the sizes above. They found no fault in the specification
as amended after the design review (DR-1 and DR-5). The broken variants below
each give the expected counterexample, which shows that the checks can fail.
All runs were made on a shared 15-core machine with a load average of 12 to
18, with four threads for the passing models and one thread for the variants,
which gives the shortest counterexample. A full ``make -C model`` took 4.5 to
5 minutes, most of it in compiling the nine verifiers.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 34 13 15 6 6

   * - Target
     - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``message``
     - message model
     - 637,326
     - 2,550,923
     - 21
     - pass
   * - ``pipeline``
     - pipeline, two rows
     - 821,391
     - 11,573,794
     - 43
     - pass
   * - ``pipeline-backpressure``
     - pipeline, one row, free readies
     - 66,729
     - 1,560,432
     - 5
     - pass
   * - ``dr1-check``
     - forwarding ignores the qualifier
     - 9,341
     - 21,360
     - 0
     - fails as expected
   * - ``dr5-check``
     - report entry given back only by a report
     - 151
     - 701
     - 0
     - fails as expected
   * - ``hold-check``
     - no hold register
     - 2,105
     - 7,368
     - 1
     - fails as expected
   * - ``row-valid-check``
     - row valid set with the context write
     - 2,297
     - 7,560
     - 0
     - fails as expected
   * - ``post-lane-check``
     - a post forwards to lane 0 only
     - 718
     - 2,996
     - 0
     - fails as expected
   * - ``alias-check``
     - no lateness bound on generations
     - 52,957
     - 185,913
     - 1
     - fails as expected

A check target passes only when its verifier stops with the named violation.
A crash, a time-out or any other error fails it.

Counterexamples
---------------

Cycles are counted from the post's issue. Slot s is the row of the ops, and g
its current generation.

1. Forwarding without the qualifier (``dr1-check``). This is DR-1 at its
   smallest.

   #. Cycle 1: a post opens s at generation g with count 1.
   #. Cycle 2: a descriptor of generation g+1, PSN 0, issues. It is stale,
      but sets bit 0 in the word it carries.
   #. Cycle 3: a descriptor of generation g, PSN 0, issues and forwards the
      stale op's word from M.
   #. Cycle 5: the live descriptor is flagged as a duplicate and does not
      count, so the message never completes.

   Testbench case: post a one-packet message, then a stale descriptor and the
   live descriptor with the same PSN back to back. The live ACK must carry
   completes without duplicate, and the completion must be delivered
   (addition to ``stale_mix``).

2. Report entry given back only by a report (``dr5-check``).

   #. Both readies are low. Three descriptors of an idle slot issue back to
      back, each reserving an ACK and a report entry.
   #. Each is stale, so none completes, and none gives its report entry back.
   #. The fourth descriptor waits for a report entry, and one cycle of ready
      frees none. It waits for ever.

   Testbench case: with ACK and completion ready held low for a while, send
   more stale or non-completing descriptors to one bank than its report FIFO
   has entries, then raise ready. Every descriptor must be ACKed (addition to
   ``long_message``, which already runs under both backpressures).

3. No hold register (``hold-check``).

   #. Cycle 1: a post opens slot s.
   #. Cycles 2 and 3: descriptors of another slot of the bank issue.
   #. Cycle 4: a descriptor of s issues. Its context read is sampled at the
      edge where the post's context word is written, so it is unknown, and
      nothing forwards it.

   Testbench case: post to a slot and send its first descriptor one, two and
   three cycles later, with descriptors of other slots of the bank in
   between. Each must be ACKed as a new packet (addition to
   ``post_collide``).

4. Row valid set with the context write (``row-valid-check``).

   #. After reset, cycle 1: a post opens slot s, never used before.
   #. Cycle 2: a descriptor of another slot issues.
   #. Cycle 3: a descriptor of s issues. Row valid is still clear in its R
      cycle, so it is ACKed stale with a zero window.

   Testbench case: after reset, post to a slot never used and send a
   descriptor of it one, two and three cycles later, with a descriptor of
   another slot of the bank in between. Each must be ACKed as a new packet
   (addition to ``post_collide``, run right after reset).

5. A post forwards to one lane only (``post-lane-check``).

   #. Cycle 1: a post opens slot s.
   #. Cycle 2: a descriptor of s in lane 1 issues. In its R cycle the post is
      in M, with its zero word still to be written, and is not matched on
      lane 1. The descriptor uses the word it read, which here was never
      written and on a reused slot holds the old message's bits.

   Testbench case: reuse a slot whose old message had bits in lanes 1 to 3,
   and send a descriptor with PSN 64 or more in the cycle right after the
   post. Its window must hold its own bit only (addition to
   ``generation_reuse``).

6. Generation aliasing (``alias-check``). This is the reason for DR-9's
   16-bit generation.

   #. The host posts slot s at generation 0 with count 1, and the sender puts
      PSN 0 on the wire twice.
   #. One copy completes the message, which is delivered. The other copy
      stays on the wire.
   #. The host reuses s at generation 1, which completes and is delivered.
   #. The host reuses s at generation 0 again.
   #. The left-over copy reaches the bank and completes the new message
      without its own packet.

   Testbench case: reuse a slot and send late packets of the last two
   generations after the post. They must be ACKed stale with a zero window
   and must not complete the new message (addition to ``generation_reuse``).
   A wrap of the 16-bit generation is not reached in simulation.
