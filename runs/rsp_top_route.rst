Top routing, fill and GDS
=========================

The first of these runs took the top from its clock tree to a filled,
routed layout on views made from copies of the partitions' clock-tree
databases, to find the top's own problems before the partitions were
routed. The last ones use the views and GDS of the finished partitions.

Global route
------------

In top-route-1 the first global route ended without overflow after seven
extra rounds, but the incremental update after the repairs left one track
over, where repair buffers crowd bank 3's ACK and report pins at the east
end of channel B::

    violation type: Horizontal congestion
        comment: capacity:21 usage:22 congestion:1
        bbox = (194.9400, 20.5200) - (195.5100, 21.0900) on Layer -

The router's extra rounds run only in a full route, and a full route of the
top takes about two seconds, so the stage now routes afresh after the
repairs. That left no overflow, with the tightest area at 93% of what
detailed routing can fill.

Detailed route and fill
-----------------------

Detailed routing took about 30 s on four threads, from 1,032 markers after
the first iteration to none after the fifth. The repair on extracted wires
undid its rounds as gaining nothing. Fill puts 788,192 filler cells into
the top's rows, in both threshold flavours, since their implants differ.

In top-route-2 the flow's own final report read a fast hold miss of
2.2 ps, where the routing stage had reported 11.5 ps to spare. The stages
had read the SDC before their parasitics existed, so the port budgets'
reference register was not the one that a fresh read picks (see the clock
record). With the SDC read again after every estimate and extraction
(top-route-3), the final report read +0.5 ps.

Sign-off's timing group on top-route-3 then failed only its port-buffer
item, on 26 ports that met logic directly, which led to the port buffers of
top-place-3. On top-route-4, built from that placement, the whole timing
group passed:

============================= =============== ===============
Figure                        top-route-3     top-route-4
============================= =============== ===============
setup slack, func SS          +36.1 ps        +39.7 ps
hold slack, func FF           +11.7 ps        +12.2 ps
clock latency                                 299.5 ps
clock skew                                    17.2 ps
port skew                                     11.1 ps
clock slew at typical                         21.7 ps
electrical                    FAIL, 12 of 13  PASS, 13 of 13
slack, clocks, sdc,           PASS            PASS
constrained, exceptions
============================= =============== ===============

The flow's own final report on top-route-4 reads a fast hold of -2.0 ps,
on ``scan_in[9]`` and ``scan_in[10]`` into bank 2, where sign-off's own
extraction and reference give +12.2 ps.

Later runs
----------

top-route-5 repeated the routing with the final ingress RTL (registered
open bits), on the clock-stage views, and gave the same picture: no
overflow, no router markers, +68.9 ps of setup in the flow's own report.

For top-route-6 the partitions' routed databases were copied and the top's
scripts made views of them. The whole chain from the floorplan ran
without overflow or markers, and a whole sign-off run passed 24 checks,
among them slack (+45.9 ps setup, +12.7 ps hold), clocks, electrical,
crossings, equivalence, placement, routing, grid, power and IR drop. It
failed the checks that needed the top's GDS, which did not exist yet, and
the ones listed in the pending file.

top-route-7 is the same chain on the views and GDS that the finished
partitions hand over, and the first with the top's GDS. The GDS is merged
by the partitions' own script, with the partitions' LEF paths made
absolute, because the DEF reader takes relative paths from the DEF's
folder and had made empty stand-ins for the partitions.

Whole sign-off of top-route-7
-----------------------------

============================== ============================================
Figure or check                Result
============================== ============================================
setup slack                    +33.1 ps (func, SS)
hold slack                     +13.4 ps (func and shift, FF)
clocks                         PASS: latency 276.7 ps, skew 21.2 ps,
                               port skew 10.6 ps, slew 21.1 ps
electrical, sdc, constrained   PASS
crossings, equivalence, rtl    PASS, PASS, FAIL on the fab_rst_n entry
placement, routing, grid       PASS, 0 router markers
power, IR drop                 11.25 mW, 0.44% (3.1 mV), PASS
DRC, LVS                       PASS, PASS
bench, coverage, mutants       PASS (16 runs), PASS, PASS
gate simulation                FAIL, 12 of 24 (synthesized top, seed 1)
levels                         FAIL, partitions' runs not on these GDS
============================== ============================================

The run passed 26 checks and failed three, which the pending file lists:
the design description's ``sync`` entry for ``fab_rst_n``, the bank FIFO's
overflow assertion at the first clock edge after a random start, and the
levels check, which waits for the partitions' own runs on the GDS that the
top merges. The DRC deck ran on 118 of the die's 589 windows, and 83,864
markers in the 16 rules that stock blocks break too were not judged. LVS
traced the metal to the cells' pins and did not look inside the
partitions. The partitions' power and IR drop are what their Liberty views
state, so those figures are estimates. The top is timed through the
partitions' views, not flat.

Cells of the top by kind
------------------------

The top's own cells grow from 13,070 in synthesis to 21,715 in the
signed-off netlist. ``scripts/cell_kinds.py`` counts a level's cells by kind
from the instance names in its final DEF. Each kind is tied to the step that
names the cells it puts in (the rules are listed in the script), and a cell
that no rule takes stops the count with exit 1 (``tests/cases/cell_kinds_unknown.def``,
whose ``_2210_`` carries a repair's source and ``net88_split`` no known
name). A file that cannot be read gives exit 2. On the base revision,
rebuilt from commit cc0cbb7:

=========================== ======= ======== ========
Kind                        rsp_top rsp_bank rsp_cseq
=========================== ======= ======== ========
logic                       13,064  8,416    7,530
logic rebuilt by repair     0       76       0
port buffers                414     4        62
scan buffers                91      91       53
clock buffers and inverters 250     138      104
channel repeaters           131     0        0
slew and load buffers       3,642   0        3
timing buffers              3,843   439      799
hold buffers                272     572      219
SRAM hold buffers           0       848      272
placed cells                21,707  10,584   9,042
ties                        8       320      17
taps and end caps           4,992   1,694    2,058
fill                        788,851 62,600   101,677
=========================== ======= ======== ========

Placed cells and ties together are the counts of the final netlists in the
target table (21,715, 10,904 and 9,059).

Hold buffers are 1.3% of the top's cells, so they do not explain the
growth. Nearly all of it is buffering by three repair steps: 3,843 timing
buffers, 3,642 slew and load buffers and 131 long-wire repeaters. The
kinds name the step, not the place. By place, 3,482 of these 7,616 buffers
stand in the channels between the partitions, 2,022 in the east area,
1,580 in the ingress column and 532 in the south strip. A bank's ACK bit
crosses channel A to its skid buffer through five of them (fast corner)::

     107.4  156.1 v u_bank0/ack_data[105] (rsp_bank)
      10.6  166.7 v load_slew6939/Y (BUFx2_ASAP7_75t_L)
      10.5  177.1 v load_slew9374/Y (BUFx3_ASAP7_75t_R)
       8.8  185.9 v rebuffer8151/Y (BUFx3_ASAP7_75t_L)
      10.3  196.1 v load_slew9822/Y (BUFx3_ASAP7_75t_R)
       9.3  205.4 v rebuffer8154/Y (BUFx2_ASAP7_75t_L)
      15.5  220.9 v _21019_/Y (AO32x1_ASAP7_75t_R)

The timing buffers come from the timing-driven pass of global placement,
which keeps the buffers of its own repair. It buffered at its first timing
round, while the cells still lay bunched, and left 5,436 buffers. Setup
repair at detailed placement and at the clock stage then removed 2,750
buffers, and 3,843 timing buffers remain at the end. The slew and load
buffers come mostly from repair_design on the global routes, which put in
3,484 buffers on 3,438 nets, nearly all of them at or over the partitions,
although timing was already met and only one slew and one load limit were
broken::

    global_route.first: slow setup 42.2 (0.0), slow hold 26.6 (0.0), fast setup 151.3 (0.0), fast hold 7.6 (0.0)
    global_route: slow setup 39.2 (0.0), slow hold 32.7 (0.0), fast setup 157.9 (0.0), fast hold 11.0 (0.0)

Hold
~~~~

235 of the 272 hold buffers sit on ``rxd_data`` and ``post_data``, between
the port buffer and the pin register: 116 on the 96 bits of ``rxd_data``
and 119 on the 64 bits of ``post_data``. These inputs
have a minimum delay of 0 from the mean clock arrival (90.2 ps at the fast
corner), and their pin registers are clocked 14 to 16 ps after the mean.
With the 8 ps uncertainty and 3 to 5 ps of hold time, the data needs about
27 ps. The port buffer gives 16 ps, one hold buffer another 16, and the
repair's 10 ps margin then asks for a second one where the register is
clocked late::

     90.2   90.2   input external delay
     15.8  106.6 v input116/Y (BUFx4_ASAP7_75t_R)
     16.3  123.0 v hold8474/Y (BUFx4_ASAP7_75t_R)
     16.4  139.3 v hold8475/Y (BUFx4_ASAP7_75t_R)
    105.7  105.7   clock network delay (propagated), pin_data_q[17]
                    22.5   slack (MET)

The paths between the partitions and the top need none. The bank's fast
view gives 107 ps from its clock pin to ``ack_data``, and the top's tree
reaches that pin at 48.7 ps, 59 ps before the ACK skid registers, so the
ACK path has 106 ps of hold slack. The ops into a bank have 63 ps. The
top's tree thus balances against the partitions' trees (55 to 95 ps in the
bank's fast view) as planned. The sign-off hold slack of +9.7 ps is the
repair's own 10 ps margin, on ``ahb_haddr[5]`` into
``u_regs.u_fabric.access_addr[3]`` at the fast corner, a path with its port
buffer and one gate. The flow's final report reads +2.0 ps on
``scan_in[8]`` into bank 2, as noted for top-route-4. No hold fix was
tried, since the buffers are few and follow from the minimum input delay of
0 and the margin.

Fewer repair buffers
~~~~~~~~~~~~~~~~~~~~

top-route-10 (run A) leaves repair_design out of the repairs on the global routes (the
repair after detailed routing mends what limits are left). top-route-11 (run B) also gives
the timing-driven placement pass ``-keep_resize_below_overflow 0``, so that
it weights nets by slack but keeps no buffers, and repair_design and setup
repair after it buffer the placed wires. Both runs start from commit cc0cbb7
with only these edits, and the partitions are those of the base. Slack is
the flow's final report (worst over both corners for hold) and a sign-off
run of the timing group alone (``signoff run signoff/rsp_top.toml --only
timing``):

=================================== ======= ======= =======
Figure                              base    run A   run B
=================================== ======= ======= =======
placed cells of the top             21,707  18,520  17,581
netlist cells (target table)        21,715  18,528  17,589
timing buffers                      3,843   3,851   2,182
slew and load buffers               3,642   288     936
hold buffers                        272     427     449
cell area with taps, um²            3,082   2,854   2,804
setup slack, flow final, SS         +75.5   +63.6   +70.6
hold slack, flow final, FF          +2.0    +2.0    +5.6
setup slack, sign-off               +46.4   +46.4   +48.8
hold slack, sign-off                +9.7    +11.4   +13.5
sign-off timing checks              8 pass  8 pass  8 pass
=================================== ======= ======= =======

Run B takes 4,126 cells (19%) off the top and leaves both slacks better at
sign-off. The clock's latency rose from 265 ps to 290 ps and the port
registers' spread from the mean from 7.1 ps to 8.4 ps, within the 30 ps
that sign-off allows. Hold buffers rose in both runs because the repair
after detailed routing, which had nothing to do in the base, now mends the
nets over a limit (17 pins in run A, 16 in run B) and then pads the
endpoints that meet hold narrowly (149 and 202 buffers). The last global
route of each left a few gcell edges over the reserved share but none
short of tracks (1, 2 and 3 edges), and the detailed router's marker report
was empty in all three.

Only the timing group of sign-off ran on runs A and B. Run B's two
changes were taken into the flow, and the whole sign-off of the rebuilt top
is recorded in the top's sign-off record. The nets that end over a limit after global
routing are mended by the layout tool's routed repair (its hook), and a
tool without that step would leave them, so repair_design would then
belong after detailed routing. 

Release 1.1: the top with gated partitions
------------------------------------------

The gated partitions have trees one stage deeper, and the top's tree is
balanced to their views, so the top's own registers came later too and
the spread between the early and late arrivals grew. At the fast corner a
descriptor pin register was clocked 31.7 ps (late) after the port budgets'
reference register (early) in top-route-13::

                        0.1699 ^ u_ingress.g_park[3].parked_op[4]$_DFF_P_/CLK   reference, early
                        0.2016 ^ u_ingress.u_rxd_input.pin_data_q[7]$_DFF_P_/CLK capture, late

With the inputs' minimum delay of 0 that the specification fixes, each
input then needs about 30 ps of delay, and the top's hold buffers rose from
329 to 365 (top-route-12, margin 4 ps), 363 with no margin (top-route-13,
sign-off hold +0.6 ps) and 363 with the skew bound at 10 ps (top-route-14),
339 of them on input ports. With the kit's delay cells open to the hold
repair (top-route-15) they fell to 183, and sign-off read +37.5 ps setup and
+5.8 ps hold, with DRC clean.

Two faults came from stitching the chains again after the tree, leaf by
leaf. A sequencer chain ended on the register of ``cpr_ready``, whose net
then also carried the scan output, and the sequencer's timing view gave
``scan_out[0]`` a 700 ps arc, so the top's function mode missed setup by
166 ps at ``scan_out[16]`` (top-route-16). No chain ends on a port register
now. Then the top's detailed placement had hung the input of an inverter of
the register block on the fabric chain's scan output buffer, and the second
stitching moved that buffer to another flop: ``access_mask[5]`` of the core
half took the fabric half's ``access_write``. Sign-off's rtl, equivalence,
crossings and gate-level checks all failed on it (top-signoff-9, stopped).
The chains now keep the last flop and scan output buffer of their first
stitching. The top then had 157 hold buffers (top-route-17), and the
release record gives its sign-off.

Release 1.4: hold repair to the partitions' hold budgets
---------------------------------------------------------

Flat timing now judges every partition port against its hold budget, and
on the release 1.3 layouts (a clean build of commit ce7fd08) it failed on
two, in both modes and both revisions::

    FAIL func  FF input u_bank3/ack_ready: earliest 68.7 ps against its -min of 80 ps (-11.3 ps)
    FAIL func  FF output u_cseq/rel_data: required until 7.7 ps, held until 0 ps by its -min of 0 ps (-7.7 ps)

The top's hold repair now reads a budget view of each partition as the
early library of each corner (the specification, section Partition
ports). Four builds of the top on the release 1.3 partitions, from the
clock stage on, tried where that repair starts. Setup and hold are the
flow's after detailed routing, with the budgets, except for top-budget-4,
whose top sign-off timed (``--only timing``):

============= ===================================== ============ ================
Run           Budget views read from                Hold buffers Setup / hold
============= ===================================== ============ ================
top-budget-1  the clock stage                       506          +45.7 / +4.4 ps
top-budget-2  global routing, buffers only          751          +47.5 / +5.2 ps
top-budget-3  global routing, with the delay cells  421          +46.2 / +3.7 ps
top-budget-4  the routed repair                     280          +50.6 / +2.5 ps
============= ===================================== ============ ================

On the clock stage's placement estimates the repair found 265 failing
endpoints and put in 492 hold buffers, and it also resized 14 channel
repeaters and 12 timing buffers into delay cells, which the cell count did
not know until its rules took them. At global routing 122 endpoints took
555 buffers, or 238 with the delay cells. On the routed wires 65 endpoints
took 117, and top-budget-1 had still left bank 1's report data 17.5 ps
clear of hold at the fast corner, so most of the difference is repair on
estimates. The flow keeps top-budget-4, whose 280 hold buffers (163 in
release 1.3) stay within the top's bar of 329: 88 on the sequencer's
released records, 23 on bank 3's ACK and report data and 4 in front of
partition inputs are new. Flat timing on it passes in both modes, at both
corners and in both revisions, with bank 3's ``ack_ready`` at 94.2 ps and
the sequencer's ``rel_data`` required until -11.8 ps, and setup and hold
across the levels as in release 1.3 (+48.5 ps and +2.6 ps). The whole
sign-off of the rebuilt top was not run.

