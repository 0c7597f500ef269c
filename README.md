# Cardona-CIOA: coherent I/O adapter

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die
over a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4
slave at 1.125 GHz as 64 B lines. The adapter turns each line into coherent
requests to the home agent, holds every line in flight in a four-way hazard
table, and carries headers and data over four 32-bit DDR lane groups in each
direction at 1.0 GHz. It has 21 register-file macros, four clock families, the
modes `func` and `shift`, and full scan. It is built flat in ASAP7 as the block
`cioa`, and the chiplet places it four times.

![Final layout of r99: cells by unit with a legend, the register files in the middle band, the hazard table above them by its ways, the request side above, the lanes below (TX west, RX east), the 79 spare cell islands as black marks, and the pins by interface on the die's edges](doc/placement.png)

**State: the sign-off command gives SIGNOFF PASS, but the block is not signed off. Release 1.8 is the hand-off of layout r99 at commit 4a9f883.**
The block is judged by the installed sign-off command `signoff`, which the
project needs, and only its SIGNOFF PASS counts. r99 is `make signoff` from a
clean clone of commit 4a9f883 with build/ empty, in a folder beside the
specification's locked limits (runs/r99.rst, runs/release_1.8.rst). Its
sign-off ran every check, the four constraint audits among them:

    SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks miss one target, so the block is not signed off:
tx_clk reaches the TX pins in 170.0 to 178.5 ps from its pin at SS, against
150 ps, after three attempts (runs/r18.rst), a fourth form of the launch tree
(runs/r34.rst), the forwarded clocks' launch cells gathered (runs/r90.rst)
and their edges given delay inverters of their own (runs/r98.rst). It stands
in signoff/pending with its figure and cause. `make signoff` exits with
status 2 whenever one of the project's checks fails or the verdict is not
SIGNOFF PASS, as it did for r99.

Release 1.8 (issue 43) mends the receiver's link reset and brings every TX
pin back within 181.6 ps:

- Read data that looks like Align words, and a receive FIFO that overflows
  in link reset, no longer cause a second link reset (rtl/cioa_lane_align.sv,
  rtl/cioa_rx_lane.sv; specification, Receive lanes; interface page, Link
  reset). A hold of the aligner's search can fill a FIFO, which drops
  words, and a later lock can be taken on words that the gap follows. The
  packer now sets "alignment received" only 16 flits after the lock, by
  which time such a gap has shown as a misaligned alignment flit and the
  alignment has been dropped. The search compares whole sequence numbers,
  since a held group can trail the others by more than its FIFO's 8 words,
  and it counts a word as an Align word only with bits 29:0 clear. The echo is
  taken as before, so the adapter's share of the echo budget is unchanged.
- The bench's lookalike_line test puts one look-alike word into the
  partner's last line before its link reset, 1 to 10 ns ahead of its first
  alignment flit, in each group, and needs one link reset at each side;
  release 1.7's RTL fails it. lookalike_stream now passes; both run in the
  sign-off. tests/cases/bench/alignment_reported_at_lock.patch is a sign-off
  fault.
- After core_clk's routed balance each forwarded clock edge gets a delay
  inverter of its own (flow/tx_edges.tcl; doc/layout.rst, Clock trees), so
  the falling edges, which reached the pins last, come 2 to 3 ps earlier:
  tx_fwd_clk0 to 3 reach their pins in 176.0 to 178.5 ps at SS.
- The routed ECO takes out or shrinks hold buffers on paths that still miss
  setup, where their loads keep 10 ps of hold (flow/route_eco.tcl; doc/layout.rst,
  Routing). On r99 it had nothing to do; on trial r98, the first layout of
  an earlier form of the aligner, it took sign-off setup from -3.4 to +5.7 ps
  (runs/r98.rst).

In r99 the worst path out of a register file meets setup at SS by 81.3 ps
(hazard way 0 to the issue decision), the worst into one by 17.7 ps (the
AXI write read pointer to write buffer 5), and the worst hold at a register
file is 18.1 ps (runs/macro_paths_r99.txt); these rest on the register
files' typical-only view and are estimates.

The layout places the hazard table by its ways with a placement guide during
global placement (flow/hazard_guide.tcl, doc/layout.rst, Placement), and the
routed clock balance takes up to three passes. Release 1.4's metal-only ECO
stage stays in the flow; its rehearsal (r73) ran on release 1.4's layout and
was not repeated since.

## Targets

Every figure is from r99 (runs/r99.rst), the closing run of release 1.8,
unless the row names another run. Clock insertion counts from the clock pins,
without the driver that the constraints put on each clock port
(doc/layout.rst, Clock trees). Figures that rest on the register files'
typical-only view are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 0.888 ns | met, worst +6.5 ps, axi_rready to axi_rid[3] (func) (estimate: the register files at their 47% allowance; their own worst paths meet by 81.3 ps out and 17.7 ps in, runs/macro_paths_r99.txt) | r99 sign-off |
| Setup and hold, func and shift, SS, TT and FF | 0 | met: worst hold +6.5 ps (FF, func, an AXI write entry into a transmit FIFO row); estimate, as the row above | r99 sign-off |
| Constraint audits (clocks, sdc, constrained, exceptions) | pass | pass, 43, 27, 19 and 3 items | r99 sign-off |
| TX bits within 60 ps of their forwarded edge | 60 ps | met: setup +9.7 ps, hold +13.4 ps at SS; +16.2 and +30.4 ps at FF | r99, runs/lanes_r99.txt |
| RX window, 150 ps either side of each edge | 0 | met: setup +78.3 ps, hold +62.8 ps at SS | r99, runs/lanes_r99.txt |
| Insertion delay core_clk from its pin, skew | 350 ps, 80 ps | 262.9 to 333.5 ps, 73.3 ps at SS (63.1 ps at FF) | r99, runs/clocks_r99.txt |
| Insertion delay ctrl_clk from the core_clk pin | 420 ps | 274.2 to 327.3 ps at SS (ctrl_clk_out 339.7 ps) | r99 |
| Insertion delay rx_clk from its pin, every sink | 120 ps | met: latest 96.2 to 98.5 ps at SS | r99 |
| Skew across a group's RX capture flops | 20 ps | met: 17.6 to 18.6 ps at SS, 10.2 to 11.2 ps at FF, each flop at its active edge, no credit for the shared path | r99 |
| tx_clk from its pin to the TX pins | 150 ps | 170.0 to 178.5 ps at SS (open; data pins 170.0 to 173.3, forwarded clocks 176.0 to 178.5; 172.1 to 181.8 ps in r96, 168.5 to 181.6 ps in r72) | r99 |
| Clock pin slew at TT | 60 ps | met: 57.2 ps at worst (an RX row flop) | r99, `flow-check-clocks` |
| Port registers from their clock's mean | 5% of the period or 30 ps | met in both modes at SS, TT and FF | r99, `flow-check-clocks` |
| Slew, capacitance, fanout, port buffers | Liberty, SDC | met | r99 sign-off |
| Static IR drop per rail, 2 mW per macro | at most 2% | 0.69% (4.82 mV) | r99 sign-off |
| Synthesized cells | about 71,000 (plan, revision 2) | 73,064 | r99 sign-off |
| Placed cells | | 88,597 without taps and fill, of which 1,027 spares and tie cells and 11,857 repair buffers and inverters (4,067 cells for hold) | r99, `flow-repair-cells` |
| Spare cells | about 1% of the cell area, each kind within about 25 um of every control register | 948 spares and 79 tie cells in 79 islands, 126.7 um2 (0.85%); 22.96 to 23.90 um at worst by kind | r99, `flow-spares` |
| Utilization, outline | 53%, 2:1; die at most 36,200 um2 | 53.4% at the floorplan; die 266.76 x 135.54 um (36,157 um2); 58.07% of the core after routing with the spares, 57.71% without | r99 |
| SLVT share | at most 32% | 17.4% | r99, `checks/vt_share.py` |
| Signals on M1 to M7, DRC, LVS | clean | routing, drc and lvs pass | r99 sign-off |
| Address to transmit FIFO | at most 9 core cycles | 9 | r99, `checks/latency.py` |
| Completion to blocked request eligible | at most 6 core cycles | 6 | r99, `checks/latency.py` |
| Throughput, write stream (TX) | at most 2.5 lane clocks per line, with the home answering within 75 ns at the pins | 2.500 with the home at 75 ns; 2.964 at 100 ns; at most 2.500 over every window of 150 lines from line 8 on, at 16 phases of core_clk, with the home at 20 to 77 ns | 75 ns: r99 sign-off's workload run, the same run and figure as the 75 ns row of the table in Integration notes, Home agent response time and stream figures; 100 ns: `make bench-round-trip` at commit 4a9f883; every phase: `make bench-phases` at commit 4a9f883 |
| Throughput, read stream (RX) | at most 2.5 lane clocks per line, with the home answering within 75 ns at the pins | 2.412 with the home at 75 ns; 2.804 at 100 ns | 75 and 100 ns as the row above |
| Coverage, lines and branches | 90% | 100%, 99.5% | r99 sign-off |
| Mutants, general and control draws | 85%, 70% | 86.7%, 95% (survivors below) | r99 sign-off |
| Timing models against the block | 2 ps optimistic, 6 ps pessimistic | met: every figure within 0.6 ps at SS and 0.4 ps at FF, the six csr outputs held through ctrl_hold among them; clock figures within 0.5 ps at SS and 0.6 ps at FF | r99, `make views` (runs/model_r99.txt) |
| Power at the workload | | 100.31 mW (100.03 mW in r96); the register files are the largest share | r99 sign-off |
| Metal-only ECO, rehearsed | frozen, equiv, timing, layout, drc, lvs pass | pass on release 1.4's layout; not rehearsed since | r73 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; not signed off for the open target above (tx_clk at the TX pins) | r99 |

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

The synthesis read now prints none of those 33 warnings. Releases 1.5, 1.7
and 1.8 changed the RTL for failing tests of the link handshake, the packer
and the aligner (issues 28, 37 and 43).

## Releases

Release 1.8 is the hand-off of r99, built by `make signoff` from a clean
clone of commit 4a9f883 (runs/release_1.8.rst, tag release-1.8 on the commit
whose documents name r99). Its trials, r98, e98 and x97, are in
runs/r98.rst. A CI rehearsal of commit 4a9f883 ran from a clean clone with
an empty HOME beside r99, with the layout steps pinned to other cores, and
gave 9 passed, 0 failed in 11 minutes (07:52 to 08:03 UTC, runs/r99.rst).
r97 signed off commit 13a7bce, release 1.7's RTL and layout with issue 40's
testbench (runs/r97.rst).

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

Closed in release 1.8, each with its test and run (issue 43): a second
link reset after read data that looks like Align words, or after a receive
FIFO's overflow in link reset (the bench's lookalike_line and
lookalike_stream, in the sign-off's run
test=linkreset+lookalike+lookalike_stream+lookalike_line; release 1.7's RTL
fails both, and the fault alignment_reported_at_lock fails the bench; r99's
sign-off, runs/release_1.8.rst), a search that never locked once a held group
trailed by more than seven numbers (tests/cases/bench/
trail_window_of_seven.patch, a case of `make bench-cases`, runs/r98.rst), and
every TX pin within release 1.4's 181.6 ps (170.0 to 178.5 ps; still open
against 150 ps). Closed after release 1.7 by the testbench alone (issue 40):
the aligner's giving up of an Align word that the other groups do not match
within eight core_clk cycles. The bench's lookalike test sends one word in
the form of an Align word (reserved bits clear), numbered seven ahead of the
partner's next alignment flit, in each group in turn while the aligner
searches; the adapter must count one link reset and take one of the
partner's first 11 alignment flits after the partner's entry (eight
core_clk cycles of waiting, two lane clocks of skew and one of phase). With
the wait count stuck (tests/cases/bench/wait_never_counted.patch, a sign-off
fault) it takes flit 13.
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

- tx_clk reaches the TX pins in 170.0 to 178.5 ps from its pin at SS, against
  150 ps (data pins 170.0 to 173.3, forwarded clocks 176.0 to 178.5). The
  port's driver and the group buffer take about 60 ps into the four groups,
  the launch itself (flop, XNOR and port buffer) 80 to 110 ps, and the
  forwarded clocks' delay inverters about 20 ps more, which centre them in
  the 60 ps window. A root buffer beside the pin added 15 ps (r34); the
  first delay inverter held beside its group buffer broke setup
  (runs/r95.rst).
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
- Figures worse than r96's (release 1.7), on a layout that is new from
  synthesis on (runs/r99.rst): the worst setup 6.5 ps (10.0), the worst path
  into a register file 17.7 ps (27.7), the TX window's setup 9.7 ps at SS
  (10.1), the RX window 78.3 and 62.8 ps (85.0 and 64.3), ctrl_clk's
  insertion 274.2 to 327.3 ps (262.2 to 304.2), core_clk's latest register
  333.5 ps (325.0; its skew fell to 73.3 ps), static drop 0.69% (0.64%),
  power 100.31 mW (100.03), 73,064 synthesized cells (72,572), the SLVT share
  17.4% (16.4%), clock pin slew 57.2 ps (57.1) and the spares' reach 23.90 um
  (22.98). 11,857 repair buffers and inverters still miss the older goal of
  at most 10,000. Worse than release 1.4's since release 1.5 (runs/r88.rst):
  the read stream 2.412 lane clocks per line (2.400, the echo rule's round
  trip at the first link-up), and the mutants checks at 86.7% and 95%
  (96.7% and 100%).
- Read data whose words in one group all have the form of Align words with
  the reserved bits clear, streaming at a CTRL.LINK_RESET, gives one link
  reset at each side, but the search holds each such word and the adapter
  first takes the partner's alignment flit 13 to 15 after its entry in some
  groups, against the bench's bound of 11 (`make bench-misses`, the runs
  test=lookalike_exact_stream with seeds 2 and 4, at commit 4a9f883). Words
  that only start like Align words no longer hold the search
  (lookalike_stream). Not mended.
- The mutants check's survivors: 15 and 23 change register file read bits
  that no port reads (a held output, and bits 63:44 that the hazard table
  never writes); 26 clears an entry's valid bit in the two cycles before the
  link reset that its WrAck starts, with no difference at the ports that the
  specification rules on (reasoned from the RTL, not simulated); 18, drawn
  anew since the aligner's lines changed, holds the aligner's pops of the
  four groups apart once aligned, which still delivers the same flits
  (reasoned from the RTL, not simulated; runs/r99.rst); 97 drops a taken
  acknowledgement that no port-level case has been found to show. The bad
  design tests/cases/bench/acknowledge_not_kept.patch is the same fault and
  is not caught: `make bench-cases` catches 11 of 12 (the aligner cases
  alignment_reported_at_lock, reserved_bits_ignored, trail_window_of_seven
  and wait_never_counted among them; run at commit 4a9f883) and fails.

## Using the repository

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench through the sign-off command |
| `make function` | the same with coverage and mutants, as CI runs it |
| `make bench-cases` | the testbench on each bad design in tests/cases/bench, which it must fail |
| `make bench-align` | the testbench with the aligner's hold-back assertion, on the RTL and on each bad design in tests/cases/align |
| `make bench-round-trip HOME_NS="75 140"` | the write and read streams with a slower home |
| `make bench-phases` | the fast_home write streams with the home at 20 to 77 ns and core_clk's start at 16 phases |
| `make bench-misses` | the testbench runs that fail on the RTL, each a listed miss in Closed and open (now test=lookalike_exact_stream, seeds 2 and 4) |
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
