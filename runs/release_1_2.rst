Release 1.2: outlines, partition pins and records
=================================================

Release 1.2 sizes the partitions again at the requirements' starting
utilization, places their pins from committed tables, and derives the top,
its bumps and the partitions' hold budgets again from the new abstracts.
The RTL and the testbench did not change. ``make signoff`` on a clean
checkout of commit 2ef2b2e gave SIGNOFF PASS at every level of both
revisions (bank-signoff-15, cseq-signoff-10, top-signoff-12,
bank-eco-signoff-6, top-eco-signoff-5), with the project's own checks
passing on both and the hand-off built (top-handoff-6). On that build
``signoff run CONFIG --release``, each with its own output folder, gave
SIGNOFF PASS at every level of both revisions (bank-release-5,
cseq-release-5, top-release-5, bank-eco-release-5, top-eco-release-5).
Every figure that includes an SRAM rests on the kit's typical-only SRAM
views and is an estimate.

An earlier release run, at commit 4243fe4, also passed at every level of
both revisions (bank-signoff-14, cseq-signoff-9, top-signoff-11,
bank-eco-signoff-5, top-eco-signoff-4, top-handoff-5), and four of its
release bars passed (bank-release-4, cseq-release-4, top-release-4,
bank-eco-release-4). Its bank drew 16% more logic power at idle than
release 1.1's, so the bank's clock tree was changed (below) and the
release ran again. The fifth bar of that run was stopped.

Outlines
--------

Release 1.1 kept release 1.0's partition outlines, which its gated
netlists filled to 49.0% (bank) and 53.0% (sequencer). The floorplan now
sizes each core from the netlist's cell and macro area at 52% and 54%. The
SRAM row still sets the width, so only the heights change, and the pins of
the south edge keep their offsets. The top follows from the new abstracts
at 1.7:1.

============================= ===================== =====================
Level                         Release 1.1           Release 1.2
============================= ===================== =====================
bank core, sites x rows       1,367 x 240           1,367 x 226
bank die                      74.90 x 65.88 um,     74.90 x 62.10 um,
                              4,934 um²             4,651 um²
bank utilization, start       49.0%                 52.0%
bank utilization, routed      56.4%                 59.7%
sequencer core, sites x rows  1,720 x 290           1,720 x 285
sequencer die                 93.96 x 79.38 um,     93.96 x 78.03 um,
                              7,459 um²             7,332 um²
sequencer utilization, start  53.0%                 54.0%
sequencer utilization, routed 57.3%                 58.3%
top die                       305.748 x 180.09 um,  297.108 x 174.96 um,
                              55,062 um²            51,982 um²
top aspect ratio              1.70:1                1.70:1
channels                      11.88 um and 11.50 um 11.88 um and 11.50 um
top's ingress column          37.9 um               29.3 um
top's white space             17,341 um² (31.8%)    15,650 um² (30.4%)
============================= ===================== =====================

Routed utilization counts the cells without fill, and the macros, over the
core. The top's white space is its core less the partitions, the six
channel blockages and its own cells (the target table). The partitions'
two rows, the channels and the south strip set the top's height and the
aspect ratio its width. The top's own cells take only 2,558 um², so the
white space lies mostly under the sequencer, east of the banks, and in the
strips above banks 0 and 1, where the sequencer is 15.9 um taller.

The smaller cores were judged at placement and global route before the
tree and routing. The placement's congestion estimate in the bank peaks at
the foot of lane 3's pin-access strip, at 110% of what detailed routing can
fill over one gcell (0.4% of the bank above 100%); release 1.1's peaked at
the same strip with 111% (0.1%). After the repairs of the global route
stage the tightest area is below lane 2's strip at 88% (bank-route-10) or
at the foot of lane 3's at 90% (the release), with one gcell edge one track
over the capacity kept for detailed routing and real tracks free. In the
sequencer the estimate peaks at the mouth of lane 1's strip at 109% (0.1%),
against 101% in release 1.1, and the global route ends at 93% to 94% below
the same strip. Placed slack at the slow corner, with ideal clocks and
estimated wires, was +61.8 ps in the bank and +76.2 ps in the sequencer
(+68.2 and +87.9 in release 1.1), so the runs went on to the tree and
routing. Detailed routing ended with no marker at every level.

Layout runs
-----------

Each run took the partitions from synthesis to GDS and their views, and
the top to GDS on those views. Every run has the outlines of release 1.2
in the table above. Slack is sign-off's (``signoff run --only
slack,electrical``), setup at the slow corner and hold at the worse of the
corners. Overflow is the global route's tracks over the capacity kept for
detailed routing, every one with real tracks free. Hold buffers are counted
by endpoint class (``make hold-buffers``, and the same script on the top):
SRAM inputs, ports and scan inputs in the partitions, ports, scan inputs
and other registers at the top. Idle is the logic power of one bank at
idle (``make idle-power``).

============= ======= ====================================== ===== ====== ======== ====== ===== ============ ========
Run           Level   Change                                 Start Placed Overflow Setup  Hold  Hold buffers Idle
============= ======= ====================================== ===== ====== ======== ====== ===== ============ ========
bank-route-10 bank    outline at 52%, pins from the table    52.0% 58%    1        +31.9  +6.7  144, 5, 0    -
cseq-route-10 cseq    outline at 54%, pins from the table    54.0% 58%    3        +49.9  +6.2  201, 5, 0    -
top-clock-5   top     new outline, stopped at the chains     -     55%    -        -      -     -            -
top-route-18  top     chain ends found from the port         -     55%    6        +50.3  +2.9  119, 15, 1   -
bank-route-11 bank    hold budgets from top-route-18         52.0% 58%    1        +32.8  +6.0  241, 61, 0   -
cseq-route-11 cseq    hold budgets from top-route-18         54.0% 58%    2        +49.1  +2.9  211, 14, 0   -
top-route-19  top     on bank-route-11 and cseq-route-11     -     55%    6        +65.3  +2.9  118, 13, 1   -
bank-route-12 bank    ``ack_ready`` budget 90 -> 80 ps       52.0% 58%    1        +32.8  +6.0  241, 61, 0   0.410 mW
bank-clock-20 bank    tree without BUFx12f                   52.0% 58%    1        +30.0  +5.2  243, 60, 0   0.372 mW
bank-clock-21 bank    tree of BUFx4 and BUFx6f only          52.0% 58%    2        +29.3  +8.3  152, 61, 0   0.432 mW
bank-clock-22 bank    leaf clusters up to 20 um across       52.0% 58%    1        +32.5  +3.0  324, 57, 0   0.364 mW
bank-clock-23 bank    both of bank-clock-20 and -22          52.0% 58%    1        +31.8  +5.8  246, 64, 0   0.343 mW
============= ======= ====================================== ===== ====== ======== ====== ===== ============ ========

Cells by kind of each run (``scripts/cell_kinds.py`` on its final
layout): placed cells, then logic, clock buffers and gates, repair
buffers (timing, slew, repeaters, rebuilt logic), hold buffers, and port
and scan buffers.

============= ====== ====== ===== ====== ==== ========
Run           Placed Logic  Clock Repair Hold Port and
                                              scan
============= ====== ====== ===== ====== ==== ========
bank-route-10 8,311  7,360  336   278    149  188
cseq-route-10 8,325  7,043  253   668    206  155
top-route-18  14,871 10,551 558   3,050  135  577
bank-route-11 8,464  7,360  336   278    302  188
cseq-route-11 8,344  7,042  253   669    225  155
top-route-19  14,863 10,551 558   3,049  132  573
bank-clock-20 8,483  7,360  339   293    303  188
bank-clock-21 8,421  7,374  378   268    213  188
bank-clock-22 8,521  7,376  285   291    381  188
bank-clock-23 8,445  7,369  298   280    310  188
============= ====== ====== ===== ====== ==== ========

top-clock-5 stopped where the chains are stitched again after the tree
(``no scan output buffer for scan_out[23]``): setup repair at detailed
placement had replaced the buffer of the fabric chain's scan output, which
the stitching looked up by name. It now walks back from the output port
through buffers and inverters to the chain's last flop, which finds the
same flop in every earlier layout. The placed utilization is the flow's
own (cells and macros over the core after repair at detailed placement).

top-route-19 kept top-route-18's placement. The top's placement stages did
not hash the partitions' views into their keys, and the floorplan came out
byte for byte the same with the new views, so make took the old placement
and redid the top from the clock tree on. The release run, which starts
empty, found this: its top differed from the working one from global
placement on. The keys now take the views (commit ff3f4dc), and the
working build rebuilt with them equals the clean one. The hold budgets
were derived from the arrivals of top-route-18 and top-route-19, and the
release run's top gives every partition input a later arrival than its
budget (the integration notes).

bank-route-11 has 153 more hold buffers than bank-route-10. The op pins'
budget fell from 30 ps to 15 ps, which added 56 at those pins. The
constraints are an input of every stage from placement on, so the run
differs from the first build throughout, and its hold repair ended with
97 more at the SRAM inputs. bank-route-12 is byte for byte bank-route-11:
``ack_ready`` needs no hold repair at either budget.

The bank's tree
---------------

The first release run (bank-route-12 in the runs above) met every target
but idle power: a bank's logic drew 0.410 mW at idle against release 1.1's
0.352 mW, and the block's 3.73 mW against 3.62 mW. The block's idle power
comes from what clocks in every cycle: the tree between the root and the
46 clock gates, the 52 free flops and the SRAMs' branch. Per buffer from
the idle power session:

============================= ============= ============= =============
Bank 0, tree buffers that     Release 1.1   bank-route-12 bank-clock-23
toggle at idle: count, power
============================= ============= ============= =============
BUFx12f (the root among them) 2, 35.5 uW    13, 176.8 uW  1, 21.5 uW
BUFx8                         7, 72.9 uW    2, 14.0 uW    8, 89.2 uW
BUFx6f                        5, 41.9 uW    3, 18.2 uW    3, 23.0 uW
BUFx4                         17, 66.9 uW   16, 64.2 uW   17, 74.8 uW
clock network of the bank,    0.276 mW      0.333 mW      0.267 mW
with gates and SRAM branch
============================= ============= ============= =============

On the shorter core the builder drove groups of four or five gates through
BUFx12f leaves. Left without that size (bank-clock-20) it used BUFx8 and
BUFx6f there, but more of them; with only the two smallest sizes
(bank-clock-21) the tree grew deeper still. Larger leaf clusters
(bank-clock-22) cut the number of leaves. Both changes together
(bank-clock-23) bring the bank below release 1.1 at idle, with the bank's
timing and hold buffers about as before, and make the bank of the release.

Cells by kind of the final layouts (``scripts/cell_kinds.py``):

=============================== ======= ======= ========= ========= ======= =======
Kind                            bank,   bank,   sequencer sequencer top,    top,
                                1.1     1.2     1.1       1.2       1.1     1.2
=============================== ======= ======= ========= ========= ======= =======
logic                           7,356   7,369   7,036     7,042     10,551  10,551
logic rebuilt by repair         67      52      22        13        0       0
port buffers                    68      68      69        68        405     404
scan buffers                    103     120     73        87        174     176
clock buffers and inverters     291     252     227       216       541     490
clock gates                     46      46      37        37        57      57
channel repeaters               0       0       0         0         119     131
slew and load buffers           1       0       1         1         910     1,045
timing buffers                  261     228     670       655       1,891   1,930
hold buffers                    50      187     122       134       157     148
SRAM hold buffers               232     123     70        91        0       0
placed cells                    8,475   8,445   8,327     8,344     14,805  14,932
=============================== ======= ======= ========= ========= ======= =======

The block holds 57,056 placed cells (57,032 in release 1.1), and the
second revision's 57,228. The top's own cells grew by 127, most of them
slew buffers and repeaters on the wires between the partitions.

Partition pins
--------------

``make check-pins`` compared every partition's final layout and abstract,
and the top that places them, with the pin tables, in both revisions of
the release run: 258 pins of the bank and 140 of the sequencer in each
layout, abstract and top, none off its table (``check_pins: pass`` four
times in the release log). The check fails on a table with one pin moved
by a track (``make test-own-checks``).

Release run
-----------

The sign-off figures of the release run, against release 1.1's release
run (``runs/signoff.csv``):

========================== =========== =========== =========== ===========
Figure                     bank        sequencer   top         block
========================== =========== =========== =========== ===========
setup slack, 1.1 / 1.2     +32.1 /     +55.7 /     +35.5 /
                           +31.8 ps    +49.1 ps    +37.2 ps
hold slack, 1.1 / 1.2      +2.3 /      +5.1 /      +4.1 /
                           +5.8 ps     +2.9 ps     +1.8 ps
static IR drop, worse rail 0.18% /     0.15% /     0.48% /
1.1 / 1.2                  0.18%       0.15%       0.48%
power at the workload,     12.89 /     8.17 /      6.2 /       65.91 /
1.1 / 1.2                  12.87 mW    8.16 mW     6.04 mW     65.68 mW
logic at idle, 1.1 / 1.2   0.352 /     0.334 /     1.879 /     3.62 /
                           0.343 mW    0.319 mW    1.741 mW    3.43 mW
========================== =========== =========== =========== ===========

The top's own power at the workload and every idle figure come from ``make
power`` on each release build (the power baseline record gives the
method); the top's own cells at the workload were 6.2 mW in release 1.1's
record. Power is within the bar of 2% above release 1.1 at every level,
both at the workload and at idle, and the block at idle draws 43.7 mW
(43.9 in release 1.1).

Flat timing across the levels met setup by +36.0 ps (``func`` at SS) and
hold by +2.1 ps (at FF) in both modes, on both revisions, and the top
gives every partition input a later arrival than its hold budget, by
9.6 ps at the least (the integration notes). Every scan chain shifts at
its traced length, and no control output is unknown after reset. The
target tables of both revisions (``runs/targets.rst`` and
``runs/targets_eco.rst``, copied by ``make release-records``) pass every
row, the starting utilization of 52.0% and 54.0% among them.

The second revision came again from the ECO stage on the new base bank:
45 cells added, 5 removed, 376 resized to the low threshold, none moved
(``make eco-changes``), proved equal to its patched RTL (``make
eco-equiv``), and held by sign-off's frozen check to the base.

Hold buffers by class (``make hold-buffers``; the top's by the same
script):

=============================== ============= =============
Endpoints                       Release 1.1   Release 1.2
=============================== ============= =============
bank: SRAM inputs, ports, scan  277, 5, 0     246, 64, 0
sequencer: the same             149, 43, 0    211, 14, 0
top: ports, scan, other         138, 18, 1    129, 18, 1
=============================== ============= =============

Not run: the timers' trace of the hand-off (``make handoff-trace``). Every
SRAM figure rests on typical-only views.
