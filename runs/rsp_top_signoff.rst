Top sign-off on the signed-off partitions
=========================================

Once both partitions had given SIGNOFF PASS, the top was rebuilt from its
floorplan on their final views and GDS (make top-final) and signed off whole
(top-signoff-1). It passed 28 checks, the levels check among them, and
failed one::

    FAIL  ir           0 of 2 items passed, 876 s
            fail drop/VDD: 4.0581 % (at most 2.5), 28.4 mV at u_bank3 (162.297, 53.534)
            fail drop/VSS: 2.9097 % (at most 2.5), 20.4 mV at u_bank2 (75.897, 53.15)
    SIGNOFF FAIL rsp_top (not signed off): 28 passed; failed: ir

The earlier top runs (top-route-7) read 0.44%, because the partitions' own
power was not yet counted: their runs had not passed on the merged GDS. With
it, the workload draws 221 mW (46.4 mW in each bank, 24.5 mW in the
sequencer), and the worst drop sits over the banks, as the plan foresaw
(see the design review, DR-11). The bumps were 50 um apart per rail
everywhere. The plan's fix is to set them closer over the banks, from this
run.

Bumps at 35 um
--------------

Since the drop goes about with the square of the bump pitch, the next run
(top-signoff-2) set the bumps of each rail 35 um apart over the whole die,
on a 17.5 um checkerboard that still fits the 16 um pads. The grid itself
did not change. The top was rebuilt from its floorplan by make, and the
sources in the sign-off configuration were taken again from the flow::

    fail drop/VDD: 3.4197 % (at most 2.5), 23.9 mV at u_bank0 (75.897, 131.294)
    pass drop/VSS

============ ============== ==============
Rail         top-signoff-1  top-signoff-2
============ ============== ==============
VDD          4.06%          3.42%
VSS          2.91%          below 2.5%
============ ============== ==============

VDD fell by less than the square law gave. Its worst point lies inside
bank 0, so part of the drop is probably on the current's way down through
the partition's own grid, which the bump pitch does not shorten. The run
does not separate the two parts. The next step is
closer bumps over the banks with smaller pads, or wider M8 and M9 straps
there. The run also met an outdated pending row for VSS, which is removed.

============================== ================
Figure                         top-signoff-1
============================== ================
setup slack, func, SS          +44.1 ps
hold slack                     +10.6 ps
power, workload, all levels    221 mW
IR drop VDD / VSS              4.06% / 2.91%
DRC, LVS, routing              pass, pass, pass
levels, goals                  pass, pass
============================== ================

The DRC deck's run took 1,222 s of the run's 20 minutes. Flat timing across
the levels was not part of this run.
