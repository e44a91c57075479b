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

Release 1.6 hands over two revisions. The base revision follows the
current transport. In the second revision a descriptor whose PSN is at or
beyond its message's expected count sets no bit, counts nothing, is ACKed
with the out-of-range flag and a zero window, and marks its completion
record errored (the specification, section Second revision (ECO)). The
second revision is a metal-only change on the signed-off base bank: its
logic is wired from the bank's spare cells, no cell is added, moved,
removed or resized, and only M1 to M4 and V1 to V3 change (`make eco`,
`make eco-changes`, the ECO's run record). The sequencer's sign-off serves
both revisions, because it is the same database, and the top's own
database is the base one, which the second revision's frozen check holds.

`make signoff` on a clean checkout of commit a928f79 rebuilt both
revisions to GDS and gave SIGNOFF PASS at every level of both
(bank-signoff-23, cseq-signoff-18, top-signoff-20, bank-eco-signoff-13,
top-eco-signoff-11), with the ECO proved equal to its patched RTL, the
project's own checks passing on both (34 of 34 target rows on each), the
timing correlation written for every level and the hand-off built for
both revisions (top-handoff-12). On that build `signoff run CONFIG
--release`, each with its own output folder, gave SIGNOFF PASS at every
level of both revisions (bank-release-11, cseq-release-11,
top-release-11, bank-eco-release-11, top-eco-release-11). The figures
below come from that run.

Each release's record under `runs/` says what changed, why, which runs
made it and how its figures compare with the release before (for this
release, the release 1.6 record). Release 1.5 is rebuilt from commit da536b9 and
release 1.4 from commit 4578cb6.

* Closed: specification, interface, design review and the review of the
  ECO plan and of the clock gating; the two Murphi models; RTL at full
  size; the self-checking testbench (12 sign-off runs, 100% line and
  branch coverage, mutant bars met) on both revisions, with every clock
  gate held to its row in the probe runs; balanced scan chains (longest
  672 flops); spare cells in every level, with their tables in the
  hand-off; constraints by mode and level; the flow from synthesis to GDS
  and partition views at every level, with outlines at the starting
  utilization and pins from tables; the top's hold repair held to the
  partitions' hold budgets; the metal-only ECO stage; the sign-off of both
  revisions; the project's own checks (scan shift, four-state start, flat
  timing with the hold budgets, partition pins, targets) on both; the
  correlation of the flow's timer with sign-off; the hand-off views and
  integration notes.
* Open: three of sign-off's mutants survive, listed in `tb/pending` with
  their reasons: two that change no port (an SRAM read gate's test enable
  at 1 in the bank, a pop alone opening a queue entry's gate at the top),
  which the gate checks of the probe runs catch but sign-off's bench,
  which must stay at the ports, cannot use, and the top's reset bypass,
  which `make prove-reset-bypass` proves equivalent to the RTL.
* Open: the routed hold margin that the correlation derives (4.5 ps in the
  partitions, 3.5 ps at the top) is not applied, since it took the
  sequencer to 305 hold buffers and the top to 1,392 (the specification,
  section Repair margins), so the last few ps of hold rest on sign-off.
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
* Open: hold slack is thin (+6.0 ps in the bank, +2.5 ps in the
  sequencer, +3.9 ps at the top, +3.7 ps in flat timing), since the
  margins cover only the estimate's measured error; flat timing across the
  levels is the check that holds it in the block.
* Open: the top holds 346 hold buffers, above release 1.1's bar of 329
  for the top (283 in release 1.5). 186 of them stand in front of
  registers that take input ports, 106 behind `rxd_data` and 56 behind
  `post_data` (65 and 42 in release 1.5). The clock reaches the input
  registers of both ports through 10 tree buffers, where it reached the
  descriptors' through 9 in release 1.5; the tree's timing at those
  registers was not traced further (the release 1.6 record).
* Open: the second revision keeps four inputs of two tied-off base gates
  on their nets, because those nets reach above M4 and cutting them would
  leave an M4 pad below the minimum area under a held V4 cut; those gates
  are therefore not free spares. The ECO's limit of no released held net
  was seen to stop a routing pass only in the ECO's runs
  (bank-eco-route-8), not on a bad input of its own in `make
  test-own-checks`.
* Open: the flow's timer reads the second revision's bank 10.9 ps harsher
  in setup than sign-off, from its extraction of the ECO's new wires (the
  correlation record); that leaves sign-off the kinder reading.
* Open: the fall of `core_rst_n` reaches a core port through two flops,
  the core synchronizer's second flop, which is the first to sample it,
  and the unit's reset register, each with a full `core_clk` cycle to
  settle. No resolution-time figure is computed for them, since the kit
  gives no metastability data for its flops. The core reset now needs
  `core_clk` to rise twice after `core_rst_n` falls (the integration
  notes), and takes effect one edge later where the fall comes within the
  second flop's setup and hold window.
* Open: the scan paths are timed in `func` too, since the kit's scan flop
  has no mode condition on its scan input, so the segments' shift paths
  are held to the functional period.
* RTL freeze: the base revision's RTL is frozen at commit 5afefff. It has
  changed five times since, each for a failing test or check or for the
  clock gating of release 1.1 (the specification, section RTL freeze); the
  latest, release 1.6's, touches only the core half of the register
  block. The banks' and the sequencer's RTL last changed in release 1.1.

## Targets and results

Figures name the run that made them (run records under `runs/`), all from
the release run at commit a928f79 (release 1.6, the release 1.6 record).
SRAM paths rest on the kit's typical-only SRAM views, so every figure that
includes them is an estimate. The second revision changes only the bank's
metal; its sequencer is the base one. The target tables of both revisions
are `runs/targets.rst` and `runs/targets_eco.rst`.

| target (requirements) | limit | base bank | sequencer | base top | second bank | second top |
|---|---|---|---|---|---|---|
| setup slack at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +22.7 ps | +42.7 ps | +38.5 ps | +20.2 ps | +38.5 ps |
| hold slack, SS/TT/FF, 8 ps uncertainty | >= 0 | +6.0 ps | +2.5 ps | +3.9 ps | +6.0 ps | +3.9 ps |
| port registers from the mean clock arrival | 30 ps | 7.8 ps | 4.7 ps | 8.7 ps | 7.9 ps | 8.7 ps |
| static IR drop (0.5% partitions, 2.5% top) | as given | 0.17% | 0.15% | 0.46% | 0.17% | 0.46% |
| SLVT share of cells | 28% | 0% | 0% | 0% | 0% | 0% |
| starting utilization (spare flops beside) | 52% / 54% | 52.0% (2.7 um²) | 54.0% (2.7 um²) | | as base | |
| die area | 4,720 / 7,380 / 53,000 um² | 4,651 um² | 7,332 um² | 51,982 um² | 4,651 um² | 51,982 um² |
| top aspect ratio, channel width | 1.7:1, 12 um | | | 1.698:1, 11.88 um | | as base |
| partition pins as in the pin tables | every pin | 258 | 140 | 4 banks, 1 sequencer | 258 | as base |
| spare cells, share of placed cells | 2 to 4% | 322, 3.7% | 254, 3.0% | 457, 2.8% | 47 used, each kind half free | as base |
| descriptors accepted, every packet on one message, each post in the same cycle as its first descriptor (one cycle and more ahead) | 1,190 Mpps | | | 1,195.4 (1,200.0) Mpps | | 1,195.4 (1,200.0) Mpps |
| ACKs delivered, the same | 1,190 Mpps | | | 1,195.4 (1,200.0) Mpps | | 1,195.4 (1,200.0) Mpps |
| descriptor to ACK without contention | 10 cycles | | | 8 cycles | | 8 cycles |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| placed cells (estimate 20,000 / 19,000 / 14,000; block 113,000) | | 8,770 | 8,592 | 16,214 own, 59,886 block | 8,770 | 59,886 block |
| cells added and moved by the ECO (removed and resized cells not counted) | 200 | | | | 0 added, 0 moved (0 removed, 0 resized) | |
| longest `core_clk` scan chain | 700 flops | 623 | 454 | 672, load 3.36 us | 623 | 672 |
| power at the workload | | 12.50 mW | 8.16 mW | 64.3 mW all levels | 12.51 mW | 64.4 mW all levels |

The top's sign-off times the partitions through their Liberty views. Flat
timing across the levels, on the same netlists and parasitics, met setup
and hold in both modes at both corners on both revisions (+36.4 ps setup
and +3.7 ps hold in the base, +25.3 ps and +3.7 ps in the second revision,
`make own-checks` and `make own-checks-eco` in the release run), and
every partition input and output is within its hold budget in both
modes, both corners and both revisions (the integration notes).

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
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command at every level of both (its figures go to `runs/signoff.csv`), the project's own checks on both, the timing correlation and the hand-off (with each level's spare table) |
| `make eco` | the second revision's bank: the patched RTL, its synthesis and the ECO stage on the routed base bank (edits on spare cells, the changed nets routed with every other net held), to GDS |
| `make eco-equiv` | proves the ECO's netlist equal to the patched RTL |
| `make eco-changes` | counts the cells that the ECO added, removed, resized and moved against the base bank, and the spares used and free by kind |
| `make eco-base-leakage` | the leakage of the bank's low-threshold cones that the second revision extends |
| `make timing-correlation` | each level's final database timed in the flow's timer at sign-off's endpoints, with the difference split by cause (`make timing-correlation-eco` for the second revision's bank) |
| `make spare-images` | pictures of each level's spare cells in `runs/` |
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
