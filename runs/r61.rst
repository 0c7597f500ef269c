Trials r61 to r64: balancing core_clk on the routed tree
=========================================================

r59 (runs/r59.rst) missed the clock table's core_clk skew cap at SS, 94.4
ps against 80, while the tree builder had reported 18.3 ps. These trials
find where the routed tree departs from its estimate and mend it on the
routed layout itself. Every trial starts from r59's own databases (commit
01bc3f6, build /var/cache/rel13b-build), so the placement and tree are
r59's.

Where the skew comes from
-------------------------

Each core_clk leaf buffer was timed at SS on the tree step's database
(placement estimates with the platform's wire values), on the global
routes (``estimate_parasitics -global_routing``) and on the final SPEF:
its input's arrival, its output's, and its registers' latest arrival. The
leaf nets themselves keep their estimate (+0.2 to +1.8 ps). What departs is
the trunk above them. The 19 leaves under ``clkbuf_5_9_0_core_clk`` (the
hazard table's owned_q and valid_q registers, the latest of all) reach
their leaf buffers' inputs 16 to 18 ps later than estimated::

  leaf                         regs  input cts  final  change  registers' latest cts  final
  clkbuf_leaf_289_core_clk       16      265.7  283.4   +17.7                   292.6  312.2
  clkbuf_leaf_311_core_clk       15      269.9  281.6   +11.7                   294.5  307.2

Along leaf 289's path the departure is shared by three BUFx6f stages:
``clkbuf_5_9_0`` drives a 5-pin trunk net that routes 192 um long against a
half-perimeter of 131 um (M6 and M7), so its own delay grows by 3.1 ps and
the wire to ``clkbuf_6_10_0`` by 4.2 ps; the two stages below add 3.4 and
2.9 ps for the same reason. The gated rows of txn and tx_lane, the earliest
registers, keep their estimate to within 2 ps. The global routes do not
foretell the final delays either: against the final SPEF they read the
leaves 1 to 34 ps late (median 16.5 ps), with a spread of 17 ps between the
5th and 95th percentile. A balance judged before detailed routing would
therefore still miss by the routes' own scatter, and one placement differs
from the next in which trunk nets route long (r56 and r58 gave 75.2 ps with
the same settings on a die 1.08 um wider). The balance is therefore made on
the extracted routes.

r61: the router's own routed tree repair
----------------------------------------

The place-and-route tool has a repair for a standing, routed tree (tools/
README.rst, section Routed tree repair). In the best of three forms it took
the late arrivals' spread without derates from 68.0 to 65.1 ps, and the
clock table's core_clk skew at SS from 94.4 to 91.5 ps; the other two forms
undid their first round. Not taken.

r62: the flow's own balance, by size alone
------------------------------------------

``flow/clock_balance.tcl`` (first form) walks the tree from the latest
register down from the root and makes the first clock buffer none of whose
registers lies within 10 ps of the earliest one size larger, where that
brings its registers' latest arrival down; then from the earliest
register, the first buffer all of whose registers lie 10 ps before the
latest one size smaller, where the slew at its loads stays within 45 ps at
SS. Each step is judged on the extracted wires, whose pins a resize keeps;
the resized cells are then placed again with all other cells locked, and
their nets routed again. On r59's routed database (goal 30 ps), 35 cells
changed size in 46 rounds and the registers' late arrivals at SS went from
257.2 to 312.2 ps (55.0 ps apart) to 265.1 to 299.1 ps (34.0 ps): the
BUFx6f of ``clkbuf_5_9_0`` became a BUFx12f (312.2 to 300.4 ps), and early
branches took smaller buffers. The clock table gave 75.4 ps at SS.

Two things limited it. Smaller buffers soon reached the slew bound at
their loads, so the earliest registers stayed at 265 ps. And the nets of
resized cells route anew: with a margin of 5 ps, or a slew bound of 50 ps,
the step reached 39.4 ps on the estimate, and the new routes then put the
latest register at 322.7 and 309.9 ps.

r63 and r64: threshold voltage first
------------------------------------

The kit's buffers come in three threshold voltages (RVT, LVT, SLVT) with
one footprint and the same pins, so a swap keeps the cell in place and its
routes as they are, and moves the delay by several picoseconds without
much change of slew. ``flow/clock_balance.tcl`` (commit 24fbf96) now steps
a buffer first through the threshold voltages (slower: SLVT to LVT to RVT;
faster the other way) and only then through sizes, SLVT sizes up and RVT
sizes down. Only cells that changed size are placed and routed again. The
step runs in ``flow/route_eco.tcl`` after the first extraction, in up to
two passes (a second one judges the new routes), ahead of the routed
timing repair, which then mends the hold and setup that the moved clocks
leave.

Both trials are ``make -f flow/flow.mk flow-route flow-final`` on 7
threads from r59's global routes, with the commit's flow::

  r63  goal 30 ps  44 cells (43 by threshold voltage, 1 by size) in 51 rounds
       late arrivals 270.1 to 300.1 ps, 30.0 ps apart, the same after routing
       ECO before: setup 13.2/19.9 ps, hold 1.7/5.8 ps at SS/FF; one hold buffer
       ECO after:  setup 13.2/19.9 ps, hold 7.0/7.9 ps
       core_clk registers and register files  16760  350  80  221.2  290.6  72.0 ... pass
  r64  goal 25 ps  88 cells (86 by threshold voltage, 2 by size) in 115 rounds
       late arrivals 275.0 to 300.0 ps, 25.0 ps apart, the same after routing
       ECO before and after: setup 9.1/19.9 ps, hold 6.6/7.5 ps at SS/FF
       core_clk registers and register files  16760  350  80  224.8  290.4  68.2 ... pass

Of r63's 54 steps on 44 cells, 43 took a buffer from SLVT to LVT, 8 of
them went on to RVT, and 3 took ``clkbuf_5_9_0`` up from BUFx6f to BUFx12f.
The steps spent 4.1 ps of r59's setup slack at SS in r64 (13.2 to 9.1 ps), on
paths launched from registers that the step made later; the flow repairs
setup to 0 ps, and hold stayed above the 5 ps that the ECO repairs to. In
r64 the clock table's other capped rows are as in r59 (ctrl_clk 239.2 to
278.6 ps against 420, every RX row within its caps), and only the eight TX
pin rows miss; the clock pin check passes in both modes at every corner
(worst slew 54.2 ps at TT, on an RX lane register, as in r59), and the lane
table is r59's (TX setup +13.3 and hold +6.9 ps at SS, RX +83.8 and +63.3
ps). ``flow-repair-cells`` counts r59's 11,682 repair buffers and
inverters, since the step adds no cell.

The goal of 25 ps sets the margin. The skew that the table reports at SS
is the latest late arrival less the earliest early one, so it is the late
arrivals' spread plus the derates and early slews of one register, 41 to
43 ps here; a goal of 25 ps gives about 68 ps, 12 ps under the cap and 2 ps
under the 70 ps aim. The step measures the routes that a placement
actually has, so it should hold for the next placement as long as the
threshold-voltage and size steps can reach the goal. Where they cannot, the
log line ``Clock balance: routed core_clk registers ... apart`` says how far
they came, and the clock table fails.

r64's slack and r65
-------------------

The sign-off's slack and electrical checks on r64's layout (``signoff run
--only slack,electrical``, 4 jobs) passed electrical and failed slack by one
endpoint::

  fail hold/shift/SS: -0.000593 ns (at least 0), axi_wdata[69] to
  u_core.u_axi_in.g_w_entry[0].data_entry[69]$_DFF_P_/D; 1 of 42475 endpoints miss

The port budgets count from the register whose arrival lies nearest the
mean (the constraints' ``at_mean_arrival``). The ECO had timed them against
the register chosen at the global-route stage, from the constraints written
there, while sign-off chose one on the balanced tree: an early tx_lane1 row
register (238.7 ps early arrival at SS), against an AXI write entry whose
branch the balance had taken from SLVT to RVT (288.3 ps late). The routed
ECO now reads the constraints again after the balance, as the tree step
does (commit 0a6250a). r65 is r64 with that change: the ECO then read hold
+0.1 ps at SS, put one hold buffer, and ended at setup +11.3/+19.9 ps and
hold +7.0/+5.7 ps at SS/FF, with the same balance (275.0 to 300.0 ps) and
the clock table's core_clk skew at 68.2 ps. The sign-off's slack check on
r65 passed, 36 of 36 items::

  figures: period_ns=0.888 setup_slack_ns=0.012716 hold_slack_ns=0.005751

Worst hold by mode and corner there: func 9.8, 9.0 and 5.8 ps at SS, TT
and FF; shift 7.6, 9.0 and 5.8 ps.
