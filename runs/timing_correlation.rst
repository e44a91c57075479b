Correlation of the flow's timer with sign-off
=============================================

In release 1.3 the flow's own final report (``final.corners.txt`` of each
level) read setup 5 to 26 ps kinder and hold 7 to 17 ps harsher than
sign-off. We timed each level's final database again in the flow's timer
with ``make timing-correlation``, and the second revision's bank with
``make timing-correlation-eco``, on a clean build of commit a8447bc
(release 1.3), whose sign-off runs in ``build/signoff`` gave SIGNOFF PASS at
every level with the README's figures. The step is that of commit b8a3d4c.
It times every mode and corner that sign-off times in a session of its own,
first as the final stage did and then one step at a time nearer sign-off's
way of timing, and in every session it times each endpoint that sign-off's
timing run lists. Its reports are ``build/LEVEL/reports/correlation.txt``
and ``build/eco/rsp_bank/reports/correlation.txt``.

The sessions, in order:

========================= ================================================================
Session                   What changes against the one above
========================= ================================================================
``bare``                  nothing: no parasitics, as the final report of release 1.3
``flow_early_reference``  the flow's own extraction of the final database, read as SPEF
``flow``                  the SDC read again on those wires
``signoff_wires``         sign-off's SPEF of that corner in place of the flow's
``signoff_reference``     sign-off's reference registers for the port budgets
========================= ================================================================

Two more sessions size what both timers apply alike: sign-off's wires
without reconvergence credit, and (partitions only) with the SRAMs' 10%
derate lowered to the design's 5%.

Result
------

The final stage, the routed partitions' stage and the ECO stage now read
their extraction for each corner and then the SDC again. We ran the final
stage again on release 1.3's routed databases, and the ECO stage on its base
database, in scratch folders (bank-correlation-1, cseq-correlation-1,
top-correlation-1 and bank-eco-correl-1). Each wrote a DEF byte for byte the
same as release 1.3's, and reported (ps):

========== ====== ======= ============= ================= =========
Level      Corner Check   Sign-off      Final report 1.3  Final now
========== ====== ======= ============= ================= =========
bank       slow   setup   +33.5         +59.9             +30.7
bank       fast   hold    +2.8          -12.4             +3.1
sequencer  slow   setup   +48.6         +53.6             +46.8
sequencer  fast   hold    +2.9          -14.1             +2.8
top        slow   setup   +52.4         +62.2             +48.2
top        fast   hold    +2.5          -4.4              +4.0
bank, ECO  slow   setup   +33.7         +59.9             +30.7
bank, ECO  fast   hold    +2.6          -12.4             +3.1
========== ====== ======= ============= ================= =========

Slow hold and fast setup read within 1.1 ps of sign-off at every level (for
example the bank's slow hold +10.9 against +11.3, the top's fast setup +162.3
against +163.4). The one-corner sessions give, flow minus sign-off in worst
slack (ps, functional mode):

====== ========= ===== ===== ===== ===== ===== ===== ===== =====
Corner Session   Bank        Sequencer   Top         Bank, ECO
------ --------- ----------- ----------- ----------- -----------
\      \         setup hold  setup hold  setup hold  setup hold
====== ========= ===== ===== ===== ===== ===== ===== ===== =====
SS     bare      +26.3 -9.8  +6.6  -3.9  +10.0 -17.3 +26.0 -10.1
SS     flow      -2.4  -0.1  -2.0  -0.3  -5.2  +0.6  -2.9  -0.6
TT     bare      +18.9 -8.0  +4.0  -4.5  +7.2  -9.9  +18.9 -8.0
TT     flow      -1.5  -0.3  -1.1  -0.1  -0.6  +0.5  -1.5  -0.3
FF     bare      +13.8 -15.3 +4.6  -17.0 +7.4  -6.5  +14.1 -15.0
FF     flow      -1.4  +0.1  -0.5  +0.0  -1.1  +1.6  -1.1  +0.4
====== ========= ===== ===== ===== ===== ===== ===== ===== =====

In shift, hold is the same as in the functional mode at every level, and
setup has more than 1,150 ps of slack. There the ``flow`` session is within
2.9 ps of sign-off, except the top's slow setup at -4.2 ps (+1,157.3 against
+1,161.5). The top's ``bare`` session read 245.5 ps more setup slack there
than sign-off, because the scan wires between its pins and the partitions
are long. With sign-off's wires and sign-off's reference registers
the worst slack agrees within 0.3 ps in the partitions in both modes, and
at the top within 1.6 ps but for its fast setup (below).

Causes
------

Wires not read (removed). The final stage extracted its wires and wrote the
SPEF, but the timer sees an extraction only once a SPEF is read, and nothing
read it. The report therefore timed the pins' loads alone. Setup came out
kinder and hold harsher: the bank's lane 0 write enable reached its SRAM in
45.5 ps from its flop at the fast corner and failed hold by 12.4 ps. In the
functional mode this step alone is +4.8 to +29.7 ps in setup and -4.4 to
-18.3 ps in hold. The top did not write its SPEF at all. The final, ECO
and routed partition stages now write the SPEF and read it for each
corner.

Reference register picked on bare wires (removed). The port budgets count
from the register nearest the mean clock arrival, which the sign-off helper
picks as the SDC is read, and the final stage read the SDC before any wires
counted. That moves the worst slack by -4.4 to +5.6 ps (top, shift setup at
SS). The stages now read the SDC again once the SPEF is in.

Extraction (kept). The flow's extractor gives each net more capacitance
than sign-off's: 10.88 against 9.89 pF over the bank's 9,155 nets, +14% on
the median net, with 2% less resistance. Setting the cut resistances that
sign-off uses changed nothing. The flow therefore reads the worst slow setup
1.7 to 3.6 ps harsher and, at the endpoints near the worst hold, up to
4.3 ps kinder (a bank SRAM's ``wdata_in[18]`` at the fast corner, +20.9
against sign-off's +16.6). This cannot be removed without sign-off's own
extractor, so the repair margins carry it (the specification, section
Repair margins).

Reference register pick (kept). With the same wires the two timers still
pick different registers among those nearest the mean, because their
arrivals differ by fractions of a ps. At the bank's SS corner sign-off takes
``u_ack_fifo.g_entry[1].data[82]``, and the flow takes ``u_issue.r_data[55]``
on sign-off's wires and ``u_lane1.m_post`` on its own.
This moves the worst slack by -1.6 to +0.7 ps, and it explains the top's
-5.2 ps of slow setup together with the extraction's -3.6 ps.

Output ports against the reference register (kept, harsher only). At an
output port the flow's timer takes the reference register's early clock
arrival for the capture and credits the reconvergence with the launch
register. Sign-off takes its late arrival without credit. At the bank's
``ack_data[43]`` (SS) that is 122.3 against 138.4 ps of slack, and at the
top's ``rxd_ready`` (FF) 157.5 against 179.0 ps, which makes the top's fast
setup 5.9 ps worse than sign-off's even on sign-off's wires and registers.
Sign-off's worst there is the input ``rxd_data[56]``, which both read at
+163.4 ps.

State-dependent arcs (kept, harsher only). Through some complex cells the
two timers take different arcs of the Liberty's conditional tables at the
early side. At the bank's ``u_ack_fifo.out_data[68]`` (SS hold) the
``OA332x1`` and ``AO32x1`` on the path take 25.7 and 21.7 ps in the flow and
39.8 and 35.9 ps in sign-off, so the flow reads 121.0 against 150.8 ps.

Reconvergence credit (no difference). The flow's timer applied it all along.
The line of its log that reads otherwise comes from the clock skew report.
The credit is +1.2 ps of the bank's slow setup, +4.4 of the sequencer's and
+44.0 of the top's, and +38.1 ps of the top's slow hold, with sign-off's
wires, in both timers alike.

SRAM derate (no difference). Both timers give the typical-only SRAM views
their 10%: lane 0's ``rdata_out[5]`` comes 239.8 ps after its clock at SS
in both. Lowering the derate to 5% moves the endpoints behind the SRAMs by
up to 10.9 ps, but all of them have at least 196 ps of slack (sequencer,
hold at SS), and no level's worst slack moves.

Corners in one session (no difference). The final report times both corners
in one session, and it reads within 0.4 ps of the one-corner sessions on the
same wires in the partitions and within 1.0 ps at the top (slow setup).

Endpoint by endpoint
--------------------

Over every endpoint that sign-off lists (5,590 in the bank, 3,993 in the
sequencer, 8,114 setup and 8,052 hold at the top), the flow on sign-off's
wires and registers is never more than 5 ps kinder than sign-off. It is
harsher by more than 5 ps at 70 to 724 endpoints a corner, and only where sign-off gives at least 15.8 ps of hold
slack (the sequencer at FF) or 75.9 ps of setup slack (the sequencer at
SS). The two such endpoints that we traced differ through the output port
and the complex cells above. On its own wires the flow is also kinder by more than 5 ps at some
endpoints, through the extraction, but only at those with at least 36.7 ps
of hold slack at FF (by up to 8.5 ps), 77 ps at SS (by up to 18.9 ps) and
19.0 ps at TT (by up to 12.8 ps, at the top), and in setup only at the top
with over 300 ps. Near the worst the differences are those of section
Repair margins of the specification. No endpoint is untimed in the flow's
timer.

Not covered
-----------

- The final report times the functional SDC at the slow and fast corners.
  The shift mode and the typical corner are timed in the correlation step
  alone.
- The top's stages leave the scan enable free, so its final report also
  times the shift paths at the functional clock. No worse endpoint came of
  it in this build.
- The partitions' global and detailed route stages pick their reference
  register on bare wires, before their repairs. This was not changed,
  because it moves the repairs.

Release 1.4
-----------

``make signoff`` of release 1.4 (commit 4578cb6) runs the step on every
level and on the second revision's bank; its reports are
``build/LEVEL/reports/correlation.txt`` of the release build. The top's
routed stage now reads its extraction as the final stage does. Worst
slack in ps, functional mode:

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

Of the differences over 5 ps, the top's comes from the output ports, as
in release 1.3 (the flow reads the reference register's clock there more
harshly), and the second bank's from the flow's extraction of the ECO's
new wires on ``u_ack_fifo.out_data[123]`` and lane 3's write enable, which
the step splits as 9.8 ps of extraction. Both make the flow the harsher,
so the ECO stage's +9.3 ps understates sign-off's +20.2 ps. The figures
before the fix of the final report, release 1.3's way of timing, read up
to 18.5 ps harsher in hold and 17.4 ps kinder in setup on the same
layouts (the column release 1.3 of each report).

Release 1.5
-----------

``make signoff`` of release 1.5 (commit da536b9) runs the step again; only
the top's layout changed. Worst slack in ps, functional mode:

============ ========================= ========================= ============================
Level        Setup SS: sign-off, flow  Hold FF: sign-off, flow   Largest difference, any mode
                                                                 and corner, and its cause
============ ========================= ========================= ============================
bank         +22.7, +20.2              +6.0, +7.1                2.4 ps, extraction
sequencer    +42.7, +41.6              +3.3, +2.5                1.1 ps, extraction
top          +40.1, +35.9              +1.3, +2.5                4.2 ps at SS setup
second bank  +20.2, +9.3               +6.0, +7.2                10.9 ps at SS setup,
                                                                 extraction of the ECO's wires
============ ========================= ========================= ============================

The top's largest difference is now under 5 ps; its split (the report's
second table) gives 2.6 ps to extraction and 1.6 ps to the reference
register's pick. The partitions' figures equal release 1.4's, since their
layouts are the same.

Release 1.6
-----------

``make signoff`` of release 1.6 (commit a928f79) runs the step again; only
the top's layout changed. Worst slack in ps, functional mode:

============ ========================= ========================= ============================
Level        Setup SS: sign-off, flow  Hold FF: sign-off, flow   Largest difference, any mode
                                                                 and corner, and its cause
============ ========================= ========================= ============================
bank         +22.7, +20.2              +6.0, +7.1                2.4 ps, extraction
sequencer    +42.7, +41.6              +3.3, +2.5                1.1 ps, extraction
top          +38.5, +30.7              +3.9, +4.5                7.8 ps at SS setup, mostly
                                                                 extraction
second bank  +20.2, +9.3               +6.0, +7.2                10.9 ps at SS setup,
                                                                 extraction of the ECO's wires
============ ========================= ========================= ============================

The top's largest difference is over 5 ps again. The report's split gives
5.7 ps of it to the flow's extraction and 2.1 ps to the rest (other), and
the flow is the harsher. Endpoint by endpoint the flow reads the 20 worst
endpoints 1.2 ps harsher on average (6.9 ps at most), and every endpoint
that it reads more than 5 ps apart from sign-off has at least 44.2 ps of
slack at sign-off (the largest, 45.1 ps, at the output ``scan_out[21]``).
The first layout of the release (commit 6e9e573, before the
top's placement kept its units boxed) read +36.0 ps at sign-off and
+32.8 ps in the flow (3.2 ps, 4.0 ps at most in ``shift``). The
partitions' figures equal release 1.5's, since their layouts are the same.
