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

Release 1.1 hands over two revisions. The base revision follows the
current transport. In the second revision a descriptor whose PSN is at or
beyond its message's expected count sets no bit, counts nothing, is ACKed
with the out-of-range flag and a zero window, and marks its completion
record errored (the specification, section Second revision (ECO)). The
second revision is made by an ECO on the signed-off base bank: 45 cells
added, 5 removed, 329 resized in place to the low threshold, none moved
(`make eco` and `make eco-changes`, the ECO's run record). The
sequencer's sign-off serves both revisions, because it is the same
database, and the top's own database is the base one, which the second
revision's frozen check holds.

`make signoff` on a clean checkout of commit 570444f rebuilt both
revisions to GDS and gave SIGNOFF PASS at every level of both
(bank-signoff-12, cseq-signoff-8, top-signoff-10, bank-eco-signoff-3,
top-eco-signoff-3), with the ECO proved equal to its patched RTL and the
hand-off folders built. The project's own checks passed on both but for
one row of the target table, the bank's starting utilization, which is
now listed in `tb/pending` (commit bb1eb31); run again on that build they
pass with it listed. Flat timing of that build then showed that the top
gives bank 3's `ack_ready` an earlier edge than the bank's hold budget
assumed, so the budget was lowered (commit 8825af5). The bank rebuilds
byte for byte the same with it, and on that build, at commit 8825af5, the
bank's and the second bank's sign-off ran again (bank-signoff-13,
bank-eco-signoff-4), the hand-off was built and checked again
(top-handoff-4), and `signoff run CONFIG --release`, each with its own
output folder, gave SIGNOFF PASS at every level of both revisions
(bank-release-3, cseq-release-3, top-release-3, bank-eco-release-3,
top-eco-release-3). Release 1.0.1 is rebuilt from commit 676f182.

What changed since release 1.0.1, and why:

* Clock gating (DR-30). The specification called for clock gates behind a
  wrapper, but no register was gated, so about 15,400 `core_clk` flops and
  every SRAM clock pin saw every edge and the block drew 212.4 mW even at
  idle. Every register group that holds on some cycles now loads through
  a gate (`rtl/rsp_clock_gate.sv`, the kit's integrated gate with
  `scan_en` as its test enable) with its hold term removed, and each SRAM
  clock pin has a gate opened by its port's enable: 46 gates in the bank,
  37 in the sequencer, 57 at the top, with 97.9%, 97.8% and 87% of the
  flops behind them. The specification's section Clock gating lists the
  groups with the share of the workload's clock edges in which each loads.
  This is the RTL's third change since its freeze; the testbench did not
  change.
* Hold buffers (DR-31). Counted by endpoint class, they fell from 1,420 to
  282 in the bank and from 491 to 192 in the sequencer, and the top's own
  from 329 to 157: the SRAM gates hang on a branch that starts at the clock
  pin, each partition input's minimum delay is budgeted from the top's
  fastest arrival, the chains are stitched again leaf by leaf after the
  tree, the repair margins cover only the estimate's measured error, and
  the hold repair may use the kit's delay cells.
* The partitions keep release 1.0's outlines, which the smaller gated
  design would have shrunk, so their starting utilization is now 49.0% and
  53.0%. The completion port passes only the record's 60 field bits.
* A review of the gating change found nine points (the design review,
  DR-30), all answered in the specification.

| release 1.0.1 against 1.1 | 1.0.1 | 1.1 |
|---|---|---|
| block power at the workload (sign-off) | 220.9 mW | 65.9 mW |
| bank, sequencer, top's own cells, at the workload | 46.4, 24.5, 10.9 mW | 12.9, 8.2, 6.2 mW |
| block power at idle (`make idle-power`) | 212.4 mW | 43.9 mW |
| logic at idle: clock network, registers, combinational (SRAMs left out) | 30.1 mW | 3.6 mW |
| bank, sequencer, top, logic at idle | 4.7, 3.7, 7.5 mW | 0.35, 0.33, 1.9 mW |
| SRAMs at idle, Liberty part (fixed part 37.2 mW in both) | 145.1 mW | 3.1 mW (leakage) |
| clock gates: bank, sequencer, top | none | 46, 37, 57 |
| placed cells: bank, sequencer, top, block | 10,904, 9,059, 17,477, 70,152 | 8,475, 8,327, 14,805, 57,032 |
| hold buffers, bank: SRAM inputs, ports, scan, other | 1,139, 199, 80, 2 | 277, 5, 0, 0 |
| hold buffers, sequencer: SRAM inputs, ports, scan, other | 409, 14, 13, 55 | 149, 43, 0, 0 |
| hold buffers, top: ports, scan, other | 228, 92, 9 | 138, 18, 1 |
| setup slack: bank, sequencer, top | +24.5, +37.6, +48.2 ps | +32.1, +55.7, +35.5 ps |
| hold slack: bank, sequencer, top | +15.6, +15.5, +12.1 ps | +2.3, +5.1, +4.1 ps |
| static IR drop: bank, sequencer, top | 0.45%, 0.20%, 1.70% | 0.18%, 0.15%, 0.48% |

Most of the power that gating saves is in the SRAMs: their timing views
charge 1.345 pJ on every clock pin edge, whether the SRAM reads or writes
or not, and the gated pins now see an edge only with their port's enable.
A real SRAM that stops its own clock when idle would save less there; the
logic's own figures are in the rows that leave the SRAMs out.

* Closed: specification, interface, design review and the review of the
  ECO plan and of the clock gating; the two Murphi models; RTL at full
  size; the self-checking testbench (12 sign-off runs, 100% line and
  branch coverage, mutant bars met) on both revisions; constraints by mode
  and level; the flow from synthesis to GDS and partition views at every
  level; the ECO stage; the sign-off of both revisions; the project's own
  checks (scan shift, four-state start, flat timing, targets) on both; the
  hand-off views and integration notes.
* Open: five mutants survive, listed in `tb/pending` with their reasons:
  one in the bank (an SRAM read gate's test enable at 1, which changes
  only power), one in the sequencer and one at the top that the locked
  testbench does not provoke, one at the top that changes no output, and
  the top's reset bypass, which `make prove-reset-bypass` proves
  equivalent to the RTL.
* Open: the starting utilization of 52% and 54% does not hold with the
  outlines frozen: the gated partitions start at 49.0% and 53.0%.
* Open: the outlines, the SRAM and partition places and the block's own
  501 pins are those of release 1.0.1, but the partitions' pins are not:
  the pin placer puts each group within its stretch of the edge by the
  netlist, and with the gated netlists 72 of the bank's 258 signal pins
  moved along its edge by 0.3 to 2.6 um and 62 of the sequencer's 140 by
  1.3 um. The top was routed to the new places, so nothing is open at the
  pins, but a fix that places each pin from a table of the release 1.0
  places needs a rebuild of every level and was not made in this release.
* Open: the derived completion bound of 34 cycles is an upper bound; the
  longest delay found was 28 cycles.
* Open: the core reset pin in `shift` mode is taken under crossing scheme
  `other` with a written reason (the scan bypass passes the pin straight
  through), so the crossings check prints it as not verified.
* Open: the SRAMs have only typical-corner timing views and an empty GDS in
  the kit, so every figure that includes them is an estimate, and DRC and
  LVS see the SRAMs only by their LEF pins.
* Open: the top's timing model reads the core reset's bound about 290 ps
  better than the layout, since the bound ignores clock latency and the
  model has taken the clock's insertion off; the model check notes that
  port, and the model is checked in `func` only (the hand-off timing
  record). Sign-off's timer reads the `core_clk` outputs better than the
  router's, which the hand-off reports use.
* Open: sign-off's DRC runs on the windows that the command draws.
* Open: hold slack is thinner than in release 1.0.1 (+2.3 ps in the bank),
  since the margins now cover only the estimate's measured error; flat
  timing across the levels is the check that holds it in the block.
* RTL freeze: the base revision's RTL is frozen at commit 5afefff. It has
  changed three times since: for a failing testbench run, for the
  crossings check and for the clock gating of release 1.1 (the
  specification, section RTL freeze).

## Targets and results

Figures name the run that made them (run records under `runs/`), all from
the release run at commit 570444f (release 1.1). SRAM paths rest on the
kit's typical-only SRAM views, so every figure that includes them is an
estimate. The second revision changes only the bank; its sequencer is the
base one.

| target (requirements) | limit | base bank | sequencer | base top | second bank | second top |
|---|---|---|---|---|---|---|
| setup slack at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +32.1 ps | +55.7 ps | +35.5 ps | +32.3 ps | +35.5 ps |
| hold slack, SS/TT/FF, 8 ps uncertainty | >= 0 | +2.3 ps | +5.1 ps | +4.1 ps | +2.3 ps | +4.1 ps |
| port registers from the mean clock arrival | 30 ps | 5.2 ps | 7.2 ps | 14.0 ps | 5.2 ps | 14.0 ps |
| static IR drop (0.5% partitions, 2.5% top) | as given | 0.18% | 0.15% | 0.48% | 0.18% | 0.48% |
| SLVT share of cells | 28% | 0% | 0% | 0% | 0% | 0% |
| starting utilization | 52% / 54% | 49.0% (outline frozen) | 53.0% (outline frozen) | | as base | |
| die area (frozen outline) | 4,940 / 7,465 / 55,100 um² | 4,934 um² | 7,459 um² | 55,062 um² | 4,934 um² | 55,062 um² |
| top aspect ratio, channel width | 1.7:1, 12 um | | | 1.70:1, 11.88 um | | as base |
| descriptors accepted, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | | 1,198.3 Mpps |
| ACKs delivered, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | | 1,198.3 Mpps |
| descriptor to ACK without contention | 10 cycles | | | 8 cycles | | 8 cycles |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| placed cells (estimate 20,000 / 19,000 / 14,000; block 113,000) | | 8,475 | 8,327 | 14,805 own, 57,032 block | 8,518 | 57,204 block |
| cells added and moved by the ECO (removed and resized cells not counted) | 200 | | | | 45 added, 0 moved (5 removed, 329 resized) | |
| power at the workload | | 12.9 mW | 8.2 mW | 65.9 mW all levels | 12.9 mW | 65.9 mW all levels |

The top's sign-off times the partitions through their Liberty views. Flat
timing across the levels, on the same netlists and parasitics, met setup
and hold in both modes at both corners on both revisions (+35.6 ps setup and +4.1 ps hold in both,
`make own-checks` and `make own-checks-eco` in the release run).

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
