# Scallop-RSP

Scallop-RSP is the packet-spraying receive responder of one 800 GbE port of an
AI-cluster NIC, in ASAP7 at 1.2 GHz. Packets of a message arrive over many
paths in any order. For every packet descriptor the responder sets the
packet's bit in its message's 256-bit received bitmap, flags duplicates and
returns a selective ACK that echoes the path tag and ECN. When a message has
all its packets, its completion is released to the host in message order. It
takes one descriptor and returns one ACK every cycle, also when every packet
belongs to one message.

The design has three levels: the top `rsp_top`, four copies of the tracker
bank partition `rsp_bank` (five 64x64 two-port SRAMs each) and the completion
sequencer partition `rsp_cseq` (four 256x64 SRAMs). The specification is
[doc/plan.rst](doc/plan.rst), the port and register description that
verification works from is [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
what chip integration needs is in [doc/integration.rst](doc/integration.rst).

![Top level after routing, M3 to M7](runs/rsp_top_route.png)

## Status

Release 1.3 hands over two revisions. The base revision follows the
current transport. In the second revision a descriptor whose PSN is at or
beyond its message's expected count sets no bit, counts nothing, is ACKed
with the out-of-range flag and a zero window, and marks its completion
record errored (the specification, section Second revision (ECO)). The
second revision is made by an ECO on the signed-off base bank: 45 cells
added, 5 removed, 412 resized in place to the low threshold, none moved
(`make eco` and `make eco-changes`, the ECO's run record). The
sequencer's sign-off serves both revisions, because it is the same
database, and the top's own database is the base one, which the second
revision's frozen check holds.

`make signoff` on a clean checkout of commit ce7fd08 rebuilt both
revisions to GDS and gave SIGNOFF PASS at every level of both
(bank-signoff-17, cseq-signoff-12, top-signoff-14, bank-eco-signoff-8,
top-eco-signoff-7), with the ECO proved equal to its patched RTL, the
project's own checks passing on both and the hand-off folders built
(top-handoff-8). On that build `signoff run CONFIG --release`, each with
its own output folder, gave SIGNOFF PASS at every level of both revisions
(bank-release-7, cseq-release-7, top-release-7, bank-eco-release-7,
top-eco-release-7). The figures below come from that run, the release 1.2
ones from the release build of commit 2ef2b2e, from which release 1.2 is
rebuilt. An earlier release run at commit 734ae4e passed at every level
and bar too, but its top's logic drew 3.0% more at idle than release
1.2's, which the top's clock tree now avoids (the release 1.3 record).

What changed since release 1.2, and why:

* Scan chains (DR-35). The top's three `core_clk` chains held 1,217 flops
  each, so a load took twice the balanced time. The top now stitches a
  segment of its own flops behind each of the 20 partition chains, from
  the partition's `scan_out` pin to the port, so that every `core_clk`
  chain holds 670 flops (664 for the top's own three, 671 in chain 2 of
  each bank in the second revision). A load takes 3.35 us at 200 MHz
  instead of 6.1 us. The partitions' chains, pins, tables and the ECO are
  unchanged. The segments stand behind the partitions because the top's
  equivalence compares the partitions' inputs with `scan_en` at 0. The
  partitions' scan outputs now feed top flops, so their hold budgets were
  derived from the new top (bank 40 ps, sequencer 35 ps), and the bank's
  `cpr_ready` budget was derived again (70 ps), because the second new top
  reached it 15.6 ps earlier than release 1.2's budget allowed.
* Tests for the surviving mutants (DR-36). Two runs, `flag_coincidence`
  and `stale_before_post`, make the cases that two survivors needed, for
  every lane, block, bank and row. The probe runs (`make bench-probes`)
  hold each of the 278 clock gates to its row of the gating table, whose
  rows now state each enable exactly, and fail on the two gate mutants
  that change no port (`make test-own-checks`). The testbench is no longer
  locked.
* The sequencer's and the top's clock trees. The new scan output budget
  placed the sequencer anew, and its tree above the clock gates, which
  runs at idle, grew: its logic drew 7.5% more at idle. Clusters of up to
  30 sinks and 20 um, without BUFx12f below the root, bring it back to
  0.318 mW (six trials in the release 1.3 record). The top's tree came out
  larger in the same way on its new placement (3.0% more at idle), and the
  same setting takes its logic to 1.525 mW at idle, 12% below release
  1.2's.

| release 1.2 against 1.3 | 1.2 | 1.3 |
|---|---|---|
| longest `core_clk` scan chain, load at 200 MHz | 1,217 flops, 6.1 us | 670 flops, 3.35 us |
| chains: bank, sequencer, top's own `core_clk`, `fab_clk` | 621; 451 to 452; 1,217; 69 | 621 + 49; 451 to 452 + 219 to 218; 664; 69 |
| mutants caught, general draw: bank, sequencer, top | 29, 29, 27 of 30 | 29, 30, 28 of 30 |
| mutants caught, control draw, each level | 20 of 20 | 20 of 20 |
| testbench: runs, tests, line and branch coverage | 12, 19, 100% | 12, 21, 100% |
| clock gates held to their rows in the probe runs | none | 278 of 278 |
| flat timing, `shift` mode: setup at SS, hold at FF | +1,182.5, +2.1 ps | +1,161.5, +2.6 ps |
| flat timing, `func` mode: setup at SS, hold at FF | +36.0, +2.1 ps | +48.5, +2.6 ps |
| setup slack: bank, sequencer, top | +31.8, +49.1, +37.2 ps | +33.5, +48.6, +52.4 ps |
| hold slack: bank, sequencer, top | +5.8, +2.9, +1.8 ps | +2.8, +2.9, +2.5 ps |
| placed cells: bank, sequencer, top | 8,445, 8,344, 14,932 | 8,440, 8,263, 14,938 |
| bank cells: logic, clock buffers and gates, repair buffers, hold buffers, port and scan buffers | 7,369, 298, 280, 310, 188 | 7,341, 306, 321, 284, 188 |
| sequencer cells, the same kinds | 7,042, 253, 669, 225, 155 | 7,044, 227, 652, 184, 156 |
| top's own cells, the same kinds | 10,551, 547, 3,106, 148, 580 | 10,551, 474, 3,164, 163, 586 |
| power at the workload: bank, sequencer, top's own cells, block | 12.87, 8.16, 6.04, 65.68 mW | 12.88, 8.15, 5.87, 65.52 mW |
| logic at idle: bank, sequencer, top, block (SRAMs left out) | 0.343, 0.319, 1.741, 3.43 mW | 0.343, 0.318, 1.525, 3.22 mW |
| block at idle | 43.7 mW | 43.5 mW |
| hold buffers, bank: SRAM inputs, ports, scan, other | 246, 64, 0, 0 | 223, 61, 0, 0 |
| hold buffers, sequencer: SRAM inputs, ports, scan, other | 211, 14, 0, 0 | 157, 27, 0, 0 |
| hold buffers, top: ports, scan, other | 129, 18, 1 | 142, 20, 1 |
| static IR drop, worse rail: bank, sequencer, top | 0.18%, 0.15%, 0.48% | 0.18%, 0.15%, 0.48% |

The partitions were placed anew with their scan outputs' budgets, so
their hold buffers moved between classes, with fewer at the SRAM inputs.

* Closed: specification, interface, design review and the review of the
  ECO plan and of the clock gating; the two Murphi models; RTL at full
  size; the self-checking testbench (12 sign-off runs, 100% line and
  branch coverage, mutant bars met) on both revisions, with every clock
  gate held to its row in the probe runs; balanced scan chains (longest
  670 flops); constraints by mode
  and level; the flow from synthesis to GDS and partition views at every
  level, with outlines at the starting utilization and pins from tables;
  the ECO stage; the sign-off of both revisions; the project's own checks
  (scan shift, four-state start, flat timing, partition pins, targets) on
  both; the hand-off views and integration notes.
* Open: three of sign-off's mutants survive, listed in `tb/pending` with
  their reasons: two that change no port (an SRAM read gate's test enable
  at 1 in the bank, a pop alone opening a queue entry's gate at the top),
  which the gate checks of the probe runs catch but sign-off's bench,
  which must stay at the ports, cannot use, and the top's reset bypass,
  which `make prove-reset-bypass` proves equivalent to the RTL.
* Open (listed miss): the release top gives bank 3's `ack_ready` its
  earliest edge 68.7 ps after the bank's mean clock at the fast corner,
  11.3 ps before the bank's hold budget of 80 ps. Flat timing across the
  levels still meets hold (+2.6 ps), so the bank's paths from that pin
  have the margin, but the budget is not honoured. It was found in the
  release run's flat timing after the top's clock tree changed; deriving
  it again (55 ps) needs the bank built again.
* Open: the pin tables are written from the pin groups of each
  partition's settings, whose stretches were set by hand from the top's
  floorplan (ops facing the ingress column, ACKs and reports facing the
  merges). The generator does not read the top's floorplan, because that
  is derived from the partitions' abstracts, which the tables shape.
* Open: the top's white space is 30% of its core. The partitions' rows,
  the channels and the aspect ratio of 1.7:1 set the outline, and the
  top's own cells need only 2,565 um².
* Open: the derived completion bound of 34 cycles is an upper bound; the
  longest delay found was 28 cycles.
* Open: the core reset pin in `shift` mode is taken under crossing scheme
  `other` with a written reason (the scan bypass passes the pin straight
  through), so the crossings check prints it as not verified.
* Open: the SRAMs have only typical-corner timing views and an empty GDS in
  the kit, so every figure that includes them is an estimate, and DRC and
  LVS see the SRAMs only by their LEF pins.
* Open: the top's timing model reads the core reset's bound far better
  than the layout, since the bound ignores clock latency and the model has
  taken the clock's insertion off; the model check notes that port, and
  the model is checked in `func` only (the hand-off timing record).
  Sign-off's timer reads the `core_clk` outputs better than the router's,
  which the hand-off reports use.
* Open: sign-off's DRC runs on the windows that the command draws.
* Open: hold slack is thin (+2.8 ps in the bank, +2.9 ps in the
  sequencer, +2.5 ps at the top), since the margins cover only the
  estimate's measured error; flat timing across the levels is the check
  that holds it in the block.
* Open: the scan paths are timed in `func` too, since the kit's scan flop
  has no mode condition on its scan input, so the segments' shift paths
  are held to the functional period.
* RTL freeze: the base revision's RTL is frozen at commit 5afefff. It has
  changed three times since: for a failing testbench run, for the
  crossings check and for the clock gating of release 1.1 (the
  specification, section RTL freeze). Releases 1.2 and 1.3 changed no RTL.

## Targets and results

Figures name the run that made them (run records under `runs/`), all from
the release run at commit ce7fd08 (release 1.3, the release 1.3 record).
SRAM paths rest on the kit's typical-only SRAM views, so every figure that
includes them is an estimate. The second revision changes only the bank;
its sequencer is the base one. The target tables of both revisions are
`runs/targets.rst` and `runs/targets_eco.rst`.

| target (requirements) | limit | base bank | sequencer | base top | second bank | second top |
|---|---|---|---|---|---|---|
| setup slack at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +33.5 ps | +48.6 ps | +52.4 ps | +33.7 ps | +52.4 ps |
| hold slack, SS/TT/FF, 8 ps uncertainty | >= 0 | +2.8 ps | +2.9 ps | +2.5 ps | +2.6 ps | +2.5 ps |
| port registers from the mean clock arrival | 30 ps | 5.0 ps | 2.8 ps | 7.8 ps | 5.0 ps | 7.8 ps |
| static IR drop (0.5% partitions, 2.5% top) | as given | 0.18% | 0.15% | 0.48% | 0.18% | 0.48% |
| SLVT share of cells | 28% | 0% | 0% | 0% | 0% | 0% |
| starting utilization | 52% / 54% | 52.0% | 54.0% | | as base | |
| die area | 4,720 / 7,380 / 53,000 um² | 4,651 um² | 7,332 um² | 51,982 um² | 4,651 um² | 51,982 um² |
| top aspect ratio, channel width | 1.7:1, 12 um | | | 1.70:1, 11.88 um | | as base |
| partition pins as in the pin tables | every pin | 258 | 140 | 4 banks, 1 sequencer | 258 | as base |
| descriptors accepted, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | | 1,198.3 Mpps |
| ACKs delivered, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | | 1,198.3 Mpps |
| descriptor to ACK without contention | 10 cycles | | | 8 cycles | | 8 cycles |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| placed cells (estimate 20,000 / 19,000 / 14,000; block 113,000) | | 8,440 | 8,263 | 14,938 own, 56,961 block | 8,483 | 57,133 block |
| cells added and moved by the ECO (removed and resized cells not counted) | 200 | | | | 45 added, 0 moved (5 removed, 412 resized) | |
| longest `core_clk` scan chain | 700 flops | 621 | 452 | 670, load 3.35 us | 622 | 671 |
| power at the workload | | 12.88 mW | 8.15 mW | 65.5 mW all levels | 12.88 mW | 65.6 mW all levels |

The top's sign-off times the partitions through their Liberty views. Flat
timing across the levels, on the same netlists and parasitics, met setup
and hold in both modes at both corners on both revisions (+48.5 ps setup
and +2.6 ps hold in both, `make own-checks` and `make own-checks-eco` in
the release run), every partition input but bank 3's `ack_ready` arrives
later than its hold budget, and every partition scan output is required
for less time than its budget holds it (the integration notes).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at every level
of both revisions (with coverage and mutants on the base),
takes the bank through global placement with its flow checks, proves that
netlist equal to the RTL, proves the reset synchronizer equal to its
surviving mutant, runs the early sign-off on every level and shows that the
project's own checks fail on their bad inputs.

| command | what it builds or runs |
|---|---|
| `make synth` | synthesis of every level, with the SLVT share checked |
| `make place` | both partitions through detailed placement |
| `make top-place` | partition views, then the top through detailed placement |
| `make top-images` | the top's placed and routed pictures in `runs/` |
| `make model` | the two Murphi models (outside CI) |
| `make own-checks` | scan shift, four-state start, flat timing, partition pins and the target table (the longest scan chain among its rows) |
| `make bench-probes` | every testbench run with the RTL probes on and every clock gate held to its row of the gating table (part of `make ci`) |
| `make top-ir-estimate` | static drop of the top's grid on its floorplan, with `GRID_SETTINGS` replacing the setup's grid values |
| `make top-power-sources` | writes the floorplan's bumps into the top's sign-off configuration (`make signoff` checks them) |
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command at every level of both (its figures go to `runs/signoff.csv`), the project's own checks on both and the hand-off |
| `make eco` | the second revision's bank: the patched RTL, its synthesis and the ECO stage on the routed base bank, to GDS |
| `make eco-equiv` | proves the ECO's netlist equal to the patched RTL |
| `make eco-changes` | counts the cells that the ECO added, removed, resized and moved against the base bank |
| `make prove-reset-bypass` | proves the reset synchronizer equal to its copy with `test_off` held at 1 (part of `make ci`) |
| `make own-checks-eco` | the project's own checks on the second revision |
| `make power` | power by group of every level and the block: at the workload from sign-off's tables (`make power-workload`), at idle from a simulation of the final netlists (`make idle-power`), and at the workload again in the project's own power session (`make power-crosscheck`); `BUILD=` names the build whose sign-off runs it reads |
| `make gate-shares` | each level's clock gates with their flops and the share of the sign-off workload in which each enable is high |
| `make pin-tables` | writes each partition's pin table (`flow/LEVEL/pins.csv`) from its pin groups |
| `make check-pins` | compares each partition's layout and abstract, and the top that places them, with the pin tables (part of `make own-checks`) |
| `make release-records RELEASE_BUILD=DIR` | copies the target tables of both revisions from the release run's build into `runs/` |
| `make hold-buffers` | each partition's hold buffers by the class of endpoint that they serve (`HOLD_STAGE=` names the stage, by default the final one) |
| `make clock-arrivals-LEVEL` | a partition stage's clock arrivals by sink class (gated and free registers, SRAM pins, gates) at each corner |
| `make handoff` | the hand-off to chip integration, one folder per revision under `build/handoff/` (`make handoff-base` or `make handoff-eco` for one), from the final layouts and the sign-off runs' results, with the SDC, abstract and timing model checks |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD, Yosys, Verilator, KLayout,
Python 3 with docutils, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Synthesis, placement and routing, simulation and
equivalence checking run on the tools listed in [tools/README.rst](tools/README.rst),
which also holds their command lines. `make model` needs the Debian package
`rumur`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the two SRAMs with their LEF pin names |
| `tb/` | self-checking top-level testbench and reference model, the clock gate checks of the probe runs, the idle bench for power, and the list of open items (`tb/pending`) |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts: a library, the stages (the ECO stage among them), and setup, floorplan, clock and ECO files per block |
| `signoff/` | sign-off configurations of both revisions and locked limits |
| `eco/` | the second revision's RTL patch, which make applies to a copy of the RTL |
| `scripts/` | the project's own checks |
| `tests/` | testbenches of the own checks, and bad inputs in `tests/cases/` |
| `runs/` | table of runs, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, design review, models |
| `tools/` | tool command lines, synthesis script, versions |
