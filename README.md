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

Release 1.2 hands over two revisions. The base revision follows the
current transport. In the second revision a descriptor whose PSN is at or
beyond its message's expected count sets no bit, counts nothing, is ACKed
with the out-of-range flag and a zero window, and marks its completion
record errored (the specification, section Second revision (ECO)). The
second revision is made by an ECO on the signed-off base bank: 45 cells
added, 5 removed, 376 resized in place to the low threshold, none moved
(`make eco` and `make eco-changes`, the ECO's run record). The
sequencer's sign-off serves both revisions, because it is the same
database, and the top's own database is the base one, which the second
revision's frozen check holds.

`make signoff` on a clean checkout of commit 2ef2b2e rebuilt both
revisions to GDS and gave SIGNOFF PASS at every level of both
(bank-signoff-15, cseq-signoff-10, top-signoff-12, bank-eco-signoff-6,
top-eco-signoff-5), with the ECO proved equal to its patched RTL, the
project's own checks passing on both and the hand-off folders built
(top-handoff-6). On that build `signoff run CONFIG --release`, each
with its own output folder, gave SIGNOFF PASS at every level of both
revisions (bank-release-5, cseq-release-5, top-release-5,
bank-eco-release-5, top-eco-release-5). The figures below come from that
run,
the release 1.1 ones from the release build of commit 570444f. An earlier
release run at commit 4243fe4 passed too, but its bank drew 16% more logic
power at idle than release 1.1's, which the bank's clock tree now avoids
(the release 1.2 record). Release 1.1 is rebuilt from commit f58ba5e,
release 1.0.1 from commit 676f182.

What changed since release 1.1, and why:

* Outlines (DR-32). Release 1.1 kept release 1.0's partition outlines,
  which the gated netlists filled to only 49.0% (bank) and 53.0%
  (sequencer). The floorplan now sizes each core again from the netlist
  at the requirements' 52% and 54%: 226 rows in the bank and 285 in the
  sequencer, the SRAM row setting the width as before. The top follows
  from the new abstracts at 1.70:1 and shrinks from 305.748 x 180.09 um to
  297.108 x 174.96 um. Its bumps, the block's pin positions (the
  integration notes, section Placement) and the partitions' hold budgets
  were derived again from the new layouts.
* Partition pins (DR-33). Each partition's pins now come from a committed
  pin table (`flow/rsp_bank/pins.csv`, `flow/rsp_cseq/pins.csv`: pin, edge,
  layer, track, offset), written by `make pin-tables` from the pin groups,
  and the floorplan places exactly those. The four banks share one table.
  `make check-pins` holds each partition's layout and abstract, and the
  top that places them, to the tables in both revisions.
* The bank's clock tree. On the shorter core the tree builder drove the
  clock gates through BUFx12f, which clock in every cycle, and a bank's
  logic drew 16% more at idle. The tree now uses no BUFx12f below its root
  and leaf clusters up to 20 um across (the release 1.2 record gives the
  three single trials).
* Records (DR-34). The target tables in `runs/` are copied from the
  release run (`make release-records`) and name the build that they
  measured.

| release 1.1 against 1.2 | 1.1 | 1.2 |
|---|---|---|
| bank outline: core, die | 1,367 x 240 sites and rows; 74.90 x 65.88 um, 4,934 um² | 1,367 x 226; 74.90 x 62.10 um, 4,651 um² |
| sequencer outline: core, die | 1,720 x 290; 93.96 x 79.38 um, 7,459 um² | 1,720 x 285; 93.96 x 78.03 um, 7,332 um² |
| top die | 305.748 x 180.09 um, 55,062 um² | 297.108 x 174.96 um, 51,982 um² |
| starting utilization: bank, sequencer | 49.0%, 53.0% | 52.0%, 54.0% |
| routed utilization (cells without fill, and macros): bank, sequencer, top | 56.4%, 57.3%, 54.5% | 59.7%, 58.3%, 55.4% |
| top's white space (core less partitions, channels and own cells) | 17,341 um² (31.8%) | 15,650 um² (30.4%) |
| placed cells: bank, sequencer, top | 8,475, 8,327, 14,805 | 8,445, 8,344, 14,932 |
| bank cells: logic, clock buffers and gates, repair buffers, hold buffers, port and scan buffers | 7,356, 337, 329, 282, 171 | 7,369, 298, 280, 310, 188 |
| sequencer cells, the same kinds | 7,036, 264, 693, 192, 142 | 7,042, 253, 669, 225, 155 |
| top's own cells, the same kinds | 10,551, 598, 2,920, 157, 579 | 10,551, 547, 3,106, 148, 580 |
| power at the workload: bank, sequencer, top's own cells, block | 12.89, 8.17, 6.2, 65.91 mW | 12.87, 8.16, 6.04, 65.68 mW |
| logic at idle: bank, sequencer, top, block (SRAMs left out) | 0.352, 0.334, 1.879, 3.62 mW | 0.343, 0.319, 1.741, 3.43 mW |
| block at idle | 43.9 mW | 43.7 mW |
| setup slack: bank, sequencer, top | +32.1, +55.7, +35.5 ps | +31.8, +49.1, +37.2 ps |
| hold slack: bank, sequencer, top | +2.3, +5.1, +4.1 ps | +5.8, +2.9, +1.8 ps |
| flat timing across the levels, setup and hold | +35.6, +4.1 ps | +36.0, +2.1 ps |
| hold buffers, bank: SRAM inputs, ports, scan, other | 277, 5, 0, 0 | 246, 64, 0, 0 |
| hold buffers, sequencer: SRAM inputs, ports, scan, other | 149, 43, 0, 0 | 211, 14, 0, 0 |
| hold buffers, top: ports, scan, other | 138, 18, 1 | 129, 18, 1 |
| static IR drop, worse rail: bank, sequencer, top | 0.18%, 0.15%, 0.48% | 0.18%, 0.15%, 0.48% |

The hold buffers moved between classes because the partitions' input
budgets were derived again from the new top: the bank's op pins lost
15 ps of budget and got 59 more buffers, and the sequencer's release
handshake gained 35 ps and lost 29. The rest follows from a new
placement, since the constraints are an input of every stage.

* Closed: specification, interface, design review and the review of the
  ECO plan and of the clock gating; the two Murphi models; RTL at full
  size; the self-checking testbench (12 sign-off runs, 100% line and
  branch coverage, mutant bars met) on both revisions; constraints by mode
  and level; the flow from synthesis to GDS and partition views at every
  level, with outlines at the starting utilization and pins from tables;
  the ECO stage; the sign-off of both revisions; the project's own checks
  (scan shift, four-state start, flat timing, partition pins, targets) on
  both; the hand-off views and integration notes.
* Open: five mutants survive, listed in `tb/pending` with their reasons:
  one in the bank (an SRAM read gate's test enable at 1, which changes
  only power), one in the sequencer and one at the top that the locked
  testbench does not provoke, one at the top that changes no output, and
  the top's reset bypass, which `make prove-reset-bypass` proves
  equivalent to the RTL.
* Open: the pin tables are written from the pin groups of each
  partition's settings, whose stretches were set by hand from the top's
  floorplan (ops facing the ingress column, ACKs and reports facing the
  merges). The generator does not read the top's floorplan, because that
  is derived from the partitions' abstracts, which the tables shape.
* Open: the top's white space is 30% of its core. The partitions' rows,
  the channels and the aspect ratio of 1.7:1 set the outline, and the
  top's own cells need only 2,558 um².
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
* Open: hold slack is thin (+1.8 ps at the top, +2.9 ps in the
  sequencer), since the margins cover only the estimate's measured error;
  flat timing across the levels is the check that holds it in the block.
* RTL freeze: the base revision's RTL is frozen at commit 5afefff. It has
  changed three times since: for a failing testbench run, for the
  crossings check and for the clock gating of release 1.1 (the
  specification, section RTL freeze). Release 1.2 changed no RTL.

## Targets and results

Figures name the run that made them (run records under `runs/`), all from
the release run at commit 2ef2b2e (release 1.2, the release 1.2 record).
SRAM paths rest on the kit's typical-only SRAM views, so every figure that
includes them is an estimate. The second revision changes only the bank;
its sequencer is the base one. The target tables of both revisions are
`runs/targets.rst` and `runs/targets_eco.rst`.

| target (requirements) | limit | base bank | sequencer | base top | second bank | second top |
|---|---|---|---|---|---|---|
| setup slack at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +31.8 ps | +49.1 ps | +37.2 ps | +32.0 ps | +37.2 ps |
| hold slack, SS/TT/FF, 8 ps uncertainty | >= 0 | +5.8 ps | +2.9 ps | +1.8 ps | +5.9 ps | +1.8 ps |
| port registers from the mean clock arrival | 30 ps | 2.9 ps | 6.1 ps | 20.4 ps | 3.0 ps | 20.4 ps |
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
| placed cells (estimate 20,000 / 19,000 / 14,000; block 113,000) | | 8,445 | 8,344 | 14,932 own, 57,056 block | 8,488 | 57,228 block |
| cells added and moved by the ECO (removed and resized cells not counted) | 200 | | | | 45 added, 0 moved (5 removed, 376 resized) | |
| power at the workload | | 12.87 mW | 8.16 mW | 65.7 mW all levels | 12.88 mW | 65.7 mW all levels |

The top's sign-off times the partitions through their Liberty views. Flat
timing across the levels, on the same netlists and parasitics, met setup
and hold in both modes at both corners on both revisions (+36.0 ps setup
and +2.1 ps hold in both, `make own-checks` and `make own-checks-eco` in
the release run), and every partition input arrives later than its hold
budget (the integration notes).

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
| `make own-checks` | scan shift, four-state start, flat timing and the target table |
| `make bench-probes` | every testbench run with the RTL probes on (part of `make ci`) |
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
| `tb/` | self-checking top-level testbench and reference model (locked), the idle bench for power, and the list of open items (`tb/pending`) |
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
