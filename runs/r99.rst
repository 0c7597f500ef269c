r99: the closing run of release 1.8
===================================

``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 4-9" SIGNOFF_ARGS=--record``
from a clean clone of commit 4a9f883 with build/ empty, in a folder beside the
specification's locked limits, from 07:26 to 08:42 UTC. The RTL is issue
43's (commits d041a88 and f782b68): Align words only with bits 29:0 clear,
"alignment received" 16 flits after the lock, whole sequence numbers in the
search. The flow takes the forwarded clocks' edge inverters (613a7e7) and
the routed ECO's hold buffer step (4a9f883), both tried in runs/r98.rst.

Its verdict (runs/signoff_excerpt_r99.txt)::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, the four constraint audits, the gate simulation of both
netlists in all twelve runs and the six faults among them
(alignment_reported_at_lock is the new one). The record check wrote the 17
figures of runs/signoff.csv. Of the project's own checks, all passed but the
eight TX pin rows of the clock table against 150 ps: the views and their bad
inputs, the timing models (within 0.6 ps at SS and 0.4 ps at FF,
runs/model_r99.txt) and their clock figures (within 0.5 and 0.6 ps), the
design checks, the floorplan check, the clock pin check (57.2 ps at TT), the
lane table, the spare table and its bad cases, the SLVT share (17.4%), the
scan chain flush (21 passed), the latencies (7 passed) and the reset runs
(2 passed). ``make signoff`` exited with status 2 for those eight rows.

The routed balance took core_clk's registers from 55.5 to 25.0 ps apart in
two passes. The TX edge step routed its 28 nets again. The routed ECO
began at setup +2.7 ps and hold +8.3 ps in its own timing, so its hold
buffer step had nothing to take out or shrink.

.. list-table::
   :header-rows: 1

   * - Figure
     - r96 (release 1.7)
     - r99 (release 1.8)
   * - Setup, hold at sign-off (worst)
     - +10.0, +6.3 ps
     - +6.5 ps (axi_rready to axi_rid[3], func, SS), +6.5 ps (an AXI write
       entry to a transmit FIFO row, func, FF)
   * - core_clk insertion, skew at SS (FF)
     - 249.7 to 325.0 ps, 78.2 (67.6) ps
     - 262.9 to 333.5 ps, 73.3 (63.1) ps
   * - ctrl_clk insertion from the core_clk pin, SS
     - 262.2 to 304.2 ps
     - 274.2 to 327.3 ps
   * - rx_clk latest sink, capture flop skew at SS
     - 96.6 to 99.9 ps, 18.4 to 19.2 ps
     - 96.2 to 98.5 ps, 17.6 to 18.6 ps
   * - tx_clk to the TX data pins, forwarded clocks at SS
     - 172.1 to 173.3 ps, 178.8 to 181.8 ps
     - 170.0 to 173.3 ps, 176.0 to 178.5 ps
   * - TX window setup, hold at SS
     - +10.1, +9.3 ps
     - +9.7, +13.4 ps
   * - RX window setup, hold at SS
     - +85.0, +64.3 ps
     - +78.3, +62.8 ps
   * - Register files: setup out, setup in, hold (worst)
     - 70.7, 27.7, 18.2 ps
     - 81.3, 17.7, 18.1 ps
   * - Synthesized cells, cells after routing
     - 72,572, 88,384
     - 73,064, 88,597
   * - Repair buffers and inverters
     - 12,097
     - 11,857
   * - Spares and tie cells, islands, reach
     - 984 and 82, 82, 20.65 to 22.98 um
     - 948 and 79, 79, 22.96 to 23.90 um
   * - Power at the workload, static drop
     - 100.03 mW, 0.64%
     - 100.31 mW, 0.69% (4.82 mV)
   * - SLVT share
     - 16.4%
     - 17.4%
   * - Coverage, mutants
     - 100%, 99.5%; 86.7%, 95%
     - 100%, 99.5%; 86.7%, 95%

The new RTL adds the settle counter and widens the search's compare, and
synthesis gave 492 cells more; the layout is new from synthesis on. The
worst setup is again an AXI read data input, now with 6.5 ps. The worst
path into a register file lost 10 ps (axi_in's write read pointer into
write buffer 5); it rests on the typical-only view
and is an estimate (runs/macro_paths_r99.txt). The TX window's setup at SS
is 0.4 ps below r96's, still 9.7 ps inside the window.

The mutants check drew a different mutant under number 18, since the
aligner's lines changed: 'aligned || lock' stuck at 0 in flit_pop. With it,
once aligned, each group pops on its own when it holds no word, and the
four words still leave together when all four hold one, so the flits are
the same; only the FIFO read pointers can move a cycle earlier. This is
reasoned from the RTL and was not simulated. The other survivors are 15,
23, 26 and 97, as before.

Beside the run, on other cores: a CI rehearsal of commit 4a9f883 from a
clean clone with an empty HOME (``env -i PATH="$PATH"
HOME=/tmp/ci-empty-home43 TERM=dumb FLOW_CORES=5 FLOW_PIN="taskset -c
10-14" BENCH_CORES=4 BENCH_PIN="taskset -c 0-3" taskset -c 0-3,10-14
.ci/run``, the layout steps pinned away from r99's cores) gave 9 passed,
0 failed in 11 minutes (07:52 to 08:03 UTC); ``make bench-cases`` caught 11
of 12 bad designs (acknowledge_not_kept missed); ``make bench-phases``
passed all 80 runs (worst window 2.500, first judged line 8 or 9); ``make
bench-round-trip HOME_NS="75 100"`` gave 2.500 and 2.412 at 75 ns, 2.964
and 2.804 at 100 ns; ``make bench-misses`` failed both its runs as listed.

Not run: ``signoff run signoff/cioa.toml --release``; the metal-only ECO
rehearsal on this layout.
