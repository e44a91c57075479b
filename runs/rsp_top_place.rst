Top placement and timing repair
===============================

The first placement of the top (run top-place-0, no timing repair, ideal
clocks, slow corner with 5% OCV and 25 ps uncertainty) missed setup by
167.5 ps over 104 endpoints. The misses fell into four groups:

========= ============================================== ===========================================
Endpoints Path                                           Cause
========= ============================================== ===========================================
53        post input to the receive buffer's data        about 20 logic levels in the ingress
27        bank 0 ACK pins to the ACK merge buffers       about 170 um of channel in BUFx2 chains
11        event pulses to the counters in u_regs         distance to the south-west
2         core reset to ``cpl_tvalid`` and ``ack_valid`` one synchronizer gating ports on both edges
========= ============================================== ===========================================

The ingress path ran from a post in the input buffer through the 256-way
lookup of its slot's open bit, the slot compare against the descriptor at
the head, the block decision and the take, into the 58-bit load of the
receive buffer and the four op registers::

    u_ingress.u_post_input.first_data[4]/QN -> ... 10 levels of open-bit lookup ...
      -> AOI21 OAI21 AND3x4 XNOR2 OA21 INV INV BUFx5 (fanout 25) -> OA331
      -> u_ingress.u_rxd_input.first_data[55]/D    slack -17.6

The two reset paths went through the OA222 that synthesis had made of the
synchronizer's scan bypass, from a synchronizer in the south strip to both
die edges (``cpl_tvalid``: 585.8 ps arrival against 418.3 ps required).

Fixes
-----

We changed the RTL in three places and added repair to the flow.

* The descriptor decision no longer looks up the open-slot vector. Each
  post in the input buffer carries its slot's open bit in a register, which
  follows the vector's own set and clear, and the lookup now feeds only
  registers. The post at the pin takes the registered bit of the previous
  post when both have the same slot, as in a stream of posts to one slot,
  and otherwise counts as acceptable. A first try that judged posts in the
  input by their count alone (top-place-1 to -3) made the testbench's
  ``post_collide`` run fail: with a rejected post of its slot every second
  cycle, 256 descriptors of one message took 286 cycles, against the 258
  that the run allows.
* Each die edge got its own reset synchronizer: ``u_core_rst_sync`` gates
  ``rxd_ready`` and ``post_ready`` and resets the core logic, and the new
  ``u_east_rst_sync`` gates ``ack_valid`` and ``cpl_tvalid``. The bypass is
  an instantiated AO22 (see the crossings record).
* The top's own detailed placement stage runs ``repair_timing -setup`` with
  a 20 ps margin, without pin swaps.
* Global placement holds each synchronizer in a 6 um box at its die edge.
  In top-place-1 the timing-driven pass had pulled both back to the reset
  pin at the south edge, because the timer does not follow the reset through
  the flops' clear pins, and ``rxd_ready`` was left with 33.9 ps.
* Sign-off asks for a buffer at every port that switches, which the first
  routed trial lacked on 26 ports (AHB address inputs, the ready inputs and
  gated outputs). Global placement now runs ``buffer_ports`` before any
  repair, and only then puts dont-touch on the two bypass cells, whose load
  on ``core_rst_n`` otherwise kept that port unbuffered.

The ACK channel and the counter paths needed no RTL change. Repair sized and
buffered them, and the ACK latency keeps both of its spare registers.

Results
-------

Slack after detailed placement, with ideal clocks. Hold is mostly the bus
reset's removal check, which the clock tree changes.

============ ================================= ============== ============ =========
Run          Change                            WNS before     WNS after    Hold
                                               repair (ps)    repair (ps)  (ps)
============ ================================= ============== ============ =========
top-place-0  none                              -167.5         (no repair)  -27.9
top-place-1  count-only blocking, repair       -236.0         +33.9        -28.4
top-place-2  synchronizers held at edges       -164.3         +76.1        -28.2
top-place-3  port buffers                      -154.8         +50.6        -6.6
top-place-4  registered open bits              -189.2         +65.3        -4.3
top-place-5  copies of the routed partitions    -147.0         +73.2        +22.0
top-place-6  the partitions' own views         -187.0         +72.7        +26.6
============ ================================= ============== ============ =========

TNS after repair is 0 from top-place-1 on. Before repair the worst paths of
top-place-4 are the ACK merge inputs from bank 0 (68 endpoints), which
repair closes. The receive buffer's data now meets with 50 ps before
repair, where it missed by 17.6 ps, and the ingress's worst path before
repair is the ring credit count (-13.5 ps), which repair closes too.

The testbench gave the same results, cycle counts and throughput figures on
the final RTL as on the original, in all 13 runs with seeds 1 to 5, and
sign-off's bench check passed all 16 of its items. The placement figures
are from estimated parasitics and are no sign-off result. Up to top-place-4
the partitions came in as views of their placement or clock stage, and in
top-place-6 as the views that they hand over.
