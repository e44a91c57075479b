Scallop-RSP interface
=====================

The responder takes packet descriptors from the receive parser and message
posts from the host queue engine on its west edge. It returns one selective
ACK per descriptor to the transmit scheduler and one completion per message to
the host on its east edge. Registers are read over AHB-Lite on the south edge.
Everything except the register port runs on ``core_clk``. The specification
explains how the block is built. This document gives what is seen at the ports
and registers, and it is the reference for verification.

Ports
-----

Budgets are input and output delays in the ``func`` mode, counted from the mean
clock arrival at the port registers. Every input is captured in a register
next to its pin, except that ``ack_ready`` and ``cpl_tready`` reach the load
enable of their output register through one gate, and the AHB-Lite
address-phase inputs are loaded under the transfer decode. Every output comes
from a register, apart from the constant bits, and the four core valid and
ready outputs are each the AND of their register with the core reset
register of the unit behind them (see Resets). ``cpl_tlast`` is tied high, and
``ack_data[127:126]`` and ``cpl_tdata[63:60]`` are tied low. Drivers are
``BUFx2_ASAP7_75t_R`` and loads 5 fF.

================== ====== ===== ========== ===== ==========
Port               Dir    Width Clock      Edge  Budget
================== ====== ===== ========== ===== ==========
``rxd_valid``      in     1     core_clk   west  540 ps
``rxd_ready``      out    1     core_clk   west  540 ps
``rxd_data``       in     96    core_clk   west  540 ps
``post_valid``     in     1     core_clk   west  335 ps
``post_ready``     out    1     core_clk   west  335 ps
``post_data``      in     64    core_clk   west  335 ps
``ack_valid``      out    1     core_clk   east  375 ps
``ack_ready``      in     1     core_clk   east  375 ps
``ack_data``       out    128   core_clk   east  375 ps
``cpl_tvalid``     out    1     core_clk   east  415 ps
``cpl_tready``     in     1     core_clk   east  415 ps
``cpl_tdata``      out    64    core_clk   east  415 ps
``cpl_tlast``      out    1     core_clk   east  415 ps
``ahb_hsel``       in     1     fab_clk    south 750 ps
``ahb_haddr``      in     12    fab_clk    south 750 ps
``ahb_htrans``     in     2     fab_clk    south 750 ps
``ahb_hwrite``     in     1     fab_clk    south 750 ps
``ahb_hsize``      in     3     fab_clk    south 750 ps
``ahb_hwdata``     in     32    fab_clk    south 750 ps
``ahb_hready``     in     1     fab_clk    south 750 ps
``ahb_hrdata``     out    32    fab_clk    south 750 ps
``ahb_hreadyout``  out    1     fab_clk    south 750 ps
``ahb_hresp``      out    1     fab_clk    south 750 ps
``core_clk``       in     1                south 833.3 ps period
``fab_clk``        in     1                south 1666.6 ps period
``core_rst_n``     in     1     none       south asynchronous
``fab_rst_n``      in     1     fab_clk    south 750 ps
``scan_en``        in     1     none       south static
``scan_mode``      in     1     none       south static
``scan_in``        in     24    see below  south 2,000 ps in shift
``scan_out``       out    24    see below  south 2,000 ps in shift
================== ====== ===== ========== ===== ==========

``core_clk`` runs at 1.2 GHz and ``fab_clk`` at 600 MHz, and the two are
asynchronous. Either clock may stop only while its own domain's reset is
low, and must run when that reset rises; ``core_clk`` must also rise twice
after ``core_rst_n`` falls before it stops, so that the core reset takes
effect (see Resets). The core domain works without ``fab_clk``, and with
``core_clk`` stopped in a core reset every register access ends with ERROR
and none hangs. In the ``shift`` mode the tester drives both clocks at
200 MHz with ``scan_en`` and ``scan_mode`` high, and in ``func`` both are
low. With ``scan_mode`` high and ``scan_en`` low the ports work as in
``func``, except for what Resets says of ``scan_mode``. Scan chains
0 to 15 belong to the banks (bank b owns chains 4b to 4b+3), 16 to 19 to the
sequencer, 20 to 22 to the top's ``core_clk`` flops and 23 to its ``fab_clk``
flops.

Handshakes
----------

On the valid and ready ports a beat transfers at a rising edge of
``core_clk`` at which both are high. The responder's valid outputs do not wait
for ready, and once raised they stay high with their data unchanged until the
beat transfers or a core reset takes effect. Its ready outputs come from registers
and do not depend on valid. The responder takes whatever the inputs hold at a
transfer edge, so it does not rely on the sender holding valid, but senders
are expected to keep the same rule. While a valid output is low its data
outputs carry no meaning: they hold the last beat's data, or an unknown value
from power-up until the first beat, and no check may rely on either.

The completion port is AXI4-Stream. Every beat is one completion record with
``cpl_tlast`` high, and all eight bytes are valid.

The register port is an AHB-Lite slave. A transfer starts in the address phase
at a ``fab_clk`` edge where ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY.
ERROR responses take the two cycles that AHB-Lite requires.

Fields
------

Bits not listed are zero on outputs and ignored on inputs.

Descriptor (``rxd_data``):

====== ============ =============================================================
Bits   Field        Meaning
====== ============ =============================================================
7:0    slot         bank = slot[1:0], row in the bank = slot[7:2]
23:8   generation   the message's generation, from its post
31:24  PSN          packet number in the message, 0 to 255
33:32  ECN          echoed in the ACK
57:34  path tag     echoed in the ACK
95:58               ignored
====== ============ =============================================================

Message post (``post_data``):

====== ============== ===========================================================
Bits   Field          Meaning
====== ============== ===========================================================
7:0    slot           the slot the message takes
23:8   generation     the message's generation
32:24  expected count 1 to 256, any other value rejects the post
48:33  completion tag returned in the completion record
63:49                 ignored
====== ============== ===========================================================

ACK (``ack_data``):

======= =================== =======================================================
Bits    Field               Meaning
======= =================== =======================================================
63:0    SACK window         bitmap bits 64q to 64q+63 of the message, q = PSN[7:6]
71:64   slot                the descriptor's
87:72   generation          the descriptor's
95:88   PSN                 the descriptor's
119:96  path tag            the descriptor's
121:120 ECN                 the descriptor's
122     duplicate           see Descriptor outcomes
123     completes message   this descriptor completed its message
124     stale               the descriptor's message is not open
125     out of range        second revision only, zero in the base revision
127:126                     zero
======= =================== =======================================================

Window bit i stands for PSN 64q + i. For example, a descriptor with PSN 200
(q = 3) gets bits 192 to 255 of its message's bitmap, and its own bit is
window bit 8. The window is zero in a stale ACK and, in the second revision,
in an out-of-range ACK. The scheduler ignores the window of an ACK with
either flag.

Completion record (``cpl_tdata``):

====== ============== ===========================================================
Bits   Field          Meaning
====== ============== ===========================================================
15:0   completion tag from the post
23:16  slot           the message's slot
39:24  generation     the message's generation
48:40  received count packets counted, equal to the expected count
58:49  CSN            the message's completion sequence number
59     errored        an out-of-range packet arrived (second revision only)
63:60                 zero
====== ============== ===========================================================

Descriptor outcomes
-------------------

Every accepted descriptor gets exactly one ACK, unless a core reset drops it
first. In its bank a slot is idle
after reset, open from its post until its last packet arrives, and done after
that. The outcome depends on the slot as left by every earlier op of the
same bank, as if the ops were carried out one at a time in the order in which
they leave the ingress.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 16 10

   * - Outcome
     - Condition
     - Effect
     - Window
     - Flags
   * - stale
     - slot idle, or generation differs from the slot's
     - none
     - zero
     - stale
   * - duplicate, done slot
     - slot done, generation matches
     - none
     - as stored
     - duplicate
   * - duplicate, open slot
     - slot open, generation matches, bit already set (second revision: PSN below the expected count)
     - none
     - as stored
     - duplicate
   * - new packet
     - slot open, generation matches, bit not set (second revision: PSN below the expected count)
     - bit set, received count + 1
     - after setting
     - none
   * - completing packet
     - new packet that brings the received count to the expected count
     - as a new packet, slot done, completion record made
     - after setting
     - completes
   * - out of range (second revision)
     - slot open, generation matches, PSN at or beyond the expected count
     - errored bit set, no bit, no count
     - zero
     - out of range

In the base revision a PSN at or beyond the expected count is treated like any
other, so such packets set their bits and count toward completion. Note that a
descriptor that arrives before its message's post is stale, since the slot
still holds the previous generation or is idle.

Message posts
-------------

A post is checked in the order posts are accepted at the port. It is rejected
if its slot is open or its expected count is outside 1 to 256. A rejected post
is dropped, counted (counter 6), takes no CSN and changes nothing else. An
accepted post takes the next CSN (0 after reset, then 1, 2 and so on, modulo
1,024), is counted (counter 5), opens the slot with its generation and clears
the slot's bitmap, received count and errored bit. Completions are delivered
in CSN order, which is the order in which posts were accepted.

For the post check, a slot counts as open from the acceptance of its post
until the message's completion report passes the report merge, which happens
before the completion is delivered on ``cpl_*``. This is also what STATUS
counts as open slots. Hosts re-post a slot only after its
completion has been delivered. A post that comes earlier is rejected while the
slot is still open. If it comes after the report has passed the merge but
before the completion was delivered, it is accepted as a new message, and the
old completion is still delivered in its turn.

The host advances a slot's generation by one (modulo 65,536) on every reuse,
and the responder does not check it. A descriptor of an earlier use then finds
a different generation and is ACKed as stale. It is misread only if it arrives
more than 65,535 reuses of its slot late, when the generation has come round
again. With one-packet messages on one slot and immediate reuse, a reuse takes
about 16 ns, so the bound is about 1 ms.

The ring holds 1,024 completions. Every post holds a ring credit from its
transfer on the post port until it is rejected or its completion transfers on
``cpl_*``, and at most 1,024 credits are held at any time. ``post_ready`` is
low whenever 1,024 are held. ``post_ready`` rises again
within four cycles after a completion transfers, provided the post input has
room. A message that never completes holds back every later completion, and
the ring then fills.

A post is checked after every post before it. A post that passes the
check is checked in the cycle in which it reaches the head of the post
input if the check stage is empty then, and otherwise in the check stage,
the stage after the head; a post that fails it is always rejected in the
check stage. A post that passes the check goes to its bank
in the same cycle if the bank has an op credit, holds no earlier post in its
post register and receives no descriptor of another slot. Otherwise it moves
into the bank's post register, and while that register still holds an
earlier post it waits in the check stage, with every later post behind it.
The post register empties when the bank has an op credit and a cycle
without a descriptor, or after 16 cycles of waiting, so two posts to a busy
bank can hold up the check of every later post for about 16 cycles, and for
as long as that bank has no op credit while its ACKs are stalled. Until its
check a post is not counted in ``COUNT_POST`` or ``COUNT_REJECT`` nor open in
STATUS, and a post that will be rejected keeps its ring credit. A rejected
post gives its credit back two cycles after its check, so ``post_ready`` can
be low for as long as such a post waits.

Where requests meet
-------------------

These rules give the outcome wherever two requests meet on one slot, bank or
resource. Where no rule is given below, the order is free.

* Descriptors of one bank are carried out in the order in which they were
  accepted at the port, and their ACKs leave in that order. ACKs of different
  banks may leave in any order.
* Two descriptors of one slot back to back, in consecutive cycles, behave as
  if the second came long after the first. For example, two descriptors with
  PSN 9 for an open slot give a new packet and then a duplicate. A descriptor
  right behind the one that completes its message finds the slot done.
* A stale descriptor, a late duplicate of a done slot, or a descriptor of an
  earlier generation changes nothing, also when it sits between live
  descriptors of the same slot in consecutive cycles. For example, with slot 4
  open at generation 5, a descriptor of generation 4 with PSN 9 followed at
  once by one of generation 5 with PSN 1 sets bit 1 only, and a later
  generation 5 descriptor with PSN 9 is a new packet.
* A post and a descriptor of another slot of the same bank in the same
  cycle: the descriptor goes first and the post waits in the bank's post
  register. The post goes in the bank's next cycle without a descriptor. A
  post that has waited 16 cycles goes in the next cycle in which the bank has
  a credit, and the bank's descriptors wait for that cycle.
* A post is carried out before every descriptor of its slot that is accepted
  at the receive port in the same cycle as the post or later, including those
  that reach the ingress while the post waits in its bank's post register. A
  post and a descriptor of one slot in the same cycle therefore give the
  descriptor the new message: the post goes to the bank first, in that cycle
  when it finds the check stage empty, and the descriptor one cycle later. A
  descriptor accepted before its post may be carried out before it, and it
  is then stale.
* A post to an open slot, or with a count outside 1 to 256, is rejected as
  above, whatever traffic surrounds it. While a post with a legal count is
  still in the post input, descriptors of its slot wait, because their
  decision does not wait for the post's open check. A re-post to an open
  slot, which hosts never send, therefore holds its slot's descriptors for
  up to two cycles until it is rejected. Descriptors of other slots are not held.
* Completions of different messages are delivered in CSN order, whichever
  bank reports first.
* An event in the same ``core_clk`` cycle as the clear of its counter is
  counted after the clear, so the counter reads 1 afterwards.

Throughput and latency
----------------------

The receive port takes one descriptor per ``core_clk`` cycle and the ACK port
delivers one ACK per cycle, 1.2 Gpps, also when every packet belongs to one
message, as long as ``ack_ready`` stays high. A post costs its bank one
cycle. It is taken from a cycle in which its bank receives no descriptor: a
descriptor of the post's own slot that comes while the post is still in the
ingress waits, and the cycle that it waits is the post's. Otherwise only a
post that has waited 16 cycles pauses the descriptors, for one cycle. So a
post costs the receive port at most one cycle whatever its lead over the
first descriptor of its message: with every packet on one message and
messages of 256 packets, the port and the ACKs run at 256/257 of 1.2 Gpps,
1,195.3 Mpps, when each post comes in the same cycle as its first
descriptor, and at 1.2 Gpps when it comes a cycle or more ahead and its bank
receives nothing else. Re-posts to open slots, which hosts never send, are
the exception given in Where requests meet.
The completion port delivers one completion per cycle when the completions
are ready in CSN order. While ``cpl_tready`` stays high, the next completion in
CSN order transfers at most 34 cycles after the later of two handshakes: the
ACK of the descriptor that completed its message, and the completion before
it. This holds under any traffic, because the banks take turns at the report
merge and the sequencer takes every report while it waits for that one.
Without contention the design takes 8.

Without contention, the ACK handshake comes at most 10 cycles after the
descriptor's handshake. The design takes exactly 8, whatever the descriptor's
outcome. Without contention means an empty bank queue, no other bank's ACK
waiting in the merge, ``ack_ready`` high and no post taking the cycle.

Resets
------

``core_rst_n`` resets the core domain, which is everything but the AHB-Lite
slave and the fabric half of the register handshake. Its fall is caught at
once, however short the pulse, and the reset takes effect in the core at the
second rising edge of ``core_clk`` after ``core_rst_n`` falls, or at the
third where the fall comes within a flop's setup and hold window of the
first. Up to and at that edge the four core handshake ports work normally
and their transfers count. Just after it ``rxd_ready``, ``post_ready``,
``ack_valid`` and ``cpl_tvalid`` fall, and they stay low while the reset
lasts, so no transfer takes place on these ports while the logic behind
them is in reset. Each of the four changes only at a rising edge of
``core_clk``, never at the fall of ``core_rst_n`` itself. ``rxd_ready`` and
``post_ready`` rise at the fourth ``core_clk`` edge that samples
``core_rst_n`` high, and a descriptor or post transferred at the next edge is
taken normally; ``ack_valid`` and ``cpl_tvalid`` rise only for a new ACK or
completion. With ``scan_mode`` high the reset synchronizers pass
``core_rst_n`` straight through, so that the tester controls the reset: the
core takes ``core_rst_n`` at its rising edges, the reset takes effect at the
first edge that samples it low, the four outputs fall just after that edge,
and the two ready outputs rise at the second edge after ``core_rst_n`` rises
instead of the fourth. With ``scan_mode`` high ``core_rst_n`` must stay low
across at least one rising edge of ``core_clk``: a shorter pulse resets
nothing in the core, while the fabric half sees it and treats it as a core
reset. ``scan_mode`` must not change while the core is out of reset.

A reset of the core domain alone drops every message, ACK and completion in
flight at the edge at which it takes effect, descriptors and posts taken up
to that edge included, makes every slot idle, empties the ring, sets the
next CSN to 0 and clears every counter. Descriptors of messages posted before it are stale
afterwards. The fabric half keeps running, and register accesses behave as
given in Registers. It learns of the core reset through a reset synchronizer
on ``fab_clk`` that ``core_rst_n`` sets at once, so it sees a reset of any
length, also a pulse shorter than a ``fab_clk`` cycle. It sees the reset end
within seven ``fab_clk`` cycles after ``core_rst_n`` rises.

With ``scan_mode`` high, that synchronizer passes ``core_rst_n`` straight
through as well, so it lets go as soon as ``core_rst_n`` rises instead of two
``fab_clk`` edges later. After a reset during which ``fab_clk`` rose three
times or more, the fabric half sees the reset end at the third rising edge of
``fab_clk`` after ``core_rst_n`` rises. The response to a register access
around the release is then fixed by the edge of its address phase:

* At one of the last five rising edges of ``fab_clk`` while ``core_rst_n``
  is low, or at any edge after it rises, the access is carried out and ends
  OKAY.
* At an earlier edge of the reset, the access ends with ERROR, because the
  fabric half has seen the reset for seven cycles by then. At the first edge
  of the reset either response is correct.

For example, if ``core_rst_n`` rises between edges 20 and 21, a read at
edge 15 ends with ERROR and reads at edges 16 to 21 return their data.
These rules hold when ``core_rst_n`` rises between two rising edges of
``fab_clk`` and away from both, as the tester drives it.

``fab_rst_n`` is the AHB-Lite bus reset, released synchronously to
``fab_clk``. It resets the slave and its half of the handshake
asynchronously. From the first instant of the reset the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, and while the reset lasts it
takes no transfer. It leaves reset on the same edge as its master, so an
access in the first cycle after ``fab_rst_n`` rises is carried out, with more
wait states than usual (see Registers). The core domain does not see a fabric
reset, so traffic goes on and the counters keep counting. An access that had
already been sent to the core half may still be carried out there, and its
response is dropped, so a CLEAR write that a fabric reset cut short may or may
not have taken effect. These rules hold for a fabric reset of any length, down
to one ``fab_clk`` cycle, and the first access after it returns its own data.

Registers
---------

The registers are 32 bits wide and sit in a 4 KB window (``ahb_haddr``), in
the core domain behind one request and acknowledge handshake between the
clock domains. Every word access goes through the handshake and is carried
out by the core half, also a read of ID and an access to an unmapped address.
Only word accesses are legal (``ahb_hsize`` = 2), address bits 1:0 are
ignored, and of the write data only bits 7:0 are used, by CLEAR.

========= ============ ====== ============ ======================================================
Address   Name         Access Reset        Contents
========= ============ ====== ============ ======================================================
0x000     ID           RO     0x52530100   block identifier
0x004     STATUS       RO     0x00000000   [8:0] open slots (0 to 256), [26:16] CSNs outstanding
                                           (0 to 1,024), other bits zero
0x008     CLEAR        WO     reads 0      bit i clears counter i, bits 31:8 ignored
0x010     COUNT_DESC   RO     0            counter 0, descriptors accepted at the receive port
0x014     COUNT_ACK    RO     0            counter 1, ACKs delivered
0x018     COUNT_DUP    RO     0            counter 2, ACKs delivered with the duplicate flag
0x01C     COUNT_STALE  RO     0            counter 3, ACKs delivered with the stale flag
0x020     COUNT_OOR    RO     0            counter 4, ACKs delivered with the out-of-range flag
0x024     COUNT_POST   RO     0            counter 5, posts accepted
0x028     COUNT_REJECT RO     0            counter 6, posts rejected
0x02C     COUNT_CPL    RO     0            counter 7, completions delivered
========= ============ ====== ============ ======================================================

Counters are 32 bits and wrap. Each counts an event once, at the
transfer on the port it names, or for posts at the check. A CSN is
outstanding from the acceptance of its post until its completion is
delivered. STATUS and the counters are sampled at the ``core_clk`` edge at
which the core half carries out the read, a few cycles after the address
phase. ``ahb_hrdata`` carries the read value in the data phase of the read,
when ``ahb_hreadyout`` is high with OKAY; at any other time it holds the
value of the last access that ended OKAY (zero after a write) and carries
no meaning.

============================================ ==========================================
Access                                       Response
============================================ ==========================================
word read of a register                      OKAY with its value, after wait states
word write to CLEAR                          OKAY, after wait states
word write to a read-only register           OKAY, ignored
word access to any other address             OKAY, reads 0, writes ignored
``ahb_hsize`` other than 2                   ERROR, nothing written
access during a core reset                   ERROR, see below
access whose handshake a core reset cut      ERROR
any transfer while ``fab_rst_n`` is low      not taken, ``ahb_hreadyout`` high, OKAY
============================================ ==========================================

At the nominal clocks a word access takes 7 ``fab_clk`` cycles: the address
phase, five wait states and the data cycle, or one cycle more where a
``fab_clk`` edge falls close to a ``core_clk`` edge. The fabric half starts a request
only after the acknowledge of the previous one has fallen, so an access that
follows the previous one within two cycles takes longer, and back-to-back
reads take 9 cycles each. An access with a wrong size gets one wait state and
the two ERROR cycles. The counts change with the ratio of the clocks, and
software must not rely on them. The handshake needs ``core_clk`` to run at
least as fast as ``fab_clk``, because the fabric half takes seven quiet cycles
of the acknowledge as proof that no acknowledge is still on its way.

Core reset. The fabric half learns of a core reset through a reset
synchronizer on ``fab_clk`` that ``core_rst_n`` sets at once and that sets
a flag, so even a pulse shorter than a ``fab_clk`` cycle is seen. Register accesses around a core reset end as
follows:

* An access whose request had been sent to the core half ends with ERROR as
  soon as the fabric half sees the reset, unless the core's acknowledge had
  reached the fabric half first, in which case it completes normally.
* An access that meets the reset before its request is sent, whether its
  address phase comes while ``core_rst_n`` is low or came before the reset
  with its request still waiting (for example right behind another access),
  ends with ERROR if the fabric half still sees the reset seven ``fab_clk``
  cycles after both its address phase and the fabric half's first sight of
  the reset, so a long core reset never hangs the bus. Otherwise it is
  carried out after the reset and ends OKAY, and a CLEAR among such accesses
  clears after the reset.
* An access whose address phase comes at the first rising edge of
  ``fab_clk`` after ``core_rst_n`` rises, or later, is carried out. It has
  more wait states than usual, because the fabric half first waits until it
  has seen the reset end and the acknowledge stay low for seven cycles.
* For an access whose address phase comes in the last seven ``fab_clk``
  cycles of a core reset, either response is correct. With ``scan_mode``
  high the rule in Resets is stricter.
* A CLEAR that ends with ERROR because of a core reset may or may not have
  taken effect. If it did, it took effect after the core left reset and
  before the next access is carried out.

These rules hold for a core reset during which ``fab_clk`` rises, as in
every reset of two ``fab_clk`` cycles or more. After a shorter pulse, which
still resets the core and is still seen by the fabric half, an access whose
address phase comes at the first rising edge of ``fab_clk`` after it may end
with ERROR, because its request can go out before the fabric half has seen
the pulse.

Handshake after a reset. After a reset of either domain, that domain's half
of the handshake waits until the other half's handshake signal is idle before
it takes part again (see the design review, DR-7). The core half waits for
the request to be low, and the fabric half for the acknowledge to stay low
for seven ``fab_clk`` cycles. A request already sent when the core reset
came is therefore never carried out after it, and after a fabric reset the
first access does not complete on an acknowledge meant for an earlier one.

Partition interfaces
--------------------

This section is for integrators. Every partition port is registered next to
its pin (a ready input through a few gates) and has 500 ps input and output
delay in ``func`` (3,000 ps in ``shift``). All ports are on the partition's
south edge and on ``core_clk``.

Tracker bank (``rsp_bank``, parameter ``DEPTH`` = 12):

============== ====== ===== ===================================================
Port           Dir    Width Meaning
============== ====== ===== ===================================================
``core_clk``   in     1
``core_rst_n`` in     1     the top's synchronized reset, registered again here
``scan_en``    in     1
``scan_mode``  in     1
``scan_in``    in     4     chains stitched in the layout
``scan_out``   out    4
``op_valid``   in     1     an op in ``op_data`` (west end of the edge)
``op_data``    in     58    see Bank op
``op_credit``  out    1     one cycle high for each op that issues
``ack_valid``  out    1     east end of the edge
``ack_ready``  in     1
``ack_data``   out    124   see Bank ACK
``cpr_valid``  out    1     east end of the edge
``cpr_ready``  in     1
``cpr_data``   out    58    see Bank report
============== ====== ===== ===================================================

Completion sequencer (``rsp_cseq``):

============== ====== ===== ===================================================
Port           Dir    Width Meaning
============== ====== ===== ===================================================
``core_clk``   in     1
``core_rst_n`` in     1     the top's synchronized reset, registered again here
``scan_en``    in     1
``scan_mode``  in     1
``scan_in``    in     4
``scan_out``   out    4
``cpr_valid``  in     1     merged completion reports
``cpr_ready``  out    1
``cpr_data``   in     60    see Merged report
``rel_valid``  out    1     released records, in CSN order
``rel_ready``  in     1
``rel_data``   out    64    a completion record, as on ``cpl_tdata``
============== ====== ===== ===================================================

The op interface has no ready. The bank captures every op in its input
register, and the top sends an op only while it holds one of the bank's
credits. The top holds ``DEPTH`` credits per bank after reset, spends one per
op and gets one back for every cycle that ``op_credit`` is high. The other
interfaces are valid and ready, with a two-entry skid buffer at the receiver.
Each partition registers the top's synchronized reset once at its input,
as the top's own units do, so the partitions and the top's units leave reset
at the same edge.

Bank op (``op_data``), a descriptor or a post, by bit range:

=================== ============= =========
Field               Descriptor op Post op
=================== ============= =========
kind (1 for a post) 0             0
row, slot[7:2]      6:1           6:1
generation          22:7          22:7
PSN                 30:23
ECN                 32:31
path tag            56:33
expected count                    31:23
completion tag                    47:32
CSN                               57:48
zero                57
=================== ============= =========

Bank ACK (``ack_data``, 124 bits) is the port ACK without the bank number:
SACK window 63:0, row 69:64, generation 85:70, PSN 93:86, path tag 117:94, ECN
119:118 and the four flags 123:120 in the order of the port ACK. The ACK merge
inserts the bank number as slot[1:0].

Bank report (``cpr_data`` of the bank, 58 bits): CSN 9:0, row 15:10,
generation 31:16, received count 40:32, errored 41, completion tag 57:42.

Merged report (``cpr_data`` of the sequencer, 60 bits): CSN 9:0, slot 17:10,
generation 33:18, received count 42:34, errored 43, completion tag 59:44. The
report merge inserts the bank number as slot[1:0].
