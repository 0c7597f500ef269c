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

Release 1.2: tests for 18 and 99
--------------------------------

The specification now states the two rules that these mutants break
(Specification, sections Receive lanes and Link control), and the bench checks
both. The mutants check catches 99. Mutant 18 (17 in r18) stays a survivor
there, and the project's own check ``make bench-align`` catches it.

99: a partner that restarts right after its acknowledged flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

test=linkreset has a new part. After a CTRL.LINK_RESET the partner holds its bit
clear until the adapter sends its own, then sends one alignment flit with the
bit set and restarts its own handshake, with its receiver held unaligned. A
drop of phy_link_up for one core cycle, 2 ns after that flit reaches the pins,
restarts the adapter's handshake first. The adapter aligns again and takes the
flit as received about 6 ns after the drop, but writes its own flit with the
bit set only about 9 ns after it, since its first four alignment flits after a
restart carry the bit clear. That is the order in which cioa_link must keep the
received flit. The bench then requires that the adapter gives its bit and
withdraws it again at the pins, that STATUS shows the link aligning, and that
LINK_RESETS rises by exactly one over the part.

The partner holds its receiver because without it the partner took the flits
of the adapter's short run as an answer, ran, and then met the adapter's flits
of the new link reset. LINK_RESETS then rose by two or three over the part
instead of one.

The drop's place matters to within a few nanoseconds. In a run of this part
alone, with the drop moved in steps of 0.5 ns, the RTL passed with the drop 10
to 15 ns after the partner's flit left (link delay 12 flits) and at 16 and 16.5
ns, and lost the flit to the adapter's restart at 15.5 ns and from 17 ns on. A
copy of the RTL with mutant 99 written in by hand failed from 11.5 ns on. The
bench drops phy_link_up 13 ns after the flit leaves (the link delay plus 1 ns).
With the mutation, in the mutants check's run::

  3948.492 ns: ERROR the adapter withdrew its alignment received bit 0 times after the partner's restart, expected once
  4025.848 ns: ERROR LINK_RESETS went from 4 to 4 over the partner's restart, expected one entry

and with the RTL::

  3763.000 ns: LINK_RESETS 4 before the partner's acknowledged flit, 5 after

The mutation is also a bad design of ``make bench-cases``
(tests/cases/bench/acknowledge_not_kept.patch). test=linkreset grew from
17,593 to 18,071 core cycles.

18: the hold-back check on the aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner may hold back only a group whose number trails another group's.
tb/lane_align_check.sv is bound into cioa_lane_align and judges every search
step in which all four groups hold Align words. A group dropped while no other
group leads it fails the run, unless no group trails any other. The sign-off's
bench may not reach into the design, and its mutant and gate runs simulate a
flattened netlist that has no u_lane_align, so only ``make bench-align`` builds
the check into the bench. It runs test=align and test=resets on the RTL, and
test=align on a copy with the mutation written in
(tests/cases/align/group2_behind_when_equal.patch).

test=align puts groups 1 and 2 one word ahead of group 0 and two ahead of group
3, in phase. The aligner searches at power-on, after two drops of phy_link_up
(60 and 67 ns) and after rx_rst_n (60 ns), each held across the partner's
alignment flits. The mutation was caught in each of the four searches::

  61.716 ns: ERROR aligner held back group 2 at number 56, which no group leads (numbers 55 56 56 54)
  1598.844 ns: ERROR aligner held back group 2 at number 212, which no group leads (numbers 211 212 212 210)

On the RTL the check judged 12 search steps in test=align (12 words held back)
and 49 in test=resets (58), and passed. The mutants check runs the sign-off's
bench alone, where 18 changes only the time of the lock (section 17 above), so
it stays a survivor there.

.. list-table::
   :header-rows: 1

   * - Mutant
     - r33 (release 1.1)
     - This change
   * - 18 (all), u_lane_align.behind
     - survived
     - survived in the mutants check, caught by ``make bench-align``
   * - 99 (control), u_link.received
     - survived
     - caught, test=linkreset

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Command (cores 4 and 5)
     - Result
     - Time
   * - ``signoff run signoff/cioa.toml --only lock,design,bench --out build/so_bench -j 2``
     - PASS, 20 of 20 bench items, 25.6 s of simulation over the runs
     - 200 s
   * - ``make bench-cases BENCH_CORES=2 BENCH_PIN="taskset -c 4-5"``
     - every one of 5 bad designs caught
     - 16 min
   * - ``make bench-align BENCH_CORES=2 BENCH_PIN="taskset -c 4-5"``
     - 3 passed, 0 failed
     - 5 min
   * - ``signoff run signoff/cioa.toml --only mutants --out build/so_mut -j 2``
     - PASS
     - 1,489 s

The mutants check gave::

  PASS  mutants      2 of 2 items passed, 1489 s
        note: all: set aside by rule, without proof, and redrawn: 15, 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 18 (all): rtl/cioa_lane_align.sv:48: 'lead != 4'd0' stuck at 1, in the logic of u_lane_align.behind

Its mutants.csv gives 29 of 30 caught over all modules (1 equivalent, 2 set
aside, 18 the only survivor) and 20 of 20 in control logic::

  99,control,caught,test=linkreset

Coverage, the gate-level runs and the whole sign-off were not run, so the new
part of test=linkreset has not run on the netlists.
