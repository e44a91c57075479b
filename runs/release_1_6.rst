Release 1.6: counters that a short core reset clears
=====================================================

Release 1.6 changes the core half of the register block for one failing
testbench case and nothing else: a core reset that held the synchronized
core reset low for a single edge left events in the counters (DR-43). The
banks' and the sequencer's RTL, constraints and layouts did not change
(their sign-off figures equal release 1.5's). The top was laid out again
from its RTL, for both revisions; no metal change of the top's spare
cells was made, so no ECO script of the top is kept. The top's global
placement now keeps each unit in its box through its timing-driven pass,
because the first layout of the new RTL drew a few registers across the
die and deepened the clock tree (below). The interface specification did
not change: it already said what the design must do.

``make signoff`` on a clean checkout of commit a928f79 gave SIGNOFF PASS
at every level of both revisions (bank-signoff-23, cseq-signoff-18,
top-signoff-20, bank-eco-signoff-13, top-eco-signoff-11), with the ECO
proved equal to its patched RTL, the project's own checks passing on both
(34 of 34 target rows each), the timing correlation written for every level
and the hand-off built for both revisions (top-handoff-12). On that build
``signoff run CONFIG --release``, each with its own output folder, gave
SIGNOFF PASS at every level of both revisions (bank-release-11,
cseq-release-11, top-release-11, bank-eco-release-11, top-eco-release-11).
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

Lines from the top's release run (top-release-11), a selection in the order the
command printed them:

::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        48 of 48 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 11 (all): rtl/rsp_reset_sync.sv:45: u_regs.u_fabric.u_down_rst_sync.scan_mode stuck at 0 ...
            note: survivor 14 (all): rtl/rsp_bank_queue.sv:85: u_bank2.u_queue.push stuck at 1 in 'pop && push' ...
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.03846 hold_slack_ns=0.003881 ...

The first layout of the new RTL
-------------------------------

The first ``make signoff``, on a clean checkout of commit 6e9e573 (the
RTL and testbench of this release, the flow of release 1.5), gave SIGNOFF
PASS at every level of both revisions (bank-signoff-22, cseq-signoff-17,
top-signoff-19 at +36.0 ps setup and +1.5 ps hold, bank-eco-signoff-12,
top-eco-signoff-10), with 34 of 34 target rows on both revisions and the
hand-off built (top-handoff-11). Its top was worse than release 1.5's in
ways that no target row holds: the ``core_clk`` tree's latency at the
clock stage was 258.5 to 438.1 ps (186.7 to 360.9 in release 1.5), the
mean insertion at the top's registers 386.0 ps in flat timing (318.5),
the tree had 421 buffers (343), and the top held 475 hold buffers (283;
input ports 126, scan inputs 56, other registers 293), with 248 of them
from the routed repair (128). The release runs on it were stopped after
the bank's (bank-release-10, PASS) once the cause was found.

The layout showed the cause. The top's global placement holds each unit
(the ingress in the west column, the merges and the completion port in
the east, the registers in the south strip) in a box for its first pass,
and ran its timing-driven pass without the boxes. That pass drew a few
registers across the die, away from the clock gates of their leaves: the
post registers of banks 2 and 3 (``u_ingress.g_park[2]`` and ``[3]``,
``parked_op`` bits 48 to 57) to x = 201 um among the east merges, ACK
merge output registers to x = 52 and 108 um, bit 3 of the next CSN to
x = 106 um. Each of those gates' branches then spanned the die (up to
546 um of tree wire from the root to a register, 413 in release 1.5), and
the tree builder balances every register to the longest branch. The
timing-driven pass now keeps the boxes, and a cell that joined no unit
(port and scan enable buffers among them) joins the box in which the
first pass left it; the cells in the channels stay free (commit a928f79).
Tried on the RTL of commit 6e9e573 (top-route-24): the clock stage's
latency came back to 194.7 to 361.2 ps, the routed repair needed 118 hold
buffers, and sign-off's slack check read +38.5 ps setup and +3.9 ps hold.

The counters
------------

The event pulses of the counters come from registers in the ingress, the
ACK merge and the completion port. Those units reset on their own register
of the synchronized core reset, one edge after it, so up to the edge at
which a reset takes effect they still take transfers and register their
events. The counters cleared on the synchronized reset alone. Where that
was low for a single edge, in ``func`` after a pulse of ``core_rst_n``
that no ``core_clk`` edge samples and with ``scan_mode`` high after a
reset low across one edge, the counters cleared at that edge and counted,
one edge later, the events that the units had registered there. The
counters now keep their clear while either the synchronized reset or a
new register of it is low, in step with the units. No other state of the
core domain takes the synchronized reset directly and pulses or words
from a unit that resets one edge later: the banks, the sequencer and the
top's units each reset on their own register of it, and the register
handshake, the only other user, takes its request from the fabric half.

``core_reset_ports`` now also makes seven resets with all four core
handshakes transferring at the edges up to the reset (a descriptor in
every cycle, stale ones and the single packets of one-packet messages, a
post of a one-packet message whenever the post port is free, ``ack_ready``
and ``cpl_tready`` high): four pulses that no edge samples in ``func``
and three resets low across one edge with ``scan_mode`` high. Nothing is
offered after the reset, and every register is then read. On the RTL of
release 1.5 every one of the seven trials failed, the reads of
COUNT_DESC, COUNT_ACK, COUNT_STALE, COUNT_POST and COUNT_CPL giving 1 in
place of 0 (``AHB read of 0x010 returned 0x00000001, want 0x00000000``
and likewise at 0x014, 0x01C, 0x024 and 0x02C; 31 wrong reads, four or
five in each trial). On the release 1.6 RTL every counter reads 0 in all
seven and every port took its beats at the edges up to each reset, in the
sign-off runs of every level of both revisions, where the run follows
``generation_reuse``. The other eleven sign-off runs pass on both
revisions, and in the probe runs (``make bench-probes``, the base RTL in
four states) every clock gate held to its row; the counters' rows now
name the new term.

Results
-------

Release 1.5 against 1.6, each from its release build (release 1.5 from
commit da536b9, release 1.6 from a928f79); the first layout of this
release (commit 6e9e573) is given where it differs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.5
     - 1.6, first layout
     - 1.6
   * - counters after a core reset that at most one edge sees, no transfer since
     - up to 1 (COUNT_DESC, COUNT_ACK, COUNT_STALE, COUNT_POST, COUNT_CPL)
     - 0
     - 0
   * - setup slack: bank, sequencer, top
     - +22.7, +42.7, +40.1 ps
     - top +36.0 ps
     - +22.7, +42.7, +38.5 ps
   * - hold slack: bank, sequencer, top
     - +6.0, +2.5, +1.3 ps
     - top +1.5 ps
     - +6.0, +2.5, +3.9 ps
   * - second revision's bank: setup, hold
     - +20.2, +6.0 ps
     - as 1.6
     - +20.2, +6.0 ps
   * - flat timing, ``func``: setup at SS, hold at FF (second revision)
     - +38.5, +1.3 ps (+25.3, +1.3)
     - +33.9, +1.5 ps (+25.3, +1.5)
     - +36.4, +3.7 ps (+25.3, +3.7)
   * - flat timing, ``shift``: setup at SS, hold at FF
     - +1,643.1, +1.3 ps
     - +1,633.6, +1.5 ps
     - +1,625.2, +3.7 ps
   * - nearest partition input and output against their hold budgets (FF)
     - bank 2 ``scan_in`` -0.9 ps against -15; bank 3 ``cpr_data`` required until -7.6 ps against 0
     - bank 2 ``op_data`` 33.8 ps against 15; sequencer ``rel_data`` required until -10.1 ps against 0
     - sequencer ``scan_in`` 26.6 ps against 10; bank 3 ``ack_data`` required until -10.1 ps against 0
   * - ``core_clk`` tree at the clock stage: latency, buffers
     - 186.7 to 360.9 ps, 343
     - 258.5 to 438.1 ps, 421
     - 194.7 to 361.2 ps, 432
   * - mean clock insertion at the top's registers (flat timing, SS)
     - 318.5 ps
     - 386.0 ps
     - 325.0 ps
   * - top's hold buffers: input ports, scan inputs, other registers
     - 283: 133, 23, 127
     - 475: 126, 56, 293
     - 346: 186, 26, 134
   * - top's port registers from the mean clock arrival (port skew)
     - 18.9 ps
     - 14.9 ps
     - 8.7 ps
   * - flow's final report against sign-off, largest difference at the top
     - 4.2 ps
     - 4.0 ps
     - 7.8 ps
   * - power at the workload: bank, sequencer, top's own cells, block
     - 12.50, 8.16, 6.04, 64.20 mW
     - block 64.38 mW
     - 12.50, 8.16, 6.19, 64.35 mW
   * - logic at idle: bank, sequencer, top, block (SRAMs left out)
     - 0.334, 0.320, 1.541, 3.20 mW
     - not run
     - 0.334, 0.320, 1.627, 3.29 mW
   * - block at idle
     - 43.5 mW
     - not run
     - 43.6 mW
   * - placed cells: top, block
     - 15,766, 59,438
     - 16,195, 59,867
     - 16,214, 59,886
   * - spare cells at the top (share of placed cells)
     - 457 (2.9%)
     - 457 (2.8%)
     - 457 (2.8%)
   * - static IR drop, worse rail: top
     - 0.46%
     - 0.46%
     - 0.46%
   * - mutants caught, general draw: bank, sequencer, top
     - 29, 30, 28 of 30 (control 20 of 20 each)
     - as 1.6
     - 29, 30, 28 of 30 (control 20 of 20 each)

The top's own cells draw 0.15 mW more at the workload and 0.09 mW more at
idle than in release 1.5, nearly all in the clock network (515 cells
against 424, 1.541 against 1.388 mW at the workload): the tree's latency
came back to release 1.5's with the boxed placement, but it has 432
buffers against 343. The top's hold buffers stay above release 1.1's bar
of 329 (listed in the README): 186 stand in front of registers that take
input ports, 106 behind ``rxd_data`` and 56 behind ``post_data`` (65 and 42
in release 1.5), and the clock reaches the input registers of both ports
through 10 tree buffers, against 9 for the descriptors' in release 1.5.
The tree's timing at those registers was not traced further. The banks'
and the sequencer's figures equal release 1.5's.

Not run or open
---------------

* No resolution-time figure is computed for the two flops that a fall of
  ``core_rst_n`` passes before a core port (the kit gives no
  metastability data).
* The routed hold margin that the correlation derives is not applied (the
  specification, section Repair margins).
* The other items listed open in the README, as in release 1.5.
