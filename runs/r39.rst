r39 to r57: trials for release 1.3
==================================

These trials took release 1.2's flow (r37, commit 97ab06c) to the layout
of release 1.3 (r58). Each ran ``make flow-place flow-final`` from
synthesis, or ``make flow-cts flow-final`` (``flow-global-route``,
``flow-route``) from an earlier trial's saved stage, on 7 or 8 pinned
threads beside another trial. Figures come from ``flow-clock-report``,
``flow-repair-cells`` and ``flow-lane-table`` on each final database and
its SPEF, and from the routed ECO's own reading of slack (``ECO before``).
None of these trials went through sign-off.

The register files' clock gates
-------------------------------

The sign-off's power table of r37 (``power/instances.tsv`` of its output,
split by ``flow/power_groups.py``) gives the cells 164.0 mW at the workload.
The sign-off's 206.0 mW adds the 2 mW that the limits give each of the 21
register files::

  register files                    21    127.42      0.05    2.707    130.17  79.4%
  registers and latches          20148     14.24      0.77    0.026     15.04   9.2%
  clock buffers                   2169      3.62      4.99    0.082      8.69   5.3%
  other repair cells             10601      0.84      3.68    0.062      4.59   2.8%
  logic                          49839      1.80      2.54    0.118      4.45   2.7%
  hold cells                      5568      0.44      0.33    0.001      0.77   0.5%

A register file's Liberty view charges 1.345 pJ at each edge of rclk and
wclk and almost nothing elsewhere, and both pins took every core_clk edge.
The workload's activity enabled the ports in 0.6 % (header store) to 31 %
(hazard ways) of the cycles, and the write ports of hazard ways 1 to 3
never. Each port's clock now comes through a clock gate on the port's
enable in the RTL wrapper, opened by scan_en like every other gate. The
locked testbench passes on the new RTL (lines 99.9 %, branches 98.4 %,
mutants 96.7 % and 100 %, with the same survivor 18), and the equivalence checker proves the
placed netlist of r47 equal to it.

Clock skew
----------

r38 had taken FAx1 out of synthesis and left core_clk's skew at 89.8 ps
at SS. Its earliest registers, the hazard table's prev_slot rows, came at
289.5 ps (late arrival) under six-register clock gates; its latest,
rx_unpack's flit_word, at 336.3 ps. Those hung under rx_unpack's word gate,
which the placer had left 26 um from the centre of its 256 registers (by
its enable's logic), so that the gate's own tree ran a 44 ps wire from its
first buffer to its second level and spread its registers over 296 to 336
ps. In r37 the same gate stood 38 um off centre, but its tree came out with
10 ps of spread. Every gate with eight registers or more is now moved to
their middle before the tree is built (219 gates in r39); in every later
trial rx_unpack's registers lay inside the bulk.

The skew stayed at 87 to 115 ps through r53 all the same. The tree builder
reported 15 to 21 ps for core_clk's tree, but the timer put its registers
59.6 ps apart right after the tree (with the derates), 33 ps apart (late
arrivals, placement estimate) after the hooks' repairs, and 51 to 53 ps apart
once routed (r47, r49). The tree builder spends skew on setup up to ``-max_skew``, in
the tree and in every later repair, and keeps a reserve for routing
besides; with the bound of 20 ps it said so::

  [INFO CTS-0911] The tree is balanced: 39 ps are kept back for what cells, legalizing and
  routing may add to a tree with skew on purpose (they mostly add less), which takes up the
  limit of 20 ps. A limit of about 45 ps leaves room.

With ``-max_skew 0`` the tree has no skew on purpose and the repairs keep
it: 253.7 to 272.0 ps after the tree, and 75.2 ps of skew at SS once routed
(r56). Routing the leaf nets, which the router's clock layer range leaves
out, on M4 to M7, where the tree was estimated, took 3.1 ps off (r56
against r57). The four attempts before that changed nothing that lasted:
sizing the routed leaves to their arrivals (r50, 247 leaves sized, the spread
grew from 51.5 to 61.5 ps), the router's own tree repair on the routed
database (r46, undone for a hold loss of 18.5 ps), delaying the earliest
gates and sizing up the latest leaves' drivers on the routed database (r54,
no change), and the tree built without timing, with clusters of 16, to
25 ps of slew or of x8 to x24 buffers (r45, r48, r49, r52). Estimating the
clock wires on M2 and M3 in place of M5 left the tree the same to the
tenth of a picosecond (r49 against r53).

The register files' gates take about 69 ps at SS, where 25 ps were first
allowed for them, and the register files came up to 38 ps after the latest
flop (r41). A feed picked again by what the first one missed went up to
27 ps wrong (r42), one picked by a delay fitted to distance as well (r43).
Each register file now tries the eight feeds nearest in guessed arrival,
timed one at a time, and keeps the best: all 21 lay within 7.6 ps of the
registers' mean on the estimate (r44), and inside the registers' range once
routed (265.1 to 293.8 ps against 262.6 to 303.6 ps in r57).

Repair cells
------------

``flow-repair-cells`` on r37 by stage: global placement kept 9,405 buffers
of its timing-driven trial repairs, the placement's setup repair removed
3,277 and added 2,392, the tree step added 3,268 hold cells and the global
routing step 2,300 more. With ``GPL_KEEP_OVERFLOW = 0`` the placement keeps
none of them: the slew repair then adds about 2,500 and the setup repair
about 3,800, and the setup and slew buffers ended at 7,041 in r56 against
8,953 in r37. Kept, as in r40 and r51, they ended at 8,443 and above.

Of r37's 5,568 hold cells, 1,903 stood before 850 register file inputs,
whose hold time is 50 ps at every corner, 2.2 a pin; the rest padded 808
register data inputs, 488 scan inputs and 1,134 pins inside paths. Every
one was a BUFx2 or BUFx4, since the platform's ``*xp*`` bars the kit's hold
cells HB1xp67 to HB4xp67 with the small gates. The hold repairs of the tree
and global routing steps may now use them. Freed in every step, they took
the place of 948 port and slew buffers in the placement, and the tree step
stopped on a kept port buffer, so they stay barred elsewhere. In r42 3,663
of the 4,360 hold cells were HB1xp67, mostly one to a pin.

``flow-hold-cells`` on r42 found 2,131 of the 2,501 padded pins with 30 ps
of hold slack or more at their tightest mode and corner. A W data register
of u_axi_in, fed straight from its port, had a hold cell from the tree step
before it and another from global routing before the port buffer, and 41.9
ps of slack at FF. Part of the difference is the flow's two-corner session:
there the port budgets count from the one register that lies nearest the
mean at both corners, 7 ps earlier at FF than the one that sign-off, with
one corner loaded, picks. After global routing the flow now takes out each
hold cell whose slack, less its own delay, keeps 15 ps at both corners:
434 to 675 cells a trial (530 in r57).

Giving the setup slack beyond 5 ps to area and power at global routing
(``repair_timing -recover_power``, r44) resized 4,431 cells and removed no
buffer, and the hold repair after it added 733 hold cells, so it was left
out.

Trials
------

Setup and hold are the routed ECO's worst at SS and FF. B+I is the repair
buffers and inverters of ``flow-repair-cells``. Skew is core_clk's at SS
from ``flow-clock-report``, with its earliest and latest arrival from the pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before it
     - Setup, hold (ps)
     - B+I, of which hold
     - core_clk skew (ps)
   * - r39
     - FAx1 out, placement keeps no trial buffers, gates to their registers
     - -57.4/20.4, 9.1/2.8; the ECO stopped on a TX launch flop
     -
     -
   * - r40
     - register file gates (25 ps allowed), hold cells in the tree step, placement keeps its buffers
     - 9.6/17.6, 8.7/8.3
     - 14,326, 4,700
     - 108.2 (258.8 to 364.8, register files latest)
   * - r41
     - as r40, placement keeps no trial buffers
     - 6.8/19.7, 7.9/8.4
     - 12,394, 4,954
     - 115.0 (252.7 to 366.0)
   * - r42
     - hold cells at global routing, feed picked again by its miss
     - 11.4/19.5, 7.7/9.0
     - 11,772, 4,360
     - 91.2 (244.6 to 334.1)
   * - r43
     - feed picked again by a fitted delay
     - 14.5/20.9, 5.6/1.0
     - 10,100, 3,478
     - 96.1 (240.7 to 335.0)
   * - r44
     - eight feeds timed; setup slack to power at global routing
     - 9.9/19.5, 7.8/9.0
     - 12,745, 4,742
     - 93.0 (256.1 to 347.3)
   * - r45
     - as r44, tree built without timing
     - 6.1/20.8, 7.1/6.9
     - 12,698, 5,093
     - 87.7 (236.1 to 322.6)
   * - r47
     - as r44 without the power step, hold cells taken out after global routing
     - 10.8/19.7, 7.8/8.7
     - 12,086, 4,078
     - 93.5 (254.8 to 346.6)
   * - r48
     - leaf clusters of at most 16
     - 13.9/21.5, 6.2/4.4
     - 10,701, 4,063
     - 91.5 (231.0 to 319.9)
   * - r49
     - tree to 25 ps of slew in place of clusters
     - 12.5/20.1, 8.3/8.4
     - 10,069, 3,529
     - 92.5 (234.6 to 324.5)
   * - r51
     - as r49, placement keeps its buffers
     - 9.4/17.4, 9.4/7.5
     - 13,812, 3,880
     - 90.1 (245.5 to 334.0)
   * - r52
     - as r49, tree of x8 to x24 buffers
     - 12.0/19.9, 8.1/9.0
     - 11,559, 3,822
     - 101.2 (247.6 to 346.2)
   * - r53
     - as r49, leaf nets on M4 to M7
     - 10.0/20.1, 8.1/8.2
     -
     - 93.7 (235.5 to 326.6)
   * - r56
     - as r53, ``-max_skew 0``
     - 13.4/20.6, 7.8/8.5
     - 11,830, 3,555
     - 75.2 (216.9 to 289.4)
   * - r57
     - as r56, leaf nets on the signal layers
     - 13.9/21.4, 7.6/8.6
     - 11,911, 3,738
     - 78.3 (214.9 to 290.4)

r46, r50 and r54 changed only the routed ECO of r44, r49 and r53 and are
described above. r55 repeated r53 on 7 threads from r42's placement and gave
the same slacks to the tenth. r56 is the layout of r58, the first closing run
(runs/r58.rst): r42's placement (7 threads) with the tree and everything
after it on 7 threads, the settings of commit 9187e8b. Every trial had a die
of 267.84 x 136.08 um, since the outline rounded the core's height up for
the larger netlist; r58's sign-off failed the outline goal for it, and the
outline now rounds down.

r56's RX and TX windows: RX setup +78.0 ps and hold +64.3 ps at SS, against
+83.9 and +66.3 in r37; TX setup +13.4 and hold +7.8 ps at SS, against +12.5
and +4.9. The RX capture flops spread by 18.5 to 19.0 ps at SS against 17.8
to 18.5 in r37, under the 20 ps cap. The RX trees are the flow's own and
unchanged, so the difference comes from the placement of the RX regions,
which changed with the netlist.

Not run
-------

No trial went through sign-off, the views or the project's own checks
apart from those named.
