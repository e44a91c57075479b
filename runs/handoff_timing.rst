Hand-off timing of both revisions
=================================

The release run, ``make signoff`` on a clean checkout of commit 8fa2d86,
ended with ``make handoff`` (top-handoff-2). It wrote one folder for each
revision, ``build/handoff/base`` and ``build/handoff/eco``, from the layouts
and sign-off runs of that checkout. Every sign-off run that the folders rest
on ended SIGNOFF PASS (bank-signoff-10, cseq-signoff-6 and top-signoff-7 for
the base revision, bank-eco-signoff-1, cseq-signoff-6 and top-eco-signoff-1
for the second), so the hand-off took them with its default verdicts:

::

    pin_order: 501 signal pins (0 north, 197 east, 140 south, 164 west); supply pins, not listed: VDD, VSS
    handoff-base: 47 files in build/handoff/base
    pin_order: 501 signal pins (0 north, 197 east, 140 south, 164 west); supply pins, not listed: VDD, VSS
    handoff-eco: 47 files in build/handoff/eco

The excerpts below come from ``timing/*.rpt`` in the two folders, which
``make handoff`` writes with ``scripts/handoff_timing.tcl``. Each report is
one timing session per mode and corner on the top's final database, with
the partitions' Liberty views of that corner and sign-off's extracted
parasitics of the top. The second revision's sessions read the same top
database with the second revision's bank views and the parasitics of
top-eco-signoff-1. All twelve reports of the second revision came out
byte-identical to the base revision's, so every excerpt holds for both.

This record replaces that of top-handoff-1, which had the base revision
only, on the layouts of top-signoff-5.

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
     - +300.2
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
     - +1,254.0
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

Sign-off read the same two paths at +48.2 ps and +12.1 ps (top-signoff-7
and top-eco-signoff-1), and flat timing read +48.1 ps and +12.1 ps on both
revisions (``make own-checks`` and ``make own-checks-eco``).

Port budgets
------------

Setup at the slow corner, from ``func.SS.ports.rpt``:

::

    group                  dir    ports  side     delay    slack  register
    receive descriptors    input     97  max      540.0     51.6  u_ingress.u_rxd_input.pin_data_q[36]$_DFF_P_/D
    receive descriptors    output     1  max      540.0     50.3  u_core_rst_sync.stage2$_DFF_PN0_
    message posts          input     65  max      335.0    248.1  u_ingress.u_post_input.pin_data_q[1]$_DFF_P_/D
    message posts          output     1  max      335.0    179.7  u_core_rst_sync.stage2$_DFF_PN0_
    ACKs                   input      1  max      375.0    125.2  u_ack_merge.u_merge.u_out_skid.out_data[42]$_DFFE_PP_/D
    ACKs                   output   129  max      375.0    161.5  u_ack_merge.u_merge.u_out_skid.out_data[122]$_DFFE_PP_
    completions            input      1  max      415.0    105.9  u_cpl_out.u_out_skid.out_data[56]$_DFFE_PP_/D
    completions            output    66  max      415.0    165.2  u_east_rst_sync.stage2$_DFF_PN0_
    registers              input     52  max      750.0    582.7  u_regs.u_fabric.access_write$_DFFE_PP_/D
    registers              output    34  max      750.0    661.2  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_
    bus reset              input      1  max      750.0    684.0  u_regs.u_fabric.state[1]$_DFFE_PN0P_/RESETN
    core reset             input      1  max        0.0    300.2  u_east_rst_sync.stage2$_DFF_PN0_/RESETN
    scan, core_clk chains  input     23  max      333.4    145.9  u_bank1/scan_in[2]
    scan, core_clk chains  output    23  max      333.4    117.9  u_bank0
    scan, fab_clk chain    input      1  max      666.7    744.0  u_regs.u_fabric.ahb_hrdata[4]$_DFFE_PP_/SI
    scan, fab_clk chain    output     1  max      666.7    705.3  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_

Hold at the fast corner, from ``func.FF.ports.rpt``:

::

    group                  dir    ports  side     delay    slack  register
    receive descriptors    input     97  min        0.0     18.1  u_ingress.u_rxd_input.pin_data_q[21]$_DFF_P_/D
    receive descriptors    output     1  min        0.0     49.0  u_ingress.u_rxd_input.pin_ready$_SDFF_PP0_
    message posts          input     65  min        0.0     22.8  u_ingress.u_post_input.pin_data_q[38]$_DFF_P_/D
    message posts          output     1  min        0.0     74.9  u_ingress.u_post_input.pin_ready$_SDFF_PP0_
    ACKs                   input      1  min        0.0     33.7  u_ack_merge.u_merge.u_out_skid.out_data[66]$_DFFE_PP_/D
    ACKs                   output   129  min        0.0     58.4  u_ack_merge.u_merge.u_out_skid.out_data[83]$_DFFE_PP_
    completions            input      1  min        0.0     26.8  u_cpl_out.u_out_skid.out_valid$_DFFE_PP_/D
    completions            output    66  min        0.0     51.1  u_cpl_out.u_out_skid.out_data[1]$_DFFE_PP_
    registers              input     52  min        0.0     13.6  u_regs.u_fabric.access_size[2]$_DFFE_PP_/D
    registers              output    34  min        0.0     53.8  u_regs.u_fabric.ahb_hrdata[25]$_DFFE_PP_
    bus reset              input      1  min        0.0     25.0  u_regs.u_fabric.error_second$_DFF_PN0_/RESETN
    scan, core_clk chains  input     23  min        0.0     23.6  u_ack_merge.u_merge.u_out_skid.out_valid$_DFFE_PP_/SI
    scan, core_clk chains  output    23  min        0.0     43.4  u_bank3
    scan, fab_clk chain    input      1  min        0.0     51.0  u_regs.u_fabric.ahb_hrdata[4]$_DFFE_PP_/SI
    scan, fab_clk chain    output     1  min        0.0     95.9  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_

In ``shift`` every functional port has 3,000 ps and keeps more than
1.25 ns of setup slack, and the hold slacks are those of ``func``.

Sign-off's own port paths of the top (top-signoff-7, the same in
top-eco-signoff-1) differ from these at the ``core_clk`` outputs:

===================== ====== ============== ============== ============ ============
Group                 Dir    Setup, SS,     Setup, SS,     Hold, FF,    Hold, FF,
                             hand-off       sign-off       hand-off     sign-off
===================== ====== ============== ============== ============ ============
receive descriptors   out    +50.3          +78.2          +49.0        +64.8
message posts         out    +179.7         +207.6         +74.9        +90.7
ACKs                  out    +161.5         +184.3         +58.4        +71.1
completions           out    +165.2         +173.8         +51.1        +63.8
scan, core_clk chains out    +117.9         +146.0         +43.4        +59.2
===================== ====== ============== ============== ============ ============

The two sessions count the ``core_clk`` budgets from different registers
nearest the mean arrival, ``u_cpl_out.u_out_skid.out_data[16]`` here and
``u_cpr_merge.u_merge.g_bank[2].u_skid.spare_data[56]`` in sign-off at the
slow corner, at 262.4 and 262.5 ps. Because setup and hold move together, we
take the difference to come from the clock path that each of them shares
with the launching registers, but this was not traced further. The inputs
and the ``fab_clk`` ports agree within 5 ps, and where sign-off gives the
lower figure it is by at most 0.3 ps. Integration gets the hand-off's
figures.

Clocks
------

The budgets count from the clock arrival at these registers (lines of the
ports reports, with their mode and corner put in front):

::

    func.SS   core_clk      262.4  u_cpl_out.u_out_skid.out_data[16]$_DFFE_PP_/CLK
    func.SS   fab_clk        68.9  u_regs.u_fabric.ahb_hrdata[12]$_DFFE_PP_/CLK
    func.FF   core_clk      157.2  u_cpr_merge.u_merge.g_bank[2].u_skid.spare_data[48]$_DFFE_PP_/CLK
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

Against top-handoff-1, on the top that has since been rebuilt without its
repair buffers and with two more ``fab_clk`` flops (top-signoff-6):

================================ ============== ==============
Figure                           top-handoff-1  top-handoff-2
================================ ============== ==============
worst setup, func, SS            +42.6          +48.1
worst hold, func, FF             +9.6           +12.1
``core_clk`` insertion, SS       265.2          262.4
``fab_clk`` insertion, SS        82.7           68.9
``fab_clk`` registers            84             86
revisions handed over            base           base and second
================================ ============== ==============

Not run
-------

No reports were written at the typical corner, which sign-off timed. The
top's LEF abstract and its three timing models are not judged against the
layout by any check. The timing model session warns again that the models
leave out exceptions given with ``-through`` or ``-to``, which the top's
clock-crossing bounds use, so their arcs between the two clocks can be
tighter than the layout's.

The release run's make target failed on one step outside the hand-off, the
check of the top's bumps, which the top's sign-off record describes.
