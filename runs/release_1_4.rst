Release 1.4: spare cells, a metal-only second revision, hold budgets that the top keeps
=======================================================================================

Release 1.4 puts spare cells into every level, makes the second revision
again as a change of the bank's metal and vias alone, holds the top's hold
repair to the partitions' hold budgets, and brings the flow's own timing
into line with sign-off's. The RTL and the testbench did not change.
``make signoff`` on a clean checkout of commit 4578cb6 gave SIGNOFF PASS at
every level of both revisions (bank-signoff-19, cseq-signoff-14,
top-signoff-16, bank-eco-signoff-10, top-eco-signoff-8), with the
project's own checks passing on both and the timing correlation written
for every level. The hand-off of the second revision then stopped on its
input check:

::

    FAIL handoff eco: sign-off of rsp_top_eco (build/signoff/rsp_top_eco) did not read build/eco/rsp_bank/views/rsp_bank.lef as it is now

The second revision's top is signed off with the base bank's abstract, and
the ECO's own abstract, written from a database read from the spliced DEF,
lists the same statements with the supply pins in another place (the two
files agree line for line once sorted). Commit 127c683 hands over the base
abstracts in both revisions; it was pulled into the same checkout and
``make handoff`` built both folders (top-handoff-9). On that build
``signoff run CONFIG --release``, each with its own output folder, gave
SIGNOFF PASS at every level of both revisions (bank-release-8,
cseq-release-8, top-release-8, bank-eco-release-8, top-eco-release-8).
Every figure that includes an SRAM rests on the kit's typical-only SRAM
views and is an estimate.

A first release run at commit f8906b0 gave the same base levels
(bank-signoff-18, cseq-signoff-13, top-signoff-15, byte for byte the same
layouts), but the second revision's sign-off failed one check
(bank-eco-signoff-9):

::

    FAIL  parasitics   0 of 3 items passed, 33 s
            fail SS: 1 of 9237 loaded nets have no or partial parasitics (unrouted or open?): _00486_

``_00486_`` is a changed net that keeps its base wires above M4, and the
router reached its tap from a point inside the tap's wire. The DEF joins
a path to the wires before it only where it starts on one of their
points, so the new branch to ``spare_g08_inv_2`` was read as a piece of
its own, and extraction left it apart from its driver (routing, DRC and
LVS had passed, since the shapes touch). Commit 4578cb6 orders such a
branch from a point of the kept wiring, and the ECO stage now checks its
own extraction for open nets (``scripts/spef_open_nets.py``, 0 open in
the release run). The first run's DEF, extracted again in a scratch
session, gave that one open net, and the same routing spliced by the
fixed script gave none.

Spare cells
-----------

Each level carries groups of spare gates and spare flops (the
specification, section Spare cells). The first bank with spares
(bank-spares-1) inserted the spare flops at global placement, and
sign-off's ``equiv`` failed on six of them as undecided registers, since
the synthesized netlist it compares with had no partner for them:

::

    ERROR equiv        5 of 6 items passed, 47 s
            error registers: 6 of 2500 registers' next states are undecided: spare_ff02, spare_ff03, ...

The spare flops are now added to the synthesized netlist, each with its
tie, on the clock net of a named register behind a gate, and the floorplan
sizes the core without them, so the outlines stay release 1.3's
(bank-spares-2 and every run after it). The gate groups are inserted at
global placement.

============================== ========= ========= =========
Spare cells                    Bank      Sequencer Top
============================== ========= ========= =========
gate groups (grid, clusters)   18 (10,8) 14 (10,4) 25 (18,7)
spare flops                    8         8         16
cells with ties                322       254       457
share of placed cells          3.7%      3.0%      3.0%
============================== ========= ========= =========

The spare flops lengthen the chains (bank 623, sequencer 453 and 454,
longest ``core_clk`` chain 672 flops, load 3.36 us at 200 MHz).

The sequencer, placed again with its spares, drew 0.346 mW of logic power
at idle with release 1.3's tree settings, 8.8% above release 1.3's
0.318 mW (the project's idle bench on the first spare-cell build).
Six trials in scratch builds (sign-off's ``--only slack,electrical`` and
``make idle-power``) read the tree:

============= =========================================== ========== =============
Run           Tree                                        Idle logic Hold buffers
============= =========================================== ========== =============
cseq-clock-10 buffers x4 and x6f only                     0.353 mW   265
cseq-clock-11 clusters of 40 sinks, 25 um                 0.319 mW   261
cseq-clock-12 clusters of 40 sinks, 20 um                 0.346 mW   165
cseq-clock-13 clusters of 30 sinks, 25 um                 0.319 mW   261
cseq-clock-14 25 um, BUFx12f tap on the SRAM branch       0.320 mW   229
cseq-clock-15 25 um, BUFx16f at each SRAM pin             0.319 mW   261
============= =========================================== ========== =============

Clusters of 25 um take the idle power back, but clock the registers 7 ps
earlier against the SRAMs at the fast corner (83.4 against 87.6 ps), so
hold at the SRAM inputs took 96 more buffers, over the bar of 245. A
stronger tap buffer on the SRAM branch brings the registers 2 ps later
again; that tree (cseq-clock-14) is the release's, at 0.320 mW with 229
hold buffers.

Second revision
---------------

The ECO now wires its logic from 47 of the bank's spare cells and ties off
the five base cells that the change no longer needs, so it adds, removes,
moves and resizes no cell (``make eco-changes`` and sign-off's frozen
check: ``cells_added`` to ``cells_moved`` all 0, 103 nets rerouted). The
new register is
``spare_ff04`` on a leaf of the context lane's M gate, and the ECO's map
(``spare_map.txt``) gives it the RTL name ``u_ctx.m_out_of_range`` for the
equivalence proof and the change count. Only the changed nets are routed,
with every other net held, and no held net is released (9,175 nets held
byte for byte, 101 changed, 2 removed; the masks that change are M1 to M4
and V1 to V3). Three spare gates whose pins the base wires crowd are
passed over.
The second revision's frozen check holds the base layers and the masks
V4 to M9 with no exception. The ECO's run record gives the trials and the
masks changed.

Partition hold budgets
----------------------

The top's routed hold repair reads the partitions' budget views, so a
partition port outside its budget is repaired at the top (the top's route
record). Flat timing judges every partition port against its budget in
both modes at both corners and fails otherwise; in the release run every
port is within it (the nearest are the bank's ``cpr_ready``, 13.5 ps
above its ``-min`` at the fast corner, and the bank's ``scan_out``,
required 23.9 ps less long than it is held). The repair takes the top to
411 hold buffers, 219 of them in front of registers that take partition
outputs, over the bar of 329 (listed in the README). The integration
notes' section
Partition hold budgets has the table.

Timing correlation
------------------

The final stages now time their extracted wires, read for each corner.
``make timing-correlation`` on the release build (``correlation.txt`` of
each level) gives the flow's final figures against sign-off's, worst
slack in ps:

============ ========================= ========================= ============================
Level        Setup SS: sign-off, flow  Hold FF: sign-off, flow   Largest difference, any mode
                                                                 and corner, and its cause
============ ========================= ========================= ============================
bank         +22.7, +20.2              +6.0, +7.1                2.4 ps, extraction
sequencer    +42.7, +41.6              +3.3, +2.5                1.1 ps, extraction
top          +33.1, +30.7              +1.6, +2.0                6.7 ps at FF setup, an output
                                                                 port's reference clock
second bank  +20.2, +9.3               +6.0, +7.2                10.9 ps at SS setup,
                                                                 extraction of the ECO's wires
============ ========================= ========================= ============================

The two differences over 5 ps both make the flow the harsher: the top's
output port reading (the correlation record) and the flow's extraction of
the ECO's new wires, about 10% heavier than sign-off's, on the second
revision's ``out_data[123]`` and lane 3 write enable paths.

Results
-------

The README's table sets release 1.3 against 1.4. Power at the workload is
within 0.5% of release 1.3 at every level (bank 12.87, sequencer 8.16,
top's own cells 5.90, block 65.53 mW, sign-off's power check), and the
logic at idle within 1.5% (bank 0.334, sequencer 0.320, top 1.547, block
3.21 mW, ``make idle-power``). The spare cells leak 0.29 uW in a bank,
0.22 uW in the sequencer and 0.40 uW at the top at the typical corner,
from sign-off's instance tables. Hold buffers: bank 339, sequencer 229,
top 411.

Not run or open
---------------

* The top's hold buffers exceed release 1.1's bar (411 against 329), from
  the budget views' 0-ps output budgets.
* The routed hold margin that the correlation derives is not applied (the
  specification, section Repair margins).
* The ECO's release limit has no bad input of its own in ``make
  test-own-checks``; it was seen to stop a routing pass in
  bank-eco-route-8. ``scripts/spare_access.py`` is shown passing over a
  crowded spare there (``tests/cases/spare_access_crowded.def``).
* Four inputs of the two tied-off base gates stay on their nets above M4,
  so those gates are not free spares.
