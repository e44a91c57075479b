Hand-off timing of both revisions
=================================

Release 1.0.1, ``make signoff`` on a clean checkout of commit 676f182,
ended with ``make handoff`` (top-handoff-3). It wrote one folder for each
revision, ``build/handoff/base`` and ``build/handoff/eco``, from the layouts
and sign-off runs of that checkout. Every sign-off run that the folders rest
on ended SIGNOFF PASS (bank-signoff-11, cseq-signoff-7 and top-signoff-8 for
the base revision, bank-eco-signoff-2, cseq-signoff-7 and top-eco-signoff-2
for the second), so the hand-off took them with its default verdicts:

::

    lef_layout_compare: rsp_top rsp_top.lef against build/rsp_top/final.def agree: 503 pins (501 signal: 0 north,
        197 east, 140 south, 164 west; 2 supply), 618 pin shapes, OBS closes the 9 routed layers
        M1/M2/M3/M4/M5/M6/M7/M8/M9 and also LVTN/LVTP/RVTN/RVTP
    model_port_timing: func at SS, 827 port checks, 0 better in the model by over 2.0 ps or constrained on one side only, 6 noted
    model_port_timing: func at FF, 827 port checks, 0 better in the model by over 2.0 ps or constrained on one side only, 5 noted
    handoff-base: 59 files in build/handoff/base
    handoff-eco: 59 files in build/handoff/eco

The layouts are those of release 1.0 (top-handoff-2, commit 8fa2d86): every
final DEF is byte-identical, and the GDS files differ only in their dates.
What changed is the handed-over SDC and the checks of the abstract and the
timing models, below.

The excerpts come from ``timing/*.rpt`` in the two folders, which ``make
handoff`` writes with ``scripts/handoff_timing.tcl``. Each report is one
timing session of the router's timer per mode and corner on the top's final
database, with the partitions' Liberty views of that corner, sign-off's
extracted parasitics of the top and the handed-over SDC of that mode and
corner. The second revision's sessions read the same top database with the
second revision's bank views and the parasitics of top-eco-signoff-2. All
twelve reports of the second revision came out byte-identical to the base
revision's, so every excerpt holds for both.

Handed-over constraints
-----------------------

Each level's SDC is now handed over for each mode at each corner
(``sdc/LEVEL.MODE.CORNER.sdc``, 18 files a revision). ``scripts/handoff_sdc.py``
reads the project's constraints with the clock-arrival helper replaced by
the reference pins that sign-off's timing run used for that level, mode
and corner, and writes every command out with its loops and variables
resolved and the clocks propagated. ``scripts/check_handoff_sdc.py`` then
reads each file as plain SDC, with only ``set``, ``list`` and ``expr``
beside the SDC commands, and fails on a sourced file or on a port, pin,
clock or library cell that the handed-over netlist and the kit's libraries
do not have. All 36 files passed. The reference registers of the top are the
same in both modes and both revisions:

====== ========== ==============================================================
Corner Clock      Reference register (clock pin)
====== ========== ==============================================================
SS     core_clk   ``u_cpr_merge.u_merge.g_bank[2].u_skid.spare_data[56]``
SS     fab_clk    ``u_regs.u_fabric.ahb_hrdata[12]``
TT     core_clk   ``u_cpl_out.u_out_skid.out_data[4]``
TT     fab_clk    ``u_regs.u_fabric.access_addr[7]``
FF     core_clk   ``u_cpr_merge.u_merge.g_bank[3].u_skid.spare_data[10]``
FF     fab_clk    ``u_regs.u_fabric.ahb_hrdata[8]``
====== ========== ==============================================================

The bank's SDC names another register at TT and FF in the second revision
than in the base one, so ``sdc/rsp_bank.*.TT.sdc`` and ``*.FF.sdc`` differ
between the folders. All other SDC files are the same in both.

Worst paths
-----------

Each report lists the three worst paths of every path group. The worst of
each, in ps:

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 10 28 28

   * - Mode
     - Corner
     - Check
     - Slack
     - From
     - To
   * - func
     - SS
     - setup, ``core_clk``
     - +48.1
     - ``u_regs.u_core.count[128]``
     - ``u_regs.u_core.count[159]``
   * - func
     - SS
     - setup, ``fab_clk``
     - +582.7
     - ``ahb_hsel``
     - ``u_regs.u_fabric.access_write``
   * - func
     - SS
     - recovery
     - +300.9
     - ``core_rst_n``
     - ``u_east_rst_sync.stage2``
   * - func
     - FF
     - hold, ``core_clk``
     - +12.1
     - ``u_ack_merge.u_merge.last[0]``
     - ``u_ack_merge.u_merge.u_out_skid.spare_data[64]``
   * - func
     - FF
     - hold, ``fab_clk``
     - +13.6
     - ``ahb_hsize[2]``
     - ``u_regs.u_fabric.access_size[2]``
   * - func
     - FF
     - removal
     - +25.0
     - ``fab_rst_n``
     - ``u_regs.u_fabric.error_second``
   * - shift
     - SS
     - bounded delay
     - +1,254.7
     - ``core_rst_n``
     - ``post_ready``
   * - shift
     - FF
     - hold, ``core_clk``
     - +12.1
     - ``u_ack_merge.u_merge.last[0]``
     - ``u_ack_merge.u_merge.u_out_skid.spare_data[64]``

The setup path is the carry of an event counter, from ``func.SS.setup.rpt``::

    Startpoint: u_regs.u_core.count[128]$_SDFF_PP0_
    Endpoint: u_regs.u_core.count[159]$_SDFF_PP0_
                    29.0    0.4  277.4 ^ u_regs.u_core.count[128]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
         4    6.9   57.3   93.8  371.2 v u_regs.u_core.count[128]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
                    15.3    0.0  996.7 ^ u_regs.u_core.count[159]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                    24.2    0.3 1071.2 ^ u_regs.u_core.count[159]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -25.0 1046.2   clock uncertainty
                           31.5 1077.7   clock reconvergence pessimism
                          -32.9 1044.8   library setup time
                                  48.1   slack (MET)

The hold path is a scan link with no gate on it, from ``func.FF.hold.rpt``::

    Startpoint: u_ack_merge.u_merge.last[0]$_DFFE_PP_
    Endpoint: u_ack_merge.u_merge.u_out_skid.spare_data[64]$_DFFE_PP_
         4    2.7   10.7   27.3  174.5 v u_ack_merge.u_merge.last[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
                    10.7    0.1  174.6 v u_ack_merge.u_merge.u_out_skid.spare_data[64]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                    15.2    0.5  168.9 ^ u_ack_merge.u_merge.u_out_skid.spare_data[64]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            8.0  176.9   clock uncertainty
                          -21.6  155.2   clock reconvergence pessimism
                            7.3  162.5   library hold time
                                  12.1   slack (MET)

Sign-off read the same two paths at +48.2 ps and +12.1 ps (top-signoff-8
and top-eco-signoff-2), and flat timing read +48.1 ps and +12.1 ps on both
revisions (``make own-checks`` and ``make own-checks-eco``).

Port budgets
------------

Setup at the slow corner, from ``func.SS.ports.rpt``:

::

    group                  dir    ports  side     delay    slack  register
    receive descriptors    input     97  max      540.0     52.4  u_ingress.u_rxd_input.pin_data_q[36]$_DFF_P_/D
    receive descriptors    output     1  max      540.0     50.9  u_core_rst_sync.stage2$_DFF_PN0_
    message posts          input     65  max      335.0    248.8  u_ingress.u_post_input.pin_data_q[1]$_DFF_P_/D
    message posts          output     1  max      335.0    180.4  u_core_rst_sync.stage2$_DFF_PN0_
    ACKs                   input      1  max      375.0    126.0  u_ack_merge.u_merge.u_out_skid.out_data[42]$_DFFE_PP_/D
    ACKs                   output   129  max      375.0    164.9  u_ack_merge.u_merge.u_out_skid.out_data[95]$_DFFE_PP_
    completions            input      1  max      415.0    106.6  u_cpl_out.u_out_skid.out_data[56]$_DFFE_PP_/D
    completions            output    66  max      415.0    151.6  u_cpl_out.u_out_skid.out_data[29]$_DFFE_PP_
    registers              input     52  max      750.0    582.7  u_regs.u_fabric.access_write$_DFFE_PP_/D
    registers              output    34  max      750.0    661.2  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_
    bus reset              input      1  max      750.0    684.0  u_regs.u_fabric.state[1]$_DFFE_PN0P_/RESETN
    core reset             input      1  max        0.0    300.9  u_east_rst_sync.stage2$_DFF_PN0_/RESETN
    scan, core_clk chains  input     23  max      333.4    146.7  u_bank1/scan_in[2]
    scan, core_clk chains  output    23  max      333.4    118.5  u_bank0
    scan, fab_clk chain    input      1  max      666.7    744.0  u_regs.u_fabric.ahb_hrdata[4]$_DFFE_PP_/SI
    scan, fab_clk chain    output     1  max      666.7    705.3  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_

Hold at the fast corner, from ``func.FF.ports.rpt``:

::

    group                  dir    ports  side     delay    slack  register
    receive descriptors    input     97  min        0.0     17.8  u_ingress.u_rxd_input.pin_data_q[21]$_DFF_P_/D
    receive descriptors    output     1  min        0.0     48.7  u_ingress.u_rxd_input.pin_ready$_SDFF_PP0_
    message posts          input     65  min        0.0     22.5  u_ingress.u_post_input.pin_data_q[38]$_DFF_P_/D
    message posts          output     1  min        0.0     74.7  u_ingress.u_post_input.pin_ready$_SDFF_PP0_
    ACKs                   input      1  min        0.0     33.4  u_ack_merge.u_merge.u_out_skid.out_data[66]$_DFFE_PP_/D
    ACKs                   output   129  min        0.0     59.2  u_ack_merge.u_merge.u_out_skid.out_data[21]$_DFFE_PP_
    completions            input      1  min        0.0     26.6  u_cpl_out.u_out_skid.out_valid$_DFFE_PP_/D
    completions            output    66  min        0.0     53.8  u_cpl_out.u_out_skid.out_data[1]$_DFFE_PP_
    registers              input     52  min        0.0     13.6  u_regs.u_fabric.access_size[2]$_DFFE_PP_/D
    registers              output    34  min        0.0     53.8  u_regs.u_fabric.ahb_hrdata[25]$_DFFE_PP_
    bus reset              input      1  min        0.0     25.0  u_regs.u_fabric.error_second$_DFF_PN0_/RESETN
    scan, core_clk chains  input     23  min        0.0     23.3  u_ack_merge.u_merge.u_out_skid.out_valid$_DFFE_PP_/SI
    scan, core_clk chains  output    23  min        0.0     43.2  u_bank3
    scan, fab_clk chain    input      1  min        0.0     51.0  u_regs.u_fabric.ahb_hrdata[4]$_DFFE_PP_/SI
    scan, fab_clk chain    output     1  min        0.0     95.9  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_

In ``shift`` every functional port has 3,000 ps and keeps more than
1.25 ns of setup slack, and the hold slacks are those of ``func``. Against
top-handoff-2 the figures moved because the reports now count from
sign-off's reference registers, by 13.6 ps at the completion outputs, whose
registers shared more of the clock tree with the earlier reference register
in ``u_cpl_out``, and by at most 3.4 ps elsewhere.

Ports against sign-off
----------------------

Sign-off's own port paths of the top (top-signoff-8, the same in
top-eco-signoff-2) still read the ``core_clk`` outputs better than the
hand-off, with the same reference registers:

===================== ====== ========= ========= ========= =========
Group                 Dir    Setup SS  Setup SS  Hold FF   Hold FF
                             hand-off  sign-off  hand-off  sign-off
===================== ====== ========= ========= ========= =========
receive descriptors   out    +50.9     +78.2     +48.7     +64.8
message posts         out    +180.4    +207.6    +74.7     +90.7
ACKs                  out    +164.9    +184.3    +59.2     +71.1
completions           out    +151.6    +173.8    +53.8     +63.8
scan, core_clk chains out    +118.5    +146.0    +43.2     +59.2
===================== ====== ========= ========= ========= =========

The cause is how the two timers read an output delay with a reference pin.
``make handoff-trace`` times ``rxd_ready`` in a session of each timer on the
top's final DEF, sign-off's parasitics and the handed-over SDC of that
corner (``scripts/reference_pin_trace.tcl``, with ``report_checks -to
rxd_ready -format full_clock_expanded``)::

    router's timer, SS: rxd_ready max: reference clock at 1076.1 u_cpr_merge.u_merge.g_bank[2].u_skid.spare_data[56]$_DFFE_PP_/CLK, pessimism removed 11.8, slack 50.9
    sign-off's timer, SS: rxd_ready max: reference clock at 1115.4 u_cpr_merge.u_merge.g_bank[2].u_skid.spare_data[56]$_DFFE_PP_/CLK, pessimism removed 0.0, slack 78.2
    router's timer, FF: rxd_ready min: reference clock at 168.4 u_cpr_merge.u_merge.g_bank[3].u_skid.spare_data[10]$_DFFE_PP_/CLK, pessimism removed -6.4, slack 48.7
    sign-off's timer, FF: rxd_ready min: reference clock at 146.0 u_cpr_merge.u_merge.g_bank[3].u_skid.spare_data[10]$_DFFE_PP_/CLK, pessimism removed 0.0, slack 64.8

The router's timer, which writes the hand-off's reports, treats the reference register's
clock like a capturing clock. It takes its early arrival for setup and its
late one for hold, and removes the pessimism of the clock path that the
reference register shares with the launching register (up to
``clkbuf_1_0_0_core_clk`` here). The timer that sign-off runs takes the late
arrival for setup and the early one for hold, and removes none. At the
slow corner the setup path is launched by ``u_core_rst_sync.stage2``. The
reference register's clock arrives between 242.8 and 282.1 ps after the
edge, 39.3 ps apart, and the shared path is worth 11.8 ps, which leaves the
27.3 ps between the two slacks. At the fast corner the arrivals are 22.4 ps
apart and the shared path is worth 6.4 ps, which gives the 16.1 ps of hold.
The other outputs share more or less of the tree with the reference
register, hence 19 to 28 ps of setup and 10 to 16 ps of hold. At the inputs
the reference arrival is the launching clock in both timers, so they agree
within 5 ps, and the ``fab_clk`` ports, whose tree is shallow, within
3 ps. The hand-off's reading is the stricter one, and integration gets its
figures.

Clocks
------

The budgets count from the clock arrival at these registers (lines of the
ports reports, with their mode and corner put in front):

::

    func.SS   core_clk      262.4  u_cpr_merge.u_merge.g_bank[2].u_skid.spare_data[56]$_DFFE_PP_/CLK
    func.SS   fab_clk        68.9  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_/CLK
    func.FF   core_clk      157.2  u_cpr_merge.u_merge.g_bank[3].u_skid.spare_data[10]$_DFFE_PP_/CLK
    func.FF   fab_clk        38.1  u_regs.u_fabric.ahb_hrdata[8]$_DFFE_PP_/CLK

Clock arrival at the top's own registers, mean of early and late, in ps,
the same in both modes and both revisions:

====== ========== ========= ===== ===== =====
Corner Clock      Registers Min   Mean  Max
====== ========== ========= ===== ===== =====
SS     core_clk   3,671     254.9 262.4 268.0
SS     fab_clk    86        68.0  68.9  69.3
FF     core_clk   3,671     153.7 157.2 162.1
FF     fab_clk    86        37.5  38.2  38.7
====== ========== ========= ===== ===== =====

The partitions' clock pins see ``core_clk`` after 146.1 to 148.1 ps (banks)
and 162.6 ps (sequencer) at the slow corner, and 89.7 to 91.8 ps and
98.8 ps at the fast one.

Against the earlier hand-offs (top-handoff-1 on the layouts of
top-signoff-5, before the top was rebuilt without its repair buffers and
with two more ``fab_clk`` flops):

================================ ============= ============= =============
Figure                           top-handoff-1 top-handoff-2 top-handoff-3
================================ ============= ============= =============
worst setup, func, SS            +42.6         +48.1         +48.1
worst hold, func, FF             +9.6          +12.1         +12.1
``core_clk`` insertion, SS       265.2         262.4         262.4
``fab_clk`` insertion, SS        82.7          68.9          68.9
``fab_clk`` registers            84            86            86
revisions handed over            base          both          both
SDC reference registers          at reading    at reading    sign-off's
================================ ============= ============= =============

Abstract and timing models against the layout
---------------------------------------------

``scripts/lef_layout_compare.py`` reads the top's abstract and the top's
final DEF. It compares the outline (``SIZE`` and ``ORIGIN`` against
``DIEAREA``), every pin's name, direction and use, its rectangles at their
placement and orientation in database units, and the edge that each pin is
on. ``write_abstract_lef -bloat_occupied_layers`` closes every occupied
layer with one rectangle over the whole outline, so the check wants exactly
that ``OBS`` on every layer that the DEF's nets, special nets, vias,
blockages and fills use, and nothing smaller on any layer. ``make
handoff`` runs it on each revision's abstract, and both agree with the top's
layout (the line above). It fails on a pin moved, renamed or on another
layer, and on a layer the abstract leaves open (test-own-checks).

``scripts/model_port_timing.tcl`` times the port paths of a timing model
against the layout of the same revision in the open timer, in two sessions.
The first reads the top's final netlist with the partitions' views of the
corner, sign-off's parasitics of the top and sign-off's resolved
constraints (``effective.sdc``). It writes the worst setup and hold slack
of the paths that start or end at each port, and the early and late clock
arrival at the two registers that the constraints name as reference pins.
Its output slacks match sign-off's own (``sta.tsv``) to within 0.05 ps at
both corners of the base revision.
The second session places the model as the one instance of a wrapper and
reads the same constraints, with two changes:

* The model's arcs count from its clock pin and hold the clock insertion,
  but the reference pins are inside it. Each external delay therefore
  drops its ``-reference_pin`` and moves by that pin's arrival in the
  layout, late for ``-max`` and early for ``-min``, at inputs and outputs
  alike, because the timer takes the reference arrival on the path's own
  side.
* ``current_design`` is left out. The derates stay, because the model's
  setup and hold arcs already carry them, but its clock-to-output arcs are
  nominal. A trial session without them gave every output about 5% of its
  path more slack on both sides (``ack_data[5]`` +250.4 ps of setup and
  +181.3 ps of hold at the slow corner, against +227.6 and +159.8 ps in the
  layout), while the inputs stayed within 0.5 ps.

The clock ports are left out, since every register path runs through them.
``make handoff`` runs the check in the ``func`` mode at SS and FF on both
revisions. It fails where the model reads a port better than the layout by
more than 2 ps, or constrains a port that the layout leaves free, and
notes a port that the model reads worse, which is safe. ``core_rst_n`` is
noted too, for the reason below, which ``handoff.mk`` gives beside the
port's name.

Largest difference of each group in the ``func`` mode, model minus layout,
in ps:

==================== === ===== ========= ============= ========= =============
Group                Dir Ports Setup, SS Port          Hold, FF  Port
==================== === ===== ========= ============= ========= =============
receive descriptors  in  97    -0.7      rxd_data[56]  +0.6      rxd_data[42]
\                    out 1     -0.4      rxd_ready     0.0       rxd_ready
message posts        in  65    -0.6      post_data[6]  +0.4      post_data[6]
\                    out 1     -0.1      post_ready    -0.1      post_ready
ACKs                 in  1     -4.3      ack_ready     -2.2      ack_ready
\                    out 129   +1.1      ack_valid     -0.1      ack_data[9]
completions          in  1     -0.7      cpl_tready    +0.2      cpl_tready
\                    out 66    -0.7      cpl_tdata[15] -0.1      cpl_tdata[0]
registers            in  52    -0.3      ahb_hready    -3.2      ahb_hready
\                    out 34    -0.5      ahb_hrdata[0] +0.4      ahb_hrdata[13]
resets               in  2     +254.6    core_rst_n    -0.4      fab_rst_n
scan                 in  26    -0.5      scan_in[22]   +0.4      scan_in[22]
\                    out 24    -0.8      scan_out[1]   +0.2      scan_out[23]
==================== === ===== ========= ============= ========= =============

The figures come from top-handoff-3, against top-signoff-8 for the base
revision and top-eco-signoff-2 for the second. The two revisions' compare
reports are byte-identical at both corners, and their port slacks differ by
at most 0.1 ps, at the scan ports of the banks' chains.

One real difference stands out. The model turns the core reset's paths to
its reset synchronizers into a setup arc on its clock pin, in which the
clock insertion is already taken off. The constraints bound ``core_rst_n``
with ``set_max_delay -ignore_clock_latency``, so in the layout the bound
sees the whole path to the synchronizers (+287.1 ps at SS), while on the
model it sees only the arc and reads +541.7 ps. A chip timing the block by
its model gets 254.6 ps (SS) and 141.8 ps (FF) of slack on that bound that
the layout does not have. The model warns of exceptions given with
``-through`` or ``-to``. This one is given with ``-from`` and is not
covered by the warning.

The model is pessimistic at the inputs with the widest fan-out inside the
block: ``ack_ready`` (-4.3 ps of setup at SS, -7.4 ps of hold at SS and
-2.2 ps at FF) and ``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]``
(-6.4 ps of hold at SS, -3.2 ps at FF). This errs on the safe side, and the
cause was not traced. Every other port agrees within 1.1 ps, and the
clock-crossing bounds that the model leaves out show at no port.

In the ``shift`` mode, which a trial session compared before the check
joined ``make handoff``, the scan ports agree within 0.8 ps. The model was
written from the ``func`` constraints with ``scan_mode`` at 0, so it has no
path from ``core_rst_n`` through the reset synchronizers' bypass to
``rxd_ready``, ``post_ready``, ``ack_valid`` and ``cpl_tvalid``. Those
outputs read 224 to 455 ps more setup slack on the model in ``shift`` than
in the layout, and ``core_rst_n`` 3.2 to 3.5 ns more, so the model is fit
for the ``func`` mode only.

Not run
-------

No reports were written at the typical corner, which sign-off timed, and
the typical timing model was not compared with the layout, nor any model in
the ``shift`` mode by ``make handoff``. The abstract check does not see the
kit cells' own layers inside the die, so the implant layers of its OBS are
not judged, and it reads the layers of the tech LEF's vias only through
the wires at their ends. The cause of the models' pessimism at the four
wide inputs was not traced. The timing model session warns again that the models leave out
exceptions given with ``-through`` or ``-to``, which the top's
clock-crossing bounds use, so their arcs between the two clocks can be
tighter than the layout's.

The timers' trace (``make handoff-trace``) covers ``rxd_ready`` alone and is
not part of ``make handoff``. The other outputs' differences come from
comparing the two timers' reports, not from a trace of each.

Release 1.1
-----------

Release 1.1, ``make signoff`` on a clean checkout of commit 570444f, ended
with ``make handoff`` as well. After the bank's hold budget on
``ack_ready`` was lowered (commit 8825af5) the bank's sign-off of both
revisions ran again on the same layout, and the folders were built again
at that commit (top-handoff-4). They rest on bank-signoff-13, cseq-signoff-8
and top-signoff-10 for the base revision and on bank-eco-signoff-4,
cseq-signoff-8 and top-eco-signoff-3 for the second:

::

    lef_layout_compare: rsp_top rsp_top.lef against build/rsp_top/final.def agree: 503 pins (501 signal: 0 north,
        197 east, 140 south, 164 west; 2 supply), 618 pin shapes, OBS closes the 9 routed layers
        M1/M2/M3/M4/M5/M6/M7/M8/M9 and also LVTN/LVTP/RVTN/RVTP
    model_port_timing: func at SS, 819 port checks, 0 better in the model by over 2.0 ps or constrained on one side only, 1 noted
    model_port_timing: func at FF, 819 port checks, 0 better in the model by over 2.0 ps or constrained on one side only, 1 noted
    handoff-base: 59 files in build/handoff/base
    handoff-eco: 59 files in build/handoff/eco

The lines are the same for both revisions, and all 36 handed-over SDC
files passed their check. The method is the one above. The setup and hold
reports of the two revisions are byte-identical, and the ports reports
differ only in the hold slack of the banks' scan outputs (+43.3 ps in the
base revision and +43.4 ps in the second at FF, +102.0 and +102.2 ps at
SS). The bank's SDC now names another reference register in the second
revision at all three corners. The top's reference registers are again the
same in both modes and both revisions:

====== ========== ==============================================================
Corner Clock      Reference register (clock pin)
====== ========== ==============================================================
SS     core_clk   ``u_cpr_merge.u_merge.g_bank[3].u_skid.spare_data[41]``
SS     fab_clk    ``u_regs.u_fabric.ahb_hrdata[1]``
TT     core_clk   ``u_ingress.g_op[0].op_word[5]``
TT     fab_clk    ``u_regs.u_fabric.ahb_hrdata[26]``
FF     core_clk   ``u_cpr_merge.u_merge.last[1]``
FF     fab_clk    ``u_regs.u_fabric.ahb_hrdata[9]``
====== ========== ==============================================================

What changed
~~~~~~~~~~~~

Three things moved the figures, all from the clock gating of release 1.1.

* Clock gates. Most of the top's registers, those of the fabric slave
  among them, now load through a clock gate with a small tree of its own
  behind it, so a gated branch is deeper by the gate and its buffers. The
  ``core_clk`` insertion at SS rose from 262.4 to 318.5 ps and the
  ``fab_clk`` one from 68.9 to 133.5 ps.
* Deeper trees. The gated partitions' own trees are deeper too, and the
  top's tree is balanced against them, so the partitions' clock pins now
  see ``core_clk`` later: 170.8 to 176.8 ps (banks) and 173.7 ps
  (sequencer) at SS, against 146.1 to 148.1 and 162.6 ps, and 107.8 to
  114.5 ps and 107.2 ps at FF, against 89.7 to 91.8 and 98.8 ps.
* Port register spread. The ``core_clk`` port registers now sit up to
  11.3 ps from the mean at SS and 14.0 ps at FF in top-signoff-10 (7.4 ps
  at SS in top-signoff-8), and the reference registers at SS sit behind
  gates. At SS the reference register's early and late arrivals are 293.2
  and 343.8 ps, 50.6 ps apart (39.3 ps before), and at FF 177.9 and
  204.7 ps, 26.8 ps apart (22.4 ps before), from the model check's
  reference arrivals (``func.*.references.tsv``).

The worst setup path of the block is now a port path. ``rxd_data[14]`` is
launched at the reference register's late arrival and captured at
``u_ingress.u_rxd_input.pin_data_q[14]``, whose clock arrives 40.3 ps
earlier (303.5 ps), and it carries 114.5 ps of hold buffers, so it keeps
+35.5 ps. The worst hold paths are port paths as well, at the fast corner:
``ahb_haddr[11]`` with +4.1 ps and ``post_data[25]`` with +5.9 ps. The hold
margins of release 1.1 cover only the placement estimate's measured error
(the release 1.1 record), so every hold slack is thinner.

Worst path of each group, in ps:

======= ====== ================= ========= =========================== =====================================
Mode    Corner Check             Slack     From                        To
======= ====== ================= ========= =========================== =====================================
func    SS     setup, core_clk   +35.5     ``rxd_data[14]``            ``u_ingress.u_rxd_input.pin_data_q[14]``
func    SS     setup, fab_clk    +608.1    ``ahb_hsel``                ``u_regs.u_fabric.down_wait[1]``
func    SS     recovery          +170.0    ``core_rst_n``              ``u_east_rst_sync.stage2``
func    FF     hold, core_clk    +5.9      ``post_data[25]``           ``u_ingress.u_post_input.pin_data_q[25]``
func    FF     hold, fab_clk     +4.1      ``ahb_haddr[11]``           ``u_regs.u_fabric.access_addr[9]``
func    FF     removal           +18.4     ``fab_rst_n``               ``u_regs.u_fabric.ahb_hresp``
shift   SS     bounded delay     +1,167.3  ``core_rst_n``              ``cpl_tvalid``
shift   FF     hold, core_clk    +5.9      ``post_data[25]``           ``u_ingress.u_post_input.pin_data_q[25]``
======= ====== ================= ========= =========================== =====================================

Between the top's own registers sign-off found +51.0 ps of setup at SS
(``u_regs.u_core.count[163]`` to ``count[191]``) and +8.3 ps of hold at FF,
a scan link from ``u_ack_merge.u_merge.u_out_skid.out_data[125]`` into
``u_cpr_merge`` (top-signoff-10). These do not show in the hand-off's
reports, which list three paths of each group. Flat timing read +35.6 ps of
setup and +4.1 ps of hold on both revisions (``make own-checks`` and ``make
own-checks-eco``).

Ports of release 1.1
~~~~~~~~~~~~~~~~~~~~

Worst slack of each group in the ``func`` mode, setup at SS from
``func.SS.ports.rpt`` and hold at FF from ``func.FF.ports.rpt``, in ps:

===================== ====== ========= ========= ========= =========
Group                 Dir    Setup SS  Setup SS  Hold FF   Hold FF
                             1.0.1     1.1       1.0.1     1.1
===================== ====== ========= ========= ========= =========
receive descriptors   in     +52.4     +35.5     +17.8     +7.7
\                     out    +50.9     +51.0     +48.7     +37.7
message posts         in     +248.8    +242.2    +22.5     +5.9
\                     out    +180.4    +162.4    +74.7     +72.0
ACKs                  in     +126.0    +107.1    +33.4     +26.4
\                     out    +164.9    +131.3    +59.2     +33.3
completions           in     +106.6    +116.3    +26.6     +22.4
\                     out    +151.6    +121.9    +53.8     +36.9
registers             in     +582.7    +608.1    +13.6     +4.1
\                     out    +661.2    +645.6    +53.8     +47.1
bus reset             in     +684.0    +657.6    +25.0     +18.4
core reset            in     +300.9    +170.0
scan, core_clk chains in     +146.7    +119.3    +23.3     +7.8
\                     out    +118.5    +135.2    +43.2     +43.3
scan, fab_clk chain   in     +744.0    +761.0    +51.0     +33.7
\                     out    +705.3    +696.9    +95.9     +85.0
===================== ====== ========= ========= ========= =========

The ports reports of 1.1 also give each group's other side (hold at SS and
setup at FF). In ``shift`` every functional port keeps more than 1.16 ns of
setup slack at SS.

Sign-off still reads the ``core_clk`` outputs better than the hand-off,
now by more, because the reference register's early and late arrivals are
further apart:

===================== ====== ========= ========= ========= =========
Group                 Dir    Setup SS  Setup SS  Hold FF   Hold FF
                             hand-off  sign-off  hand-off  sign-off
===================== ====== ========= ========= ========= =========
receive descriptors   out    +51.0     +90.0     +37.7     +58.9
message posts         out    +162.4    +201.2    +72.0     +93.2
ACKs                  out    +131.3    +146.6    +33.3     +49.5
completions           out    +121.9    +153.1    +36.9     +49.4
scan, core_clk chains out    +135.2    +166.5    +43.3     +59.5
===================== ====== ========= ========= ========= =========

The sign-off figures are those of top-signoff-10 (``sta.tsv``), the same
in top-eco-signoff-3. At the inputs the two timers agree within 0.2 ps. The
``fab_clk`` ports agree within 0.2 ps too, but for the scan output of chain
23, which sign-off reads 14.8 ps better in setup and 7.5 ps better in hold.

Clocks of release 1.1
~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the top's own registers, mean of early and late, in ps,
the same in both modes and both revisions:

====== ========== ========= ===== ===== =====
Corner Clock      Registers Min   Mean  Max
====== ========== ========= ===== ===== =====
SS     core_clk   3,655     307.1 318.5 332.6
SS     fab_clk    86        131.8 133.5 136.0
FF     core_clk   3,655     181.9 191.3 205.2
FF     fab_clk    86        70.5  72.8  74.5
====== ========== ========= ===== ===== =====

The budgets count from 318.6 ps (``core_clk``) and 133.5 ps (``fab_clk``)
at SS and from 191.3 and 72.8 ps at FF, the mean arrivals at the reference
registers.

Models of release 1.1
~~~~~~~~~~~~~~~~~~~~~

The abstract check agreed with the top's layout on both revisions, and the
model check made 819 port checks at each corner (827 in 1.0.1) and noted
only ``core_rst_n``. The models of 1.0.1 were pessimistic by up to 7.4 ps
at four wide inputs. In 1.1 ``ack_ready`` agrees within 0.1 ps and the
AHB-Lite inputs within 0.4 ps, and every port but ``core_rst_n`` agrees
within 1.4 ps (``scan_in[22]``, setup at FF). The two revisions' compare
reports are byte-identical. Largest differences, model minus layout, in ps:

==================== === ===== ========= ============= ========= =============
Group                Dir Ports Setup, SS Port          Hold, FF  Port
==================== === ===== ========= ============= ========= =============
receive descriptors  in  97    -0.7      rxd_data[27]  +0.5      rxd_data[27]
\                    out 1     +0.7      rxd_ready     0.0       rxd_ready
message posts        in  65    -0.2      post_data[25] -0.1      post_data[9]
\                    out 1     +0.7      post_ready    0.0       post_ready
ACKs                 in  1     0.0       ack_ready     0.0       ack_ready
\                    out 129   -0.7      ack_data[43]  -0.3      ack_data[94]
completions          in  1     0.0       cpl_tready    0.0       cpl_tready
\                    out 66    +1.1      cpl_tvalid    -0.2      cpl_tdata[40]
registers            in  52    -0.3      ahb_hwdata[7] -0.4      ahb_hready
\                    out 34    -0.7      ahb_hrdata[1] +0.4      ahb_hrdata[11]
resets               in  2     +288.8    core_rst_n    -0.4      fab_rst_n
scan                 in  26    -1.0      scan_in[22]   +1.2      scan_in[22]
\                    out 24    -0.8      scan_out[23]  -0.4      scan_out[7]
==================== === ===== ========= ============= ========= =============

The core reset's bound reads +170.1 ps in the layout and +458.9 ps on the
model at SS, and +457.7 and +631.5 ps at FF, so a chip that times the block
by its model gets 288.8 ps (SS) and 173.8 ps (FF) that the layout does not
have, against 254.6 and 141.8 ps in 1.0.1.

Not run in 1.1: ``make handoff-trace``, so the part of the outputs'
difference that the shared clock path makes was not traced, reports at the
typical corner, and the models in the ``shift`` mode.
