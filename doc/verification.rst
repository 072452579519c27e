Verification
============

The block is verified at four levels: two Murphi models of the protocol
(``doc/models.rst``), unit tests of each unit against models of its
neighbours, the self-checking top-level testbench with its reference model, and
a four-state check after reset. The testbench was written from
``doc/interface.rst`` and ``doc/specification.rst`` by an engineer who did not
write the RTL.

Top-level testbench
-------------------

The testbench (``tb/``) drives four host models, two media models with their own
latency and back-pressure, and an APB model. Its reference model holds the line
data as the hosts must see it, so a move is transparent to it, and checks every
DRS, NDR and BISnp, ownership as the hosts see it, and a final sweep of every
touched line. Each run ends with ``BENCH PASS``.

``tb/runs.txt`` holds 37 runs, each with its rotation of the decoder map
(Decoder maps, below). ``make bench`` runs them all, and ``make ci`` runs
``make bench``. The sign-off command's bench check runs the twelve of
``design.json``, which may hold no more. The other 25 enter the sign-off
command's coverage and mutant checks as an extra bench (``signoff/reloc.toml``).
They are the directed runs of review findings S-1, S-3, S-4, R3-1, R3-5 and
R5-2 to R5-5, of released requests' bank reads and of the order of a bank's
queue, and the runs of the RTL mends and of the capacity claim.

============================ ============ ==============================================================
Check                        Commit       Result
============================ ============ ==============================================================
``make bench``               ``cbe4f80``  37 of 37, 28.2 s with three jobs
sign-off bench check         ``ba38862``  12 of 12, 120 s with its build, 11.1 s of simulation
seed sweep                   ``5e904cc``  260 of 260 (every run at simulator seeds 1 to 8,
                                          ``random_start`` at 1 to 8 and ``eviction`` at 1 to 60)
``make test-bench-faults``   ``aa2db0f``  24 of 24 patches caught, 49 min with three build threads
============================ ============ ==============================================================

The sign-off command asks for all runs of its bench check to take less than 40 s
together. It gives every run ``+verilator+seed+1`` ahead of its own plusargs. A
seed sweep puts ``+verilator+seed+N`` there too, except for ``random_start``,
which carries ``+verilator+seed+7`` itself. The simulator takes the last seed
option, so that run takes its sweep seed after its plusargs. At ``fe3f206`` no
run took more than 6 s.

The runs from ``new_behind_stream`` to ``apb_short_reset`` were written for
faults of the RTL of ``ee9d564``. Each of them but ``set_contention +seed=3``
fails on that RTL, and all pass on the current RTL (``runs/rtl_mends.rst``).
``new_below_ten``, ``copy_below_ten`` and ``copy_claim_share`` were written for
the capacity claim (``runs/capacity_claim.rst``).

================================ ====================================================================
Run                              What it covers
================================ ====================================================================
``workload``                     sustained mix and the throughput figures, the power activity
``core_reset``                   core reset alone in mid-traffic, at its minimum length, access in the first cycle after, reset pins in test mode
``apb_reset``                    APB reset alone, in every cycle of an APB-to-core transfer, both resets together
``random_start``                 a random start state of every register, both resets at minimum length
``move``                         a move with hosts active across the watermark, owned lines with write-backs, second review cases 1 and 2, a region of 2,304 lines
``commit``                       commit under continuous traffic, a request parked across the commit, every decoder word read back
``tracker_full``                 an owned move that fills the tracker, hosts needing entries (model finding 2)
``eviction``                     evictions in every bank, a second host reading the new line, a current read under back-invalidation in a filling set (model finding 1), evictions held on a silent victim holder, allocations in two successive cycles
``dir_errors``                   four lines held and a fifth evicting one in an empty set of every bank (Mutants, below), single- and double-bit errors by injection, retired ways and their clear, then bursts of stray BIRsps and of media errors, each of which its counter must count
``coherence``                    writes and own reads against holders, an upgrade from a sole shared holder, two hosts writing each other's lines, BIConflict, different host maps, unsupported opcodes, model findings 3, 5 and 6
``random +seed=1``, ``+seed=2``  constrained random mixes
``three_conflicts``              review finding S-1: three BIConflicts of one host in a row while both conflict registers wait for DRS
``allocation_ring``              review finding S-3: four evicting misses into full sets of three banks in consecutive cycles
``retired_write_back``           review finding S-4: write-backs and clean evicts of lines lost to a retired way
``retired_pending``              review finding R3-1: a released write or own read whose pending way a double-bit error retired
``retired_copy``                 review finding R3-1: a released copy line whose pending way a double-bit error retired
``victim_parked``                review finding R3-5: a request for an eviction's victim zero to four cycles after the granting C4
``released_reads``               released requests against new requests of their full set, with a bound on their wait (below)
``released_room``                review finding R5-2: a released request parked for issue-queue room while two hosts stream to its bank
``released_banks``               review finding R5-3: two hosts each holding released requests of two banks
``released_siblings``            review finding R5-4: several released requests of one host in one bank
``released_decoder``             review finding R5-5: a decoder disabled or moved and committed while a request waits on its entry
``released_order``               the order of a bank's queue of held-back released requests, every bank and every pair of hosts at its front
``new_behind_stream``            new own, shared and current reads and writes sent one at a time into two or three hosts' write streams to their bank, in 16 rounds over four ready patterns, both channels and every requesting host, each past C2 within the new request's bound (below)
``write_back_parked``            two holders' write-backs of lines P and Q of one set while five requests hold or park on the set's two entries, each write-back at its channel within 67 + 5D + 8 = 235 cycles and every request done within 1,276 cycles
``set_contention``               three or four hosts on two or three lines of one set, bursts against held BISnps, random gaps, stalls and round trips (``+seed``), every request done within 10,000 cycles
``retire_clear_busy``            18 clears of a retired way while hosts hold and read the next four sets of its bank, every held line still snooped and the cleared way free again
``copy_under_load``              a move of 256 unowned lines while four hosts oversubscribe 16 entries with round trips of 900 to 1,100 cycles, the move done within 20,000 cycles
``retired_set_read``             all four ways of a set retired, a shared read and an own read of the set served within 2,000 cycles after a BISnp to every host
``ready_in_reset``               core_rst_n falling mid-cycle under streams and answers, every host and media ready low at once and at the next edge, no beat taken there
``apb_short_reset``              a minimum core reset swept over an APB read of ID after the core's answer, a consistent answer at the ports and a steady core answer while the APB side samples it
``new_below_ten``                review row R8-2: new own, shared and current reads and writes sent one at a time into two hosts' write streams to their bank while 14 of the 16 entries wait on a fourth host's late BISnp answers and that host streams writes to another bank, in 16 rounds over four ready patterns, both channels and every requesting host, with fewer than ten entries free in every cycle of the sends and each new request past C2 within the bound below ten free entries (below)
``copy_below_ten``               four moves of 64 unowned lines under the shortage of ``new_below_ten``, with the two streams on the source channel and the other two hosts streaming writes to banks of their own, each copy read at the source channel within the copy bound below ten free entries of the read before it (below)
``copy_claim_share``             four moves of 48 unowned lines while 14 of the 16 entries wait on late BISnp answers and all four hosts stream writes that need an entry, with at most 2N + 2 host writes at the channels between the first and the last of N copy reads (below)
================================ ====================================================================

The workload run fails when a figure that meets its goal slips below it. One
host's write rate (0.800 beats a cycle against 1.0) is not held, since it misses.

``apb_short_reset`` judges the core's answer (``core_rdata``, ``core_err``)
against ``u_apb.u_ack_sync.stage1`` and ``u_apb.req`` inside the block, because
the RTL simulation has no wire delay and the answer at the ports stays
consistent without the watch. Only the builds of ``tb/tb.mk`` (``make bench``,
``make test-bench-faults``) define ``RELOC_TB_INTERNAL`` and so hold the watch.
The sign-off command's builds check the answer at the ports alone.

``+test=error_bursts`` runs the error phase of ``dir_errors`` alone (``make
bench-one TEST=+test=error_bursts``). It sends six stray BIRsps from each host in
successive cycles, then writes whose responses all carry ``error`` and arrive on
both channels in every cycle, and ``PROTOCOL_ERRORS`` and ``MEDIA_ERRORS`` must
count every one (``runs/error_counts.rst``).

New requests and copy lines under load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``new_behind_stream`` holds each new request to the specification's bound for a
new request in the bank queue, which applies while capacity does not refuse it,
that is while at least ten tracker entries are available, or twelve while the
capacity order stands at a claim. No more than one request of a round keeps an
entry past C4, but the run does not check the condition. A capacity refusal
would put the request under the claim's longer bound, which ``new_below_ten``
checks, and the tighter bound has held in every run.

A request accepted in cycle a is at C2 by a + 2 and passes within 5 (D + 16)
cycles of its first refusal there. A request for a line that another host holds
exclusive must have its BISnp within 16 more cycles, an allowance of the bench,
since the specification gives no figure for that path (14 cycles are seen from
the send to the BISnp when nothing waits). Any other request must reach its
channel within 3D + 6 more cycles, as in ``released_room``. With D from 192 to
320 cycles the bounds are 1,058 to 2,648 cycles. At ``b7c93f8`` the longest
wait seen was 157 cycles (178 over simulator seeds 1 to 8).

Without its place a new request passes only when one of its retries meets a free
place of the issue queue, and that depends on the phase of the retries against
the ready pattern. The rounds therefore change the pattern (ready in 1 of 8, 1
of 6, 2 of 12 and 1 of 10 cycles), the channel, the bank, the requester, the
kind and the send offset. The patch ``new_request_unplaced``, which gives a new
request no place, fails the check in eight of the first nine rounds, where the
run stops at eight failed checks. At seeds 1 to 8, with rotations 0 to 3 in
turn, it fails in four to eight rounds, and the unpatched RTL passes at all
eight.

``new_below_ten`` holds each new request to the specification's bound for a new
request whose host claims capacity (bank queue). Before a round's sends the two
streaming hosts own-read 14 lines of other banks that the fourth host holds, and
that host answers the BISnps only after the sends, so at most two entries are
available. It also streams writes to a bank of the other channel, which is always
ready, so three other requesters want entries in nearly every cycle. In every
cycle of the sends the run counts the entries whose BISnp no host has answered
and fails if fewer than seven are seen, and it reads ``TRACKER_OCCUPANCY`` before
the sends and after each one. At least 14 are seen at the ports, and the register
reads 14 to 16. The bound adds these terms:

* The request is at C2 by a + 2. Until capacity refuses it, it passes within
  3 (D + 16) cycles of its first failure, since only the two streaming hosts can
  be ahead of it in its bank's queue.
* A capacity refusal opens its host's claim. The copy engine is idle, so the
  order reaches the claim after at most four claims of the three other hosts.
  The fourth comes only when the first was taken where a step of the order left
  it, and one host then has two of them. A streaming host's claim ends within
  E + L + 3 (D + 16) cycles, and the fourth host's within E + L + 48, since it is
  alone in its bank on a channel with D = 32. We count the repeated claim as a
  streaming host's, the longer of the two. E = 4 is the time in which two entries
  become available, since only reservations in C3 to C5 take entries besides the
  held ones, and L = 67. The specification gives no figure for the order to move
  from one claim to the next, for which we allow 5 cycles a claim.
* The request's own claim then ends within E + L + 3 (D + 16) cycles, and the
  BISnp or the arrival at the channel follows as in ``new_behind_stream``.

With D from 192 to 320 cycles the bounds are 3,561 to 6,431 cycles. At
``cbe4f80`` the longest wait is 125 cycles, and 132 over ``+seed=1`` to ``8``.

With the bench of ``cbe4f80`` on the tracker of ``e557f57``, whose capacity order
has no claim, the run fails in round 0 (``host 0 op 0 line 00496482 had no BISnp
4719 cycles after its acceptance in cycle 4687, over the bound below ten free
entries 4521``) and in every round up to round 4, where it stops at eight failed
checks. The patch ``order_passes_claims``, in which the order moves on every
cycle past open claims, fails it in round 1, and ``no_spare_for_claim``, in which
the other requests leave a claim no spare entries, in round 0, also at
``cbe4f80``. Both are caught through the fourth host's stream. Its reservation
just before the requester's turn in the order leaves too few entries for the
requester at that turn. In all three failing builds every failed check is a
request that had still not passed when the run gave up on it, 198 cycles after
the bound.

``copy_below_ten`` holds a move to the copy engine's stated wait under the same
shortage. Each of its four moves runs 64 unowned lines, few enough for the
staging buffer, so the next line is at C2 from the cycle after a line passes.
Until capacity refuses a line it passes within 3 (D + 3) cycles of its first
failure (H is 1 for the copy engine). A refusal opens the copy engine's claim,
which the order reaches after the claims of the four hosts, bounded as in
``new_below_ten``. The specification gives two host claims, so the run's bound
is looser than it needs to be. The line then passes within E + 3 (D + 3). Its
read reaches the source channel within 3D + 6 more cycles, so each copy read must
follow the one before, or the move's start, within the sum, which is 3,404 to
5,324 cycles for D of 192 to 320.

On the RTL of ``1c6eb39`` the longest gap seen was 90 cycles, at seeds 1 to 8 of
both kinds and rotations 1 to 3. The run also passes on the tracker of
``e557f57``, with gaps of at most 40 cycles, because the copy turn of that
tracker bounds the copy line's wait. The patch ``copy_waits_for_host_claims``
fails it in move 0, ``order_passes_claims`` in move 1 and ``no_spare_for_claim``
in move 2. The case file of the first names ``copy_under_load``, which also
catches it.

``copy_claim_share`` holds a move to the copy engine's share of the claims, which
the gap bound above cannot see. Before each of its four moves two hosts own-read
14 lines that a third host holds and does not answer for, and all four hosts then
stream writes of lines that no host holds to banks of their own on the
destination channel, which is always ready. A write may need one entry, so C2
reserves one, but it takes none at C4, since no host holds its line. Every host
therefore wants entries in nearly every cycle, and the shortage stays at 14
entries in use. The run fails if fewer than 14 are seen at the ports in any cycle
of a move. The bound follows from the capacity step:

* With at most two entries available, a request other than the claiming slot at
  which the order stands would have to leave two after its need of one, so only
  claiming slots pass, and every host write that reaches a channel during the move
  passed as its host's claiming slot.
* The order reaches the copy engine's claim after at most two host claims, two
  only when the first was taken where a step of the order left it, so at most
  two host writes pass between two copy lines.
* Between the first and the last of N copy reads at the source channel at most
  2 (N - 1) host writes therefore reach the destination channel, plus the two at
  each end whose path to its channel may cross a copy read's. That gives
  2N + 2 = 98 for N = 48.

The run counts host first beats at the channels between consecutive copy reads.
At ``cbe4f80`` it sees 32 to 47 host writes a move and at most one between two
copy reads over ``+seed=1`` to ``8``. The patch ``order_walks_requesters``, an
order that walks the five requesters one a cycle from a closed claim, gives 116
to 156 a move and fails in all 32 moves. No move shows two host writes between
two copy reads, so the run does not drive the longer wait of R9-6. The run needs
the hosts' writes to pass, and fails if none reaches a channel during a move.

Decoder maps
~~~~~~~~~~~~

The bench names a line by its slot, the device granule in which the line first
lives: slot k is granule k[0] of channel k[1]. Slot 0 holds the region that
moves, and its destination is granule 255 of channel 1, the top granule of the
channel. Each host maps the slots at HPA granules of its own through its own
decoders (host 3 leaves slot 3 unmapped) and sends its unmapped requests to one
more granule that no decoder maps.

``plan_maps`` applies the decode rule of ``doc/interface.rst`` to every host's
map before the first reset, once as programmed and once as a move's shadow write
leaves it, since every move takes slot 0 between the same two places. Each move
checks again, with the values that it writes, before and after its shadow write,
and so does each rotation between moves (below). The check asks for the following:

* Every enabled decoder has a size of 1 to 256, first + size at most 256 and
  base + size at most 2^24.
* The lowest numbered decoder that maps a slot's HPA granule takes it to the
  slot's channel and granule, and no decoder maps a granule that the host leaves
  unmapped or the host's unmapped granule.
* No decoder but the slot's own reaches a slot's device granule, nor the place
  that slot 0 does not hold, so each reverse decode has one answer.

Each host's move decoder, and so the shadow word that a move writes, comes from
the map, and the bench's copy of the active decoders follows each commit. A slip
prints the decoder and its fields and stops the run with ``BENCH FAIL``.
``make test-bench-maps`` is run by hand. It plants eight bad maps with
``+map_fault`` (``tests/cases/bench_maps.txt``), and each must stop its run with
the expected message:

================ ================== ==================================================================
Planted map      Run                First message
================ ================== ==================================================================
``size_256``     ``workload``       as programmed: host 0 decoder 1 has base 000101, size 256, first 1
``hpa_end``      ``workload``       as programmed: host 3 decoder 2 has base ffffff, size 2, first 1
``overlap_wins`` ``workload``       as programmed: host 2 decoder 0 takes granule 7fff00 of slot 0 to
                                    channel 1 granule 5
``alias``        ``workload``       as programmed: host 1 decoder 0 also reaches channel 1 granule
                                    255, the other place of slot 0
``unmapped``     ``workload``       as programmed: host 0 decoder 3 maps granule 000104, which stands
                                    for an unmapped address
``shadow``       ``workload``       after a move's shadow write: host 1 decoder 3 takes granule 0a0010
                                    of slot 0 to channel 1 granule 254
``shadow_back``  ``retired_copy``   after the move's shadow write (the second move, back to the
                                    source): host 1 decoder 3 takes granule 0a0010 of slot 0 to
                                    channel 0 granule 1
``rotation``     ``move``           after the rotation to 1: host 1 decoder 0 takes granule 0a0010 of
                                    slot 0 to channel 0 granule 0, the plan has channel 1 granule 255
================ ================== ==================================================================

``size_256`` gives host 0's decoder 1 the size and first granule that would
reach device granule 256 of channel 0, which the interface does not define.
Every case but ``shadow_back`` and ``rotation`` stops at the start-up check.
``shadow_back`` shows the check of each move, and ``rotation`` the check of a
rotation between moves, which here leaves host 1's moved decoder at the source.

Each host's unmapped granule lies at the limit of one of its decoders, so that
the limit compare alone decides an unmapped request. An entry is a decoder's
fields. With ``+map_rotate=N``, described below, the entries change decoders but
not fields.

====== =============================== ========================================================
Host   Entries (HPA granule: place)    Sites they exercise
====== =============================== ========================================================
0      0x100 to 0x103 in order, size   The limit compare at equality: granules 0x101 to 0x103
       1 each: slots 0 to 3; unmapped  each equal the limit of the entry below, and the
       0x104                           unmapped granule equals the limit of the last entry with
                                       no other decoder near it. The lower bound one granule
                                       below a base, where the entry above sits on a lower
                                       decoder (the pair that wraps at rotations 1 to 3).
1      0x0a0010 + 2k: slot k, in       Gaps of one granule between entries. The unmapped
       reversed decoder order;         granule is the limit of slot 0's entry and one below
       unmapped 0x0a0011               slot 1's base, so both compares of two decoders decide
                                       it. Slot 0 sits on decoder 3 at rotation 0, so the
                                       moving region is not on the lowest decoder.
2      0x7fff00 and 0x7fff01: slots 0  Priority: the extra entry matches slot 0's granule (slot
       and 1; 0x7fff02 size 2: slots   2's at rotation 3) and must lose to the entry below it.
       2 and 3; extra entry 0x7fff00   The only non-zero offset into an entry (slot 3, offset
       to channel 1 granule 5;         1) and a limit of base + 2, which is also the unmapped
       unmapped 0x7fff04               granule.
3      0x000001: slot 0; 0xffffff:     Base 0, a limit of 2^24 one past the last HPA granule,
       slot 1; 0x000000: slot 2; slot  and a disabled decoder, which the rotations put on each
       3 unmapped; one entry disabled; decoder in turn. Host 3 cannot reach slot 3, which the
       unmapped 0x000002               other hosts use, so a BISnp to host 3 for a slot 3 line
                                       fails the run (a BISnp outside a host's own map).
====== =============================== ========================================================

At the destination every host's move decoder takes channel 1 and first 255, the
largest first granule that a size of 1 allows, so C1 gives device granule 255
(line address bits 29:22 all ones) and the reverse decode maps that granule
back. Every entry spans one granule or two, so a translation adds an offset of
0 or 1 into the entry, and none carries or borrows across the granule bits of
the base or of the first granule. A map with wider entries would be needed to
reach those bits.

``+map_rotate=N`` moves each entry of hosts 0, 1 and 3 from decoder d to decoder
d + N modulo 4. Host 2 puts its slot 0 entry at decoder N and its extra entry
above the entry that it overlaps: decoder 3 over slot 0, or decoder 2 over the
two-granule entry (whose base it then takes) where slot 0 takes decoder 3. A run
with two moves (``move`` and both ``random`` runs) takes the next rotation for
the second. Between the moves, with the hosts idle, the bench lays the map out
at that rotation with slot 0 where it is, checks it against the decode rule,
writes every decoder of every host, commits them with one ``COMMIT`` write and
reads every word back. The decoder that maps slot 0 at each rotation, and the
runs that start there:

======== ====== ====== ====== ====== ===================================================
Rotation Host 0 Host 1 Host 2 Host 3 Runs (second move)
======== ====== ====== ====== ====== ===================================================
0        0      3      0      1      ``workload``, ``move``, ``random +seed=1``, and
                                     every run from ``new_behind_stream`` on
1        1      0      1      2      ``core_reset``, ``dir_errors``,
                                     ``retired_write_back``, ``victim_parked``,
                                     ``released_reads``, ``released_siblings``
                                     (``move``, ``random +seed=1``)
2        2      1      2      3      ``random_start``, ``commit``, ``tracker_full``,
                                     ``random +seed=2``, ``allocation_ring``,
                                     ``retired_copy``, ``released_room``,
                                     ``released_decoder``
3        3      2      3      0      ``apb_reset``, ``eviction``, ``coherence``,
                                     ``three_conflicts``, ``retired_pending``,
                                     ``released_banks``, ``released_order``
                                     (``random +seed=2``)
======== ====== ====== ====== ====== ===================================================

Every rotation has moves with the hosts active, and the random runs alone take
slot 0 to all sixteen decoders during a move. The twelve runs of ``design.json``
include both random runs and runs at every rotation. Rotation changes no timing, since every request decodes
to the same place. At ``ba38862`` each of the eighteen runs of that bench took
the same number of cycles at all four starting rotations. The throughput figures
are those of rotation 0. Every move starts at line 0 of slot 0.

We checked what the rotations catch on a scratch copy of the RTL under
``build/``, not committed, in which plusargs switch on one fault in one decoder
of one host: its region test never true, its destination one granule too high,
or its reverse decode of a destination line for a host that has not committed
never hitting. That makes 48 faults, each run against the nine runs with moves
of ``ba38862``. Every fault was caught, 16 of 16 of each kind, each by one or two
runs, every one of them in ``design.json``. The reverse decode of a moved-back
line is the thinnest, caught by one run alone for 14 of the 16 decoders.
``runs/decoder_rotations.rst`` compares the rotations with a bench that had one
rotation a run.

Phases of the tracker's allocation and completion paths:

* **Evictions held on a silent victim holder** (eviction). The victim's holder
  does not answer while other entries complete. First an own read completes
  alone and a second one completes while a miss waits on its eviction. Then own
  reads held by a silent host fill the tracker from the top, one entry a round,
  and each round a miss evicts. The new line's entry thereby waits on its victim
  at every position from the highest entry down to entry 2. Each miss must still
  be waiting 150 cycles after it was sent and complete once the holder answers.
* **Allocations in two successive cycles** (eviction). Two writes that need
  back-invalidation pass C2 together, and in the next cycle a third write and a
  miss that evicts. The second cycle's three places meet the first cycle's
  still in the allocation ring. The miss takes each bank at three phases of the
  rotating bank order, and every request must complete within 2,000 cycles.
* **Upgrade from a sole shared holder** (coherence). A host that alone holds a
  line shared sends an own read for it, which is granted exclusive with no
  BISnp. The host models otherwise request only lines they do not hold.

Fault patches
~~~~~~~~~~~~~

``make test-bench-faults`` applies each patch of ``tests/cases/bench`` to a copy
of the RTL under ``build/bench_faults``, builds the bench on it and runs the run
that the patch's ``Run`` line names, which must fail with the message that its
``Expect`` line names. A case runs at rotation 0 unless its ``Run`` line names
another. The tables below give the first failed check of each case, and the
sections that follow say what each run checks.

Directed runs of the review findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review rows S-1, S-3 and S-4 (``doc/design_review.rst``) are cases in text that
the design carries. Each run drives the failing case of its row and checks the
outcome that the interface requires, within a stated bound.

* **three_conflicts** (S-1). Host 0 sends own reads of three lines, and once all
  three have reached their channels (media latency 250 to 300 cycles), hosts 1 to
  3 write the three lines, in one cycle or one or two cycles apart. Host 0 answers
  the three BISnps with three BIConflicts in a row. Every write must have its
  ``Cmp`` within 2,000 cycles, each ``BIConflictAck`` must follow the read data
  that had reached the channel, and the host model must have had three
  BIConflicts open at once, or the case did not arise. Six rounds. The writes
  finish 286 to 316 cycles after they are sent.
* **allocation_ring** (S-3). Four sets in three banks are filled by hosts other
  than the requesters, some ways modified. Hosts 0 to 3 then send a caching read
  that misses in each set, in four consecutive cycles, so each miss evicts and
  takes two entries. The bank with two misses takes them in adjacent cycles,
  because a bank is not read in the cycle of its own C5 write. The 24 rounds start
  at each phase of the rotating bank order and move the repeated bank. Every miss
  must complete within 2,000 cycles, each set's holder must see exactly one
  BISnp for its ways, and ``TRACKER_OCCUPANCY`` must be zero after each round.
  The host model fails any BISnp whose bitag names an entry that still waits on
  answers for another line, which is an entry granted twice.
* **retired_write_back** (S-4). A double-bit error is injected into the word
  that takes a host's line, so the way is retired and the directory loses the
  line. The holder then sends a write-back (Meta0-State invalid or shared) or a
  clean evict of it, which misses in a set with a retired way. In four cases a
  miss of another host retires the way first, and in four the write-back's own
  pass finds the error. We test what the decision table of the specification
  states: a write-back or clean evict never needs back-invalidation. Each must
  complete within 1,000 cycles, no host may see a BISnp for the line, and the
  final sweep must read the written-back data.

================================ ======================== ============================================================
Patch                            Run                      First failed check
================================ ======================== ============================================================
``conflict_ready``               ``three_conflicts``      round 0: host 2 write has no ``Cmp`` 2,000 cycles after it was sent
``ring_unguarded``               ``allocation_ring``      round 0: host 1 miss not complete after 2,000 cycles
``retired_write_back_snoops``    ``retired_write_back``   case 0: host 0, the writer, saw a BISnp for its write-back's line
================================ ======================== ============================================================

* ``conflict_ready`` keeps RwD ready while both conflict registers are full. The
  third BIConflict then overwrites the second register, the second
  acknowledgement is never sent, and the second writer hangs.
* ``ring_unguarded`` grants places at C4 whether or not the allocation ring has
  a slot for them. A place is lost in the ring, two misses never complete, their
  victims' holders see no BISnp and ``TRACKER_OCCUPANCY`` stays at 1.
* ``retired_write_back_snoops`` lets a write-back that misses in a retired set
  reserve an entry and back-invalidate the line at all four hosts. The writer
  waits for its own ``Cmp``, which waits for the entry, and the write-back never
  completes.

The specification and the interface state each outcome as the RTL builds it:

* S-1. RwD is ready only while a write slot and a conflict register are free, so a
  write-back can wait at RwD until a read's DRS frees a register. The run shows the
  ``Cmp`` of every writer, not the wait at RwD. The fault case shows that the wait
  is what the run relies on.
* S-3. An entry laid out as a place, waiting in the allocation ring or being
  written is in use for the finders, for the capacity check and in
  ``TRACKER_OCCUPANCY``. C4 grants a place only while the ring has a slot, and the
  finders are three (lowest, second lowest and highest free entry).
* S-4. Write-backs and clean evicts that miss in a set with a retired way are
  written without back-invalidation, as in the decision table.

Directed runs of the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review rows R3-1 and R3-5 (``doc/design_review.rst``) are two more cases in text
that the design carries. The three runs below drive them and check the outcome
at the ports within a stated bound.

* **retired_pending** (R3-1). A host holds a line exclusive in way 1 of a fresh
  set, behind another host's shared line in way 0, and ``INJECT_CTRL`` is armed
  with two bits of way 1's codeword. A write (cases 0 to 3) or an own read (cases
  4 to 7) of the line by a third host marks the way pending, and that write of the
  word takes the flip. In two cases of each kind a current read of another line of
  the set decodes the error while the entry waits for the holder (round trip 400
  cycles), so the way is retired before the request is released. In the other two
  nothing else reads the set, and the holder's write-back or the released request
  itself decodes the error. Half the holders hold the line modified. The released
  request must have its response within 3,000 cycles of being sent. Then
  ``TRACKER_OCCUPANCY`` must read zero, ``DIR_UNCORRECTED`` exactly one,
  ``DIR_CORRECTED`` zero, ``DIR_ERR_WHERE`` the bank, set and way 1, and
  ``IRQ_STATUS[1]`` and ``apb_irq`` must be set. A later current read of a new line
  of the set must back-invalidate that line at all four hosts, so the way is still
  retired, and must count no second error. The final sweep checks the data. The
  requests finish 429 to 480 cycles after they are sent.
* **retired_copy** (R3-1, copy engine). Four moves of 64 lines, back and forth,
  in the same four variants. The line in way 1 is the only owned line of the
  region, and unowned copy lines write no directory word, so the copy line's
  pending mark takes the flip. Each move must finish within 4,000 cycles with all
  64 lines copied and the watermark at the end, and the way must stay retired as
  above, so the released copy line has not invalidated it. The moves are seen
  done 1,209 to 1,242 cycles after their start (``STATUS`` is polled every 64
  cycles), most of it the holder's round trip.
* **victim_parked** (R3-5). Host 0 fills a fresh set in way order and modifies
  every line. Host 1 sends misses that evict in one, two or three banks in
  consecutive cycles. Host 2 or 3 then sends a write, a current read or an own read
  of one bank's victim, accepted so that it is at C2 zero to four cycles after the
  C4 that grants that eviction's two entries. The third of three misses finds no
  ring slot at its first C4 (S-3) and is granted at its retry six cycles later,
  and that C4 is the one aimed at. The thirty rounds (six choices of bank count and
  aimed bank, five offsets) check the accept cycles, so a round that misses its
  timing fails. The request must reach its channel only after host 0's BIRsp for
  the victim, which follows host 0's write-back, and every request must complete
  within 2,000 cycles. We take the bank's rotating victim pointer to move to the
  way after each victim, and each round checks by host 0's BISnps that the line
  aimed at was the one evicted. ``TRACKER_OCCUPANCY`` must read zero after each
  round.

We checked the timing of ``victim_parked`` once on a copy of the RTL that prints
each C4 decision and each C2 decision of the third host. In every round the
request was at C2 exactly the intended number of cycles after the granting C4. At
zero cycles the set in C4 parked it, at one cycle both the bank's C5 write and
the match with the places of that cycle, and from two cycles on the tracker match
alone.

================================ ======================== ============================================================
Patch                            Run                      First failed check
================================ ======================== ============================================================
``released_waits_for_way``       ``retired_pending``      case 0: the released write has no response 3,000 cycles after it was sent
``released_clears_retired``      ``retired_copy``         move 0: no host saw a BISnp for a later miss in the set, so the way is no longer retired
``ring_unmatched``               ``victim_parked``        round 2: a write of the victim, two cycles after the C4, reached its channel before the holder answered
================================ ======================== ============================================================

* ``released_waits_for_way`` parks a released request that finds no way holding
  its line, as if it had to wait for its pending way. The write never completes
  and its entry stays in use. Run by hand on ``retired_copy``, the same patch
  stops at the copy engine's own assertion that a copy line is never refused at C4.
* ``released_clears_retired`` lets a released write or copy line that finds no
  way holding its line write the invalid state into the retired way. The retirement
  is undone without ``DIR_RETIRE_CLEAR``. Run by hand on ``retired_pending``, it
  fails in case 0 with the same message.
* ``ring_unmatched`` takes the allocation ring out of the tracker match for host
  requests. Only requests at C2 two cycles after the C4 pass wrongly (three with
  a backlog in the ring), since the set and the bank write park them earlier and
  the entries are written later. Among the first failing rounds, a write completes
  while the holder keeps its copy, a current read returns the line's old data, and
  an own read deadlocks: its new-line entry on the victim line parks the holder's
  write-back, whose ``Cmp`` the holder's BIRsp waits for.

How the documents state these cases:

* R3-1. The specification (C3 and C4 directory) and the interface (double-bit
  directory error) state the outcome that the runs test and the RTL builds. A
  released request whose pending way was retired meanwhile goes on as if it had
  found it, writes nothing over the retired way and never asks for a second
  entry, and a released own read takes a free way of the set.
* R3-5. The interface (host against a holder) gives the outcome: the request's
  response follows the holder's BIRsp, and the holder's write-back is written
  before the request's access. The specification (C3 and C4 directory) puts both
  entries of an eviction through the three-slot ring that C2 compares, and C2 rule
  4 keeps the bank from being read in the cycle of its C5 write, which is the cycle
  between C4 and the ring. The RTL also compares the places of that cycle, which
  the specification does not state as a rule. For these runs that compare is
  redundant, since the bank write parks the same requests.

Directed run of released requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``released_reads`` drives the case of the eviction hang (``runs/eviction_hang.rst``)
on purpose. Each of its four rounds takes a fresh set, in banks 0, 3, 6 and 1.
Host 3 first takes the set's four lines with own reads, so the set is full. For
4,000 cycles every host then sends requests for those four lines: own reads
(45%), writes (30%), shared reads (15%) and current reads (10%). A host that holds
one of them exclusive modifies it at random. A request that must back-invalidate a
holder takes an entry, and the other requests for that line park on it. Every host also
streams current reads of twelve other lines of the same set while fewer than three
of its reads are open. These miss without allocating, pass C2 and keep the set in
C3 and C4. Only the four lines take ways, so no request evicts. Holders answer
after 40 to 115 cycles, the media models answer after 8 to 16 cycles and are always
ready, and a host keeps at most six slots in use, counting a write-back for each
line that it holds modified.

Once the last open BISnp of a line has been answered, the entry releases the
request that owns it, and every other request for the line waits on the tracker
match until that one has passed. The next access of the line at a channel,
write-backs aside, is therefore the released request, and it must come within 150
cycles of that BIRsp. A line that waits longer fails the run when the 150 cycles
are up. A round also fails if its hosts are not idle 4,000 cycles after its
traffic stops, or if fewer than 60 released requests reached a channel, since
then the case did not arise.

The bench derives the 150 cycles from the bank's rule for released requests as
its first form stated it (``runs/eviction_hang.rst``). The bank reads a released
request within (n + 1)(L + 3) cycles of its first refusal, where n requesters are
ahead of it in the bank's queue and L is the longest time between two tries of a
parked request, plus the releases to its host in between and L + 3 for each
retired-way clear. In this run:

* The copy engine is idle, so at most the three other hosts are ahead (n = 3).
* No way is retired.
* A host has at most six slots in use, so a parked slot is retried within
  L = 4 x 6 + 3 = 27 cycles. At most six releases go to the host in that time.
* The bank therefore reads the request within 4 x 30 + 6 = 126 cycles of its
  first refusal.
* Every request is in one set, so C2 passes at most one request every three cycles
  into the bank, and the media models are always ready. The bank's issue queue
  never fills, so no request is parked for queue space after its read.
* The specification gives no cycle count from a BIRsp to the released request's
  first try at C2. We allow 24 cycles for that path and for C3 to C7 after the read
  (five registers and a write's second beat). A request that the bank reads at its
  first try reaches its channel 10 cycles after the BIRsp.

That gives 150 cycles, where the bench's general wait check allows 30,000. The
bound holds only for this traffic. A run with the copy engine, retired ways or
more slots in use falls under the bank queue's general bound in the
specification (82 + 5D cycles from the release to the pass, plus the releases and
retired-way clears in between). The run fails at every simulator seed from 1 to
20 on the bank before the rule and passes on the current RTL
(``runs/released_read.rst``). ``make test-bench-faults`` holds the same case as a
patch of one line, ``bank_rotation_only``, which lets this bank pick its reader
by rotation alone:

================================ ======================== ============================================================
Patch                            Run                      First failed check
================================ ======================== ============================================================
``bank_rotation_only``           ``released_reads``       line 00408000: no request reached its channel 150 cycles after the last BIRsp of its entry
================================ ======================== ============================================================

The patch leaves the queue of refused requesters in place but unused. Its run
stops at the eighth failed check, all of them this one, at rotations 0 and 1.

Directed runs of the bank queue review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review rows R5-2 to R5-5 (``doc/design_review.rst``) each have a run that drives
the failing case of the row, and ``released_order`` checks the order of the bank's
queue itself. A knob of the media model holds a channel's ready low, or high only
in the first few cycles of each period, so the runs know D, the time in which a
channel accepts 16 lines (32 beats). Every run measures each released request
from the last BIRsp of its entry to its channel and fails when a request is later
than its bound.

The runs take 67 + 5D cycles from the release to the pass at C2 for a request
that takes its host's place, plus one cycle for each release to its host in
between. That is 15 cycles tighter than the 82 + 5D that the specification
gives, and ``write_back_parked`` uses the same figure. To that we add:

* 8 cycles from the last BIRsp to the release, which the specification does not
  give (3 are seen);
* 3D + 6 cycles from the pass to the channel. At the pass at most three requests
  are ahead in its issue queue, and C5 serves that queue within eight issues of the
  channel, so at most 36 lines reach the channel first, fewer than the 48 of 3D.
  C3 to C7 and a write's second beat take six cycles.

With one release to the host this gives 82 + 8D cycles.

* **released_room** (R5-2). A host writes or own-reads a line that another host
  holds exclusive. Once its request has taken an entry, the two other hosts stream
  writes to other sets of the same bank and channel, whose ready is high in 1 of 8,
  2 of 12, 1 of 6 or 2 of 10 cycles (D of 256, 192, 192 and 160 cycles). The issue
  queue is then nearly always full when the holder answers, so the released
  request is read and parked for queue room while new writes are at C2 in nearly
  every cycle. Sixteen rounds, with round trips of 150 to 255 cycles, so the
  release meets the ready pattern at different phases. Bounds 1,362 to 2,130 cycles.
* **released_banks** (R5-3). Hosts A and B each write a line of the other's bank,
  and 30 cycles later own-read a line of their own bank, all held by a third host
  that answers after 150 cycles. The channel is held low for 200 cycles from
  before the first answer, while the other host and the holder fill both banks'
  issue queues. Each released request fails at C2, so each host holds a released
  write (a higher slot) at the head of one bank's queue and a released read (a
  lower slot) second in the other. D is 232 and the bound 1,939 cycles with two
  releases to the host. Four rounds over four pairs of banks.
* **released_siblings** (R5-4). Host A sends four requests for lines of one bank,
  and host G one request after A's first, all for lines that a third host holds.
  The answers come 12 to 16 cycles apart while the channel is held low for 260
  cycles with the bank's issue queue full. A's first released request (R) fails
  with no other released request of A in the bank, so it takes A's place, G joins
  behind it, and A's later three fail while A is queued. Two checks follow from
  the specification. R keeps its place and its slot until it passes and the bank
  reads for nothing else meanwhile, so R must reach the channel before A's later
  three, and so must G's request, which heads the queue next. Each request must
  also meet the stated bound for several released requests of one host in one
  bank, (16 + n)(5(D + H + 2) + L) cycles from its first failure, with n A's
  releases in the bank after it, D = 292, H = 11 and L = 67, each plus the four
  releases to A, and the same 8 + 2 cycles to the first failure and 3D + 6 after
  the pass as above. We do not count head slots sent in between, which the text
  also adds to L. The bound is 31,596 cycles for R (n = 3). Six rounds.
* **released_decoder** (R5-5). A host sends a write, an own read, a shared read or
  a current read of a line that another host holds exclusive. While the holder
  takes 400 cycles to answer, software disables the requester's decoder for the
  line (cases 0 to 3) or points it at an unused granule (cases 4 to 7), and
  commits that host. The released request must reach the line's own place within
  82 + 8D = 338 cycles (the channel is always ready, D = 32), with its normal
  response, ``TRACKER_OCCUPANCY`` must read zero after it, and once the decoder is
  restored a third host's own read of the line must complete within 2,000 cycles,
  so no way stays pending.
* **released_order**. In each bank, every host requests a line that the next host
  holds, 12 cycles after the previous one, and the channel is held low for 180
  cycles with the bank's issue queue full while the four entries release. Each
  released request fails at C2, and its host joins the bank's queue in release
  order. The bank reads only for the first requester until it passes, and all
  four go to one issue queue, so they must reach the channel in release order.
  Each bank takes twelve orders, one for each ordered pair of hosts at the front
  of the queue, because the first two meet at C2 in every retry while the channel
  is held, and the bank's rotating priority picks between them whenever both are
  allowed (96 rounds). D is 212 and the bound 1,778 cycles.

Each run also checks that its case arose. The runs that hold a channel check that
every answer came while it was held and that no request reached the channel
before the hold ended, and every run counts the released requests that reached a
channel. On the bench of ``5e904cc`` (RTL of ``1d0add8``, rotation 0) they
passed with these waits from the last BIRsp to the channel:

====================== ============= ====================
Run                    waits         bound
====================== ============= ====================
``released_room``      51 to 101     1,362 to 2,130
``released_banks``     66 to 105     1,939
``released_siblings``  95 to 136     31,596 and more
``released_decoder``   10 and 11     338
``released_order``     110 to 135    1,778
====================== ============= ====================

``released_order`` checks an order that the interface leaves free, since it
concerns requests to different lines, but that the specification fixes in this
arrangement. The bank reads only for the first requester of its queue, whose
requesters join in the order in which their released requests fail, and every
request of one bank and channel leaves through one ordered issue queue. Released
requests of four hosts that fail while the channel is held must therefore reach
it in the order in which they were released. The run tests the design as the
specification builds it, not a promise of the interface. It catches mutant 104
of the draw of ``1d0add8`` (Mutants, below), which clears ``ahead[2][1]`` of
bank 6 whenever host 2 joins. On a scratch copy of the RTL with that change it
fails in rounds 6, 30 and 78 with ``host 2's released request reached channel 0
in cycle 7515, before host 1's, queued ahead of it, in cycle 7518``, at
rotations 0 and 3 and simulator seeds 1 to 3.

The patches below stand in for the RTL before each row's fix, which does not
build with this bench (``runs/released_load.rst``). For ``released_leaves_on_read``
and ``released_behind_new`` the table gives the message that the ``Expect`` line
names, since their first failing rounds are not recorded.

============================== ===================== ===============================================================
Patch                          Run                   First failed check
============================== ===================== ===============================================================
``released_leaves_on_read``    ``released_siblings`` a later request of the host reached its channel before the one
                                                     which held the host's place
``released_lowest_first``      ``released_banks``    round 0: line 00432081: no request reached its channel 1939
                                                     cycles after the last BIRsp of its entry
``released_any_slot``          ``released_siblings`` round 0: host 0 line 004640cb reached its channel in cycle 4734,
                                                     before line 004640c3, which held the host's place
``released_decoded_again``     ``released_decoder``  case 0: host 0 Cmp for op 5 of line 004961e0 before the write
                                                     reached its channel
``released_steered_again``     ``released_decoder``  case 0: media 0 host 0 line 004961e0 sent to 000961e0
``released_behind_new``        ``released_order``    a host's released request reached the channel before another
                                                     host's, queued ahead of it
============================== ===================== ===============================================================

* ``released_leaves_on_read`` lets a requester leave the queue when the bank reads
  it, not when its request passes C2, as before row R5-2. Its run is
  ``released_siblings`` at rotation 1, which sees it through the order of the
  host's place.
* ``released_lowest_first`` makes a host port send its lowest parked released slot
  ahead of every other parked slot, and no other while that one has its entry, the
  reading of row R5-3 that deadlocks. Both banks wait for ever and round 0 never
  drains.
* ``released_any_slot`` drops the named-slot compare, so the bank reads for any
  released request of the first queued host, as before row R5-4. A later request
  of host A passes ahead of R in every round.
* ``released_decoded_again`` decodes a released request again at C1, as before row
  R5-5. The disabled write completes as unmapped, its entry stays in use
  (``TRACKER_OCCUPANCY`` reads 1) and the third host's own read waits 30,000
  cycles. It does not reach the moved decoder, because the tracker still supplies
  the entry's line.
* ``released_steered_again`` lets the tracker send a released request to the
  address of its decode again, as before row R5-5. The run stops in case 0. With
  ``+error_limit=200`` it goes on to the moved decoder, where case 4 fails with
  ``media 0 host 0 line 00498204 sent to 1a098204`` (granule 104 of channel 0)
  and its way stays pending.
* ``released_behind_new`` lets a released request leave its host's place with a
  new request that holds it, instead of taking the place over at the tail. Its
  run is ``released_order`` at rotation 3.

Other patches
~~~~~~~~~~~~~

Each of the remaining patches puts back one fault that a run of the mends or of
the capacity claim was written for. The first failing messages of the mends are
in ``runs/rtl_mends.rst``, and those of the claim's patches under New requests
and copy lines under load, above.

============================== ======================== ==============================================================
Patch                          Run                      Fault put back
============================== ======================== ==============================================================
``new_request_unplaced``       ``new_behind_stream``    a new request that does not pass takes no place in its bank's
                                                        queue
``write_back_unranked``        ``write_back_parked``    write-backs and clean evicts rank with new requests and never
                                                        take a place
``retire_clear_any_set``       ``retire_clear_busy``    a retired-way clear takes its read address from the bank's
                                                        pick as well as from its own set
``retired_set_blocks``         ``retired_set_read``     a miss in a set whose four ways are retired is blocked and
                                                        retries
``ready_registered``           ``ready_in_reset``       ready outputs come straight from their registers, which take
                                                        the reset only at the next core_clk edge
``apb_capture_after_reset``    ``apb_short_reset``      after a core reset the core captures an APB request that is
                                                        still open and answers it again
``copy_waits_for_host_claims`` ``copy_under_load``      a copy line that needs an entry waits while any host has a
                                                        claim open
``order_passes_claims``        ``new_below_ten``        the capacity order moves on every cycle, past open claims
``no_spare_for_claim``         ``new_below_ten``        other requests reserve without leaving two entries for the
                                                        claim
``order_walks_requesters``     ``copy_claim_share``     the order walks the five requesters one a cycle from a closed
                                                        claim
``dir_macro_clock_stuck``      ``dir_errors``           macro 0 of directory bank 7 gets no clock edge (Mutants,
                                                        below)
============================== ======================== ==============================================================

Coverage
--------

The sign-off command's coverage check runs over the twelve runs and the extra
bench, with no exclusion. In the CI run of ``53160bb`` it passed with 99.9% of
lines and 99.7% of branches (``runs/ci_53160bb.rst``). That record does not name
the lines and branches that were not reached. One of them cannot be reached: the
default arm of the kind case for a request released from its tracker entry
(``rtl/reloc_dir_bank.sv`` line 580, in the C4 update). Only kinds that may need an entry
are ever released, and write-backs and clean evicts need none, so no input
reaches it. Coverage runs in CI.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic,
and asks for 26 and 14 of them to be caught. At a release only the bench of
``design.json`` counts. ``signoff run signoff/reloc.toml --only mutants -j 2`` at
``2c74bb7`` (2,032 s) passed with 26 of 30 (86.7%) and 16 of 20 (80.0%) caught
by the bench of ``design.json`` alone, which meets the release bar of 26 of 30
exactly. The CI runs of ``53160bb`` and ``d20a94b`` and the whole sign-off run of
``d20a94b`` (``runs/signoff_d20a94b.rst``) gave the same figures with the same
bench.

The eight survivors change nothing that the interface lets a test observe. The
numbers are those of the draw at ``2c74bb7``, which the whole sign-off run of
``d20a94b`` drew again with the same survivors:

=============================================== ================================================================ ======
Survivor                                        Why no port shows it                                             Mutant
=============================================== ================================================================ ======
completion arbiter's pointer held still         every entry completes once per use, and completions have no      15
                                                specified order
a bit of host 0's BISnp arbiter index           the index only moves the round-robin pointer, so only the order  18
                                                of BISnps to different lines changes
host's copy-kind compare in ``entries_needed``  a host request never carries the copy kind, so the need is       23
                                                unchanged
reset value of the capacity order               with no claim open the order steps one requester a cycle from    98
                                                reset, so only which requester is first in a cycle moves
copy engine's pick mask never loaded            staged lines are written lowest slot first instead of in turn,   102
                                                the order of copy writes to different lines is free and the
                                                watermark still moves in order
host 0's first write slot claim in ``slot_cmp`` the claim goes through the update branch, but in the claim       106
                                                cycle no C2 or C4 event, accept or queue pop can name a free
                                                slot, so the branch changes nothing
host 3's snoop address loaded with no BISnp     it loads only while no snoop is held, and only a held snoop's    108
                                                address reaches ``bisnp_addr``
APB reset synchronizer's select, test mode low  the select inverter is fed a constant low test mode, but in test  22
                                                mode the pin's reset also clears the second stage at once, so
                                                the select passes the pin in either case
=============================================== ================================================================ ======

We checked the copy engine's pick mask by hand: the mutated netlist copies at
2.000 cycles a line, as the RTL does, both with media latency of 20 to 40 cycles
and of 2 to 110 cycles.

``dir_errors`` starts with a sweep of every bank. Four hosts own-read four lines
of an empty set, which must fit without a BISnp, and a fifth line must send
exactly one BISnp to their holders, because a miss takes an invalid way first and
evicts only in a full set. Ways 0 and 1 are in one macro and ways 2 and 3 in the
other, so the sweep fails if a directory macro loses its writes. It catches
mutant 19, which holds the clock pin of macro 0 of directory bank 7 at 1. The
command names the net after a crossbar clock gate's ``clk``, which is the same
net, and the mutant is not a clock gate held on. The command runs the mutants
from a start of all ones, in which each way of the dead macro decodes as a valid
pending entry with an all-ones tag, so bank 7 holds two lines a set. No other
run of ``design.json`` puts three lines in one set of bank 7 and checks for
BISnps (``runs/directory_sweep.rst``).

On the command's mutated netlist of ``a894e22``, rebuilt with its own build flags
under ``build/`` and not committed, ``dir_errors`` fails in bank 7 (``bank 7:
line 3 of an empty set evicted line 1, so the set holds fewer than four lines``),
and with no mutant it passes from a start of all ones and from zeros. The patch
``dir_macro_clock_stuck`` puts the same change into the RTL copy of ``make
test-bench-faults``. In the bench's own build the two ways read as invalid from
either start, and the run fails at the fifth line of bank 7 (``sent 0 BISnps to
the holders of the four before it``). The sweep adds 2,154 cycles to the run
(18,493 at rotation 1), and the run passes at rotations 0 to 3 with ``+seed=1``
to ``3``.

Unit tests and the four-state check
-----------------------------------

``make unit`` runs the five unit tests (host port and decoder, directory, tracker,
copy engine with crossbar and media ports, registers with the APB slave) in the
four-state simulator. Among their checks:

* The directory test parks a released request after its read and requires its
  bank to read for nothing but that slot until it passes.
* The tracker test sends a released request with a stale decode, which must go
  to its entry's line.
* The host port test requires a parked slot that heads a bank's queue to be sent
  at least every six cycles, and another parked read beside it at least every
  twelve.
* The tracker test keeps one host short of entries while another takes every
  free one. It requires the order to stop at a claim and the other requests to
  leave it two entries, the copy line to take at least every other claim against
  three hosts, and a copy line parked on a held line to leave the hosts their
  entries.

``make xcheck`` simulates the whole block from unknown registers with idle inputs
and fails if any valid, ready, APB or scan output is unknown after reset. Both
run in CI, each with a test that shows it failing on a planted fault.

Scan shift test
---------------

The block has 16 scan chains, chains 0 to 14 in ``core_clk`` and chain 15 in
``apb_clk``. ``make scan-sim`` simulates the gate-level netlist named by
``SCAN_NETLIST`` (the placed netlist by default, the final one at sign-off) in
shift mode, with ``scan_en`` and ``test_mode`` high, both clocks at 10 ns, the
resets released and every functional input low. Each ``scan_in`` bit carries its
own random stream, so two crossed chains of equal length fail too. Each
``scan_out`` bit must give its stream back after exactly the chain's length and
with the chain's polarity, for at least 256 cycles.

* Chain lengths come from the stitch report of the layout flow
  (``reports/layout/scan_chains.txt``), not from the netlist, so a chain that the
  netlist shortens or crosses fails. ``scripts/scan_chains.py`` stops if the
  report and the netlist disagree on the number of scan flops.
* Polarity comes from the netlist. The ASAP7 scan flop has only a QN output, so
  every flop inverts, and so does every inverter on the scan path. A chain of odd
  length returns its stream inverted.
* The cell models are written at build time from the Liberty functions of the
  kit's slow-corner libraries. A clock gate has a state table and no function in
  the Liberty, so every size and threshold of it takes a copy of the model in
  ``tb/models``, because the clock tree resizes the gates. The SRAMs take their
  models in ``tb/models`` too.

``make test-scan-sim`` runs the same test on a copy of the netlist in which the
last flop of chain 3 loses its scan input and the first flops of chains 4 and 5
trade scan inputs (``tests/cases/scan_sim/break_chains.py``). It passes only when
exactly chains 3, 4 and 5 fail.

In the CI run of ``0f542e7`` all 16 chains passed (``runs/ci_0f542e7.rst``). The
last record of the chain lengths is that of the netlists of ``71af1be`` (161,079
cells placed, 186,163 after the clock tree, with 330 clock gates of 14 sizes and
thresholds), where every chain passed on both:

========  ==========  ======  ==========  ======
Chains    Clock       Length  Polarity    Result
========  ==========  ======  ==========  ======
0 to 13   core_clk    2,844   true        pass
14        core_clk    2,841   inverted    pass
15        apb_clk     93      inverted    pass
========  ==========  ======  ==========  ======

Each target takes about 10 s, of which the simulation takes 4 s. The test covers
shift only. Capture, the clock gates' test enable in capture and the shift timing
are not simulated.

Known weaknesses
----------------

* The tracker's three-slot entry ring is read with a two-bit index. The index
  never reaches 3 after reset, but synthesis cannot see that, so the reference of
  the equivalence check carries an unknown there and the check runs with unknowns
  of the RTL taken as don't-care.
* One host streaming writes over both channels reaches 0.800 beats a cycle
  against 1.0. The bench's stream writes the same line offset in both channels,
  so every second write parks at C2 on the other channel's write of the same set
  in C4, and the host keeps its limit of six ordinary writes in flight
  (``runs/host_rate.rst``).
* The unit test of the tracker runs at the package's 16 entries only, and so
  does ``make lint``. The RTL of ``830b109`` was linted at 16, 64 and 72 entries,
  and no later RTL has been.
* ``make test-bench-faults`` and ``make test-bench-maps`` are run by hand and are
  not CI steps.
* ``order_walks_requesters`` gives a move one claim in five under a shortage.
  ``copy_under_load`` passes with it in the bench's own build, and
  ``copy_below_ten``'s bound allows four host claims a copy line.
  ``copy_claim_share`` catches it, as do the tracker unit test and the cycle
  model's ``model_pipe_order_walks_requesters`` (``doc/models.rst``). Its bound
  counts host writes at the channels, not claims, so it holds only while at most
  two entries are available, which the run checks at the ports, and while the
  hosts' requests need one entry each.
* The capacity order takes a claim that opens where a step of the order left it
  without counting a turn (design review R9-6), so the copy engine can wait behind
  two host claims and a host behind four. The specification and the bounds of
  ``new_below_ten`` and ``copy_claim_share`` allow for it, but no run drives
  that wait, and an order that gave two host claims before every copy line would
  pass ``copy_claim_share`` (98 allowed against 116 for ``order_walks_requesters``).
  The cycle model's stricter count of turns,
  ``tests/cases/model_misses/model_pipe_order_counts_step_claims.patch``, fails on
  it and is kept out of ``make model-faults``.
* ``released_reads`` drives no evictions and no lack of issue-queue room, and its
  150-cycle bound rests on the bank's first rule for released requests. It has
  not been derived again from the bank queue as the specification now states it.
  A released request behind a victim's entry is held only to the bench's
  30,000-cycle wait check.
* Among several released requests of one host in one bank, the order in which
  they take the host's place in the bank's queue is that of the host port's
  releases and retries, so a host's later releases of the bank can go ahead of
  an earlier one. The bound of that case grows with the number of such releases.
  ``released_siblings`` checks the stated bound, which is far above what it sees
  (95 to 136 cycles against 31,596), and the order that the text does fix: the
  request that holds the host's place passes before the host's later ones.
* The runs of the bank queue review rest on few parked slots a host. The host
  port before row R5-3, which retries parked slots in plain round robin, passes
  them with the same waits (``runs/released_load.rst``), so only the host port
  unit test checks how soon a head slot is sent.
* ``set_contention`` and ``copy_under_load`` judge against allowances of 10,000
  and 20,000 cycles, not against bounds derived from the documents.
* A new request's place in its bank's queue holds only while its host sends no
  released request, write-back or clean evict to the same bank, which take the
  place over, and, with fewer than twelve entries available, while it is its
  host's claiming slot. Another slot of the host that capacity refuses gives its
  place up and waits for the host's claim, which the host's later requests can
  take first (specification, bank queue, and design review R9-3).
  ``new_below_ten`` sends one request of its host at a time, so it checks the
  claiming slot only. The cycle model gives issue-queue room to released requests
  only (``doc/models.rst``).
* ``copy_below_ten`` and ``copy_claim_share`` move unowned lines only, so the
  copy engine's claim across a tracker match (design review R9-1) is checked by
  the tracker unit test alone.
* Design review rows R8-5 to R8-7 and R8-9 are open (``doc/design_review.rst``).
  R8-1 and R8-3 are checked by unit tests only, and no bench run drives their
  cases.
* Gate-level simulation runs without delays. The sign-off command's gate check
  runs the twelve runs of ``design.json`` on the synthesized and final netlists
  (24 of 24 in the whole run of ``0f542e7``), and ``make scan-sim`` covers scan
  shift alone. No simulation with the delays of a built clock tree has been run.
