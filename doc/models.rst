Protocol models
===============

The coherence protocol and the ordering rules of a live region move are checked
by two small Murphi models before the RTL is final. The message model
(``model/reloc_msg.m``) holds the hosts, the directory, the tracker, the copy
engine and every message between them, with the C2 to C4 pass of a request taken
as one step. The cycle model (``model/reloc_pipe.m``) holds the C1 to C4 pipeline
cycle by cycle with its tables, and only the stalls and bypasses that the
specification states. Both run at the smallest size at which requests collide.

``make model`` runs them outside CI. It installs the Debian package ``rumur`` if
it is missing, generates each verifier into ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a 300 s limit. A verifier that
fails to build, times out or reports an error fails the target. Each model runs
twice at the sizes given under Results, and the second file is made from the
first by ``sed`` in ``model/model.mk``.
``make model-faults`` applies each patch of ``tests/cases/model/`` to a copy of
the models and requires the verifier to fail with the message that the patch's
``Expect`` line names.

Message model
-------------

=================== ====================================================================
Part                Size and behaviour
=================== ====================================================================
hosts               2, each with its own HDM map of the region (host 1 names region
                    line k as host line k - 1, so a BISnp built from the wrong map
                    names the wrong line)
region              2 lines, source lines on channel 0, destination lines on channel 1
directory           2 sets of 1 way, a line and its copy in one set
tracker             3 entries, symmetric (scalarset)
issue queues        one bank, one ordered queue per channel, 2 deep
RwD channel         in order per host, 4 deep
host port           2 write slots, ``MAX_HOST_WRITES`` = 1, 2 conflict registers
data                one bit per line; a host store or write writes the complement of
                    the last written value
host activity       2 requests per host (reads, clean evicts, ordinary writes);
                    stores and write-backs follow from ownership and are not counted
=================== ====================================================================

The messages are the M2S Req kinds of the interface (own, shared and current
read, clean evict), RwD (write, write-back with meta invalid, shared or any,
``BIConflict``), S2M NDR (``Cmp``, ``BIConflictAck``), DRS with the granted state,
BISnp (``BISnpInv``, ``BISnpData``, ``BISnpCur``), BIRsp (``BIRspI``,
``BIRspS``), and the media requests and responses through the issue queues. The
hosts keep the rules of the interface. A host with a read outstanding answers a
BISnp for the line with ``BIConflict`` and holds the BIRsp until
``BIConflictAck``. A modified holder writes back and answers after the write's
``Cmp``.

A second run uses one set of one way and 2 entries (``reloc_msg_evict``, made by
``make model`` from the same file). There every caching miss of the other line
evicts, so it covers the victim entry, the entry that holds the new line and the
pending way. The two-set run covers two lines under back-invalidation at once.

Every run ends, because the hosts start only a bounded number of requests. The
verifier runs with deadlock detection on stuck states, and the only state given
a rule that does nothing is the quiet state after the move (every request
complete, every entry free, the move done). Any other state with nothing left to
do is reported as a deadlock, so every request completes on every path.

========================================================== ==============================================
Check                                                      Meaning
========================================================== ==============================================
one exclusive holder, no sharer beside it                  as the hosts see it, per region line
every cached copy holds the last written value             S, E and M copies at the hosts
read returns the last written value                        at the channel, against the value at C2
directory exclusive names one host                         per set
directory covers every cached copy                         a cached line has its presence bit, or an
                                                           entry is snooping that host for it
directory never shares a line held exclusive               no ``DShared`` way for a line a host holds E/M
one entry per line                                         no two valid entries on one device line
write-back at the RwD head finds a slot                    the reserved slot
write-back never waits on a BISnp, an entry or the window  a holder's write-back at C2 passes steering and
                                                           the tracker match
unexpected messages                                        assertions: an ack without a conflict, an
                                                           entry owner that is not waiting, a write-back of
                                                           a line never granted, a released request steered
                                                           away from its entry, no free entry at C4, queue
                                                           overflow
no access to dead data                                     the source of a copied line and a destination
                                                           line before its copy are undefined, and the
                                                           verifier reports any read of them
deadlock                                                   stuck states, as above
========================================================== ==============================================

Cycle model
-----------

============== =======================================================================
Part           Size and behaviour
============== =======================================================================
requesters     2 hosts and the copy engine at C2
directory      one bank, 2 sets of 1 way; set k holds region line k (source or
               destination) and one line outside the region, so misses evict
tracker        2 entries with their reservations, the rotating capacity order and a
               claim for each requester
copy engine    2 lines, watermark, issue pointer, done bits; the first line reaches C2
               in the second cycle, so a host's first read can take it first
hosts          one request at a time through the host port, C1 and C2; 2 requests
               each (``HOST_REQUESTS``, ``SECOND_HOST_REQUESTS``), write-backs not
               counted; a host may hold one line per set; only host 0 writes, and
               only region lines; only host 1 reads the line outside the region,
               and only in set 0
commit         both hosts armed, host 1 after host 0; the redirect stays on for 3
               cycles after the last commit
============== =======================================================================

One rule is the clock. It evaluates C2 for every requester against the tables of
that cycle (steering against the watermark, issue pointer and done bits, tracker
match with the exceptions for a holder's write-back and a released request, the
set check against C3 and C4, capacity in the rotating order with its claims,
issue-queue room, no read while C5 writes the bank). A released request goes to
its entry's line, skips steering and the tracker match, and needs no entries. As in the RTL, the bank
picks its reader before that decision is known: among the requesters whose set
is clear, released requests and write-backs go ahead of new ones, and while the
bank's queue holds a requester only its first requester may be read. A request
that does not pass C2 puts its requester in the queue unless C2 parks it on a
match, the window or capacity, and the requester leaves when that request passes
or is parked so. A released copy line that replaces a queued new line moves the
copy engine's place to the tail. Rotating priority orders the rest. The winner
enters C3 only if C2 passes it, otherwise its read is lost. The issue queue is
not modelled as a queue: an environment rule may take its room away for one cycle
in any cycle in which a released request would be read and pass, which covers
every pattern of room that a channel can give for the cases that matter to the
released requests. The rule parks the rest, moves C3 to C4
and makes the C4 decision. Parked requests return to the host port
and are decoded again at C1. The environment rules between clocks offer host
requests, let holders answer (a holder with a write-back under way answers only
after it), accept the copy's destination writes and commit the hosts.

Capacity follows the specification's rule below ten available entries, which at
2 entries holds in every cycle. Available entries are the free ones less the
reservations of C3 and C4. Only the first requester in the rotating order that
needs entries at C2 may reserve. The order is a register, as in the RTL. It
stops at a requester with an open claim, and when the claim ends it goes to the
next claim that was open, the copy engine's and the hosts' in turn and the hosts
in round robin, or moves on by one requester when none was open:

* A request that capacity refuses, and that is not parked on a match or the
  window, opens its requester's claim.
* While the order stands at a claim, every other request reserves only with two
  entries left after its need. At 2 entries none can.
* The claim closes at the C4 decision of a request that passed C2 while it was
  open, or when a host's request is parked on a match or the window. The order
  moves on in the cycle of the close.
* The copy engine takes part like a host, with one claim for its lines. A match
  does not close its claim, but in the cycle after one its line is not a
  claimant and the others need no spare.

A host has one request at a time, so its request at C2 is always its claiming
slot, and the model keeps no slot number. The copy engine has no wait of its own
behind the hosts. Eight cover properties name the cases of the rule that the run must
reach, and a cover that no state reaches fails the run.

The order is checked against the rule by two registers of its own, which the
order update never reads: the kind of claim that the order last went to and the
last host whose claim it went to. A turn counts only when the order leaves a
closed claim, or a requester without one, for an open claim. A claim that opens
at the requester where the order already stands is not a turn, as in the RTL
(see Decisions).

============================================================== ==================================================
Check                                                          Meaning
============================================================== ==================================================
one operation per set in C3 and C4                             the set check
request steered to a destination line that is not yet written  at C2, the destination only once its copy is
                                                               accepted
request steered to a source line that is already copied        at C2, the source only before the copy's read
                                                               passed
request reaches a line held by another entry                   at C4
no free tracker entry at C4                                    the reservations
pending way has its entry                                      an eviction's new line is held
one holder per line                                            no two hosts hold one line
no host holds a copied source line                             the copy invalidated every holder
bank read only for the first queued requester                  while the queue holds a requester, every read
                                                               goes to its first requester
queued request passes within its bound                         after a request's first failure at C2 that
                                                               takes a place, no other requester passes twice
                                                               at the bank before it passes or gives the place
                                                               up (one pass a requester ahead of it)
released request parked after its read only for queue room     a released request that the bank reads fails C2
                                                               only when its issue queue has no room
claiming request keeps its capacity                            from the first cycle in which the order stands at
                                                               a claim with the claimant's need available (two
                                                               entries for a host, one for the copy engine),
                                                               the claiming request has capacity at every try
                                                               until it passes; the cycle after a copy line's
                                                               match starts the copy engine's count again
order takes the copy engine's and the hosts' claims in turn    when the order goes to a claim while claims of
                                                               both kinds are open, it goes to the kind that it
                                                               did not go to last
order takes the hosts' claims in round robin                   it goes to the first open host claim after the
                                                               last host that it went to
capacity cases (covers)                                        reached: the order at a host's and at the copy
                                                               engine's claim, each claimant with its capacity
                                                               kept, a copy line after a match under its claim,
                                                               a released copy line under that claim, a
                                                               claiming request at C4, and a request that fits
                                                               but is refused for the spare
every request completes                                        liveness, in the cut-down run only: from every
                                                               state the pipeline can empty, with the move done
                                                               and every host committed
============================================================== ==================================================

Results
-------

The cycle model runs at two sizes. The verifier's final liveness pass is
single-threaded, and at the full size of the table (10.3 million states, commit
``304206c``) it had not ended after 900 s, although the search before it takes
about a minute. The
full-size run therefore leaves out the liveness property, and a second run
checks liveness with host 1 limited to one request:

================= ============= ===========================================================
Run               Model         Size
================= ============= ===========================================================
reloc_msg         message       as in its table: 2 sets of 1 way, 3 entries
reloc_msg_evict   message       1 set of 1 way, 2 entries
reloc_pipe        cycle         as in its table, without the liveness property
reloc_pipe_live   cycle         as in its table, but host 1 starts one request
                                (``SECOND_HOST_REQUESTS`` = 1); with the liveness property
================= ============= ===========================================================

Both cycle runs keep what the capacity claim needs: two hosts that can claim
(a host read needs two entries) and the copy engine, two entries, the reservations
and the two-entries-spare rule. Every cover is reached in both runs.

These are the runs of ``make model`` (4 threads) at commit ``82e5497``, beside
the sign-off run (load average 10 to 11). The whole target took 5 min 24 s.

================= ============ ============= ======== ======== ===============
Run               States       Rules fired   Time     Memory   Result
================= ============ ============= ======== ======== ===============
reloc_msg         6,035,798    23,581,495    101 s    323 MB   no error
reloc_msg_evict   2,735,298    10,589,261    37 s     137 MB   no error
reloc_pipe        10,311,120   17,425,994    65 s     623 MB   no error
reloc_pipe_live   2,213,457    3,671,617     73 s     157 MB   no error
================= ============ ============= ======== ======== ===============

In ``reloc_pipe_live`` the search takes 14 s and the liveness pass the rest. With
both hosts at one request the cycle model has 417,561 states, but it no longer
reaches the cover of a copy line after a match under its claim. With host 0 at
one request and host 1 at two (2,424,709 states) the same cover is missed, so the
cut falls on host 1.

The environment limits of the hosts' table apply to both runs. Without them the
cycle model of the capacity order of ``1c6eb39`` had 56,256,244 states, and its
search alone took 375 s (no error, every cover reached), so the limits stay.

We checked that each case of the order checks is reached, by variants of
``reloc_pipe`` at ``82e5497`` that fail when it is. The order went to the copy
engine's claim past an open host claim at 48 states, to a host claim past an
open copy claim at 5,239,957 states, and to a host claim with both hosts' claims
open at 83 states. These variants are not kept. With four threads the state
count at which a verifier stops on an error varies from run to run.

The message model bounds the hosts' requests and has no liveness property.
Without a bound on the hosts it passed 31 million states, and rumur's liveness
pass ran past 15 minutes. With 3 host operations a host (stores counted) the
one-set message model has 15,202,105 states and takes 242 s with 3 entries and
190 s with 2.
The cycle model also passes with the redirect held 2 cycles, and fails with 1
(case ``model_pipe_redirect_early`` below).

Findings
--------

Each counterexample is a sequence of a few steps. The testbench engineer should
turn each into a directed case.

1. **A line under back-invalidation can be chosen as a victim.** In the model's
   first rule only caching reads marked their way pending. Host 1 owns S1
   (exclusive). Host 0 sends a current read of S1, which takes an entry and sends
   ``BISnpCur`` to host 1, with the way left exclusive. Host 0 then sends a shared read of S0, which misses in
   the full set and picks S1 as the victim. A second entry opens on S1 and host 1
   receives two BISnps for one line (found in the first one-set run, at 4,522
   states). The same holds for a write and for a copy line that back-invalidate.
   *Rule:* every C4 decision that opens a back-invalidation entry on a hit marks
   the way pending. At the final pass a write and a copy line leave the way
   invalid, and a current read leaves it exclusive to the holder if that holder
   answered ``BIRspS``, else invalid. The model carries this rule.
   *Test:* host 1 holds A exclusive, host 0 sends a current read of A, and before
   host 1 answers, other hosts miss in A's set until it is full. A's way must not
   be evicted and host 1 must receive one BISnp.

2. **A released copy line waits behind a host that waits for it.** In the
   model's first rule the copy engine waited while any host had a request parked
   for capacity. With 2 entries, the copy engine holds one for S0, whose holder
   is host 0. Host 0 sends an own read of S1 (need 2, 1 free) and is parked for
   capacity. Host 0 answers the BISnp and the copy line is released, but it may
   not pass C2 while host 0 is parked, and only its pass frees the entry, so the
   loop deadlocks (25,003 states, 9 steps). At full size the copy engine can hold
   every entry, so the same loop forms.
   *Rule:* a released copy line needs no entry and never waits for capacity. A
   new copy line takes part in the capacity order like a host request, with no
   wait behind parked hosts. The models carry this rule.
   *Test:* during an owned move with the tracker full of copy entries, a host
   sends caching reads that need two entries. The move and the reads must
   complete.

3. **A released request that is parked again loses its entry.** In the cycle
   model a write released from its entry lost C2 to the cycle in which C5 wrote
   the bank, was parked and retried as a new request. Its own entry then matched
   it, and that entry frees only when the released request passes C4, so it
   waited forever (liveness, 1,455,237 states). *Rule:* the host slot keeps the
   entry index until the released request has passed C4, across every retry
   (``model_pipe_released_retry_new``, in the liveness run).
   *Test:* a released request whose second pass loses C2 to a bank conflict or
   to the C5 write.

4. **A ``BISnpCur`` holder has no write-back that keeps the line.** The write-back
   kinds of the interface leave the writer invalid or shared, while a holder
   answering ``BISnpCur`` keeps its line exclusive. *Rule (model):* the holder
   writes back with ``meta_field`` Meta0-State and ``meta_value`` 2 (any), which
   leaves its directory state unchanged, and answers ``BIRspS``, meaning that it
   kept its copy. The interface settled this otherwise: a holder answers
   ``BISnpCur`` as it answers ``BISnpData`` and keeps at most a shared copy, and a
   write-back with meta any is unsupported. The model's extra write-back kind is a
   behaviour the RTL does not accept, so the model checks a superset here.

5. **A BISnp that meets the host's own write-back.** The interface asks a host
   that holds a line modified to write back before its BIRsp, but does not say
   what a host does whose write-back of the line is already on its way when the
   BISnp arrives. If it answers at once, the requester's access overtakes the
   write-back and the later write-back overwrites it
   (``model_msg_answer_before_writeback``, 11 steps). *Rule:* such a host answers
   after that write-back's ``Cmp``. The models and the testbench host models keep
   this rule.

6. **A current read against a holder that keeps its line.** A holder that keeps
   its line under ``BISnpCur`` may write it again at once and write it back before
   or after the current read reaches the channel, so the read may return either
   value. The interface should state that such a read returns the line's value at
   some point between the holder's BIRsp and the read's data.

7. **A released request loses its bank's read without bound.** The testbench
   found this on the RTL (the ``eviction`` run at simulator seeds 26 and 57,
   ``runs/eviction_hang.rst``). The cycle model had let only requests that pass
   C2 contend for the bank, while the RTL picks the reader before the decision,
   so a new request that C2 parks on the tracker still takes the read. With the
   bank choice of the RTL and rotating priority alone, a released copy line is
   refused while C5 writes the bank, and in the next cycle a new read of another
   set takes the read ahead of it (``model_pipe_bank_rotation_only``, 2,309,341
   states). *Rule:* the bank reads released requests ahead of new ones and, once
   it has refused one, reads only for the oldest refused requester (specification,
   bank queue). Finding 8 keeps that requester first until its request passes.
   *Test:* a directed run in which hosts send new requests to a full set in every
   cycle while entries of that set release their requests (see the record).

8. **A released request parked after its read loses its place.** With the rule of
   finding 7, a requester left the bank's queue when the bank read for it. A
   released request that C2 then parks for issue-queue room is back at C2 only a
   few cycles later, and new requests of other requesters take the room in
   between (``model_pipe_leave_on_read``, 2,889,980 states). A released host
   request that waited for tracker capacity would wait for entries that only
   released requests free (``model_pipe_released_capacity``, 5,641 states).
   *Rule:* any failure of a released request at C2 puts its requester in the
   queue, which it leaves only when that request passes, and released requests
   need no entries (specification, bank queue). The model
   carries these rules.
   *Test:* the directory unit test parks a released request after its read, and
   refuses one whose set is in C3, and requires the bank to read for nothing else
   until that slot passes.

Decisions
---------

The specification left these open. Each is a choice of the models, and the RTL
should follow it or the models should change.

* Ordinary writes and shared and current reads come from a host that does not
  hold the line. An own read may come from a shared holder. A host stores once
  per ownership.
* The Req channel is not modelled. There are as many read slots as
  ``MAX_HOST_READS``, so a read never waits for a slot.
* S2M messages reach the host when they are sent, because a host accepts NDR and
  DRS without waiting. A BIRsp reaches the tracker when it is sent.
* The copy's staging slot and destination write are one step with its source
  read. No host request reaches the line in between, since the line waits in the
  window, so nothing is lost.
* A copy line needs one entry at C2. A released request needs none.
* ``Cmp`` of a write that needed back-invalidation is sent when the channel
  accepts its released pass (the specification), not when its entry completes.
* A write-back to a pending way clears the writer's presence bit. A second
  write-back from a ``BISnpCur`` holder then finds its bit clear, and is accepted
  because the entry is snooping that host. The RTL must not count it as a protocol
  error.
* A victim entry also snoops the requester when it holds the victim.
* In the cycle model every C4 decision writes the bank at C5, so the bank is not
  read in the next cycle. The copy engine presents a released line ahead of the
  line at its issue pointer, and a copy line that waits is presented again.
* The copy engine's claim belongs to whichever new line it has at C2, as in the
  RTL. A later line therefore holds the order that an earlier line opened, until
  the C4 decision of a line that passed while the claim was open.
* A turn of the order is a move to an open claim, as the RTL's ``copy_last``
  counts it. When the copy engine's claim closes with no other claim open, the
  order moves on by one and can stop at a host whose claim opens there. When that
  claim closes, the order goes to another host's claim even if the copy engine's
  is open, so the copy engine waits behind two host claims once. The
  specification counts turns in the same way and gives the longer waits (design
  review R9-6). A check that counts every claim the order stands at fails on
  this (``tests/cases/model_misses/model_pipe_order_counts_step_claims.patch``,
  194 states at ``b2f2017``) and is kept out of ``make model-faults``.

What the models leave out
-------------------------

* Beats. The commit boundary between the two beats of a line, and the cycle with
  ``ready`` low after a line, are left to the testbench.
* Poison, unmapped addresses, media errors, SEC-DED, retired ways and error
  injection.
* More than one bank, the bank arbitration between banks, C5 to C7, the crossbar
  and the queue-space check in the cycle model (its queues always have room).
* The 128-line window limit and the number of staging slots.
* One move only, started in the cycle after reset. Hosts take lines ahead of the
  issue pointer, which gives the owned copies.
* In the message model a host issues at most 2 requests. In the cycle model the
  holders' answers are one step, and the liveness check shows that every state can
  empty the pipeline, not that a given schedule does.
* The data of a current read that snooped a holder that kept its line is not
  checked (finding 6).
* The cycle model carries no data. Its steering checks stand in for it.
* The bound on a queued request's wait is checked as a count of passes of
  others at its bank, not in cycles. The host port's retry order, its preference
  for slots that head a bank's queue, several requests of one host on one bank
  and a host's take-over of its own place are not modelled, because a host has
  one request at a time, so the slot that a queue place names is always the
  host's only request. Clean evicts are not modelled. Retired-way
  clears and decoder changes are not modelled.
* The capacity threshold of ten available entries, or twelve while the order
  stands at a claim, since 2 entries never reach it. The RTL's room count, which
  keeps reservations through C5, is taken as free entries less the reservations
  of C3 and C4.
* Claims of a host's other slots (design review R9-3), the close of a claim on
  an unmapped request, and the allocation ring, whose refusal at C4 keeps a claim
  open. A host has one request at a time and every allocation succeeds.
* The order's turns between the copy engine and the hosts, and among the hosts,
  are checked, but the wait for a claim is not checked in cycles. The order moves
  every cycle over three requesters and a parked host request is back at C2
  every four cycles, so the model sees only the phases between them that this
  size gives.
* In the cycle model, writes by host 1, writes outside the region, reads of the
  line outside the region by host 0 or in set 1, and a commit of host 1 before
  host 0. Neither run has them (Results).
* In the cycle model's liveness run, every sequence in which host 1 starts a
  second request, such as host 1 reading both region lines, the line outside the
  region and then a region line, or a line again after its write-back. Those
  sequences are searched for safety and covers at full size only.
* The issue queue's room is taken away for at most one cycle at a time, and only
  in a cycle in which a released request would otherwise be read and pass. Longer
  waits are sequences of such cycles. Write-backs and new requests never see a
  full queue, so they take places only when they are not read, their set is in
  C3 or C4, or C5 writes the bank. With the rule also for write-backs the model
  reaches 11.4 million states, and with it for every request 29.8 million, with
  no error, but rumur's liveness pass then runs past the 300 s limit
  (``runs/rtl_mends.rst``).

Review cases
------------

================================================ ============================================ ===========================================
Case                                             Covered by                                   Seeded fault
================================================ ============================================ ===========================================
copy source read overtaking a queued host write  message model, data and dead-data checks     ``model_msg_copy_read_bypass``
write-backs of window lines already copied       message model, done-bit steering             ``model_msg_writeback_source``
reserved write-back slot, in-order RwD           message model, slot check and deadlock       ``model_msg_no_writeback_slot``
request parked across the decoder commit         both models, re-decode at retry, redirect    ``model_msg_redirect_early``,
                                                 hold                                         ``model_pipe_redirect_early``
BISnp overtaking the grant of the same line      message model, ``BIConflict``                ``model_msg_no_biconflict``
BISnp address in the holder's own map            message model, two host maps                 ``model_msg_reverse_decode``
stale steering (design review 1)                 cycle model, steering checks                 ``model_pipe_steer_at_c1``
waiting request blocking its channel (2)         message model, deadlock and write-back check ``model_msg_writeback_waits``
no free entry at C4 (4)                          cycle model, reservations                    ``model_pipe_no_reservation``
eviction leaves its new line unguarded (6)       cycle model, pending way check               ``model_pipe_new_line_unguarded``
holder's write-back of an owned window line (14) message model, write-back check              ``model_msg_writeback_waits``
set check                                        cycle model                                  ``model_pipe_no_set_check``
released request against new requests at a bank  cycle model, bank order and its bound        ``model_pipe_bank_rotation_only``
released request parked after its read           cycle model, bound in passes                 ``model_pipe_leave_on_read``
released request and tracker capacity            cycle model, park after the read             ``model_pipe_released_capacity``
set refusal and the bank queue                   cycle model, bound in passes                 ``model_pipe_set_refusal_unqueued``
new request's capacity under a shortage (R8-2)   cycle model, capacity kept at the claim,     ``model_pipe_order_passes_claims``
                                                 capacity covers
copy engine's share of the claims                cycle model, turns of the order              ``model_pipe_order_walks_requesters``
released request's entry across retries          cycle model, liveness run                    ``model_pipe_released_retry_new``
================================================ ============================================ ===========================================

Seeded faults
-------------

Every case was run with ``make model-faults`` at commit ``82e5497`` and was
caught (20 of 20, 5 min 49 s in all). Each patch is applied to the model file as
it stands, at full size and with the liveness property. Every case but one is
caught by a safety property during the search, before the liveness pass. The
exception, ``model_pipe_released_retry_new``, sets host 1 to one request in its
own patch and is caught by the liveness pass (2,241,473 states, 94 s).

====================================== ============================================================== =========================================================
Case                                   Fault                                                          Caught by
====================================== ============================================================== =========================================================
``model_msg_answer_before_writeback``  a host answers while its write-back of the line is on its way  read returns a value other than the last written
``model_msg_copy_read_bypass``         the copy reads the source at C2, not through the issue queue   read of undefined source data by a queued read
``model_msg_no_biconflict``            a host with a read outstanding answers at once as a non-holder directory covers every cached copy
``model_msg_no_writeback_slot``        one write slot, none kept for write-backs                      write-back at the RwD head finds a slot
``model_msg_redirect_early``           the redirect goes off at the first commit                      read of undefined source data
``model_msg_reverse_decode``           every BISnp uses host 0's map                                  directory covers every cached copy
``model_msg_writeback_source``         window write-backs go to the source after the copy             write-back of a line that the directory never granted
``model_msg_writeback_waits``          window write-backs wait like other requests                    write-back never waits on a BISnp, an entry or the window
``model_pipe_new_line_unguarded``      an eviction takes no entry for the new line                    pending way has its entry
``model_pipe_no_reservation``          capacity ignores the reservations of C3 and C4                 no free tracker entry at C4
``model_pipe_no_set_check``            no set check against C3 and C4, at the bank or at C2           one operation per set in C3 and C4
``model_pipe_bank_rotation_only``      the bank picks by rotating priority alone, as the bank of      bank read only for the first queued requester, or the
                                       ``2108485`` did                                                bound in passes
``model_pipe_leave_on_read``           a requester joins only on a refused read and leaves on a read  queued request passes within its bound
``model_pipe_released_capacity``       a released host request needs entries by its kind              released request parked after its read only for queue
                                                                                                      room
``model_pipe_released_retry_new``      a released host request that C2 parks retries as a new one     every request completes (liveness)
``model_pipe_set_refusal_unqueued``    a request refused for its set in C3 or C4 takes no place in    queued request passes within its bound
                                       the bank queue
``model_pipe_order_passes_claims``     the capacity order moves on every cycle, past open claims      claiming request keeps its capacity
``model_pipe_order_walks_requesters``  the order walks the requesters one a cycle from a closed       order takes the copy engine's and the hosts' claims in
                                       claim (the order of ``1c6eb39``)                               turn
``model_pipe_redirect_early``          the redirect holds 1 cycle after the last commit               request steered to a source line that is already copied
``model_pipe_steer_at_c1``             the target is chosen at C1 by the watermark alone              request steered to a source line that is already copied
====================================== ============================================================== =========================================================
