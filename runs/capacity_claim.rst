Capacity claim
==============

The review of the RTL mends left one bound conditional (design review R8-2). A new
request that had taken its host's place in a bank queue, refused only for
issue-queue room, gave the place up at any later try that C2 refused for capacity.
With fewer than ten tracker entries available, only the first requester in a
rotating order that advanced every cycle could reserve, so the request's retries
could fall on the wrong turn again and again, and its wait had no bound. The copy
engine had its own rule for the same shortage (the copy turn, with the starved
marks of the hosts).

Rule
----

The capacity order now stops at a claim (specification, pipeline step 5):

* A slot that capacity refuses, and that is not parked on a match or the window,
  opens a claim for its requester if none is open.
* The rotating order stops at a requester with an open claim. The claim ends
  when its slot is parked on a match or the window, is seen unmapped, or has
  passed C2 and had its C4 decision, unless the allocation ring refused it there.
  The order moves on in the cycle of the close.
* While the order stands at a claim, every other request reserves only while two
  entries remain available after its need, and plenty takes twelve available
  entries in place of ten.
* When a claim ends, the order goes to the next open claim, the copy engine's
  and the hosts' in turn, and among the hosts in round robin.
* The copy engine takes part like a host. A match does not end its claim, but in
  the cycle after one its line is not first and needs no spare.

Once two entries are available, the claiming slot has capacity at every try, so
it keeps its bank queue place until it passes. This replaces the copy turn, the
starved marks and the copy gate, and it adds five claim registers, the hosts'
claim slots, two settle stages and the order's round-robin state to the tracker.

In its first form the order walked all five requesters and stopped at each open
claim, so a move under a shortage had one claim in five. The sign-off command's
coverage and mutant builds of ``copy_under_load`` then ran past the run's
20,000-cycle allowance (watermark 240 and 250 of 256), while the project's own
build passed. With the copy engine's and the hosts' claims in turn the move of
that run takes 5,473 to 6,660 cycles at seeds 1 to 12, and a unit check shows
the copy line taking every other claim against three hosts (9 of 34 on the
first form).

A review of the first form by a reader with no part in it (design review R9-1 to
R9-5) found that a match ended the copy engine's claim, that the claim closed at
the C2 pass although the ring could still refuse the slot at C4, that the order
stayed a cycle at a closed claim, and text faults. All are mended, each with a
unit check that fails without its mend. R9-3 stays open: a host has one claim,
so another slot of the host that capacity refuses waits until it takes the
claim, and the host's later requests can take it first.

Runs
----

``new_below_ten`` and ``copy_below_ten`` were written from the specification by
an engineer who did not write the RTL. ``new_below_ten`` sends new requests one at
a time into two hosts' write streams to their bank while 14 of the 16 entries wait
on late BISnp answers and a fourth host streams writes to another bank, and holds
each to the claiming slot's bound (2,861 to 5,347 cycles). ``copy_below_ten`` runs
four moves under the same shortage. Figures are from the RTL of ``1c6eb39``
unless a row names ``fa11706``, the RTL of this state, which differs in the order
of claims only.

================================================ ==========================================
Check                                            Result
================================================ ==========================================
``new_below_ten``, longest wait                  120 cycles; 130 over seeds 1 to 8
``new_below_ten`` on the tracker of ``e557f57``  fails in round 0 (3,827 cycles against 3,629)
``copy_below_ten``, longest gap                  90 cycles; passes on ``e557f57`` too (40)
``make bench``, ``fa11706``                      36 of 36
``make unit``, ``fa11706``                       5 of 5; tracker 160 checks
``copy_under_load``, ``fa11706``                 move of 256 lines in 5,473 to 6,660 cycles
``order_passes_claims``                          caught by ``new_below_ten`` (round 1), also on ``fa11706``
``no_spare_for_claim``                           caught by ``new_below_ten`` (round 0), also on ``fa11706``
``copy_waits_for_host_claims``                   caught by ``copy_under_load``, also on ``fa11706``
================================================ ==========================================

The run ``copy_claim_share`` (``7d1cc0e``) checks the copy engine's share of the
claims, which ``copy_below_ten``'s gap bound cannot see: between the first and
the last of N copy reads only a bounded number of host writes may reach the
channels. Its first bound was N + 1 = 49 for N = 48, one host claim between two
copy lines. At ``7d1cc0e`` it saw 32 to 47 host writes a move and at most one
between two copy reads, over ``+seed=1`` to ``8``, ``+verilator+seed+2`` and
``3``, rotations 1 to 3 and a start of all ones. The first form's order
(``order_walks_requesters``) gave 116 to 156 a move and up to four between two
copy reads at the same eight seeds, and failed in every move. ``make bench``
passed 37 of 37 (26.6 s, three jobs).

Bounds after design review R9-6
-------------------------------

The cycle model's order checks found that a claim that opens where a step of the
order left it is taken without a turn, so the copy engine can wait behind two
host claims and a host behind four (design review R9-6). The specification took
the longer waits at ``b2f2017``, and at ``cbe4f80`` the bench followed:

=========================================== ======================== ========================
Figure                                      before ``cbe4f80``       ``cbe4f80``
=========================================== ======================== ========================
``new_below_ten`` bound, D of 192 to 320    2,861 to 5,347 cycles    3,561 to 6,431 cycles
``new_below_ten`` longest wait              120 cycles, 130 over     125 cycles, 132 over
                                            ``+seed=1`` to ``8``     ``+seed=1`` to ``8``
``copy_claim_share`` bound, N = 48          N + 1 = 49               2N + 2 = 98
``copy_claim_share`` host writes a move     32 to 47                 32 to 47
``order_walks_requesters`` on it            116 to 156 a move,       116 to 156 a move,
                                            fails every move         fails all 32 moves
``make bench``                              37 of 37, 26.6 s         37 of 37, 28.2 s
=========================================== ======================== ========================

The earlier figures of ``new_below_ten`` are those of the RTL of ``1c6eb39``
above, where its longest wait was also 120 cycles at rotations 1 to 3, and those
of ``copy_claim_share`` and ``make bench`` are of ``7d1cc0e``. At
``cbe4f80`` ``order_passes_claims`` and ``no_spare_for_claim`` still fail
``new_below_ten`` (rounds 1 and 0), and the tracker of ``e557f57`` fails it in
round 0. No move of ``copy_claim_share`` shows two host writes between two copy
reads, so the run does not drive the longer wait.

Layout
------

The layout is a new run of the flow at four threads on the RTL of ``fa11706``. No
ECO or metal-change script was needed. The first form of the claim (RTL of
``5ae6aea``) was laid out too, and is shown for its placement figure.

=================================== ================= ================= =================
Figure                              ``c611d22``       ``5ae6aea``       ``fa11706``
=================================== ================= ================= =================
Synthesized cells                   140,766           142,184           142,337
Placement setup, ideal clocks       +24.5 ps          -86.0 ps          +24.1 ps
First global route, overflow        633 tracks        372 tracks        284 tracks
Detailed route violations           0                 0                 0
Setup / hold, flow's extraction     +25.7 / +12.0 ps  +14.2 / +12.1 ps  +24.1 / +10.4 ps
Insertion delay, slow / fast        344.1 / 228.7 ps  345.4 / 228.9 ps  330.2 / 221.5 ps
Skew, slow / fast                   25.4 / 28.6 ps    25.1 / 26.5 ps    19.9 / 26.7 ps
Port spread, slow / fast            17.1 / 15.9 ps    14.6 / 13.5 ps    10.8 / 13.0 ps
=================================== ================= ================= =================

The layout of ``5ae6aea`` missed setup at placement by 86 ps on paths that the
claim does not touch: the hosts' reverse decode (``u_host3.snoop_addr`` to
``bisnp_addr``), the decoders' C1 to C2 paths and one C2 event into a host's
parked slot. The netlist of ``fa11706``, which adds a few registers to the
tracker, places those paths at +24.1 ps. Placement slack on this design moves by
tens of picoseconds between netlists that differ in unrelated logic, so each
figure is of its build only.

What was not checked
--------------------

* R9-3: a host's other slots are bounded only by its own traffic. No run drives a
  host that sends several requests of one bank while it claims.
* The copy engine's claim across a match is checked by the tracker unit test
  alone; ``copy_below_ten`` moves unowned lines.
* ``new_below_ten`` allows 5 cycles a claim for the order to move from one claim
  to the next, a figure that the specification does not give.
* No bench run catches the first form's order (one claim in five for a move);
  the tracker unit test does. The later run ``copy_claim_share`` catches it
  (``tests/cases/bench/order_walks_requesters.patch``, ``doc/verification.rst``).
* The cycle model's liveness pass with this order did not end within its limit;
  its safety search (about 10.3 million states) found no error
  (``doc/models.rst``).
