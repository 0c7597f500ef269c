Protocol models
===============

Three Murphi models check the link protocol, the hazard lookup and the link
reset handshake before the RTL is relied on. The message model follows the
messages between the adapter, the home agent and a CPU that the home snoops for.
The pipeline model follows the hazard lookup cycle by cycle, with its tables.
The handshake model follows two sides of the link through link reset. All three
are checked with rumur, an explicit-state model checker, at the smallest size at
which requests, or alignment flits and causes of link reset, collide.

Running the models
------------------

You run every variant with::

   model/protocol/run.sh

or a few of them by name, for example ``model/protocol/run.sh message
pipeline``. The script installs nothing. It needs rumur (the Debian package
``rumur``), a C compiler and python3. For each variant it writes a copy of the
model with the variant's switches set, generates the verifier with rumur,
compiles it with ``cc -O2 -mcx16``, runs it for at most 5 minutes
(``MODEL_TIME_LIMIT``) and prints one line of result. The verifier runs one
thread for each core that the script may use, so ``taskset`` bounds it. The
compiled verifiers and their logs go to ``/var/cache/cioa-build/model`` (``MODEL_BUILD``). A variant
that fails prints its counterexample, one line per step, through
``model/protocol/trace.py``. The script exits non-zero when a variant that
should pass fails, when one that should fail passes, or when one runs out of
time. The models run outside CI.

Each model has switches (constants at the top of the file). A switch at 1 is
the specification's rule. A negative variant sets one switch to 0 and must fail
with a counterexample, which shows that the rule is needed. The handshake model
also has a variant that changes the specification's rule and must pass, and a
switch that turns one check off.

Message model
-------------

``model/protocol/message.m`` contains the adapter, the home and a CPU. The
adapter holds transaction slots, one hazard entry per line, the waiters of the
set in order, a header queue per VC, credit counters, the response queue and the
snoop queue. The link is one ordered channel in each direction. The home keeps
one request buffer per VC, served in order, and for each line the owner, the
memory and whether a CPU write is waiting for a snoop response. The CPU writes
full lines at the home. The home may snoop the adapter for any CPU write, which
stands for an inexact snoop filter or a directory that records the adapter after
RdShared, and must snoop when it has granted the line to the adapter.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Size
     - Model
     - Design
   * - Transaction slots
     - 2
     - 64
   * - Lines
     - 2, in one set
     - 512 entries
   * - AXI IDs
     - 2
     - 256
   * - VCs
     - 2 (one traffic class)
     - 4
   * - Credit
     - 1 entry a Credit, 1 entry a VC
     - 8 entries a Credit, 32 a VC
   * - Snoops outstanding
     - 1
     - 16
   * - Line data
     - two halves of values 0 to 3
     - 64 bytes
   * - Requests a run
     - 4 AXI requests, 2 CPU writes
     -

An AXI request is a read, a full-line write (MkOwn) or a write of one half
(RdOwn, merged under the inverse mask). Every run ends after its requests, so the
verifier runs with stuck-state detection. Only the state in which every
transaction is complete, every credit has returned and every queue is empty may
stay where it is. Any other state from which nothing can move is a deadlock.

The model checks these properties:

- Ownership: the CPU never writes a line that the home has granted to the
  adapter, and the adapter never holds a write for a line that the home does not
  record as granted.
- Data: memory holds the last write, in the home's order, of every line that the
  adapter does not own. A WrBack carries exactly that last write, so a merged
  partial write never overwrites a CPU write ordered before it. RdShared reads
  the last write.
- Order: the home orders a write after every older write of its AXI ID to its
  line.
- Deadlock: every transaction completes.
- Protocol: a message that the receiver's state does not expect is an error,
  and so are a Credit past the limit, a request without a credit entry and a
  snoop past the limit.

It leaves out link reset with rule 12, the second traffic class, illegal AXI
requests, writes with no strobe set, full-set waits and the timing of the
hazard pipeline. The alignment handshake of link reset is checked in the
handshake model. A waiting request issues as soon as its
line is free, and the pipeline model checks how it is woken. Data flits travel
with their header.

Pipeline model
--------------

``model/protocol/pipeline.m`` advances one core clock edge a step. An edge
applies the home messages dispatched at the edge before (a grant sets the
owned bit, a release clears the valid bit and wakes the oldest waiter), then the
decision of the request or snoop in cycle 2, then moves cycle 1 to cycle 2 with
the valid bits, owned bits and tags as they were in that cycle, and finally takes
the arbiter's choice into cycle 1. The arbiter takes a new AXI request, the
woken waiter or a snoop, in any order and with any delay. A flit from the home
carries up to two messages in slot order, and a snoop can reach cycle 1 in the
cycle at whose end the earlier messages of its flit take effect. This follows
the specification's timing, in which the unpacker dispatches at edge 2 and the
valid bit clears at edge 3.

The decision applies the bypasses that the switches select to its sample:
the allocation and the releases made in cycle 1, the ownership taken in cycle 1,
and the releases made in cycle 2 itself. The model uses the set's waiter list as
it stands in cycle 2, which is the sample with the cycle 1 changes applied,
because only the cycle 2 decision changes the list.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Size
     - Model
     - Design
   * - Sets, ways
     - 1, 2
     - 128, 4
   * - Lines
     - 3, so the set can fill
     -
   * - Requests in the pipeline or waiting
     - 3
     - 64
   * - AXI IDs
     - 1
     - 256
   * - Snoops
     - 1 at a time
     - 16
   * - Requests a round
     - 4, then the tables must be empty and the round starts again
     -

The model checks that a request is never issued for a line that has an entry,
that an allocation never writes over a valid entry, that a write never issues
ahead of an older write of its ID to its line, and that a snoop is never answered
while its line is owned by the messages before it. The verifier runs with
stuttering detection, so a request or snoop that waits for a release that has
already happened shows up as a state that only repeats itself.

It leaves out the set index (there is one set), the transaction engine after
the issue (a request leaves its slot when it issues), data, and the difference
between RdOwn and MkOwn. The home may answer at once, which only adds cases.

Handshake model
---------------

``model/protocol/handshake.m`` contains two sides that keep the rules of link
reset (Interface, section Link reset) and one ordered wire in each direction.
Each side holds its link state (down, aligning, running), whether its receiver
is aligned, the number of alignment flits that it has sent since its entry into
link reset, the count of its first four flits, its echo, and whether it trusts
the other side, has sent an acknowledged flit and has taken an acknowledgement.
An alignment flit carries "alignment received", its sequence number, "echo
valid" and the echo. The normal flits of a running side are one kind of token,
which the other side ignores. Any interleaving of sends and deliveries is a
legal link delay. A side starts to run in a step of its own, so further
alignment flits may follow its acknowledged flit, as in the design.

The genuine causes of link reset are a link reset request (software, a credit
error or a protocol error) and a fall of phy_link_up, which holds the side down
until it rises. A run has at most two of them, on either side and at any time,
also while a side is aligning. The other cause is an alignment flit with the
bit clear that arrives while the side runs. Every cause drops the receiver's
alignment, which only adds cases, because the aligner may lock on the next flit
at once. While it searches it may drop any alignment flit, and it locks on the
one that it delivers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Switch
     - At 1
     - At 0
   * - ``ECHO_RULE``
     - Trust and an acknowledgement come only from a current alignment flit
     - Any flit with the bit clear since the entry, the one that caused it
       included, brings trust, and a flit with the bit set is an
       acknowledgement once the side trusts
   * - ``KEEP_ACK``
     - A taken acknowledgement is kept until the next entry
     - An alignment flit with the bit clear that arrives after the
       acknowledgement drops it
   * - ``STAY_CHECK``
     - The check of staying up is on
     - It is off

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Size
     - Model
     - Design
   * - Flits in flight each way
     - 3
     - the transmit FIFO, the lanes and the receive FIFOs
   * - Sequence numbers
     - ages up to 7
     - modulo 256
   * - Alignment flits with the bit clear after an entry
     - 4
     - 4
   * - Genuine causes in a run
     - 2, on both sides together
     - any number
   * - Normal flits
     - one token
     - headers and data

The model keeps every sequence number as its age, the number of alignment flits
that its side has sent since, which is (s - number) mod 256 in the design. The
test for a current flit is then the design's, 1 <= age <= n, as long as no age
reaches the modulus. Ages stop at 7, so a side sends an alignment flit only
while every echo of its own numbers that can still reach it, in the other
side's echo register or on the wire, is younger than 7. This is the model's
bound on the link delay. An echo leaves at most 4 flits old, because the side
that echoes takes the oldest of at most 3 flits on its wire, so a flit can
still wait on its wire while the other side sends 3 more. The count since the
entry saturates at 7, which changes no comparison. In the design the oldest
echo that can arrive is one round trip old, a few tens of flits, well below
256.

The model checks these properties:

- Currency: a received flit is judged current exactly when the other side sent
  it after it had taken a flit of this side's current entry. Two bits on each
  flit and one on each side record this for the check alone, so it tests the
  comparison of ages and its saturation.
- Entries: between two genuine causes, and after the last, the two sides
  together enter link reset on a clear flit at most once.
- Link up: from every state with no genuine cause left, a state in which both
  sides run can be reached. This is rumur's liveness property. Because the
  state space is finite, every run in which each step that is enabled again and
  again is also taken again and again then reaches it. A run in which the
  aligner drops every alignment flit need not.
- Staying up: while both sides run, no alignment flit with the bit clear is on
  its way to either of them, so neither leaves running without a genuine cause
  (``STAY_CHECK``).
- Deadlock: every state has a successor.

Five cover properties must each be reached, or the run fails: a flit refused as
not current, an acknowledged flit refused, a side that restarts right after its
acknowledged flit, an entry on a clear flit with no genuine cause left, and both
sides running with no genuine cause left. Each check fails on a copy of the
model that is broken for it: the currency check when the comparison accepts one
age more, the liveness property when a side can start to run only while causes
remain, and the deadlock check when a running side stops receiving. The checks
of entries and staying up fail in the variants below.

The model leaves out the four groups and their skew, so an alignment flit
arrives whole and the aligner only drops whole flits. It also leaves out a loss
of alignment in link reset without a cause, which clears the bit without an
entry, flits lost or corrupted on the wire, a transmit or core reset, which sets
the sequence number back to 0, the 256-cycle fallback of the earlier rule, the
counters and the cycle timing of the link state. A side that is down may send
alignment flits with the bit clear or none.

Results
-------

Each run below is ``model/protocol/run.sh`` on the 15-core machine, with rumur
v2025.02.02. The whole script took 4 minutes 5 seconds, of which about 110
seconds went into generating and compiling the verifiers. A second run while
other jobs loaded the machine took 6 minutes 54 seconds, with 107, 82 and 94
seconds for the three passing variants, which is still well inside the limit.

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 10 14 10

   * - Variant
     - Switches
     - Expected
     - Result
     - States
     - Time
   * - message
     - rules as specified
     - pass
     - pass
     - 42,948,730
     - 68 s
   * - message-literal-snoop
     - SNOOP_RULE=0
     - fail
     - deadlock
     - 8,667
     - 0 s
   * - message-flit-start
     - SNOOP_SLOT_ORDER=0
     - fail
     - CPU write while the adapter owns the line
     - 12,940
     - 0 s
   * - message-no-rule-11
     - WAITER_ORDER=0
     - fail
     - write overtook an older write
     - 344,148
     - 1 s
   * - message-no-rule-7
     - HOME_WRBACK_IN_SNOOP=0
     - fail
     - deadlock
     - 329,048
     - 0 s
   * - pipeline
     - every bypass, releases of cycle 2 included
     - pass
     - pass
     - 2,277,246
     - 32 s
   * - pipeline-wake-after
     - SAME_CYCLE_RELEASE=0, WAKE_AFTER_CLEAR=1
     - pass
     - pass
     - 2,197,695
     - 32 s
   * - pipeline-cycle-1-only
     - SAME_CYCLE_RELEASE=0
     - fail
     - deadlock
     - 71,639
     - 0 s
   * - pipeline-no-owned
     - BYPASS_OWNED=0
     - fail
     - snoop answered while its line is owned
     - 91,267
     - 0 s
   * - pipeline-no-release
     - BYPASS_RELEASE=0
     - fail
     - deadlock
     - 302,624
     - 1 s
   * - pipeline-no-alloc
     - BYPASS_ALLOC=0
     - fail
     - allocation over a valid entry
     - 888
     - 0 s
   * - pipeline-no-rule-11
     - WAITER_ORDER=0
     - fail
     - write overtook an older write
     - 16,129
     - 0 s
   * - handshake
     - rules as specified
     - pass
     - pass
     - 4,506,326
     - 64 s
   * - handshake-keep-ack
     - KEEP_ACK=1
     - fail
     - a clear flit on its way while both sides run
     - 2,079,743
     - 12 s
   * - handshake-old-rule
     - ECHO_RULE=0, KEEP_ACK=1, STAY_CHECK=0
     - fail
     - second entry on a clear flit after one cause
     - 93,387
     - 0 s

The handshake rows come from ``taskset -c 10-13 model/protocol/run.sh handshake
handshake-keep-ack handshake-old-rule`` on four cores of the same machine,
which took 83 seconds while a testbench run shared those cores.

For a failing variant the state count is the number explored before the error,
and it changes from run to run because the verifier is multi-threaded. So does
the counterexample, which is then often longer than the shortest one. The
counterexamples below are the shortest, from the same variants generated with
``rumur --threads 1``.

Counterexamples
---------------

Message model, literal snoop rule (deadlock). The adapter sends RdShared for
line 0 and the home puts it in its read VC. A CPU write to line 0 arrives, the
home orders it first and sends a Snoop of line 0. The adapter holds the snoop,
because line 0 is held. The home waits for the SnpResp, and the RdShared waits
behind the CPU write.

Message model, snoop judged at the start of its flit (ownership). The adapter
sends MkOwn for line 0 and the home answers CompOwn. A CPU write to line 0 makes
the home send a Snoop, and CompOwn and Snoop share one header flit. Judged before
the CompOwn, the snoop finds no response and the adapter answers at once. The
home then writes the CPU's line while the adapter owns it, and the adapter's
WrBack would overwrite it.

Message model, without rule 11 (order). A read of line 0 issues. A full write A
of line 0 (ID 0) waits for it. CompData releases the line and the read sends R.
A full write B of line 0 (ID 0) arrives before A has entered the lookup again,
finds the line free and issues, so MkOwn of B reaches the home before MkOwn of A.

Message model, without rule 7 (deadlock). A full write of line 0 gets CompOwn,
sends WrBack and then B. A CPU write to line 0 makes the home send a Snoop. The
home holds the WrBack while its snoop is open, and the adapter answers the snoop
only after WrAck.

Pipeline model, releases of cycle 1 only (deadlock). A read of line 0 issues at
edge 3, and a second read of line 0 enters cycle 1 at the same edge. Its
CompData is dispatched at edge 4 and clears the valid bit at edge 5. The second
read decides at edge 5 from its sample (valid) and the changes of edge 4 (none),
so it waits. The release at edge 5 woke the waiters of the set as they were
before, which did not include it, and nothing is left to release. A re-entering
waiter and a snoop fail the same way when their decision falls on the edge of
the release.

Pipeline model, without the ownership bypass (ownership). A write of line 0
issues in way 0. The home sends CompOwn and a Snoop of line 0 in one flit, and
the snoop enters cycle 1 at once. The grant sets the owned bit at the end of that
cycle, the snoop's sample does not have it, and the snoop is answered at once.

Pipeline model, without the release bypass (design review case A). A read of
line 0 issues. Its CompData clears the valid bit at the end of the next read's
cycle 1. The next read, of line 0 too, decides from its sample and waits for an
entry that is gone.

Pipeline model, without the allocation bypass (design review case B). Two reads
of line 0 enter cycle 1 on consecutive edges. The first issues in way 0. The
second decides from a sample taken before that allocation, finds no entry for
line 0 and issues again. When the second request is for another line of the set,
it writes over way 0 instead.

Pipeline model, without rule 11 (order). A read of line 0 issues. Write A of
line 0 waits behind it. Write B of line 0 (same ID) decides at the edge where
the read's release takes effect, finds the line free and issues before A.

In the handshake counterexamples the sides are 0 and 1, and each side numbers its
alignment flits from 0.

Handshake model, acknowledgement kept until the next entry (staying up). Both
sides send flits 0 to 3
with the bit clear. Side 1 sends flit 4 with the bit set and echo 3, which is
current at side 0, and side 0 takes it as its acknowledgement. Side 1 then
restarts on a link reset request and sends flits 5 to 8 with the bit clear and
no echo. Side 0 takes flit 5 while it is still aligning, which is no cause, and
keeps the acknowledgement. It sends its own flit 4 with the bit set and echo 5,
takes flit 6 and runs. Side 1 takes that flit 4. Its echo names flit 5 of side
1's current entry, so it is current, and side 1 takes it as its
acknowledgement, sends flit 9 with the bit set and runs. Both sides now run
while side 1's flits 7 and 8 (clear) are on their way to side 0.

With ``STAY_CHECK`` at 0 the same variant fails the check of entries. Side 0 runs
on the acknowledgement as before, but ahead of flit 6, which then starts link
reset at side 0, the one count of Link control. Side 1 still takes side 0's flit 4, sent before that entry, as a
current acknowledgement and runs, and side 0's flit 5, the first of its new
entry, starts link reset at side 1 as well. Side 1 can also take that flit 5
while it is still aligning and echo it in its flit 9, which makes flit 9
current for side 0's new entry. Side 0 then runs on flit 9 and meets side 1's
clear flits in turn, so the steps repeat with the roles swapped.

Handshake model, earlier rule (second entry). Both sides send flits 0 to 3 with
the bit clear. Side 1 sends flit 4 with the bit set. Side 0 takes it, sends its
own flit 4 with the bit set and runs. Side 1 restarts on a link reset request
before it has taken side 0's flit 4 and sends flits 5 to 8 with the bit clear.
Flit 5 starts link reset at side 0, the one count of Link control. Side 1 then
trusts side 0 on its flit 3 (clear) and takes its flit 4 (set) as the
acknowledgement, although side 0 sent both before it ran. Side 1 sends flit 9
with the bit set and runs, and side 0's flit 5, the first of its new entry,
starts link reset at side 1. Side 1's flits 7 to 9, sent before it ran, are
still on their way to side 0, so the same steps can follow with the roles
swapped.

What the models found
---------------------

The message-level rules hold. Under rule 6 with slot order the message model
passes, and each of rules 6, 7 and 11 and the slot order is needed, because
removing one gives a counterexample.

The pipeline as specified does not hold. The request pipeline section lets the
decision apply the allocations and releases made in cycle 1. Two more changes
are needed, and the ``pipeline`` variant passes with both:

- A release made in cycle 2, at the edge of the decision, must also be applied
  (variant ``pipeline-cycle-1-only`` fails without it). The alternative that also
  passes (``pipeline-wake-after``) wakes the oldest waiter, and answers a snoop
  waiting for the entry, one edge after the valid bit clears, from the list as
  it stands then. That costs the release path one cycle.
- Ownership taken in cycle 1 must be applied to the sample as well (variant
  ``pipeline-no-owned`` fails without it), or a snoop must enter cycle 1 no
  earlier than the cycle after the grants of its own flit take effect.

When a release and an allocation hit one entry at the same edge, the allocation
wins, so the entry stays valid.

The link reset handshake as specified holds (variant ``handshake``). The echo
stops a side from taking flits of the other side's earlier handshakes, and a
taken acknowledgement is dropped when an alignment flit with the bit clear
arrives after it, because that flit shows that the other side has restarted
since. A side that has already sent its own acknowledged flit can still run
before that clear flit arrives, and the flit then starts link reset with the
one count of Link control. Kept until the next entry instead (variant
``handshake-keep-ack``), the acknowledgement lets a side run on it when the
other side restarts right after sending it. Its own acknowledged flit echoes
the other side's new entry, so the other side runs on that flit too, and the
clear flits of the new entry, still on their way, then reset the link a second
time.

The earlier rule, in which any clear flit since the entry brings trust, fails as
expected (variant ``handshake-old-rule``). A side trusts the clear flits and
takes the acknowledged flit that the other side sent before it last started to
run, and the two sides take turns to enter link reset on each other's clear
flits.

Decisions the specification left open
-------------------------------------

The models rest on these choices, which the specification does not state:

- The home serves each VC in order and orders a CPU write and an adapter request
  to one line either way. It returns a Credit when it takes a request from its
  VC buffer.
- The packer sends a request only when the response queue is empty, which is
  the order within one header flit.
- A snoop that waits is answered at the release of its line, and the adapter
  answers every snoop with no copy.
- The wake of the oldest waiter has no effect when that waiter is already on its
  way through the lookup. If it then finds its line still held or the set full,
  it waits again at the head of the set.
- When the oldest waiter issues, the next waiter is not woken. It waits for the
  next release in its set, even when its own line is free.
- A new request takes the lowest free way of its decision's view.
- A flit with two releases wakes the same oldest waiter twice.

Testbench cases
---------------

Each counterexample is a testbench case. Lines of one set are 8 KiB apart.
Where a case depends on the cycle in which a request meets a release, run it
once for each offset of the AXI handshake from 4 cycles before to 8 cycles after
the completion leaves the receive FIFO.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Stimulus
     - Expected
   * - Snoop of a line whose request has had no response
     - AXI read (and, separately, partial write) of line X. The link partner
       withholds the response and sends Snoop of X, then CompData.
     - SnpResp before any response, then the transaction completes with OKAY
   * - Snoop in the flit of the grant
     - AXI full write of X. The link partner sends CompOwn of X in slot 0 and
       Snoop of X in slot 1 of one header flit. Repeat with CompData of a RdOwn,
       with other slot pairs, and with the Snoop 1 to 3 flits later.
     - WrBack of X, then SnpResp only after the link partner's WrAck
   * - Snoop while the WrBack is out
     - AXI partial write of X. After the WrBack, the link partner sends Snoop of
       X and holds WrAck for 50 cycles.
     - No SnpResp before WrAck, SnpResp after it
   * - New write against a waiting write
     - AXI read of X (ID 1) with CompData held. Full write A of X (ID 0) waits.
       The link partner sends CompData, and full write B of X (ID 0) is sent at
       each offset.
     - MkOwn of A before MkOwn of B, B responses of A then B, memory holds B
   * - Request in the cycle of a release
     - AXI read of X, then a second read of X at each offset from the CompData
       of the first. Repeat with a second request of X already waiting, a read
       of X plus 8 KiB whose CompData wakes it first, and the CompData of X at
       each offset after that wake.
     - The second RdShared leaves within 100 cycles of the CompData
   * - Snoop in the cycle of a release
     - AXI full write of X, CompOwn, WrBack. The link partner sends WrAck of X
       and, 0 to 3 flits later, Snoop of X.
     - SnpResp within 100 cycles of the WrAck
   * - Back-to-back requests to one set
     - Two AXI reads of X on consecutive cycles, then reads of X and of X plus
       8 KiB on consecutive cycles.
     - One RdShared of X at a time, both lines of the set issue and complete
   * - Restart right after an acknowledged flit
     - The link partner keeps the adapter's link reset rules and restarts right
       after its first alignment flit with the bit set. Repeat with the
       partner's receive delay near zero and near the adapter's, with the
       restart after its second and third such flit, and with the partner
       entering link reset a few flits ahead of the adapter, so that its
       acknowledged flit and its first clear flits arrive before the adapter
       has sent its own acknowledged flit.
     - LINK_RESETS of both sides together grows by at most one more than the
       causes that arrived while the link ran, and the link is up within a few
       microseconds and stays up
   * - Clear flits after a taken acknowledgement
     - The adapter restarts while the link partner already trusts it, so the
       partner's first flit that echoes the new entry carries the bit set, and
       the partner restarts right after it. Repeat with the partner's receive
       delay near zero and near the adapter's, and at two points of the beat
       between the lane and core clocks.
     - The adapter echoes the partner's first clear flit while it aligns,
       LINK_RESETS grows by the first cause alone, and the link is up within a
       few microseconds and stays up
   * - Entry on a clear flit at each offset
     - Both sides enter link reset 0 to 18 ns apart, in half core cycles, and
       two CTRL.LINK_RESET writes about 10 ns apart.
     - As above
