r02 to r04: setup repair on the placement
=========================================

r02 added a setup repair after buffering and before detailed placement, on
r01's netlist. The repair log ended at -40 ps on the
functional paths, but the placed design read -143 ps on core_clk::

  u_core.u_hazard.lookup_line[4] -> u_core.u_hazard.decision_wait   -143.0 ps  21 cells

The repair goes by the worst end, and the TX select paths (-1879 ps, see
r01) were the worst ends of the design, so the repair set many others aside.
A second repair after detailed placement, tried by hand, reached -81 ps.

r03 ran on commit 8df0434 with two changes: the repair leaves the TX select
paths out (a false path in the repair session only, never in the SDC), and
it closes every end that is within reach instead of stopping at the worst
(see ``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS at SS
     - Worst path
   * - r02
     - -143.0 ps
     - hazard lookup to issue decision
   * - r03
     - -39.4 ps
     - axi_rready -> u_core.u_axi_out.burst_left
   * - r04
     - -30.0 ps
     - axi_rready -> u_core.u_axi_out.burst_left

The design check of r03 failed::

  FAIL 40 supply pins are not on a supply net

The 20 buffers that the stitch puts on the scan outputs were created after
the power grid's global connection. The stitch now ends with
``global_connect``, and r04 passed every check. The early sign-off run on
r03 also showed that a port without a budget in a mode must be bounded like
an asynchronous input, not timed against a clock, so the idle scan ports of
the functional mode now have a ``set_max_delay``.

Equivalence of r03's placed netlist with the RTL of 8df0434 passed in 2 min
18 s. Hold is not repaired before the clock tree; the worst hold end at FF
was a write pin of the header store at -0.7 ps in r04.
