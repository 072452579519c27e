Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. Each row gives the failing case, its severity,
the fix that the specification now carries, and the test or run that covers it.
Bench runs are named by their ``+test=`` plusarg (see ``tb/runs.txt``). A second
reading of the plan added the cases marked R2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Steering chosen at C1 goes stale by C2: a write to offset 105 steered to the
       source at C1 lands on an already copied line once the watermark passes it.
     - high
     - C1 carries both addresses; C2 picks one against the watermark of the same
       cycle as the window compare.
     - bench ``move`` (writes at the advancing watermark); pipeline model
   * - 2
     - A waiting request blocks its own channel, so a holder's write-back behind it
       deadlocks (also two hosts writing each other's held lines).
     - high
     - Colliding requests are parked off the channel in their slots; window lines are
       steered by their own state; write slots are reserved for write-backs; hosts
       limit ordinary writes.
     - message model deadlock check; bench ``coherence``, ``move``
   * - 3
     - Writes and ownership reads never back-invalidate holders.
     - high
     - Any write and any own read of a line with another host's presence bit set
       takes a tracker entry and invalidates the holders first.
     - bench ``coherence``; message model data check
   * - 4
     - No free tracker entry when a request reaches its decision stage.
     - medium
     - C2 passes a request that may need entries only while free entries less
       reservations cover it; write-backs need none; freed entries go to hosts first,
       with a turn for the copy engine after each host reservation that a copy line
       waited through; C4 parks a request that finds no finder left.
     - bench ``tracker_full``
   * - 5
     - The shadow commit can be put off forever by a host that sends every cycle.
     - medium
     - The commit needs only a line boundary; the host port forces one idle cycle
       after a line when a commit is due.
     - bench ``commit``
   * - 6
     - An eviction leaves its new line unguarded: two hosts end with the line exclusive.
     - high
     - An eviction takes two entries (victim and new line) and marks the way pending.
     - bench ``eviction``; pipeline model
   * - 7
     - After a double-bit error the line to back-invalidate is unknown.
     - high
     - The way is retired, the error counted and reported, and every miss in the set
       back-invalidates the requested line at all four hosts.
     - bench ``dir_errors``
   * - 8
     - The 256-bit buses do not fit through the spine with the crossbars south of the
       tracker.
     - high
     - Both crossbars at the north end of the centre; only the media links cross the
       middle band, also over the macro groups on M5 to M7.
     - global-route congestion map of the first placed design (runs/); routed:
       overflow within the raw capacity, no router violation (runs/routing.rst)
   * - 9
     - The tracker does not fit in the spine.
     - high
     - The tracker takes the centre and the middle of the south band; regions are
       sized again from the first synthesis.
     - unit areas of the first synthesis and the placed utilization (runs/)
   * - 10
     - The stall decision cannot also reach the SRAM pins in one cycle.
     - high
     - Banks are arbitrated and the macros addressed from the C2 register in parallel
       with the stall decision; a parked request's read is discarded.
     - placed timing at the slow corner (runs/); routed: setup met on extracted
       wires and in sign-off's slack check (runs/routing.rst, runs/signoff.rst)
   * - 11
     - The feed model misses 2.5% static drop over the directory.
     - high
     - Each rail is fed on every M7 strap under each bump's pad; wide M5 straps over
       the directory and staging macros; M7 straps gathered under the bump columns,
       with the rails alternating in a centred bump array.
     - sign-off ``ir`` (open: 2.73% / 3.40% with the staging macros at their
       Liberty power, ``runs/ir_signoff.rst``); ``make ir-estimate`` with the
       stated macro powers (2.16% / 2.09%)
   * - 12
     - The skew target does not cover the port registers.
     - medium
     - Every register on a port path arrives within 30 ps of the mean at every corner.
     - sign-off ``clocks``; the project's insertion-delay and skew script, which on
       the final layout of ``c434707`` reads 23.0 ps at the slow corner and 29.3 ps at
       the fast one (runs/clock_trunk.rst)
   * - 13
     - Gated registers never see their synchronous reset.
     - high
     - The synchronized reset is ORed into the enable of every gate whose registers
       have a reset value.
     - four-state simulation after reset; gate simulation from random and all-ones starts
   * - 14
     - A holder's write-back to an owned window line waits for an entry that never frees.
     - high
     - The issue pointer passes an owned line only once it holds its entry; a holder's
       write-back of a window line never waits.
     - message model deadlock check; bench ``move`` (owned move with write-backs)
   * - R2-1
     - The copy engine's source read overtakes a queued host write of the same line.
     - high
     - The copy's source read goes through the same ordered bank-and-channel issue
       queue as host requests.
     - bench ``move``; message model data check
   * - R2-2
     - A write-back of a window line that was already copied goes to the source and
       is lost.
     - high
     - Write-backs are steered by the done bit: source until the destination write is
       accepted, destination afterwards.
     - bench ``move``; message model data check
   * - R2-3
     - The reserved write-back slot does not keep the in-order RwD channel moving
       when ordinary writes fill the other slots.
     - high
     - Hosts keep at most 6 ordinary writes waiting for ``Cmp``; the port has 8 write
       slots, so write-backs always find one.
     - message model deadlock check; bench ``tracker_full``
   * - R2-4
     - A request parked across the decoder commit goes to the old channel.
     - high
     - Parked requests are decoded again when they retry; the redirect stays on until
       every armed host has committed and C1 and C2 hold no old decode.
     - bench ``commit``
   * - R2-5
     - A BISnp overtakes the grant of the same line; no conflict handshake.
     - high
     - ``BIConflict`` and ``BIConflictAck`` as in the interface; the acknowledgement
       follows earlier completions of that line to that host.
     - bench ``coherence``; message model
   * - R2-6
     - No unit converts the directory's device address into the holder's own host
       address for BISnp.
     - high
     - A reverse decode per host, which first maps destination addresses back to the
       source for a host that has not committed.
     - bench ``coherence`` (different host maps, eviction during a move)
   * - M-1
     - The message model: a current read's back-invalidation left the way exclusive,
       so a miss in the full set evicted the line and opened a second entry on it.
     - high
     - Every back-invalidation marks its way pending at the first pass.
     - message model; bench ``eviction``
   * - M-2
     - The message model: a copy line released from its entry waited behind a host
       parked for capacity, which waited for that entry (deadlock).
     - high
     - A released copy line needs no entry and always passes the capacity check.
     - message model; bench ``tracker_full``
   * - M-3
     - The cycle model: a released request parked again at C2 lost its entry index and
       then matched its own entry forever.
     - high
     - The host slot keeps the entry index across every retry until the request has
       passed C4.
     - cycle model; bench ``tracker_full``
   * - M-5
     - The message model: a host that answers a BISnp while its own write-back of the
       line is still on the way lets the requester's access be overwritten.
     - high
     - A host answers after that write-back's ``Cmp`` (a rule on the hosts).
     - message model; bench host models keep the rule

Review of the same-set bypass
-----------------------------

A change for one host's write rate was specified and built after the RTL freeze:
a host request may pass C2 behind a C4 request of its set, C4 then decodes the
entries that C5 writes, and hosts keep 7 ordinary writes in flight. It reached
1.000 beats a cycle in the bench (``runs/host_rate.rst``). One reader who had no
part in it read the requirements, the changed specification and the interface,
and worked cases through them. The change is held back from the design until
finding S-2, which it causes, is fixed; findings S-1, S-3 and S-4 concern text
that the design already carries. S-1, S-3 and S-4 each have a directed bench run,
which passes on the current RTL and fails on a copy of it without the protection
that the run relies on (``make test-bench-faults``, ``doc/verification.rst``). The
other findings have no test yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Host 0 holds own reads of L1, L2 and L3 with data still on the way. Hosts 1 to 3
       write the three lines, and host 0 answers the three BISnps with three
       BIConflicts in a row. Both conflict registers are still full, since each
       acknowledgement waits for that line's DRS, yet RwD is ready because a write
       slot is free. The third BIConflict has no register, its acknowledgement is
       never sent and the writer hangs.
     - high
     - RwD is ready only while a conflict register is free, as the RTL already
       built it; both documents now say so, with the bounded wait of a write-back
       at RwD.
     - bench ``three_conflicts``: passes on the current RTL, whose RwD is ready only
       while a conflict register is free; fails with RwD ready while both are full
   * - S-2
     - With the bypass, one host writing lines of one set every two cycles keeps the
       set in C3 or C4 in every cycle, so a copy line of that set waits without end and
       the move stops. Before the change the second write waited in C4 and left idle
       cycles.
     - medium
     - Not yet fixed. Hold host requests of that bank and set at C2 for two cycles
       when a copy line waits only on its set.
     - open, no test; the reason the bypass is not in the design
   * - S-3
     - Four caching-read misses into full sets of three banks in consecutive cycles
       grant two entries a cycle, but a granted entry is written over a single entry
       bus one cycle later, so the three-slot ring overflows. Whether entries in the
       ring count as free for the finders and the capacity count is not stated.
     - high if built as read
     - A place is granted only while the ring has a slot for it, as the RTL built
       it, and a free entry is one with no line, place or ring slot, for the
       finders, the capacity check and the occupancy register alike; now stated in
       the specification.
     - bench ``allocation_ring``: passes on the current RTL, which grants a place
       only while the ring has a slot for it; fails when places are granted
       regardless
   * - S-4
     - A holder's write-back that misses in a set with a retired way: read as "every
       miss back-invalidates", the write-back opens an entry and sends BISnp to its own
       writer, which answers only after the write-back's Cmp (deadlock). The decision
       table says write-backs never need back-invalidation.
     - medium (ambiguity)
     - Write-backs and clean evicts are exempt from the retired-set
       back-invalidation, as the decision table and the RTL have it; now stated in
       both documents.
     - bench ``retired_write_back``, to the decision table: passes on the current
       RTL, which exempts both; fails when a write-back in a retired set
       back-invalidates
   * - S-5
     - With the bypass, a request refused a grant at C4 writes nothing, so a single-bit
       correction it found is decoded and counted again by the next request of the set.
     - low
     - With the bypass: a refused or retried request still writes its correction or
       retirement at C5 and counts it once.
     - open, no test
   * - S-6
     - The interface's example of an unparked stream names one line offset in both
       channels, which the one-request-per-line rule does not allow at a line every
       two cycles.
     - low
     - With the bypass: the example names lines that share bits 10:0.
     - open, no test

Second review of the bypass change
----------------------------------

A second reader who had no part in the change worked cases through it. Most of
the findings concern the bypass itself, which is held back from the design, and
stay with it. Two concern text that the design already carries. Each has
directed bench runs, which pass on the current RTL and fail on a copy of it
without the protection that the runs rely on (``make test-bench-faults``,
``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A double-bit error lands on the word that marks a way pending for a write's
       back-invalidation, and another host's read of the set retires the way. When
       the holder answers, the released write finds no way holding its line. The
       specification has it find its pending way, and the interface has every later
       write that misses in a retired set back-invalidate at all four hosts, so a
       build may ask for a second entry or retry until the way returns, and the
       write never gets ``Cmp``. A released copy line that invalidates "the way" may
       overwrite the retired code.
     - high
     - A released request that does not find its pending way goes on as if it
       had, goes to the channel, frees its entry and writes nothing over the
       retired way (a released own read takes a free way), as the RTL already
       does; now stated in both documents.
     - bench ``retired_pending`` (writes and own reads) and ``retired_copy``
       (moves): pass on the current RTL; fail when a released request retries for
       its way, or when it invalidates the retired way
   * - R3-5
     - An evicting miss is granted two entries at C4, for its victim and its new
       line, and a single bus writes one entry a cycle. If the victim's entry came
       second and were not compared until written, a third host's own read of the
       victim would pass C2 two cycles after that C4, miss, and be granted the line
       exclusive while the holder still holds it modified.
     - medium
     - Settled by the specification as it stands: both entries wait in the
       three-slot allocation ring, which C2 compares like the entries, and a place
       is granted only while the ring has a slot (S-3). In the cycle between C4 and
       the ring the bank is written, so it is not read.
     - bench ``victim_parked``: passes on the current RTL; fails when host requests
       are not compared with the ring (a request two cycles after the C4 reaches its
       channel before the holder has answered)
   * - R3-2
     - With the copy hold, two writes of a host stream that the hold parks come
       back in the port's off-phase slots, where their set is always in C3 behind
       the stream's new writes, which the port prefers. They wait far longer than
       the stated 4 cycles and hold two of the seven write credits, so the stream
       falls below one beat a cycle.
     - medium
     - Bypass only. The branch ``goals2`` (``9652611``) retries a request parked by
       its bank ahead of new requests, and its host sends no new request of that
       set until it passes; a held request then gets its bank within 8 cycles when
       one host uses the set, which a second run of the cycle model checks. A
       parked request can still lose its returns to another host's stream.
     - on ``goals2`` only: bench phase ``copy_own_stream`` and model fault
       ``model_pipe_stream_over_park``; the bypass is held back
   * - R3-3
     - The interface's claim that a host stream of any set cannot stop a move is
       unconditional, but the C6 merge priority is not stated (a stream on the
       destination channel may keep the destination writes out) and the copy
       engine waits while any host request is parked for capacity.
     - medium
     - Bypass only. The branch ``goals2`` states the C6 merge as built (whole lines
       from the hosts and the copy engine in turn) and makes the claim conditional
       (a move waits while hosts are short of tracker entries).
     - text only; the bench moves complete
   * - R3-4
     - Whether host requests held by the copy hold take part in the capacity
       rotation is not stated. If they do, a held request can move ahead of the
       copy line, which then fails capacity, so no hold is registered and the
       4-cycle bound restarts.
     - medium
     - Bypass only. On the branch ``goals2`` the requests that a copy hold stops
       take no turn in the capacity order.
     - on ``goals2`` only: a tracker unit case (the copy line is ready in all five
       positions of the order with one entry free); the bypass is held back

Review of the marked retry
--------------------------

The fix of R3-2 on the branch ``goals2`` marks a request parked by its bank alone,
retries it ahead of new requests and holds back its host's new requests of the
set. A third reader who had no part in it read the requirements and the changed
specification and interface of the merged branch ``integrate`` (``goals2`` and
``decoder`` on main) and worked cases through them. The findings concern the
bypass work only, which stays off main. The branch ``v3`` (``a95ae94``) removes
the marks, adds a spacing rule at C0 and a least-recently-served order in each
bank, and settles the rows as stated. It leaves a starvation that the table
names, and its eviction run hangs under some simulator seeds
(``runs/host_rate.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Host 0 writes a set every two cycles, and host 1's first write of the set
       reaches C2 one cycle behind one of them. It is parked and marked, returns
       in the odd cycles every time, and the mark holds back host 1's other
       requests of the set, so host 1 passes nothing while host 0 streams.
     - high
     - Bypass only. On ``v3`` the marks are removed; two hosts on one set then get
       0.250 lines a cycle each and three get 0.167. A lone request behind
       another host's gapless stream of its set still waits as long as the
       stream lasts (over 3,000 cycles in a scratch run), which is open.
     - on ``v3`` only: scratch runs of the testbench; bench ``move``
       (``copy_stream``)
   * - R4-2
     - After a copy line, a one-host stream holds two queued writes of one set,
       and the port chooses them in consecutive cycles. The second meets the
       first in C3 and is parked, and the stream settles at 0.67 beats a cycle.
     - high
     - Bypass only. On ``v3`` the port never chooses two requests of one bank and
       set in consecutive cycles (spacing rule).
     - on ``v3`` only: cycle model fault ``model_pipe_no_spacing``, a host port
       unit case
   * - R4-3
     - A write-back that takes the eighth slot waits as a new request behind a
       mark of its set, so its BIRsp is never sent and RwD blocks once the slots
       are full.
     - high
     - Bypass only. On ``v3`` a write-back waits at C0 only for the requests ahead
       of it, releases and parked turns. Behind another host's gapless stream of
       its set it waits as the lone request of R4-1 does.
     - on ``v3`` only: cycle model fault ``model_pipe_write_back_behind_stream``
   * - R4-4
     - The bound of 8 cycles from a held request's first park leaves out
       directory writes of other requests, retire clears and releases (a held
       request of another set waits 20 cycles).
     - medium
     - Bypass only. On ``v3`` the round trip is derived from the choice order and
       the wait is stated to have no bound while other traffic of the bank
       refuses each return.
     - on ``v3`` only: cycle model stream run
   * - R4-5
     - Two readings of when a request is marked and of which parked request goes
       first.
     - medium
     - Bypass only. No marks remain on ``v3``.
     - text only

Review of the bank's rule for released requests
-----------------------------------------------

The fix of the eviction hang (``runs/eviction_hang.rst``) added a rule for the
directory bank's reader: released requests first, and a queue of refused
requesters. A reader who had no part in it read the requirements and the changed
specification and interface and worked cases through them. For each finding we
read the RTL of the fix to see which reading it built and whether the failing
case could happen in it. Where it could, the design changed, not only the text.
The model faults are run by ``make model-faults`` and the unit tests by
``make unit`` (``doc/models.rst``, ``doc/verification.rst``). Each unit check
named below was seen to fail on a copy of the RTL without the rule it checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The text lists a set in C3 or C4 both as a case in which the bank still
       reads for a released request and as a refusal. Built as a read, the
       requester leaves the queue at that read, and a second host's new requests
       of the set keep the set busy at every try, so the entry never frees. It is
       also not said whether a queued requester that is refused again keeps its
       place. The RTL built the other reading: the set compare is part of the
       bank's choice, so a released request whose set is busy is not read and
       joins the queue, and a queued requester keeps its place. The case could not
       happen in the RTL.
     - high (text)
     - The text now says that a request whose set is in C3 or C4 is never read,
       that every failure of a released request at C2 queues its requester, and
       that no refusal or park moves a queued requester.
     - directory unit test (a released request refused while its set is in C3
       keeps the bank for its slot, which fails when such a refusal does not
       join); cycle model fault ``model_pipe_set_refusal_unqueued``
   * - R5-2
     - The protection ends at the bank's read, not at the pass. A released write
       read by its bank and then parked for issue-queue room left the queue in the
       RTL, and in the cycles before its next try new requests of other hosts took
       each place that the channel freed, so its entry need never free. The case
       could happen in the RTL. A second case, a released own read that waits for
       tracker capacity while every entry is held by released requests, could not
       happen, because the RTL gives a released request a need of zero.
     - high
     - A released request that does not pass C2 for any reason queues its
       requester, and the requester stays at the head until that request passes,
       so the bank reads for nothing else and its issue queue drains. Released
       host and copy requests need no entries. The bound is derived up to the pass
       and includes the time D in which a channel accepts 16 lines.
     - model faults ``model_pipe_leave_on_read`` and
       ``model_pipe_released_capacity``; directory unit test (a released request
       parked after its read keeps the bank for its slot, which fails with the
       old rule); bench ``released_room`` (bound 82 + 8D from the last BIRsp,
       fault patch ``released_leaves_on_read``)
   * - R5-3
     - The C1 choice does not say how a released request is retried after a park.
       If release priority lasted and the lowest released slot went first, two
       hosts could each keep presenting released slots that the other's queue
       refuses, and two banks would never read again. The RTL built the other
       reading: release priority applies in the cycle after the release only, and
       a parked released request is then an ordinary parked slot of the
       round-robin, which visits every parked slot. The deadlock could not happen,
       but the bank waited up to 67 cycles for each queued host.
     - high (text)
     - The C1 choice now states that reading, and the host port sends a parked
       slot that heads a bank's queue ahead of other parked slots and new
       requests, round-robin among such slots. The banks report the heads, which
       the port sees one cycle late. The time between two tries of a head slot
       falls from 67 to 11 cycles, and the bound of a request that takes its
       host's place from about 350 + 5D to 67 + 5D cycles.
     - host port unit test (a parked read is sent every 4 cycles once it heads a
       queue, against 11 before, and every 12 when the port ignores the heads);
       bench ``released_banks`` (two hosts with released requests of two banks,
       fault patch ``released_lowest_first``)
   * - R5-4
     - One host can hold several released requests of one bank, and the RTL read
       for any released request of the first queued host. A sibling could take
       the host's turn, after which the waiting request joined at the tail again,
       so its wait grew with the number of siblings. The case could happen in the
       RTL.
     - medium
     - A queue place names the slot that took it, and the bank reads only for
       that slot. The others of the host wait until it has passed and take the
       place at a later failure, in the order of the host port's retries. Each one
       named ahead adds one turn of the queue and a retry. At most 15 are held
       when the request first fails, and the bound counts the host's later
       releases of the same bank, which can still be named ahead of it.
     - directory unit test (a second released slot of the queued host is not
       read, which fails without the slot compare); bench ``released_siblings``
       (the stated bound, and the place-holder before the host's later releases,
       fault patch ``released_any_slot``); the order among the host's other
       released requests of the bank stays free
   * - R5-5
     - A released request was decoded again at C1. If software had disabled the
       host's decoder in the meantime, it completed as unmapped, its entry never
       freed and its way stayed pending, so every later request of the line
       parked. A remap gave another tag, so C4 did not find the pending way. The
       case could happen in the RTL.
     - medium
     - A released request takes its entry's device line address at C2. The
       decoder marks it mapped and outside the region, and the tracker compares it
       with no entry, place or ring slot, since no other can hold its line.
     - tracker unit test (a released request with a stale decode goes to its
       entry's line, which fails on the tracker before the change); bench
       ``released_decoder`` (decoder disabled or moved and committed, fault
       patches ``released_decoded_again`` and ``released_steered_again``)
   * - R5-6
     - A directory word holds two ways, so a retired-way clear built as a
       read-modify-write would need the bank's read, which the queue forbids
       while the clear refuses the queue's head. The RTL gave a waiting clear the
       bank ahead of every requester and of the queue, so no deadlock could form.
     - low (text)
     - The text states that a waiting clear takes the bank ahead of the queue,
       reads its set once the set is clear and writes the word at C5. Each clear
       adds at most H + 4 cycles to the bound.
     - bench ``dir_errors`` (retire clears); no case with a queued requester
   * - R5-7
     - The text said that write-backs wait only for the channel and are never
       held behind a tracker entry. A holder's write-back to a bank that holds
       back another host's released request waits behind it, which lengthens the
       snooping entry's round trip. No deadlock, because the queue's head needs
       nothing from any host.
     - low (text)
     - The specification's C0 section and the interface now say that a write-back
       can wait at C2 for its set, its issue queue and the bank's held-back
       released requests, for a bounded time.
     - text only

Review of the RTL mends
-----------------------

The mends of ``runs/rtl_mends.rst`` (the bank queue for write-backs, clean evicts
and new requests, the copy engine's capacity turn, the retired-set read, the
retired-way clear, the ready outputs in reset and the APB capture after reset)
were read by a reviewer with no part in them, from the specification, the
interface and the RTL of the bank, tracker, host port and registers. The reader
ran no simulation. Nine findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - A copy line with the capacity turn that waited only for issue-queue room
       counted as blocked, lost its first place in the capacity order, failed the
       capacity check and gave its bank queue place up. With write-back streams on
       its bank and channel it could wait without bound, and the move stopped.
     - high
     - Only a tracker match takes the copy line out of first place. A line that
       waits for queue space stays first and keeps its place. The capacity claim
       (R9) keeps this: the copy engine's claim holds the order while its line
       waits for queue space.
     - tracker unit test (the place is kept over 40 cycles without room, which
       fails on the RTL before the fix, and again under the claim); no bench run
       drives the case
   * - R8-2
     - A new request's place is dropped at a later try that C2 refuses for
       capacity. Below ten free entries the capacity order rotates every cycle,
       so a new request behind write streams can lose its place again and again.
       The mend of ``new_behind_stream`` holds only while ten or more entries are
       free.
     - medium
     - Fixed by the capacity claim (below). A slot that capacity refuses opens its
       host's claim, the capacity order stops at the claim, and the other
       requests leave it two entries, so the claiming slot keeps capacity and
       place until it passes. The case of a host's other slots is R9-3.
     - tracker unit test (a write waiting for queue space under a shortage keeps
       its place at every try, which fails on the tracker before the claim);
       ``new_below_ten``
   * - R8-3
     - Every pick of a parked slot that heads a bank queue moves the host port's
       parked pointer and restarts its retry counter, so another parked slot, a
       second write-back of the bank among them, can wait longer than L while its
       host keeps a head. The bound for several requests of one host rests on L.
     - medium
     - The host port sends a round-robin retry in every fourth cycle without one,
       from a pointer that only such retries move, heads or not. H becomes 14
       cycles and the bank queue bounds grow from 5 (D + 13) to 5 (D + 16).
     - host unit test (a parked read beside a queue head is sent every 12 cycles
       at most; 30 on the RTL before the fix)
   * - R8-4
     - The copy engine earns its turn only while a host is marked starved, and a
       host whose try its bank does not read is not marked. Below ten free
       entries the copy line then competes in the rotating order only, and the
       stated limit of one host reservation while it waits does not hold.
     - medium
     - The copy engine earned the turn whenever a host reserved entries while a
       copy line was refused for capacity. The capacity claim (R9) has since
       replaced the turn and the starved marks: a refused copy line opens the
       copy engine's claim and the order reaches it after at most four host
       claims.
     - tracker unit test (with one entry free, host 1 and the copy line take it in
       turn); ``copy_under_load``
   * - R8-5
     - The copy engine's H of one cycle does not hold while a released copy line
       at another bank replaces the new line that holds a place.
     - low (text)
     - Open.
     - text only
   * - R8-6
     - A released host request is still subject to the copy window term, which the
       specification says it skips. No path that sets it was found.
     - low
     - Open.
     - text only
   * - R8-7
     - Clean evicts rank with released requests but are parked on the copy window
       and then give their place up; the text covers them only in part.
     - low (text)
     - Open.
     - text only
   * - R8-8
     - The ready outputs gated by the synchronized reset add a path from the reset
       to ports with 360 and 455 ps budgets, with no stated timing treatment.
     - low
     - With ``test_mode`` low the path starts at the synchronizer's flop and is
       timed against the clock in every mode. The reset pin's bypass reaches the
       outputs only with ``test_mode`` high, in shift, at 10 ns; the layout flow,
       which leaves ``test_mode`` free, gives that path the shift bound
       (``constraints/resets.sdc``). No separate reset copy drives the gates.
     - ``ready_in_reset``; sign-off slack in both modes
   * - R8-9
     - An APB transfer held open by a master that is not reset with ``apb_rst_n``
       can be performed twice, since the slave's start needs no setup phase.
     - low
     - Open. The interface does not say whether the master is reset with the
       slave.
     - no run

Review of the capacity claim
----------------------------

The capacity claim, which replaces the copy turn and answers R8-2, was read by a
reviewer with no part in it, from the specification, the interface and the RTL
of the tracker, bank, host port and copy engine. Tracker-level probes drove the
cases below, and a random probe of six seeds of 40,000 cycles checked that the
claim's two entries stay available and that only one requester reserves below
the threshold, with no failure. Five findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-1
     - A tracker match for one cycle ended the copy engine's claim, and the copy
       line went back behind up to four host claims, against the copy engine's
       stated wait.
     - medium
     - A match no longer ends the copy engine's claim. In the cycle after one the
       copy line is not first and needs no spare, so the hosts are not held
       behind a back-invalidation.
     - tracker unit test (the claim and the order stay across a one-cycle match,
       which fails without the fix)
   * - R9-2
     - The claim closed at the C2 pass. The allocation ring could then refuse the
       slot at C4, after two eviction pairs of its own host, and the slot came
       back with no claim.
     - medium
     - A pass closes the claim at the slot's C4 decision, and a ring refusal
       keeps it open.
     - tracker unit test (the reviewer's case, which fails without the fix)
   * - R9-3
     - A host has one claim, taken by the first of its slots that capacity
       refuses. Another slot of the host, a new request holding a bank place
       among them, loses the place at a refusal while the claim is held
       elsewhere, and the host's later new requests can take the claim first.
     - medium
     - Open. The specification gives the bound for the claiming slot and says that
       another slot of the host is bounded only by its host's own traffic.
     - no run; listed in ``doc/verification.rst``, known weaknesses
   * - R9-4
     - The order stayed one more cycle at a requester whose claim had just
       closed, with no spare rule, so it could take a second turn.
     - low
     - The order moves on in the cycle in which the claim closes.
     - tracker unit test (fails without the fix)
   * - R9-5
     - Text: a new copy line is replaced by released lines for a while, the close
       on an unmapped slot was missing from the new-request bound, "free" was used
       for available entries, and no figure was given for the length of a claim.
     - low
     - Specification mended (capacity step, new-request bound, copy engine).
     - text only


Finding of the cycle model's order checks
-----------------------------------------

The cycle model's checks of the capacity order (``doc/models.rst``) count a turn
only when the order moves to an open claim, as the tracker's ``copy_last`` and
``next_host`` do. A stricter form that counts every claim at which the order
stands fails, which gives one more finding:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-6
     - With no claim open the order steps one requester a cycle, and a claim that
       opens where it stands is taken there with no turn counted. The copy
       engine's turn and the hosts' round robin then stay where they were, so
       the copy engine can wait behind two host claims and a host behind four
       other host claims, one host's twice, against one and three in the text.
     - low
     - Open in the RTL, which counts no turn for such a claim. The specification
       now gives two and four, in its new-request bound and its copy engine
       paragraph.
     - ``tests/cases/model_misses/model_pipe_order_counts_step_claims.patch``
       (the stricter count, which fails in 194 states on "order takes the
       hosts' claims in round robin"); not a case of ``make model-faults``
