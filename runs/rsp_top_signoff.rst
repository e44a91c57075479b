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
(see the design review, DR-11). The bumps are still 50 um apart per rail
everywhere. The plan's fix is to set them closer over the banks, from this
run.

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
