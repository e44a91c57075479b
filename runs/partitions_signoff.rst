Partition sign-off
==================

Both partitions were run through the sign-off command whole, from their
final DEF and merged GDS. The first runs failed on port buffers, on the
bank's static IR drop, on two structure findings that the design intends
and on an assertion of the top's RTL in the gate-level simulation. Each
was mended, and the last whole run of each partition gave SIGNOFF PASS.

Port buffers
------------

A timing run of the bank (bank-signoff-1) failed one electrical item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: ack_ready, cpr_ready, op_valid

The ready inputs pass a few gates before their registers by design, and
``op_valid`` goes into the queue's write logic. The clock stage now puts a
BUFx2 at the pin of every input whose net reaches anything but registers
and buffers, and keeps it from the repairs. That is four ports in the bank
(with ``scan_en``, whose buffer tree starts there) and 62 in the
sequencer, where every report bit enters a skid buffer's multiplexer.

Static IR drop
--------------

The first whole run of the bank (bank-signoff-2) failed the drop, against
the 0.5% that the partitions are given::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.5637 % (at most 0.5), 10.9 mV at u_lane2.u_ram.u_mem (54.616, 51.216)
            fail drop/VSS: 1.2676 % (at most 0.5), 8.87 mV at u_lane3.u_ram.u_mem (68.926, 51.216)

The grid had M5 straps every 5.4 um, so one strap crossed each register
file and took its 2.4 mA down alone, and the cells in the pin-access
strips hung on 18 nm rails up to 5 um from the next strap. We compared
grids with the layout tool's own analysis on the routed bank, with 1.5 mW
per SRAM and a flat activity, so only the differences count:

================================================ ========= ==========
Grid                                             Worst     SRAM centre
================================================ ========= ==========
M5 and M6 every 5.4 um (as built)                8.1 mV    4.5 mV
SRAM straps on M5 every 1.08 um                  8.1 mV    0.5 mV
and the core's M5 straps every 2.7 um            4.2 mV    0.5 mV
and the core's M5 straps every 1.8 um            2.1 mV    0.5 mV
================================================ ========= ==========

The worst point of the last three is the SRAM clock buffer in a strip,
which switches 50 fF every cycle. The grid now has its own M5 straps over
each SRAM every 1.08 um, joined to its M4 supply bars and to the M6
straps, and the core's M5 straps every 1.8 um. The M6 straps and pins stay
at 5.4 um, where the top's grid meets them. M5 carries 18% of the bank's
global routes after the change, and both partitions still route clean.
Sign-off then read (bank-signoff-3):

==== =============== ===============
Rail rsp_bank        rsp_cseq
==== =============== ===============
VDD  0.45% (3.1 mV)  0.20% (1.4 mV)
VSS  0.43% (3.0 mV)  0.18% (1.2 mV)
==== =============== ===============

The bank's drop leaves about a tenth of the limit in hand. It rests on the
SRAM power that Liberty and the specification's 1.5 mW give, so it is an
estimate.

Structure
---------

Two findings are intended and are listed in the configurations with their
reasons: ``scan_mode`` is read by nothing inside a partition, which has no
reset synchronizer or clock gate, and the sequencer's ``rel_data[63:60]``
are the record's four zero bits.

Gate-level simulation
---------------------

In the first whole runs every gate-level test of both partitions failed at
time 0 from the third seed, the same way on the synthesized and the routed
netlist::

    [0] %Error: rsp_ingress.sv:502: Assertion failed in rsp_tb.dut.u_ingress: 'assert' failed.

The partition's netlist runs inside the top's RTL, which gate-level
simulation also starts from random values. The ingress's check that at
most 1,024 CSNs are outstanding was disabled only by its own registered
reset, which is random at the first edge too. Once the top's assertions
waited for their unit's reset input, all 24 gate-level runs of each
partition passed.

Results
-------

Sign-off figures of the last whole runs (bank-signoff-6, cseq-signoff-2),
with extracted parasitics and 5% OCV. The layouts are those of
bank-route-3 and cseq-route-4.

================================= ================== ==================
Figure                            rsp_bank           rsp_cseq
================================= ================== ==================
setup, func, SS                   +24.5 ps           +37.6 ps
hold, func, SS / TT / FF          +47.5 / 26.7 /     +44.6 / 26.2 /
                                  15.6 ps            15.5 ps
setup, shift, SS                  +1,691 ps          +1,704 ps
hold, shift, FF                   +15.6 ps           +15.5 ps
clock latency, mean               117.6 ps           119.4 ps
clock skew                        9.5 ps             5.8 ps
port registers from the mean      4.2 ps             2.5 ps
clock slew, typical               21.7 ps            21.7 ps
static IR drop                    0.45%              0.20%
power, workload                   46.4 mW            24.5 mW
placed cells                      10,904             9,059
cell area                         1,715 um²          1,377 um²
utilization                       61.4%              58.4%
================================= ================== ==================

Both runs ended in SIGNOFF PASS::

    SIGNOFF PASS rsp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The checks that passed are lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and record, which holds the main
figures to those recorded for each partition. Antennas are not applicable in ASAP7, and the
kit's SRAMs have no layout, so DRC and LVS take them as their LEF pins.
Every figure on an SRAM path rests on its typical-only view and is an
estimate.
