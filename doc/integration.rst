Scallop-RSP integration notes
=============================

Scallop-RSP is the receive responder of one 800 GbE port. The NIC carries
one responder per port and has two ports, so the chip places the block
twice, one copy for each port. A copy is a hard block, ``rsp_top``, with its
four tracker banks and the completion sequencer inside it as hardened
partitions. It is 305.748 x 180.09 um, routes its signals on M1 to M7 and
carries its power grid up to M9. The two copies share nothing inside. Each
has its own ports, clock and reset pins, AHB-Lite slave with its 4 KB
register window, and scan chains.

What the ports do is given in the interface specification, and this note
covers what the chip needs around the block. Timing figures come from the
hand-off run top-handoff-4 (the hand-off timing record) unless another run
is named. That run rests on the release run of release 1.1, ``make
signoff`` on a clean checkout of commit 570444f, which signed off both
revisions (top-signoff-10 and top-eco-signoff-3 for the block), and was
built again at commit 8825af5 after the bank's sign-off ran again. Its
timing reports of the two revisions differ only in the hold slack of the
banks' scan outputs, by 0.1 ps to 0.2 ps.

Placement
---------

All pins are on three edges of the block, on the metal tracks of their
layer:

====== =================================== ===== ===== ==========================
Edge   Interfaces                          Pins  Layer Stretch of the edge
====== =================================== ===== ===== ==========================
west   descriptors, posts                  164   M4    y = 10.96 to 177.47 um
east   ACKs, completions                   197   M4    y = 10.76 to 99.95 um
south  AHB-Lite, clocks, resets, scan      140   M5    x = 38.65 to 297.47 um
north  none
====== =================================== ===== ===== ==========================

Every pin's edge, layer and position is in the pin order table of the
hand-off (``rsp_top_pin_order.csv``), sorted by edge and position. The data
flows west to east, so each copy wants its port's receive parser and host
queue engine to the west and the transmit scheduler and host completion
path to the east.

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
late arrivals are 50.6 ps apart, so sign-off reads the ``core_clk`` outputs
15 to 39 ps better in setup, and 12 to 21 ps better in hold at the fast
corner (the hand-off timing record). The table under Port budgets
gives the stricter reading, the hand-off's.

The block's timing model leaves out exceptions given with ``-to``, which
the bounds between ``core_clk`` and ``fab_clk`` use, so its arcs between the
two clocks can be tighter than the layout's. Those paths end inside the
block and reach no port.

The block's timing models were checked against the layout in the ``func``
mode at SS and FF, with sign-off's constraints (``make handoff``, the
hand-off timing record). Every port agrees within 1.4 ps except
``core_rst_n``: its bound inside the block ignores clock latency, and the
model has taken the clock's insertion off that arc, so it reads the bound
289 ps better than the layout at SS and 174 ps better at FF. The models' clock-to-output arcs carry no on-chip
variation, so a chip session must set the 5% derates of the block's SDC to
read the outputs as the layout does. The models are not fit for ``shift``,
because they were written with ``scan_mode`` at 0 and have no path from
``core_rst_n`` to the ready and valid outputs.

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
block      0.46%          0.48%          2.5%     top-signoff-10, same in top-eco-signoff-3
bank       0.18%          0.17%          0.5%     bank-signoff-13, same in bank-eco-signoff-4
sequencer  0.13%          0.15%          0.5%     cseq-signoff-8
========== ============== ============== ======== ========================================

The block draws 65.9 mW at the testbench workload, all levels together, in
both the base revision (top-signoff-10) and the second (top-eco-signoff-3),
so two copies draw about 132 mW.

Clocks
------

======== ============= ============== ========================== ==========================
Clock    Period, func  Period, shift  Insertion at SS (ps)       Insertion at FF (ps)
======== ============= ============== ========================== ==========================
core_clk 833.3 ps      5 ns           318.5 (307.1 to 332.6)     191.3 (181.9 to 205.2)
fab_clk  1666.6 ps     5 ns           133.5 (131.8 to 136.0)     72.8 (70.5 to 74.5)
======== ============= ============== ========================== ==========================

The insertion delay is the clock arrival from the clock pin at the top's
3,655 ``core_clk`` and 86 ``fab_clk`` registers, the mean of early and late
with the range in brackets. It is the same in both revisions, because the
top's database is the base one. Most registers sit behind a clock gate,
which adds a stage to their branch (the specification, section Clock
gating). The registers of the four banks see ``core_clk`` at a mean of
314.4 to 320.4 ps at the slow corner, from 4.1 ps before to 1.9 ps after
the top's registers, and those of the sequencer at 316.6 ps, 1.9 ps before
them (flat timing of ``make own-checks`` and ``make own-checks-eco`` in the
release run, equal for the two revisions to 0.1 ps). The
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
slave and the fabric half of the register handshake. It asserts
asynchronously and is released inside the block through reset
synchronizers. ``fab_rst_n`` is the AHB-Lite bus reset (HRESETn) and must be
released synchronously to ``fab_clk``, as the bus requires. The interface
specification, section Resets, states what each reset alone does, so the
chip may release the two in either order. The core logic samples its
synchronized reset on ``core_clk``, so ``core_clk`` must run when
``core_rst_n`` rises. ``rxd_ready`` and ``post_ready`` rise at the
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
     - ``rxd_ready``, ``post_ready``, ``ack_valid`` and ``cpl_tvalid`` are
       low from the first instant of the reset, so no transfer takes place.
       Every message, ACK and completion in flight is dropped, every slot is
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
``scan_mode`` must not change while the core is out of reset.

Port budgets
------------

Each budget is both the input and the output delay of its interface in the
``func`` mode, counted from the mean clock arrival at the block's port
registers. These stay within the 30 ps target of the mean (11.3 ps on
``core_clk`` and 2.5 ps on ``fab_clk`` at the slow corner, and at most
14.0 ps, on ``core_clk`` at the fast corner, in top-signoff-10 and
top-eco-signoff-3). The block takes its inputs from a
``BUFx2_ASAP7_75t_R`` driver and drives 5 fF. The slack is what the block
leaves at its worst port path of each interface, in ps, setup at the slow
corner and hold at the fast one. Both revisions have the same slacks, but
for the hold of the ``core_clk`` scan outputs, 0.1 ps better in the second.

==================== ===== ========= ======== ========= ========= ======== =========
Interface            Edge  Clock     Budget   Setup, in Setup,    Hold, in Hold,
                                                        out                out
==================== ===== ========= ======== ========= ========= ======== =========
receive descriptors  west  core_clk  540 ps   +35.5     +51.0     +7.7     +37.7
message posts        west  core_clk  335 ps   +242.2    +162.4    +5.9     +72.0
ACKs                 east  core_clk  375 ps   +107.1    +131.3    +26.4    +33.3
completions          east  core_clk  415 ps   +116.3    +121.9    +22.4    +36.9
AHB-Lite             south fab_clk   750 ps   +608.1    +645.6    +4.1     +47.1
bus reset            south fab_clk   750 ps   +657.6              +18.4
scan, chains 0 to 22 south core_clk  333.4 ps +119.3    +135.2    +7.8     +43.3
scan, chain 23       south fab_clk   666.7 ps +761.0    +696.9    +33.7    +85.0
==================== ===== ========= ======== ========= ========= ======== =========

The scan ports keep 40% of their clock's period in both modes (2,000 ps in
``shift``), and in ``shift`` every other port has 3,000 ps. ``core_rst_n``
is asynchronous and is bounded to one ``core_clk`` period inside the block.
``scan_en`` and ``scan_mode`` are static in each mode. The outputs
``rxd_ready`` and ``post_ready`` pass the reset gate after their register,
which makes ``rxd_ready`` the tightest output. ``ack_ready`` and
``cpl_tready`` reach the enable of their output register's clock gate
through one or two gates (the interface specification, section Ports).

Sign-off reads the outputs on ``core_clk`` with more slack than the table,
because its timer reads the reference register's clock the other way (see
Views handed over): ``rxd_ready`` has +90.0 ps of setup in top-signoff-10
and +51.0 ps here. The inputs agree within 0.2 ps, and so do the
``fab_clk`` ports but for the scan output of chain 23, which sign-off reads
14.8 ps better in setup (the hand-off timing record).

The worst paths of the block are at its ports, in the table above. Between
the top's own registers the worst setup path has +51.0 ps at the slow
corner, between two bits of an event counter (``u_regs.u_core.count``), and
the worst hold path +8.3 ps at the fast corner, a scan link from the ACK
output buffer (``u_ack_merge``) into the report merge (``u_cpr_merge``),
both in top-signoff-10. Flat timing across the levels found the worst
``core_clk`` hold path inside the banks, +4.3 ps at the fast corner into an
SRAM's inputs (``make own-checks`` in the release run).

Partition hold budgets
~~~~~~~~~~~~~~~~~~~~~~

Inside the block every partition input is driven by a top register through
a channel, so it never changes right at the clock edge. Each input's
``-min`` input delay in the partitions' constraints is the earliest arrival
that the top's layout gives at that pin at the fast corner, counted from the
mean clock arrival at that partition's registers, the earliest of the four
banks for the bank, less 10 ps kept back for a rebuilt top, rounded down to
5 ps. Flat timing across the levels reports these arrivals for every mode
and corner (``make flat-timing``). The budgets were first taken from the
release 1.0.1 layouts. The top of release 1.1, whose tree the gated
partitions made deeper, gives ``ack_ready`` of bank 3 its edge 41 ps
earlier than before, so that budget was lowered from 120 ps to 80 ps; the
bank's layout with the lower budget is the same, byte for byte, and its
sign-off passes. The others still hold, with 7 ps and 6 ps left of the
10 ps at the bank's op pins and the sequencer's report pins.

===================================== ========================= =============== ============= =====
Partition inputs                      Driven from               Earliest, 1.0.1 Earliest, 1.1 -min
===================================== ========================= =============== ============= =====
bank ``op_valid``, ``op_data``        the ingress's op register 40.2 ps         37.2 ps       30 ps
bank ``ack_ready``                    the ACK merge             134.0 ps        92.9 ps       80 ps
bank ``cpr_ready``                    the report merge          95.5 ps         121.8 ps      85 ps
sequencer ``cpr_valid``, ``cpr_data`` the report merge          34.0 ps         25.9 ps       20 ps
sequencer ``rel_ready``               the completion port       50.1 ps         145.5 ps      40 ps
``core_rst_n``                        the reset synchronizer    0 ps in shift   0 ps in shift 0 ps
``scan_in``                           a top pin                 4.5 ps          1.8 ps        0 ps
===================================== ========================= =============== ============= =====

In ``shift`` the reset synchronizers pass ``core_rst_n`` straight through,
so the reset keeps no budget in either mode, and ``scan_in`` comes from a
top pin whose own ``-min`` is 0. Sign-off holds each partition's ``-min``
to at most 11% of the period in the bank and 5% in the sequencer. A top
that is rebuilt must give these pins no earlier arrival than the table's
``-min``. Flat timing of release 1.1 met hold in both modes at both
corners, by 4.1 ps at the worst endpoint.

Scan
----

Scan is mux-D, with 24 chains, each with its own ``scan_in`` and
``scan_out`` bit. The lengths are traced from the final netlists of each
revision (the scan shift check of ``make own-checks`` and ``make
own-checks-eco`` in the release run, which also shifted a pattern through
every chain at its traced length):

========== ============= =========== ============================= ============================
Chains     Owner         Clock       Length (flops)                Polarity
========== ============= =========== ============================= ============================
0 to 15    bank b owns   core_clk    621 each, but 622 in chain    inverted, but chain 4b+2 of
           4b to 4b+3                4b+2 of the second revision   the second revision is not
16 to 19   sequencer     core_clk    451, 451, 451, 452            16 to 18 inverted, 19 not
20 to 22   top           core_clk    1,217 each                    inverted
23         top           fab_clk     69                            inverted
========== ============= =========== ============================= ============================

The chains hold 15,461 flops in the base revision and 15,465 in the second,
where the ECO's new flop joins chain 2 of each bank (chains 2, 6, 10 and 14
of the block). The kit's scan flop has only an inverted output, so some
chains shift out the complement of what was shifted in, as the table gives,
and the new flop reverses the polarity of its chain. After the clock tree
each chain is stitched again leaf by leaf, keeping its last flop, so the
order of the flops within a chain follows the clock leaves (release 1.1).
In ``shift`` the tester drives both clocks at 200 MHz with ``scan_en`` and
``scan_mode`` high, so a load of the longest chain takes 1,217 cycles,
6.1 us. The shift mode met setup with more than 1.1 ns to spare and hold
with +4.1 ps at the fast corner (flat timing, release 1.1). No chain mixes the two clocks or ends on a synchronizer's first
stage, and the slave's flops that ``fab_rst_n`` resets asynchronously have
no scan version and stay off the chains (the specification, section Test).
Every clock gate takes ``scan_en`` as its test enable, so in shift every
flop of every chain is clocked. In capture, with ``scan_en`` low, a gated
flop captures only where its gate's functional enable is high in that
cycle, which pattern generation must model (the specification, section
Clock gating, lists the gates and their enables).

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

Only the bank changes. Its macros, pins, outline and clock tree are frozen,
and the top's own layout is the base one, with its GDS merged again with
the changed bank. So the pins, the outline, the LEF abstracts, the pin
order and the top's netlist are the same in both revisions:

================================================ ======================================
Differs between the revisions                    The same in both
================================================ ======================================
``gds/rsp_top.gds`` and ``gds/rsp_bank.gds``     ``lef/``, pin order
``netlist/rsp_bank.v``                           every ``rsp_cseq`` file
``lib/rsp_bank_*.lib`` and ``lib/rsp_top_*.lib`` ``netlist/rsp_top.v``
``spef/rsp_bank_*.spef``                         ``spef/rsp_top_*.spef``
``sdc/rsp_bank.*.sdc``                           ``sdc/rsp_top.*.sdc``
``timing/*.ports.rpt``, by 0.2 ps at most        ``timing/*.setup.rpt``, ``*.hold.rpt``
``inputs.txt``
================================================ ======================================

The top's parasitics were extracted again by the second revision's sign-off
and differ only in the date in their header, and the pin order differs only
in its comment line, which names its folder.

To pick a revision, take its whole folder, ``build/handoff/base`` for the
base revision or ``build/handoff/eco`` for the second, and never files of
both. Both folders were built at commit 8825af5 on the release 1.1 build
(top-handoff-4). ``inputs.txt`` in each names the sign-off reports that it
rests on: those of bank-signoff-13, cseq-signoff-8 and top-signoff-10 for
the base revision, and of bank-eco-signoff-4, cseq-signoff-8 and
top-eco-signoff-3 for the second.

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
