Partition clock trees
=====================

Each partition's ``core_clk`` tree is built on the placed design with its
wires estimated on M5, where the trunks are routed, from LVT buffers of
sizes 4 to 12, with the skew bounded at 20 ps and the slew at the register
pins aimed at 45 ps. The SRAMs are taken off the clock net while the tree
is built, so that the tree builder balances the registers alone, and are
hung on the tree afterwards. The runs below decided how. Figures are the
flow's own, from placement parasitics at the slow corner unless a corner
is named.

Hanging the SRAMs on the tree
-----------------------------

All SRAM pins, the clock pins too, lie on the macro's west edge, and the
clock pins sit near its north end, 26 um (bank) and 42 um (sequencer) up
from the logic below. The runs were made on the bank.

In bank-clock-1 both clock pins of each register file were fed by a
BUFx12f below the macro, on the net that feeds the nearest leaf buffer.
The wire up the strip and the two 25 fF pins made that buffer's net the
slowest of the tree::

     2   55.15   69.02   40.32  131.53 ^ u_lane0_u_ram_u_mem_clock705/Y (BUFx12f_ASAP7_75t_L)
                112.54   46.63  178.16 ^ u_lane0.u_ram.u_mem/rclk (fakeregfile_64x64)

The register files were clocked about 40 ps after the registers, which
costs hold margin at every SRAM input, and their clock pins saw 112 ps of
slew. The buffer was then moved into the pin-access strip, beside the pins
(bank-clock-2). That cut the slew to 66 ps, but the long wire now fed the
buffer's input and the arrival stayed at 182 ps. Feeding the buffers from
the tree's root net instead (bank-clock-3) brought the SRAMs to 125 ps, but
five long branches on the root net slowed the whole register tree by about
30 ps. A branch from the clock port (bank-clock-5) did the same through the
port's weak driver, by 45 ps.

The design we kept (bank-clock-4 and -6) gives the SRAMs a branch of their
own: one BUFx12f on the root net stands below the middle of the SRAM row,
and its net feeds a BUFx16f in each strip beside the clock pins. The root
net then carries one more cell input close by.

============ ======================= ================ =============== ====== =========
Run          SRAM clock buffer       SRAM arrival     Register        Setup  SRAM hold
                                                      arrivals               buffers
============ ======================= ================ =============== ====== =========
bank-clock-1 below macro, leaf feed  176 to 182 ps    118 to 143 ps   +29.2  1,001
bank-clock-2 in strip, leaf feed     182 ps           118 to 143 ps   +27.1  542
bank-clock-3 in strip, root net      125 ps           up to 172 ps    +28.5  307
bank-clock-4 branch, BUFx12f in      163 ps           120 to 145 ps   +27.4  539
             strip
bank-clock-5 branch from the port    135 ps           up to 190 ps    +14.6  147
bank-clock-6 branch, BUFx16f in      163 ps           120 to 145 ps   +27.4  594
             strip
============ ======================= ================ =============== ====== =========

The SRAMs are still clocked about 20 ps after the registers' mean, which
the hold buffers at their inputs pay for. Sign-off does not hold macros to
the port-register rule, and the registers' own skew stays within the
bound.

The pin-access strips
---------------------

The strips are closed by hard blockages through placement. The clock stage
replaces them by exclusive regions over the rows beside each macro, whose
groups hold the strip's end caps and ties, the SRAM's clock buffer and the
hold buffers of its inputs. Those hold buffers are put in by the stage
itself, one per failing input and round, until every input meets hold by
12 ps at both corners, leaving out inputs whose setup slack could not pay
for another buffer.

On the sequencer the first try stopped in legalization (cseq-clock-1,
``DPL-0036``, 132 sites short). The strip's lowest blockage started in the
row that the macro's bottom edge cuts, so it was not recognized as part of
the strip and kept most of the strip closed to its own buffers. After that
(cseq-clock-2) the legalizer's region check failed on 16 ties and then on
7 end caps that stood across the region's edge, so the regions now cover
whole rows.

In cseq-clock-3 setup fell from +34 ps to -13.8 ps in the final
legalization, with a largest move of 36 um. The general hold repair had put
two buffers in front of an SRAM input, in the strip, where they did not
belong to the group, and the legalizer moved them 30 um west::

     1    6.4   78.1   80.3  755.2 v _08270_/Y (AO32x1_ASAP7_75t_R)
     1    6.6   44.1   72.1  827.3 v sram_hold1710/Y (BUFx2_ASAP7_75t_R)
     1   10.9   68.4   70.1  897.4 v hold2074/Y (BUFx2_ASAP7_75t_R)
                54.1    9.0  906.4 v u_lane2.u_ram.u_mem/wd_in[48] (fakeram_256x64)

Buffers that a repair leaves in a strip now join the strip's group before
legalization. The largest move fell to 0.8 um and setup came back to
+37.1 ps.

Results
-------

Final clock stage of each partition, before routing:

============================== ================== ==================
Figure                         rsp_bank           rsp_cseq
============================== ================== ==================
clock buffers                  132 (125 leaves)   99 (93 leaves)
latency as built               123.0 to 129.5 ps  127.2 to 133.6 ps
skew as built                  6.5 ps             6.4 ps
registers by the timer         29.5 ps apart      29.1 ps apart
slew at a register, as built   30.9 ps            31.1 ps
SRAM hold buffers              848 on 390 inputs  272 on 280 inputs
other hold buffers             350                85
setup, slow                    +29.1 ps           +33.2 ps
hold, slow and fast            +34.5, +10.0 ps    +36.7, +10.9 ps
============================== ================== ==================

The timer's register spread includes the 5% derates, early against late.
The scan enable is left free while hold is repaired, so the shift paths
from each scan output to the next scan input get their buffers too.

Release 1.1: gated trees and fewer hold buffers
-----------------------------------------------

Release 1.1 counts the hold buffers of each routed partition by the class
of endpoint that they serve (``make hold-buffers``) and fixes each class at
its cause, and it gates the clocks (the specification, section Clock
gating). Release 1.0.1 had, general and SRAM-round buffers together:

========= =========== =========== =========== =============== =====
Partition SRAM inputs Input ports Scan inputs Other registers All
========= =========== =========== =========== =============== =====
bank      291 + 848   199         80          2               1,420
sequencer 137 + 272   14          13          55              491
========= =========== =========== =========== =============== =====

The first trials ran on the bank before its RTL was gated, at the clock
stage, with the placement estimate. A negative figure is an SRAM clocked
before the registers' mean, in ps:

============= ======================================== ===== ============ ======================= ========== ============================
Run           SRAM clock branch                        Setup Hold buffers SRAM against mean, slow fast       Registers' mean, slow / fast
============= ======================================== ===== ============ ======================= ========== ============================
bank-clock-6  root net, buffer below the row (1.0.1)   +29.1 1,198        +18 to +28              +18 to +27 124.2 / 72.5
bank-clock-7  port net, BUFx12f by the root buffer     +29.8 848          -5 to -2                +7 to +10  131.4 / 75.3
bank-clock-8  BUFx6f at the root, BUFx24 below the row +32.9 953          +10                     +11 to +15 126.5 / 72.9
bank-clock-9  as -8, BUFx24 in the middle strip        +29.0 709          +5 to +8                +4 to +8   126.5 / 72.9
bank-clock-10 as -9, BUFx12f at the root               +28.7 662          -2 to 0                 +2 to +6   131.4 / 75.3
bank-clock-11 as -9, BUFx12 root, BUFx12f tap          +30.4 554          -15 to -12              -5 to -2   139.8 / 80.4
bank-clock-12 as -9, BUFx12f per clock pin (kept)      +29.8 673          -1 to +5                +1 to +7   126.5 / 72.9
============= ======================================== ===== ============ ======================= ========== ============================

A stronger first buffer clocks the SRAMs earlier but loads the port's
net, which its weak driver pays for across the whole register tree (-10 and
-11). The kept branch (bank-clock-12) starts at a BUFx6f beside the root
buffer. With it the chains stitched again leaf by leaf, the inputs' hold
budgets and margins of 4 ps (10 ps at SRAM inputs), the routed bank came to
375 hold buffers and the sequencer to 236, both passing sign-off's timing
(bank-route-4 to -8 and cseq-route-5 to -9 in the runs table). Margins
below 10 ps at the bank's SRAM inputs missed sign-off's hold by up to
2.1 ps, because the estimate reads those inputs up to 9.9 ps better than
sign-off (up to 14.4 ps in the sequencer).

With the RTL gated, each SRAM clock pin is driven by its own gate. Behind
the release 1.0.1 branch the gate alone drove the pin's 25 fF in 88 ps at
the fast corner, and the SRAMs came 55 ps after the registers' mean
(bank-clock-14, 1,182 SRAM-round and 652 other hold buffers). A stronger
gate, ICGx8DC, took 100 ps (bank-clock-15). The gate with a BUFx16f after
it came 12 ps late (bank-clock-16). On the kept branch of bank-clock-12,
with the gate between the branch and the buffer at the pin, the routed bank
had 229 hold buffers and passed sign-off's timing at +35.5 ps setup and
+4.4 ps hold (bank-route-9).

The gated tree is one stage deeper than the ungated one: the registers'
latency rose from 123 to 130 ps to about 166 to 172 ps in the tree builder's
estimate. A stronger gate cell (ICGx4, bank-clock-18) and larger leaf
clusters (32 sinks in 18 um, bank-clock-19) did not shorten it. The deeper
partitions make the top's tree deeper too (see the top's routing record).

Two changes followed at every level. The outlines are kept at release 1.0's,
which the gated design had shrunk, and the general hold repair may use the
kit's delay cells, each of which gives the delay of two or three buffers.
The results of release 1.1 are in the release record.
