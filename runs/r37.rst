r37: the closing run, release 1.2
=================================

Command line, from a clean clone of commit 97ab06c with build/ a link to an
empty folder, in a folder whose parent also holds the specification's locked
limits, so that the lock check runs::

  make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14" SIGNOFF_ARGS=--record

It ran from 19:44 to 21:44 UTC (about 7,150 s) and ended with exit 2, the
status that make gives when a step fails. The layout took 14 minutes and the
views and their checks 6. The sign-off (``-j 8``) then took about 95 minutes,
the constraint audits most of them, and the project's checks 6. A CI
rehearsal and other work shared the machine during its first hour; the
machine used at most 32 GB. The layout is r36's to the last digit: its clock
and lane tables are identical, since the commits after r36's changed no
input of the layout.

Sign-off
--------

::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, the four constraint audits among them, which ran in
``make signoff`` for the first time (5,558 to 5,560 s from the start of the
sign-off). record wrote 17 figures to runs/signoff.csv and is not applicable
in a run that writes them. runs/signoff_excerpt.txt holds the report's lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (release 1.1)
     - r37 (release 1.2)
   * - worst setup, SS (func, at tx_data[34])
     - +12.1 ps
     - +12.1 ps
   * - worst hold, func, SS and FF
     - +3.1 ps, +6.9 ps
     - +5.6 ps, +5.8 ps
   * - worst hold, shift, SS and FF
     - +20.7 ps, +4.3 ps
     - +21.9 ps, +2.3 ps (csr_awaddr[4])
   * - static drop, VDD and VSS
     - 1.57% (10.96 mV)
     - 1.57% (11.0 mV), 1.46%
   * - power at the workload
     - 206.0 mW
     - 206.0 mW
   * - synthesized cells (the sign-off's count)
     - 71,031
     - 71,031
   * - placed cells (no taps or fill)
     - 88,490
     - 88,593
   * - cell area
     - 14,541 um2
     - 14,559 um2
   * - repair buffers and inverters (``flow-repair-cells``), of which hold
     - 15,389, 5,527
     - 15,600, 5,568
   * - mutants, general and control
     - 96.7%, 95.0% (survivors 18 and 99)
     - 96.7%, 100% (survivor 18)
   * - lines and branches covered
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Project checks
--------------

- The clock table misses tx_clk at the TX pins, 169.5 to 184.2 ps at SS
  against 150 ps (8 of 19 capped rows; runs/clocks_r37.txt). Every other
  capped row passes: core_clk 251.9 to 324.8 ps with 74.5 ps of skew, the
  ctrl registers 280.2 to 336.3 ps, every rx_clk sink within 96.1 ps, the
  capture flops within 17.8 to 18.5 ps at SS.
- The model check fails on one figure: the SS model asks 191.2 ps of hold of
  a rising axi_awvalid where the block needs 198.3 ps, 7.1 ps optimistic.
  The model writer leaves out the CON to SN arcs of a full adder on that
  path (runs/views_model.rst, Release 1.2). Every other figure lies within
  0.5 ps, and the model's clock figures within 2 ps of the clock table.
- Passed: the view check and its 11 bad cases, the design check of each
  mode, the clock pin check (worst 51.6 ps at TT, an RX row flop; every port
  register within its bound at SS, TT and FF in both modes), the floorplan
  check, the lane table (TX window +12.5/+4.9 ps at SS, +18.9/+23.7 ps at
  FF; RX +83.9/+66.3 ps at SS), the SLVT share (17.1%), the scan shift
  simulation (21 passed), the latencies (7 passed) and the four-state reset
  run (2 passed).

Not run in this run: ``make bench-cases`` and ``make bench-align``, which CI
and the mutants record run (runs/mutants_r18.rst), and the release bars of
the sign-off (``--release``), since the project's own checks do not all pass.
