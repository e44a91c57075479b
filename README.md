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

![Top level after placement](runs/rsp_top_place.png)

![Top level after routing, M3 to M7](runs/rsp_top_route.png)

## Status

The base revision has been taken from RTL to GDS at every level and is
signed off: `make signoff` on a clean checkout rebuilt all three levels and
each gave SIGNOFF PASS (bank-signoff-7, cseq-signoff-3, top-signoff-4), and
again at the final commit with byte-identical layouts (bank-signoff-8,
cseq-signoff-4, top-signoff-5).
The top's static IR drop, its last miss, was closed with a denser grid
(M7 straps at 5.4 um, M8 and M9 at 5.2 um): 1.64% on VDD and 1.70% on VSS
against 2.5%. The second revision (the functional ECO) has not been started.

* Closed: specification, interface and design review; the two Murphi models;
  RTL at full size; the self-checking testbench (12 runs, 100% line and
  branch coverage, mutant bars met); constraints by mode and level; the flow
  through placement, clock tree, routing, GDS and partition views at every
  level; sign-off of every level; the project's own checks (scan shift,
  four-state start, flat timing, targets), which pass on the sign-off
  netlists (run records under `runs/`).
* Open: the locked planned sizes (40,000, 38,000 and 28,000 cells) are twice
  the requirements' estimates. The first synthesis came in well below both
  (see the specification, section Size), and the difference stands in
  `signoff/pending` rather than being mended by padding.
* Open: two mutants survive in the bank. They change two of the issue
  stage's registers only in cycles in which nothing reads them, so no test
  can catch them (the specification, section Testbench runs); this is a
  reading of the RTL, not a proof. Every other mutant drawn at the three
  levels is caught.
* Open: the fabric half's core-down flag is checked by the crossings check
  under scheme `other`, not verified (see the crossings record).
* Open: the SRAMs have only typical-corner timing views and an empty GDS in
  the kit, so every figure that includes them is an estimate.
* RTL freeze: the base revision's RTL is frozen at commit 5afefff. It has
  changed once since, for a failing testbench run (the specification,
  section RTL freeze). Later RTL changes need a reason from a report, a
  review or a failing test, and CI runs the coverage check at every level.

## Targets and results

Figures name the run that made them (run records under `runs/`). SRAM
paths rest on the kit's typical-only SRAM views, so every figure that
includes them is an estimate.

| target (requirements) | limit | rsp_bank | rsp_cseq | rsp_top | run |
|---|---|---|---|---|---|
| setup slack at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +24.5 ps | +37.6 ps | +46.4 ps | bank-signoff-7, cseq-signoff-3, top-signoff-4 (the same in -8, -4, -5) |
| hold slack, SS/TT/FF, 8 ps uncertainty | >= 0 | +15.6 ps | +15.5 ps | +9.7 ps | same |
| port registers from the mean clock arrival | 30 ps | 4.2 ps | 2.5 ps | 7.1 ps (`core_clk`), 1.3 ps (`fab_clk`) | same |
| static IR drop (0.5% partitions, 2.5% top) | as given | 0.45% | 0.20% | 1.64% VDD, 1.70% VSS | same |
| SLVT share of cells | 28% | 0% | 0% | 0% | synthesis, `make targets` |
| starting utilization | 52% / 54% | 52.1% | 54.0% | | floorplan, `make targets` |
| top aspect ratio, channel width | 1.7:1, 12 um | | | 1.70:1, 11.88 um | top-signoff-4, `make targets` |
| descriptors accepted, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | testbench `one_message` |
| ACKs delivered, every packet on one message | 1,190 Mpps | | | 1,198.3 Mpps | testbench `one_message` |
| descriptor to ACK without contention | 10 cycles | | | 8 cycles | testbench `latency` |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | same as slack |
| placed cells (estimate 20,000 / 19,000 / 14,000) | | 10,904 | 9,059 | top's own cells 2,936.4 um² | same as slack |
| power at the workload | | 46.4 mW | 24.5 mW | 221.2 mW, all levels | same as slack |

The top's sign-off times the partitions through their Liberty views. Flat
timing across the levels, on the same netlists and parasitics, met setup
(+42.6 ps) and hold (+9.6 ps) in both modes at both corners (`make
own-checks` in the same `make signoff` run).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at every level,
takes the bank through global placement with its flow checks, proves that
netlist equal to the RTL, runs the early sign-off on every level and shows
that the project's own checks fail on their bad inputs.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command (its figures go to `runs/signoff.csv`) and the project's own checks |
| `make handoff` | the hand-off to chip integration, one folder per revision under `build/handoff/` (`make handoff-base` or `make handoff-eco` for one), from the final layouts and the sign-off runs' results |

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
| `flow/` | layout scripts: a library, the stages, and setup, floorplan, clock and ECO files per block |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `tests/` | testbenches of the own checks, and bad inputs in `tests/cases/` |
| `runs/` | table of runs, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, design review, models |
| `tools/` | tool command lines, synthesis script, versions |
