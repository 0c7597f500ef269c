# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Final layout of r70: cells by unit with a legend, the register files in the middle band, the request side above, the lanes below (TX west, RX east), the 79 spare cell islands as black marks, and the pins by interface on the die's edges](doc/placement.png)

**State: the sign-off command gives SIGNOFF PASS, but the block is not
signed off. Release 1.4 is the hand-off of layout r70 at commit b4a3b46.**
The block is judged by the installed sign-off command `signoff`, which the
project needs, and only its SIGNOFF PASS counts. r70 is `make signoff` from a
clean checkout of commit b4a3b46 with build/ empty, in a folder beside the
specification's locked limits and testbench (runs/r70.rst,
runs/release_1.4.rst). Its sign-off ran every check, the four constraint
audits among them, and every check passed:

    SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks miss one of the specification's targets, so the
block is not signed off:

- tx_clk reaches the TX pins in 170.3 to 181.3 ps from its pin at SS,
  against 150 ps, after three attempts (runs/r18.rst) and a fourth form of
  the launch tree (runs/r34.rst).

It is the only miss among the project's own checks. `make signoff` exits
with status 2 whenever one of them fails or the verdict is not SIGNOFF
PASS, as it did for r70; the miss stands in signoff/pending with its figure
and cause.

Release 1.4 puts 79 islands of spare cells into the layout and adds a
scripted metal-only ECO stage (`make -f flow/flow.mk flow-eco`), with its
own sign-off configuration (signoff/cioa_eco.toml). r71 rehearsed the stage
on r70's layout with a change of u_link's restart logic: four spares, 49.9 um
of wire, no cell moved, and frozen, equiv, timing, the layout group, drc and
lvs all pass (runs/r71.rst). The rehearsal's layout is not the hand-off.
Release 1.4 misses two of its own margins against release 1.3: 12,714
repair buffers and inverters against 11,683, and 0.045 mW more power at the
workload than r66 where the spares leak 0.0001 mW (see Closed and open).

## Targets

Every figure is from r70 (runs/r70.rst), the closing run of release 1.4,
unless the row names another run. Clock insertion counts from the clock pins,
without the driver that the constraints put on each clock port
(doc/layout.rst, Clock trees).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.888 ns | met, worst +10.7 ps | r70 sign-off |
| Setup and hold, func and shift, SS, TT and FF | 0 | met: worst hold +8.0 ps in func and in shift (FF) | r70 sign-off |
| Constraint audits (clocks, sdc, constrained, exceptions) | pass | pass, 43, 27, 19 and 3 items | r70 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | met: setup +11.7 ps, hold +9.2 ps at SS; +19.2 and +26.7 ps at FF | r70, runs/lanes_r70.txt |
| RX window, 150 ps either side of each edge | 0 | met: setup +85.4 ps, hold +64.1 ps at SS | r70, runs/lanes_r70.txt |
| Insertion delay core_clk from its pin, skew | 350 ps, 80 ps | 240.1 to 315.2 ps, 77.7 ps at SS (66.1 ps at FF) | r70, runs/clocks_r70.txt |
| Insertion delay ctrl_clk from the core_clk pin | 420 ps | 271.9 to 324.5 ps at SS | r70 |
| Insertion delay rx_clk from its pin, every sink | 120 ps | met: latest 95.0 to 96.5 ps at SS | r70 |
| Skew across a group's RX capture flops | 20 ps | met: 17.4 to 18.3 ps at SS, 9.8 to 11.0 ps at FF, each flop at its active edge, no credit for the shared path | r70 |
| tx_clk from its pin to the TX pins | 150 ps | 170.3 to 181.3 ps at SS (open, four attempts) | r70 |
| Clock pin slew at TT | 60 ps | met: 54.1 ps at worst (an RX row flop) | r70, `flow-check-clocks` |
| Port registers from their clock's mean | 5% of the period or 30 ps | met in both modes at SS, TT and FF | r70, `flow-check-clocks` |
| Slew, capacitance, fanout, port buffers | Liberty, SDC | met | r70 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 0.73% (5.1 mV) | r70 sign-off |
| Synthesized cells | about 71,000 (plan, revision 2) | 72,136 | r70 sign-off |
| Placed cells | | 87,964 without taps and fill, of which 1,027 spares and tie cells and 12,714 repair buffers and inverters (4,051 cells for hold) | r70, `flow-repair-cells` |
| Spare cells | about 1% of the cell area, each kind within about 25 um of every control register | 948 spares and 79 tie cells in 79 islands, 126.7 um2 (0.86%); 13.97 to 15.15 um at worst by kind | r70, `flow-spares` |
| Utilization, outline | 53%, 2:1; die at most 36,200 um2 | 53.4% at the floorplan; die 266.76 x 135.54 um (36,157 um2); 57.73% of the core after routing with the spares, 57.37% without | r70 |
| SLVT share | at most 32% | 15.4% | r70, `checks/vt_share.py` |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass, 0 violations | r70 sign-off |
| Address to transmit FIFO | at most 9 core cycles | 9 | r70, `checks/latency.py` |
| Completion to blocked request eligible | at most 6 core cycles | 6 | r70, `checks/latency.py` |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line | 2.500 | r70 sign-off |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line | 2.400 | r70 sign-off |
| Coverage, lines and branches | 90% | 99.9%, 98.4% | r70 sign-off |
| Mutants, general and control draws | 85%, 70% | 96.7%, 100% (survivor 18, caught by `make bench-align`; runs/mutants_r18.rst) | r70 sign-off |
| Timing models against the block | 2 ps optimistic, 6 ps pessimistic | within 0.7 ps at SS and 0.4 ps at FF; clock figures within 0.4 ps | r70, `make views` |
| Power at the workload | | 99.03 mW (98.99 mW in r66); the register files are the largest share | r70 sign-off |
| Metal-only ECO, rehearsed | frozen, equiv, timing, layout, drc, lvs pass | pass; 4 spares within 10.8 um of the register, 49.9 um of wire, M1 to M6 and V1 to V5 changed | r71 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; not signed off for the open target above | r70 |

## RTL freeze

The RTL was frozen at commit 2edee7c, at 71,181 cells with 20,146 flops on
an outline of 266.76 by 135.54 um. Later RTL changes need a reason from a
report, a review finding or a failing test. Release 1.1 made two, each for a
warning of the synthesis read:

- ctrl_clk comes from a clock gate on core_clk, which passes every second
  pulse, instead of a divider flop and a test clock mux. The flop's output
  clocked the ctrl registers, so simulation gave them the core registers'
  new values at a shared edge, where the cells take the old ones (SV-258).
  The mux also let a change of test_mode reach the ctrl registers' clock
  by two ways (SV-265). The new divider was reviewed before it was written
  (doc/design_review.rst, R3-1 and R3-2). ctrl_clk_out is high for 444 ps of
  its 1.776 ns, and test_mode is now unread (doc/integration.rst).
- A slot read past entry 47 of the 48-entry slot arrays returns the entry
  16 below, where simulation gave x (SV-276).

The synthesis read now prints none of those 33 warnings.

## Releases

Release 1.4 is the hand-off of r70, built by `make signoff` from a clean
checkout of commit b4a3b46 (runs/release_1.4.rst, tag release-1.4 on the
commit whose documents name r70). Release 1.3 was r66 at commit f2d94e1 and
its repeat r67 at afd874b (runs/release_1.3.rst, tag release-1.3), release
1.2 r37 at commit 97ab06c (runs/release_1.2.rst, tag release-1.2), release
1.1 r33 at commit a29d5a7 (runs/release_1.1.rst, tag release-1.1), and
release 1.0 r26 at commit aad6b10 (runs/release_1.0.rst, tag release-1.0),
with the old divider. `make views` within each run wrote and checked the
GDS, the LEF abstract, the netlists, the SPEF, the SDC of each mode and the
Liberty models at SS and FF (doc/integration.rst says how to use each). The
release bars of the sign-off (`--release`) were not run, since not every
project check passes.

## Closed and open

Closed, each with its run: the spare cell islands, planned in doc/layout.rst
(Spare cells) and checked on the final layout by `flow-spares`, which fails
on each of its eight bad layouts (r70); the metal-only ECO stage, its
sign-off configuration and its rehearsal (runs/r71.rst); the floorplan of
revision 2 (runs/r18.rst), setup and hold in both modes at every corner,
with the csr inputs' shift-mode hold now in the flow's constraints
(runs/r68.rst), the TX and RX lane windows, static drop (runs/ir_grid.rst),
the core_clk and ctrl_clk trees with the ctrl_clk gate (runs/r29.rst),
core_clk's skew within its cap with the tree balanced again on the extracted
routes (77.7 ps at SS in r70; runs/r61.rst, runs/r68.rst), the RX trees
within 120 ps of the pin and their capture flops within 20 ps
(runs/r27.rst), the TX launch flops' clock slew (runs/r34.rst), the
register file clock pins' slew with the ICGx8DC port gates (runs/r58.rst),
insertion counted from the clock pins and the models' clock figures held to
it (runs/r26.rst), the timing models within 0.7 ps of the block, the four
constraint audits in `make signoff` (runs/audit_time.rst), the models'
pessimistic holds of release 1.1 (runs/views_model.rst), the scan chains
stitched again after the trees (runs/scan_restitch.rst), the routed ECO
stage, the hand-off views, the integration notes, the register port's core
reset with the master reset alongside, the tests for mutants 99, 101 and
108, and the stream figures against the home's latency
(runs/bench_round_trip.rst).

Open, the first in signoff/pending with its figure, the others listed here:

- tx_clk reaches the TX pins in 170.3 to 181.3 ps from its pin at SS, against
  150 ps. The port's driver takes 37 to 61 ps into the four group buffers,
  the group buffer about 30 ps, and the launch itself (flop, XNOR and port
  buffer) 80 to 110 ps. A root buffer beside the pin added 15 ps (r34).
- Repair cells: 12,714 repair buffers and inverters in r70 (4,051 cells
  for hold, 4,864 setup buffers), against r66's 11,683, which release 1.4
  asked not to exceed, and the older goal of at most 10,000. Both the setup
  buffers and the hold cells grew by about 500 once the spare islands were
  placed among the densest control logic: r68 differs from r66 only from
  the islands on, and has 1,011 more (runs/r68.rst). No attempt to bring
  them down went into the release.
- Power at the workload is 99.03 mW in r70 against 98.99 mW in r66, 0.045 mW
  more, where release 1.4 allowed the spares' own leakage (0.0001 mW) more.
  It follows the further repair buffers.
- core_clk's skew at SS is 77.7 ps, within the cap of 80 ps but above the
  aim of 70 ps (68.2 ps in r66). The balance cannot slow the earliest
  registers without their buffers' slew at SS passing 45 ps (runs/r68.rst).
- Worst setup at SS is +10.7 ps, 2.0 ps below r66's, on an AXI port budget
  path that moved with the placement (runs/r70.rst).
- The RX window's hold at SS is 64.1 ps, 2.2 ps below r37's 66.3 ps, which
  release 1.3 asked to keep. Not worked on.
- Mutant 18 survives the sign-off's mutants check. It only delays the
  aligner's lock at the ports, and the project's `make bench-align` catches
  it with an assertion bound into the aligner (runs/mutants_r18.rst).

## Using the repository

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench through the sign-off command |
| `make function` | the same with coverage and mutants, as CI runs it |
| `make bench-cases` | the testbench on each bad design in tests/cases/bench, which it must fail |
| `make bench-align` | the testbench with the aligner's hold-back assertion, on the RTL and on each bad design in tests/cases/align |
| `make bench-round-trip HOME_NS="75 140"` | the write and read streams with a slower home |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make flow-place` | synthesis to detailed placement, see doc/layout.rst |
| `make signoff` | the layout to GDS, its views, the whole sign-off and the project's checks; exit 2 when not signed off |
| `make flow-ci` | the flow with its design, floorplan, equivalence and early checks |
| `make views` | the hand-off views of the final layout in build/views, checked |
| `make flow-clock-report FLOW_STAGE=6_final` | insertion from the clock pins and skew of every clock at SS and FF against its cap |
| `make flow-check-clocks FLOW_STAGE=6_final` | clock pin slew at TT and port registers against their clock's mean, both modes, SS, TT and FF |
| `make flow-check-clock-model` | the models' clock figures against the clock table |
| `make flow-lane-table FLOW_STAGE=6_final` | window margin of every lane group and edge at SS and FF |
| `make flow-repair-cells FLOW_STAGE=6_final` | the repair cells by kind |
| `make flow-spares FLOW_STAGE=6_final` | the spare cells by kind, their area and reach, and the table of every spare |
| `make -f flow/flow.mk flow-eco ECO=rehearsal` | the metal-only ECO of eco/rehearsal.eco on the release's routed database, with the synthesis of eco/rehearsal.patch and the tables |
| `make -f flow/flow.mk eco-signoff ECO=rehearsal` | the sign-off checks of a patched layout, with signoff/cioa_eco.toml |
| `python3 checks/latency.py` | the two latencies on the RTL |
| `tools/reset_x.sh` | outputs known after reset, both release orders |
| `python3 checks/scan_shift.py` | a pattern through every scan chain of a netlist |

`.ci/run` is the CI entry point. The project needs the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and
KLayout, and the team's synthesis, place-and-route, simulation and equivalence
tools, which tools/README.rst lists with the step each one runs.

## Documents

- doc/specification.rst: the plan, with clocks, units, protocol rules, pipeline and sizes
- doc/interface.rst: ports, registers, lane pins and what is seen where requests meet
- doc/integration.rst: what the chip top and the link partner must provide, and each view
- doc/design_review.rst: review findings with their fixes and covering tests
- doc/protocol_models.rst: the Murphi models and their results
- doc/layout.rst: outline, floorplan, power grid, scan, spare cells, the metal-only ECO, clock trees and the flow
- doc/spares.csv: every spare cell of the release layout (generated by flow/spare_table.py)
- runs/: the run table and a record of each run that decided something
