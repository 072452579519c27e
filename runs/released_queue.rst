Review of the bank's rule for released requests
===============================================

The bank fix of ``runs/eviction_hang.rst`` reads released requests first and
keeps a queue of refused requesters. An independent review of its text found
five faults and two low findings (``doc/design_review.rst``, rows R5-1 to
R5-7). Reading the RTL of the fix against each, three failing cases could happen
in the design and the rest were faults of the text only:

* A requester left the bank's queue when the bank read for it. A released
  request that C2 then parked for issue-queue room was no longer protected, and
  new requests of other hosts could take each place that the channel freed while
  it was away from C2 (R5-2).
* The bank read for any released request of the first queued host, so a second
  released request of that host in the same bank could take its turn (R5-4).
* A released request was decoded again at C1. After a decoder change it could
  complete as unmapped, and its entry and pending way then stayed forever (R5-5).

Fix
---

Any failure of a released request at C2 now puts its requester in the bank's
queue, with the slot of that request, and the requester leaves only when that
slot passes. The bank reads only for the named slot of the first requester. The
queue's update takes the C2 decision, and the bank's choice still uses only
registered state and the set compare. A released host request takes the line of
its entry at C2, is never unmapped or steered, and is compared with no entry.
The host ports learn from the banks which of their parked slots head a queue
and send those first, so the time between two tries of a head falls from 67 to
11 cycles. The specification derives the bound up to the pass, 67 + 5D cycles
from the release for a request that takes its host's place, where D is the time
in which a channel accepts 16 lines. Several released requests of one host in one
bank still take the place in the order of the host port's retries, which is open.

The cycle model carries the new rules. The seeded faults
``model_pipe_leave_on_read`` and ``model_pipe_released_capacity`` are caught,
and the directory, tracker and host port unit tests gained checks that fail on
the RTL without the rules.

Results
-------

========================================== ====================== =========================
Check                                      bank fix (``f76f1fb``) this change (``bb9f40b``)
========================================== ====================== =========================
``eviction``, simulator seeds 1 to 60      60 of 60               60 of 60
every run of ``tb/runs.txt``, seeds 1 to 8 144 of 144             144 of 144
``make bench TB_THREADS=3``                18 of 18               18 of 18
``make test-bench-faults``                 not run                6 of 6 caught
``make unit``, ``make test-unit``          5 of 5, fault caught   5 of 5, fault caught
``make xcheck``                            pass                   pass
cycle model states                         4,865,753              6,181,522
cycle model time, 2 threads                119 s                  180 s
placement worst setup                      +14.7 ps               +16.6 ps
placement TNS                              0                      0
placement worst hold                       +15.8 ps               +8.7 ps
placement trial route overflow             394 tracks             143 tracks
synthesized cells                          138,589                141,146
========================================== ====================== =========================

The two placements are not a like-for-like comparison. The bank fix was placed
on main's floorplan, and this change on the south-edge floorplan of branch
``candidate``, whose own placement we have not run. Both are
``make place place-report FLOW_THREADS=3`` on this machine. The report of this
change:

.. code-block:: text

   worst slack max 16.6
   tns max 0.0
   worst slack min 8.7
   Design area 40752 um^2 73% utilization.
   [INFO GRT-9038] Overflow: 143 tracks on 142 gcell edges, 0 edges short of tracks.

Its worst path runs from a directory macro of bank 3 through SEC-DED to the C4
presence register, outside the changed logic. The next, at +17.0 ps, runs from the
tracker's C2 result to host 3's precomputed parked slot, through the new
ranking of head slots. The other new registers place at +26.6 ps (the banks'
queue bits), +26.9 ps (named slots) and +29.3 ps (queue order), all of which take
the C2 decision, and a bank's C3 request register at +29.8 ps. The change adds
2,557 synthesized cells (1.8%), which we have not broken down by unit. The bank
fix and branch ``candidate`` have the same RTL and synthesis inputs, so the
138,589 cells of ``f76f1fb`` are also candidate's count.

An earlier form of the change (``b8010eb``), which gated the tracker's place and
ring compares for released requests inside each compare, gave 143,380 cells and
placed at +14.3 ps. It also passed the 204 runs above. That form broke the bench
fault patch ``ring_unmatched``, so we moved the gate after the compares.

The bench figures are unchanged: one host 0.800 beats a cycle, four hosts 2.000,
copy 2.000 cycles a line, owned ratio 67.294 x 16 / 1,108.6 = 0.971, 8 cycles
host to media.

What was not run
----------------

* No clock tree, routing, equivalence, mutants, coverage or sign-off of this
  change.
* No bench run aims at the reviewed cases: a released request parked for
  issue-queue room while other hosts stream to its bank, two hosts holding
  released requests of two banks, several released requests of one host in one
  bank, and a decoder disabled while a request waits on its entry.
* The order among one host's released requests of one bank follows the host
  port's retries, so the bound of that case grows with the host's later releases
  of the bank. It has no test.
