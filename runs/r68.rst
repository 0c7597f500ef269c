r68 and r69: first layouts with spare cells
===========================================

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
with build/ empty, beside the locked limits and testbench. r68 built commit
5c2a8db on eight cores (``FLOW_CORES=8``), the first layout with the 79
spare islands of ``flow/spares.tcl``. r69 built commit 8d06051 on six
cores, with the fix that r68 called for. Neither is a release. The flow
to the final GDS took 4 to 5 minutes in both.

r68: hold at the csr inputs in shift mode
-----------------------------------------

r68's sign-off failed its slack check on five csr inputs in shift mode at
FF, by up to 3.8 ps. It was stopped after 56 minutes, with every other
check that had ended passing (equiv, lvs, drc, routing, grid, ir, power,
gatesim, bench, rtl, mutants among them)::

  FAIL  slack        35 of 36 items passed, 649 s
        fail hold/shift/FF: -0.003763 ns (at least 0), csr_awaddr[3] to u_csr.aw_address[3]$_DFFE_PP_/D; 5 of 42476 endpoints miss, by 0.01476 ns in all

Shift mode times the csr inputs from core_clk's mean arrival (161.7 ps at
the reference register), while their registers take core_clk through the
ctrl_clk gate (201.5 ps). The flow's constraints are the functional mode's,
which time the csr inputs from ctrl_clk's own mean, so no repair saw those
40 ps. The flow read the paths with 5.3 ps of hold at FF. r65 and r66 had
passed them by 5.7 and 5.8 ps, by placement alone. The flow's constraints
now add that hold budget (commit 9035671)::

  set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay [get_ports csr_* -filter "direction == input"]

A trial of commit 9035671's layout on six cores then passed sign-off's slack
check with setup +11.0 ps and hold +8.0 ps.

r69: core_clk skew
------------------

r69's sign-off gave SIGNOFF PASS (29 passed, the four audits among them,
67 minutes in all), with 99.0 mW at the workload and setup +11.0 ps and
hold +8.0 ps at worst. The project's clock table failed core_clk's skew::

  core_clk registers and register files     16760   350    80    240.1   320.1   82.6    147.5   212.5   66.1  FAIL

The routed clock balance brought the registers' late arrivals at SS from
50.2 to 26.4 ps apart, but four of its cells changed size, and once they
were routed again the spread was 36.3 ps. The second pass found no step::

  Clock balance: 177 cells resized in 243 rounds, core_clk registers 293.1 to 319.5 ps, 26.4 ps apart (50.2 before)
  Clock balance: core_clk registers 293.1 to 329.4 ps late at the slow corner, 36.3 ps apart, goal 25.0 ps
  Clock balance: 0 cells resized in 0 rounds, core_clk registers 293.1 to 329.4 ps, 36.3 ps apart (36.3 before)

The latest registers were u_rx_lane2's word registers, behind the RVT clock
gate u_rx_lane2.u_word_gate.u_icg, which the balance passed over as it did
every clock gate. A larger buffer on their branch made them later (329.6
to 331.7 ps at clkbuf_leaf_42_core_clk, to 336.6 ps at its leaf), by its
input load. The earliest, u_txn's line registers, sit under buffers whose
slew at SS would exceed the balance's 45 ps cap if they were slowed. The
balance now steps clock gates through threshold voltages (commit 6e74178).
On r69's routes the gate went from RVT to LVT and brought the word registers
11 ps earlier (329.6 to 318.8 ps); the trial layout of that commit gave
31.5 ps of spread and 77.7 ps of skew in the clock table, which r70 repeats.

Repair cells
------------

Both layouts have about a thousand more repair buffers and inverters than
r66 (``flow-repair-cells``):

.. list-table::
   :header-rows: 1

   * - Kind
     - r66 (8 cores, no spares)
     - r68 (8 cores)
     - r70 (6 cores)
   * - hold repair
     - 3,506
     - 4,007
     - 4,051
   * - setup repair, buffers
     - 4,338
     - 4,904
     - 4,864
   * - slew repair
     - 2,633
     - 2,559
     - 2,568
   * - buffers and inverters in all
     - 11,683
     - 12,694
     - 12,714

r68 ran r66's flow on r66's thread count, with the same netlist and
constraints, and differs from it only from the islands on: they are made
after global placement, at the middle of the control registers, where the
logic is densest, and legalization then moves the cells around each island
aside. So the thousand further repair cells follow from the islands, either
directly through that displacement or through the repairs' own sensitivity
to any change of the placement. Both the setup buffers and the hold cells
grew by about 500.
