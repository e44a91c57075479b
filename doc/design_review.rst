Scallop-RSP design review
=========================

Before design work started, the plan was given with the requirements to
reviewers who had no part in it. Their job was to break it. They worked
concrete cases through it step by step (ordinary traffic, limits, errors and
mode changes, and the area, routing, timing and power budgets), recomputed its
budgets, and reported only faults that they could show with a failing case.
Each finding was checked against the plan and the plan was changed. Later
changes to the architecture get the same review.

The table keeps one row per finding. The last column names the test or run
that covers the finding. Results are kept in the runs table, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Forwarding took data from ops that write nothing. With slot 4 open at
       generation 5, a stale descriptor (generation 4, PSN 9) set bit 9 in R
       and wrote nothing in M, but the next descriptor of the slot (PSN 1, same
       row and lane) forwarded that word and wrote bits 1 and 9. The real PSN 9
       was later flagged as a duplicate, the count stopped one short, the
       message never completed and in-order release blocked the ring. The same
       leak broke the second revision's rule that an out-of-range packet sets
       no bit.
     - high
     - One write qualifier per op (row valid, slot open, generation matching)
       is registered into the write enable of every bitmap lane and of the
       context lane, and the forwarding match uses that write enable. In the
       second revision the in-range term joins the bitmap lanes' qualifier,
       while the context is still written so that the errored bit is stored.
       Stale ACKs carry a zero window.
     - Murphi pipeline model with stale and duplicate ops. Testbench run
       ``stale_mix``, with stale and late duplicate descriptors back to back
       with live ones on the same row.
   * - DR-2
     - One central channel could not carry the ACK and report buses of four
       banks: about 744 signals at its east end against about 530 usable
       horizontal tracks on M2, M4 and M6 in 12 um.
     - high
     - No mirrored banks. All banks face south, banks 0 and 1 use channel A
       and banks 2 and 3 channel B, with op pins at the west end of each
       bank's pin edge and ACK and report pins at its east end. The count at
       every cut is in the specification, section Floorplan.
     - Top global route with no overflow in either channel. The floorplan
       check holds pin sides and channel widths.
   * - DR-3
     - Choosing ``DEPTH`` to come nearest the cell estimate could pick 4, and
       one message then ran at about 0.8 to 0.96 Gpps, below 1.19. An entry
       costs only about 150 cells, so the range moves the count little.
     - high
     - ``DEPTH`` is set within 8 to 12. The credit and handshake loops are
       derived in the specification. A planned size that is still off is
       corrected, never padded. The first synthesis gave about 6,800 cells
       per bank at 8 and 7,000 at 12, against 20,000, so ``DEPTH`` is 12,
       which covers the five-edge credit loop and two added register pairs,
       and the planned sizes were corrected to the synthesized counts.
     - Testbench run ``one_message``, every packet on one message at full
       rate, with ``bench_min_rx_mpps`` and ``bench_min_ack_mpps`` at least
       1,190.
   * - DR-4
     - A post and a descriptor for the same bank in one cycle cost a
       descriptor slot at the port. With 4-packet messages on random slots
       about 6% of cycles were lost (1.125 Gpps), and with posts a multiple
       of 4 slots ahead up to 20%.
     - high
     - The descriptor goes and the post waits in a one-entry register per
       bank, taking the bank's next free cycle. A descriptor for the waiting
       post's slot goes after it. A post that has waited 16 cycles takes the
       next cycle.
     - Testbench run ``post_collide``: posts into a bank busy at full rate,
       a descriptor in the same cycle as its post or while the post waits,
       and the 16-cycle rule. Run ``workload`` mixes such collisions into
       sustained traffic.
   * - DR-5
     - Report credits were taken per op but returned only with reports. On a
       256-packet message the bank issued as many descriptors as it had
       credits and then stalled for good.
     - high
     - The output FIFOs sit inside the bank. An op reserves an ACK entry and,
       for a descriptor, a report entry at issue. The report entry is given
       back at M when the descriptor does not complete. Posts reserve none.
     - Testbench runs ``long_message`` (256-packet messages) and
       ``completion_burst`` (one-packet messages completing in one bank on
       consecutive cycles, under ACK and completion backpressure).
   * - DR-6
     - The AHB-Lite slave left reset two edges after its master, through a
       2-flop synchronizer, so an access in the first cycle after
       ``fab_rst_n`` rose was lost. Forcing ``ahb_hreadyout`` low in reset also
       broke AHB-Lite.
     - high
     - ``fab_rst_n`` is the bus reset and resets the slave directly.
       ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY during the reset. The
       forced-low rule stays for the core valid and ready ports.
     - Testbench run ``reset_first_access``, a write and a read in the first
       cycle after each reset ends.
   * - DR-7
     - The register handshake did not survive a reset of one half. After a
       core reset the core half repeated a pending write, which the fabric
       side then answered with ERROR. After a fabric reset the first access
       completed on the old acknowledge and every later access was one behind.
       A short core reset pulse could be missed by the fabric side.
     - medium
     - Each half, after its own reset, waits for the other half's handshake
       signal to return to idle. The core reset reaches the fabric side
       through a flag that it sets asynchronously.
     - Testbench run ``reset_pending``, each reset alone during a pending
       register access, followed by accesses that check data.
   * - DR-8
     - The second revision needed more than write enables and the counter. An
       out-of-range bit leaked through forwarding, and an errored bit held at
       zero in the base would have been removed by synthesis together with its
       forwarding registers.
     - medium
     - The errored bit is written back from the value read, so its paths
       exist in the base. One write qualifier drives write enables and
       forwarding, and the change adds its term there. The bank keeps room
       for new cells in the lanes, the context lane and the output FIFOs. The
       ECO is tried on the first routed base database.
     - ECO script run on the first routed bank. Equivalence of the ECO netlist
       to the patched RTL. Testbench run ``out_of_range`` with the
       second-revision reference model (plusarg ``+eco``) on the patched RTL,
       out-of-range descriptors interleaved on one row.
   * - DR-9
     - An 8-bit generation wrapped after 256 reuses of a slot (about 55 us
       with one-packet messages at full rate, 4 us with immediate reuse), so a
       late packet could match a new message and complete it without its own
       packet.
     - medium
     - The generation is 16 bits (path tag 24 bits, completion tag 16 bits).
       The interface specification states the host's reuse rule and the
       bound.
     - Testbench run ``generation_reuse``, which reuses a slot with a new
       generation and sends late packets of the old one.
   * - DR-10
     - The top as drawn did not fit. A 95 um tall sequencer beside 80 um
       banks with a 12 um channel needed 187 um against 176 um.
     - medium
     - At first the sequencer was given the bank's height (about 113 x 80 um
       in a top of about 330 x 195 um). Since the first synthesis each row of
       the top is as tall as its tallest partition and stands on its
       channel, and the top's outline is derived from the partition outlines
       at 1.7:1. The sequencer is now taller than the banks (74 against
       59 um), and the top is about 285 x 167 um.
     - Floorplan check of outlines, aspect ratio and channel widths.
   * - DR-11
     - The IR-drop split was the wrong way round. About 2 to 4% is expected
       at the top, from bumps 50 um apart at about 2 W/mm² over the banks,
       against about 0.2% inside a partition fed over all its pins.
     - medium
     - 2.5% for the top and 0.5% for each partition. Bumps go to sign-off as
       points over their pad footprints, and the bump pitch is set from the
       first IR run. The first runs read 4.06% on VDD with bumps 50 um
       apart. The drop followed the crossings of the top's M7 straps with
       the partitions' M6 pins more than the bump pitch, so bumps 35 um
       apart and M7 straps at 5.4 um (half the plan's pitch) were taken.
     - Sign-off ``ir`` check at every level: 1.64% VDD and 1.70% VSS at the
       top (top-signoff-4), 0.45% and 0.20% in the partitions.
   * - DR-12
     - The latency count stopped at the ACK output register, one edge before
       the earliest ACK handshake, so there was room for two added registers,
       not three.
     - low
     - Latency is counted handshake to handshake (8 cycles), and at most two
       registers may be added on that path.
     - Testbench run ``latency``, with ``bench_max_ack_latency_cycles`` at
       most 10.
   * - DR-13
     - In the second revision an out-of-range descriptor of an open slot
       still writes its context, to store the errored bit, so its op stays
       qualified and its lane word in M already holds the packet's bit. The
       specification gave such an ACK the stored window, but a window built
       from that word reports a bit that was never written. With slot 4 open
       for 10 packets, PSN 12 would be ACKed with window bit 12 set, and the
       next ACK of that word would show it clear.
     - low
     - An out-of-range ACK carries a zero window, as a stale ACK does, since
       the scheduler ignores the window of an ACK with either flag. The ECO
       adds the in-range term to the select that zeroes the stale window, and
       the reference model's second-revision mode expects a zero window.
     - Testbench run ``out_of_range`` with ``+eco`` on the patched RTL and
       on the ECO's netlist in the second revision's sign-off.
   * - DR-14
     - The fabric half loads the request's address and write flag at every
       address phase, also at one presented while ``fab_rst_n`` is low, which
       the slave must not take. A fabric reset drops the request at once, but
       a request that rose just before it can still be high in the core's
       synchronizer for two core edges, and the core then carries it out
       with the new words. With ``fab_clk`` at 0.85 ns, a one-cycle reset
       that cut a read of COUNT_DESC while the bus held a CLEAR write made
       the core clear counters 0, 1 and 3, with whatever the write data bus
       held during the cut read as the mask.
     - low
     - The request's address and write flag are now loaded when the request
       starts, as its write data already was, which happens only after the
       fabric half's wait for a quiet acknowledge. A transfer during the
       reset then changes nothing that the core can read. An AHB-Lite master
       drives IDLE during the bus reset, and at the nominal clocks the sweep
       had passed at every phase before the change.
     - Testbench run ``fabric_reset_pulse``, which failed before the change
       and passes after it.
   * - DR-15
     - The raw ``core_rst_n`` set the fabric half's core-down flag itself,
       and the flag feeds its own clear as well as the 2-flop synchronizer
       ``u_down_sync``. Sign-off's crossings check took the flag as the first
       stage of a synchronizer that feeds more than the next flop, and failed
       on the first placed top (the top's crossings record). The top's
       sign-off then listed the path under scheme ``other``, which the check
       prints as not verified, so the one asynchronous path that catches a
       short core reset had no structural check.
     - medium
     - The raw reset goes to a reset synchronizer on ``fab_clk``
       (``u_regs.u_fabric.u_down_rst_sync``), which sets the flag at once and
       lets it go two ``fab_clk`` edges after the reset ends. The raw reset
       then reaches reset synchronizers alone, under scheme ``reset``. The
       flag still holds until ``u_down_sync`` has shown it, so a pulse of any
       length is seen, and ``scan_mode`` bypasses the new synchronizer as it
       does the others. After a long reset the fabric half sees the end two
       edges later.
     - Crossings check of the rebuilt top with no ``other`` entry in
       ``func``. Testbench runs ``core_reset_traffic`` (core resets alone in
       traffic with register accesses running, and an access at the first
       ``fab_clk`` edge after each long one) and ``core_reset_pulse`` (pulses
       shorter than a ``fab_clk`` cycle that cut a sent read, and a read at
       the first edge after each).
   * - DR-16
     - The second revision's plan did not name the context lane's write
       enable. Read with the bank pipeline's statement that the qualifier
       drives every write enable, an out-of-range op would write no context:
       with a message of 4 packets, PSN 5 then PSN 3 on one row, PSN 3 would
       complete with the errored bit clear.
     - high
     - The plan states that the context lane's write enable and its W and
       last-write valids stay post or open, with no in-range term, and the
       ECO table marks them unchanged.
     - Testbench run ``out_of_range`` with ``+eco`` (40 errored records,
       among them the forwarded cases), and the proof of the ECO's netlist
       against the patched RTL.
   * - DR-17
     - The second revision's function was never checked at sign-off: the
       twelve runs held no ``out_of_range`` and no run used ``+eco``.
     - medium
     - The second revision's sign-off adds ``+eco`` to every run and runs
       ``out_of_range`` after ``registers``. Throughput and latency are
       measured on both revisions.
     - Sign-off bench check of the second revision's bank and top, also in
       CI.
   * - DR-18
     - The ECO put the PSN compare and two more gates in front of the
       register that zeroes the window, and one more gate on the lanes'
       write enables, on the R stage's critical path, with no slack figure.
       A first trial missed setup by 70 ps.
     - medium
     - The window is zeroed in M, by a gate between the stale register and
       its buffers, from two registers. The compare is three low-threshold
       gates, the last repeated for each pair of lanes, and the write
       enables' cones are swapped to the low threshold.
     - Sign-off slack check of the second revision's bank (+19.6 ps in the
       last trial) and the top's minimum period check on the bank's view.
   * - DR-19
     - The frozen table of the second revision left out the SRAMs, which the
       requirements freeze with pins, outline and clock tree.
     - low
     - The table keeps the place of every base cell, SRAMs included, with
       the new flop and the six gates that the ECO removes excepted.
     - Sign-off frozen check of the second revision's bank.
   * - DR-20
     - In the second revision a descriptor with PSN 10 of a 10-packet message
       met both the new-packet and the out-of-range conditions of the
       interface specification.
     - low
     - The new-packet and open-slot duplicate rows require a PSN below the
       expected count in the second revision.
     - Testbench run ``out_of_range`` with ``+eco`` (71 descriptors with a
       PSN equal to the count).
   * - DR-21
     - The plan proved the ECO's netlist only against the synthesized
       patched RTL, where the requirements ask for a proof against the
       changed RTL.
     - low
     - The ECO's netlist is also proved equal to the patched RTL itself.
     - ``make eco-equiv`` and sign-off's rtl check of the second revision.
   * - DR-22
     - The top's own cells grew from 13,070 synthesized to 21,715 in the
       final netlist, and the top was signed off with +9.7 ps of hold
       slack. Counted by kind, hold buffers were 272; the growth was 3,843
       buffers kept by the timing-driven placement pass while the cells
       still lay bunched, and 3,374 from repair_design on global routes that
       already met timing, most in the channels.
     - low
     - The timing-driven placement pass keeps none of its buffers, and the
       repairs on the global routes leave out repair_design. The hold
       buffers follow from the minimum input delay of 0 on the wide input
       ports and the repair's margin, and were left.
     - ``scripts/cell_kinds.py`` on the final layouts (the top's routing
       record, top-route-10 and -11): 17,477 placed cells at the top, and
       sign-off of the rebuilt top at +48.2 ps setup and +12.1 ps hold.
   * - DR-23
     - The completion delay bound of 48 cycles rested on an estimate of
       about 37 that was said to leave out the cycles in which a release
       read turns the sequencer input away. No run came near it: the
       longest delay in the twelve runs was the uncontended 8.
     - low
     - The worst case is derived in the plan (Loops and latency): no
       refusal can come after the completing ACK, and the buffers bound what
       is ahead, so 34 cycles. The interface specification states 34, the
       testbench checks 34, and ``completion_delay`` backs the report path
       up in every bank. The bound is not shown to be reachable.
     - Testbench run ``completion_delay`` (24 to 28 cycles), which fails on
       a report merge that grants every other cycle.
   * - DR-24
     - Two bank mutants (``u_issue``'s ``r_lane_select`` and
       ``r_same_row_w`` loaded in every cycle) were kept on a reading of the
       RTL only.
     - low
     - None in the design. A cycle-by-cycle comparison of bank 0 with each
       mutant over the twelve runs found no difference at any bank port,
       valid or not. Only the SRAM write data differs, while the write
       enable is low. They stay listed.
     - The comparison run (outside the repository), recorded in the plan's
       Testbench runs.
   * - DR-25
     - The README gave the top's own cells as an area, so the block's cell
       count against the requirements' 113,000 could not be read.
     - low
     - Placed cells are counted at every level, by kind, and summed for the
       block.
     - Sign-off's placed-cell counts of the release run (bank-signoff-10,
       cseq-signoff-6, top-signoff-7, bank-eco-signoff-1) in the README's
       target table and the specification's size table, and
       ``scripts/cell_kinds.py`` for the count by kind.
   * - DR-26
     - Every whole sign-off run of the top, in both revisions, kept a
       surviving mutant that no document listed: ``scan_mode`` held at 0 in
       ``!scan_mode`` of ``u_regs.u_fabric.u_down_rst_sync``, so
       ``test_off`` is always 1. The specification and README said that
       every drawn mutant was caught except two in the bank, and the
       interface specification did not say what the fabric half sees of a
       core reset while ``scan_mode`` is high.
     - low
     - None in the design. The mutant's bypass gives
       ``(scan_mode & arst_n) | stage2``, and ``stage2`` is cleared whenever
       ``arst_n`` is low, so it is equivalent to the RTL. The interface
       specification (Resets) now states that in test mode the fabric half
       sees a core reset end at the third ``fab_clk`` edge after the
       release, and that an access at one of the last five edges of the
       reset is carried out. The specification and README list the
       survivor.
     - ``make prove-reset-bypass`` in CI, which fails on ``scan_mode``
       stuck at 0 in the AND term. Testbench run ``reset_first_access``,
       whose test-mode reads fail on a copy whose fabric synchronizer has
       lost its bypass.
   * - DR-27
     - The handed-over SDC files sourced the sign-off command's helper by its
       install path and chose their reference registers as they were read,
       so a chip timer without the helper could not read them, and the
       hand-off's own timing picked other registers than sign-off. Sign-off
       read the ``core_clk`` outputs 9 to 28 ps better than the hand-off,
       which was not traced.
     - medium
     - Each handed-over SDC is written for one level, mode and corner with
       the reference pins that sign-off used, and is checked to read as
       plain SDC that sources nothing and names only objects of the
       handed-over netlist and the kit's libraries. The hand-off's timing
       reads these files. The difference that remains is the timers': the
       router's timer takes the reference register's early arrival for
       setup and removes the pessimism of the shared clock path, sign-off's
       takes the late arrival and removes none. The integration notes give
       the hand-off's stricter figures.
     - ``make handoff`` (``scripts/handoff_sdc.py`` and
       ``scripts/check_handoff_sdc.py``, which fails on a source command, an
       unknown pin, port or library cell in test-own-checks). The hand-off
       timing record traces ``rxd_ready`` in both timers.
   * - DR-28
     - The ECO record said that the swap of the changed write enables' cones
       to the low threshold resized cells in place, with no count.
     - low
     - ``make eco-changes`` counts the second revision's cells against the
       base bank: 51 added, 6 removed, 304 resized (regular to low
       threshold, same footprint), 0 moved, and the resized ones by cone.
       The 200-cell rule counts added and moved cells, 51.
     - The ECO record and the README's ECO row.
   * - DR-29
     - The hand-off timing record said that the top's LEF abstract and its
       three timing models were judged against the layout by no check.
     - low
     - ``scripts/lef_layout_compare.py`` holds each revision's abstract to
       the top's final DEF (outline, every pin's name, direction, use,
       shapes, layer and edge, and the OBS on every layer in use); both
       agree. ``scripts/model_port_timing.tcl`` times the SS and FF models'
       port paths against the layout with sign-off's constraints and fails
       where the model reads a port better by over 2 ps. Every port agrees
       within 1.1 ps but four wide inputs, which the model reads up to
       7.4 ps worse, and ``core_rst_n``, whose bound it reads about 250 ps
       better because the bound ignores clock latency. That port is noted
       with its reason, and the integration notes say so.
     - ``make handoff`` (top-handoff-3), and test-own-checks, where both
       checks fail on a stale abstract, a short model arc and a missing
       input.
   * - DR-30
     - The specification said that ``scan_mode`` turns on the test enables
       of the clock gates and that gates are the kit's ICG behind a wrapper,
       but no register was gated: about 15,400 ``core_clk`` flops and every
       SRAM clock pin saw every edge at 1.2 GHz, each enabled register
       behind its own hold term, and the block drew 212.4 mW at idle
       against 220.9 mW at the workload (release 1.0.1).
     - high
     - The wrapper ``rsp_clock_gate`` around ``ICGx2_ASAP7_75t_R``, with
       ``scan_en`` as its test enable, gates every register group of about
       eight flops or more that holds on some cycles (46 gates in the bank,
       37 in the sequencer, 57 at the top), with the hold terms removed and
       the enables narrowed to new beats, and each SRAM clock pin behind
       its port's enable. The specification's section Clock gating lists
       the groups; the section Test says what shift and capture see. The
       trees are built through the gates, the SRAM gates hang on a branch
       of their own, and the gating checks are timed with the other paths.
     - Sign-off's bench, coverage and mutant checks at every level (five
       survivors listed in ``tb/pending``), ``make xcheck`` and
       ``make bench-probes`` (four-state), ``make scan-shift``,
       ``make gate-shares`` and ``make power`` in the release run (the
       power record).
   * - DR-31
     - About one cell in eight of each partition was a hold buffer: 1,420
       in the bank and 491 in the sequencer (release 1.0.1), from SRAMs
       clocked about 20 ps after the registers' mean, repair margins of 10
       and 12 ps on top of sign-off's 8 ps hold uncertainty, partition
       inputs with a minimum delay of 0 though a top register drives each,
       and shift paths between flops of different clock leaves.
     - medium
     - Counted by endpoint class (``make hold-buffers``) and fixed at each
       cause: the SRAM gates hang on a branch that starts at the clock pin,
       which clocks them at or before the registers' mean at the slow
       corner and within a few ps of it at the fast one; each partition
       input's minimum delay is the top's earliest arrival at its pin at
       the fast corner less 10 ps (the integration notes); the chains are
       stitched again after the tree, leaf by leaf; the margins cover only
       the placement estimate's measured error against sign-off; the
       general hold repair may use the kit's delay cells. The top's own
       hold buffers are counted the same way.
     - ``make hold-buffers`` and flat timing in both modes in the release
       run (the partition clock-tree record).
   * - DR-32
     - The bank no longer started at the requirements' 52%. Release 1.1
       kept release 1.0's outlines (240 and 290 rows) while clock gating
       took the hold muxes out of the netlists, so the bank started at
       49.0% and the sequencer at 53.0%, on the edge of the one-point
       tolerance, and the block stood 5 um taller and 9 um wider than the
       partitions need.
     - high
     - The floorplan sizes each partition's core again from its netlist's
       cell and macro area at 52% and 54% (226 and 285 rows, the SRAM row
       setting the width as before), with the SRAM row, strips, track
       alignment and halos unchanged. The top's outline follows from the
       new abstracts at 1.70:1 with 11.88 um and 11.50 um channels
       (297.108 x 174.96 um), its bumps and the partitions' hold budgets
       are derived again, and the block's pin groups move with its edges
       (the integration notes).
     - The target table (starting utilization 52.0% and 54.0%, aspect
       ratio, channels, the top's white space) and sign-off's die-area
       goals in the release 1.2 run (the release 1.2 record).
   * - DR-33
     - The partitions' pins followed each netlist: the pin placer puts a
       group anywhere within its stretch, so with the gated netlists 72 of
       the bank's 258 signal pins and 62 of the sequencer's 140 moved along
       their edges, and the top had to be routed again to them.
     - medium
     - Each partition's pins come from a committed pin table (pin, edge,
       layer, track, offset), written by ``make pin-tables`` from the pin
       groups, each group centred in its stretch with its bits in index
       order west to east. The floorplan places exactly these pins and
       stops on a port without a row. The four banks share one table, and
       the ECO stage, which starts from the routed bank, keeps every pin.
     - ``make check-pins`` on both revisions (each partition's layout and
       abstract, and the top that places them) in the release run, and
       ``make test-own-checks``, where the check fails on a table with one
       pin moved by a track.
   * - DR-34
     - Records that did not match the release: the committed target tables
       still held release 1.0.1's figures (10,904 bank cells, 52.1%
       starting utilization) while the README gave release 1.1's.
     - low
     - The target table names the build that it measured, and
       ``make release-records`` copies the tables of both revisions from
       the release run's build into ``runs/``. Each record that the README
       cites names the run that made its figures.
     - The target tables in ``runs/`` of the release 1.2 run.
   * - DR-35
     - The scan load took twice the balanced time: the sixteen bank chains
       held 621 flops, the sequencer's 451 and 452, but the top's three
       ``core_clk`` chains 1,217 each, so every pattern shifted 1,217
       cycles in and out (6.1 us at 200 MHz) where the 15,392 ``core_clk``
       flops over 23 chains give about 670.
     - medium
     - The top stitches a segment of its own flops behind each partition
       chain, between the partition's ``scan_out`` pin and the port, so
       that every partition chain reaches 670 flops, and its own three
       chains share the rest (664 each). Segments take the top flops
       nearest their partition's scan outputs and leave synchronizer first
       stages to the top's own chains. They stand behind the partitions
       because equivalence compares the partitions' inputs with
       ``scan_en`` at 0. The partitions' chains, pins and tables are
       unchanged, and their scan outputs' minimum delays come from the new
       top's hold requirement (the specification, sections Test and
       Partition ports).
     - The scan shift check of both revisions (all 24 chains shift at
       their traced lengths) and the target table's longest chain in the
       release 1.3 run (the release 1.3 record).
   * - DR-36
     - Four of sign-off's surviving mutants had no test that caught them.
       Two came from cases that the bench never made (a flag block of the
       sequencer clocked while a lane writes into another block, a
       descriptor to a slot before its first post after other rows of the
       bank were posted), and two changed only when a clock runs (an SRAM
       read gate's test enable held at 1, a pop alone opening the newest
       queue entry's gate).
     - medium
     - Two runs, ``flag_coincidence`` and ``stale_before_post``, make
       those cases for every lane, block, bank and row. The probe runs
       hold each of the 278 clock gates to its row of the gating table,
       whose rows now state each enable exactly, and a census fails a
       gate without a row. Sign-off's bench must stay at the ports and
       its mutant runs simulate a flattened netlist, so the two gate
       mutants stay listed there, with ``make test-own-checks`` showing
       the probe runs fail on each.
     - Sign-off's bench, coverage and mutant checks at every level in the
       release 1.3 run (30 of 30 mutants caught in the sequencer, 28 of 30
       at the top, 29 of 30 in the bank), ``make bench-probes`` and ``make
       test-own-checks`` in CI.
   * - DR-37
     - The base layout had no spare cells. The second revision therefore
       added 45 cells and resized 412 in the base layers, which takes a
       full new mask set, and so would any fix found after the base masks
       are made.
     - high
     - Every level carries spare gates of twelve kinds at the low
       threshold, with ties, on a regular grid and in clusters beside the
       logic that late changes touch, and spare flops on gated clock
       leaves and in the chains (the specification, section Spare cells).
       The spare flops come with the synthesized netlist, so equivalence
       pairs them by name. Spare flops sit on gated leaves only, since on
       a free leaf each would draw about 1 uW at idle (finding J4-2 of the
       release 1.4 job's review). ``make handoff`` writes each level's
       spare table.
     - The target tables' spare cell rows and the idle power of every
       level in the release 1.4 run (the release 1.4 record), sign-off's
       equiv at every level, and the spare tables of both hand-off folders.
   * - DR-38
     - The second revision changed the base layers: cells added, removed
       and swapped to the low threshold, and its incremental global and
       detailed route up to M6 also moved neighbouring nets and clock
       trunks, so no mask could be kept (finding J4-5).
     - high
     - The ECO builds its logic from the base bank's spare cells and
       leaves every cell in place, with gates that it no longer needs tied
       as spares. A used spare keeps its name, and the ECO writes a map
       from each used spare flop to its RTL register, read by the
       equivalence proof, the ECO stage and the change count (finding
       J4-1). Only the changed nets are routed, in a session where every
       other net is held as a special net with its base shapes, and their
       wiring is spliced into the base DEF (the specification, section
       Second revision (ECO)).
     - Sign-off's frozen check of the second revision with
       ``base_layers`` and the held layers, ``make eco-equiv``, sign-off's
       equiv, ``make eco-changes`` and the ECO's wiring check in the
       release 1.4 run.
   * - DR-39
     - A partition closed against a hold budget that its top did not
       keep: the release 1.3 top gave bank 3's ``ack_ready`` its earliest
       edge at 68.7 ps against the bank's 80 ps, and held the sequencer's
       ``rel_data`` 7.7 ps past its budget. The partition views carry each
       partition's own requirement, so the top never saw a budget (finding
       J4-3).
     - medium
     - The top's routed hold repair reads budget views, in which each
       partition input's hold check and each output's early clock to
       output come from the budget and the partition's mean register clock
       insertion at that corner. The budgets stay at release 1.3's values,
       and flat timing judges outputs at the partition pin with the wire
       to the top flop counted (finding J4-4).
     - Flat timing of both revisions in the release 1.4 run, which fails
       on a port outside its budget, and its two bad inputs in ``make
       test-own-checks``.
   * - DR-40
     - The flow's own final timing read setup 5 to 26 ps kinder and hold 7
       to 17 ps harsher than sign-off, and no record said why. The final
       stage extracted its wires but timed without them.
     - medium
     - The final, routed and ECO stages read their extraction for each
       corner and the constraints again on it. ``make
       timing-correlation`` times sign-off's endpoints in the flow's timer
       and splits the difference by cause. The repair margins are derived
       from it (the specification, section Repair margins).
     - The correlation record of the release 1.4 build.
   * - DR-41
     - A post in the same cycle as its slot's first descriptor cost the
       receive port three cycles. With messages of 256 packets on four
       slots in turn and each post at the edge of its first descriptor,
       the descriptor waited while the post passed the check stage, its
       bank's post register and the op register, the input buffer filled
       and ``rxd_ready`` fell for three cycles: 1,186.1 Mpps against 1,190.
       With the post one cycle ahead two cycles were lost (1,190.7 Mpps).
     - medium
     - A post that finds the check stage empty is checked at the head of
       the post input, and an accepted post goes straight to its bank's op
       register, from the head or from the check stage, when the bank has a
       credit, no parked post and no descriptor of another slot. A
       descriptor of the post's slot waits only for the post's own op
       cycle. The open-slot lookup reaches the post's enables only.
     - Testbench run ``one_message`` (posts in the same cycle as their
       first descriptors and one cycle ahead, at most one cycle lost a
       post, 1,190 Mpps), on both revisions.
   * - DR-42
     - The core ready and valid outputs were the AND of their register with
       a reset synchronizer's output, which ``core_rst_n`` cleared at once.
       In ``func`` they fell at the pin's fall plus the clear-to-output
       delay, anywhere in the neighbours' setup and hold window, on a path
       that no timing check saw. With ``scan_mode`` high, after a reset seen
       by one edge, the gate opened at the release while the units were
       still in reset at the next edge: a descriptor and a post were taken
       and dropped, and an ACK and a completion from before the reset came
       out again.
     - medium
     - The core synchronizer's second flop takes the cleared first flop at
       an edge, so the core reset changes only at ``core_clk`` edges, and
       each output is gated by the reset register of the unit behind it,
       so it changes only on a timed ``core_clk`` path and shows ready or
       valid only at edges at which its unit works normally. The pin
       reaches only the synchronizers' first flops in ``func``.
     - Testbench run ``core_reset_ports`` and the bench's checks at every
       core reset (no output change away from a ``core_clk`` edge, low
       after the reset's edge), on both revisions; sign-off's crossings and
       timing.
   * - DR-43
     - A core reset that held the synchronizer's output low for a single
       edge left events in the counters: a pulse that no ``core_clk`` edge
       samples in ``func``, or a reset low across one edge with
       ``scan_mode`` high. The counters cleared on the synchronizer's
       output at that edge, and one edge later counted the events that
       the ingress, the ACK merge and the completion port had registered
       there, since those units reset on their own register of the core
       reset and still take transfers up to the edge at which the reset
       takes effect. COUNT_DESC, COUNT_ACK, COUNT_STALE, COUNT_POST and
       COUNT_CPL then read 1 with no transfer since the reset.
     - low
     - The counters keep their clear while either the core reset or a
       register of it is low, in step with the units that send the event
       pulses. No other state of the core domain resets on the
       synchronizer's output and takes pulses or words from a unit that
       resets one edge later: the banks, the sequencer and the top's units
       each reset on their own register of it, and the register handshake,
       the only other user, takes its request from the fabric half.
     - Testbench run ``core_reset_ports`` (four resets that no edge
       samples in ``func`` and three across one edge with ``scan_mode``
       high, all four ports transferring at the edges up to the reset,
       then every counter read at 0), on both revisions; the counters'
       gate rows in the probe runs.

Release 1.4 job
---------------

The release 1.4 job (spare cells, the metal-only second revision, the
partition hold budgets and the flow's timing against sign-off) was read
against the requirements, the specification's sections on the ECO, test
and clock gating, the ECO stage and the sign-off command's notes before it
started. Its five findings changed the job and are covered here:

======= ===================================================== ==========
Finding Case                                                  Covered in
======= ===================================================== ==========
J4-1    a used spare flop keeps its name, so an equivalence    DR-38
        proof that pairs registers by name finds no partner
J4-2    spare flops on free clock leaves would draw about      DR-37
        1 uW each at idle
J4-3    the partition views carry the partition's own          DR-39
        requirement, so the top never sees a budget
J4-4    a budget check passes by arithmetic if budgets are     DR-39
        lowered, and fails on every output at the top flop
J4-5    held upper layers fail with an incremental route up    DR-38
        to M6
======= ===================================================== ==========

The rows of the second revision's plan were read again for the metal-only
change:

* DR-8 asked for room for new cells in the lanes, the context lane and the
  output FIFOs. The room is now spare cells, and the clusters of the bank
  stand at those places (the specification, section Spare cells).
* DR-18 put the compare on the R stage's critical path and swapped the
  changed write enables' cones to the low threshold. A metal-only change
  cannot resize, so the base builds those cones and the expected count's
  in the low threshold, and the compare is a tree of inverting spare
  gates four levels deep.
* DR-19 excepted the new flop and the removed gates from the frozen table.
  The frozen table of the second revision now holds the base layers and
  the upper masks with no exception.
* DR-21 and DR-28: the ECO's netlist is still proved against the patched
  RTL, through the spare map, and ``make eco-changes`` counts no added,
  removed, moved or resized cell.
* The 200-cell goal of the requirements still holds; it now reads 0.

Model findings
--------------

The two Murphi models of the models document found no fault in the plan as
amended by DR-1 and DR-5. Their broken variants reproduce DR-1 and DR-5 and
show four rules that the bank depends on: the context hold register, row
valid set by the end of a post's R cycle, posts forwarding to every lane, and
the lateness bound that the 16-bit generation gives. The models document
lists each counterexample, in its section Counterexamples, with the
testbench case that covers it.
