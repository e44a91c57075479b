Power baseline of release 1.0.1
===============================

Release 1.0.1 draws 220.9 mW at the testbench's workload (top-signoff-8)
and 212.4 mW when it is idle with its clocks running. The SRAMs take 81%
of the block's power at the workload and 84% at idle, and their part hardly
changes between the two. The kit's SRAM views charge 1.345 pJ on every edge of ``rclk`` and
``wclk``, whether or not the SRAM reads or writes, so the Liberty part of an
SRAM follows its clock alone. Traffic adds only 8.5 mW, most of it in the
registers and the logic between them. These figures are the baseline for the
power work that follows. Every figure rests on the kit's SRAM views, which
are typical-only placeholders, so all of them are estimates.

All runs below read the release build of commit 676f182, the layouts,
netlists and parasitics that bank-signoff-11, cseq-signoff-7 and
top-signoff-8 signed off. ``make power`` runs all three measurements and
``make test-power`` shows that each of the new checks fails on its bad
input::

    make power test-power BUILD=<release build> POWER=<output folder>

Groups
------

Every instance goes into exactly one group, by ``scripts/power_groups.py``
reading the level's final netlist:

* clock network: the buffers, inverters and clock gates that a clock port
  reaches through buffers, inverters and gates, with the nets that they
  drive (the nets from the clock ports themselves have no driving cell and
  are not counted, as in sign-off)
* registers: every flop, with its clock pin's internal power
* combinational: every other cell of the kit, data buffers and ties included
* SRAM, Liberty: internal, switching and leakage power of the SRAM views
* SRAM, fixed: the 1.5 mW per 64x64 and 1.8 mW per 256x64 that the
  sign-off settings add to each SRAM

Leakage is given per group in the tables of the scripts. Below it has a row
of its own, and the other rows hold dynamic power only. A level's fill, taps
and partitions carry no power of their own in sign-off's tables. The script
stops on a missing file, an unknown column, a row whose total is not the sum
of its parts, a netlist cell without a row, a row that is in no netlist, a
clock that reaches a pin no rule knows, and a cell that no group takes.

At the workload
---------------

The workload is the testbench's ``+test=workload`` run, 44,899 core cycles
(37.4 us) with every descriptor accepted at 1,200 Mpps, simulated by sign-off
on each level's final netlist (``signoff/LEVEL/activity``). Sign-off counts
each partition in the top with the figure of its own run. The groups come
from sign-off's own ``power/instances.tsv`` (``make power-workload``) and
add up to sign-off's ``power_mw`` at every level to within 0.001 mW. Its
clock, sequential and combinational figures equal the first three groups
below, since it puts the same cells in them.

Power in mW at the workload, typical corner (bank-signoff-11,
cseq-signoff-7, top-signoff-8):

===================== ====== ========= ======= =======
Group                 Bank   Sequencer Top own Block
===================== ====== ========= ======= =======
clock network         1.749  1.251     2.546   10.792
registers             3.692  2.564     6.296   23.628
combinational         0.461  0.028     2.096   3.969
SRAM, Liberty         32.327 12.919    0       142.227
SRAM, fixed           7.500  7.200     0       37.200
leakage               0.647  0.517     0.004   3.108
total                 46.376 24.479    10.942  220.924
===================== ====== ========= ======= =======

The block column is the top's own cells with four banks and the sequencer.

At idle
-------

Idle means both clocks running at their constraint periods (``core_clk``
833.3 ps, ``fab_clk`` 1666.6 ps), both resets released, every valid input
low, ``ack_ready`` and ``cpl_tready`` high, the AHB-Lite bus idle
(``ahb_hsel`` low, ``ahb_htrans`` IDLE) and scan off. Data inputs are held
at zero. ``tb/rsp_idle_tb.sv`` holds the resets for 16 core cycles, releases
``fab_rst_n`` after a fabric edge, waits 64 core cycles and then dumps every
net of the block for 400 core cycles (67.281 ns to 400.601 ns, 333.3 ns,
200 fabric cycles). The simulation runs the top's final netlist with the
partitions' final netlists and the SRAM models, with the kit's cell models
and no delays, as the project's scan shift and four-state checks do. The
bench fails if any output handshake or a low ready is seen in the window.

The project's power session (``scripts/power_report.tcl``) then reads the
three netlists, the top's parasitics and each partition's parasitics under
its instance, the top's functional constraints and the dump, and writes the
power of every cell. The dump gave activity to all 287,747 pins. In the
window only the clock trees toggle::

    idle window 67.281 ns to 400.601 ns (333.3 ns), 400 core_clk and 200 fab_clk cycles, 0 busy samples
    top: 235 of 18108 nets toggle in the window, 9969 unknown at its start
    u_bank0: 139 of 11054 nets toggle in the window, 9071 unknown at its start
    u_cseq: 105 of 9260 nets toggle in the window, 2961 unknown at its start

Power in mW at idle, typical corner (idle-power-1, ``make idle-power``):

===================== ====== ========= ======= =======
Group                 Bank   Sequencer Top own Block
===================== ====== ========= ======= =======
clock network         1.748  1.250     2.545   10.788
registers             2.982  2.471     4.902   19.302
combinational         0      0         0       0
SRAM, Liberty         32.281 12.913    0       142.038
SRAM, fixed           7.500  7.200     0       37.200
leakage               0.647  0.517     0.005   3.109
total                 45.158 24.351    7.451   212.436
===================== ====== ========= ======= =======

The four banks read the same to 0.001 mW, so the bank column is one of them.

The registers' idle power is their clock pins alone, 19.3 mW for 15,498
flops. With the clock network's 10.8 mW, the clock costs about 30 mW of
the block's own logic, and the SRAM clock pins another 142 mW in the kit's
views. So at idle the block draws 96% of its workload power, which is where
clock gating of the SRAMs and of the register banks that hold their value
would pay.

Cross-check of the power session
--------------------------------

The same power session, run on each level alone with sign-off's workload
activity (``signoff/LEVEL/activity/activity.tcl``), the level's
functional constraints and its typical parasitics, gives these figures
against sign-off's own tables (power-crosscheck-1, ``make
power-crosscheck``):

=============== ============= ============= ==============
Level           Session, mW   Sign-off, mW  Difference
=============== ============= ============= ==============
bank            46.350        46.376        -0.026 (-0.06%)
sequencer       24.473        24.479        -0.007 (-0.03%)
top own cells   10.535        10.942        -0.407 (-3.7%)
=============== ============= ============= ==============

Clock network, registers and SRAMs agree within 0.06% at every level, and
the bank's combinational logic within 0.9%. The top's combinational logic
reads 0.40 mW (19%) low. We traced it to the nets that the partitions'
outputs drive. With the partitions read as their Liberty views, the timer
does not carry activity past their outputs and leaves the cells behind them
without activity, even where sign-off's activity names their pins. For
example ``load_slew19515``, two buffers behind ``u_bank0/ack_valid``, reads
no switching, where sign-off's activity gives its pins 4.5e8 transitions a
second and sign-off 1.8 uW. Reading the views with their clocked arcs as
combinational was tried and overshot by 10.3 mW, because the timer then
gives every partition output the clock's density, so it was left out. The
idle session does not have this gap, since it reads the partitions as
netlists, and a data net that does not toggle has no power to lose.

Not measured
------------

* The second revision (bank-eco-signoff-2, top-eco-signoff-2). The same
  targets read it with ``POWER_SOURCE`` set to a folder laid out like
  ``build/signoff`` with its runs.
* Glitch power. Both the workload and the idle simulation run without cell
  delays.
* Any corner but typical, and any SRAM power beyond the kit's views and the
  fixed figures. A real SRAM would draw its access energy only on a read or
  write, so the Liberty part at idle is surely far too high, and the idle
  figure is an upper bound on that account.
* Registers that no reset reaches start unknown in the idle simulation
  (9,969 nets of the top and 9,071 of each bank at the window's start), and
  a net that stays unknown shows no toggle. A one-off run with the
  simulator's registers started at random values and its memories at zero
  left no net of the top or the banks unknown and toggled exactly the same
  nets (235, 139 and 105), so the idle activity does not hang on the
  unknown start. That run is not part of ``make idle-power``, and its power
  was not computed.
* The clock ports' own nets, which no cell drives, as in sign-off.
