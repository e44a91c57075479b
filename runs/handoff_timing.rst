Hand-off timing of the base revision
====================================

``make handoff-base`` (top-handoff-1) wrote the base revision's hand-off
folder: GDS, LEF, Liberty, netlists, parasitics and constraints of every
level, the top's timing model and pin order, and timing reports of the top
in both modes at the slow and fast corners. The reports come from one
timing session per mode and corner on the top's final database, with the
partitions' Liberty views of that corner and sign-off's extracted
parasitics of the top, so the partitions are timed by their views, as in
the top's sign-off.

The run used a build of commit cc0cbb7 made for it. Its final DEFs are
byte-identical to those of the project's build at that commit, which are the
layouts of the last ``make signoff`` (bank-signoff-8, cseq-signoff-4,
top-signoff-5). The parasitics came from sign-off runs of each level
limited to the parasitics and slack checks, which gave the figures of the
whole runs (setup +24.5, +37.6 and +46.4 ps, hold +15.6, +15.5 and
+9.7 ps). These runs end SIGNOFF PARTIAL, so the hand-off was made with
``HANDOFF_VERDICTS="PASS PARTIAL"``. With the default, which takes only
SIGNOFF PASS, it stopped as it should:

::

    FAIL handoff base: sign-off of rsp_top (build/signoff/rsp_top) ended PARTIAL, and the hand-off takes PASS
    handoff base: inputs missing: 0, sign-off faults: 3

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
     - +42.6
     - ``u_ingress.u_post_input.pin_data_q[28]``
     - ``u_ingress.op_data[83]``
   * - func
     - SS
     - setup, ``core_clk``
     - +43.0
     - ``u_core_rst_sync.stage2``
     - ``rxd_ready``
   * - func
     - SS
     - setup, ``fab_clk``
     - +570.6
     - ``ahb_hsel``
     - ``u_regs.u_fabric.access_addr[8]``
   * - func
     - FF
     - hold, ``fab_clk``
     - +9.6
     - ``ahb_haddr[5]``
     - ``u_regs.u_fabric.access_addr[3]``
   * - func
     - FF
     - hold, ``core_clk``
     - +11.1
     - ``u_ack_merge.u_merge.g_bank[0].u_skid.spare_valid``
     - ``u_ack_merge.u_merge.g_bank[0].u_skid.spare_data[0]``
   * - func
     - FF
     - removal
     - +12.1
     - ``fab_rst_n``
     - ``u_regs.u_fabric.settle_count[1]``
   * - shift
     - SS
     - bounded delay
     - +1,209.7
     - ``core_rst_n``
     - ``post_ready``
   * - shift
     - FF
     - hold, ``fab_clk``
     - +9.6
     - ``ahb_haddr[5]``
     - ``u_regs.u_fabric.access_addr[3]``

The hold path of the register port, from ``func.FF.hold.rpt``::

    Startpoint: ahb_haddr[5] (input port clocked by fab_clk)
    Endpoint: u_regs.u_fabric.access_addr[3]$_DFFE_PP_
       10.7   10.7 ^ fab_clk (in)
        0.6   40.6 ^ u_regs.u_fabric.ahb_hrdata[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.0   40.6 v input external delay
       12.5   55.0 v input35/Y (BUFx2_ASAP7_75t_R)
       12.3   67.2 v _21922_/Y (AO32x1_ASAP7_75t_R)
              67.3   data arrival time
        1.0   48.0 ^ u_regs.u_fabric.access_addr[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        8.0   56.0   clock uncertainty
        1.7   57.7   library hold time
               9.6   slack (MET)

Sign-off read the same worst paths, at +46.4 ps of setup and +9.7 ps of
hold. The 3.8 ps of setup come from the stage delays of a few gates on that
path (``_17441_``, an AO33x2, takes 46.5 ps here and 42.7 ps in sign-off,
with the same slews and loads), not from the way the partitions are timed.
Flat timing across the levels read +42.6 ps too (the own checks record),
and ``make flat-timing`` on this build found it on the same path, so the
3.8 ps that the record gives between flat timing and sign-off are this
difference of the timers, not an effect of timing the levels flat.

Port budgets
------------

``MODE.CORNER.ports.rpt`` gives, for each port group and direction, the
worst path of each side: its input or output delay, its slack and the
register that captures the input or launches the output. Setup slack is
from the slow corner and hold slack from the fast one, in ``func``:

===================== ====== ======== ========= ======== =============================================
Group                 Dir    Delay    Setup, SS Hold, FF Register of the worst setup path
===================== ====== ======== ========= ======== =============================================
receive descriptors   in     540      +73.9     +13.9    ``u_ingress.u_rxd_input.pin_data_q[40]``
receive descriptors   out    540      +43.0     +39.9    ``u_core_rst_sync.stage2`` (the reset gate)
message posts         in     335      +253.9    +15.1    ``u_ingress.u_post_input.pin_data_q[28]``
message posts         out    335      +155.7    +81.9    ``u_core_rst_sync.stage2``
ACKs                  in     375      +80.2     +29.3    ``u_ack_merge.event_duplicate``
ACKs                  out    375      +53.1     +67.8    ``u_ack_merge.u_merge.u_out_skid.out_data[123]``
completions           in     415      +63.5     +23.9    ``u_cpl_out.u_out_skid.out_data[63]``
completions           out    415      +119.0    +59.2    ``u_cpl_out.u_out_skid.out_data[61]``
registers (AHB-Lite)  in     750      +570.6    +9.6     ``u_regs.u_fabric.access_addr[8]``
registers (AHB-Lite)  out    750      +642.9    +47.4    ``u_regs.u_fabric.ahb_hrdata[11]``
bus reset             in     750      +704.6    +12.1    ``u_regs.u_fabric.ahb_hreadyout``
scan, chains 0 to 22  in     333.4    +93.1     +19.8    pin of ``u_bank1``
scan, chains 0 to 22  out    333.4    +84.7     +51.4    ``u_bank1``
scan, chain 23        in     666.7    +704.5    +66.8    ``u_regs.u_fabric.access_addr[6]``
scan, chain 23        out    666.7    +666.2    +110.1   ``u_regs.u_fabric.req_wdata[1]``
===================== ====== ======== ========= ======== =============================================

The delays count from the clock arrival at the register nearest the mean,
which the sign-off helper picks as the SDC is read:

::

    func.SS   core_clk   265.2  u_ack_merge.u_merge.g_bank[3].u_skid.out_data[89]$_DFFE_PP_/CLK
    func.SS   fab_clk     82.7  u_regs.u_fabric.req_write$_DFFE_PP_/CLK
    func.FF   core_clk   156.8  u_ack_merge.u_merge.g_bank[2].u_skid.spare_data[123]$_DFFE_PP_/CLK
    func.FF   fab_clk     44.0  u_regs.u_fabric.ahb_hrdata[29]$_DFFE_PP_/CLK

Clock arrival at the top's own registers, mean of early and late, in ps:

====== ========== ========= ===== ===== =====
Corner Clock      Registers Min   Mean  Max
====== ========== ========= ===== ===== =====
SS     core_clk   3,671     259.2 265.2 270.6
SS     fab_clk    84        81.4  82.7  83.6
FF     core_clk   3,671     148.9 156.7 163.9
FF     fab_clk    84        43.4  44.1  44.8
====== ========== ========= ===== ===== =====

The partitions' clock pins see ``core_clk`` after 150.4 to 157.8 ps at the
slow corner and 89.5 to 96.3 ps at the fast one. In ``shift`` the clock
figures are the same, and every port keeps more than 1.2 ns of setup.

Not run
-------

The second revision has no inputs yet: ``make handoff`` stopped at it with
the list of its 16 missing files, as it should. The hand-off views of the
top (its LEF abstract and its three timing models) were read back by the
layout tool, 501 signal pins and the VDD and VSS straps, but nothing judges
them against the layout. The timing model tool warns that it leaves out
exceptions given with ``-to``, which the top's clock-crossing bounds use,
so its arcs between the two clocks can be tighter than the layout's.
