Second revision of the bank: the ECO
====================================

The ECO stage (``make eco``) opens the signed-off base bank and makes the
out-of-range rule in its metal and vias alone. Since release 1.4 the new
logic is wired from the bank's spare cells, the new register is a spare
flop, and the base gates that the change no longer needs are tied off as
spares. The stage then routes the changed nets alone with every other net
held (section Routing with every other net held). The specification's
section Second revision (ECO) gives the change. Up to release 1.3 the ECO
added new cells and swapped the changed write enables' cones to the low
threshold. Those trials follow the runs on the spare cells.

Metal-only ECO on the spare cells
---------------------------------

These runs were made in one build folder (``/var/cache/scallop/h18a/build``)
on the base bank with the spare cells of commit 6dfd4e6 and the
low-threshold cones. bank-eco-8 to bank-eco-10 ran at commit 1c60d45,
bank-eco-11 to bank-eco-14 at commit 8dd14c9, after a merge of main that
changed the flow's reports but left the base layout as it was (sign-off's
slack of the base read the same before and after), and bank-eco-15 at
commit 432b0bd, after the merge of the routing with every other net held.
bank-eco-11 and bank-eco-12 were trial edits of the ECO script that were
not kept. Up to bank-eco-14 the ECO's routing step was still the
incremental global and detailed route of release 1.3. Setup of the
ECO's endpoints is read from the stage's own report
(``reports/eco.endpoints.txt``), the flow's timer at the slow corner on the
extracted wires, for every register whose D pin the ECO moved.

The first runs repeated the compare's last gate for each pair of lanes and
for the context lane and took out of range from an OA21 of its own, as the
new-cell ECO had done. Their worst endpoint was a lane's write enable,
whose path from the forwarded expected count passes the four levels of the
compare and the lane's OA21. A group holds one OAI21 and one OA21, so those
copies took the spares nearest the context lane from the compare's other
levels, and the tree spilled into groups 15 um away, where a NOR2x1 drove
9 fF at a 116 ps slew (bank-eco-10)::

     0.6486 ^ _08597_/Y (AO21x1_ASAP7_75t_L)          expected count bit, forwarded
     0.6933 v spare_g08_nor2_2/Y (NOR2x1_ASAP7_75t_L)  bit term
     0.7591 ^ spare_g07_nor2_1/Y (NOR2x1_ASAP7_75t_L)  pair of bits
     0.8238 v spare_g17_nand2_2/Y (NAND2x1_ASAP7_75t_L) half
     0.8832 ^ spare_g09_oai21_1/Y (OAI21x1_ASAP7_75t_L) whole, copy of lanes 2 and 3
     0.9285 ^ spare_g17_oa21_1/Y (OA21x2_ASAP7_75t_L)  lane 2 write enable
     7.4 slack (MET)

Settling the spares by the sum of distances to their nets, with trades
between used spares of one kind, had gained 2.7 ps over the nearest free
spares. Fewer gates near the compare gained more: an inverter for out of
range, then one copy for two pairs of lanes, then a single last gate. In
bank-eco-13 the compare is no longer on the worst path, which runs through
the base's own qualifier to the lane's OA21::

     0.8797 ^ _12510_/Y (AND2x2_ASAP7_75t_L)           the base's write enable
     0.9148 ^ spare_g12_oa21_1/Y (OA21x2_ASAP7_75t_L)  lane 3 write enable
     22.7 slack (MET)

============ ================================================= ============ ==========================
Run          Base, last gate and spare choice                  Worst ECO    Endpoint
                                                               endpoint
============ ================================================= ============ ==========================
bank-eco-8   no cones, three copies, settled                   -15.6        ``u_lane1.m_write``
bank-eco-9   cones, three copies, nearest free spares          +4.7         ``u_lane0.m_write``
bank-eco-10  cones, three copies, settled                      +7.4         ``u_lane2.m_write``
bank-eco-11  cones, three copies, out of range by an inverter  +12.9        ``u_lane2.m_write``
bank-eco-12  cones, two copies                                 +18.1        ``u_lane1.m_write``
bank-eco-13  cones, one last gate                              +22.7        ``u_lane3.m_write``
bank-eco-14  no cones, one last gate                           +7.2         ``u_lane3.m_write``
bank-eco-15  cones, one last gate, changed nets alone on M2-M4 +13.7        ``u_lane3.m_write``
bank-eco-16  as bank-eco-15, crowded spares passed over        +9.3         ``u_lane3.m_write``
============ ================================================= ============ ==========================

The runs without cones took the spare base of commit 6dfd4e6 as it is. The
settling is greedy, and the order in which the script asks for the gates
moves the result by a few ps: with the last gate and the out-of-range
inverter asked for before the lanes' OA21, bank-eco-13 read +17.7 ps.

Sign-off's slack check on bank-eco-13 (``signoff run
signoff/rsp_bank_eco.toml --only slack``) read the worst ECO endpoint, the
same write enable, at +36.6 ps, and the revision's worst setup slack on a
base path, the ACK FIFO's entry gate from ``ack_ready``::

    figures: period_ns=0.8333 setup_slack_ns=0.023073 hold_slack_ns=0.006026

The base bank of the same build read +22.7 ps and +6.0 ps in the same
check. The cones hold 428 cells, of which 371 were swapped and 57 were of
the low threshold already. They add 0.36 uW of leakage at the typical
corner (``make eco-base-leakage``)::

    371 cells swapped: leakage 41.21 nW before, 396.87 nW after, +355.66 nW

In bank-eco-13 the stage used 47 spares and tied off 5 base cells, the two
gates and three ties that held the ACK FIFO's out-of-range flag at zero. 98
nets changed. ``make eco-changes`` read, against the base bank's layout::

    added 0, removed 0, resized 0, moved 0 (placed logic, without fill, taps and end caps)
    kinds with less than half free: 0

========================= ====== ==== ====
Spare kind                Spares Used Free
========================= ====== ==== ====
NAND2x1_ASAP7_75t_L       36     8    28
NOR2x1_ASAP7_75t_L        36     11   25
INVx2_ASAP7_75t_L         36     5    31
AOI21x1_ASAP7_75t_L       18     3    15
OAI21x1_ASAP7_75t_L       18     5    13
OA21x2_ASAP7_75t_L        18     6    12
AND2x2_ASAP7_75t_L        18     4    14
AO21x1_ASAP7_75t_L        18     2    16
OR2x2_ASAP7_75t_L         18     1    17
AO22x1_ASAP7_75t_L        18     1    17
BUFx2_ASAP7_75t_L         18     0    18
XOR2x1_ASAP7_75t_L        18     0    18
SDFHx1_ASAP7_75t_R        8      1    7
========================= ====== ==== ====

The new register is ``spare_ff04``, on a leaf of the context lane's M gate
beside the leaf of ``m_qualified``, and the map reads
``spare_ff04 u_ctx.m_out_of_range$_DFF_P_``. The four chains still shift
623 flops each (``scripts/scan_shift.py trace`` on the ECO's netlist).
``make eco-equiv`` proved the netlist equal to the patched RTL. The first
attempt on a trial base failed it: the repairs had swapped the like pins of
the ECN bit's output multiplexer, so the slice took the ring's head for the
push select. The pins are now told apart by their nets. With the free spare
flops in the netlist the checker then gave no answer, and it proved the
netlist equal once they were held out (``tools/hold_out_spares.py``).
Sign-off's own equivalence check failed with the patched netlist's
synthesis as its reference, which holds the spare flops as free ones and
pairs them by name (bank-eco-10)::

    fail registers: 1 of 2503 registers' next states differ from the synthesised netlist: spare_ff04

It passed (6 of 6 items) once its reference named ``m_out_of_range`` as the
spare flop and left that flop's free copy out (``synth_spares.v``). The
frozen check passed (7 of 7 items) with ``base_layers``, ``placement`` and
``clock_tree`` kept and no exception. Both passed again on bank-eco-13. The
stage's router reported no DRC marker. The other checks of the second
revision, the held metal layers among them, were not run on this build.

The routing with every other net held, merged after bank-eco-14, first
stopped on bank-eco-13's connectivity: a minimum-area fault on M4 of
``net348``, a select net of the ACK FIFO's ring that lost the input of a
tied-off gate and whose wires reach M6, was left after the second pass with
no held net to release::

    violation type: Min Area
        srcs: net:net348
        bbox = (58.1010, 2.9280) - (58.1770, 2.9520) on Layer M4

The branch to the lost pin came off down to its via pad, which the held V4
cut keeps. A tied-off gate's input on a net that reaches above M4 now stays
on its net (four inputs of ``_11040_`` and ``_11041_``). Sign-off's frozen
check then counted four cells as removed, the three ties of the old flag
and the used spare flop's tie, whose outputs had been taken off their nets.
They keep their nets now. bank-eco-15 routed clean over the die in two
passes, with three held nets released beside pins (``_01934_``,
``_06034_``, ``scan_enable_0_72``). Its wiring check
(``reports/eco_masks.txt``) read::

    nets held exactly: 9172; changed and routed again: 97; removed: 6
    masks changed: M1 V1 M2 V2 M3 V3 M4
    masks held: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

========== ====== ===================================================================
Check      Result Figures
========== ====== ===================================================================
frozen     PASS   17 of 17 items, with V4 and M5 to M9 held: cells added, removed,
                  resized and moved 0, nets rerouted 106
equiv      PASS   6 of 6 items
slack      PASS   setup +22.5 ps (the ACK FIFO's entry gate from ``ack_ready``),
                  hold +6.0 ps, the worst ECO endpoint ``u_lane3.m_write`` +30.6 ps
========== ====== ===================================================================

``make eco-equiv`` proved bank-eco-15 equal to the patched RTL, the four
chains shift 623 flops each, and the spares used are those of bank-eco-13.
The other checks of the second revision were not run on this build.

The picture (``make runs/rsp_bank_eco.png``) shows the bank's SRAMs and
the spares that the ECO used alone: the compare and the qualifiers in
the groups below the context SRAM and its neighbours, the errored bit's
terms further south, and the out-of-range flag's FIFO slice near the
output FIFO at the south edge.

.. image:: rsp_bank_eco.png

Spares with crowded pins
~~~~~~~~~~~~~~~~~~~~~~~~

bank-eco-15 still routed three nets that the change does not touch. Its
second pass overwrites the first pass's markers, so we ran the first pass
again in a scratch folder of the same build (bank-eco-route-7). The three
markers over the die are one end-of-line fault on M2 between two changed
nets::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_03387_ net:eco_45_y
        bbox = (57.2810, 8.2440) - (57.3070, 8.2620) on Layer M2

Both end on ``spare_g04_ao22_1``, the AO22 of the out-of-range flag's
output register, ``_03387_`` on B1 (the ECN bit's select complement) and
``eco_45_y`` on B2 (the ring's head). Five held M2 wires cross that spare
(``_01934_``, ``scan_enable_0_72``, ``_06034_``, ``_02075_`` and
``net343``), and they leave B1 and B2 a single free M2 track between them,
at y = 8.253 um. Two branches on one track 54 nm apart can't keep the
end-of-line rule, so the router needed the three held nets beside it
moved.

The edit stage now passes over such spares. ``scripts/spare_access.py``
reads the base bank's routed DEF and, for each signal pin of each spare
gate, counts the M2 tracks over the pin that no other net's M2 comes within
45 nm of. The spare groups' tie nets don't count, since the change routes
them again. A spare is crowded where a pin has no free track, or where two
pins are left with one and the same track. Three of the 270 spare gates
are crowded (``spare_g04_ao21_1``, ``spare_g04_ao22_1`` and
``spare_g17_ao22_1``), and of the 46 spare gates that bank-eco-15 used,
only ``spare_g04_ao22_1``. A pin with a single free track of its own
routes clean, as three pins of used spares show (A of ``spare_g08_inv_2``,
A2 of ``spare_g11_aoi21_1`` and B of ``spare_g11_nand2_1``). The bank's
release limit is now 0, so that any release fails the routing step. The
second pass of bank-eco-15, run again from its patched DEF with its three
releases (bank-eco-route-8), now stops there::

    ERROR: eco_route: 3 held nets released, over the limit of 0

bank-eco-16 is ``make eco eco-changes eco-equiv`` at commit 32a1939 in
``/var/cache/scallop/h21/build``, seeded from a build of commit 8e854c0
whose base bank it kept. The AO22 moved to ``spare_g03_ao22_1`` with its
inverter to ``spare_g03_inv_1``, and the settling moved one AO21 of the
errored bit from ``spare_g13_ao21_1`` to ``spare_g14_ao21_1``. The other 44
spares are those of bank-eco-15. The first pass routed clean::

    eco_route: 0 violations left, besides 54 of kept nets against their own held wires and 12 on held wires cut at a tap
    eco_route: 0 held nets released, at most 0
    eco_drc: 0 violations over the die
    nets held exactly: 9175; changed and routed again: 101; removed: 2
    held nets released beside blocked pins: 0

======================== ============================ ===========================
Figure                   bank-eco-15                  bank-eco-16
======================== ============================ ===========================
routing passes           2                            1
held nets released       3                            0
nets held exactly        9172                         9175
masks changed            M1 to M4, V1 to V3           M1 to M4, V1 to V3
cells added, removed,    0                            0
moved, resized
flow, worst ECO endpoint +13.7 ps ``u_lane3.m_write`` +9.3 ps ``u_lane3.m_write``
flow, ``out_data[123]``  +41.1 ps                     +14.7 ps
======================== ============================ ===========================

The flow's figures are from ``reports/eco.endpoints.txt`` at the slow
corner. The bank-eco-15 column is read from the build that seeded this one.
The lane 3 path passes none of the moved spares. It lost 4.4 ps to its
wires, half of it at ``u_issue.r_same_row_m``'s QN, whose net
``_02460_`` is a changed net and, routed again among other neighbours, now
loads the flop with 0.4 fF more. The out-of-range flag's output register
lost 26 ps, since its AO22 now sits 15 um further west, in the next group
of the grid. ``make eco-changes`` read 0 added, removed, resized and moved
and no kind below half free (the AO22 has 17 of 18 free), and ``make
eco-equiv`` read EQUIVALENT. Sign-off on bank-eco-16 (``signoff run
signoff/rsp_bank_eco.toml --only frozen,routing,drc,lvs,equiv,slack``,
in ``/var/cache/scallop/h21/so-1``)::

    figures: wire_length_um=62749 period_ns=0.8333 setup_slack_ns=0.020321 hold_slack_ns=0.006048

========== ====== ===================================================================
Check      Result Figures
========== ====== ===================================================================
frozen     PASS   17 of 17 items, with V4 and M5 to M9 held: cells added, removed,
                  resized and moved 0, nets rerouted 103
routing    PASS   6 of 6 items: 0 of 9276 signal nets open, 0 shorts, 0 violations
drc        PASS   3 of 3 items, 258 rules
lvs        PASS   7 of 7 items
equiv      PASS   6 of 6 items
slack      PASS   setup +20.3 ps (``ack_ready`` to ``u_ack_fifo.out_data[123]``),
                  hold +6.0 ps, ``u_lane3.m_write`` +25.4 ps
========== ====== ===================================================================

Sign-off's worst setup path of the second revision is now an ECO endpoint,
``ack_ready`` to ``u_ack_fifo.out_data[123]`` through the moved AO22, at
+20.3 ps, against the base path at +22.5 ps in bank-eco-15. The lane
write enables read +25.4 ps (``u_lane3.m_write``). The other checks of
the second revision, the top's among them, were not run on bank-eco-16,
and the picture above shows the spares of bank-eco-15.

Release 1.0 to 1.3: new cells
-----------------------------

The runs below were judged by the sign-off
command's slack check (``signoff run signoff/rsp_bank_eco.toml --only
slack``) on each trial. The layout tool's own report at the end of the
stage gave the base layout's figures to the tenth of a picosecond in every
trial, so it did not time the new cells, and it was not used.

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

What the ECO changed in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The sign-off of the second revision's bank, with every check, is in the run
table and the top's sign-off record.

Routing with every other net held
---------------------------------

Up to release 1.3 the stage ended with an incremental global and detailed
route on M2 to M6 in the edited database. That route also moved
neighbouring nets and clock trunks, so the change touched every mask up to
M6, and a metal-only revision could hold none of them. The stage now routes
the changed nets in a session of their own, in which every other net is a
special net with its base shapes, and splices their wires into the patched
DEF (the specification's section Second revision (ECO), Routing of the
change). The trials below ran on release 1.3's ECO connectivity, which
still adds 45 cells and removes 5, in the build seeded from the release 1.3
build of commit a8447bc. The stage is meant for the change made from spare
cells, whose connectivity it reads in the same way.

================= ================================================ =========== ======================
Run               Change                                           Violations  Masks changed
                                                                   left
================= ================================================ =========== ======================
bank-eco-route-1  the 90 changed nets routed again whole on M2     6, then 0   M1 to M6, V1 to V5
                  to M4; 5 held nets released in a second pass
bank-eco-route-2  as route-1 in one pass, on M2 to M5 and on M1    9 and 4     (not spliced)
                  to M4
bank-eco-route-3  every changed net with base wires keeps them     16, then 4  (failed)
                  where they still serve; gained pins joined at a
                  tap on them
bank-eco-route-4  only the 14 changed nets whose base wires reach  9, then 0   M1 to M5, V1 to V4
                  M5 or M6 keep them
bank-eco-route-5  an upper piece that hung on a lost pin joined    12, then 0  M1 to M4, V1 to V3
                  again from a tap of its own
bank-eco-route-6  as route-5 on M2 to M3                           12, then 9  (failed)
================= ================================================ =========== ======================

Violations are the router's own count in route-1 and route-2, and from
route-3 on those of the router's checker over the spliced die, after the
first pass and after the last.

In bank-eco-route-1 six violations stayed through three rounds of detailed
routing, all at the pins of ``eco_20`` (an AO221x2 of the PSN compare),
which the legalizer had put under four held M2 wires::

    violation type: Short
        srcs: net:_03675_ net:eco_15_y
        bbox = (38.5870, 25.5240) - (38.5970, 25.5420) on Layer M2

A higher top layer or M1 did not help (route-2), since the pins, not the
tracks, were covered. The second pass released the held nets beside the
violations (``_00067_``, ``_00249_``, ``_01424_``, ``_01802_``,
``_02922_``) and routed clean. The changed nets' old wires then came off
whole, and with them 360 shapes on M5, 99 on M6 and their V4 and V5 cuts,
of the fourteen changed nets that reached that high. Six of these gain a
load (``net334`` with 48 pins, ``scan_enable_0_56``), three trade one load
for another and five lose loads, such as ``_05455_``, whose loads at the
D pins of the ACK FIFO's three stale-flag entries go back to the stale
register.

Route-3 kept the wires of every changed net that had any (39 of 45), and
took off only the branches to lost pins. Four violations stayed in the
second pass, two cut spacings beside kept wires and two shorts at the tap
of the changed clock leaf, all on nets that lie on M4 and below. Routing
such nets again whole changes no mask that the change does not need
anyway, so route-4 keeps only the fourteen nets that reach M5 or M6.
Their branches to lost pins left two V4 cuts and three M5 shapes of
``_05455_`` off, because its branch to the lost loads reached the rest of
the net only through one of those loads' cells. Route-5 keeps that upper
piece as a stub and joins it again, and no mask above M4 changes. Its first
try kept a V3 cut beside the piece's M4 wire and left its M3 pad alone,
below the minimum area::

    violation type: Min Area
        srcs: net:_05455_
        bbox = (55.4400, 10.2670) - (55.4580, 10.3010) on Layer M3

Only wires now stay for an upper wire's sake. Route-6 shows that M3 alone
does not serve. The router's own report of its last
pass holds 62 violations of kept nets against their own held wires and 15
on held wires cut at a tap, which are not violations once the net is one
again, and nothing else. Over the spliced die the router's checker found
none.

The run of record is bank-eco-route-5, remade whole by ``make eco
eco-changes`` at commit 218cb3c in 51 s on four threads, for the edit
session, two routing passes, the final database, the GDS and the change
count. Detailed routing took 22 s of the first pass, in three rounds, and
2 s of the second. Its wiring check (``build/eco/rsp_bank/reports/eco_masks.txt``)::

    nets held exactly: 9113; changed and routed again: 90; removed: 5
    held nets released beside blocked pins: 4 _00249_ _01424_ _01802_ _02922_
    masks changed: M1 V1 M2 V2 M3 V3 M4
    masks held: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

============================= =================== ===================
Figure                        Incremental route   Changed nets alone
                              (release 1.3)       (bank-eco-route-5)
============================= =================== ===================
nets that differ from base    650                 94 (90 changed, 4 released)
masks changed                 M1 to M6, V1 to V5  M1 to M4, V1 to V3
violations left by the router 0                   0 over the die
check_antennas                0                   0
============================= =================== ===================

The first figure is the count of nets whose wires the incremental route took
off, by its own log (GRT-1278). M1 and V1 change
because each pin that gains or loses a connection gains or loses a V1 cut
and its M1 pad. The four released nets lie on M2 to M4, beside the pins of
new cells that the legalizer placed under base wires, and a change made
from spare cells should release none. The router's checker also notes two
places where a new wire lies within a clock net's non-default spacing, which
the router session cannot see (the LEF's spacing is kept).

Sign-off's checks were run one at a time on this layout
(``signoff run signoff/rsp_bank_eco.toml --only CHECK``):

========== ====== ===========================================================
Check      Result Figures
========== ====== ===========================================================
frozen     PASS   V4 to V8 and M5 to M9 held, 0 changes each; 98 nets
                  rerouted by its count
routing    PASS   no open, no short, no rule of the LEF broken
drc        PASS   36 of 56 windows
lvs        PASS   metal and vias traced to the cells' pins
antenna    N/A    the kit has no antenna rules
slack      PASS   setup +33.3 ps, hold +2.7 ps (+33.7 and +2.6 ps after the
                  incremental route, bank-eco-signoff-8)
========== ====== ===========================================================

The frozen table still excepts the new flop and the removed gates, and it
does not keep ``base_layers``, which the ECO's added cells would fail until
the change is made from spare cells. Equivalence, the rest of sign-off and
the project's own checks, the scan shift among them, were not run on this
layout. The route changes no connection that the edit session made.

Release 1.4 run
---------------

The release run at commit 4578cb6 made the second revision from the
signed-off base bank of the same run, with the settings of bank-eco-16:
47 spares used, 5 base cells tied off, 3 spare gates with crowded pins
passed over, no cell added, removed, moved or resized, and no held net
released. The first release run, at commit f8906b0, had routed the same
nets, but its splice left the new branch of the kept net ``_00486_`` apart
from the kept wiring in the DEF's reading, and sign-off's parasitics
check failed on it (bank-eco-signoff-9, the release 1.4 record). The
splice now orders such a branch from a point of the kept wiring, and the
stage checks its extraction:

::

    eco_route: 0 held nets released, at most 0
    eco_drc: 0 violations over the die
    eco: slow setup 9.3 (0.0), slow hold 9.0 (0.0), fast setup 158.0 (0.0), fast hold 7.2 (0.0)
    spef_open_nets: 9238 nets with resistors in build/eco/rsp_bank/final.spef, 0 open
    masks changed: M1 V1 M2 V2 M3 V3 M4
    masks held: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

Sign-off of the second revision's bank passed every check
(bank-eco-signoff-10): frozen with ``base_layers`` and the held layers V4
to M9 and no exception (cells added, removed, resized and moved 0, 103
nets rerouted: the 101 changed and 2 that the change removed), equiv
against the patched netlist named through the spare map, parasitics,
routing, DRC and LVS, and slack +20.2 ps setup and +6.0 ps hold. The
worst setup path runs from ``ack_ready`` to ``u_ack_fifo.out_data[123]``,
the out-of-range flag's FIFO output register, whose AO22 spare stands in
group 3, about 15 um from the one that bank-eco-15 took. ``make
eco-equiv`` proved the ECO's netlist equal to the patched RTL. The spare
table of the second revision's hand-off lists the 47 used spares, and at
least half of each kind is free (OA21 12 of 18 the least).

