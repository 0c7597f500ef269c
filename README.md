# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Final layout of r26: cells by unit with a legend, the register files in the middle band, the request side above, the lanes below (TX west, RX east), and the pins by interface on the die's edges](doc/placement.png)

**State: not signed off. Release 1.0 is the hand-off of the best routed
layout, r26, at commit aad6b10.** The block is signed off by the
installed sign-off command `signoff`, and only its SIGNOFF PASS counts. The
RTL is frozen at commit 2edee7c. r26 is `make signoff` from a clean checkout of
commit aad6b10 with build/ empty (runs/r26.rst, runs/release_1.0.rst). Its
sign-off ran every check but the four constraint audits (clocks, sdc,
constrained, exceptions), which take about a minute a port on the routed
layout (runs/audit_time.rst) and stand in signoff/pending as the command's own
cost, with the project's design check of each mode in their place. Verdict:

    SIGNOFF PARTIAL cioa (not signed off): 24 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions

What is open stands in signoff/pending with its figure and cause.

## Targets

Every figure is from r26 (runs/r26.rst) unless the row names another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.888 ns | met, worst +5.1 ps | r26 sign-off |
| Setup and hold, func and shift, SS, TT and FF | 0 | met: worst hold +1.3 ps (func, SS), +22.3 ps in shift | r26 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | met: setup +8.6 ps, hold +0.6 ps at SS; +17.4 and +17.9 ps at FF | r26, runs/lanes_r26.txt |
| RX window, 150 ps either side of each edge | 0 | met: setup +69.6 ps, hold +75.4 ps at SS | r26, runs/lanes_r26.txt |
| Insertion delay core_clk from its pin, skew | 350 ps, 80 ps | 229 to 301 ps, 73.1 ps at SS (53.9 ps at FF) | r26, runs/clocks_r26_pins.txt |
| Insertion delay ctrl_clk from the core_clk pin | 420 ps | 262 to 312 ps at SS | r26 |
| Insertion delay rx_clk from its pin, every sink | 120 ps | met: 95.9 to 98.8 ps at SS | r26 |
| Skew across a group's RX capture flops | 20 ps | 19.4 to 20.4 ps at SS, each flop at its active edge (open in groups 1 and 3) | r26 |
| tx_clk from its pin to the TX pins | 150 ps | 122.3 to 187.3 ps at SS (open, three attempts in runs/r18.rst) | r26 |
| Slew, capacitance, fanout, port buffers | Liberty, SDC | met | r26 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 1.57% (10.98 mV) | r26 sign-off |
| Synthesized cells | about 71,000 (plan, revision 2) | 71,181 | r26 sign-off |
| Placed cells | | 91,447 without taps and fill, of which 18,522 repair buffers and inverters (6,904 for hold) | r26, `flow-repair-cells` |
| Utilization, outline | 53%, 2:1; die at most 36,200 um2 | 53.2% at the floorplan; die 266.76 x 135.54 um (36,157 um2) | r26 |
| SLVT share | at most 32% | 17.5% | r26, `checks/vt_share.py` |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass, 0 violations | r26 sign-off |
| Address to transmit FIFO | at most 9 core cycles | 9 | `checks/latency.py` |
| Completion to blocked request eligible | at most 6 core cycles | 6 | `checks/latency.py` |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line | 2.500 (home at 75 ns), 2.500 (home at 40 ns, test=fast_home) | r26 sign-off |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line | 2.400 | r26 sign-off |
| Coverage, lines and branches | 90% | 99.9%, 99.5% | r26 sign-off |
| Mutants, general and control draws | 85%, 70% | 96.7%, 95.0% (survivors 17 and 99, runs/mutants_r18.rst) | r26 sign-off |
| Power at the workload | | 206.1 mW | r26 sign-off |
| Sign-off | SIGNOFF PASS | not signed off: PARTIAL, see signoff/pending | r26 |

## RTL freeze

The RTL is frozen at commit 2edee7c. It synthesizes to 71,181 cells with
20,146 flops, and the outline at 53% on a 2:1 rectangle is 266.76 by 135.54 um
of die. Later RTL changes need a reason from a report, a review finding or a
failing test. One has been made since, for release 1.1: ctrl_clk now comes from
a clock gate on core_clk instead of a divider flop and a test clock mux, because
the synthesis read warned that the flop's output clocked the ctrl registers.
Simulation then gave those registers the core registers' new values at a
shared edge, where the cells take the old ones. The layout of release 1.0 (r26)
has the old divider. The change has been taken through the clock tree, not yet
to a routed layout.

## Release 1.0

Release 1.0 is the hand-off of r26, built by `make signoff` from a clean
checkout of commit aad6b10 (runs/release_1.0.rst). `make views` within it
wrote and checked the GDS, the LEF abstract, the netlists, the SPEF, the SDC
of each mode and the Liberty models at SS and FF (doc/integration.rst says how
to use each). The release bars of the sign-off (`--release`) were not run,
since not every check passes.

## Closed and open

Closed, each with its run: the floorplan of revision 2 (TX groups packed
around tx_clk in the west half of the south edge, RX groups in the east
half; runs/r18.rst), setup and hold in both modes at every corner, the TX and
RX lane windows, static drop (runs/ir_grid.rst, r24 and r26), the core_clk
and ctrl_clk trees, the scan chains stitched again after the trees
(runs/scan_restitch.rst), the routed ECO stage, the shift-mode exception at
the RX capture flops, the hand-off views and their checks, the integration
notes, the tests for mutants 101 and 108, the two restart checks and the two
core reset checks of the register port seen to fail on bad designs
(`make bench-cases`), and the stream figures against the home's
latency (runs/bench_round_trip.rst).

Open, each in signoff/pending with its figure:

- The constraint audits (clocks, sdc, constrained, exceptions) were not run on
  the routed layout. Each takes about a minute a port over 1,143 ports there,
  the command's own cost (runs/audit_time.rst). The design check of each mode
  on the final database at SS and FF stands in (`make signoff` runs it).
- The capture flops of RX groups 1 and 3 spread by 20.4 and 20.2 ps at their
  edges at SS, against 20 ps (17.4 to 18.2 ps in r17, counted from the
  source). rx_clk reaches every sink within 98.8 ps of its pin.
- tx_clk reaches the TX pins in 122.3 to 187.3 ps from its pin at SS, against
  150 ps. The third attempt, floorplan revision 2 with a one-stage launch
  tree, took it from 222 to 245 ps in r17, counted from the source. The launch
  itself (flop, XNOR and port buffer) takes 80 to 110 ps, and the group buffer
  about 40 ps.
- Repair cells: 18,522 buffers and inverters, against 29,121 in r17, not the
  few thousand aimed at. Most hold cells now sit on functional paths.
- Mutants 17 and 99 survive, each with the reason in runs/mutants_r18.rst.

## Using the repository

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench through the sign-off command |
| `make function` | the same with coverage and mutants, as CI runs it |
| `make bench-cases` | the testbench on each bad design in tests/cases/bench, which it must fail |
| `make bench-round-trip HOME_NS="75 140"` | the write and read streams with a slower home |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make flow-place` | synthesis to detailed placement, see doc/layout.rst |
| `make signoff` | the layout to GDS, its views, the sign-off without the four audits, and the project's checks |
| `make flow-ci` | the flow with its design, floorplan, equivalence and early checks |
| `make views` | the hand-off views of the final layout in build/views, checked |
| `make flow-clock-report FLOW_STAGE=6_final` | insertion and skew of every clock at SS and FF against its cap |
| `make flow-lane-table FLOW_STAGE=6_final` | window margin of every lane group and edge at SS and FF |
| `make flow-repair-cells FLOW_STAGE=6_final` | the repair cells by kind |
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
- doc/layout.rst: outline, floorplan, power grid, scan, clock trees and the flow
- runs/: the run table and a record of each run that decided something
