Query time of the constraint audits on r17
==========================================

Sign-off's constraint audits (clocks, sdc, constrained, exceptions) finished
in CI's early run on the placed DEF, but on the routed layouts they advanced
by about 15 s a port (r11) and a minute a port (r16, r17) and never reported.
The audits trace paths from each port. This record times that query, one
port at a time, in an OpenROAD session of its own on r17, and takes the time
apart.

Each session loads the design as sign-off's timing step does: the SS
Liberty (with sign-off's copy of the sequential views), sign-off's export of
the final database and its SS parasitics, the committed SDC of the mode read
from the project's root, every clock propagated, on-chip variation with the
SDC's 5% derates, recovery, removal and gating checks on, and one thread.
After a full update, each query is::

  find_timing_paths -path_delay min_max -from [get_ports axi_araddr[5]]

Other jobs shared the machine, so times are CPU seconds of the session, read
from ``/proc``, unless marked as wall time.

Cause
-----

The query costs the same for every port, and it is not spent on the port's
own paths. With the debug output of the search on, the search from
axi_araddr[5] visits 29 vertices::

  search: find arrivals pass 1
  search: found 29 arrivals

and the same query with ``-to`` on its two endpoints takes 0.02 s. Without
``-to``, the timer builds its path ends by visiting every endpoint of the
design (43,320) and every path stored there, and keeps only those that start
at the port. On r17 at SS the design holds 13.9 million paths in 83,954 tags
and 40,422 clock infos, so each query costs about 3 s, whatever the port.

The number of paths follows the clock trees' parasitics. With clock
reconvergence pessimism removal, a data path launched from a register keeps
the clock path to that register, so that the registers' clock infos (40,422)
multiply the tags at every endpoint they reach. Without the SPEF the clock
pins' arrivals are closer together, and the design holds 4.1 million paths in
6,384 clock infos, with queries of 1.2 to 1.3 s. With the removal switched
off in the session (``sta::set_crpr_enabled 0``, which sign-off does not do),
62 clock infos and 1.6 million paths remain, and a query takes 0.7 s.

Nothing in the constraints changes the count. The reference pins of the port
budgets, the forwarded clocks' form and the lane crossings' clock-to-clock
exceptions leave the tags and paths within 0.1% of the baseline, and the
filler, tap and decap cells (112,213 of 209,945 instances) have no timing
pins, so the design holds the same paths without them. The placed DEF of r17
with the present SDC is slower still (68.9 million paths, 17 to 22 s a query,
wall time). The early run that passed used the SDC of 20 December, before the
port budgets counted from the mean clock arrival and before the forwarded
clocks were traced through their launch flops, so its speed says nothing
about the layout.

The time is the query's own cost. r17 has 1,143 ports (666 inputs and 477
outputs). At 2.7 to 3.4 s a query in the functional mode and 2.4 to 3.1 s in
shift mode, one query for each input takes about 35 minutes for one mode at
one corner. The audits' rate of a minute a port means that they make more
than one such query for each port, which this record did not examine. No
constraint change was made for this.

Query times
-----------

All runs are on r17 at SS, each with the same four ports.

.. list-table::
   :header-rows: 1

   * - Variation
     - Mode
     - Paths (millions)
     - Clock infos
     - axi_araddr[5]
     - rx_data[5]
     - scan_in[0]
     - csr_awaddr[2]
   * - Final database with SPEF (baseline)
     - func
     - 13.89
     - 40,422
     - 3.38 s
     - 3.31 s
     - 2.75 s
     - 2.77 s
   * - Baseline
     - shift
     - 13.89
     - 40,412
     - 2.42 s
     - 3.10 s
     - 2.81 s
     - 2.66 s
   * - Lane crossings' clock-to-clock exceptions removed
     - func
     - 13.89
     - 40,422
     - 2.99 s
     - 3.29 s
     - 3.33 s
     - 3.29 s
   * - Port budgets without reference pins
     - func
     - 13.89
     - 40,422
     - 3.25 s
     - 4.32 s
     - 4.02 s
     - 4.45 s
   * - No reference pins, no filler, tap or decap cells
     - func
     - 13.89
     - 40,422
     - 3.51 s
     - 3.66 s
     - 2.72 s
     - 5.19 s
   * - No reference pins, no SPEF
     - func
     - 4.09
     - 6,384
     - 1.25 s
     - 1.29 s
     - 1.16 s
     - 1.28 s
   * - Forwarded clocks as -combinational (before commit aa86142)
     - func
     - 13.89
     - 40,406
     - 4.82 s
     - 4.28 s
     - 4.63 s
     - 3.94 s
   * - Also clock reconvergence pessimism removal off
     - func
     - 1.56
     - 62
     - 0.70 s
     - 0.73 s
     - 0.70 s
     - 0.72 s
   * - Placed DEF, no SPEF (wall time)
     - func
     - 68.86
     - 15,551
     - 22.3 s
     - 18.1 s
     - 19.3 s
     - 17.3 s

The -combinational form is no longer valid on r17, whose forwarded clocks
leave through flops: the timer warns that tx_fwd_clk0 to tx_fwd_clk3 have no
path from tx_clk (STA-1062). It was timed only to compare the count. A
``-group_path_count 10000000`` on the same query took 2.8 to 4.5 s, about
what the plain query took. The row with the removal off follows the one above
it in the same session, so it has no lane crossings' exceptions either.

Other costs of a session: reading the functional SDC took 186 to 218 s and
the shift SDC 422 s, nearly all of it in the mean-arrival measurement of the
port budgets (0.1 s without it). The first full update took 125 to 200 s.

RX capture flops in shift mode
------------------------------

The same sessions checked the shift mode's exception at the RX capture flops
(commit 655dc46). These are 128 SDFHx2 and 128 SDFLx3 cells, each with the
scan mux inside and D, SI and SE on pins of their own, and no mux cell stands
before D. The case analysis on scan_en reaches every SE pin at 1, which
disables the cells' conditional D checks but not their unconditional one.
Disabling the CLK-to-D arcs had therefore removed the D checks alone, and the
SI checks were timed before the change as after it::

  CAPTURE_ENDS D max 0 endpoints timed, worst slack none ps
  CAPTURE_ENDS D min 0 endpoints timed, worst slack none ps
  CAPTURE_ENDS SI max 256 endpoints timed, worst slack 666.675171 ps
  CAPTURE_ENDS SI min 256 endpoints timed, worst slack 57.573944 ps

The false path from rx_data to the D pins now names the path that cannot
matter, with its reason. Every path end of the shift mode, 43,498 for setup
and 42,905 for hold, has the same endpoint and slack before and after the
change. The functional SDC has no set_disable_timing.

Commands
--------

Each session ran as::

  taskset -c 6 openroad -no_splash -no_init -threads 1 -exit query.tcl

with the database, SPEF, SDC and ports passed in the environment. The script
reads the Liberty, database and SPEF, sources the SDC from the project's root,
propagates the clocks, sets on-chip variation, reads the SPEF again (as
sign-off does after the SDC), runs ``sta::worst_slack_cmd max`` and then the
queries, printing ``sta::tag_count``, ``sta::clk_info_count`` and
``sta::path_count`` after each. Variations were made by a copy of the SDC
(``at_mean_arrival`` returning ``-clock`` alone, ``-combinational`` in place
of ``-edges {1 2 3}``), by ``unset_path_exceptions`` on the lane crossings and
``sta::set_crpr_enabled 0`` in the session, and by ``odb::dbInst_destroy`` on
every instance without a signal pin before the SDC was read.

Not done
--------

The audits themselves were not run, and r11 was not timed. The reason why
the placed DEF holds five times the routed layout's paths was not looked
into, nor was the SDC of the early run timed on either layout.

Again with signoff 1.6d
-----------------------

The four audits were tried again with signoff 1.6d on this machine's
baseline, the design of r26 rebuilt from commit b0e2c99 and routed:
``signoff run signoff/cioa.toml --only clocks`` and, beside it, ``--only
sdc,constrained,exceptions``, each on one core. The clocks run timed its six
modes and corners two at a time, about 12 minutes a session (13:23 to 14:38
UTC), and then audited func at SS alone. That audit reached 1,045 of the
1,143 ports in 77 minutes, about 4.4 s a port, where the earlier version
advanced a minute a port. Both runs were stopped at 15:57 UTC to free the
machine for release 1.1, and neither gave a verdict. A first clocks run had
already been stopped by its own 50-minute time limit after the sessions.

At that rate the audits need about 85 minutes for each mode and corner that
they audit, so some hours on one core. They stay out of ``make signoff``.
On r33's final layout they were started with four jobs
(``--only clocks,sdc,constrained,exceptions -j 4``, 16:29 UTC). Its six
timing sessions ran four at a time beside a CI run and ended at 17:04, and
the audits of func and shift at SS then started together. No verdict had
come when release 1.1 was recorded.

Passed on r33
-------------

The four audits were run on r33's final layout, rebuilt from commit
a29d5a7, with commit 5cb84ef's constraints and patience 12 in the
configuration (the constraints are those of a29d5a7)::

  taskset -c 0-3 signoff run signoff/cioa.toml --only clocks,sdc,constrained,exceptions --out build/audit_r33 -j 4

Each passed, with no item failing::

  PASS  exceptions   3 of 3 items passed, 7072 s
  PASS  clocks       43 of 43 items passed, 7073 s
  PASS  constrained  19 of 19 items passed, 7073 s
  PASS  sdc          27 of 27 items passed, 7075 s
  figures: timed_endpoints=86098 exceptions=17 excepted_endpoints=3224 max_delays_ns=0.8 multicycles=-1

The exceptions audit notes that the TX lanes' multicycle paths (0 for
setup, -1 for hold, from tx_clk to each tx_fwd_clk) need the project's own
proof. The testbench asserts in every run that each group's data change
only with an edge of its forwarded clock, as the constraints' comment
says. The constrained audit notes that the resets and phy_link_up are timed
by their set_max_delay alone, with no port budget, which is how the
constraints bound them. The case analysis on test_mode, which the design no
longer reads, was not flagged and was left in both modes.

The run took 7,112 s from start to verdict, with other work beside it on the
other cores. The memory was sampled every 30 s over the run's OpenROAD
processes.

.. list-table::
   :header-rows: 1

   * - Phase
     - Time (UTC)
     - Jobs at once
     - Largest process
   * - Export of the layout and parasitics at SS, TT and FF
     - 17:40 to 17:43
     - 1
     - 0.5 GB
   * - Timing sessions, func and shift at SS, TT and FF (about 10.5 minutes each)
     - 17:43 to 18:03
     - 4
     - 3.0 GB (11.2 GB for the four)
   * - Audit of shift at SS
     - 18:03 to 19:30 (87 minutes)
     - 2
     - 2.9 GB
   * - Audit of func at SS
     - 18:03 to 19:38 (95 minutes)
     - 2
     - 2.9 GB

Each audit walked the ports twice: about 55 minutes for the first walk over
all 1,143 ports, then a second walk that went at 20 to 90 ports a minute.
The audits run after the timing sessions and only at SS, one job a mode,
so more than two jobs shorten only the sessions. ``make signoff`` now runs
the whole sign-off with ``-j $(SIGNOFF_JOBS)`` (the flow's cores, 8 by
default) on the cores of ``FLOW_PIN``, and the sign-off takes about two hours
of it.
