Runs
====

Slack is at the slow corner for setup and the worse of both corners for
hold, in ps, with 5% OCV and the constraints' uncertainties. It is the
sign-off command's where its timing ran (top-route-3, -4, -6 and -7), else
the flow's own report. Up to detailed placement the clocks are ideal. Area
is that of the level's own cells with taps and without fill, in um².
Overflow is in tracks of the global route, and DRC counts the router's
markers. A dash means that the run did not reach the stage that gives the
figure, and n.r. that the figure was not recorded. The release 1.3 runs
give sign-off's slack (``--only slack,electrical`` for the trials).

The partitions were taken into the top as views of their placement
(top-place-0 to -4), of copies of their clock-stage databases (top-clock-2
and top-route-1 to -5), of copies of their routed databases (top-place-5,
top-clock-3 and top-route-6), and as the views and GDS that the partitions
hand over (from top-place-6 on).

==================== ======== ==================================== ====== ======== ====== ======== ===== ===== ==================
Run                  Level    Stage reached                        WNS    TNS      Hold   Overflow DRC   Area  Record
==================== ======== ==================================== ====== ======== ====== ======== ===== ===== ==================
top-place-0          rsp_top  detailed placement, no repair        -167.5 -2,082.2 -27.9  0        -     3,033 rsp_top_place
top-place-1          rsp_top  detailed placement, repair           +33.9  0        -28.4  0        -     2,890 rsp_top_place
top-place-2          rsp_top  detailed placement, repair           +76.1  0        -28.2  0        -     2,895 rsp_top_place
top-place-3          rsp_top  detailed placement, repair           +50.6  0        -6.6   0        -     2,899 rsp_top_place
top-place-4          rsp_top  detailed placement, repair           +65.3  0        -4.3   0        -     2,901 rsp_top_place
top-clock-1          rsp_top  clock tree, stopped                  -806.0 -9,210.9 -255.9 -        -     -     rsp_top_clock
top-clock-2          rsp_top  clock tree and repair                +40.4  0        +10.0  -        -     2,827 rsp_top_clock
top-route-1          rsp_top  global route                         +54.6  0        +10.2  1        -     3,077 rsp_top_route
top-route-2          rsp_top  fill                                 +71.5  0        -2.2   0        0     3,095 rsp_top_route
top-route-3          rsp_top  fill, sign-off timing                +36.1  0        +11.7  0        0     3,095 rsp_top_route
top-route-4          rsp_top  fill, sign-off timing                +39.7  0        +12.2  0        0     3,117 rsp_top_route
top-route-5          rsp_top  fill                                 +68.9  0        +0.9   0        0     3,081 rsp_top_route
top-place-5          rsp_top  detailed placement, repair           +73.2  0        +22.0  0        -     2,886 rsp_top_place
top-clock-3          rsp_top  clock tree and repair                +59.0  0        +10.0  -        -     -     rsp_top_clock
top-route-6          rsp_top  fill, whole sign-off                 +45.9  0        +12.7  0        0     3,075 rsp_top_route
top-place-6          rsp_top  detailed placement, repair           +72.7  0        +26.6  0        -     2,893 rsp_top_place
top-clock-4          rsp_top  clock tree and repair                +49.7  0        +10.1  -        -     -     rsp_top_clock
top-route-7          rsp_top  GDS, whole sign-off                  +33.1  0        +13.4  0        0     3,081 rsp_top_route
bank-clock-1         rsp_bank clock tree, SRAMs off a leaf         +29.2  0        +9.8   -        -     1,730 partitions_clock
bank-clock-2         rsp_bank clock tree, buffer in the strip      +27.1  0        +10.1  -        -     -     partitions_clock
bank-clock-3         rsp_bank clock tree, SRAMs off the root       +28.5  0        +10.0  -        -     -     partitions_clock
bank-clock-4         rsp_bank clock tree, SRAM branch              +27.4  0        +10.3  -        -     -     partitions_clock
bank-clock-5         rsp_bank clock tree, branch from the port     +14.6  0        +10.1  -        -     -     partitions_clock
bank-clock-6         rsp_bank clock tree, SRAM branch, BUFx16f     +27.4  0        +10.1  -        -     -     partitions_clock
cseq-clock-1         rsp_cseq clock tree, stopped in legalization  -      -        -      -        -     -     partitions_clock
cseq-clock-3         rsp_cseq clock tree and repair                -13.8  -27.3    +10.1  -        -     -     partitions_clock
bank-route-1         rsp_bank global route, detailed route stopped +26.3  0        +10.1  0        -     -     partitions_route
bank-route-2         rsp_bank detailed route                       +27.7  0        +14.1  0        2,060 -     partitions_route
cseq-route-2         rsp_cseq detailed route                       +52.7  0        +16.2  0        1,260 -     partitions_route
cseq-route-3         rsp_cseq detailed route                       +36.7  0        +14.1  1        0     1,437 partitions_route
bank-route-3         rsp_bank fill                                 +25.8  0        +13.4  0        0     1,765 partitions_route
cseq-route-4         rsp_cseq fill                                 +36.1  0        +14.6  0        0     1,437 partitions_route
bank-signoff-2       rsp_bank sign-off, whole                      +25.4  0        +10.5  0        0     -     partitions_signoff
bank-signoff-4       rsp_bank sign-off, whole                      +24.5  0        +15.6  0        0     1,765 partitions_signoff
cseq-signoff-1       rsp_cseq sign-off, whole                      +37.6  0        +15.5  0        0     1,437 partitions_signoff
bank-signoff-5       rsp_bank sign-off, whole, recorded            +24.5  0        +15.6  0        0     1,765 partitions_signoff
bank-signoff-6       rsp_bank sign-off, whole, PASS                +24.5  0        +15.6  0        0     1,765 partitions_signoff
cseq-signoff-2       rsp_cseq sign-off, whole, PASS                +37.6  0        +15.5  0        0     1,437 partitions_signoff
top-signoff-1        rsp_top  sign-off, whole, IR drop missed      +44.1  0        +10.6  0        0     2,925 rsp_top_signoff
top-signoff-2        rsp_top  sign-off, whole, bumps 35 um         +44.1  0        +10.6  0        0     2,925 rsp_top_signoff
top-route-8          rsp_top  detailed route, M8/M9 at 4 um        -      -        -      0        239   -     rsp_top_signoff
top-route-9          rsp_top  GDS, denser grid                     +75.5  0        +2.0   0        0     -     rsp_top_signoff
top-signoff-3        rsp_top  sign-off, stopped by a restart       -      -        -      -        -     -     rsp_top_signoff
bank-signoff-7       rsp_bank make signoff, clean checkout, PASS   +24.5  0        +15.6  0        0     1,765 rsp_top_signoff
cseq-signoff-3       rsp_cseq make signoff, clean checkout, PASS   +37.6  0        +15.5  0        0     1,437 rsp_top_signoff
top-signoff-4        rsp_top  make signoff, clean checkout, PASS   +46.4  0        +9.7   0        0     2,936 rsp_top_signoff
bank-signoff-8       rsp_bank make signoff, final commit, PASS     +24.5  0        +15.6  0        0     1,765 rsp_top_signoff
cseq-signoff-4       rsp_cseq make signoff, final commit, PASS     +37.6  0        +15.5  0        0     1,437 rsp_top_signoff
top-signoff-5        rsp_top  make signoff, final commit, PASS     +46.4  0        +9.7   0        0     2,936 rsp_top_signoff
top-handoff-1        rsp_top  hand-off views and timing, base      +42.6  0        +9.6   -        -     -     handoff_timing
top-route-10         rsp_top  GDS, no repair at global route       +46.4  0        +11.4  0        0     2,854 rsp_top_route
top-route-11         rsp_top  GDS, also no placement buffers kept  +48.8  0        +13.5  0        0     2,804 rsp_top_route
bank-eco-1           rsp_bank ECO, sign-off slack                  -69.9  -330.2   +15.6  -        -     -     rsp_bank_eco
bank-eco-2           rsp_bank ECO, window select in M              -41.1  -122.5   +15.6  -        -     -     rsp_bank_eco
bank-eco-3           rsp_bank ECO, compare by AND and OR           -12.6  -24.0    +15.6  -        -     -     rsp_bank_eco
bank-eco-4           rsp_bank ECO, compare in LVT                  -0.5   -0.5     +15.6  -        -     -     rsp_bank_eco
bank-eco-5           rsp_bank ECO, new gates in LVT                +8.0   0        +15.6  -        0     -     rsp_bank_eco
bank-signoff-9       rsp_bank make signoff, working tree, PASS     +24.5  0        +15.6  0        0     1,765 rsp_top_signoff
cseq-signoff-5       rsp_cseq make signoff, working tree, PASS     +37.6  0        +15.5  0        0     1,437 rsp_top_signoff
top-signoff-6        rsp_top  make signoff, working tree, PASS     +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
top-eco-1            rsp_top  sign-off, min period missed, stopped -2.1   -8.5     -      -        -     -     rsp_bank_eco
bank-eco-6           rsp_bank ECO, write enable cones in LVT       +19.6  0        +15.5  -        0     -     rsp_bank_eco
bank-eco-7           rsp_bank ECO, scan input off the window gate  +19.6  0        +15.6  -        0     -     rsp_bank_eco
bank-signoff-10      rsp_bank release: make signoff, clean, PASS   +24.5  0        +15.6  0        0     1,715 rsp_top_signoff
cseq-signoff-6       rsp_cseq release: make signoff, clean, PASS   +37.6  0        +15.5  0        0     1,377 rsp_top_signoff
top-signoff-7        rsp_top  release: make signoff, clean, PASS   +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
bank-eco-signoff-1   rsp_bank release: second revision, PASS       +19.6  0        +15.6  0        0     1,720 rsp_top_signoff
top-eco-signoff-1    rsp_top  release: second revision, PASS       +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
top-handoff-2        rsp_top  release: hand-off, both revisions    +48.1  0        +12.1  -        -     -     handoff_timing
bank-release-1       rsp_bank release bars, PASS                   +24.5  0        +15.6  0        0     1,715 rsp_top_signoff
cseq-release-1       rsp_cseq release bars, PASS                   +37.6  0        +15.5  0        0     1,377 rsp_top_signoff
top-release-1        rsp_top  release bars, PASS                   +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
bank-eco-release-1   rsp_bank release bars, second revision, PASS  +19.6  0        +15.6  0        0     1,720 rsp_top_signoff
top-eco-release-1    rsp_top  release bars, second revision, PASS  +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
bank-signoff-11      rsp_bank release 1.0.1: make signoff, PASS    +24.5  0        +15.6  0        0     1,715 rsp_top_signoff
cseq-signoff-7       rsp_cseq release 1.0.1: make signoff, PASS    +37.6  0        +15.5  0        0     1,377 rsp_top_signoff
top-signoff-8        rsp_top  release 1.0.1: make signoff, PASS    +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
bank-eco-signoff-2   rsp_bank release 1.0.1: second revision, PASS +19.6  0        +15.6  0        0     1,720 rsp_top_signoff
top-eco-signoff-2    rsp_top  release 1.0.1: second revision, PASS +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
top-handoff-3        rsp_top  release 1.0.1: hand-off, checked     +48.1  0        +12.1  -        -     -     handoff_timing
bank-release-2       rsp_bank 1.0.1 bars, PASS                     +24.5  0        +15.6  0        0     1,715 rsp_top_signoff
cseq-release-2       rsp_cseq 1.0.1 bars, PASS                     +37.6  0        +15.5  0        0     1,377 rsp_top_signoff
top-release-2        rsp_top  1.0.1 bars, PASS                     +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
bank-eco-release-2   rsp_bank 1.0.1 bars, second revision, PASS    +19.6  0        +15.6  0        0     1,720 rsp_top_signoff
top-eco-release-2    rsp_top  1.0.1 bars, second revision, PASS    +48.2  0        +12.1  0        0     2,647 rsp_top_signoff
bank-clock-7         rsp_bank clock tree, SRAM branch from port    +29.8  0        +10.0  -        -     -     partitions_clock
bank-clock-8         rsp_bank clock tree, two-stage branch, row    +32.9  0        +10.0  -        -     -     partitions_clock
bank-clock-9         rsp_bank clock tree, two-stage branch, strip  +29.0  0        +9.9   -        -     -     partitions_clock
bank-clock-10        rsp_bank clock tree, strong tap buffer        +28.7  0        +10.0  -        -     -     partitions_clock
bank-clock-11        rsp_bank clock tree, stronger root and tap    +30.4  0        +10.5  -        -     -     partitions_clock
bank-clock-12        rsp_bank clock tree, kept SRAM branch         +29.8  0        +10.0  -        -     -     partitions_clock
bank-route-4         rsp_bank fill, sign-off timing, 658 hold bufs +26.4  0        +5.7   0        0     -     partitions_clock
bank-route-5         rsp_bank fill, sign-off electrical failed     -      -        -      0        0     -     partitions_clock
bank-route-6         rsp_bank fill, sign-off hold missed           -      -        -2.1   0        0     -     partitions_clock
bank-route-7         rsp_bank fill, sign-off hold missed           -      -        -0.9   0        0     -     partitions_clock
bank-route-8         rsp_bank fill, sign-off timing, 375 hold bufs +22.2  0        +4.0   0        0     -     partitions_clock
cseq-route-5         rsp_cseq fill, sign-off timing, 384 hold bufs -      0        +11.5  0        0     -     partitions_clock
cseq-route-6         rsp_cseq fill, sign-off timing, 243 hold bufs -      0        +2.5   0        0     -     partitions_clock
cseq-route-7         rsp_cseq fill, sign-off timing, 236 hold bufs +36.7  0        +2.8   0        0     -     partitions_clock
cseq-route-8         rsp_cseq fill, sign-off timing, 260 hold bufs -      0        +3.7   0        0     -     partitions_clock
cseq-route-9         rsp_cseq fill, sign-off timing, 315 hold bufs -      0        +3.9   0        0     -     partitions_clock
bank-clock-14        rsp_bank gated: clock tree, gate at SRAM pin  +31.1  0        +9.8   -        -     -     partitions_clock
bank-clock-15        rsp_bank gated: clock tree, ICGx8DC at pin    +27.0  0        +9.9   -        -     -     partitions_clock
bank-clock-16        rsp_bank gated: clock tree, gate and buffer   +28.9  0        +10.0  -        -     -     partitions_clock
bank-clock-17        rsp_bank gated: clock tree, BUFx16f at pin    +28.4  0        +10.0  -        -     -     partitions_clock
bank-route-9         rsp_bank gated: fill, sign-off timing         +35.5  0        +4.4   0        0     -     partitions_clock
bank-clock-18        rsp_bank gated: clock tree, ICGx4 gates       +37.2  0        +6.4   -        -     -     partitions_clock
bank-clock-19        rsp_bank gated: clock tree, larger clusters   +33.0  0        +10.1  -        -     -     partitions_clock
top-route-12         rsp_top  gated: fill, 365 hold buffers        +44.6  0        -7.0   0        0     -     rsp_top_route
top-route-13         rsp_top  gated: fill, sign-off timing         +35.1  0        +0.6   0        0     -     rsp_top_route
top-route-14         rsp_top  gated: fill, skew bound 10 ps        +72.6  0        -7.0   0        0     -     rsp_top_route
top-route-15         rsp_top  gated: fill, delay cells, DRC        +37.5  0        +5.8   0        0     -     rsp_top_route
top-route-16         rsp_top  gated: fill, scan_out[16] missed     -166.2 -166.2   -6.6   0        0     -     rsp_top_route
top-signoff-9        rsp_top  make signoff, working tree, stopped  +41.1  0        +3.3   0        -     -     rsp_top_route
top-route-17         rsp_top  gated: fill, 157 hold buffers        +69.2  0        -4.9   0        0     -     rsp_top_route
bank-signoff-12      rsp_bank release 1.1: make signoff, PASS      +32.1  0        +2.3   0        0     -     release_1_1
cseq-signoff-8       rsp_cseq release 1.1: make signoff, PASS      +55.7  0        +5.1   0        0     -     release_1_1
top-signoff-10       rsp_top  release 1.1: make signoff, PASS      +35.5  0        +4.1   0        0     -     release_1_1
bank-eco-signoff-3   rsp_bank release 1.1: second revision, PASS   +32.3  0        +2.3   0        0     -     release_1_1
top-eco-signoff-3    rsp_top  release 1.1: second revision, PASS   +35.5  0        +4.1   0        0     -     release_1_1
bank-signoff-13      rsp_bank release 1.1: ack_ready budget, PASS  +32.1  0        +2.3   0        0     -     release_1_1
bank-eco-signoff-4   rsp_bank release 1.1: second revision, PASS   +32.3  0        +2.3   0        0     -     release_1_1
top-handoff-4        rsp_top  release 1.1: hand-off, checked       +35.6  0        +4.1   -        -     -     handoff_timing
bank-release-3       rsp_bank 1.1 bars, PASS                       +32.1  0        +2.3   0        0     -     release_1_1
cseq-release-3       rsp_cseq 1.1 bars, PASS                       +55.7  0        +5.1   0        0     -     release_1_1
top-release-3        rsp_top  1.1 bars, PASS                       +35.5  0        +4.1   0        0     -     release_1_1
bank-eco-release-3   rsp_bank 1.1 bars, second revision, PASS      +32.3  0        +2.3   0        0     -     release_1_1
top-eco-release-3    rsp_top  1.1 bars, second revision, PASS      +35.5  0        +4.1   0        0     -     release_1_1
bank-route-10        rsp_bank release 1.2: outline at 52%, pins    +31.9  0        +6.7   1        0     -     release_1_2
cseq-route-10        rsp_cseq release 1.2: outline at 54%, pins    +49.9  0        +6.2   3        0     -     release_1_2
top-clock-5          rsp_top  release 1.2: stopped at the chains   -      -        -      -        -     -     release_1_2
top-route-18         rsp_top  release 1.2: GDS, new outline        +50.3  0        +2.9   6        0     -     release_1_2
bank-route-11        rsp_bank release 1.2: hold budgets derived    +32.8  0        +6.0   1        0     -     release_1_2
cseq-route-11        rsp_cseq release 1.2: hold budgets derived    +49.1  0        +2.9   2        0     -     release_1_2
top-route-19         rsp_top  release 1.2: GDS, old placement kept +65.3  0        +2.9   6        0     -     release_1_2
bank-route-12        rsp_bank release 1.2: ack_ready budget 80 ps  +32.8  0        +6.0   1        0     -     release_1_2
bank-signoff-14      rsp_bank release 1.2, first: make signoff     +32.8  0        +6.0   1        0     -     release_1_2
cseq-signoff-9       rsp_cseq release 1.2, first: make signoff     +49.1  0        +2.9   2        0     -     release_1_2
top-signoff-11       rsp_top  release 1.2, first: make signoff     +42.8  0        +1.7   2        0     -     release_1_2
bank-eco-signoff-5   rsp_bank release 1.2, first: second revision  +32.0  0        +6.2   -        0     -     release_1_2
top-eco-signoff-4    rsp_top  release 1.2, first: second revision  +42.8  0        +1.7   2        0     -     release_1_2
top-handoff-5        rsp_top  release 1.2, first: hand-off         +42.1  0        +1.7   -        -     -     handoff_timing
bank-release-4       rsp_bank release 1.2, first: bars, PASS       +32.8  0        +6.0   1        0     -     release_1_2
cseq-release-4       rsp_cseq release 1.2, first: bars, PASS       +49.1  0        +2.9   2        0     -     release_1_2
top-release-4        rsp_top  release 1.2, first: bars, PASS       +42.8  0        +1.7   2        0     -     release_1_2
bank-eco-release-4   rsp_bank release 1.2, first: bars, PASS       +32.0  0        +6.2   -        0     -     release_1_2
bank-clock-20        rsp_bank release 1.2: tree without BUFx12f    +30.0  0        +5.2   1        0     -     release_1_2
bank-clock-21        rsp_bank release 1.2: tree of x4 and x6f      +29.3  0        +8.3   2        0     -     release_1_2
bank-clock-22        rsp_bank release 1.2: clusters of 20 um       +32.5  0        +3.0   1        0     -     release_1_2
bank-clock-23        rsp_bank release 1.2: both                    +31.8  0        +5.8   1        0     -     release_1_2
bank-signoff-15      rsp_bank release 1.2: make signoff, PASS      +31.8  0        +5.8   1        0     -     release_1_2
cseq-signoff-10      rsp_cseq release 1.2: make signoff, PASS      +49.1  0        +2.9   2        0     -     release_1_2
top-signoff-12       rsp_top  release 1.2: make signoff, PASS      +37.2  0        +1.8   2        0     -     release_1_2
bank-eco-signoff-6   rsp_bank release 1.2: second revision, PASS   +32.0  0        +5.9   -        0     -     release_1_2
top-eco-signoff-5    rsp_top  release 1.2: second revision, PASS   +37.2  0        +1.8   2        0     -     release_1_2
top-handoff-6        rsp_top  release 1.2: hand-off, checked       +29.7  0        +1.7   -        -     -     handoff_timing
bank-release-5       rsp_bank 1.2 bars, PASS                       +31.8  0        +5.8   1        0     -     release_1_2
cseq-release-5       rsp_cseq 1.2 bars, PASS                       +49.1  0        +2.9   2        0     -     release_1_2
top-release-5        rsp_top  1.2 bars, PASS                       +37.2  0        +1.8   2        0     -     release_1_2
bank-eco-release-5   rsp_bank 1.2 bars, second revision, PASS      +32.0  0        +5.9   -        0     -     release_1_2
top-eco-release-5    rsp_top  1.2 bars, second revision, PASS      +37.2  0        +1.8   2        0     -     release_1_2
top-route-20         rsp_top  release 1.3: chains balanced         +38.5  0        +0.5   n.r.     n.r.  -     release_1_3
bank-route-13        rsp_bank release 1.3: scan outputs held 40 ps +33.5  0        +2.8   n.r.     n.r.  -     release_1_3
cseq-route-12        rsp_cseq release 1.3: scan outputs held 35 ps +61.6  0        +2.6   n.r.     n.r.  -     release_1_3
top-route-21         rsp_top  release 1.3: second top              +43.6  0        +2.8   n.r.     n.r.  -     release_1_3
bank-route-14        rsp_bank release 1.3: cpr_ready budget 70 ps  +33.5  0        +2.8   n.r.     n.r.  -     release_1_3
top-route-22         rsp_top  release 1.3: top on bank-route-14    +43.6  0        +2.8   n.r.     n.r.  -     release_1_3
cseq-clock-4         rsp_cseq release 1.3: tree x4-x8, 20 um       +60.2  0        +3.4   n.r.     n.r.  -     release_1_3
cseq-clock-5         rsp_cseq release 1.3: tree x4-x8              +49.8  0        +2.0   n.r.     n.r.  -     release_1_3
cseq-clock-6         rsp_cseq release 1.3: clusters of 20 um       +50.3  0        +2.7   n.r.     n.r.  -     release_1_3
cseq-clock-7         rsp_cseq release 1.3: 30 sinks, 20 um, x4-x8  +48.6  0        +2.9   n.r.     n.r.  -     release_1_3
cseq-clock-8         rsp_cseq release 1.3: clusters of 10 sinks    +57.5  0        +4.8   n.r.     n.r.  -     release_1_3
cseq-clock-9         rsp_cseq release 1.3: skew bound 30 ps        +62.1  0        +3.9   n.r.     n.r.  -     release_1_3
bank-signoff-16      rsp_bank release 1.3, first: make signoff     +33.5  0        +2.8   1        0     -     release_1_3
cseq-signoff-11      rsp_cseq release 1.3, first: make signoff     +48.6  0        +2.9   2        0     -     release_1_3
top-signoff-13       rsp_top  release 1.3, first: make signoff     +41.7  0        +4.0   1        0     -     release_1_3
bank-eco-signoff-7   rsp_bank release 1.3, first: second revision  +33.7  0        +2.6   -        0     -     release_1_3
top-eco-signoff-6    rsp_top  release 1.3, first: second revision  +41.7  0        +4.0   1        0     -     release_1_3
top-handoff-7        rsp_top  release 1.3, first: hand-off         +40.6  0        +3.9   -        -     -     handoff_timing
bank-release-6       rsp_bank release 1.3, first: bars, PASS       +33.5  0        +2.8   1        0     -     release_1_3
cseq-release-6       rsp_cseq release 1.3, first: bars, PASS       +48.6  0        +2.9   2        0     -     release_1_3
top-release-6        rsp_top  release 1.3, first: bars, PASS       +41.7  0        +4.0   1        0     -     release_1_3
bank-eco-release-6   rsp_bank release 1.3, first: bars, PASS       +33.7  0        +2.6   -        0     -     release_1_3
top-eco-release-6    rsp_top  release 1.3, first: bars, PASS       +41.7  0        +4.0   1        0     -     release_1_3
top-clock-6          rsp_top  release 1.3: tree of 30 sinks, 20 um +52.4  0        +2.5   n.r.     n.r.  -     release_1_3
bank-signoff-17      rsp_bank release 1.3: make signoff, PASS      +33.5  0        +2.8   1        0     -     release_1_3
cseq-signoff-12      rsp_cseq release 1.3: make signoff, PASS      +48.6  0        +2.9   2        0     -     release_1_3
top-signoff-14       rsp_top  release 1.3: make signoff, PASS      +52.4  0        +2.5   5        0     -     release_1_3
bank-eco-signoff-8   rsp_bank release 1.3: second revision, PASS   +33.7  0        +2.6   -        0     -     release_1_3
top-eco-signoff-7    rsp_top  release 1.3: second revision, PASS   +52.4  0        +2.5   5        0     -     release_1_3
top-handoff-8        rsp_top  release 1.3: hand-off, checked       +52.4  0        +2.4   -        -     -     handoff_timing
bank-release-7       rsp_bank 1.3 bars, PASS                       +33.5  0        +2.8   1        0     -     release_1_3
cseq-release-7       rsp_cseq 1.3 bars, PASS                       +48.6  0        +2.9   2        0     -     release_1_3
top-release-7        rsp_top  1.3 bars, PASS                       +52.4  0        +2.5   5        0     -     release_1_3
bank-eco-release-7   rsp_bank 1.3 bars, second revision, PASS      +33.7  0        +2.6   -        0     -     release_1_3
top-eco-release-7    rsp_top  1.3 bars, second revision, PASS      +52.4  0        +2.5   5        0     -     release_1_3
bank-correlation-1   rsp_bank 1.3 layout, final report on wires    +30.7  0        +3.1   -        -     -     timing_correlation
cseq-correlation-1   rsp_cseq 1.3 layout, final report on wires    +46.8  0        +2.8   -        -     -     timing_correlation
top-correlation-1    rsp_top  1.3 layout, final report on wires    +48.2  0        +4.0   -        -     -     timing_correlation
bank-eco-correl-1    rsp_bank 1.3 second revision, ECO report      +30.7  0        +3.1   -        -     -     timing_correlation
top-budget-1         rsp_top  GDS, budgets from the clock stage    +45.7  0        +4.4   n.r.     n.r.  -     rsp_top_route
top-budget-2         rsp_top  GDS, budgets from global routing     +47.5  0        +5.2   n.r.     n.r.  -     rsp_top_route
top-budget-3         rsp_top  GDS, the same with delay cells       +46.2  0        +3.7   n.r.     n.r.  -     rsp_top_route
top-budget-4         rsp_top  GDS, budgets on routed wires         +50.6  0        +2.5   5        0     -     rsp_top_route
bank-eco-route-1     rsp_bank ECO route, changed nets alone, M2-M4 n.r.   n.r.     n.r.   n.r.     0     -     rsp_bank_eco
bank-eco-route-2     rsp_bank ECO route on M2-M5 and M1-M4, failed -      -        -      n.r.     9, 4  -     rsp_bank_eco
bank-eco-route-3     rsp_bank ECO route, all base wires kept, fail -      -        -      n.r.     4     -     rsp_bank_eco
bank-eco-route-4     rsp_bank ECO route, upper wires kept          n.r.   n.r.     n.r.   n.r.     0     -     rsp_bank_eco
bank-eco-route-5     rsp_bank ECO route, upper pieces joined, PASS +33.3  0        +2.7   0        0     -     rsp_bank_eco
bank-eco-route-6     rsp_bank ECO route on M2-M3, failed           -      -        -      n.r.     9     -     rsp_bank_eco
bank-eco-10          rsp_bank ECO on spare cells, sign-off slack   +23.7  0        +6.0   -        0     -     rsp_bank_eco
bank-eco-13          rsp_bank ECO on spares, one last gate         +23.1  0        +6.0   -        0     -     rsp_bank_eco
bank-eco-15          rsp_bank ECO on spares, held-net routing      +22.5  0        +6.0   -        0     -     rsp_bank_eco
bank-eco-route-7     rsp_bank ECO route, first pass of bank-eco-15 n.r.   n.r.     n.r.   n.r.     3     -     rsp_bank_eco
bank-eco-route-8     rsp_bank ECO route, 3 released, limit 0, fail -      -        -      n.r.     -     -     rsp_bank_eco
bank-eco-16          rsp_bank ECO on spares, crowded ones skipped  +20.3  0        +6.0   -        0     -     rsp_bank_eco
bank-spares-1        rsp_bank 1.4: spares at placement, equiv FAIL +28.9  0        +4.5   n.r.     0     -     release_1_4
bank-spares-2        rsp_bank 1.4: spare flops synthesized         +35.4  0        +5.9   n.r.     0     -     release_1_4
cseq-spares-1        rsp_cseq 1.4: spare flops synthesized         +44.8  0        +5.1   n.r.     0     -     release_1_4
top-spares-1         rsp_top  1.4: spares at placement             +56.0  0        +0.6   n.r.     0     -     release_1_4
top-spares-2         rsp_top  1.4: with the budget views           +56.0  0        +0.3   n.r.     0     -     release_1_4
bank-route-15        rsp_bank 1.4: routed hold margin 4.5 ps       +33.4  0        +13.0  n.r.     n.r.  -     release_1_4
cseq-route-13        rsp_cseq 1.4: routed hold margin 4.5 ps       +45.1  0        +4.4   n.r.     n.r.  -     release_1_4
cseq-route-14        rsp_cseq 1.4: routed hold margin 2.0 ps       +44.6  0        +4.8   n.r.     n.r.  -     release_1_4
top-route-23         rsp_top  1.4: routed hold margin 3.5 ps       +46.2  0        +7.0   n.r.     n.r.  -     release_1_4
cseq-clock-10        rsp_cseq 1.4: tree of x4 and x6f only         +50.4  0        +6.1   n.r.     n.r.  -     release_1_4
cseq-clock-11        rsp_cseq 1.4: clusters of 40 sinks, 25 um     +44.3  0        +4.1   n.r.     n.r.  -     release_1_4
cseq-clock-12        rsp_cseq 1.4: clusters of 40 sinks, 20 um     +44.8  0        +5.1   n.r.     n.r.  -     release_1_4
cseq-clock-13        rsp_cseq 1.4: clusters of 30 sinks, 25 um     +44.3  0        +4.1   n.r.     n.r.  -     release_1_4
cseq-clock-14        rsp_cseq 1.4: 25 um and a BUFx12f SRAM tap    +42.7  0        +2.5   n.r.     n.r.  -     release_1_4
cseq-clock-15        rsp_cseq 1.4: 25 um and BUFx16f SRAM buffers  +44.0  0        +3.8   n.r.     n.r.  -     release_1_4
bank-signoff-18      rsp_bank 1.4, first: make signoff, PASS       +22.7  0        +6.0   1        0     -     release_1_4
cseq-signoff-13      rsp_cseq 1.4, first: make signoff, PASS       +42.7  0        +2.5   2        0     -     release_1_4
top-signoff-15       rsp_top  1.4, first: make signoff, PASS       +33.1  0        +1.6   n.r.     0     -     release_1_4
bank-eco-signoff-9   rsp_bank 1.4, first: parasitics FAIL          n.r.   n.r.     n.r.   -        0     -     release_1_4
bank-signoff-19      rsp_bank 1.4: make signoff, PASS              +22.7  0        +6.0   1        0     -     release_1_4
cseq-signoff-14      rsp_cseq 1.4: make signoff, PASS              +42.7  0        +2.5   2        0     -     release_1_4
top-signoff-16       rsp_top  1.4: make signoff, PASS              +33.1  0        +1.6   n.r.     0     -     release_1_4
bank-eco-signoff-10  rsp_bank 1.4: second revision, PASS           +20.2  0        +6.0   -        0     -     release_1_4
top-eco-signoff-8    rsp_top  1.4: second revision, PASS           +33.1  0        +1.6   n.r.     0     -     release_1_4
top-handoff-9        rsp_top  1.4: hand-off at 127c683, checked    n.r.   n.r.     n.r.   -        -     -     handoff_timing
bank-release-8       rsp_bank 1.4 bars, PASS                       +22.7  0        +6.0   1        0     -     release_1_4
cseq-release-8       rsp_cseq 1.4 bars, PASS                       +42.7  0        +2.5   2        0     -     release_1_4
top-release-8        rsp_top  1.4 bars, PASS                       +33.1  0        +1.6   n.r.     0     -     release_1_4
bank-eco-release-8   rsp_bank 1.4 bars, second revision, PASS      +20.2  0        +6.0   -        0     -     release_1_4
top-eco-release-8    rsp_top  1.4 bars, second revision, PASS      +33.1  0        +1.6   n.r.     0     -     release_1_4
bank-signoff-20      rsp_bank 1.5, second: gatesim FAIL            +22.7  0        +6.0   1        0     -     release_1_5
cseq-signoff-15      rsp_cseq 1.5, second: gatesim FAIL            +42.7  0        +2.5   2        0     -     release_1_5
top-signoff-17       rsp_top  1.5, second: stopped in gatesim      n.r.   n.r.     n.r.   n.r.     n.r.  -     release_1_5
bank-signoff-21      rsp_bank 1.5: make signoff, PASS              +22.7  0        +6.0   1        0     -     release_1_5
cseq-signoff-16      rsp_cseq 1.5: make signoff, PASS              +42.7  0        +2.5   2        0     -     release_1_5
top-signoff-18       rsp_top  1.5: make signoff, PASS              +40.1  0        +1.3   n.r.     0     -     release_1_5
bank-eco-signoff-11  rsp_bank 1.5: second revision, PASS           +20.2  0        +6.0   -        0     -     release_1_5
top-eco-signoff-9    rsp_top  1.5: second revision, PASS           +40.1  0        +1.3   n.r.     0     -     release_1_5
top-handoff-10       rsp_top  1.5: hand-off at da536b9, checked    n.r.   n.r.     n.r.   -        -     -     handoff_timing
bank-release-9       rsp_bank 1.5 bars, PASS                       +22.7  0        +6.0   1        0     -     release_1_5
cseq-release-9       rsp_cseq 1.5 bars, PASS                       +42.7  0        +2.5   2        0     -     release_1_5
top-release-9        rsp_top  1.5 bars, PASS                       +40.1  0        +1.3   n.r.     0     -     release_1_5
bank-eco-release-9   rsp_bank 1.5 bars, second revision, PASS      +20.2  0        +6.0   -        0     -     release_1_5
top-eco-release-9    rsp_top  1.5 bars, second revision, PASS      +40.1  0        +1.3   n.r.     0     -     release_1_5
bank-signoff-22      rsp_bank 1.6, first: make signoff, PASS       +22.7  0        +6.0   1        0     -     release_1_6
cseq-signoff-17      rsp_cseq 1.6, first: make signoff, PASS       +42.7  0        +2.5   2        0     -     release_1_6
top-signoff-19       rsp_top  1.6, first: make signoff, PASS       +36.0  0        +1.5   n.r.     0     -     release_1_6
bank-eco-signoff-12  rsp_bank 1.6, first: second revision, PASS    +20.2  0        +6.0   -        0     -     release_1_6
top-eco-signoff-10   rsp_top  1.6, first: second revision, PASS    +36.0  0        +1.5   n.r.     0     -     release_1_6
top-handoff-11       rsp_top  1.6: hand-off at 6e9e573, checked    n.r.   n.r.     n.r.   -        -     -     handoff_timing
bank-release-10      rsp_bank 1.6 bars, first layout, PASS         +22.7  0        +6.0   1        0     -     release_1_6
cseq-release-10      rsp_cseq 1.6 bars, first layout, stopped      n.r.   n.r.     n.r.   -        -     -     release_1_6
top-route-24         rsp_top  GDS, units boxed in the timing pass  +38.5  0        +3.9   7        0     2,545 release_1_6
bank-signoff-23      rsp_bank 1.6: make signoff, PASS              +22.7  0        +6.0   1        0     -     release_1_6
cseq-signoff-18      rsp_cseq 1.6: make signoff, PASS              +42.7  0        +2.5   2        0     -     release_1_6
top-signoff-20       rsp_top  1.6: make signoff, PASS              +38.5  0        +3.9   n.r.     0     -     release_1_6
bank-eco-signoff-13  rsp_bank 1.6: second revision, PASS           +20.2  0        +6.0   -        0     -     release_1_6
top-eco-signoff-11   rsp_top  1.6: second revision, PASS           +38.5  0        +3.9   n.r.     0     -     release_1_6
top-handoff-12       rsp_top  1.6: hand-off at a928f79, checked    n.r.   n.r.     n.r.   -        -     -     handoff_timing
bank-release-11      rsp_bank 1.6 bars, PASS                       +22.7  0        +6.0   1        0     -     release_1_6
cseq-release-11      rsp_cseq 1.6 bars, PASS                       +42.7  0        +2.5   2        0     -     release_1_6
top-release-11       rsp_top  1.6 bars, PASS                       +38.5  0        +3.9   n.r.     0     -     release_1_6
bank-eco-release-11  rsp_bank 1.6 bars, second revision, PASS      +20.2  0        +6.0   -        0     -     release_1_6
top-eco-release-11   rsp_top  1.6 bars, second revision, PASS      +38.5  0        +3.9   n.r.     0     -     release_1_6
==================== ======== ==================================== ====== ======== ====== ======== ===== ===== ==================

The partitions' trial clock trees are compared in their own record, which
gives their SRAM arrivals and hold buffers. Their areas were not recorded.
