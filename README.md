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

Release 1.0.1 hands over two revisions. The base revision follows the
current transport. In the second revision a descriptor whose PSN is at or
beyond its message's expected count sets no bit, counts nothing, is ACKed
with the out-of-range flag and a zero window, and marks its completion
record errored (the specification, section Second revision (ECO)). The
second revision is made by an ECO on the signed-off base bank: 51 cells
added, 6 removed, 304 resized in place to the low threshold, none moved
(`make eco` and `make eco-changes`, the ECO's run record). The
sequencer's sign-off serves both revisions, because it is the same
database, and the top's own database is the base one, which the second
revision's frozen check holds.

`make signoff` on a clean checkout of commit 676f182 rebuilt both
revisions to GDS in 57 minutes and gave SIGNOFF PASS at every level of
both (bank-signoff-11, cseq-signoff-7, top-signoff-8, bank-eco-signoff-2,
top-eco-signoff-2), with the project's own checks passing on both and the
hand-off folders built and checked (top-handoff-3). Then `signoff run
CONFIG --release`, each with its own output folder, gave SIGNOFF PASS at
every level of both revisions on the same build (bank-release-2,
cseq-release-2, top-release-2, bank-eco-release-2, top-eco-release-2), so
no release bar fails.

Since release 1.0 (commit 8fa2d86) no layout has changed: every final DEF
is byte-identical, the GDS files differ only in their dates, and every
sign-off figure is the same. What changed:

* The handed-over SDC files read on their own. Each is written for one
  level, mode and corner with the reference registers that sign-off used,
  and a check holds it to plain SDC and to the objects of the handed-over
  netlist (DR-27). The remaining 10 to 28 ps between the hand-off's and
  sign-off's `core_clk` output slacks is traced to the two timers' reading
  of a reference pin (the hand-off timing record).
* The top's abstract is checked against its layout, and its SS and FF
  timing models against the layout's port slacks with sign-off's
  constraints, in `make handoff` (DR-29).
* The interface specification states what the fabric half sees of a core
  reset with `scan_mode` high, and a testbench run checks it. The top's
  surviving mutant is proved equivalent to the RTL (DR-26).
* The ECO's resized cells are counted, 304, by cone (DR-28).

* Closed: specification, interface, design review and the review of the
  ECO plan; the two Murphi models; RTL at full size; the self-checking
  testbench (12 sign-off runs, 100% line and branch coverage, mutant bars
  met) on both revisions; constraints by mode and level; the flow from
  synthesis to GDS and partition views at every level; the ECO stage; the
  sign-off of both revisions; the project's own checks (scan shift,
  four-state start, flat timing, targets) on both; the hand-off views and
  integration notes.
* Closed since the base revision was first signed off: the core reset
  reaches the fabric half through a reset synchronizer, so the crossings
  check verifies it (the design review, DR-15); the top's own cells fell
  from 21,715 to 17,477 by leaving out two repair steps that only added
  buffers (DR-22, the top's routing record); the completion delay's worst
  case is derived, 34 cycles, and tested (DR-23).
* Open: three mutants survive, two in the bank and one at the top. For the
  two in the bank a cycle-by-cycle comparison over the twelve runs found no
  difference at any bank port; they change only the SRAM write data while
  the write enable is low, which no test at the ports can see (DR-24). The
  one at the top holds `scan_mode` at 0 in `!scan_mode` of the fabric half's
  reset synchronizer. It is equivalent to the RTL, as
  `make prove-reset-bypass` proves, so no test at the ports can catch it
  either.
* Open: the derived completion bound of 34 cycles is an upper bound; the
  longest delay found was 28 cycles.
* Open: the core reset pin in `shift` mode is taken under crossing scheme
  `other` with a written reason (the scan bypass passes the pin straight
  through), so the crossings check prints it as not verified.
* Open: the SRAMs have only typical-corner timing views and an empty GDS in
  the kit, so every figure that includes them is an estimate, and DRC and
  LVS see the SRAMs only by their LEF pins.
* Open: the top's timing model reads the core reset's bound about 250 ps
  better than the layout, since the bound ignores clock latency and the
  model has taken the clock's insertion off; the model check notes that
  port, and the model is checked in `func` only (the hand-off timing
  record). Sign-off's timer reads the `core_clk` outputs 10 to 28 ps better
  than the router's, which the hand-off reports use.
* Open: sign-off's DRC runs on the windows that the command draws, 118 of
  the top's 589.
* RTL freeze: the base revision's RTL is frozen at commit 5afefff. It has
  changed twice since, for a failing testbench run and for the crossings
  check (the specification, section RTL freeze).

## Targets and results

Figures name the run that made them (run records under `runs/`), all from
the release run at commit 676f182 (release 1.0.1), whose figures equal
those of release 1.0. SRAM paths rest on the kit's
typical-only SRAM views, so every figure that includes them is an
estimate. The second revision changes only the bank; its sequencer is the
base one.

| target (requirements) | limit | base bank | sequencer | base top | second bank | second top |
|---|---|---|---|---|---|---|
| setup slack at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +24.5 ps | +37.6 ps | +48.2 ps | +19.6 ps | +48.2 ps |
| hold slack, SS/TT/FF, 8 ps uncertainty | >= 0 | +15.6 ps | +15.5 ps | +12.1 ps | +15.6 ps | +12.1 ps |
| port registers from the mean clock arrival | 30 ps | 4.2 ps | 2.5 ps | 7.4 ps (`core_clk`), 0.9 ps (`fab_clk`) | 4.3 ps | 7.4 ps (`core_clk`), 0.9 ps (`fab_clk`) |
| static IR drop (0.5% partitions, 2.5% top) | as given | 0.45% | 0.20% | 1.64% VDD, 1.70% VSS | 0.45% | 1.64% VDD, 1.70% VSS |
| SLVT share of cells | 28% | 0% | 0% | 0% | 0% | 0% |
| starting utilization | 52% / 54% | 52.1% | 54.0% | | as base | |
| die area (frozen outline) | 4,940 / 7,465 / 55,100 um² | 4,934 um² | 7,459 um² | 55,062 um² | 4,934 um² | 55,062 um² |
| top aspect ratio, channel width | 1.7:1, 12 um | | | 1.70:1, 11.88 um | | as base |
| descriptors accepted, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | | 1,198.3 Mpps |
| ACKs delivered, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | | 1,198.3 Mpps |
| descriptor to ACK without contention | 10 cycles | | | 8 cycles | | 8 cycles |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| placed cells (estimate 20,000 / 19,000 / 14,000; block 113,000) | | 10,904 | 9,059 | 17,477 own, 70,152 block | 10,949 | 70,332 block |
| cells added and moved by the ECO (removed and resized cells not counted) | 200 | | | | 51 added, 0 moved (6 removed, 304 resized) | |
| power at the workload | | 46.4 mW | 24.5 mW | 220.9 mW all levels | 46.4 mW | 221.0 mW all levels |

The top's sign-off times the partitions through their Liberty views. Flat
timing across the levels, on the same netlists and parasitics, met setup
and hold in both modes at both corners on both revisions (+48.1 ps setup
and +12.1 ps hold in both, `make own-checks` and `make own-checks-eco` in
the release run), since the worst paths are the top's own.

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
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts: a library, the stages (the ECO stage among them), and setup, floorplan, clock and ECO files per block |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `eco/` | the second revision's RTL patch, which make applies to a copy of the RTL |
| `scripts/` | the project's own checks |
| `tests/` | testbenches of the own checks, and bad inputs in `tests/cases/` |
| `runs/` | table of runs, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, design review, models |
| `tools/` | tool command lines, synthesis script, versions |
