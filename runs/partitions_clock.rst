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
