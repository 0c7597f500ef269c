# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Final layout of r33: cells by unit with a legend, the register files in the middle band, the request side above, the lanes below (TX west, RX east), and the pins by interface on the die's edges](doc/placement.png)

**State: not signed off. Release 1.1 is the hand-off of the best routed
layout, r33, at commit a29d5a7.** The block is signed off by the installed
sign-off command `signoff`, and only its SIGNOFF PASS counts. r33 is `make
signoff` from a clean checkout of commit a29d5a7 with build/ empty, in a
folder beside the specification's locked limits (runs/r33.rst,
runs/release_1.1.rst). Its sign-off ran every check but the four constraint
audits (clocks, sdc, constrained, exceptions), which take hours on the routed
layout (runs/audit_time.rst) and stand in signoff/pending as the command's
own cost, with the project's design check of each mode and its clock pin
check in their place. Every sign-off check that ran passed, lock among
them. The project's own checks miss tx_clk at the TX pins, the clock slew of
one TX group's launch flops and three hold figures of the timing models.
Verdict:

    SIGNOFF PARTIAL cioa (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions

`make signoff` exits with status 2 whenever the block is not signed off or
one of the project's own checks fails, as it did for r33. What is open stands
in signoff/pending with its figure and cause.

## Targets

Every figure is from r33 (runs/r33.rst) unless the row names another run.
Clock insertion counts from the clock pins, without the driver that the
constraints put on each clock port (doc/layout.rst, Clock trees).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.888 ns | met, worst +12.1 ps | r33 sign-off |
| Setup and hold, func and shift, SS, TT and FF | 0 | met: worst hold +3.1 ps (func, SS), +4.3 ps in shift (FF) | r33 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | met: setup +12.5 ps, hold +2.7 ps at SS; +17.4 and +20.3 ps at FF | r33, runs/lanes_r33.txt |
| RX window, 150 ps either side of each edge | 0 | met: setup +86.1 ps, hold +65.3 ps at SS | r33, runs/lanes_r33.txt |
| Insertion delay core_clk from its pin, skew | 350 ps, 80 ps | 245.0 to 322.1 ps, 78.7 ps at SS (58.9 ps at FF) | r33, runs/clocks_r33.txt |
| Insertion delay ctrl_clk from the core_clk pin | 420 ps | 274.5 to 328.9 ps at SS | r33 |
| Insertion delay rx_clk from its pin, every sink | 120 ps | met: 95.0 to 95.9 ps at SS | r33 |
| Skew across a group's RX capture flops | 20 ps | met: 17.6 to 18.4 ps at SS, 10.0 to 11.0 ps at FF, each flop at its active edge, no credit for the shared path | r33 |
| tx_clk from its pin to the TX pins | 150 ps | 166.2 to 185.5 ps at SS (open, three attempts in runs/r18.rst) | r33 |
| Clock pin slew at TT (the clocks audit's rule, own check) | 60 ps | 60.2 ps at TX group 0's launch flops (open); every other pin within 60 ps | r33, `flow-check-clocks` |
| Port registers from their clock's mean (own check) | 5% of the period or 30 ps | met in both modes at SS, TT and FF | r33, `flow-check-clocks` |
| Slew, capacitance, fanout, port buffers | Liberty, SDC | met | r33 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 1.57% (10.96 mV) | r33 sign-off |
| Synthesized cells | about 71,000 (plan, revision 2) | 71,031 | r33 sign-off |
| Placed cells | | 88,490 without taps and fill, of which 15,389 repair buffers and inverters (5,527 cells for hold) | r33 sign-off, `flow-repair-cells` |
| Utilization, outline | 53%, 2:1; die at most 36,200 um2 | 53.1% at the floorplan; die 266.76 x 135.54 um (36,157 um2) | r33 |
| SLVT share | at most 32% | 17.0% | r33, `checks/vt_share.py` |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass, 0 violations | r33 sign-off |
| Address to transmit FIFO | at most 9 core cycles | 9 | `checks/latency.py` |
| Completion to blocked request eligible | at most 6 core cycles | 6 | `checks/latency.py` |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line | 2.500 | r33 sign-off |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line | 2.400 | r33 sign-off |
| Coverage, lines and branches | 90% | 99.9%, 99.1% | r33 sign-off |
| Mutants, general and control draws | 85%, 70% | 96.7%, 95.0% (survivors 18 and 99, runs/mutants_r18.rst) | r33 sign-off |
| Timing models against the block | 2 ps optimistic, 6 ps pessimistic | clock figures within 0.6 ps; 3 hold figures 6.4 to 15.1 ps pessimistic in release 1.1, every figure within 0.5 ps once written again from r33 with the fix of the run record Timing models of r33 | r33, `make views` |
| Power at the workload | | 206.0 mW | r33 sign-off |
| Sign-off | SIGNOFF PASS | not signed off: PARTIAL, see signoff/pending | r33 |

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

Release 1.1 is the hand-off of r33, built by `make signoff` from a clean
checkout of commit a29d5a7 (runs/release_1.1.rst, tag release-1.1). Release
1.0 was r26 at commit aad6b10 (runs/release_1.0.rst, tag release-1.0), with
the old divider. `make views` within each run wrote and checked the GDS,
the LEF abstract, the netlists, the SPEF, the SDC of each mode and the
Liberty models at SS and FF (doc/integration.rst says how to use each). The
release bars of the sign-off (`--release`) were not run, since not every
check passes.

## Closed and open

Closed, each with its run: the floorplan of revision 2 (runs/r18.rst),
setup and hold in both modes at every corner, the TX and RX lane windows,
static drop (runs/ir_grid.rst), the core_clk and ctrl_clk trees with the
ctrl_clk gate (runs/r29.rst), the RX trees within 120 ps of the pin and
their capture flops within 20 ps (runs/r27.rst), insertion counted from the
clock pins and the models' clock figures held to it (runs/r26.rst), the scan
chains stitched again after the trees (runs/scan_restitch.rst), the routed
ECO stage, the hand-off views, the integration notes, the register port's
core reset with the master reset alongside, the tests for mutants 101 and
108, and the stream figures against the home's latency
(runs/bench_round_trip.rst).

Open, each in signoff/pending with its figure:

- The constraint audits (clocks, sdc, constrained, exceptions) were not run
  in `make signoff`. Tried again with signoff 1.6d, the clocks audit took
  about 4.4 s a port, some 85 minutes for each mode and corner, on one core
  (runs/audit_time.rst). The design check of each mode and the clock pin
  check stand in.
- tx_clk reaches the TX pins in 166.2 to 185.5 ps from its pin at SS, against
  150 ps, after three attempts. The launch itself (flop, XNOR and port
  buffer) takes 80 to 110 ps, and the group buffer about 40 ps.
- TX group 0's launch flops see 60.0 to 60.2 ps of clock slew at TT, against
  the clocks audit's 60 ps. Smaller flops cure it but cost 20 ps at the TX
  pins and the window's hold margin (runs/r27.rst).
- Three hold figures of release 1.1's timing models are pessimistic by 6.4
  to 15.1 ps, more than the 6 ps allowed. The router's timer read gates with
  tied inputs as faster than sign-off does. The models are now written with
  sign-off's reading, and those of r33 written again pass within 0.5 ps
  (run record Timing models of r33).
- Repair cells: 15,389 repair buffers and inverters in r33 (5,527 cells for
  hold), against 18,522 in r26 and 29,121 in r17, not the few thousand
  aimed at in release 1.0 (`flow-repair-cells`).
- Mutants 18 and 99 survive, each with the reason in runs/mutants_r18.rst.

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
