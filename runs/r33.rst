r33: the closing run, release 1.1
=================================

Command line, from a clean clone of commit a29d5a7 with build/ a link to an
empty folder, in a folder whose parent also holds the specification's locked
limits, so that the lock check runs::

  make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14" SIGNOFF_ARGS=--record

It ran from 15:00 to 16:27 UTC (5,217 s) and ended with exit 2, the status
that make gives when a step fails. The same steps took 63 minutes for r26;
here other runs shared the machine. The layout is r32's to the last digit: its
clock table is identical, since the commits after r32's changed no input of
the placement and the tree (run record r29).

Sign-off
--------

::

  SIGNOFF PARTIAL cioa (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions

Every check that ran passed. lock passed (2 of 2 items), which it could not
judge in r26's clone. record wrote 12 figures to runs/signoff.csv and is not
applicable in a run that writes them. The four constraint audits were left
out as in r26 (signoff/pending). runs/signoff_excerpt.txt holds the report's
lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (release 1.0)
     - r33 (release 1.1)
   * - worst setup, func, SS
     - +5.1 ps
     - +12.1 ps
   * - worst hold, func, SS and FF
     - +1.3 ps, +7.0 ps
     - +3.1 ps, +6.9 ps
   * - worst hold, shift, SS and FF
     - +22.3 ps, not listed
     - +20.7 ps, +4.3 ps
   * - static drop
     - 1.57% (10.98 mV)
     - 1.57% (10.96 mV)
   * - power at the workload
     - 206.1 mW
     - 206.0 mW
   * - synthesized cells (the sign-off's count)
     - 71,181
     - 71,031
   * - placed cells (no taps or fill)
     - 91,447
     - 88,490
   * - cell area
     - 14,723 um2
     - 14,541 um2
   * - repair buffers and inverters (``flow-repair-cells``)
     - 18,522, of which hold 6,904
     - 15,389, of which hold 5,527
   * - SLVT share
     - 17.5%
     - 17.0%
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.1%
   * - mutants, general and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - drc, router violations
     - 0, 0
     - 0, 0

The two mutants that survive are the same as in release 1.0 (runs/mutants_r18.rst).
The first is numbered 18 now, 17 before, since the RTL changed.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views and their cases
     - the views, the LEF against the GDS and every view case pass (10 bad
       inputs caught). The model check fails on 3 of its figures, all on
       the pessimistic side: the hold of a falling axi_araddr[47] is 173.0
       ps in the SS model against 157.9 ps in the block (+15.1 ps), and 134.4
       against 126.8 ps at FF (+7.6 ps), and that of a falling csr_awvalid
       194.4 against 188.0 ps at SS (+6.4 ps), against 6 ps allowed. The
       rising data of the same ports agree within 0.3 ps. The cause and its
       fix are in the run record Timing models of r33.
   * - the models' clock figures against the clock table
     - pass, every figure within 2 ps optimistic and 6 ps pessimistic
   * - design check of each mode on the final database, SS and FF
     - pass: 0 endpoints without a check, every name matches
   * - clock pin check (``flow-check-clocks``)
     - FAIL: the launch flops of TX group 0 see 60.0 to 60.2 ps of clock slew
       at TT against 60 ps. Every other clock pin passes, and every port
       register lies within its bound of its clock's mean in both modes at
       SS, TT and FF (func, SS: core_clk 21.2 ps from the mean, bound 44.4 ps).
   * - floorplan check on the final DEF
     - FAIL in the run, on chain 3: the check traced the ctrl registers'
       clock through the new gate to core_clk and so found 2 lockup latches
       where it counted no change of clock. The check now takes the
       divider's gate as ctrl_clk's root (commit b6fe3f5), and on r33's final
       DEF it passes with 20 chains and every one of 20,146 scan flops.
   * - lane table (runs/lanes_r33.txt)
     - pass: RX setup +86.1 ps and hold +65.3 ps at SS; TX setup +12.5 ps and
       hold +2.7 ps at SS, +17.4 and +20.3 ps at FF
   * - clock table (runs/clocks_r33.txt)
     - FAIL, 8 of 19 capped rows, every one tx_clk to the TX pins: 166.2 to
       185.5 ps at SS (cap 150). Passed: core_clk 245.0 to 322.1 ps, skew
       78.7 ps (caps 350 and 80); ctrl_clk 274.5 to 328.9 ps (cap 420);
       rx_clk every sink within 95.0 to 95.9 ps (cap 120); the RX capture
       flops within 17.6 to 18.4 ps (cap 20)
   * - SLVT share
     - pass, 17.0%
   * - scan shift simulation, final netlist
     - pass, 21 runs, every chain
   * - latencies
     - pass, 9 cycles from AR or AW to the request header (10 with late W
       beats, limit 10) and 6 from a completion to the retry
   * - outputs known after reset, both release orders
     - pass

Not run
-------

The four constraint audits, ``--release`` and the protocol models.
