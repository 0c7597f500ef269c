Mutants r18: the transmit lanes through a short reset release
=============================================================

The mutants check of commit 19669e1 left four survivors, one over all modules
and three in control logic::

  17,all,survived: rtl/cioa_lane_align.sv:48: 'lead != 4'd0' stuck at 1, in the logic of u_lane_align.behind
  99,control,survived: rtl/cioa_link.sv:106: the value after 'received <= 1'b0;' stuck at 0, in the logic of u_link.received
  101,control,survived: rtl/cioa_tx_lane.sv:75: u_tx_lane0.u_clock_out.rise_stop stuck at 1 in 'tx_restart && restart_held', in the logic of u_tx_lane1.g_pin[24].u_data_out.rise_stop
  108,control,survived: rtl/cioa_tx_lane.sv:76: u_tx_lane2.restart_held stuck at 1 in 'restart_held && restart_later', in the logic of u_tx_lane2.g_pin[2].u_data_out.fall_stop

The bench now catches 101 and 108. 17 and 99 change only when the link comes
up, by a few core cycles, and are left as survivors for the reasons below.

101 and 108: output flops stopped outside the restart
-----------------------------------------------------

Each data pin is the XNOR of a rising-edge and a falling-edge flop, and each
flop stores its bit XOR the other's state. The pin therefore shows the bit
launched, while the pair's state holds the parity of every bit launched since
the last restart. Mutant 101 sets the rising flop of tx_data[56] whenever
restart_held is high, and 108 clears the falling flop of tx_data[66] whenever
restart_later is high. In a normal restart both act one lane clock after the
intended stop, when the flop would take the same value anyway, because the low
half of every pin's first word and bit 34 of the Align word are 0. The mutants
then show nothing.

They show when the lanes' release is shorter than the restart. If tx_rst_n
(or core_rst_n) is released for a single lane clock, tx_restart lasts one lane
clock, and in the next one a stopped flop no longer holds the bit but the
complement of the other flop's state. The pin then sends 1 where the Align word
has 0, in a lane clock in which the interface requires Align words with
sequence 0, if the pair held odd parity from the traffic before the reset. The
resets run had no such release.

The resets run now ends its transmit reset part with four rounds of short
traffic, a transmit reset, a release of tx_rst_n between two falling edges of
tx_clk (one rising edge), the reset again, and the final release. The partner
checks every word in the reset as before. A given pin holds odd parity in
about every second round. With seed 1 the mutants were caught in rounds 2 and
3, in benches built with each mutation written by hand into a copy of the RTL::

  6760.460 ns: ERROR group 1 sent fa1c000001000000 in transmit reset, expected Align with sequence 0
  6760.460 ns: ERROR group 2 sent fa1c000400000000 in transmit reset, expected Align with sequence 0

The resets run grew from 6737 to 10599 core cycles (8.6 to 10.9 s of CPU in
an unoptimized build). Every other run is unchanged.

17: a lock two lane clocks later
--------------------------------

The mutant is the comparison of group 2 with group 1 (in the mutated netlist,
``_12077_[42:39] - _12108_[42:39]``, words 1 and 2 of the flit). With it,
group 2 counts as behind when it shows the same number as group 1, so it also
drops a word when group 1 and group 2 lead and another group trails. The
groups then meet one or two flits later. Lock still needs four equal numbers,
so the aligner never locks wrongly, and the give-up counter does not keep it
from locking.

A cycle model of the search (FIFO arrivals at 1.0 ns, core_clk at 0.888 ns,
two cycles of synchronizer) was run outside the repository over 3000 random
cases of skews from 0 to 2 words, phases and restart times, with the
comparison stuck for each of the twelve group pairs. Every case locked. The
lock came at most 5 cycles after the restart without a mutant, and at most 8
with one (mean 1.5 and 2.0 cycles).

What reaches the pins is the time at which the adapter sets "alignment
received", one or two flits later, and through it the link-up time. The
specification gives no bound on alignment time, and the bench's partner waits
for the bit, so no check that follows the specification can tell the two. A
limit set from the design's own timing would fail on any retiming of the
aligner, and was not added. The mutant stays a survivor.

99: alignment received taken only with its own flit
---------------------------------------------------

With the mutant, ``received`` is never set, so the link starts to run only in a
cycle where an acknowledged alignment flit arrives after the adapter wrote its
own acknowledged flit. The specification asks for one received and one sent,
in either order.

A partner that follows the protocol keeps sending alignment flits with the bit
set until it has received the adapter's. That flit leaves the adapter only
after the transmit FIFO, which is full of alignment flits in link reset (16
lane clocks), plus the link delay each way. Every handshake therefore has an
acknowledged flit arrive after ``sent`` is set, and the mutant only moves
link-up by up to one flit (one core cycle or two). The order matters only for
a partner that restarts its own handshake within those few lane clocks after
sending its bit. The original adapter then starts to run and re-enters link
reset on the partner's next cleared flit, counting one LINK_RESETS entry,
while the mutant waits for the partner. The bench's partner has no cause of
its own in link reset to model that, so the case was not written. The mutant
stays a survivor.

Results
-------

The table gives the verdict of each survivor with the bench of commit 4cfee18.
The caught verdicts of 101 and 108 come from benches built with each mutation
written by hand into a copy of the RTL (the same net, in that one pin), run
with test=resets.

.. list-table::
   :header-rows: 1

   * - Mutant
     - 19669e1
     - 4cfee18
   * - 17 (all)
     - survived
     - survived (argued above)
   * - 99 (control)
     - survived
     - survived (argued above)
   * - 101 (control)
     - survived
     - caught in rounds 2 and 3 of the short releases
   * - 108 (control)
     - survived
     - caught in rounds 2 and 3 of the short releases

The mutants check
-----------------

The check ran on commit 2f50f4e's bench (``signoff run signoff/cioa.toml --only
mutants --out build/so_mut_r18``, 1,390 s) and passed::

  PASS  mutants      2 of 2 items passed, 1390 s
        note: survivor 17 (all): rtl/cioa_lane_align.sv:48: 'lead != 4'd0' stuck at 1, in the logic of u_lane_align.behind
        note: survivor 99 (control): rtl/cioa_link.sv:106: the value after 'received <= 1'b0;' stuck at 0, in the logic of u_link.received

Its mutants.csv gives 29 caught, 1 survived, 1 equivalent and 1 set aside over
all modules, and 19 caught and 1 survived in control logic. It catches 101 and
108 with test=resets::

  101,control,caught,test=resets
  108,control,caught,test=resets

A rerun from the RTL of 19669e1 was stopped after 28 of its mutants, and its
numbers are not given.

Release 1.1
-----------

The RTL of release 1.1 draws the mutants anew. In r33 the mutants check
passed at 96.7% and 95.0% with the same two survivors, the first now
numbered 18::

  note: survivor 18 (all): rtl/cioa_lane_align.sv:48: 'lead != 4'd0' stuck at 1, in the logic of u_lane_align.behind
  note: survivor 99 (control): rtl/cioa_link.sv:106: the value after 'received <= 1'b0;' stuck at 0, in the logic of u_link.received

101 and 108 were caught again. After the register read held open across a
core reset was added to the resets run, 108 survived once, because the read
moved the traffic ahead of the four short transmit releases. The run now
ends its transmit reset part with eight rounds, and a copy of the RTL with
108 written in by hand was caught in rounds 4 and 5.
