Release 1.1: power and hold buffers
===================================

Release 1.1 gates the clocks of the register groups and the SRAM clock
pins (the specification, section Clock gating) and takes out the hold
buffers that the flow had added for no measured path (the partition
clock-tree record). ``make signoff`` on a clean checkout of commit 570444f
gave SIGNOFF PASS at every level of both revisions (bank-signoff-12,
cseq-signoff-8, top-signoff-10, bank-eco-signoff-3, top-eco-signoff-3).
The figures below come from that run and, for release 1.0.1, from the
release build of commit 676f182. Flat timing of the build then showed that
the top gives bank 3's ``ack_ready`` its edge at 92.9 ps from the bank's
mean clock arrival at the fast corner, below the 120 ps hold budget of the
bank's constraints, so the budget was lowered to 80 ps (commit 8825af5,
the integration notes). The bank rebuilds byte for byte the same with it;
its sign-off and the second bank's ran again on the build
(bank-signoff-13, bank-eco-signoff-4) with the same figures, and the
release bars ran at that commit. Every figure that includes an SRAM rests
on the kit's typical-only SRAM views and is an estimate.

Power
-----

Power at the workload is sign-off's own (its workload is the testbench's
sustained run on the final netlists), grouped by ``make power-workload``.
Idle power comes from ``make idle-power``: the final netlists of the whole
block simulated for 400 ``core_clk`` and 200 ``fab_clk`` cycles with both
resets released, every valid input low, every ready input high and no
register access, and measured over the window from 67.3 ns to 400.6 ns in
the project's own power session at the typical corner. Both builds were
measured by the same scripts (the power baseline record gives the method).
Leakage is inside each group.

================================ ========== ========== ========== ==========
Block, mW                        workload,  workload,  idle,      idle,
                                 1.0.1      1.1        1.0.1      1.1
================================ ========== ========== ========== ==========
clock network                    10.8       4.0        10.8       2.5
registers                        23.6       5.0        19.3       1.1
combinational                    4.0        3.2        0.0        0.0
logic, the three above           38.4       12.2       30.1       3.6
SRAMs, Liberty part              145.3      16.5       145.1      3.1
SRAMs, fixed part                37.2       37.2       37.2       37.2
block                            220.9      65.9       212.4      43.9
================================ ========== ========== ========== ==========

By level, in mW (workload from each level's sign-off run, idle from the
block's simulation):

============================== ========== ========== ========== ==========
Level                          workload,  workload,  idle logic idle logic
                               1.0.1      1.1        1.0.1      1.1
============================== ========== ========== ========== ==========
bank, each of four             46.4       12.9       4.73       0.35
sequencer                      24.5       8.2        3.72       0.33
top's own cells                10.9       6.2        7.45       1.88
============================== ========== ========== ========== ==========

The block's power at the workload falls by 70%, against the 10% asked,
and the logic's share at idle by 88%, against half. Most of the workload
saving is in the SRAMs: their views charge 1.345 pJ on every clock pin
edge, enabled or not, and the gated pins see an edge only with their
port's enable, in about a quarter of the cycles in a bank at the workload.
A real SRAM that stops its own clock when idle would save less there. The
logic alone falls by 68% at the workload.

``make gate-shares`` lists each gate with its flops and the share of the
workload in which its enable is high, from sign-off's activity. In the
bank 2,432 of the 2,484 flops sit behind its 46 gates and in the sequencer
1,766 of 1,805 behind 37. A bank's pipeline gates open in about 25% of the
cycles, the share of descriptors that it takes, and its FIFO entries in
none, since the workload never stalls the ACK port.

The gates stand by their flops. Measured on the final DEFs, the register
gates of the bank (36) and the sequencer (33) sit 1.1 and 1.2 um from the
centre of their flops at the median and 3.3 um at most. At the top the
median is 1.2 um, but the gates of three of the merges' skid words stand
18 to 78 um from the centre of their flops, because each word's bits sit
along the channel by the pins that they come from, up to 148 um from the
gate; the tree below each gate reaches them. The SRAM gates stand beside
their pins. Sign-off's timing covers each gate's enable and its clock.

Cells and hold buffers
----------------------

======================================== =============== ===============
Placed cells, by ``make hold-buffers``   1.0.1           1.1
and ``scripts/cell_kinds.py``
======================================== =============== ===============
bank                                     10,904          8,475
sequencer                                9,059           8,327
top's own                                17,477          14,805
block                                    70,152          57,032
clock gates, bank / sequencer / top      0 / 0 / 0       46 / 37 / 57
bank hold buffers                        1,420           282
  at SRAM inputs (SRAM rounds)           1,139 (848)     277 (232)
  at input ports, scan inputs, others    199, 80, 2      5, 0, 0
sequencer hold buffers                   491             192
  at SRAM inputs (SRAM rounds)           409 (272)       149 (70)
  at input ports, scan inputs, others    14, 13, 55      43, 0, 0
top's hold buffers                       329             157
  at input ports, scan inputs, others    228, 92, 9      138, 18, 1
======================================== =============== ===============

The targets were at most 700 in the bank, 245 in the sequencer and no
more than before at the top. The hold repair behind the tree may use the
kit's delay cells, so a count of 1.1 holds more delay per cell than one of
1.0.1.

Timing and drop
---------------

================================ ======================== ========================
Sign-off, bank / sequencer / top 1.0.1                    1.1
================================ ======================== ========================
setup slack                      +24.5 / +37.6 / +48.2 ps +32.1 / +55.7 / +35.5 ps
hold slack                       +15.6 / +15.5 / +12.1 ps +2.3 / +5.1 / +4.1 ps
port registers from the mean     4.2 / 2.5 / 7.4 ps       5.2 / 7.2 / 14.0 ps
clock latency                    118 / 119 / 263 ps       162 / 167 / 319 ps
static IR drop                   0.45% / 0.20% / 1.70%    0.18% / 0.15% / 0.48%
================================ ======================== ========================

Hold slack is thinner than in release 1.0.1, since the margins now cover
only the placement estimate's measured error against sign-off. The clock
latency grew with the gates, which add a stage to each gated branch, and
with it the top's port register spread, still within the 30 ps allowed.
The drop fell with the power.

Not measured: glitch power (sign-off's activity comes from a run without
cell delays), power at the slow and fast corners, and the second
revision's idle power.

Kept and not kept
-----------------

The outlines (4,934, 7,459 and 55,062 um²), the SRAMs' and partitions'
places and the block's 501 pins are those of release 1.0.1, compared on
the final DEFs and the abstracts of both builds. The partitions' own pins
are not: the pin placer puts each group within its stretch of the edge by
the netlist, and with the gated netlists 72 of the bank's 258 signal pins
moved by 0.3 to 2.6 um and 62 of the sequencer's 140 by 1.3 um, each
within its group's stretch. The top is routed to the new places. Placing
each pin from a table of the release 1.0 places needs a rebuild of every
level and was not done in this release. The bank's starting utilization is
49.0% against 52% with its outline frozen, listed in ``tb/pending``.

