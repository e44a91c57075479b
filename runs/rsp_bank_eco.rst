Second revision of the bank: the ECO
====================================

The ECO stage (``make eco``) opens the signed-off base bank, adds the
out-of-range rule as gates in front of the registers whose next state
changes, places the new cells with every other cell held, routes the
changed nets again and fills. The specification's section Second revision
(ECO) gives the change. The runs below were judged by the sign-off
command's slack check (``signoff run signoff/rsp_bank_eco.toml --only
slack``) on each trial. The layout tool's own report at the end of the
stage gave the base layout's figures to the tenth of a picosecond in every
trial, so it did not time the new cells, and it was not used.

Trials
------

The first trial followed the plan as first written: the PSN compare as a
chain of AO21 gates, and the window zeroed by the stale register, whose
next state took the out-of-range term. It missed setup by 70 ps on the
stale register (bank-eco-1)::

    fail setup/func/SS: -0.069875 ns (at least 0), u_check.m_data[0]$_DFFE_PP_/QN to u_ctx.m_stale$_DFF_P_/D; 7 of 5360 endpoints miss, by 0.3302 ns in all

The start point is the post bit of the op in M. When an op follows a post
of its row, the expected count comes from the post through the context
forwarding and reaches the context register's D pins about 650 ps after the
clock at the slow corner, and the compare, the qualifier and the OR on the
stale register added 320 ps behind that. The review of the ECO plan found
the same fault (the design review, DR-18). Each of the next trials changed
one thing:

============ ======================================================= ======= =============================
Run          Change                                                  Setup   Worst endpoint
============ ======================================================= ======= =============================
bank-eco-1   compare as an AO21 chain, window zeroed in R            -69.9   ``u_ctx.m_stale``
bank-eco-2   window zeroed in M after the stale register; compare in -41.1   ``u_ctx.m_out_of_range``
             groups of three (AO322), lanes gated by one OA21
bank-eco-3   bit terms by AND and OR instead of XOR, last group      -12.6   ``u_ctx.m_out_of_range``
             repeated for each pair of lanes
bank-eco-4   compare in low-threshold cells                          -0.5    ``u_ack_fifo.entries[2][123]``
bank-eco-5   every new gate in low-threshold cells                   +8.0    ``u_lane3.m_write``
bank-eco-6   the write enables' cones in low-threshold cells, new    +19.6   ``u_ack_fifo.entries[0][123]``
             cells placed by net centres
============ ======================================================= ======= =============================

Slack is in ps at the slow corner. Hold stayed at +15.6 ps in every trial,
on a path the ECO does not touch. In bank-eco-4 the worst path was the
out-of-range flag's copy of the ECN bit's FIFO logic, on ``ack_ready``,
whose copied gates had kept the regular-threshold sizes of the originals.
In bank-eco-5 the lanes' write enables are the worst, through the base
design's qualifier and the one OA21 that the ECO adds in front of each::

     0.6520 v _09502_/Y (AO21x1_ASAP7_75t_R)       expected count bit, forwarded
     0.7040 v eco_12/Y (OR2x2_ASAP7_75t_R)         bit term
     0.7826 v eco_18/Y (AO322x2_ASAP7_75t_R)       group of three
     0.8639 v eco_23/Y (AO322x2_ASAP7_75t_R)       last group
     0.9119 v eco_24/Y (OA21x2_ASAP7_75t_R)        lane write enable

(these lines are from bank-eco-3, before the cells were swapped to low
threshold, which took about 12 ps off this path.)

bank-eco-5 passed the bank's own sign-off, but the first whole run of the
second revision's top (top-eco-1, stopped after its timing checks) failed
the minimum period of the bank's timing view::

    fail min_period/func/SS: -0.002123 ns (at least 0), u_bank0/core_clk; 4 of 4 endpoints miss, by 0.008492 ns in all

The view carries the bank's worst internal path as the clock pin's minimum
period, which the top checks without the bank's own margins, so +8 ps
inside the bank was not enough. In bank-eco-6 every gate of the fan-in
cones of the four lanes' write enables, ``m_qualified`` and
``m_out_of_range`` is swapped to the low-threshold cell of the same
footprint, so nothing moves, and the new cells start at the mean of their
nets' centres instead of their pins' centre, which had pulled the copied
FIFO gates towards a 35-pin control net. The lanes' paths then met with
over 24 ps, and the worst path became the copied FIFO logic of the
out-of-range flag, at +19.6 ps. Hold was +15.5 ps.

The project's scan shift check then failed on bank-eco-6, which
equivalence cannot see, since it holds ``scan_en`` at 0::

    FAIL chain 2 stops after \u_ctx.m_stale$_DFF_P_
    FAIL 218 scan flops on no chain, such as u_ack_fifo.entries[0][100]$_DFFE_PP_

The gate that zeroes the window had taken every load of the stale
register's output, and the next flop of chain 2 read its scan input behind
an inverter on that output, so the chain ran through the AND gate. Scan
inputs behind a register's buffers and inverters now stay on its output,
with their polarity. In bank-eco-7 all four chains shift, chain 2 with the
new flop at 622 flops, and slack, frozen and equivalence read as in
bank-eco-6 (+19.6 ps, +15.6 ps hold).

Equivalence of each trial's netlist with the patched RTL was proved before
its slack was read (``make eco-equiv``). The first attempt at the out-of-range
flag's FIFO logic failed it: the copied gates read the op's ECN bit through
an inverter that other bits share, so the copy still took the ECN bit. The
copy now follows shared buffers and inverters back to the register it
replaces.

What the ECO changed
--------------------

In bank-eco-7 the stage added 51 cells and removed 6, the gates that drove
the ACK FIFO's out-of-range flag, which the base design held at zero. No
other cell moved. 113 nets were routed again, and 205 fillers gave way to
new cells. The swap to the low threshold resized 304 base cells in place
and moved none. ``make eco-changes`` counts them against the base bank's
layout, here on the layouts of the release run at commit 8fa2d86
(``scripts/eco_changes.py``, report
``build/eco/rsp_bank/reports/eco_changes.txt``), by the next-state cone of
each register whose write enable the ECO changed:

::

    added 51, removed 6, resized 304, moved 0 (placed logic, without fill, taps and end caps)
    resized to another size or function: 0; to another threshold only: 304
    thresholds: 304 R to L

    register                                   cone  resized
    u_lane0.m_write$_DFF_P_                     348      298
    u_lane1.m_write$_DFF_P_                     349      299
    u_lane2.m_write$_DFF_P_                     348      297
    u_lane3.m_write$_DFF_P_                     348      298
    u_ctx.m_qualified$_DFF_P_                   339      292
    u_ctx.m_out_of_range$_DFF_P_                340      292
    all cones, each resized cell once                    304

The cones overlap almost entirely, because all six read the PSN compare
against the expected count. 292 of the resized cells sit in every cone, 4
in the four lanes' write enables alone and 8 in one lane's alone. Every
resized cell keeps its function, drive and footprint and only changes from
the regular to the low threshold. The 200-cell rule of the requirements
counts cells added or moved, so it reads 51 (the goal ``eco_cells`` in the
second revision's sign-off), and the 304 resized cells are not part of it.
The frozen check held ports, pins, pin order, outline, clock tree and placement
with the new flop and the six removed gates excepted, and the goal on cells
added and moved read 51 against 200. The new flop joined the scan chain
between ``u_ctx.m_qualified`` and ``u_check.m_data[26]``, on the clock leaf
of ``u_ctx.m_qualified``.

The picture (``make runs/rsp_bank_eco.png``) shows the bank's SRAMs and
the new cells alone: the compare and the qualifiers under the context
SRAM, and the ACK flags' logic near the output FIFO to the south.

.. image:: rsp_bank_eco.png

The sign-off of the second revision's bank, with every check, is in the run
table and the top's sign-off record.
