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
