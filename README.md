# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Placed layout](doc/placement.png)

**State: not signed off.** The RTL, testbench, constraints and the flow through
detailed placement are in place. Clock trees, routing, GDS and a whole sign-off
run are the next stage. The figures below name the run that gave them.

## Targets

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 0.888 ns | +12.0 ps worst setup after placement | r07 (placement, ideal clocks) |
| Lane and ctrl clocks | 1.0 ns, 1.776 ns | +31.1 ps (lanes), +196.6 ps (ctrl) | r07 |
| Placed cells | about 50,000 | 69,962 (61,728 after synthesis) at OUTSTANDING 48 | r07 |
| Utilization, outline | 53%, 2:1 | 52.9%, 252.72 x 126.36 um | r07 |
| SLVT share | at most 32% | 10.7% | r07 |
| Static IR drop per rail, 2 mW per macro | at most 2% | 1.28% VDD, 1.00% VSS (flow estimate) | r07 |
| Pins: lanes south in PHY order, AXI4 north, AXI4-Lite, clocks and resets west | as stated | floorplan check passes | r07 |
| Address to transmit FIFO | at most 9 core cycles | 9 (read, W at 0, 1, 2 cycles) | `checks/latency.py` on RTL |
| Completion to blocked request eligible | at most 6 core cycles | 6 | `checks/latency.py` on RTL |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line | open, see below | bench `test=workload` |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line | open, see below | bench `test=workload` |
| Insertion delay, skew, lane window, routing layers | see the specification | not yet measured: no clock tree | |
| Sign-off | SIGNOFF PASS | not yet run whole | |

## Closed and open

Closed at this commit: the specification and interface pages, the protocol
models (`make model`, outside CI), the RTL of every unit, the constraints of
both modes, synthesis to detailed placement with scan, the floorplan, design and
equivalence checks, the early sign-off of the constraints, the latency check,
the four-state reset check and the scan shift check.

Open: the testbench does not pass every run yet (signoff/pending lists each
run with its first fault), so mutants and coverage are not in CI yet. The block
is above its planned size at the smallest accepted OUTSTANDING. Clock trees,
routing and the whole sign-off run come next.

## Using the repository

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench through the sign-off command |
| `make function` | the same with mutants |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make flow-place` | synthesis to detailed placement, see doc/layout.rst |
| `make flow-ci` | the flow with its design, floorplan, equivalence and early checks |
| `python3 checks/latency.py` | the two latencies on the RTL |
| `tools/reset_x.sh` | outputs known after reset, both release orders |
| `python3 checks/scan_shift.py` | a pattern through every scan chain of the placed netlist |

`.ci/run` is the CI entry point. The project needs the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and
KLayout, and the team's synthesis, place-and-route, simulation and equivalence
tools, which tools/README.rst lists with the step each one runs.

## Documents

- doc/specification.rst: the plan, with clocks, units, protocol rules, pipeline and sizes
- doc/interface.rst: ports, registers and what is seen where requests meet
- doc/integration.rst: what the chip top and the link partner must provide
- doc/design_review.rst: review findings with their fixes and covering tests
- doc/protocol_models.rst: the Murphi models and their results
- doc/layout.rst: outline, floorplan, power grid, scan and the flow
- runs/: the run table and a record of each run that decided something
