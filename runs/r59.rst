r59: second closing run for release 1.3
=======================================

r59 is ``make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14"
SIGNOFF_ARGS=--record`` from a clean clone of commit 01bc3f6 with build/
empty, beside the locked limits and testbench. It ran from 03:19 to 05:36
UTC and exited with status 2. It carries the two mends of r58's misses
(runs/r58.rst): the outline rounds down, and the register files' port
gates are ICGx8DC. Both mends hold: the sign-off passed every check, the
outline goal among them, and the clock pin check passed::

  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  slew func TT 20168 pins, worst 54.2 ps at u_rx_lane1.g_row[2].row_word[11]$_DFF_P_/CLK, limit 60 ps

Its sign-off figures: power 99.1 mW at the workload (206.0 in r37), worst
setup +12.7 ps, worst hold +7.6 ps in func and +6.8 ps in shift, static
drop 0.69% (4.8 mV), die 36,157 um2, cell area 14,390 um2, 85,878 placed
cells, SLVT 16.2%, lines 99.9% and branches 98.4%, mutants 96.7% and 100%.
The lane windows: TX setup +13.3 ps and hold +6.9 ps at SS, RX +83.8 and
+63.3 ps. Every other project check passed (design, floorplan, lanes, SLVT
share, scan chains, latencies, resets, models and views). The clock table
misses the eight TX pin rows, as in r37, and core_clk's skew.

The outline is the frozen one again::

  Outline: cells 11560 um2, scan swap 1469 um2, taps 184 um2, macros 5150 um2
  Outline: core 262.440 x 131.220 um at 53.3% utilization

The models pass, as in r58 (largest difference 0.6 ps at SS and FF), and
the routed ECO read setup +13.2/+19.9 ps and hold +7.0/+8.6 ps at SS/FF.
``flow-repair-cells``: 11,682 repair buffers and inverters, 3,505 of them
hold cells, among 85,899 cells.

But the new placement took core_clk's skew back over the cap::

  core_clk registers and register files     16760   350    80    210.9   302.7   94.4    130.3   192.0   62.8  FAIL

The register files lie inside the registers' range (259.2 to 294.1 ps late
arrival at SS, against 257.2 to 312.2 ps), so the spread is the flops'
own, 55 ps once routed. The latest leaves all drive the hazard table's
owned_q registers (311 to 312 ps), which hang on core_clk's tree with no
gate; the earliest drive registers behind clock gates, txn's g_row[44]
and tx_lane1's rows (218 to 220 ps early arrival). Leaving out the 40
latest and 40 earliest of 1,615 leaves would still leave 83.1 ps, so no
few leaves set it. r44 and r47 showed the same pattern (runs/r39.rst):
gated groups earliest, ungated groups in the middle band latest, after a
tree that the builder reported at 18 ps. r56 and r58, on a die 1.08 um
wider and 0.54 um taller, came out at 75.2 ps with the same settings. The
skew therefore still rests on how routing departs from the tree's estimate
for one placement or another; -max_skew 0 took away the skew spent on
purpose, but not that.

Other rows of the clock table: ctrl_clk 239.6 to 278.9 ps (cap 420), rx_clk
every sink 94.3 to 98.3 ps (cap 120), capture flops 18.0 to 18.9 ps (cap
20), tx_clk to the TX pins 169.3 to 182.3 ps (cap 150).

Timed on the tree step's own database (``4_cts.odb``, placement
estimates, SS, late arrivals), the same registers already lay 257.9 to
295.4 ps apart, 37.5 ps, where the tree builder reported 18.3 ps: the
earliest leaves, behind gates, came 13 ps before the registers' mean of
271.2 ps there too, and kept their arrivals to within 6 ps once routed. Routing then added 18 to 20 ps to the hazard
table's ungated leaves (median over all registers +2.8 ps)::

  earliest leaves (final late mean, tree step's estimate, change)
    clkbuf_leaf_1__021534_         final 257.4 cts 259.6 delta -2.1 n=9
    clkbuf_leaf_5__021389_         final 258.4 cts 258.2 delta +0.2 n=6
  latest leaves
    clkbuf_leaf_289_core_clk       final 312.0 cts 292.5 delta +19.5 n=16
    clkbuf_leaf_287_core_clk       final 311.1 cts 292.0 delta +19.1 n=15

So two causes remain: the timer finds twice the spread that the tree
builder reports for its own tree, and the routes around the hazard table's
registers in the middle band run longer than their estimate, by about 20
ps. The first can be measured at the tree step, before any repair; the
second only once routed.

A trial on r59's placement, r60 (``make flow-cts flow-final`` on 7 threads,
branch commit not merged), put up to two BUFx2 ahead of each clock gate
whose registers came more than 10 ps before the core registers' mean
(271.2 ps) on the tree step's estimate. One gate qualified: the early
registers lie within 10 ps of the mean on average per gate, and the spread
is broad rather than a few early groups. The skew came out at 90.3 ps
(211.6 to 299.3 ps), setup +13.4 ps and hold +5.9/+5.8 ps at SS/FF. The
routing side was not tried.

r59 is therefore no release either. Release 1.2 stays the hand-off.
