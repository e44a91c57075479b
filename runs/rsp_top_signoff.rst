Top sign-off on the signed-off partitions
=========================================

Once both partitions had given SIGNOFF PASS, the top was rebuilt from its
floorplan on their final views and GDS (make top-final) and signed off whole
(top-signoff-1). It passed 28 checks, the levels check among them, and
failed one::

    FAIL  ir           0 of 2 items passed, 876 s
            fail drop/VDD: 4.0581 % (at most 2.5), 28.4 mV at u_bank3 (162.297, 53.534)
            fail drop/VSS: 2.9097 % (at most 2.5), 20.4 mV at u_bank2 (75.897, 53.15)
    SIGNOFF FAIL rsp_top (not signed off): 28 passed; failed: ir

The earlier top runs (top-route-7) read 0.44%, because the partitions' own
power was not yet counted: their runs had not passed on the merged GDS. With
it, the workload draws 221 mW (46.4 mW in each bank, 24.5 mW in the
sequencer), and the worst drop sits over the banks, as the plan foresaw
(see the design review, DR-11). The bumps were 50 um apart per rail
everywhere. The plan's fix is to set them closer over the banks, from this
run.

Bumps at 35 um
--------------

Since the drop goes about with the square of the bump pitch, the next run
(top-signoff-2) set the bumps of each rail 35 um apart over the whole die,
on a 17.5 um checkerboard that still fits the 16 um pads. The grid itself
did not change. The top was rebuilt from its floorplan by make, and the
sources in the sign-off configuration were taken again from the flow::

    fail drop/VDD: 3.4197 % (at most 2.5), 23.9 mV at u_bank0 (75.897, 131.294)
    pass drop/VSS

============ ============== ==============
Rail         top-signoff-1  top-signoff-2
============ ============== ==============
VDD          4.06%          3.42%
VSS          2.91%          below 2.5%
============ ============== ==============

VDD fell by less than the square law gave. Its worst point lies inside
bank 0, so part of the drop is probably on the current's way down through
the partition's own grid, which the bump pitch does not shorten. The run
does not separate the two parts. The next step is
closer bumps over the banks with smaller pads, or wider M8 and M9 straps
there. The run also met an outdated pending row for VSS, which is removed.

============================== ================
Figure                         top-signoff-1
============================== ================
setup slack, func, SS          +44.1 ps
hold slack                     +10.6 ps
power, workload, all levels    221 mW
IR drop VDD / VSS              4.06% / 2.91%
DRC, LVS, routing              pass, pass, pass
levels, goals                  pass, pass
============================== ================

The DRC deck's run took 1,222 s of the run's 20 minutes. Flat timing across
the levels was not part of this run.

Where the drop comes from
-------------------------

To judge a grid without a layout run, ``make top-ir-estimate`` rebuilds the
top's grid on its floorplan from the flow's power script, with any setting
replaced (``GRID_SETTINGS``), gives each partition its workload power from
its sign-off run, and runs OpenROAD's static analysis with the bumps as
sources and the sheet and cut resistances that sign-off's grid analysis
uses. On the grid of top-signoff-2 it read 3.44% on VDD, against sign-off's
3.42%.

The analysis takes a partition's current into the top's grid at the nodes
where the top's M7 straps cross the partition's M6 supply pins. With M7 at
10.8 um there are few of them over each bank, and the drop follows their
number far more than the bump pitch: bumps 25 um apart on 12 um pads moved
VDD only from 3.44% to 3.35%. The estimates, VDD and VSS, each on the same
floorplan:

============ ============================================ ======= =======
Estimate     Grid                                         VDD     VSS
============ ============================================ ======= =======
v0           M7 10.8 um, M8/M9 1.6 um at 8.0, bumps 35 um 3.44%   2.42%
v0b25        as v0, bumps 25 um on 12 um pads             3.35%   2.17%
v1           M7 5.4 um, M8/M9 1.6 um at 5.2               1.63%   1.70%
v2           M7 3.6 um, M8/M9 1.6 um at 5.2               1.09%   1.50%
v3           M7 5.4 um, M8/M9 2.0 um at 6.0               1.72%   1.65%
v4           M7 2.7 um, M8/M9 1.6 um at 8.0               0.92%   1.73%
============ ============================================ ======= =======

Denser M7 straps bring the most. v1 was taken: it halves the drop, leaves
margin on both rails, and takes fewer of the M7 tracks, which the top's
signal routing also uses (it routes on M1 to M7), than v2 or v4.

The first layout with the denser grid (top-route-8) set M8 and M9 at 4 um,
with 0.4 um between the VDD and VSS straps. The router left 239 metal
spacing markers, 151 on M9 and 88 on M8, all between those straps: the
kit's rules ask 1.0 um between wires as wide as 1.6 um. With 1.0 um spacing
the smallest pitch that the grid generator takes is 5.2 um, which v1 uses.
top-route-9, the same grid on the RTL with the fabric-half request fix
(design review, DR-14), routed with no overflow after the first global
route iterations and no marker; its extracted timing gave +75.5 ps of setup
at the slow corner and +2.0 ps of hold at the fast one in the flow's own
report.

Sign-off with the denser grid
-----------------------------

A whole sign-off of top-route-9 (top-signoff-3) was stopped by a restart of
the machine after 13 checks had passed. The build folder was lost with it,
so every level was rebuilt by ``make signoff`` on a clean checkout of commit
bbc98ed. The partitions came out as in their earlier sign-off runs, and the
top's flow figures equalled those of top-route-9 to the tenth of a ps. All
three levels gave SIGNOFF PASS (bank-signoff-7, cseq-signoff-3,
top-signoff-4)::

    PASS  ir           2 of 2 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS rsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    pass drop/VDD 1.6431 % (at most 2.5), 11.5 mV at u_bank1 (162.297, 131.294)
    pass drop/VSS 1.6997 % (at most 2.5), 11.9 mV at u_bank2 (75.897, 53.15)

============================== ============== ============== ==============
Figure                         top-signoff-1  top-signoff-2  top-signoff-4
============================== ============== ============== ==============
IR drop VDD                    4.06%          3.42%          1.64%
IR drop VSS                    2.91%          below 2.5%     1.70%
setup slack, func, SS          +44.1 ps       +44.1 ps       +46.4 ps
hold slack                     +10.6 ps       +10.6 ps       +9.7 ps
power, workload, all levels    221.0 mW       221.0 mW       221.2 mW
top's cell area                2,925 um²      2,925 um²      2,936 um²
DRC, LVS, routing              pass           pass           pass
============================== ============== ============== ==============

The estimate of v1 (1.63% and 1.70%) was within 0.01 points of sign-off.
The setup and hold figures moved because the layout was redone from
synthesis, with the RTL fix of DR-14 in the top's fabric half and the new
grid.

The DRC deck ran on 118 of the die's 589 windows, as drawn by the command,
and reported the 16 rules that stock blocks also break without judging
them. The run in ``make signoff`` then stopped in the project's own checks:
scan shift, the four-state start and flat timing passed, but the target
table could not run, because it looked for the partitions' LEF at a path
that the flow no longer writes (``no LEF build/rsp_bank/rsp_bank.lef``).
An earlier build had left a stale copy there, which hid the error. The
table now reads the views that the top uses, and it ran on the same build
with every row met.

Repeat at the final commit
--------------------------

After the testbench gained ``release_collide`` and its completion bound,
and the flow library took over the duplicated floorplan, scan and corner
code, ``make signoff`` ran again on a clean checkout of commit 4e40872. The
layouts of all three levels were byte-identical to those of the first run
(final DEFs compared), and every level gave SIGNOFF PASS again
(bank-signoff-8, cseq-signoff-4, top-signoff-5) with the same figures, so
runs/signoff.csv did not change. The mutants check caught 30 of 30 drawn
mutants at every level, with 18 of 20 in the bank's control logic. The own
checks passed in the same run, the target table included, and flat timing
gave the figures of the own checks' record.

Release 1.0
-----------

The release run was ``make signoff`` on a clean checkout of commit 8fa2d86,
which carries the core reset's synchronizer into the fabric half (DR-15),
the top's flow without the repair buffers (DR-22), the completion delay
test (DR-23) and the second revision. It rebuilt both revisions to GDS and
signed off every level of both, in this order:

================== ============ ===== ===== ======= ====== ========
Run                Level        Setup Hold  IR drop Cells  Verdict
================== ============ ===== ===== ======= ====== ========
bank-signoff-10    rsp_bank     +24.5 +15.6 0.45%   10,904 PASS, 28
cseq-signoff-6     rsp_cseq     +37.6 +15.5 0.20%   9,059  PASS, 28
top-signoff-7      rsp_top      +48.2 +12.1 1.70%   17,477 PASS, 29
bank-eco-signoff-1 rsp_bank_eco +19.6 +15.6 0.45%   10,949 PASS, 29
top-eco-signoff-1  rsp_top_eco  +48.2 +12.1 1.70%   17,477 PASS, 30
================== ============ ===== ===== ======= ====== ========

Slack is in ps, the IR drop the worse rail, and the cells the level's own
placed cells. The last column counts the checks passed; the rest had
nothing to judge (antenna, rebuilt, faults and record, and frozen and levels
where they do not apply). The second revision's top passed its frozen check
against the base top's routed database and its levels check on
bank-eco-signoff-1. The base partitions' figures are those of bank-signoff-8
and cseq-signoff-4, since their RTL and flow did not change, and the top's
slack grew by 1.8 ps of setup and 2.4 ps of hold with the repair change.

The run's make target still failed, on one step: the check that the top's
sign-off settings hold the floorplan's bumps looked for them in the file
that no longer has them, since the settings moved into a file that both
revisions include. It was pointed at that file (commit 49b4b37) and then
passed on the release build::

    power_sources: pass, signoff/rsp_top.common.toml has the floorplan's bumps

The own checks and the hand-off views of both revisions were built in the
same run (the own checks record, top-handoff-2).

The release bars were then run at every level of both revisions on the
same build, each with its own output folder (``signoff run CONFIG
--release --out build/release/NAME``). Every run gave SIGNOFF PASS, and its
record check held the figures within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS rsp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_cseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsp_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0.1
-------------

Release 1.0.1 was ``make signoff`` on a clean checkout of commit 676f182. It
changed no RTL, constraint or layout script, only the testbench (a test-mode
check of the fabric half in ``reset_first_access``), the hand-off and the
project's own checks. It rebuilt both revisions to GDS in 57 minutes, and
every final DEF came out byte-identical to release 1.0 and every GDS the same
but for its dates. Every level of both revisions gave SIGNOFF PASS with the
figures of release 1.0, and ``runs/signoff.csv`` was rewritten unchanged:

================== ============ ===== ===== ======= ====== ========
Run                Level        Setup Hold  IR drop Cells  Verdict
================== ============ ===== ===== ======= ====== ========
bank-signoff-11    rsp_bank     +24.5 +15.6 0.45%   10,904 PASS, 28
cseq-signoff-7     rsp_cseq     +37.6 +15.5 0.20%   9,059  PASS, 28
top-signoff-8      rsp_top      +48.2 +12.1 1.70%   17,477 PASS, 29
bank-eco-signoff-2 rsp_bank_eco +19.6 +15.6 0.45%   10,949 PASS, 29
top-eco-signoff-2  rsp_top_eco  +48.2 +12.1 1.70%   17,477 PASS, 30
================== ============ ===== ===== ======= ====== ========

The mutants check kept the same survivors as before, two in the bank and
one at the top, which the specification's testbench section lists::

    note: survivor 10 (all): rtl/rsp_reset_sync.sv:23: u_regs.u_fabric.u_down_rst_sync.scan_mode stuck at 0 in '!scan_mode', in the logic of u_regs.u_fabric.u_down_rst_sync.test_off

This time every step of the make target passed, the own checks of both
revisions and the hand-off with its new checks included (the own checks
record, top-handoff-3). The release bars were then run at every level of
both revisions on the same build, each with its own output folder
(``signoff run CONFIG --release --out build/release/NAME``):

Every run gave SIGNOFF PASS, and its record check held the figures within
2% of ``runs/signoff.csv`` (bank-release-2, cseq-release-2, top-release-2,
bank-eco-release-2, top-eco-release-2)::

    SIGNOFF PASS rsp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_cseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsp_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

