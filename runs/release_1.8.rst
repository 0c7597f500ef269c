Release 1.8
===========

Release 1.8 is the hand-off of layout r99, built from commit 4a9f883 (issue
43). Its RTL keeps read data that looks like Align words, and a receive
FIFO's overflow in link reset, from causing a second link reset: the packer
sets "alignment received" only 16 flits after the aligner's lock, the
search compares whole sequence numbers, and only words with bits 29:0 clear
count as Align words. The flow gives each forwarded clock edge a delay
inverter of its own after core_clk's routed balance, and the routed ECO
takes out or shrinks hold buffers on paths that still miss setup. The
sign-off command gives SIGNOFF PASS. The block is still not signed off
against the specification, because one of the project's own checks
misses: tx_clk at the TX pins, 170.0 to 178.5 ps at SS against 150 ps
(signoff/pending).

Commands, from a clean clone of commit 4a9f883 with build/ empty, in a
folder whose parent also holds the specification's locked limits::

  make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 4-9" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it and the sign-off with ``-j 6``
on cores 4 to 9, from 07:26 to 08:42 UTC. ``signoff run signoff/cioa.toml
--release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2, for the clock table's eight TX pin rows alone

The figures are those of runs/r99.rst, runs/lanes_r99.txt,
runs/clocks_r99.txt, runs/macro_paths_r99.txt, runs/model_r99.txt and
runs/signoff.csv (written by that run's --record). The later commits change
documents, run records, pictures and the spare table (doc/spares.csv); no
input of the layout and no check or limit of the sign-off.

Issue 43, item by item:

1. One look-alike word followed by a second link reset: closed. Test: the
   bench's lookalike_line, in the sign-off's run
   test=linkreset+lookalike+lookalike_stream+lookalike_line, reads back a
   line holding one Align look-alike word (any number, reserved bits clear
   or random) in each group's bytes of either data flit, with the partner
   sending the CompData header 3 to 10 lane clocks ahead of its first
   alignment flit, so the word reaches the aligner 1 to 10 ns ahead of it
   (16 trials; the header needs three lane clocks for itself and the two
   data flits, so 1 and 2 ns of header lead cannot occur). Each trial needs
   LINK_RESETS one higher, one entry and one start to run at the partner,
   the open read answered with SLVERR and the line read again with the
   word. Release 1.7's RTL fails 13 of the 16 trials when the test runs
   alone and all 16 in the sign-off's run; this RTL passes, and in that run
   the adapter first took partner alignment flit 0 to 4 after the entry
   (r99's sign-off, bench 20 of 20 items, faults 6 of 6).
   lookalike_stream passes and runs in the sign-off. The fault
   tests/cases/bench/alignment_reported_at_lock.patch (alignment reported
   at the lock) fails it with LINK_RESETS 2 higher. The interface page's
   receiver paragraph states what such read data and an overflow in link
   reset cost. The echo is taken as before, so the adapter's share of the
   echo budget is unchanged. Found on the way and mended: with the low four
   bits compared, a group that a hold left more than seven numbers behind
   was taken to lead, and the link did not come up
   (tests/cases/bench/trail_window_of_seven.patch, caught by make
   bench-cases). Listed and open: read data whose words in one group all
   have the form of Align words with the reserved bits clear, streaming at
   the link reset, gives one link reset but makes the adapter take the
   partner's alignment flit 13 to 15 after its entry in some groups, over
   the bench's bound of 11 (``make bench-misses``).
2. Every TX pin within 181.6 ps at SS: met, 170.0 to 178.5 ps (tx_fwd_clk2
   178.5 ps), with every other target met: setup +6.5 ps and hold +6.5 ps
   (estimates, as the register files' view is typical only), core_clk's
   skew 73.3 ps at SS, the TX window +9.7 and +13.4 ps, the streams 2.500
   and 2.412 at a 75 ns home, the latencies 9 and 6, the models within
   0.6 ps. Still open against 150 ps (signoff/pending).

The metal-only ECO stage is unchanged. Its rehearsal patches
(eco/rehearsal.eco, eco/rehearsal.patch) were written against release 1.4
and run at commit 305e5e7 (tag release-1.4); they were not run on r88, r91,
r96 or r99, and neither ``make signoff`` nor CI runs them.
