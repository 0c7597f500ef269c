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

**State: not signed off.** Every stage runs, from the RTL to a routed GDS and a
whole sign-off run (r11), and the misses stand in `signoff/pending`. The figures
below name the run that gave them. r07 is the placement of commit 3a86d34, r11
the first whole sign-off, on the layout of commit c3c5c58 (runs/r11.rst).

## Targets

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 0.888 ns | -1.7 ps on 2 ends (ctrl to core); core paths met | r11 sign-off |
| Hold at SS and FF | 0 | -2.4 ps on 3 ends at FF (core to ctrl); shift mode -119 ps from scan_in | r11 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | setup -55 ps on 128 bits, hold -9 ps on 87: the output mux's two arcs differ by 76 ps | r11 sign-off |
| Insertion delay core_clk, ctrl_clk | 350 ps, 420 ps | up to 424 ps, 634 to 747 ps at SS | r11, flow-clock-report |
| Insertion delay rx_clk, tx_clk to pins | 120 ps, 150 ps | 130 to 203 ps, 213 to 220 ps at SS | r11 |
| Skew core_clk, rx capture flops | 80 ps, 20 ps | 12 ps (tree estimate), 26 to 31 ps at SS | r11 |
| Placed cells | about 50,000 | 94,785 instances with fill and taps; 71,177 after synthesis | r11 |
| Utilization, outline | 53%, 2:1 | 52.9%, 252.72 x 126.36 um | r07 |
| SLVT share | at most 32% | 19.5% | r11 |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass | r11 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 14.3 mV VDD, 13.5 mV VSS from the flow's own report (2.0% and 1.9% of 0.7 V, 2.3% and 2.1% of 0.63 V); sign-off's figure not yet measured | r11 |
| Address to transmit FIFO | at most 9 core cycles | 9 (read, and W beats 0, 1, 2 cycles after AW) | `checks/latency.py` on the RTL |
| Completion to blocked request eligible | at most 6 core cycles | 6 | `checks/latency.py` on the RTL |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line | 2.500 with the home at 75 ns; 3.727 with the home at 40 ns | bench `test=workload` |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line | 2.400 with the home at 75 ns | bench `test=workload` |
| Sign-off | SIGNOFF PASS | not signed off: see signoff/pending | r11 |

## Closed and open

Closed: the specification and interface pages, the protocol models (`make
model`, outside CI), the RTL of every unit, the constraints of both modes, the
flow from synthesis to GDS with scan, equivalence of the netlists with the RTL,
routing, DRC and LVS, the latency check, the four-state reset check and the scan
shift check.

Open, each with its figure in signoff/pending:

- The write stream keeps the full rate only when the home answers in about
  75 ns. With a faster home the grants return together and the rate falls to
  3.727 lane clocks per line. Mutants cannot be judged while that run fails.
  Where they could, 24 of 30 were caught (85% needed), and the six survivors
  need better tests.
- Clock trees: ctrl_clk, rx_clk and tx_clk are over their insertion limits,
  core_clk has a 424 ps tail on the leaf that carries the hazard register files,
  and the rx capture skew is 26 to 31 ps.
- The transmit output mux misses the 60 ps window by 55 ps, which needs a new
  mux structure in the RTL.
- Slew on the scan_en tree, hold in shift mode and buffers on the scan_in
  ports, which the flow does not repair yet.
- At OUTSTANDING 48, the smallest accepted value, the block is still about 40%
  above its planned 50,000 cells.

## Using the repository

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench through the sign-off command |
| `make function` | the same with coverage and mutants, as CI runs it |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make flow-place` | synthesis to detailed placement, see doc/layout.rst |
| `make signoff` | the layout to GDS and the whole sign-off run |
| `make flow-ci` | the flow with its design, floorplan, equivalence and early checks |
| `make views` | the hand-off views of the final layout in build/views, checked against its netlist |
| `make flow-clock-report FLOW_STAGE=6_final` | insertion and skew of every clock, one corner a session |
| `make flow-lane-table FLOW_STAGE=6_final` | window margin of every lane group and edge at SS and FF |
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
