Partition routing
=================

The partitions route signals and clocks on M2 to M6. The global router
holds back a share of every layer, repairs run on the global routes, and
the design is routed globally afresh once they are in, because the
router's extra rounds against overflow run only in a full route. Detailed
routing is followed by a repair on extracted wires, fill and the final
database. Three faults of the floorplan showed only at routing, and each
was mended in the floorplan and the partitions were built again from it.

SRAM pins off the track grid
----------------------------

The first detailed route of the bank (bank-route-1) stopped before its
first iteration::

    [ERROR DRT-0073] No access point for u_ctx.u_ram.u_mem/rdata_out[0] (fakeregfile_64x64).
    1040 pins have none ... 1040 pins of blocks lie on no track of their layer

The SRAM pins are M4 bars 24 nm wide at a pitch of two M4 tracks, and the
router reaches them only along M4 tracks. The SRAM row stood flush with
the top of the core, at y = 37.340 um in the bank, which put every pin's
centre 44 nm off the track grid (24 nm in the sequencer). The floorplan
now moves the row down until the pins' centres lie on M4 tracks.

Supply rails against the SRAMs
------------------------------

With the pins on the grid the bank routed clean in five iterations, but
the router's final check found 2,060 markers (bank-route-2), 1,030 shorts
and 1,030 spacing faults on M1 and M2, one of each per row at every SRAM's
east edge::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_lane0.u_ram.u_mem
        bbox = (15.8660, 37.5210) - (15.8760, 37.5390) on Layer M1

The SRAM's obstruction covers M1 to M4 over the whole macro. East of a
macro the rows begin on the next site, 10 nm from its edge, and so do the
M1 and M2 rails. In the sequencer (cseq-route-2) the same check found
1,240 shorts at the west edges, where the rows ended exactly on the macro
and their rails touched it. Each SRAM now carries a halo of one site to
the east and west, so the rows and rails stop 54 to 64 nm short of it, and
the ties of the write masks are packed from the row's end rather than from
the macro's edge.

Overflow in the sequencer
-------------------------

The sequencer's global route left one track over below an SRAM, at
(61.56, 36.48) um, both after the incremental update and after routing
afresh::

    violation type: Vertical congestion
        srcs: net:_01934_ net:_02560_
        comment: capacity:1 usage:2 congestion:1

The band under a macro carries the SRAM's read data from the foot of its
west edge to the logic below, and the macro leaves it few vertical tracks.
Holding back 22% of each layer instead of 25% left no overflow, and the
detailed route is clean either way. The bank keeps 25%.

Results
-------

============================== ================== ==================
Figure                         rsp_bank           rsp_cseq
============================== ================== ==================
global route overflow          0                  0 (at 22%)
global route usage             25.3%              20.0%
setup after global route       +24.1 ps           +33.3 ps
hold after global route, fast  +10.2 ps           +10.7 ps
router markers                 0                  0
setup after detailed route     +25.8 ps           +36.1 ps
hold after detailed route      +13.4 ps           +14.6 ps
utilization, fill excluded     61%                58%
filler cells                   62,600             101,677
============================== ================== ==================

The figures are the flow's own. The repair on extracted wires added 97
hold buffers in the bank and 68 in the sequencer. ASAP7 has no antenna
rules, and ``check_antennas`` reports none.
