Release 1.3: balanced scan chains and tests for the surviving mutants
=====================================================================

Release 1.3 balances the ``core_clk`` scan chains, so that a load takes
670 shift cycles where release 1.2 took 1,217, and adds two testbench runs
and a check on every clock gate, so that the mutants that sign-off's draw
left alive are caught where a test can see them. The RTL did not change.
``make signoff`` on a clean checkout of commit ce7fd08 gave SIGNOFF PASS at
every level of both revisions (bank-signoff-17, cseq-signoff-12,
top-signoff-14, bank-eco-signoff-8, top-eco-signoff-7), with the project's
own checks passing on both and the hand-off built (top-handoff-8). On that
build ``signoff run CONFIG --release``, each with its own output folder,
gave SIGNOFF PASS at every level of both revisions (bank-release-7,
cseq-release-7, top-release-7, bank-eco-release-7, top-eco-release-7).
Every figure that includes an SRAM rests on the kit's typical-only SRAM
views and is an estimate.

An earlier release run, at commit 734ae4e, also passed at every level of
both revisions (bank-signoff-16, cseq-signoff-11, top-signoff-13,
bank-eco-signoff-7, top-eco-signoff-6, top-handoff-7), and so did its
release bars (bank-release-6, cseq-release-6, top-release-6,
bank-eco-release-6, top-eco-release-6). Its top's logic drew 3.0% more at
idle than release 1.2's, so the top's clock tree was changed (below) and
the release ran again. Its partitions and the second revision's bank are
byte for byte those of the final run. The first ``make signoff`` on that
checkout had stopped during the second revision's top when the disk filled
with the scratch builds of the trials below; they were removed and the
same target ran again on the same build.

Scan chains
-----------

Release 1.2 left the top's 3,651 ``core_clk`` flops on its own three
chains, 1,217 flops each, beside the partitions' chains of 621 (bank) and
451 or 452 (sequencer). A load takes as many cycles as the longest chain,
so every pattern shifted 1,217 cycles in and 1,217 out. The top now
stitches a segment of its own flops behind each partition chain, from the
partition's ``scan_out`` pin to the port, and brings every chain to the
common length of 670. The segments take the top flops nearest their
partition's scan outputs, and the top's own chains share the rest.

================================ ============= =============
Chains                           Release 1.2   Release 1.3
================================ ============= =============
bank chains (16)                 621           621 + 49 = 670
sequencer chains (4)             451 to 452    451 + 219 = 670,
                                               452 + 218 = 670
top's own ``core_clk`` chains    1,217         664
fabric chain                     69            69
longest ``core_clk`` chain, load 1,217 cycles, 670 cycles,
at 200 MHz                       6.1 us        3.35 us
================================ ============= =============

The second revision adds its flop to chain 2 of each bank, which then holds
671 flops. The segments stand behind the partitions because the top's
equivalence compares every partition input with ``scan_en`` at 0, and the
RTL wires the partitions' ``scan_in`` pins to the block's ports. A trial
that swapped two of bank 0's ``scan_in`` pins failed sign-off's ``equiv``
check on those two macro inputs, and the ``[[inserted]]`` ports
take only ports of the block, not partition pins. A scan output is not
compared, so a segment behind it changes nothing that equivalence sees.

Each partition's ``scan_out`` now drives a top flop, so its minimum output
delay comes from the top's hold requirement there at the fast corner plus
10 ps (the integration notes). The requirement was 26.4 and 27.4 ps from
the bank's mean clock in the first two tops (top-route-20 and
top-route-21), and 22.7 and 24.0 ps from the sequencer's, so the bank
holds its scan outputs for 40 ps and the sequencer for 35 ps.

Layout runs
-----------

============= ======== ======================================= ===== ==== ========== ========= ============ ==========
Run           Level    Change                                  Setup Hold Flat setup Flat hold Hold buffers Idle logic
============= ======== ======================================= ===== ==== ========== ========= ============ ==========
top-route-20  rsp_top  chains balanced, release 1.2 partitions +38.5 +0.5 +35.5      +0.2      n.r.         n.r.
bank-route-13 rsp_bank scan outputs held for 40 ps             +33.5 +2.8 -          -         284          n.r.
cseq-route-12 rsp_cseq scan outputs held for 35 ps             +61.6 +2.6 -          -         138          0.343
top-route-21  rsp_top  second top, new partitions              +43.6 +2.8 +43.9      +2.7      142          n.r.
bank-route-14 rsp_bank ``cpr_ready`` budget 70 ps              +33.5 +2.8 -          -         284          0.343
top-route-22  rsp_top  on bank-route-14                        +43.6 +2.8 +43.9      +2.7      n.r.         1.742
cseq-clock-4  rsp_cseq tree: no BUFx12f, 20 um                 +60.2 +3.4 -          -         109          0.340
cseq-clock-5  rsp_cseq tree: no BUFx12f                        +49.8 +2.0 -          -         184          0.345
cseq-clock-6  rsp_cseq tree: 20 um                             +50.3 +2.7 -          -         203          0.349
cseq-clock-7  rsp_cseq tree: 30 sinks, 20 um, no BUFx12f       +48.6 +2.9 -          -         184          0.318
cseq-clock-8  rsp_cseq tree: 10 sinks                          +57.5 +4.8 -          -         144          0.354
cseq-clock-9  rsp_cseq tree: skew bound 30 ps                  +62.1 +3.9 -          -         220          0.339
top-clock-6   rsp_top  tree: 30 sinks, 20 um, no BUFx12f       +52.4 +2.5 +48.5      +2.6      n.r.         1.525
============= ======== ======================================= ===== ==== ========== ========= ============ ==========

Slack is sign-off's (``--only slack,electrical``) in ps. Flat is ``make
flat-timing`` across the three levels, setup at SS and hold at FF. Idle
logic is ``make idle-power`` for the level's logic (one bank, the
sequencer, or the top's own cells), in mW. n.r. marks a figure that was
not recorded. cseq-route-12 was measured at idle with bank-route-14 and top-route-22,
and the sequencer trials with the same bank and top. top-clock-6 was
measured with the partitions of the release run at 734ae4e.

The second top gave bank 1's ``cpr_ready`` its earliest edge at 84.4 ps
from the bank's mean clock, below the 100 ps budget of release 1.2 (the
first top gave 106.7 ps). The budget was derived again by the rule of the
partition hold budgets, the earlier of the two tops' arrivals less 10 ps,
rounded down to 5 ps, to 70 ps. The bank built with it (bank-route-14)
gave the same sign-off slacks and hold buffers as bank-route-13, and the
top built on it (top-route-22) the same figures as top-route-21.

The sequencer's tree
--------------------

The new scan output budget made the sequencer's constraints, and so its
placement, new (cseq-route-12), and its logic drew 0.343 mW at idle
against release 1.2's 0.319 mW, 7.5% more. The tree above its 37 clock
gates and 39 free flops runs in every cycle, and it had grown from 26 to
42 buffers, most of them BUFx4 leaves. Six single trials on that netlist
(cseq-clock-4 to -9) showed the idle figure following the number of leaf
buffers there: clusters of 10 sinks drew the most (0.354 mW), the bank's
setting of release 1.2 (no BUFx12f below the root, clusters of 20 um)
0.340 mW, and clusters of up to 30 sinks and 20 um without BUFx12f
0.318 mW, with the clock checks met. That setting (cseq-clock-7) is the
sequencer's tree of the release.

The top's tree
--------------

The release run at 734ae4e left the top's own logic at 1.794 mW at idle,
3.0% above release 1.2's 1.741 mW. Most of the top's tree runs at idle,
because besides the 57 clock gates it reaches the 499 flops that stay on
the free clock, and on the new placement the tree came out with more leaf
buffers: 1,035 uW at idle against 987 uW, with 87 BUFx4 and 23 BUFx12f
toggling where release 1.2 had 46 and 17. The sequencer's setting (leaf
clusters of up to 30 sinks and 20 um, no BUFx12f below the root), tried on
the release's partitions (top-clock-6), took the top's logic at idle to
1.525 mW with sign-off slack of +52.4 and +2.5 ps, flat timing of +48.5
and +2.6 ps and the clock checks met, and is the top's tree of the
release.

Three trials started earlier on the release build itself were stopped,
because they wrote the partitions' views and GDS of that build again while
its release bars ran. The release checkout then wrote the views again in
one process, byte for byte the same as the trials had left them, and the
sequencer's GDS, which the trials had left deleted, before the sequencer's
bar started. The bank's bar, during which its GDS was written again, ran a
second time at the end. top-clock-6 ran in a copy of the build of its own.

Tests
-----

Two runs ride on runs that had no second test (plusarg ``+then``).
``flag_coincidence`` follows ``one_message``: the release streams half a
block of the sequencer's filled flags while one-packet messages complete
into other blocks, every lane into every other block, and lane 2 into each
row of 80 to 95 while block 1 streams. ``stale_before_post`` follows
``stale_mix``: descriptors to every slot before its first post, from reset
and after two core resets, with the rows posted in groups so that each row
is tried unposted while other rows of its bank hold messages. The probe
runs hold each of the 278 clock gates to its row of the gating table
(``make bench-probes``). The specification, sections Clock gating and
Testbench runs, describes both.

======================================== ============= =============
Sign-off's checks at each level          Release 1.2   Release 1.3
======================================== ============= =============
bench runs, tests                        12, 19        12, 21
sign-off's simulation time, top          8.4 s         8.7 s
mutants caught, bank                     29 of 30      29 of 30
mutants caught, sequencer                29 of 30      30 of 30
mutants caught, top                      27 of 30      28 of 30
control mutants caught, each level       20 of 20      20 of 20
line and branch coverage, each level     100%, 100%    100%, 100%
======================================== ============= =============

The sequencer's survivor 15 now fails ``flag_coincidence`` and the top's
survivor 2 fails ``stale_before_post``. The bank's survivor 6 (an SRAM read
gate's test enable held at 1) and the top's survivor 14 (a pop alone
opening the newest queue entry's gate) change no port, and stay sign-off
survivors: the gate checks, which fail on both (``make
test-own-checks``), bind inside the RTL, which sign-off's bench may not,
and sign-off simulates its mutants on a flattened netlist. The top's
survivor 11 stays proved equivalent (``make prove-reset-bypass``).

Release run
-----------

The sign-off figures of the release run at ce7fd08, against release 1.2's
release run (``runs/signoff.csv``):

========================== =========== =========== =========== ===========
Figure                     bank        sequencer   top         block
========================== =========== =========== =========== ===========
setup slack, 1.2 / 1.3     +31.8 /     +49.1 /     +37.2 /
                           +33.5 ps    +48.6 ps    +52.4 ps
hold slack, 1.2 / 1.3      +5.8 /      +2.9 /      +1.8 /
                           +2.8 ps     +2.9 ps     +2.5 ps
static IR drop, worse rail 0.18% /     0.15% /     0.48% /
1.2 / 1.3                  0.18%       0.15%       0.48%
power at the workload,     12.87 /     8.16 /      6.04 /      65.68 /
1.2 / 1.3                  12.88 mW    8.15 mW     5.87 mW     65.52 mW
logic at idle, 1.2 / 1.3   0.343 /     0.319 /     1.741 /     3.43 /
                           0.343 mW    0.318 mW    1.525 mW    3.22 mW
========================== =========== =========== =========== ===========

The top's own power at the workload and every idle figure come from ``make
power`` on each release build. Power is within the bar of 2% above release
1.2 at every level, at the workload and at idle, and the block at idle
draws 43.5 mW (43.7 mW in 1.2). The earlier run at 734ae4e had the same
partitions and a top of +41.7 and +4.0 ps, whose own logic drew 6.15 mW at
the workload and 1.794 mW at idle.

Flat timing across the levels met setup by +48.5 ps (``func`` at SS) and
hold by +2.6 ps (at FF) in both modes, on both revisions. The top requires
each partition's scan outputs for at most 19.5 ps (bank 2), within the
40 ps and 35 ps that the partitions hold them, and gives every partition
input but one a later arrival than its hold budget, by 6.8 ps at the least
(the sequencer's ``scan_in``). The exception is a listed miss: bank 3's
``ack_ready`` comes at 68.7 ps from the bank's mean clock, 11.3 ps before
its budget of 80 ps (116.4 ps in the run at 734ae4e, whose top had the
old tree). Flat timing meets hold across the levels, so the bank's paths
from the pin have the margin, but the budget is not honoured; the rule
would give 55 ps, which needs the bank built again. Every scan chain shifts
at its traced length, and no control output is unknown after reset. The
target tables of both revisions (``runs/targets.rst`` and
``runs/targets_eco.rst``, copied by ``make release-records``) pass every
row, the longest scan chain among them (670 and 671 flops).

The second revision came again from the ECO stage on the new base bank:
45 cells added, 5 removed, 412 resized to the low threshold, none moved
(``make eco-changes``), proved equal to its patched RTL (``make
eco-equiv``), and held by sign-off's frozen check to the base. Its new
flop joins chain 2 of each bank, which then holds 671 flops at the top.

Hold buffers by class (``make hold-buffers``; the top's by the same
script):

=============================== ============= =============
Endpoints                       Release 1.2   Release 1.3
=============================== ============= =============
bank: SRAM inputs, ports, scan  246, 64, 0    223, 61, 0
sequencer: the same             211, 14, 0    157, 27, 0
top: ports, scan, other         129, 18, 1    142, 20, 1
=============================== ============= =============

Not run: the timers' trace of the hand-off (``make handoff-trace``). Every
SRAM figure rests on typical-only views.
