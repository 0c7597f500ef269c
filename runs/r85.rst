r83 to r85: a placement guide for the hazard table
==================================================

r81, the first release candidate of 1.5, stopped in routing after the global
placer put most of the hazard table south of the register file band
(runs/r81.rst). The table's placement in the earlier layouts of the same
floorplan, read from their saved placement databases (share of the table's cells
north of the ways' lower edge, at 79.9 um):

.. list-table::
   :header-rows: 1

   * - Layout
     - Table north of the band
     - Global routing, share of the die above capacity
     - Routed
   * - r75 (r72 rebuilt), r76
     - 51%, 48%
     - 2.5%, 6.3%
     - yes
   * - r78, r80
     - 95%, 96%
     - 4.0%, 6.8%
     - yes
   * - r79, r81
     - 48%, 48%
     - 8.9%, 5.9%
     - no

So a table south of the band has routed before, and the share above
capacity alone does not tell the layouts apart: r81's main route ended at
the same 9 violations as the layouts that closed. What failed in r81 was its
core_clk tree, 72.3 ps apart at SS before the routed balance (47.5 to 55.6 ps
in r75, r78 and r80), which the balance brought only to 41.9 ps; the routed
ECO then had -46.9 ps and 156 slew misses to mend, and the 196 nets it
changed were left with 24 violations. With the table south, its wires to
its ways cross the band's middle gap, where r81, r79 and r76 had their
tightest routing (128.8 to 130.0 um across, 36.5 to 49.0 um up).

The guide (flow/hazard_guide.tcl) is a region over the four ways and the
channels between them, from the ways' lower edge to the core's top, with a
strip on each side as wide as the table needs to fill the region's free
sites at a given density, and the ways in the region's group. The placer
keeps every other cell out of a region's box and places a group on the
sites that the group's own fixed cells leave; the regions tried in r81's
session and r82 had the ways outside the group, so the table was spread
over them, and kept the region through every later step.

Each run is the flow from r81's synthesized netlist (commit e7c56ab; main's
RTL and synthesis script are the same) to the final GDS on six threads, as
the release runs it. The guide was created after macro placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Guide
     - Global routing
     - Routed
   * - r83
     - density 0.4: no strips, x 104.5 to 162.2 um, y 79.9 to 133.4 um,
       1,959 um2 free, 36% full; kept through the incremental placement
       around the spare islands and removed after it
     - 21.4% of the die above capacity, up to 200% at (159.6, 103.7) um
       beside way 3; 1,519,048 um of wire; the stage stopped (GRT-0116)
     - not run
   * - r84
     - density 0.4, removed before the incremental placement
     - 3.4% above capacity, 123% at worst at (159.6, 80.9) um; 1,290,220 um;
       setup -13.2 ps in the stage's report
     - core_clk 49.2 ps apart before the balance, 25.0 ps after; ECO before
       setup +8.7 ps and hold -2.9 ps at SS, 3 slew misses; 18 hold
       buffers, 38 nets routed again; after it setup +8.7 ps and hold
       +5.7 ps at SS, +5.1 ps at FF
   * - r85
     - density 0.2: strips of 14.8 um, x 89.7 to 177.0 um, 3,541 um2 free,
       20% full; removed before the incremental placement
     - 3.6% above capacity, 111% at worst at (197.2, 99.2) um; 1,279,728 um;
       setup +2.5 ps in the stage's report
     - core_clk 41.5 ps apart before the balance, 24.9 ps after two passes,
       34.2 ps on the final routes; ECO before setup +11.0 ps and hold
       +5.4 ps at SS, +5.6 ps at FF, no slew or capacitance miss; nothing to
       mend

In r83 every cell of the table stayed inside the box through both
placements, packed between its ways, and its wires to the rest of the core
crossed the ways. Removed before the incremental placement, the guide sets
where the table starts and the incremental placement spreads it where its
wires lead: in r85, 93% of the table's cells stand north of the band
(x from 86.5 to 183.8 um between the 10th and 90th percentiles), and in r84
92%. The transaction engine keeps 75% of its cells in the north band in r85
(95 to 97% in r78 and r80) and puts the rest in the east half above the RX
lanes.

Sign-off's slack and electrical checks alone (``signoff run
signoff/cioa.toml --only slack,electrical -j 5``) on each final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - electrical
     - slack
     - setup, hold
   * - r84
     - PASS, 13 of 13
     - PASS, 36 of 36
     - +8.7 ps, +3.3 ps
   * - r85
     - PASS, 13 of 13
     - PASS, 36 of 36
     - +10.6 ps, +2.6 ps

Paths that touch a register file are estimates, since their views are
typical only. The guide went into the flow at density 0.2 (commit 06d7cc2),
which needed no routed repair and had the larger setup slack; r84's ECO
mended hold at 18 ends. No other sign-off check ran on these layouts. The
release candidate of that commit is r86.
