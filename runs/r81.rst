r81: first release candidate of 1.5, stopped in routing
=======================================================

r81 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 7-12"
SIGNOFF_ARGS=--record`` from a clean clone of commit e7c56ab with build/
empty, started at 09:43 UTC. Its RTL holds both mends of issue 28, and a CI
rehearsal of the same commit from a clean clone with an empty HOME gave
9 passed, 0 failed in 14 minutes (mutants: 26 of 30 in the general draw, 18
of 20 in the control draw).

The flow stopped in the routing stage after 22 minutes, so no sign-off
check ran::

  Clock balance: 78 cells resized in 123 rounds, core_clk registers 298.4 to 340.4 ps, 41.9 ps apart (72.3 before)
  ECO before: setup -46.9/20.6 ps and hold -7.1/-1.1 ps at slow/fast, 156 slew and 0 capacitance misses
  ECO: 196 nets changed, routing them again
  [WARNING DRT-9910] 24 violations are left after 13 rounds; this call does not close the route.
  [ERROR RCX-0577] 30 faults of the layout; no parasitics are kept.

Global routing had found 5.9% of the die above capacity, the tightest area
at (128.8, 46.7) um, and a total wire length of 1,291,035 um, against 2.1%
to 6.8% and 1.21 to 1.24 million um in the layouts that routed (r77, r78,
r80; r80 had 6.8%, which this record first gave as within 4.0%). The
placement picture shows the cause: as in r79, the global placer split the
hazard table and put most of its logic south of the register file band,
between the TX and RX lanes, far from its ways in the north band. In r78
and r80 the table stood north of the band, beside its ways. runs/r85.rst
reads the saved layouts further: a table south of the band routed in r75
and r76, and r81 failed through its core_clk tree, 72.3 ps apart before the
balance.

A placement region for the hazard table was tried on r81's commit, to
placement only. With the region spanning the ways and 60 um on each side,
from their lower edge to the core's top, the table's cells spread thinly
over the north half and pushed the transaction engine out to both sides.
With 25 um on each side, the table stood north of the band on both sides
of its ways, and the transaction engine moved south of the band, where the
table had been. A ``make signoff`` of r81's commit with the 25 um region
(r82, on a trial branch that did not land) was stopped at global routing:
13.9% of the die lay above capacity, the tightest area at (136.8, 10.3) um
near the RX pins, and the wire length was 1,571,901 um, so the transaction
engine's move south cost more than the table's had. Neither region is in
the flow. No release layout of 1.5 exists yet.
