r86 and r87: the second release candidate of 1.5 and a third balance pass
=========================================================================

r86 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 9-14"
SIGNOFF_ARGS=--record`` from a clean clone of commit 06d7cc2 (the hazard
table's placement guide) with build/ empty, in a folder whose parent holds
the locked limits. It ran from 13:17 to 14:26 UTC and exited with status 2.
Its flow repeated r85 exactly: global routing found 3.6% of the die above
capacity and 1,279,728 um of wire, and the routed ECO found nothing to mend
(setup +11.0 ps, hold +5.4 ps at SS).

Its verdict::

  SIGNOFF FAIL cioa (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's slack check passed with setup +10.6 ps and hold +2.6 ps, and
every other check but gatesim passed, the four constraint audits among
them. Four of the project's own checks failed, besides the clock table's
TX pin rows, which stay open as before:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Mend
   * - sign-off, gatesim
     - the resets run on the final netlist, every seed, from 701.96 ns: the
       four TX groups sent words out of step and sent data words in the core
       reset
     - the testbench raised scan_en for four core cycles within the core
       reset in traffic (commit 12cba12). In a netlist with scan chains that
       shifts every chain, and the tx_clk flops (the reset synchronizer, the
       lane restart flops and the DDR output flops), which the core reset
       does not hold, took shifted values. The RTL and the synthesized
       netlist have no chains and passed. A trace of the final netlist's
       gate simulation showed the synchronizer's outputs changing on every
       lane clock from 699 ns.
     - the pulse moved into the power-on reset, with every reset asserted,
       before the lanes are judged (commit 75ce84b); its bad design
       ctrl_gate_shut_in_shift is caught there, at 11.2 ns
   * - clock table
     - core_clk skew 80.5 ps at SS, over the 80 ps cap
     - the routed balance's second pass reached 24.9 ps and resized three
       cells, and the routes of those cells left the registers 34.2 ps
       apart, with no pass to judge them
     - a third pass (commit 9852b29), r87 below
   * - latency
     - every figure missing: the link of checks/latency_tb.sv did not come
       up
     - its partner sent no echo in its Align words, so the adapter never
       took its flits as current
     - the partner echoes the last alignment flit received (commit
       7a9cdba); the figures read 9, 9, 9, 9, 10, 6 and 6 again
   * - timing models against the block
     - 8 figures optimistic: the early clock-to-output of csr_bvalid and
       csr_irq, 19.4 to 45.0 ps at SS and 17.9 to 32.7 ps at FF
     - see below
     - none; open

r87 is the routing stage of r86's layout again, in a trial clone with
``CIOA_BALANCE_PASSES = 3``: the third pass brought the registers' late
arrivals to 29.0 ps apart on the final routes, the routed ECO put hold
buffers where the passes left -1.1 ps, and ended at setup +11.0 ps and hold
+5.4 ps at SS and +5.3 ps at FF. Its clock table read core_clk 257.5 to
331.8 ps, 75.7 ps apart at SS (74.6 ps at FF), within the cap. No sign-off
check ran on r87.

The models' early arcs of csr_bvalid and csr_irq
------------------------------------------------

Since the csr outputs are held through ctrl_hold (issue 28, part 1), each
of them has two kinds of path from core_clk: from the ctrl register that
drives it, launched by ctrl_clk through the divider's clock gate, and from
ctrl_hold's sources, the synchronized core reset and the divider's hold
register, launched by core_clk. On r86's final netlist at SS, timed as the
model check times the block (30 ps at the inputs, 4 fF at the outputs), the
earliest arrival at csr_bvalid falling is 393.8 ps, through u_csr's
csr_bvalid register, and the earliest from ctrl_hold's sources is 417.2 ps,
from the synchronized core reset. The model of the views gives 418.3 ps,
the second. Written again on the same layout with the constraints'
multicycle from ctrl_hold's sources left out, and with those paths made
false, the model came out the same to the byte, so the constraints do not
decide the arc. How the model writer came to leave the ctrl_clk paths out
of the early arc was not found. The late arcs agree with the block within
0.1 ps. A chip that times its hold at these two outputs with the model is
optimistic by up to 45.0 ps; the block's figures stand in the model check's
report.
