Directed runs of the bank queue review
======================================

The review of the bank's rule for released requests (``doc/design_review.rst``,
rows R5-1 to R5-7) left four rows covered by unit tests and model faults only:
a released request parked for issue-queue room (R5-2), two hosts holding
released requests of two banks (R5-3), several released requests of one host in
one bank (R5-4), and a decoder changed under a waiting request (R5-5). The
mutant check at ``1d0add8`` also left one survivor that its table does not
explain, mutant 104, which breaks the order of bank 6's queue. We wrote a bench
run for each and a fault patch of one to four lines that each must catch. The
bench is written from the specification and the interface, and the RTL was not
changed.

What the runs found
-------------------

On this RTL every new run passes, and every released request reaches its channel
far within its bound (``doc/verification.rst``, directed runs of the bank queue
review). The bounds are loose, because D, the time in which a channel accepts 16
lines, is large while a run holds the channel low. Each run was seen to fail on
its patch, and ``released_order`` on a scratch copy with mutant 104:

.. code-block:: text

   released_leaves_on_read: caught, +test=released_room (CHECK FAILED cycle 15244: line 004600a6: no request reached its channel 2130 cycles after the last BIRsp of its entry in cycle 13113)
   released_lowest_first: caught, +test=released_banks (CHECK FAILED cycle 6465: line 00432081: no request reached its channel 1939 cycles after the last BIRsp of its entry in cycle 4525)
   released_any_slot: caught, +test=released_siblings (CHECK FAILED cycle 4867: round 0: host 0 line 004640cb reached its channel in cycle 4734, before line 004640c3, which held the host's place, in cycle 4746)
   released_decoded_again: caught, +test=released_decoder (CHECK FAILED cycle 4733: host 0 Cmp for op 5 of line 004961e0 before the write reached its channel)
   released_steered_again: caught, +test=released_decoder (CHECK FAILED cycle 4736: media 0 host 0 line 004961e0 sent to 000961e0)
   CHECK FAILED cycle 7647: round 6: host 2's released request reached channel 0 in cycle 7515, before host 1's, queued ahead of it, in cycle 7518

Mutant 104 clears ``ahead[2][1]`` of bank 6 whenever host 2 joins that bank's
queue, so host 2 is never put behind host 1. Both can then be at the head, and the
rotation picks between them, so host 1 may lose a read to a later requester but is
still read after a few others. The ports see only the order of reads of different
lines, which the interface leaves free. On a scratch copy of the RTL under
``build/`` with the mutation, ``released_reads``, whose round 2 uses bank 6,
passes at seeds 1 to 8 (10 to 22 cycles in that round). ``released_order`` is
written for it. A first form of that run with three orders a bank did not catch
it, because host 1 and host 2 then met at the front of the queue only when the
rotating priority favoured host 1. With twelve orders a bank, one for each
ordered pair of hosts at the front, it fails in rounds 6, 30 and 78, at rotations
0 and 3 and simulator seeds 1 to 3.

On this RTL ``released_leaves_on_read`` failed ``released_room``. With ready in 1
of 6 cycles the released request waited 1,192 to 1,268 cycles (57 to 84 without
the patch), and with 1 of 8 in round 12 it never passed while the stream lasted.
The RTL mends later moved the patch to ``released_siblings``
(``runs/rtl_mends.rst``).

The first form of ``released_room`` sent six requests of one host, one at a time,
into the stream of writes that fills the issue queue. Its last own read never
took its entry: after 30,000 cycles it had not passed C2 once, and it completed
only when the stream stopped. A scratch copy of the RTL that prints each try at
C2 showed 7,488 tries, every one with the issue queue full. The channel frees a
place every 16 cycles, a write of the stream takes it in the same cycle, and the
read returns every four cycles at a phase that never meets it. The specification
states no bound for a new request, so this is not a fault of the design as
written, but the hosts see a request starve. We kept that form as
``new_behind_stream``, run by hand, and listed it as a miss. ``released_room``
now lets the request take its entry before the stream starts.

Results
-------

================================================ ======================= =======================
Check                                            ``1d0add8``             ``5e904cc``
================================================ ======================= =======================
runs in ``tb/runs.txt``                          19                      24
``make bench TB_THREADS=3``                      19 of 19                24 of 24 (36.9 s)
every run, seeds 1 to 8                          not run here            200 of 200
``eviction``, seeds 1 to 60                      not run here            60 of 60
``make unit``, ``make test-unit``                5 of 5, fault caught    not run (no RTL change)
``make test-bench-faults``                       not run here            11 of 11 caught, and
                                                                         the twelfth alone
mutants, all                                     26 of 30                26 of 30
mutants, control                                 15 of 20                16 of 20 (104 caught)
``new_behind_stream``                            not written             fails (a miss)
================================================ ======================= =======================

The column of ``1d0add8`` is from the first steps of this work, before the bench
changed. In the seed runs ``random_start`` took the seed after its plusargs. The seed runs took 700.6 s of simulation in all, with three at a time.
Both mutant checks are ``signoff run signoff/reloc.toml --only mutants -j 3``
(1,113 s and 1,111 s). The second differs from the first only in mutant 104,
which ``released_order`` catches at rotation 3. The twelfth patch,
``released_steered_again``, covers the moved decoder of ``released_decoder``,
which ``released_decoded_again`` does not reach.

What was not run
----------------

* No run drives a released request behind a victim's entry, a retired-way clear
  in a bank with a queued requester (row R5-6), or a released copy line in a
  bank's queue.
* The bank before the fix does not build with this RTL, so only the patches stand
  in for it.
* ``released_banks`` aims at the deadlocking reading of row R5-3. The host port
  of before that row, which ignores the heads and retries parked slots in plain
  round robin, passes it and the other new runs on a scratch copy with the same
  waits (67 to 105 cycles in ``released_banks``), because the hosts of these runs
  hold few parked slots. Only the host port unit test checks how soon a head slot
  is sent.
* ``new_behind_stream`` fails on this RTL. No change of the design was made or
  asked for here.

The sign-off bench and coverage checks with the new runs pass (coverage 1,698 of
1,699 lines and 684 of 685 branches).
