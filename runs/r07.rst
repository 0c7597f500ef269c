r07: the flow from a clean checkout
===================================

r07 ran every CI step from an export of commit 3a86d34, whose RTL (from
commit f071a91) holds 48 transaction slots: synthesis, floorplan, placement,
timing, the design and floorplan checks, the bad-input cases, equivalence
and the drop estimate. It shows that the flow builds from the repository
and the installed tools alone, and it is the reference for the RTL's next
steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (f552fe2)
     - r07 (f071a91)
   * - Cells after synthesis, registers
     - 79,029, 21,672
     - 61,728, 18,718
   * - Core
     - 271.08 x 135.54 um
     - 252.72 x 126.36 um
   * - Placed cells without taps
     - 90,412
     - 69,962
   * - core_clk worst setup at SS
     - -14.4 ps
     - +12.0 ps
   * - RX and TX clocks worst setup at SS
     - +36.8 ps
     - +31.1 ps
   * - core_clk worst hold at FF, before the tree
     - +4.4 ps
     - +3.3 ps
   * - Drop on VDD, VSS
     - 1.11%, 1.03%
     - 1.28%, 1.00%
   * - SLVT share of cells
     - not counted
     - 10.7%

Equivalence
-----------

The first equivalence run on this RTL ended without an answer after 13
minutes. Two causes showed in its log. The RTL now reads arrays of 48
entries with 6-bit indexes, where the reference holds x past the end, and
the job asked the netlist to match any value there. And the synthesis stages
that guide the search could not be read, since they name the register files,
which the job knew only as boxes.

The equivalence script now holds the netlist to the RTL only where the RTL
defines a value (golden_x follows the reference's findings), gives the
register files' Liberty views to both sides, and starts both designs from
the four resets held for 16 cycles. The check then passed in 45 s. The x
reads are worth removing in the RTL: a guarded read or 64 entries would let
the check hold the netlist to every value again.

Not checked in this run
-----------------------

The TX select paths (-1872 ps before the clock tree) wait for the tree.
Hold is repaired after the tree. The early sign-off run was made separately
on this DEF.
