Scallop-RSP integration notes
=============================

Scallop-RSP is the receive responder of one 800 GbE port. The NIC carries
one responder per port and has two ports, so the chip places the block
twice, one copy for each port. A copy is a hard block, ``rsp_top``, with its
four tracker banks and the completion sequencer inside it as hardened
partitions. It is 297.108 x 174.96 um, routes its signals on M1 to M7 and
carries its power grid up to M9. The two copies share nothing inside. Each
has its own ports, clock and reset pins, AHB-Lite slave with its 4 KB
register window, and scan chains.

What the ports do is given in the interface specification, and this note
covers what the chip needs around the block. Timing figures come from the
hand-off run top-handoff-8 (the hand-off timing record) unless another run
is named. That run ended the release run of release 1.3, ``make signoff``
on a clean checkout of commit ce7fd08, which signed off every level of
both revisions (top-signoff-14 and top-eco-signoff-7 for the block,
bank-signoff-17, bank-eco-signoff-8 and cseq-signoff-12 for the
partitions).

Placement
---------

All pins are on three edges of the block, on the metal tracks of their
layer:

====== =================================== ===== ===== ==========================
Edge   Interfaces                          Pins  Layer Stretch of the edge
====== =================================== ===== ===== ==========================
west   descriptors, posts                  164   M4    y = 10.96 to 172.33 um
east   ACKs, completions                   197   M4    y = 10.76 to 96.16 um
south  AHB-Lite, clocks, resets, scan      140   M5    x = 30.01 to 288.83 um
north  none
====== =================================== ===== ===== ==========================

Every pin's edge, layer and position is in the pin order table of the
hand-off (``rsp_top_pin_order.csv``), sorted by edge and position. The data
flows west to east, so each copy wants its port's receive parser and host
queue engine to the west and the transmit scheduler and host completion
path to the east.

Release 1.2 changes the outline and the pin positions. The partitions were
sized again at their starting utilization, so the block shrank from
305.748 x 180.09 um (55,062 um²) to 297.108 x 174.96 um (51,982 um²), still
at 1.70:1. Every pin keeps its edge, layer and order within its group, and
the groups are spread over their stretches as before, so they moved with
the edges that they follow:

====== ============================ ========================== ==========================
Edge   Group                        Release 1.1                Release 1.2
====== ============================ ========================== ==========================
west   descriptors (98)             y = 10.96 to 94.86 um      y = 10.96 to 92.32 um
west   posts (66)                   y = 95.92 to 177.47 um     y = 93.37 to 172.33 um
east   ACKs (130)                   y = 10.76 to 70.04 um      y = 10.76 to 67.55 um
east   completions (67)             y = 70.52 to 99.95 um      y = 67.98 to 96.16 um
south  AHB-Lite, fabric clock       x = 38.65 to 75.71 um      x = 30.01 to 67.07 um
       and reset (88)
south  scan of banks 0 and 2 (16)   x = 77.05 to 112.19 um     x = 68.41 to 103.55 um
south  clocks, reset and scan        x = 114.78 to 123.42 um    x = 106.14 to 114.78 um
       controls of the core (4)
south  scan of banks 1 and 3 (16)   x = 126.01 to 161.15 um    x = 117.37 to 152.51 um
south  scan of the top (8)          x = 164.65 to 197.39 um    x = 156.01 to 188.75 um
south  scan of the sequencer (8)    x = 217.02 to 297.47 um    x = 208.38 to 288.83 um
====== ============================ ========================== ==========================

The south groups moved 8.64 um west with the ingress column, which
narrowed from 37.9 um to 29.3 um. The west and east groups start where
they did and end lower, since the block is 5.13 um less tall.

The LEF abstract states no ``SYMMETRY``, so it allows only the drawn
orientation (``N``), and both copies are placed that way, side by side or
one above the other. A mirrored copy would put the west pins on
the east edge (``FN``) or the south pins on the north edge (``FS``). The
block was neither timed nor checked for its supply in those orientations,
and its M9 straps, with the bump sites over them, would move against the
chip's bump map. A turn by 90 degrees is ruled out, because every layer has
a preferred direction and the pins sit on the tracks of their layer.

The abstract closes M1 to M9 over the whole outline. Chip wiring therefore
goes around a copy and reaches its pins only at the edges, so leave routing
channels along the west and east edges, where 361 pins arrive on M4, and
along the south edge.

Views handed over
-----------------

``make handoff`` builds one folder for each revision, ``build/handoff/base``
and ``build/handoff/eco``, with the same files in each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gds/rsp_top.gds``
     - the whole block, with the partitions merged in
   * - ``gds/rsp_bank.gds``, ``gds/rsp_cseq.gds``
     - the partitions alone
   * - ``lef/*.lef``
     - abstracts of the block and of the partitions
   * - ``lib/*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``
     - timing models of each level at each corner. The block's model holds
       the partitions' models inside.
   * - ``netlist/*.v``
     - final netlists. ``rsp_top.v`` instantiates ``rsp_bank`` four times
       (``u_bank0`` to ``u_bank3``) and ``rsp_cseq`` once (``u_cseq``).
   * - ``spef/*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - sign-off's extracted parasitics of each level. The kit has one set of
       extraction rules, so the three corners' files are equal.
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - the constraints of each level in both modes at each corner, with
       the registers that the port budgets count from named, as sign-off
       found them at that corner
   * - ``timing/*.rpt``
     - worst setup and hold paths and port budgets of the block in each mode
       at the slow and fast corners
   * - ``rsp_top_pin_order.csv``
     - the block's pins by edge and position
   * - ``inputs.txt``
     - checksum and source of every input, and the sign-off verdict of each
       level
   * - ``MANIFEST.sha256``
     - checksums of the files handed over

For flat timing at the chip, link ``rsp_top.v`` with the partitions'
netlists and read each partition's parasitics for each of its instances.

Each port budget counts from the clock arrival at the register nearest
the mean arrival of its clock (``-reference_pin``). The project's own
constraints find that register as they are read, with a helper of the
sign-off command, so it can differ from corner to corner. The handed-over
files name the register that sign-off used for that level, mode and
corner, and need no other file. ``make handoff`` writes them
(``scripts/handoff_sdc.py``) and checks that each reads as plain SDC,
sources nothing and names only ports, pins, clocks and cells of the
handed-over netlist and the kit's libraries (``scripts/check_handoff_sdc.py``).
They keep the project's units, ps and fF.

Timers differ in how they read an output delay with a reference pin. The
router's timer, which writes the hand-off's reports, times the reference
register's clock like a capturing clock: its early arrival for setup, its
late arrival for hold, and it removes the pessimism of the clock path that
the reference register shares with the launching register. Sign-off's
timer takes the late arrival for setup and the early one for hold and
removes no pessimism. At the slow corner the reference register's early and
late arrivals are 49.5 ps apart, so sign-off reads the ``core_clk`` outputs
18 to 38 ps better in setup, and 9 to 21 ps better in hold at the fast
corner (the hand-off timing record). The table under Port budgets
gives the stricter reading, the hand-off's.

The block's timing model leaves out exceptions given with ``-to``, which
the bounds between ``core_clk`` and ``fab_clk`` use, so its arcs between the
two clocks can be tighter than the layout's. Those paths end inside the
block and reach no port.

The block's timing models were checked against the layout in the ``func``
mode at SS and FF, with sign-off's constraints (``make handoff``, the
hand-off timing record). Every port agrees within 1.0 ps except
``core_rst_n``: its bound inside the block ignores clock latency, and the
model has taken the clock's insertion off that arc, so it reads the bound
270 ps better than the layout at SS and 163 ps better at FF. The models' clock-to-output arcs carry no on-chip
variation, so a chip session must set the 5% derates of the block's SDC to
read the outputs as the layout does. The models are not fit for ``shift``,
because they were written with ``scan_mode`` at 0. They have no path from
``core_rst_n`` to the ready and valid outputs, and in ``func`` the block has
none either: each of those outputs comes from two ``core_clk`` registers,
and the pin reaches only the synchronizers' first flops.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner, 0.70 V typical and 0.77 V at the fast corner. Both are pins on M9:
straps 1.6 um wide over the whole height of the block, 5.2 um apart for each
rail, with the two rails alternating.

============== ============================================== =================
Level          Grid                                           Supply pins
============== ============================================== =================
partitions     rails on M1 and M2, straps on M5 and M6        M6
block          M7 straps every 5.4 um over the whole die,     M9
               M8 and M9 straps 1.6 um wide every 5.2 um
============== ============================================== =================

The block was signed off fed from bumps on M9. The bumps stand on a
checkerboard of 17.5 um, so the bumps of each rail are 35 um apart along
rows and columns, each a 16 um pad. The chip's bump map must give each copy
bumps at this pitch, at least, over its whole area, because the partitions
draw their current through the top's M7 to M9 grid, and most of it where
the banks stand (the specification, section Power).

The static IR-drop limit is 3% per rail. The drops of the levels add, so the
limit is shared out as 2.5% from the bumps to the top's cells and 0.5%
inside each partition (see the design review, DR-11). The drop in the
package and the chip's own grid up to the bumps comes on top and is not part
of these shares.

========== ============== ============== ======== ========================================
Level      VDD            VSS            Share    Run
========== ============== ============== ======== ========================================
block      0.48%          0.43%          2.5%     top-signoff-14, same in top-eco-signoff-7
bank       0.17%          0.18%          0.5%     bank-signoff-17, same in bank-eco-signoff-8
sequencer  0.11%          0.15%          0.5%     cseq-signoff-12
========== ============== ============== ======== ========================================

The block draws 65.5 mW at the testbench workload, all levels together, in
the base revision (top-signoff-14) and 65.6 mW in the second
(top-eco-signoff-7), so two copies draw about 131 mW. The release 1.6
block draws 64.3 mW in the base revision and 64.4 mW in the second
(top-signoff-20, top-eco-signoff-11).

Clocks
------

======== ============= ============== ========================== ==========================
Clock    Period, func  Period, shift  Insertion at SS (ps)       Insertion at FF (ps)
======== ============= ============== ========================== ==========================
core_clk 833.3 ps      5 ns           325.0 (315.5 to 332.7)     188.1 (182.2 to 192.6)
fab_clk  1666.6 ps     5 ns           133.9 (132.8 to 134.7)     74.1 (72.9 to 74.8)
======== ============= ============== ========================== ==========================

The insertion delay is the clock arrival from the clock pin at the top's
3,670 ``core_clk`` and 86 ``fab_clk`` registers, the mean of early and late
with the range in brackets. It is the same in both revisions, because the
top's database is the base one. Most registers sit behind a clock gate,
which adds a stage to their branch (the specification, section Clock
gating). The registers of the four banks see ``core_clk`` at a mean of
321.3 to 325.2 ps at the slow corner, from 3.7 ps before to 0.2 ps after
the top's registers, and those of the sequencer at 317.7 ps, 7.3 ps before
them. These figures and the table come from flat timing of ``make
own-checks`` and ``make own-checks-eco`` in the release 1.6 run, which
read the same means for the two revisions to within 0.2 ps. The
top's tree is balanced against the partitions' own trees, whose delay their
timing models carry (the top's clock-tree record). The block's timing model
carries its insertion delay as clock tree path arcs, so a chip clock tree
can balance each copy's clock pins against the chip's own registers.

The clocks are asynchronous to each other. The register handshake needs
``core_clk`` to run at least as fast as ``fab_clk`` (the interface
specification, section Registers). The block's timing holds 25 ps of setup
uncertainty on ``core_clk``, 50 ps on ``fab_clk`` and 8 ps of hold
uncertainty on both, so the jitter that the chip's clocks bring must fit in
these.

Resets
------

``core_rst_n`` resets the core domain, which is everything but the AHB-Lite
slave and the fabric half of the register handshake. It may fall and rise
at any time: the block catches the fall at once and synchronizes both edges
to ``core_clk``, so the reset takes effect at the second ``core_clk`` edge
after the fall and ends through the synchronizer. ``fab_rst_n`` is the AHB-Lite bus reset (HRESETn) and must be
released synchronously to ``fab_clk``, as the bus requires. The interface
specification, section Resets, states what each reset alone does, so the
chip may release the two in either order. The core logic samples its
synchronized reset on ``core_clk``, so ``core_clk`` must rise twice after
``core_rst_n`` falls and must run when ``core_rst_n`` rises. ``rxd_ready`` and ``post_ready`` rise at the
fourth ``core_clk`` edge that samples ``core_rst_n`` high, and the first
register access that is sure to complete has its address phase at the first
rising edge of ``fab_clk`` after ``core_rst_n`` rises, or later. A register
access during a core reset ends with ERROR (the interface specification,
section Registers).

What a reset of one domain alone does at the ports:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - Core ports (``rxd_*``, ``post_*``, ``ack_*``, ``cpl_*``)
     - Register port (``ahb_*``)
   * - ``core_rst_n``
     - The reset takes effect at the second ``core_clk`` edge after
       ``core_rst_n`` falls (the first with ``scan_mode`` high). Up to and
       at that edge the ports transfer normally; just after it
       ``rxd_ready``, ``post_ready``, ``ack_valid`` and ``cpl_tvalid`` are
       low, so no transfer takes place while the logic behind them is in
       reset. Each changes only at a rising edge of ``core_clk``. Every
       message, ACK and completion in flight is dropped, every slot is
       idle, the ring is empty, the next CSN is 0 and every counter is
       clear. Descriptors of earlier messages are stale afterwards.
     - The slave keeps running. An access during the reset, or one whose
       handshake the reset cut, ends with ERROR. One after it is carried out
       with more wait states.
   * - ``fab_rst_n``
     - No effect. Traffic goes on and the counters keep counting.
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the first
       instant, and no transfer is taken. An access sent to the core before
       the reset may still be carried out there, and its response is
       dropped.

The fabric half learns of a core reset through a reset synchronizer on
``fab_clk`` that ``core_rst_n`` sets at once, so it sees a reset of any
length, also a pulse shorter than a ``fab_clk`` cycle, and it sees the reset
end within seven ``fab_clk`` cycles after ``core_rst_n`` rises (the
interface specification, section Resets).

With ``scan_mode`` high the reset synchronizers pass ``core_rst_n``
straight through, so that the tester controls the reset, and the fabric
half sees a core reset end at the third ``fab_clk`` edge after the release.
The core then takes ``core_rst_n`` at its clock edges, so a reset must stay
low across at least one rising edge of ``core_clk``. ``scan_mode`` must not
change while the core is out of reset. Either clock may stop only while its
own domain's reset is low, and ``core_clk`` must rise twice after
``core_rst_n`` falls before it stops.

Port budgets
------------

Each budget is both the input and the output delay of its interface in the
``func`` mode, counted from the mean clock arrival at the block's port
registers. These stay within the 30 ps target of the mean (sign-off's
port skew, 8.7 ps in top-signoff-20 and top-eco-signoff-11). The block
takes its inputs from a ``BUFx2_ASAP7_75t_R`` driver and drives 5 fF. The
slack is what the block leaves at its worst port path of each interface,
in ps, setup at the slow corner and hold at the fast one, from the
hand-off's ports reports of top-handoff-12 (the hand-off timing record).
Both revisions have the same slacks within 0.2 ps.

==================== ===== ========= ======== ========= ========= ======== =========
Interface            Edge  Clock     Budget   Setup, in Setup,    Hold, in Hold,
                                                        out                out
==================== ===== ========= ======== ========= ========= ======== =========
receive descriptors  west  core_clk  540 ps   +38.5     +46.6     +3.9     +50.0
message posts        west  core_clk  335 ps   +234.7    +180.4    +7.4     +66.0
ACKs                 east  core_clk  375 ps   +83.4     +116.3    +26.8    +58.7
completions          east  core_clk  415 ps   +110.2    +150.8    +14.8    +27.7
AHB-Lite             south fab_clk   750 ps   +561.9    +678.0    +5.0     +45.6
bus reset            south fab_clk   750 ps   +681.5              +17.1
scan, chains 0 to 22 south core_clk  333.4 ps +86.8     +95.2     +16.2    +40.4
scan, chain 23       south fab_clk   666.7 ps +776.6    +678.2    +27.8    +94.0
==================== ===== ========= ======== ========= ========= ======== =========

The scan ports keep 40% of their clock's period in both modes (2,000 ps in
``shift``), and in ``shift`` every other port has 3,000 ps. ``core_rst_n``
is asynchronous and is bounded to one ``core_clk`` period inside the block.
``scan_en`` and ``scan_mode`` are static in each mode. The four core
ready and valid outputs pass an AND with their unit's reset register after
their own register, which makes ``rxd_ready`` the tightest output. ``ack_ready`` and
``cpl_tready`` reach the enable of their output register's clock gate
through one or two gates (the interface specification, section Ports).

Sign-off reads the outputs on ``core_clk`` with more slack than the table,
because its timer reads the reference register's clock the other way (see
Views handed over): in release 1.3 ``rxd_ready`` had +93.3 ps of setup in
top-signoff-14 against +69.5 ps in the hand-off's report.

The worst setup path of the block is at its ports: ``rxd_data[19]`` (+38.5
ps here and in top-signoff-20). The worst hold path is at its ports too:
``rxd_data[4]`` (+3.9 ps here and in top-signoff-20). Flat timing across
the levels met setup by +36.4 ps and hold by +3.7 ps in the ``func`` mode
(``make own-checks`` and ``make own-checks-eco`` in the release 1.6
run). In
``shift`` every functional port keeps more than 1.19 ns of setup slack at
SS.

Partition hold budgets
~~~~~~~~~~~~~~~~~~~~~~

Inside the block every partition input is driven by a top register through
a channel, so it never changes right at the clock edge. Each input's
``-min`` input delay in the partitions' constraints is the earliest arrival
that the top's layout gives at that pin at the fast corner, counted from the
mean clock arrival at that partition's registers, the earliest of the four
banks for the bank, less 10 ps kept back for a rebuilt top, rounded down to
5 ps. Each budget comes from the earlier of the first two tops of the
release that derived it: release 1.2 for most (top-route-18 and
top-route-19), release 1.3 for the bank's ``cpr_ready``, which the second
top of release 1.3 (top-route-21) reached at 84.4 ps, below release 1.2's
100 ps. The table gives the arrivals from which they were derived:

===================================== ========================= ============= ============= ============= ==========
Partition inputs                      Driven from               Earliest, 1.2 Earliest, 1.3 Earliest, 1.3 -min,
                                                                release       first build   second build  1.2 / 1.3
===================================== ========================= ============= ============= ============= ==========
bank ``op_valid``, ``op_data``        the ingress's op register 28.5 ps       32.4 ps       30.8 ps       15 / 15
bank ``ack_ready``                    the ACK merge             94.4 ps       96.2 ps       104.4 ps      80 / 80
bank ``cpr_ready``                    the report merge          129.1 ps      106.7 ps      84.4 ps       100 / 70
sequencer ``cpr_valid``, ``cpr_data`` the report merge          28.1 ps       31.6 ps       33.5 ps       15 / 15
sequencer ``rel_ready``               the completion port       126.4 ps      77.1 ps       102.5 ps      75 / 75
``core_rst_n``                        the reset synchronizer    0 ps in shift 0 ps in shift 0 ps in shift 0 / 0
bank ``scan_in``                      a top pin                 -5.4 ps       1.0 ps        6.9 ps        -15 / -15
sequencer ``scan_in``                 a top pin                 25.2 ps       27.5 ps       27.9 ps       10 / 10
===================================== ========================= ============= ============= ============= ==========

In ``shift`` the reset synchronizers pass ``core_rst_n`` straight through,
so the reset keeps no budget in either mode. The top's scan pins under
banks 2 and 3 reach them close to their registers' mean clock, so the
bank's ``scan_in`` budget is below zero. Sign-off holds each partition's
``-min`` to at most 13% of the period in the bank and 10% in the
sequencer.

Each partition output has a ``-min`` output delay too, which with the sign
turned is how long the partition holds the output after its registers'
mean clock. The data and handshake outputs hold for 0 ps, so a top flop
that takes one must be satisfied by a change at that partition's mean
clock. Since release 1.3 each partition's ``scan_out`` feeds the first flop
of a segment of the top's own flops (section Scan), and its ``-min`` is the
latest hold requirement of that flop, counted from the partition's mean
clock arrival, plus 10 ps, with the sign turned: the bank holds its scan
outputs for 40 ps and the sequencer for 35 ps. Release 1.3 derived these
from requirements of 26.4 ps and 22.7 ps (first build) and 27.4 ps and
24.0 ps (second build), read at the top flop.

A rebuilt top moves an arrival by 20 ps or more, more than the 10 ps that
a budget keeps back, so since release 1.4 the top keeps the budgets by
construction. Its routed hold repair reads a budget view of each partition
(the specification, section Partition ports), and flat timing (``make
flat-timing``, and ``make own-checks-eco`` for the second revision) fails
when an input arrives earlier than its ``-min`` or an output is required
for longer than it is held, in every mode and corner. An output's
requirement is that of the top flop less the least delay from the pin to
it, wire included, so it is lower than the flop's own by the channel wire.
The table gives the worst partition of each kind at both corners, counted
from that partition's mean clock, for the release 1.3 top (the release
run's layouts, top-signoff-14) and for the release 1.4 top (flat timing of
``make own-checks`` in the release 1.4 run, on sign-off's extraction of
every level). Both modes give the same figures, except that ``core_rst_n``
has no arrival in ``shift``, and the second revision's differ by 0.7 ps at
most.

========================================= ========== ======================== ========================
Partition port                            Budget     Release 1.3 top, FF / SS Release 1.4 top, FF / SS
========================================= ========== ======================== ========================
bank ``op_valid``, ``op_data``            from 15    29.2 / 71.9 ps           41.5 / 94.4 ps
bank ``ack_ready``                        from 80    **68.7** / 133.6 ps      98.1 / 183.9 ps
bank ``cpr_ready``                        from 70    99.1 / 194.9 ps          83.5 / 159.7 ps
bank ``core_rst_n``                       from 0     112.8 / 217.5 ps         101.2 / 194.4 ps
bank ``scan_in``                          from -15   1.1 / 8.5 ps             7.3 / 20.3 ps
sequencer ``cpr_valid``, ``cpr_data``     from 15    23.0 / 56.2 ps           35.6 / 80.0 ps
sequencer ``rel_ready``                   from 75    121.3 / 247.6 ps         100.5 / 201.2 ps
sequencer ``core_rst_n``                  from 0     182.7 / 344.1 ps         171.6 / 319.6 ps
sequencer ``scan_in``                     from 10    16.8 / 39.1 ps           34.7 / 71.3 ps
bank ``ack_valid``, ``ack_data``          until 0    -4.2 / -15.6 ps          -12.6 / -32.0 ps
bank ``cpr_valid``, ``cpr_data``          until 0    -6.6 / -17.9 ps          -10.9 / -29.5 ps
bank ``op_credit``                        until 0    -22.4 / -50.7 ps         -23.5 / -70.4 ps
bank ``scan_out``                         until 40   12.8 / 28.1 ps           16.1 / 15.0 ps
sequencer ``cpr_ready``                   until 0    -14.9 / -48.0 ps         -18.1 / -52.8 ps
sequencer ``rel_valid``, ``rel_data``     until 0    **7.7** / **7.3** ps     -10.6 / -32.8 ps
sequencer ``scan_out``                    until 35   -3.8 / -20.0 ps          8.5 / 8.6 ps
========================================= ========== ======================== ========================

Inputs give the earliest arrival, which must not come before the budget,
and outputs the latest requirement, which must not come after the time
held. The release 1.3 top misses two budgets, both in bold. Bank 3's
``ack_ready`` arrives 11.3 ps early. The sequencer's ``rel_data`` is
required 7.7 ps after its mean clock, because the completion port's skid
register that takes it is clocked through a clock gate, later than the
sequencer's registers. Flat timing of release 1.3 reported only the scan
outputs and judged no budget. The release 1.4 top meets every budget, the
nearest being the bank's ``cpr_ready`` at 13.5 ps above its ``-min`` and
the bank's ``scan_out``, required 23.9 ps less long than it is held. It
takes 411 hold buffers, against 163 in release 1.3: 219 stand in front of
top registers that take partition outputs, which the repair now counts as
changing at their budget of 0 ps after the partition's mean clock, earlier
than the partitions' own clock-to-output. The release 1.5 top, placed
again with its new logic and the same budget views, meets every budget in
both revisions (flat timing of the release 1.5 build): the nearest input
is bank 2's ``scan_in`` at -0.9 ps at FF against its -15 ps, and the
nearest output bank 3's ``cpr_data``, required until -7.6 ps at FF against
the 0 ps it is held. It takes 283 hold buffers, within release 1.1's bar
of 329 for the top. The release 1.6 top meets every budget in both
revisions (flat timing of the release 1.6 build): the nearest input is
the sequencer's ``scan_in`` at 26.6 ps at FF against its 10 ps, and the
nearest output bank 3's ``ack_data``, required until -10.1 ps at FF
against the 0 ps it is held. It takes 346 hold buffers, above that bar
(the README lists it). No layout has shown a budget wrong, so every
budget keeps its release 1.3 value.

Scan
----

Scan is mux-D, with 24 chains, each with its own ``scan_in`` and
``scan_out`` bit. Each of the 20 partition chains runs from its
``scan_in`` pin through the partition and then through a segment of the
top's own flops to its ``scan_out`` pin, so that the ``core_clk`` chains
are balanced. The lengths are traced from the final netlists of each
revision (the scan shift check of ``make own-checks`` and ``make
own-checks-eco`` in the release run, which also shifted a pattern through
every chain at its traced length):

========== ================================ =========== ================== ================== =================
Chains     Owners, from scan_in to scan_out Clock       Length, 1.3        Length, 1.4        Polarity, 1.4
========== ================================ =========== ================== ================== =================
0 to 15    bank b's chain j (623 flops,     core_clk    670, but 671 in    672                not inverted
           ports 4b+j), then 49 top flops               chain 4b+2 of the
                                                        second revision
16 to 19   the sequencer's chain j (453,    core_clk    670                672                not inverted
           453, 453, 454), then 219, 219,
           219 and 218 top flops
20 to 22   top                              core_clk    664 each           669, 669, 670      inverted, inverted,
                                                                                              not inverted
23         top                              fab_clk     69                 69                 inverted
========== ================================ =========== ================== ================== =================

The chains hold 15,517 flops in both revisions, the spare flops included
(section Spare cells). The second revision's new register is a spare flop
that was already in one of the bank's chains, so no chain changes. The kit's
scan flop has only an inverted output, so a chain with an odd number of
flops shifts out the complement of what was shifted in, as the table
gives. In ``shift`` the tester drives both clocks at 200 MHz with
``scan_en`` and ``scan_mode`` high, so a load of the longest chain takes
672 cycles, 3.36 us, where release 1.3 took 670 cycles (671 in the second
revision). Unloading takes as long, overlapped with the next load. The
shift mode met setup with more than 1.1 ns to spare and hold with
+1.8 ps at the fast corner (flat timing, release 1.4).

A segment takes the top flops nearest its partition's scan outputs: ingress
flops in the west column behind bank 0, the merges' skid words in the
channels behind banks 1 and 3, the event counters in the south strip
behind bank 2, and the merges and the completion port below the sequencer
behind it. After the clock tree each chain and each segment is stitched
again leaf by leaf, keeping its last flop, so the order of the flops
within a chain follows the clock leaves. The segments stand behind the
partitions, not ahead of them, because the equivalence of the top compares
every partition input with ``scan_en`` at 0, and the RTL wires the
partitions' ``scan_in`` pins straight to the block's ports. A scan output
is not compared. A partition's ``scan_out`` now feeds a top flop, so its
minimum output delay comes from the top's layout (section Partition hold
budgets).

No chain mixes the two clocks or ends on a synchronizer's first stage, and
the segments leave those first stages to the top's own chains. The
slave's flops that ``fab_rst_n`` resets asynchronously have no scan
version and stay off the chains (the specification, section Test). Every
clock gate takes ``scan_en`` as its test enable, so in shift every flop of
every chain is clocked. In capture, with ``scan_en`` low, a gated flop
captures only where its gate's functional enable is high in that cycle,
which pattern generation must model (the specification, section Clock
gating, lists the gates and their enables).

Spare cells
-----------

Every level carries spare cells for a late change in the metal layers
(the specification, section Spare cells). Each revision's hand-off holds a
table of them for each level, ``spares/LEVEL.csv``, with the instance,
cell, kind, place and state (free, used or tie), and for a flop its clock
leaf, clock gate, chain and the number of flops behind it in the chain.
``spares/LEVEL.summary.txt`` counts them by kind. The base revision has:

============================== ========= ========= =========
Kind                           Bank      Sequencer Top
============================== ========= ========= =========
inverter, NAND2, NOR2          36 each   28 each   50 each
buffer, AND2, OR2, AOI21,      18 each   14 each   25 each
OAI21, AO21, OA21, AO22, XOR2
tie low, tie high              26, 18    22, 14    41, 25
scan flop                      8         8         16
total                          322       254       457
share of placed cells          3.7%      3.0%      3.0%
============================== ========= ========= =========

All spare gates are of the low threshold. Their inputs are tied low and
their outputs are open, so they take no part in timing, and a spare flop
loads a constant 0. The spare flops sit behind clock gates, in the chains:
in a bank four on the context lane's M gate, two on the check stage's M
gate and two on the ACK FIFO's output word, in the sequencer three on the
release row gate, two on the flag stage and three on the output record,
and at the top four each on the ingress check, the CSN and slot control,
the ACK merge's output word and the completion port's release buffer. A
change that uses a spare keeps its instance name, so the tables of the two
revisions differ only in the state column of the cells that the second
revision used (section Revisions).

Revisions
---------

Both revisions ship. In the second one a descriptor whose PSN is at or
beyond its message's expected count sets no bit and does not count. It is
ACKed with the out-of-range flag (ACK bit 125) and a zero window, and it
marks its message's completion record as errored (bit 59). Counter 4
(``COUNT_OOR``) counts those ACKs. In the base revision such a packet sets
its bit and counts like any other, and the flag and the errored bit stay
zero (the specification, section Second revision (ECO), and the interface
specification, section Descriptor outcomes).

Only the bank changes, and only in its metal. The second revision wires its
logic from the bank's spare cells, so every cell of the base bank, fill
included, stands where it stood, and the masks that change are M1 to M4
and V1 to V3 of the bank (the ECO's run record lists them). The top's own
layout is the base one, with its GDS merged again with the changed bank.
So the pins, the outline, the LEF abstracts, the pin order and the top's
netlist are the same in both revisions:

================================================ ======================================
Differs between the revisions                    The same in both
================================================ ======================================
``gds/rsp_top.gds`` and ``gds/rsp_bank.gds``     ``lef/``, pin order
``netlist/rsp_bank.v``                           every ``rsp_cseq`` file
``lib/rsp_bank_*.lib`` and ``lib/rsp_top_*.lib`` ``netlist/rsp_top.v``
``spef/rsp_bank_*.spef``                         ``spef/rsp_top_*.spef``
``sdc/rsp_bank.*.sdc``                           ``sdc/rsp_top.*.sdc``
``timing/*.ports.rpt``, by 0.1 ps at most        ``timing/*.setup.rpt``, ``*.hold.rpt``
``inputs.txt``, ``spares/rsp_bank.*``            ``spares/rsp_cseq.*``, ``spares/rsp_top.*``
================================================ ======================================

The top's parasitics were extracted again by the second revision's sign-off
and differ only in the date in their header, and the pin order differs only
in its comment line, which names its folder.

To pick a revision, take its whole folder, ``build/handoff/base`` for the
base revision or ``build/handoff/eco`` for the second, and never files of
both. Both folders were built on the release build of release 1.6, made by
``make signoff`` at commit a928f79 (top-handoff-12). ``inputs.txt`` in each
names the sign-off reports that it rests on: those of bank-signoff-23,
cseq-signoff-18 and top-signoff-20 for the base revision, and of
bank-eco-signoff-13, cseq-signoff-18 and top-eco-signoff-11 for the second. Both revisions carry the base partition
abstracts, with which both tops were signed off.

What rests on typical-only SRAM views
-------------------------------------

The kit's SRAMs, 20 register files (``fakeregfile_64x64``, five in each
bank) and four RAMs (``fakeram_256x64``, in the sequencer), have a Liberty
view at the typical corner only and an empty cell in the GDS.

* Timing. Inside the partitions every SRAM path is timed on the typical
  view with a further 10% derate at the slow and fast corners, so the
  partitions' slack is an estimate, above all that of the bank's same-row
  path through its SRAM read data. Every port of a partition and of the
  block is registered next to its pin, so the timing models and the port
  budgets above hold no SRAM path.
* Power. The SRAMs draw 1.5 mW per register file and 1.8 mW per RAM as the
  specification states, so the block's power and its IR drop are estimates.
* Layout. ``gds/rsp_top.gds`` holds every SRAM as an empty cell, which the
  DRC and LVS decks took as a black box. The chip must merge the SRAMs' real
  layouts, with the pins of their LEF, and time and check the block again
  with their real views before tape-out.
