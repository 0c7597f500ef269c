Write stream with a fast home
=============================

The workload run of commit 0dc5a35 ended with a write stream whose home
answers in 40 ns at the pins, and that stream measured 3.727 lane clocks per
line against the limit of 2.5, while the same stream with the home at 75 ns
measured 2.500. These bench runs found the cause and decided the RTL change of
commit ac9e3e4. Each was a Verilator build of the bench with a monitor bound
into the packer (launches, slots and data slots per launch, FIFO level), kept
outside the repository.

Cause
-----

Over 600 ns of the 40 ns stream, a header flit left with 1.65 slots and 0.86
write-backs on average, against 4.00 and 2.00 in the 75 ns stream, whose FIFO
stood at 13 flits. A cycle trace showed two phases that took turns. In one,
write-backs queued at the packer and left one or two to a header flit with no
request beside them. In the other, no write-back was pending, and each request
left alone in a header flit, one every two core cycles, as AW arrived. The
write-backs came in bursts because they were picked by slot number: the
write-backs of younger writes went first, their B waited for the oldest write
of the same ID, and the slots then came free together when that write's
write-back finally left. The fast stream's slots lived 181.7 ns from AW to B,
114 ns of it after the grant.

A first idea, to hold a partial header flit back until the FIFO ran low, was
judged on the same runs and made things worse (4.2 to 7.5 lane clocks per
line, also at 75 ns), because it delayed the requests that the slots' round
trip waits for. It was dropped.

Fix and figures
---------------

The transaction engine now picks the write-back of a chain head (the oldest
open write of its ID) first. The packer holds a partial header flit back only
while the FIFO has no room for a whole five-flit sequence, when the link has
at least 11 flits to send anyway.

.. list-table::
   :header-rows: 1

   * - RTL
     - 75 ns home, write
     - 40 ns home, write
     - slot life at 40 ns
   * - 0dc5a35
     - 2.500
     - 3.727
     - 181.7 ns
   * - chain heads first only
     - 2.500
     - 2.540
     -
   * - ac9e3e4 (both)
     - 2.500
     - 2.533 (run test=fast_home, from reset)
     -

The 40 ns figure was 2.680 when that stream followed the 75 ns streams in one
run. The fast-home stream now has a run of its own, test=fast_home, so that the
workload run, which gives power its activity, holds the specification's two
streams alone. The run still fails: the first 48 requests leave together, and
the bursts of grants and write-backs that follow take several round trips to
settle, while the limit of 2.5 is also the link's own limit and leaves no idle
flit over lines 100 to 250. It stays in signoff/pending.

The read stream stayed at 2.400, every other run passed, and the project's
latency check still gave 9 and 6 core cycles.
