Release 1.5: a post that costs at most one cycle, core ports gated at their units' reset
========================================================================================

Release 1.5 changes the top's own logic for two failing testbench cases
and nothing else: a post in the same cycle as its slot's first descriptor
cost the receive port three cycles (DR-41), and the core ready and valid
outputs fell on an untimed path at a core reset and, with ``scan_mode``
high, opened again while their units were still in reset (DR-42). The
banks' and the sequencer's RTL, constraints and layouts did not change
(their sign-off figures equal release 1.4's). The interface specification
also says seven things that a reader of the ports had to guess (the
commit of the documents lists them).

``make signoff`` on a clean checkout of commit da536b9 gave SIGNOFF PASS
at every level of both revisions (bank-signoff-21, cseq-signoff-16,
top-signoff-18, bank-eco-signoff-11, top-eco-signoff-9), with the ECO
proved equal to its patched RTL, the project's own checks passing on both
(34 of 34 target rows each), the timing correlation written for every
level and the hand-off built for both revisions (top-handoff-10). On that
build ``signoff run CONFIG --release``, each with its own output folder,
gave SIGNOFF PASS at every level of both revisions (bank-release-9,
cseq-release-9, top-release-9, bank-eco-release-9, top-eco-release-9).
Every figure that includes an SRAM rests on the kit's typical-only SRAM
views and is an estimate. The verdicts, ``make signoff`` and then the
release runs:

::

    SIGNOFF PASS rsp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsp_cseq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsp_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    targets: 34 rows, 0 failed, 0 not measured          (both revisions)

    SIGNOFF PASS rsp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_cseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsp_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Earlier runs of the job
-----------------------

The first ``make signoff``, at commit c127438, was stopped during the
bank's sign-off: its bench ran the new test ``core_reset_ports`` behind
``registers``, the last run, to which the second revision's sign-off
appends ``out_of_range``, so one of the two would not have run. The lead
phases moved into ``one_message`` and ``core_reset_ports`` behind
``generation_reuse`` (commit 5af7203).

The second, at commit c5043af, failed the netlist simulations of both
partitions from random and all-ones starts (bank-signoff-20,
cseq-signoff-15; the top's, top-signoff-17, was failing the same way when
it was stopped):

::

    SIGNOFF FAIL rsp_bank (not signed off): 27 passed; failed: gatesim
    fail synth/test=workload fails from seed2, ones: %Error: rsp_bank_fifo.sv:115:
        Assertion failed in rsp_tb.dut.u_bank1.u_ack_fifo.a_fifo_overflow

The core reset used to clear the synchronizer's output at the pin's fall,
which disabled every assertion and emptied every output before the first
clock edge. It now acts at the second edge, so the first two edges after
power-up see the random start, and both the bench (``cpl_tvalid high while
CSN 0 is not complete`` at the first edge) and the design's assertions
judged it. The bench now judges nothing, and switches the design's
assertions on (``$asserton``), only once the first core reset has acted
(commit da536b9). Every run then passed from all ones and two random starts
on the RTL, and sign-off's netlist runs passed at every level.

The post
--------

Messages of 256 packets back to back on four slots in turn, one per bank,
``ack_ready`` high, a descriptor offered in every cycle. ``one_message``
runs them three ways; the figures are the testbench's, on the RTL before
the change (release 1.4's) and after it, in Mpps of descriptors (the ACKs
equal them in every case):

============================================ =============== ===============
Each post                                    Release 1.4     Release 1.5
============================================ =============== ===============
well ahead (24 messages, the stream)         1,198.3         1,200.0
one cycle ahead of its first descriptor      1,190.7         1,200.0
in the same cycle as its first descriptor    1,186.1         1,195.4
============================================ =============== ===============

On the previous RTL the run failed with ``post lead 0: one message runs at
1186.1 Mpps ... below 1,190`` and ``18 posts cost the ports 54 and 54
cycles, more than one cycle each``, and with a lead of 1 ``36 and 36
cycles``. In release 1.5 the 18 posts of the window cost 18 cycles with a
lead of 0, the descriptors' wait for each post's own op cycle, and none
with a lead of 1. A post whose check finds the check stage empty is checked
at the head of the post input, with the open-slot lookup of the pin's post
in front of its decision, and goes straight to the op register; the lookup
reaches only the post's enables, so the descriptor's decision is as long as
before. The top's worst setup path at sign-off is an ``rxd_data`` input
(+40.1 ps at SS, top-signoff-18). The clock gate rows of the next CSN, the
post registers and the op words follow the new enables, and every gate
held to its row in the probe runs.

The core reset
--------------

The core synchronizer's second flop no longer clears at once; it takes
the cleared first flop at the next edge. Each core ready and valid output
is the AND of its register with the reset register of the unit behind it
(ingress, ACK merge, completion port), and the east synchronizer is gone.
The outputs now fall just after the second ``core_clk`` edge after
``core_rst_n`` falls, or the first with ``scan_mode`` high, and up to that
edge the ports transfer normally. Sign-off's crossings check takes the pin
under scheme ``reset`` (it reaches the first flop of the core synchronizer
and both flops of the fabric half's), and the timer sees every path from
the second flop to the outputs: the ingress's reset register to
``rxd_ready`` had +108.6 ps at detailed placement.

``core_reset_ports`` on the previous RTL failed at every one of its 16
resets with ``ready or valid output changed when core_rst_n fell ... 0000,
were 1111`` and with no beat taken on any port at the two edges up to the
reset. With ``scan_mode`` high and a reset seen by one edge, the held ACK
and completion were presented again after the release (``ack_valid high
with no descriptor outstanding``, ``cpl_tvalid high while CSN 0 is not
complete``), the readies were high at the first edge after the release,
and the descriptor and post offered there were taken by units still in
reset. In release 1.5 every port takes its two beats at the edges up to
the reset in each of the 16 trials, nothing transfers at the edge after a
one-edge reset in test mode, and both held beats are dropped, on both
revisions.

Results
-------

Release 1.4 against 1.5, each from its release build (release 1.4 from
commit 4578cb6, release 1.5 from da536b9):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Release 1.4 against 1.5
     - 1.4
     - 1.5
   * - one message of 256 packets, post in the same cycle as its first descriptor: descriptors, ACKs
     - 1,186.1, 1,186.1 Mpps
     - 1,195.4, 1,195.4 Mpps
   * - the same, post one cycle ahead
     - 1,190.7 Mpps (two cycles a post)
     - 1,200.0 Mpps
   * - the same, posts well ahead
     - 1,198.3 Mpps
     - 1,200.0 Mpps
   * - core ready and valid outputs at a core reset
     - fall at the pin's fall, untimed
     - fall after the second ``core_clk`` edge, timed from a register
   * - core reset synchronizers on ``core_clk``
     - 2 (west and east), both clear at once
     - 1, its second flop takes the first at an edge
   * - setup slack: bank, sequencer, top
     - +22.7, +42.7, +33.1 ps
     - +22.7, +42.7, +40.1 ps
   * - hold slack: bank, sequencer, top
     - +6.0, +2.5, +1.6 ps
     - +6.0, +2.5, +1.3 ps
   * - second revision's bank: setup, hold
     - +20.2, +6.0 ps
     - +20.2, +6.0 ps
   * - flat timing, ``func`` mode: setup at SS, hold at FF
     - +32.8, +1.8 ps (second revision +25.3, +1.8)
     - +38.5, +1.3 ps (second revision +25.3, +1.3)
   * - flat timing, ``shift`` mode: setup at SS, hold at FF
     - +1,136.6, +1.8 ps
     - +1,643.1, +1.3 ps
   * - release top, nearest partition input and output against their hold budgets (FF)
     - bank ``cpr_ready`` 83.5 ps against 70; bank ``scan_out`` 16.1 ps against 40
     - bank 2 ``scan_in`` -0.9 ps against -15; bank 3 ``cpr_data`` required until -7.6 ps against 0
   * - flow's final report against sign-off, largest difference
     - bank 2.4, sequencer 1.1, top 6.7, second bank 10.9 ps
     - bank 2.4, sequencer 1.1, top 4.2, second bank 10.9 ps
   * - top's port registers from the mean clock arrival
     - 25.3 ps
     - 18.9 ps
   * - power at the workload: bank, sequencer, top's own cells, block
     - 12.87, 8.16, 5.90, 65.53 mW
     - 12.50, 8.16, 6.04, 64.20 mW
   * - logic at idle: bank, sequencer, top, block (SRAMs left out)
     - 0.334, 0.320, 1.547, 3.21 mW
     - 0.334, 0.320, 1.541, 3.20 mW
   * - block at idle
     - 43.5 mW
     - 43.5 mW
   * - hold buffers: bank, sequencer, top
     - 339, 229, 411 (top over the bar of 329)
     - 339, 229, 283
   * - top's hold buffers: ports, scan, other registers
     - 166, 26, 219
     - 133, 23, 127 (4 of them classed as SRAM inputs)
   * - placed cells: bank, sequencer, top, block
     - 8,770, 8,592, 15,433, 59,105
     - 8,770, 8,592, 15,766, 59,438
   * - spare cells at the top (share of placed cells)
     - 457 (3.0%)
     - 457 (2.9%)
   * - static IR drop, worse rail: bank, sequencer, top
     - 0.18%, 0.15%, 0.48%
     - 0.17%, 0.15%, 0.46%
   * - mutants caught, general draw: bank, sequencer, top
     - 29, 30, 28 of 30 (control 20 of 20 each)
     - 29, 30, 28 of 30 (control 20 of 20 each)
   * - testbench runs in sign-off
     - 12 (21 tests)
     - 12 (22 tests)

The top's hold buffers
fell from 411 to 283 (ports 133, scan 23, other registers 123, SRAM inputs 4 in the count's classes), below
release 1.1's bar of 329, with the same budget views. The nearest
partition ports against their hold budgets in the release run are bank 2's
``scan_in`` (earliest -0.9 ps against its -15 ps at FF) and bank 3's
``cpr_data`` (required until -7.6 ps, held until 0 ps at FF), both
revisions alike. Power at the workload: bank 12.50, sequencer 8.16, top's
own cells 6.04, block 64.20 mW (sign-off's power check; the bank's 3%
drop from release 1.4 comes from the workload run's traffic, whose posts
now reach the banks earlier, not from its layout, which is release 1.4's).
Logic at idle: bank 0.334, sequencer 0.320, top 1.541, block 3.20 mW,
block 43.5 mW (``make idle-power``). The flow's final timing reads the top
at most 4.2 ps harsher than sign-off (SS setup), the second revision's
bank 10.9 ps, as before (the correlation record).

Not run or open
---------------

* No resolution-time figure is computed for the two flops that a fall of
  ``core_rst_n`` passes before a core port (the kit gives no
  metastability data).
* The routed hold margin that the correlation derives is not applied (the
  specification, section Repair margins).
* The items listed open in the README, as in release 1.4 except the top's
  hold buffers, which are now within their bar.
