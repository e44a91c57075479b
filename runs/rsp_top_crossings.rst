Top crossings and the core reset
================================

Sign-off's crossings check on the first placed top failed its reset item:

::

    fail reset/core_rst_n: core_rst_n reaches u_bank0.core_rst_n, which is no flip-flop,
    core_rst_n reaches u_bank1.core_rst_n, which is no flip-flop, ... and 262 more

With ``scan_mode`` held at 0, the raw reset should stop at the two
synchronizer flops. Synthesis had built the bypass ``scan_mode ? arst_n :
stage2`` as a hazard-free mux, an OA222 with the consensus term
``(!arst_n | !stage2)``. Case analysis blocks the ``arst_n`` input of the
term that ``scan_mode`` controls but not of the consensus term, so the raw
reset still reached every load of the synchronized reset: the banks, the
sequencer, the local reset registers and the counters.

Fix
---

The bypass is now an AO22 kit cell instantiated in ``rsp_reset_sync``,
with ``scan_mode`` on the pin that gates the raw reset and its inverse on
the pin that gates ``stage2``. Synthesis keeps instantiated cells, and the
layout holds both copies (``u_core_rst_sync.u_bypass`` and
``u_east_rst_sync.u_bypass``) with dont-touch from global placement on. We
chose the kit cell over keeping the module's hierarchy in synthesis, because
a kept module could still be mapped to the same consensus form. Sign-off
needs no model for the cell. Our own simulations of the RTL need the kit's
model file ``asap7sc7p5t_AO_RVT_TT_201020.v``.

With the consensus term gone, a second item showed. The fabric half's
core-down flag is set asynchronously by the raw reset and holds until the
fabric half has seen it through ``u_regs.u_fabric.u_down_sync``, so it feeds
its own clear besides the synchronizer, which the synchroniser scheme does
not allow::

    fail reset/core_rst_n: core_rst_n to u_regs.u_fabric.core_down_flag: stage 1 of 2
    (u_regs.u_fabric.core_down_flag) must feed one flip-flop of its own clock and nothing
    else, and feeds u_regs.u_fabric.core_down_flag, u_regs.u_fabric.u_down_sync.stage1

The flag's own load does no harm: while the set releases, its next state is
1 whatever it samples, unless the fabric half is clearing it, and then only
the synchronizer reads it. The top's sign-off configuration takes this one
path under scheme ``other`` with that reason, ahead of the reset entry, and
it is printed as not verified. Catching the pulse in a set-type two-flop
reset synchronizer on ``fab_clk``, ahead of ``u_down_sync``, would let the
check verify the path.

That change was made later (the design review, DR-15). The raw reset now
goes to ``u_regs.u_fabric.u_down_rst_sync``, a reset synchronizer on
``fab_clk`` whose output sets the flag, so ``core_rst_n`` reaches reset
synchronizers alone. The ``other`` entry for the flag is gone, and the
reset entry names the three synchronizers. The whole sign-off of the
rebuilt top (top-signoff-6, in the working tree, and top-signoff-7, in the
release run) passed the check with only the shift-mode bypass and the
constant record bits taken on their reasons::

    PASS  crossings    9 of 9 items passed
            note: listed with a reason, and not verified: other/core_rst_n, static/u_cseq.rel_data[60]

Result
------

=================== ============== ===================================
Layout              Crossings      Reset item
=================== ============== ===================================
top-place-0         FAIL, 8 of 9   raw reset at 265 points
top-place-2         FAIL, 8 of 9   raw reset at the core-down flag
top-place-2         PASS, 10 of 10 flag path listed under ``other``
top-place-3         PASS, 10 of 10 the same, with port buffers
top-place-4         PASS, 10 of 10 the same, registered open bits
top-route-6         PASS, 10 of 10 the same, in a whole sign-off run
top-signoff-6       PASS, 9 of 9   reset synchronizer on ``fab_clk``, verified
=================== ============== ===================================

The check was run with ``-D layout=detail_place``, because the default
layout variable names the final DEF. Shift mode is not searched by the
check, and its reset bypass is listed under ``other``.
