# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Final layout of r72: cells by unit with a legend, the register files in the middle band, the request side above, the lanes below (TX west, RX east), the 79 spare cell islands as black marks, and the pins by interface on the die's edges](doc/placement.png)

**State: the sign-off command gives SIGNOFF PASS, but the block is not
signed off. Release 1.4 is the hand-off of layout r72 at commit 4a8b0fe.**
The block is judged by the installed sign-off command `signoff`, which the
project needs, and only its SIGNOFF PASS counts. r72 is `make signoff` from a
clean checkout of commit 4a8b0fe with build/ empty, in a folder beside the
specification's locked limits and testbench (runs/r72.rst,
runs/release_1.4.rst). Its sign-off ran every check, the four constraint
audits among them, and every check passed:

    SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks miss one of the specification's targets, so the
block is not signed off:

- tx_clk reaches the TX pins in 168.5 to 181.6 ps from its pin at SS,
  against 150 ps, after three attempts (runs/r18.rst) and a fourth form of
  the launch tree (runs/r34.rst).

It is the only miss among the project's own checks. `make signoff` exits
with status 2 whenever one of them fails or the verdict is not SIGNOFF
PASS, as it did for r72; the miss stands in signoff/pending with its figure
and cause.

Release 1.4 puts 79 islands of spare cells into the layout, places the
logic around them, and adds a scripted metal-only ECO stage
(`make -f flow/flow.mk flow-eco`) with its own sign-off configuration
(signoff/cioa_eco.toml). r73 rehearsed the stage on r72's layout with a
change of u_link's restart logic: four spares, 40.2 um of wire, no cell
added, moved, resized or removed, and frozen, equiv, timing, the layout
group, drc and lvs all pass (runs/r73.rst). The rehearsal's layout is not
the hand-off.

## Release 1.5, in progress

main holds the changes of release 1.5 (issue 28), and no layout of them has
been signed off yet:

- The ctrl domain's reset at power-up: the csr ready, valid and interrupt
  outputs and the ctrl strobes into the core are held through ctrl_hold, so
  that nothing is taken or answered before the ctrl domain has left reset,
  whatever state its flops power up in. The testbench checks the port
  through every core reset and the power-on release, and `make
  bench-power-up` runs the resets from 30 random two-state power-up states;
  it fails on the RTL of 8cdda1f (7 of its seeds power the divider up
  stopped) and passes now.
- The link handshake is judged by echoes: each Align word carries the
  sequence number of the last alignment flit received, only current flits
  bring trust and an acknowledgement, and a clear alignment flit that
  arrives after a taken acknowledgement drops it (doc/interface.rst, Link
  reset). The handshake model (doc/protocol_models.rst) passes on that rule
  and fails on the earlier two, and the bench's handshakes and entries cases
  fail on the RTL of 8cdda1f and pass now. The read stream's figure moves
  from 2.400 to 2.412 lane clocks per line, because the first link-up waits
  for an echo's round trip (111.4 against 99.9 ns).
- The register files take the specification's 47% typical-view allowance
  each way, with 5% for variation, in every mode and corner
  (constraints/cioa_common.sdc). On r72's layout their worst path lost
  84.7 ps and still met by 1.9 ps (runs/r75.rst). Setup was closed again
  by RTL and flow changes (runs/r76.rst): r80's layout passed sign-off's
  slack and electrical checks with setup +2.8 ps and hold +7.2 ps, and its
  worst path out of a register file met by 70.0 ps. These figures rest on
  the register files' typical-only view and are estimates.
- The first release candidate, r81 at commit e7c56ab, stopped in routing:
  the placer put most of the hazard table south of the register file band,
  and routing did not close (runs/r81.rst). Two placement regions for the
  table were tried; with the second, r82 stopped at global routing with
  13.9% of the die above capacity, so neither is in the flow. Until a
  candidate passes, release 1.4 (r72) stays the hand-off, and the rows
  below are r72's.
- The mutants check on main catches 26 of 30 in the general draw and 19 of
  20 in the control draw. Survivors 15 and 23 change register file read
  bits that no port reads (a held output, and bits 63:44 that the hazard
  table never writes), survivor 26 clears an entry's valid bit in the two
  cycles before the link reset that its WrAck starts, with no difference at
  the ports that the specification rules on (reasoned from the RTL, not
  simulated), 18 is the aligner's known survivor, and 97 drops a taken
  acknowledgement that no port-level case has been found to show. The bad
  design tests/cases/bench/acknowledge_not_kept.patch is the same fault and
  is not caught: `make bench-cases` catches 6 of 7 and fails.

## Targets

Every figure is from r72 (runs/r72.rst), the closing run of release 1.4,
unless the row names another run. Clock insertion counts from the clock pins,
without the driver that the constraints put on each clock port
(doc/layout.rst, Clock trees).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.888 ns | met, worst +10.9 ps (estimate: register files with their 10% derate of release 1.4; +1.9 ps at worst on their paths with the 47% allowance, runs/r75.rst) | r72 sign-off |
| Setup and hold, func and shift, SS, TT and FF | 0 | met: worst hold +2.4 ps (AXI write data inputs, FF); estimate, as the row above | r72 sign-off |
| Constraint audits (clocks, sdc, constrained, exceptions) | pass | pass, 43, 27, 19 and 3 items | r72 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | met: setup +11.5 ps, hold +7.5 ps at SS; +18.6 and +25.5 ps at FF | r72, runs/lanes_r72.txt |
| RX window, 150 ps either side of each edge | 0 | met: setup +85.0 ps, hold +64.8 ps at SS | r72, runs/lanes_r72.txt |
| Insertion delay core_clk from its pin, skew | 350 ps, 80 ps | 244.8 to 313.0 ps, 70.8 ps at SS (58.0 ps at FF) | r72, runs/clocks_r72.txt |
| Insertion delay ctrl_clk from the core_clk pin | 420 ps | 268.0 to 310.7 ps at SS | r72 |
| Insertion delay rx_clk from its pin, every sink | 120 ps | met: latest 95.8 to 98.7 ps at SS | r72 |
| Skew across a group's RX capture flops | 20 ps | met: 17.2 to 19.0 ps at SS, 10.1 to 11.7 ps at FF, each flop at its active edge, no credit for the shared path | r72 |
| tx_clk from its pin to the TX pins | 150 ps | 168.5 to 181.6 ps at SS (open, four attempts) | r72 |
| Clock pin slew at TT | 60 ps | met: 56.5 ps at worst (an RX row flop) | r72, `flow-check-clocks` |
| Port registers from their clock's mean | 5% of the period or 30 ps | met in both modes at SS, TT and FF | r72, `flow-check-clocks` |
| Slew, capacitance, fanout, port buffers | Liberty, SDC | met | r72 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 0.67% (4.7 mV) | r72 sign-off |
| Synthesized cells | about 71,000 (plan, revision 2) | 72,136 | r72 sign-off |
| Placed cells | | 86,232 without taps and fill, of which 1,027 spares and tie cells and 10,936 repair buffers and inverters (3,646 cells for hold) | r72, `flow-repair-cells` |
| Spare cells | about 1% of the cell area, each kind within about 25 um of every control register | 948 spares and 79 tie cells in 79 islands, 126.7 um2 (0.86%); 15.65 to 17.08 um at worst by kind | r72, `flow-spares` |
| Utilization, outline | 53%, 2:1; die at most 36,200 um2 | 53.4% at the floorplan; die 266.76 x 135.54 um (36,157 um2); 57.64% of the core after routing with the spares, 57.28% without | r72 |
| SLVT share | at most 32% | 17.6% | r72, `checks/vt_share.py` |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass, 0 violations | r72 sign-off |
| Address to transmit FIFO | at most 9 core cycles | 9 | r72, `checks/latency.py` |
| Completion to blocked request eligible | at most 6 core cycles | 6 | r72, `checks/latency.py` |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line, with the home answering within 75 ns at the pins | 2.500; 2.964 with a home at 100 ns | r72 sign-off; 100 ns from `make bench-round-trip` (Integration notes, Home agent response time and stream figures) |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line, with the home answering within 75 ns at the pins | 2.400; 2.796 with a home at 100 ns | r72 sign-off; 100 ns from `make bench-round-trip` (Integration notes, Home agent response time and stream figures) |
| Coverage, lines and branches | 90% | 99.9%, 98.4% | r72 sign-off |
| Mutants, general and control draws | 85%, 70% | 96.7%, 100% (survivor 18, caught by `make bench-align`; runs/mutants_r18.rst) | r72 sign-off |
| Timing models against the block | 2 ps optimistic, 6 ps pessimistic | within 0.8 ps at SS and 0.4 ps at FF; clock figures within 0.5 ps | r72, `make views` |
| Power at the workload | | 98.98 mW (98.99 mW in r66); the register files are the largest share | r72 sign-off |
| Metal-only ECO, rehearsed | frozen, equiv, timing, layout, drc, lvs pass | pass; 4 spares 10.3 to 11.7 um from the register, 40.2 um of wire, V0, M7 to M9 and V6 to V9 unchanged | r73 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; not signed off for the open target above | r72 |

The rehearsal's layout patch and RTL patch (eco/rehearsal.eco, eco/rehearsal.patch) were
written against release 1.4's layout and its RTL, and run at commit 305e5e7
(tag release-1.4). Neither `make signoff` nor CI runs them.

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

Release 1.4 is the hand-off of r72, built by `make signoff` from a clean
checkout of commit 4a8b0fe (runs/release_1.4.rst, tag release-1.4 on the
commit whose documents name r72). r70 (commit b4a3b46) was its first
candidate (runs/r70.rst). A CI rehearsal of commit d0f6a9a from a clean
clone with an empty HOME gave 9 passed, 0 failed in 14 minutes. Release 1.3 was r66 at commit f2d94e1 and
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
(Spare cells), with the logic placed again around them, and checked on the
final layout by `flow-spares`, which fails on each of its eight bad layouts
(r72); the metal-only ECO stage, its sign-off configuration and its
rehearsal on the release layout (runs/r73.rst); the repair cells and power
against release 1.3 (10,936 against 11,683, 98.98 against 98.99 mW;
runs/r68.rst gives what the islands first cost); the floorplan of revision 2
(runs/r18.rst), setup and hold in both modes at every corner, with the csr
inputs' shift-mode hold now in the flow's constraints (runs/r68.rst), the
TX and RX lane windows, static drop (runs/ir_grid.rst), the core_clk and
ctrl_clk trees with the ctrl_clk gate (runs/r29.rst), core_clk's skew within
its cap with the tree balanced again on the extracted routes and the clock
gates in that balance (70.8 ps at SS in r72; runs/r61.rst, runs/r68.rst),
the RX trees within 120 ps of the pin and their capture flops within 20 ps
(runs/r27.rst), the TX launch flops' clock slew (runs/r34.rst), the
register file clock pins' slew with the ICGx8DC port gates (runs/r58.rst),
insertion counted from the clock pins and the models' clock figures held to
it (runs/r26.rst), the timing models within 0.8 ps of the block, the four
constraint audits in `make signoff` (runs/audit_time.rst), the models'
pessimistic holds of release 1.1 (runs/views_model.rst), the scan chains
stitched again after the trees (runs/scan_restitch.rst), the routed ECO
stage, the hand-off views, the integration notes, the register port's core
reset with the master reset alongside, the tests for mutants 101 and 108
(the case of mutant 99 is no longer caught, above), and the stream figures against the home's latency
(runs/bench_round_trip.rst).

Open, the first in signoff/pending with its figure, the others listed here:

- tx_clk reaches the TX pins in 168.5 to 181.6 ps from its pin at SS, against
  150 ps. The port's driver takes 37 to 61 ps into the four group buffers,
  the group buffer about 30 ps, and the launch itself (flop, XNOR and port
  buffer) 80 to 110 ps. A root buffer beside the pin added 15 ps (r34).
- core_clk's skew at SS is 70.8 ps, within the cap of 80 ps but 0.8 ps
  above the aim of 70 ps (68.2 ps in r66). The balance cannot slow the
  earliest registers without their buffers' slew at SS passing 45 ps
  (runs/r68.rst).
- Worst hold is +2.4 ps at the AXI write data inputs at FF, 3.4 ps below
  r66's; the flow's view reads 4.8 ps there, and the gap was not traced
  (runs/r72.rst). The older goal of at most 10,000 repair buffers and
  inverters is still missed (10,936).
- The RX window's hold at SS is 64.8 ps, 1.5 ps below r37's 66.3 ps, which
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
| `make bench-power-up` | the testbench's resets run from random power-up states, on the RTL and on each bad design in tests/cases/power_up (tools/README.rst) |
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
| `make -f flow/flow.mk flow-macro-paths FLOW_STAGE=6_final` | worst setup at SS and hold at FF from and to each register file, each mode |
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
