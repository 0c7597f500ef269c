# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Final layout of r96: cells by unit with a legend, the register files in the middle band, the hazard table above them by its ways, the request side above, the lanes below (TX west, RX east), the 82 spare cell islands as black marks, and the pins by interface on the die's edges](doc/placement.png)

**State: the sign-off command gives SIGNOFF PASS, but the block is not signed off. Release 1.7 is the hand-off of layout r96 at commit 3eaf08f.**
The block is judged by the installed sign-off command `signoff`, which the
project needs, and only its SIGNOFF PASS counts. r96 is `make signoff` from a
clean clone of commit 3eaf08f with build/ empty, in a folder beside the
specification's locked limits (runs/r96.rst, runs/release_1.7.rst). Its
sign-off ran every check, the four constraint audits among them:

    SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks miss one target, so the block is not signed off:
tx_clk reaches the TX pins in 172.1 to 181.8 ps from its pin at SS, against
150 ps, after three attempts (runs/r18.rst), a fourth form of the launch tree
(runs/r34.rst) and the forwarded clocks' launch cells gathered (runs/r90.rst).
It stands in signoff/pending with its figure and cause. `make signoff` exits
with status 2 whenever one of the project's checks fails or the verdict is
not SIGNOFF PASS, as it did for r96.

Since release 1.7 the testbench has a test of the aligner's give-up (issue
40, below) and the sign-off has one more fault; the RTL and the flow are
unchanged. r97, `make signoff` of commit 13a7bce from a clean clone, built
r96's layout again, figure for figure, and gave SIGNOFF PASS with 30 checks
passed, the record check against r96's figures and the new fault among them;
it exited with status 2 for the same eight TX pin rows (runs/r97.rst).

Release 1.7 (issue 37) mends the packing of write-backs into header flits:

- The packer keeps a header flit's free data slots for waiting write-backs
  (rtl/cioa_tx_pack.sv, rtl/cioa_txn.sv; specification, Packer). The
  transaction engine tells it whether one, or two and more, write-backs wait
  beyond the response register, and a request takes only a slot that leaves
  as many free slots as the flit's free data slots that they could fill.
  In release 1.6, while a full header flit waited for room, the port's next
  write-back went back to its pool and requests filled the following flit
  first, which then left with one write-back and three requests: up to
  2.527 lane clocks per line over 150 lines with the home at 40 or 60 ns,
  at about half the start phases of the clocks.
- The testbench's fast_home run holds every header flit of a write stream,
  from the first with two WrBack at line 8 or later to the last with a
  request, to two WrBack, and every window of 150 lines from there to 2.5
  lane clocks per line, with the home at 40 and at 60 ns and core_clk started
  0.833 ns late. Release 1.6's packer (tests/cases/bench/
  write_back_slot_not_kept.patch, a sign-off fault) fails it. `make
  bench-phases` runs the same streams with the home at 20, 40, 60, 75 and
  77 ns and core_clk's start at 16 phases: all 80 runs pass on this RTL
  (worst window 2.500), and 15 of the 32 at 40 and 60 ns fail on release
  1.6's packer (up to 2.527).
- The routed balance of core_clk's tree takes out a buffer that drives one
  cell alone above the latest registers, where no step helps
  (flow/clock_balance.tcl; runs/r95.rst): on this layout the tree builder's
  delay buffers held the hazard table's registers late, and the clock
  table's skew fell from 82.0 ps (r92) to 78.2 ps, within 80 ps.

In r96 the worst path out of a register file meets setup at SS by 70.7 ps
(hazard way 2 to the issue decision), the worst into one by 27.7 ps
(axi_rready to read buffer 1), and the worst hold at a register file is
18.2 ps (runs/macro_paths_r96.txt); these rest on the register files'
typical-only view and are estimates.

The layout places the hazard table by its ways with a placement guide during
global placement (flow/hazard_guide.tcl, doc/layout.rst, Placement), and the
routed clock balance takes up to three passes. Release 1.4's metal-only ECO
stage stays in the flow; its rehearsal (r73) ran on release 1.4's layout and
was not repeated since.

## Targets

Every figure is from r96 (runs/r96.rst), the closing run of release 1.7,
unless the row names another run. r97 (runs/r97.rst), the sign-off of
commit 13a7bce with issue 40's testbench, gave every layout and sign-off
figure of r96 again; only coverage moved. Clock insertion counts from the clock pins,
without the driver that the constraints put on each clock port
(doc/layout.rst, Clock trees). Figures that rest on the register files'
typical-only view are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.888 ns | met, worst +10.0 ps, a TX pin against its forwarded clock (tx_data[42], func) (estimate: the register files at their 47% allowance; their own worst paths meet by 70.7 ps out and 27.7 ps in, runs/macro_paths_r96.txt) | r96 sign-off |
| Setup and hold, func and shift, SS, TT and FF | 0 | met: worst hold +6.3 ps (FF, shift, axi_wdata[0] into an AXI write entry); estimate, as the row above | r96 sign-off |
| Constraint audits (clocks, sdc, constrained, exceptions) | pass | pass, 43, 27, 19 and 3 items | r96 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | met: setup +10.1 ps, hold +9.3 ps at SS; +17.7 and +27.0 ps at FF | r96, runs/lanes_r96.txt |
| RX window, 150 ps either side of each edge | 0 | met: setup +85.0 ps, hold +64.3 ps at SS | r96, runs/lanes_r96.txt |
| Insertion delay core_clk from its pin, skew | 350 ps, 80 ps | 249.7 to 325.0 ps, 78.2 ps at SS (67.6 ps at FF) | r96, runs/clocks_r96.txt |
| Insertion delay ctrl_clk from the core_clk pin | 420 ps | 262.2 to 304.2 ps at SS (ctrl_clk_out 325.7 ps) | r96 |
| Insertion delay rx_clk from its pin, every sink | 120 ps | met: latest 96.6 to 99.9 ps at SS | r96 |
| Skew across a group's RX capture flops | 20 ps | met: 18.4 to 19.2 ps at SS, 11.1 to 11.9 ps at FF, each flop at its active edge, no credit for the shared path | r96 |
| tx_clk from its pin to the TX pins | 150 ps | 172.1 to 181.8 ps at SS (open; 170.1 to 180.7 ps in r91, 168.5 to 181.6 ps in r72) | r96 |
| Clock pin slew at TT | 60 ps | met: 57.1 ps at worst (an RX row flop) | r96, `flow-check-clocks` |
| Port registers from their clock's mean | 5% of the period or 30 ps | met in both modes at SS, TT and FF | r96, `flow-check-clocks` |
| Slew, capacitance, fanout, port buffers | Liberty, SDC | met | r96 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 0.64% (4.51 mV, VDD) | r96 sign-off |
| Synthesized cells | about 71,000 (plan, revision 2) | 72,572 | r96 sign-off |
| Placed cells | | 88,384 without taps and fill, of which 1,066 spares and tie cells and 12,097 repair buffers and inverters (4,213 cells for hold) | r96, `flow-repair-cells` |
| Spare cells | about 1% of the cell area, each kind within about 25 um of every control register | 984 spares and 82 tie cells in 82 islands, 131.5 um2 (0.89%); 20.65 to 22.98 um at worst by kind | r96, `flow-spares` |
| Utilization, outline | 53%, 2:1; die at most 36,200 um2 | 53.4% at the floorplan; die 266.76 x 135.54 um (36,157 um2); 57.99% of the core after routing with the spares, 57.61% without | r96 |
| SLVT share | at most 32% | 16.4% | r96, `checks/vt_share.py` |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass | r96 sign-off |
| Address to transmit FIFO | at most 9 core cycles | 9 | r96, `checks/latency.py` |
| Completion to blocked request eligible | at most 6 core cycles | 6 | r96, `checks/latency.py` |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line, with the home answering within 75 ns at the pins | 2.500 with the home at 75 ns; 2.964 at 100 ns; at most 2.500 over every window of 150 lines from line 8 on, at 16 phases of core_clk, with the home at 20 to 77 ns | 75 ns: r96 sign-off's workload run, the same run and figure as the 75 ns row of the table in Integration notes, Home agent response time and stream figures; 100 ns: that table (`make bench-round-trip` at commit b11aa90); every phase: `make bench-phases` at commit b11aa90 |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line, with the home answering within 75 ns at the pins | 2.412 with the home at 75 ns; 2.804 at 100 ns | 75 and 100 ns as the row above |
| Coverage, lines and branches | 90% | 100%, 99.5% (r96: 99.9%, 99.1%) | r97 sign-off |
| Mutants, general and control draws | 85%, 70% | 86.7%, 95% (survivors below) | r96 and r97 sign-off |
| Timing models against the block | 2 ps optimistic, 6 ps pessimistic | met: every figure within 0.5 ps at SS and 0.4 ps at FF, the six csr outputs held through ctrl_hold among them; clock figures within 0.5 ps | r96, `make views` (runs/model_r96.txt) |
| Power at the workload | | 100.03 mW (100.20 mW in r91); the register files are the largest share | r96 sign-off |
| Metal-only ECO, rehearsed | frozen, equiv, timing, layout, drc, lvs pass | pass on release 1.4's layout; not rehearsed since | r73 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; not signed off for the open target above (tx_clk at the TX pins) | r96, r97 |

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

No release has been made since release 1.7. r97 signed off commit 13a7bce,
with issue 40's testbench, and a CI rehearsal of that commit from a clean
clone with an empty HOME gave 9 passed, 0 failed in 15 minutes (03:42 to
03:58 UTC, beside r97, runs/r97.rst).

Release 1.7 is the hand-off of r96, built by `make signoff` from a clean
clone of commit 3eaf08f (runs/release_1.7.rst, tag release-1.7 on the commit
whose documents name r96). Its first layouts and trials, r92 to r95, are in
runs/r95.rst. A CI rehearsal of commit 3eaf08f ran from a clean clone with
an empty HOME (`env -i PATH="$PATH" HOME=/tmp/ci-empty-home TERM=dumb taskset
-c 0-6 .ci/run`) beside r96 and gave 9 passed, 0 failed in 25 minutes (03:56
to 04:21 UTC). Release 1.6 was r91 at commit 0bc67f1 (runs/release_1.6.rst,
tag release-1.6). Release 1.5 was r88 at commit 7a9cdba (runs/release_1.5.rst,
tag release-1.5). Release 1.4 was r72 at
commit 4a8b0fe (runs/release_1.4.rst, tag release-1.4), release 1.3 r66 at
commit f2d94e1 and its repeat r67 at afd874b (runs/release_1.3.rst, tag
release-1.3), release 1.2 r37 at commit 97ab06c (runs/release_1.2.rst, tag
release-1.2), release 1.1 r33 at commit a29d5a7 (runs/release_1.1.rst, tag
release-1.1), and release 1.0 r26 at commit aad6b10 (runs/release_1.0.rst,
tag release-1.0), with the old divider. `make views` within each run wrote
and checked the GDS, the LEF abstract, the netlists, the SPEF, the SDC of
each mode and the Liberty models at SS and FF (doc/integration.rst says how
to use each). The release bars of the sign-off (`--release`) were not run,
since not every project check passes.

## Closed and open

Closed after release 1.7 by the testbench alone, with no RTL change (issue
40): the aligner's giving up of an Align word that the other groups do not
match within eight core_clk cycles. The bench's lookalike test, in the run
test=linkreset+lookalike, starts link reset by CTRL.LINK_RESET while the
partner still runs, and the partner sends one word that starts like an Align
word (16'hFA1C in bits 63:48), numbered seven ahead of its next alignment
flit, in each group in turn. The adapter must count one link reset and take
one of the partner's first 11 alignment flits after the partner's entry
(eight core_clk cycles of waiting, two lane clocks of skew and one of
phase). The RTL takes flit 0 in every group (`make bench` at commit
1b5089a, and r97's sign-off, which also ran the test on the synthesized and
final netlists). With the wait count stuck (tests/cases/bench/
wait_never_counted.patch, a sign-off fault and a case of `make
bench-cases`) the aligner holds the word until the partner's numbers reach
it and locks on it: it takes flit 12 to 15, and the partner sees a second
link reset.
Closed in release 1.7, each with its test and run (issue 37): the packing
of write-backs into header flits while write-backs wait (the bench's
fast_home run and `make bench-phases`, which fail on release 1.6's packer;
r96's sign-off, runs/release_1.7.rst), and core_clk's skew on a new layout
by the routed balance's taking out of single-load buffers (runs/r95.rst).
Closed in release 1.6, each with its test and run (issue 33): the timing
models' early arcs of the csr outputs held through ctrl_hold (the model
check, which measures all six and fails on r88's models, runs/r90.rst and
runs/model_r91.txt), and tx_clk at the TX pins back within r72's figure
(170.1 to 180.7 ps, runs/r90.rst; still open against 150 ps). Closed in
release 1.5 (issue 28): the ctrl
domain's reset at power-up (`make bench-power-up`, which fails on 8cdda1f's
RTL), the link handshake's echo rule (the bench's handshakes and entries
cases and the handshake model, runs/r81.rst), setup and hold with the
register files' 47% allowance in every mode and corner (runs/r75.rst,
runs/r76.rst, runs/macro_paths_r91.txt), and the hazard table's placement
guide (runs/r85.rst). Closed before, each with its run: the spare cell
islands with the logic placed around them, checked by `flow-spares`, which
fails on each of its eight bad layouts; the metal-only ECO stage, its
sign-off configuration and its rehearsal on release 1.4's layout
(runs/r73.rst); the floorplan of revision 2 (runs/r18.rst); the csr inputs'
shift-mode hold in the flow's constraints (runs/r68.rst); the TX and RX lane
windows; static drop (runs/ir_grid.rst); the core_clk and ctrl_clk trees
with the ctrl_clk gate (runs/r29.rst); core_clk's skew within its cap with
the tree balanced again on the extracted routes, now in three passes
(runs/r61.rst, runs/r86.rst); the RX trees within 120 ps of the pin and their
capture flops within 20 ps (runs/r27.rst); the TX launch flops' clock slew
(runs/r34.rst); the register file clock pins' slew with the ICGx8DC port
gates (runs/r58.rst); insertion counted from the clock pins and the models'
clock figures held to it (runs/r26.rst); the four constraint audits in `make
signoff` (runs/audit_time.rst); the scan chains stitched again after the
trees (runs/scan_restitch.rst); the routed ECO stage, the hand-off views,
the integration notes, and the stream figures against the home's latency
(Integration notes, Home agent response time and stream figures).

Open, the first in signoff/pending with its figure, the others listed here:

- tx_clk reaches the TX pins in 172.1 to 181.8 ps from its pin at SS, against
  150 ps; tx_fwd_clk2's 181.8 ps is also 0.2 ps over release 1.4's 181.6 ps,
  which issue 37 asks to keep (group 2's first delay inverter stands two rows
  below its group buffer; the mend tried in trial r94 and run r95 broke
  setup and was taken back, runs/r95.rst). The port's driver takes 37 to 61 ps into the four group buffers,
  the group buffer about 30 ps, the launch itself (flop, XNOR and port
  buffer) 80 to 110 ps, and the forwarded clocks' two delay inverters about
  20 ps more, which centre them in the 60 ps window. A root buffer beside the
  pin added 15 ps (r34).
- A write stream's first lines: before the eighth line, a header flit may
  leave with one write-back and the link may idle, depending on the phases
  of the clocks. Over windows of 150 lines that start in those lines, the
  write stream with the home at 20 ns took 2.507 to 2.520 lane clocks per
  line at 3 of 16 core_clk phases (0.389, 0.444 and 0.611 ns late; sweeps
  of this RTL with 1000 lines, made before the bench judged from line 8),
  and 2.520 at 0.389 ns on release 1.6's RTL. The bench and `make
  bench-phases` judge from the first header flit with two WrBack at line 8
  or later, where every run passes. Not mended: in the start-up flits that
  were traced (20 ns, 0.611 ns), the flit left the nearly empty FIFO before
  the waiting write-back reached the response register, its slot left
  Empty and not taken by a request.
- Figures worse than r91's, each with its cause in runs/r96.rst: core_clk's
  skew 78.2 ps at SS (70.7), tx_clk to the TX pins 172.1 to 181.8 ps (170.1
  to 180.7), ctrl_clk's insertion 262.2 to 304.2 ps (247.1 to 288.2), the
  register files' worst paths (setup out 70.7 ps against 94.4, in 27.7
  against 29.0, hold 18.2 against 18.4), clock pin slew 57.1 ps at TT
  (56.6), 12,097 repair buffers and inverters (11,676; the older goal of at
  most 10,000 is still missed), the worst hold 6.3 ps (7.2) and 72,572 synthesized cells (72,374). Worse than release 1.4's since
  release 1.5 (runs/r88.rst): the read stream 2.412 lane clocks per line
  (2.400, the echo rule's round trip at the first link-up), and the mutants
  checks at 86.7% and 95% (96.7% and 100%).
- Read data in which every word of one group starts like an Align word can
  be locked on while the aligner searches. The bench's lookalike_stream test
  reads back 24 such lines and starts link reset by CTRL.LINK_RESET while
  they stream, with the words numbered seven ahead of the partner's next
  alignment flit. On this RTL it fails in all four groups (`make
  bench-misses`): each CTRL.LINK_RESET gives two link resets, since the
  adapter sets "alignment received", loses its alignment and sends the bit
  clear to a partner that already runs, and the adapter first takes the
  partner's alignment flit 11 to 14 after the entry. The aligner gives up
  each such word after eight cycles, but the group's FIFO already holds the
  next one, so the group falls behind, fills its FIFO and drops words, and
  the aligner locks on a look-alike word. Not mended, since issue 40 asks
  for tests alone; the RTL is unchanged.
- The mutants check's survivors: 15 and 23 change register file read bits
  that no port reads (a held output, and bits 63:44 that the hazard table
  never writes); 26 clears an entry's valid bit in the two cycles before the
  link reset that its WrAck starts, with no difference at the ports that the
  specification rules on (reasoned from the RTL, not simulated); 18 is the
  aligner's, which `make bench-align` catches with an assertion bound into
  the aligner (runs/mutants_r18.rst); 97 drops a taken acknowledgement that
  no port-level case has been found to show. The bad design
  tests/cases/bench/acknowledge_not_kept.patch is the same fault and is not
  caught: `make bench-cases` catches 8 of 9 (the packer case write_back_slot_not_kept and the aligner case wait_never_counted among them; run on the RTL and testbench of commit 13a7bce) and fails.

## Using the repository

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench through the sign-off command |
| `make function` | the same with coverage and mutants, as CI runs it |
| `make bench-cases` | the testbench on each bad design in tests/cases/bench, which it must fail |
| `make bench-align` | the testbench with the aligner's hold-back assertion, on the RTL and on each bad design in tests/cases/align |
| `make bench-round-trip HOME_NS="75 140"` | the write and read streams with a slower home |
| `make bench-phases` | the fast_home write streams with the home at 20 to 77 ns and core_clk's start at 16 phases |
| `make bench-misses` | the testbench runs that fail on the RTL, each a listed miss in Closed and open (now test=lookalike_stream) |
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
