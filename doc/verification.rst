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
touched line. Each run ends with ``BENCH PASS``. The twelve runs take 17.8 s
together in the sign-off command's bench check at commit ``2cfde00`` (sum of the
runs' wall times), against a budget of 40 s.

``tb/runs.txt`` holds twenty-four runs, each with its rotation of the decoder map
(Decoder maps, below), and ``make bench`` runs them all. The sign-off
command's bench check runs the twelve of ``design.json``, which may hold no more.
The twelve directed runs (review findings S-1, S-3, S-4, R3-1, R3-5 and R5-2 to
R5-5, released requests' bank reads and the order of a bank's queue) enter the
sign-off command's coverage and mutant checks as an extra bench
(``signoff/reloc.toml``). At commit ``66bb35a`` the bench check passed its twelve
runs in 19.7 s of simulation, and ``make bench`` passed all fifteen runs of then.
At commit ``9bfb2d4`` the sign-off command's bench check passes its twelve runs
(58 s with its build, two jobs), and ``make bench`` passes all eighteen. At
``3585f97``, with the map check and the rotations, ``make bench`` passes all
eighteen (three jobs), and the sign-off command's bench check passes its twelve
runs (125 s with its build, 10.5 s of simulation, three jobs). At ``ba38862``,
where runs with two moves rotate the map between them, ``make bench`` again
passes all eighteen and the bench check its twelve (120 s, 11.1 s of
simulation). At ``06950dd``, with ``released_reads`` added, ``make bench`` passes
all nineteen (13 s, three jobs). The run entered the extra bench at ``4aaa88b``.

The sign-off command gives every run ``+verilator+seed+1`` ahead of its own
plusargs. At ``3585f97`` and again at ``ba38862`` we ran each of the eighteen
runs by hand with ``+verilator+seed+N`` ahead of its plusargs for N from 1 to 4,
and all 72 passed both times. No run failed, so no RTL fault is open from it.
``random_start`` carries ``+verilator+seed+7`` itself, and the simulator takes the
last seed option, so its four runs were one run. Given after its plusargs, seeds 1
to 4 pass in it as well. At ``06950dd`` we ran each of the nineteen runs with
``+verilator+seed+N`` ahead of its plusargs for N from 1 to 8 (152 runs),
``random_start`` with the seed after its plusargs for 1 to 8, and ``eviction``
alone (``+test=eviction +verilator+seed+N``) for 1 to 60. All 220 passed. At
``5e904cc``, with the five runs of the bank queue review, the same set has 260
runs (192, 8 and 60), and all 260 passed. ``make bench`` passes all twenty-four
(36.9 s of simulation, three jobs), of which ``released_order`` takes 2.8 s.

The last nine runs of the table below, with ``new_behind_stream``, were written
for faults of the RTL of ``ee9d564``. On that RTL the first twenty-four runs and
``set_contention +seed=3`` pass and the other nine fail, each on its own fault. On
the mended RTL all 34 lines of ``tb/runs.txt`` pass (``runs/rtl_mends.rst``), and
``make ci`` runs ``make bench``. No run takes more than 6 s. ``new_below_ten``
and ``copy_below_ten`` were added for the capacity claim, and on the RTL of
``1c6eb39`` all 36 lines pass (29 s, three jobs). ``copy_claim_share`` was added
for the copy engine's share of the claims, and at ``7d1cc0e`` all 37 lines pass
(26.6 s, three jobs). With the bounds of ``new_below_ten`` and ``copy_claim_share``
moved to the corrected capacity order (design review R9-6), all 37 pass at
``cbe4f80`` (28.2 s, three jobs).

================================ ====================================================================
Run                              What it covers
================================ ====================================================================
``workload``                     sustained mix and the throughput figures; the power activity
``core_reset``                   core reset alone in mid-traffic, at its minimum length, access in the first cycle after; reset pins in test mode
``apb_reset``                    APB reset alone, in every cycle of an APB-to-core transfer, both resets together
``random_start``                 a random start state of every register, both resets at minimum length
``move``                         a move with hosts active across the watermark, owned lines with write-backs, second review cases 1 and 2, a region of 2,304 lines
``commit``                       commit under continuous traffic, a request parked across the commit, every decoder word read back
``tracker_full``                 an owned move that fills the tracker, hosts needing entries (model finding 2)
``eviction``                     evictions in every bank, a second host reading the new line, a current read under back-invalidation in a filling set (model finding 1), evictions held on a silent victim holder, allocations in two successive cycles
``dir_errors``                   four lines held and a fifth evicting one in an empty set of every bank (Mutants, below), single- and double-bit errors by injection, retired ways and their clear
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
``new_behind_stream``            new own, shared and current reads and writes sent one at a time into two or three hosts' write streams to their bank, in 16 rounds over four ready patterns, both channels and every requesting host; each past C2 within the new request's bound (below)
``write_back_parked``            two holders' write-backs of lines P and Q of one set while five requests hold or park on the set's two entries; each write-back at its channel within 67 + 5D + 8 = 235 cycles, every request done within 1,276 cycles
``set_contention``               three or four hosts on two or three lines of one set, bursts against held BISnps, random gaps, stalls and round trips (``+seed``); every request done within 10,000 cycles
``retire_clear_busy``            18 clears of a retired way while hosts hold and read the next four sets of its bank; every held line still snooped, the cleared way free again
``copy_under_load``              a move of 256 unowned lines while four hosts oversubscribe 16 entries with round trips of 900 to 1,100 cycles; the move done within 20,000 cycles
``retired_set_read``             all four ways of a set retired; a shared read and an own read of the set served within 2,000 cycles after a BISnp to every host
``ready_in_reset``               core_rst_n falling mid-cycle under streams and answers; every host and media ready low at once and at the next edge, no beat taken there
``apb_short_reset``              a minimum core reset swept over an APB read of ID after the core's answer; a consistent answer at the ports and a steady core answer while the APB side samples it
``new_below_ten``                review row R8-2: new own, shared and current reads and writes sent one at a time into two hosts' write streams to their bank while 14 of the 16 entries wait on a fourth host's late BISnp answers and that host streams writes to another bank, in 16 rounds over four ready patterns, both channels and every requesting host; fewer than ten entries free in every cycle of the sends, each new request past C2 within the bound below ten free entries (below)
``copy_below_ten``               four moves of 64 unowned lines under the shortage of ``new_below_ten``, with the two streams on the source channel and the other two hosts streaming writes to banks of their own; each copy read at the source channel within the copy bound below ten free entries of the read before it (below)
``copy_claim_share``             four moves of 48 unowned lines while 14 of the 16 entries wait on late BISnp answers and all four hosts stream writes that need an entry; between the first and the last of N copy reads at most 2N + 2 host writes at the channels (below)
================================ ====================================================================

The workload run fails when a figure that meets its goal slips below it. One
host's write rate (0.800 beats a cycle against 1.0) is not held, since it misses.

``new_behind_stream`` holds each new request to the specification's bound for a
new request in the bank queue, which applies while capacity does not refuse it,
that is while at least ten tracker entries are available, or twelve while the
capacity order stands at a claim. No more than one request of a round keeps an
entry past C4, but the run does not check the condition. A capacity refusal
would put the request under the claim's longer bound, which ``new_below_ten``
checks, and the tighter bound has held in every run. A request accepted in cycle a is at C2 by a + 2 and passes
within 5 (D + 16) cycles of its first refusal there. A request for a line that
another host holds exclusive must have its BISnp within 16 more cycles, an
allowance of the bench, since the specification gives no figure for that path
(14 cycles are seen from the send to the BISnp when nothing waits). Any other
request must reach its channel within 3D + 6 more cycles, as in
``released_room``. With D from 192 to 320 cycles the bounds are 1,058 to 2,648
cycles. The longest wait seen is 157 cycles (178 over simulator seeds 1 to 8).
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
the sends and after each one. At least 14 are seen at the ports, and the register reads 14 to 16.
The bound adds these terms:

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

With D from 192 to 320 cycles the bounds are 3,561 to 6,431 cycles. Before the
fourth claim was counted they were 2,861 to 5,347, and the longest wait seen was
120 cycles, 130 over ``+seed=1`` to ``8`` and ``+verilator+seed+1`` to ``8``, and
120 at rotations 1 to 3. At ``cbe4f80`` the longest wait is 125 cycles, and 132
over ``+seed=1`` to ``8``. With the bench of ``cbe4f80`` on the tracker of
``e557f57``, whose capacity order has no claim, the run fails in round 0
(``host 0 op 0 line 00496482 had no BISnp 4719 cycles after its acceptance in
cycle 4687, over the bound below ten free entries 4521``) and in every round up
to round 4, where it stops at eight failed checks. The patch
``order_passes_claims``, in which the order moves on every cycle past open
claims, fails it in round 1, and ``no_spare_for_claim``, in which the other
requests leave a claim no spare entries, in round 0, also at ``cbe4f80``. Both
are caught through the fourth host's stream: its reservation just before the
requester's turn in the order leaves too few entries for the requester at that
turn. In all three failing builds every failed check is a request that had still
not passed when the run gave up on it, 198 cycles after the bound.

``copy_below_ten`` holds a move to the copy engine's stated wait under the same
shortage. Each of its four moves runs 64 unowned lines, few enough for the staging
buffer, so the next line is at C2 from the cycle after a line passes. Until
capacity refuses a line it passes within 3 (D + 3) cycles of its first failure
(H is 1 for the copy engine). A refusal opens the copy engine's claim, which the
order reaches after the claims of the four hosts, bounded as in
``new_below_ten`` (the specification gives two host claims, so the run's bound
is looser than it needs to be), and the line then passes within E + 3 (D + 3).
Its read reaches the source channel within 3D + 6 more cycles, so each copy read
must follow the one before, or the move's start, within the sum: 3,404 to 5,324 cycles for D of
192 to 320. The longest gap seen is 90 cycles, at seeds 1 to 8 of both kinds and
rotations 1 to 3. It passes on the tracker of ``main`` too, with gaps of at most
40 cycles, since the copy turn of that tracker bounds the copy line's wait. The
patch ``copy_waits_for_host_claims`` fails it in move 0, ``order_passes_claims``
in move 1 and ``no_spare_for_claim`` in move 2; the case file names
``copy_under_load`` for the first.

``copy_claim_share`` holds a move to the copy engine's share of the claims, which
the gap bound above cannot see. Before each of its four moves two hosts own-read
14 lines that a third host holds and does not answer for, and all four hosts then
stream writes of lines that no host holds to banks of their own on the
destination channel, which is always ready. A write may need one entry, so C2
reserves one, but it takes none at C4, since no host holds its line. Every host
therefore wants entries in nearly every cycle, and the shortage stays at 14
entries in use. The run fails if fewer than 14 are seen at
the ports in any cycle of a move. The bound follows from the capacity step:

* With at most two entries available, a request other than the claiming slot at
  which the order stands would have to leave two after its need of one, so only
  claiming slots pass, and every host write that reaches a channel during the move
  passed as its host's claiming slot.
* The order reaches the copy engine's claim after at most two host claims, two
  only when the first was taken where a step of the order left it, so at most
  two host writes pass between two copy lines.
* Between the first and the last of N copy reads at the source channel at most
  2 (N - 1) host writes therefore reach the destination channel, plus the two at
  each end whose path to its channel may cross a copy read's: 2N + 2 = 98 for
  N = 48. Before the correction of design review R9-6 the bound was N + 1 = 49.

The run counts host first beats at the channels between consecutive copy reads.
At ``7d1cc0e`` it sees 32 to 47 host writes a move and at most one between two
copy reads, over ``+seed=1`` to ``8``, ``+verilator+seed+2`` and ``3``, rotations 1
to 3 and a start of all ones. The claim's first order, which walked the five
requesters (``order_walks_requesters``), gives 116 to 156 a move and up to four
between two copy reads at the same eight seeds, and fails in every move. At
``cbe4f80``, against the bound of 98, the run sees the same 32 to 47 a move and
at most one between two copy reads over ``+seed=1`` to ``8``, and
``order_walks_requesters`` still gives 116 to 156 and fails in all 32 moves. No
move shows two host writes between two copy reads, so the run does not drive the
longer wait of R9-6. The run needs the hosts' writes to pass, and fails if none
reaches a channel during a move.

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
``make test-bench-maps`` plants eight bad maps with ``+map_fault``
(``tests/cases/bench_maps.txt``), and each stops its run with the expected
message:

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
``shadow``       ``workload``       after a move's shadow write: host 1 decoder 3 takes slot 0 to
                                    channel 1 granule 254
``shadow_back``  ``retired_copy``   after the move's shadow write (the second move, back to the
                                    source): host 1 decoder 3 takes slot 0 to channel 0 granule 1
``rotation``     ``move``           after the rotation to 1: host 1 decoder 0 takes slot 0 to channel
                                    0 granule 0, the plan has channel 1 granule 255
================ ================== ==================================================================

``size_256`` gives host 0's decoder 1 the size and first granule that would
reach device granule 256 of channel 0, which the interface does not define.
Every case but ``shadow_back`` and ``rotation`` stops at the start-up check.
``shadow_back`` shows the check of each move, and ``rotation`` the check of a
rotation between moves, which here leaves host 1's moved decoder at the source.

The maps are those that the bench had before the check, except that each host's
unmapped granule now lies at the limit of one of its decoders, so that the
limit compare alone decides an unmapped request. An entry is a decoder's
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
reads every word back. The decoder that maps slot 0 at each rotation:

======== ====== ====== ====== ====== ===================================================
Rotation Host 0 Host 1 Host 2 Host 3 Runs (second move)
======== ====== ====== ====== ====== ===================================================
0        0      3      0      1      ``workload``, ``move``, ``random +seed=1``
1        1      0      1      2      ``core_reset``, ``dir_errors``,
                                     ``retired_write_back``, ``victim_parked``,
                                     ``released_reads`` (``move``, ``random +seed=1``)
2        2      1      2      3      ``random_start``, ``commit``, ``tracker_full``,
                                     ``random +seed=2``, ``allocation_ring``,
                                     ``retired_copy``
3        3      2      3      0      ``apb_reset``, ``eviction``, ``coherence``,
                                     ``three_conflicts``, ``retired_pending``
                                     (``random +seed=2``)
======== ====== ====== ====== ====== ===================================================

Every rotation has moves with the hosts active, and the random runs alone take
slot 0 to all sixteen decoders during a move. The twelve runs of ``design.json``
hold all of them. Before the rotations only four decoders did. Rotation changes
no timing, since every request decodes to the same place: each of the eighteen
runs of then takes the same number of cycles at all four starting rotations. The
throughput figures are those of rotation 0. Every move still starts at line 0 of
slot 0.

We checked what the rotations catch on a scratch copy of the RTL under
``build/``, not committed, in which plusargs switch on one fault in one decoder
of one host: its region test never true, its destination one granule too high,
or its reverse decode of a destination line for a host that has not committed
never hitting. That makes 48 faults, each run against the nine runs with moves:

=============================================== ============ ============ ============
Runs                                            Region test  Destination  Reverse
=============================================== ============ ============ ============
every run at rotation 0                         4 of 16      4 of 16      4 of 16
one rotation a run (``3585f97``)                12 of 16     12 of 16     9 of 16
second moves rotated (``ba38862``)              16 of 16     16 of 16     16 of 16
=============================================== ============ ============ ============

With one rotation a run, the region test and destination faults of host 1 at
decoder 3, hosts 0 and 2 at decoder 3 and host 3 at decoder 0 escaped every run, because only the random
runs reach the destination path of every host. ``move`` drives it for hosts 0, 2
and 3, ``commit`` for hosts 0 to 2 (host 3's destination too), ``coherence`` for
host 1 alone, and ``workload``, ``tracker_full``, ``apb_reset`` and
``retired_copy`` for none. Now each fault is caught by one or two runs, every one
of them in ``design.json``. The reverse decode of a moved-back line is the
thinnest, caught by one run alone for 14 of the 16 decoders.

Phases added for the tracker's allocation and completion paths:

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

Directed runs of the review findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of the same-set bypass (``doc/design_review.rst``) found three cases
in text that the design already carries. Each run drives the failing case of its
row and checks the outcome that the interface requires, within a stated bound.
All three pass on the current RTL (``make bench`` at commit ``66bb35a``).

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

``make test-bench-faults`` applies each patch of ``tests/cases/bench`` to a copy
of the RTL under ``build/bench_faults``, builds the bench on it and runs the run
that the patch names, which must fail with the message that the patch names. On
commit ``66bb35a`` it took 2 minutes 20 s, and each run failed:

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

When the runs were written, the documents left these outcomes open. The
specification and the interface now state each of them as the RTL builds it:

* S-1. RwD is ready only while a write slot and a conflict register are free, so a
  write-back can wait at RwD until a read's DRS frees a register. The run shows the
  ``Cmp`` of every writer, not the wait at RwD; the fault case shows that the wait
  is what the run relies on.
* S-3. An entry laid out as a place, waiting in the allocation ring or being
  written is in use for the finders, for the capacity check and in
  ``TRACKER_OCCUPANCY``, C4 grants a place only while the ring has a slot, and the
  finders are three (lowest, second lowest and highest free entry).
* S-4. Write-backs and clean evicts that miss in a set with a retired way are
  written without back-invalidation, as in the decision table.

Directed runs of the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second review of the bypass change (``doc/design_review.rst``) found two more
cases in text that the design carries, R3-1 and R3-5. The three runs below drive
them and check the outcome at the ports within a stated bound. All three pass on
the current RTL (``make bench`` at commit ``9bfb2d4``).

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

``make test-bench-faults`` also applies three patches for these runs:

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

What the documents leave open for these cases:

* R3-1. The specification (C3 and C4 directory) has a released request find its
  pending way, write the final state, go to the channel and free its entry, and a
  released copy line invalidate the way. Neither says what happens when a
  double-bit error has retired that way meanwhile. The interface (Ordering and
  outcomes, double-bit directory error) has every later read, write or copy line
  that misses in a set with a retired way back-invalidate at all four hosts, which,
  read literally, gives the released request a second entry. The runs test the
  outcome that the finding proposes and the RTL builds: the released request goes
  on as if it had found its way and writes nothing over the retired way, and a
  released own read takes a free way of the set.
* R3-5. The interface (host against a holder) gives the outcome: the request's
  response follows the holder's BIRsp, and the holder's write-back is written
  before the request's access. The specification (C3 and C4 directory) puts both
  entries of an eviction through the three-slot ring that C2 compares, and C2 rule
  4 keeps the bank from being read in the cycle of its C5 write, which is the cycle
  between C4 and the ring. The RTL also compares the places of that cycle, which
  the specification does not mention. For these runs that compare is redundant,
  since the bank write parks the same requests.

The ``error_bursts`` run is not in ``tb/runs.txt``. It sends six stray BIRsps from
each host in successive cycles, then writes whose responses all carry ``error``
and arrive on both channels in every cycle. It fails on the RTL, as described
under known weaknesses, and is run by hand (``make bench-one
TEST=+test=error_bursts``).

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

The bound comes from the specification (bank queue). The
bank reads a released request within (n + 1)(L + 3) cycles of its first refusal,
where n requesters are ahead of it in the bank's queue and L is the longest time
between two tries of a parked request, plus the releases to its host in between
and L + 3 for each retired-way clear. In this run:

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
bound holds only for this traffic. A run with the copy engine, retired ways or more
slots in use gets the specification's general figure of about 350 cycles.

We ran the test on this RTL and on a scratch copy under ``build/``, not committed,
in which main's ``rtl/reloc_dir_bank.sv`` (the bank before the rule) replaces this
one. Both runs used the line of ``tb/runs.txt`` with ``+verilator+seed+N`` ahead:

=================================================== ==================== ==================================
Result, simulator seeds 1 to 20                     this RTL             main's bank
=================================================== ==================== ==================================
runs that pass                                      20 of 20             none
released requests at a channel, one round           85 to 146            not counted, the runs stop early
wait from the last BIRsp to the channel             10 to 28 cycles      over 150 cycles at every seed
first failed check                                  none                 cycles 4,799 to 9,512
runs with a round that never drains                 none                 13 of 20
=================================================== ==================== ==================================

At seed 1, main's bank fails first with ``line 00407000: no request reached its
channel 150 cycles after the last BIRsp of its entry in cycle 7436``, in round 0,
and that round is still not idle 4,000 cycles after its traffic stops. At the seven
seeds without such a hang, released requests exceed the bound until the run stops
at its eighth failed check. ``make test-bench-faults`` holds the same case as a
patch of one line, ``bank_rotation_only``, which lets this bank pick its reader by
rotation alone:

================================ ======================== ============================================================
Patch                            Run                      First failed check
================================ ======================== ============================================================
``bank_rotation_only``           ``released_reads``       line 00408000: no request reached its channel 150 cycles after the last BIRsp of its entry
================================ ======================== ============================================================

The patch leaves the queue of refused requesters in place but unused. Its run
stops at the eighth failed check, all of them this one, at rotations 0 and 1.

Directed runs of the bank queue review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review rows R5-2 to R5-5 (``doc/design_review.rst``) each got a run that drives
the failing case of the row, and ``released_order`` checks the order of the bank's
queue itself. A knob of the media model holds a channel's ready low, or high only
in the first few cycles of each period, so the runs know D, the time in which a
channel accepts 16 lines (32 beats). Every run measures each released request
from the last BIRsp of its entry to its channel and fails when a request is later
than its bound.

The bound comes from the specification (bank queue) as it stood before the host
port's round-robin retry every fourth cycle: a request that takes its host's place
passes C2 at most 67 + 5D cycles after its release, plus one cycle for each release
to its host in between. The specification now gives 82 + 5D, so these runs, and
``write_back_parked``, check a bound 15 cycles tighter than the stated one, which
they meet. To that we add:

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
channel. On this RTL (rotation 0) they pass, with these waits from the last BIRsp
to the channel:

====================== ============= ====================
Run                    waits         bound
====================== ============= ====================
``released_room``      51 to 101     1,362 to 2,130
``released_banks``     66 to 105     1,939
``released_siblings``  95 to 136     31,596 and more
``released_decoder``   10 and 11     338
``released_order``     110 to 135    1,778
====================== ============= ====================

Each check was seen to fail once on the RTL that its row describes, as a patch of
``tests/cases/bench`` run by ``make test-bench-faults``. The bank before the fix
(branch ``candidate`` at ``4aaa88b``) has no queue-head outputs, so it does not
build with this RTL, and the patches stand in for it:

============================== ===================== ===============================================================
Patch                          Run                   First failed check
============================== ===================== ===============================================================
``released_leaves_on_read``    ``released_room``     round 12: line 004600a6: no request reached its channel 2130
                                                     cycles after the last BIRsp of its entry
``released_lowest_first``      ``released_banks``    round 0: line 00432081: no request reached its channel 1939
                                                     cycles after the last BIRsp of its entry
``released_any_slot``          ``released_siblings`` round 0: host 0 line 004640cb reached its channel in cycle 4734,
                                                     before line 004640c3, which held the host's place
``released_decoded_again``     ``released_decoder``  case 0: host 0 Cmp for op 5 of line 004961e0 before the write
                                                     reached its channel
``released_steered_again``     ``released_decoder``  case 0: media 0 host 0 line 004961e0 sent to 000961e0
============================== ===================== ===============================================================

* ``released_leaves_on_read`` lets a requester leave the queue when the bank reads
  it, as the bank did before row R5-2. With ready in 1 of 6 cycles the released
  request waits 1,192 to 1,268 cycles (57 to 84 without the patch), and with 1 of
  8 in round 12 it never passes while the stream lasts.
* ``released_lowest_first`` makes a host port send its lowest parked released slot
  ahead of every other parked slot, and no other while that one has its entry, the
  reading of row R5-3 that deadlocks. Both banks wait for ever and round 0 never
  drains. The host port of before row R5-3, which ignores the heads and retries
  parked slots in plain round robin, passes ``released_banks``,
  ``released_siblings``, ``released_order`` and ``released_room`` on a scratch
  copy with the same waits (67 to 105 cycles in ``released_banks``), because the
  hosts of these runs hold few parked slots. The host port unit test stays the
  only check of how soon a head slot is sent.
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

``released_order`` was written for mutant 104 of the sign-off draw (below). On a
scratch copy of the RTL under ``build/``, in which bank 6 clears ``ahead[2][1]``
whenever host 2 joins, it fails in rounds 6, 30 and 78 with ``host 2's released
request reached channel 0 in cycle 7515, before host 1's, queued ahead of it, in
cycle 7518``, at rotations 0 and 3 and simulator seeds 1 to 3. A first form with
three orders a bank did not catch it, because host 1 and host 2 then met at the
front of the queue only when the rotating priority favoured host 1.

Coverage
--------

The sign-off command's coverage check over the twelve runs, in the CI run of
``58c0450`` (RTL of ``2108485``), gives 99.94% of lines (1,659 of 1,660) and
99.85% of branches (662 of 663). No exclusion is used. One branch is not reached:
``reloc_dir_bank.sv`` line 489, the default arm of the kind case for a request
released from its tracker entry. Only kinds that may need an entry are ever
released, and write-backs and clean evicts need none, so no input reaches it.
Coverage runs in CI from this commit on. At ``9583b7e``, with the twelve extra
runs, ``signoff run signoff/reloc.toml --only bench,coverage -j 3`` passes (120 s):
the bench check its twelve runs, and coverage 1,698 of 1,699 lines and 684 of 685
branches. The one arm not reached is the same default arm, now at line 556.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic.
The first run (commit ``3659ca2``) caught 18 of 30 and 15 of 20, and the run at
``1c4f01e`` caught 25 of 30 and 15 of 20. The eviction phases above catch three
more survivors: the completion arbiter's spurious victim free, the C3 layout's
place count of one bank (which overfilled the allocation ring and lost a
write's entry) and an entry that never sets its link to its victim. The run at
``7c60fea`` caught 27 of 30 (bar 26) and 16 of 20 (bar 14). The reset
synchronizer's test-mode select, built from kit cells since, then drew a
survivor of its own, so the run at ``2cfde00`` caught 26 of 30 and 16 of 20. After
the error-count fix (``2108485``) the CI run of ``58c0450`` also caught 26 of 30
and 16 of 20, the bar exactly; its survivors were not compared with the table
below one by one. With the extra bench of the three directed runs, the run at
``619679b`` gives the same figures (coverage 1,659 of 1,660 lines and 662 of 663
branches, mutants 26 of 30 and 16 of 20), so those runs catch no mutant that the
twelve miss. Its eight survivors are the eight of the table below. With the three
runs of R3-1 and R3-5 added to the extra bench, the coverage check at ``9bfb2d4``
still gives 1,659 of 1,660 lines and 662 of 663 branches, so they reach no line
or branch that the others miss. The mutant check at the same commit catches 26 of
30 and 16 of 20 (1,523 s with two jobs), with the eight survivors of the table
below, so the new runs catch none of them either.

With the decoder map check and the rotations, we ran ``signoff run
signoff/reloc.toml --only bench,coverage,mutants -j 3`` at ``3585f97``. All
three checks passed:

=============================== =============================================
Check                           Result at ``3585f97``
=============================== =============================================
bench                           12 of 12 runs, 125 s with the build
coverage, lines                 1,659 of 1,660 (99.94%)
coverage, branches              662 of 663 (99.85%)
mutants, all                    26 of 30 (bar 26), the twelve runs alone too
mutants, control                16 of 20 (bar 16), the twelve runs alone too
time                            130 s and 902 s, three jobs
=============================== =============================================

The one uncovered line and branch is the default arm at
``rtl/reloc_dir_bank.sv:489``, as before. We compared the eight survivors with
the table below one by one, and each is one of its rows (mutant numbers of that
run in the last column), so the rotations neither catch a survivor nor let a
mutant through that the runs caught before. Mutant 107 hung the ``commit`` run,
which the check counts as caught. The draw holds one decoder mutant, number 12,
an address bit of the shadow word select, and ``commit`` catches it. None of the
range compares, translations or reverse decodes is in this draw, so the figures
do not measure the map check or the rotations.

At ``ba38862``, with the second moves rotated, the same command gives the same
figures: the bench check 12 of 12, coverage 1,659 of 1,660 lines and 662 of 663
branches with the same uncovered arm, and mutants 26 of 30 and 16 of 20 (128 s
and 887 s). Each of the fifty mutants has the same verdict as at ``3585f97``, and
the eight survivors are again those of the table.

The eight survivors change nothing that the interface lets a test observe:

=============================================== ================================================================ ======
Survivor                                        Why no port shows it                                             Mutant
=============================================== ================================================================ ======
completion arbiter's pointer held still         every entry completes once per use, and completions have no      15
                                                specified order
a bit of host 0's BISnp arbiter index           the index only moves the round-robin pointer, so only the order  17
                                                of BISnps to different lines changes
a host requester's compare with the copy kind   a host request never carries the copy kind, so the need is       23
in ``entries_needed``                           unchanged
reset value of the capacity rotation            the rotation runs freely from reset, so only which requester is  95
                                                first in a cycle moves
copy engine's pick mask never loaded            staged lines are written lowest slot first instead of in turn;   102
                                                the order of copy writes to different lines is free and the
                                                watermark still moves in order
host 0's first write slot claimed through the   in the claim cycle no C2 or C4 event, accept or queue pop can    106
update branch of ``slot_cmp``                   name a free slot, so the branch changes nothing
host 3's snoop address loaded with no BISnp     it loads only while no snoop is held, and only a held snoop's    108
                                                address reaches ``bisnp_addr``
APB reset synchronizer's select inverter fed    in test mode the pin's reset also clears the second stage at     21
a constant low test mode                        once, so the select passes the pin in either case
=============================================== ================================================================ ======

We checked the copy engine's pick mask by hand: the mutated netlist copies at
2.000 cycles a line, as the RTL does, both with media latency of 20 to 40 cycles
and of 2 to 110 cycles.

On this branch, with the bank's queue of refused requesters, we ran ``signoff run
signoff/reloc.toml --only mutants -j 3`` at ``a45bb3f`` (1,218 s). The check
passed, with 26 of 30 caught (at least 85% asked) and 15 of 20 in control logic
(at least 70% asked). The new RTL moves the draw, so mutant numbers shift:

=============================================== =====================================================
Survivors at ``a45bb3f``                        Against the table above
=============================================== =====================================================
15, 17, 21, 23, 95, 102                         the same rows, same numbers
107 (``slot_claim[8]`` of host 0 in             row 106, the same change
``slot_cmp``)
109 (host 3's ``snoop_addr``)                   row 108, the same change
104, control                                    new, in the bank's queue of refused requesters
=============================================== =====================================================

Mutant 104 clears ``ahead[2][1]`` of bank 6 whenever host 2 joins that bank's
queue, so host 2 is never put behind host 1. Both can then be at the head, and the
rotation picks between them, so host 1 may lose a read to a later requester but is
still read after a few others. The ports see only the order of reads of different
lines, which the interface leaves free. We rebuilt the mutation on a scratch copy
of the RTL under ``build/``, and ``released_reads``, whose round 2 uses bank 6,
passes with it at seeds 1 to 8 (10 to 22 cycles in that round). Mutant 108 hung the
``commit`` run, which the check counts as caught.

At ``1d0add8``, with the reviewed bank queue, ``signoff run signoff/reloc.toml
--only mutants -j 3`` passed in 1,113 s with 26 of 30 caught (at least 85% asked)
and 15 of 20 in control logic (at least 70% asked), the bench of ``design.json``
alone giving 86.7% and 75.0%. Its survivors are 15, 17, 21, 23, 95 and 102 (the
same rows and numbers), 107 (row 106), 109 (row 108) and 104, the same change of
bank 6's ``ahead[2][1]`` as above. Mutant 108, the copy engine's next-line valid
held low, hung ``commit`` and counts as caught. So 104 was the one survivor
outside the table.

For 104 we wrote ``released_order`` (directed runs of the bank queue review,
above). The interface leaves the order of requests to different lines free, but
the specification fixes it in this arrangement: the bank reads only for the first
requester of its queue, whose requesters join in the order in which their
released requests fail, and every request of one bank and channel leaves through
one ordered issue queue. Released requests of four hosts that fail while the
channel is held must therefore reach it in the order in which they were
released. The run checks that in every bank and for every ordered pair of hosts
at the front of the queue, and fails on the scratch copy with mutant 104 in
rounds 6, 30 and 78. It tests the design as the specification builds it, not a
promise of the interface.

With the five new runs in the extra bench, the same command on the bench of
``5e904cc`` (the RTL of ``1d0add8``) passed in 1,111 s with 26 of 30 and 16 of
20 caught, the bench of ``design.json`` alone again giving 86.7% and 75.0%.
``released_order`` at rotation 3 catches mutant 104, and every other mutant has
the verdict it had at ``1d0add8``. The eight survivors are the rows of the table
above: 15, 17, 21, 23, 95, 102, 107 (row 106) and 109 (row 108). The new runs
catch no other mutant of this draw, and none of the draw lies in the logic that
their patches change.

The whole sign-off run of ``624d5d4`` (``runs/signoff.rst``), with the same RTL and
bench, gave the same figures: 26 of 30 and 16 of 20 (86.7% and 75.0% by the bench
of ``design.json`` alone), the same eight survivors (15, 17, 21, 23, 95, 102, 107
and 109), and coverage of 1,698 of 1,699 lines and 684 of 685 branches with the
same uncovered arm.

The capacity claim moves the draw again. The mutant check of CI on ``0f542e7``
(RTL of ``fa11706``, ``runs/ci_0f542e7.rst``) passed with the extra bench, and the
bench of ``design.json`` alone caught 25 of 30 (83.3%, under the release bar of
85%) and 16 of 20 (80.0%). Its eight survivors are the rows of the table above:
15 (row 15), 18 (row 17, the BISnp arbiter's encoder), 22 (row 21), 23, 98 (the
capacity order's reset value, as 95), 102, 106 and 108. Mutant 19 was caught only
by the extra bench's ``retired_write_back``, so at a release the own bench fell
one mutant short. ``signoff run signoff/reloc.toml --only mutants -j 2`` on the
bench of ``a894e22`` (2,036 s) gave the same figures and the same eight survivors.

Mutant 19 holds the clock pin of macro 0 of directory bank 7 at 1. The command
names the net after a crossbar clock gate's ``clk``, which is the same net, and
the mutant is not a clock gate held on. The macro then never writes or reads, so
ways 0 and 1 of every set of bank 7 keep their start-up content and lose every
write. The command runs the mutants from a start of all ones, in which each of
those ways decodes as a valid pending entry with an all-ones tag. Such a way is
never hit, never free and never a victim, so bank 7 holds two lines a set and the
third caching read of a set evicts one of the first two. No run of
``design.json`` puts three lines in one set of bank 7 and checks for BISnps.
``retired_write_back`` saw the mutant because its flipped write of bank 7 went to
the dead macro and no error was counted.

``dir_errors`` now starts with a sweep of every bank. Four hosts own-read four
lines of an empty set, which must fit without a BISnp, and a fifth line must send
exactly one BISnp to their holders, because a miss takes an invalid way first and
evicts only in a full set. Ways 0 and 1 are in one macro and ways 2 and 3 in the
other, so the sweep fails if a directory macro loses its writes. We rebuilt the
bench with the command's own build flags on its mutated netlist of ``a894e22``,
under ``build/`` and not committed. With mutant 19 ``dir_errors`` fails in bank 7
(``bank 7: line 3 of an empty set evicted line 1, so the set holds fewer than
four lines``), and with no mutant it passes from a start of all ones and from
zeros. The patch ``dir_macro_clock_stuck`` puts the same change into the RTL copy
of ``make test-bench-faults``. In the bench's own build the two ways read as
invalid from either start, and the run fails at the fifth line of bank 7 (``sent
0 BISnps to the holders of the four before it``). The sweep adds 2,154 cycles to
the run (18,493 at rotation 1), and the run passes at rotations 0 to 3 with
``+seed=1`` to ``3``.

With the sweep and ``copy_claim_share``, ``signoff run signoff/reloc.toml --only
mutants -j 2`` at ``2c74bb7`` (2,032 s, the same draw) passed with 26 of 30
(86.7%) and 16 of 20 (80.0%) caught by the bench of ``design.json`` alone, which
meets the release bar of 26 of 30 exactly. ``dir_errors`` catches mutant 19, every
other mutant has the verdict that it had at ``a894e22``, and the eight survivors
are the same. ``copy_claim_share`` catches no survivor of this draw. A whole
sign-off run has not been repeated with this bench.

Unit tests and the four-state check
-----------------------------------

``make unit`` runs the five unit tests (host port and decoder, directory, tracker,
copy engine with crossbar and media ports, registers with the APB slave) in the
four-state simulator. The directory test parks a released request after its
read and requires its bank to read for nothing but that slot until it passes,
the tracker test sends a released request with a stale decode, which must go to
its entry's line, and the host port test requires a parked slot that heads a
bank's queue to be sent in every retry loop. The tracker test also keeps one host
short of entries while another takes every free one, and requires a copy line to
reserve at every second turn and a copy line parked on a held line to leave the
hosts their entries; ``make xcheck`` simulates the whole block from unknown
registers with idle inputs and fails if any valid, ready, APB or scan output is
unknown after reset. Both run in CI, each with a test that shows it failing on a
planted fault.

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

On the placed netlist of ``71af1be`` (161,079 cells) every chain passed, and so
it did on the netlist after the clock tree (186,163 cells, with 330 clock gates
of 14 sizes and thresholds):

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
* One host streaming writes over both channels reaches 0.800 beats a cycle. The
  bench's stream writes the same line offset in both channels, which shares a
  directory set, so every second write parks at C2 for a few cycles.
* The unit test of the tracker runs at the package's 16 entries only; the RTL was
  linted at 16, 64 and 72 entries.
* Fixed: the BIRsp error backlog of the tracker and the media error backlog of
  the crossbar held at most seven events and dropped the rest, so that in the
  ``error_bursts`` phase 13 of 24 stray BIRsps and 212 of 400 media errors reached
  ``PROTOCOL_ERRORS`` and ``MEDIA_ERRORS``. Both units now pass a count each cycle
  and the register block adds it. The phase runs at the end of the ``dir_errors``
  run, which failed on the old RTL (13 of 24, 228 of 404) and passes now.
* ``make test-bench-faults`` is run by hand and is not a CI step. It builds the
  bench once a case, 6 minutes 23 s at commit ``9bfb2d4`` with two build threads,
  3 minutes 47 s at ``3585f97`` and 3 minutes 38 s at ``ba38862`` with three,
  where every case was caught both times. With ``bank_rotation_only`` it has seven
  cases, and at ``06950dd`` it caught all seven in 6 minutes 55 s with three.
  With the four patches of the bank queue runs it has eleven, and at ``5e904cc``
  it caught all eleven in about 11 minutes with three. ``released_steered_again``,
  added after that run, was caught alone by the same target. With the patches of
  the RTL mends it has twenty, and at ``a7bf5b1`` it caught all twenty in 33
  minutes with three, beside other runs. The cases run at rotation 0, and the
  older ones also fail at the rotation that their run has in ``tb/runs.txt``.
  ``make test-bench-maps`` is run by hand too. With ``order_passes_claims`` and
  ``no_spare_for_claim`` it has twenty-two cases. On the RTL of ``1c6eb39`` (the
  claim's first form) all twenty-two were caught in 62 minutes with two, beside
  the sign-off run. On the RTL of ``fa11706`` the three cases of the claim
  (``order_passes_claims``, ``no_spare_for_claim``,
  ``copy_waits_for_host_claims``) were caught, and the other nineteen were not
  run there. With ``dir_macro_clock_stuck`` and ``order_walks_requesters`` it has
  twenty-four cases, and at ``aa2db0f`` all twenty-four were caught in 49 minutes
  with three.
* ``order_walks_requesters`` puts back the claim's first order, which walked the
  five requesters one a cycle, so that a move under a shortage had one claim in
  five. ``copy_under_load`` passes with it in the bench's own build (its move ran
  past 20,000 cycles only in the sign-off command's coverage and mutant builds),
  and ``copy_below_ten``'s bound allows four host claims a copy line.
  ``copy_claim_share`` catches it, as do the tracker unit test and the cycle
  model's ``model_pipe_order_walks_requesters`` (``doc/models.rst``). Its bound counts
  host writes at the channels, not claims, so it holds only while at most two
  entries are available, which the run checks at the ports, and while the hosts'
  requests need one entry each.
* The capacity order takes a claim that opens where a step of the order left it
  without counting a turn (design review R9-6), so the copy engine can wait behind
  two host claims and a host behind four. The specification and the bounds of
  ``new_below_ten`` and ``copy_claim_share`` allow for it, but no run drives
  that wait, and an order that gave two host claims before every copy line would
  pass ``copy_claim_share`` (98 allowed against 116 for the first order). The
  cycle model's stricter count of turns,
  ``tests/cases/model_misses/model_pipe_order_counts_step_claims.patch``, fails on
  it and is kept out of ``make model-faults``.
* Fixed: the ``eviction`` run hung at simulator seeds 26 and 57 of 1 to 60
  (``make bench-one TEST="+test=eviction +verilator+seed+26"`` on the RTL of
  ``2108485``). Released requests lost their bank's read, again and again, to
  new requests of the same full set that C2 then parked on the tracker, so no
  entry freed. The bank now reads released requests first and, once one has
  failed at C2, only the named slot of the first requester in its queue, until
  that slot passes (specification, bank queue, and review
  rows R5-1 to R5-7). The directory unit test checks a released request that is
  parked after its read. ``released_reads`` aims at the case with a bound of 150
  cycles for its traffic, and fails at seeds 1 to 20 with main's bank
  (``runs/released_read.rst``, run on the bank before rows R5-1 to R5-7). It
  drives no evictions and no lack of issue-queue room. ``released_room`` now
  parks released requests for queue room after their read, but a released
  request behind a victim's entry is still held only to the 30,000-cycle wait
  check.
* Among several released requests of one host in one bank, the order in which
  they take the host's place in the bank's queue is that of the host port's
  releases and retries, so a host's later releases of the bank can go ahead of
  an earlier one. The bound of that case grows with the number of such releases.
  ``released_siblings`` checks the stated bound, which is far above what it sees
  (95 to 136 cycles against 31,596), and the order that the text does fix: the
  request that holds the host's place passes before the host's later ones.
* Fixed: nine runs of ``tb/runs.txt`` failed on the RTL of ``ee9d564``, each
  with the first message below, and pass on the mended RTL (``runs/rtl_mends.rst``).

  - ``new_behind_stream``: a third host's own read sent into two hosts' write
    streams to one bank never found room in its issue queue (``host 0 tag 0006
    never completed``, in the run's first form). A new request refused for
    issue-queue room now takes its host's place in the bank queue.
  - ``write_back_parked``: two holders' write-backs of one set never won their
    bank's read while requests of other hosts were parked on the set's two
    entries (``host 3 write-back of line 00575d8a accepted in cycle 6135 has not
    reached its channel after 235 cycles``). Write-backs and clean evicts now rank
    with released requests and take a place in the bank queue when they fail.
  - ``set_contention +seed=6`` and ``+three_hosts +seed=5``: the same hang with
    irregular traffic on two or three lines of one set. Of seeds 1 to 24, eight
    fail with four hosts on that RTL, and one of seeds 1 to 12 with three. All 36
    pass on the mended RTL.
  - ``retire_clear_busy``: a retired-way clear taken while another set of its
    bank won the bank's pick rewrote the OR of the two sets (``host 2 write of
    line 00402008 completed while host 0 kept its copy from cycle 4842``). Only a
    granted requester now gives the read address.
  - ``copy_under_load``: the copy engine waited while any host was parked for
    capacity (``move not finished after 20000 cycles``). It now takes turns with
    the starved hosts.
  - ``retired_set_read``: a read of a set whose four ways are retired was blocked
    for ever (``in a set with all four ways retired has no response after 2000
    cycles``). It is now served without a way after the back-invalidation.
  - ``ready_in_reset``: the ready outputs were registers with a synchronous reset
    and stayed high until the first core_clk edge in reset. They are now gated
    by the synchronized reset, which asserts asynchronously.
  - ``apb_short_reset``: after a core reset of 4 core_clk cycles the core captured
    the still open APB request again and reloaded its answer while the APB side
    sampled it (``core answer changed to rdata 00000000 err 1``). The core now
    captures nothing after a reset until it has seen the request low. The answer
    at the ports stayed consistent in the RTL simulation, which has no wire
    delay, so the run judges ``core_rdata`` and ``core_err`` against
    ``u_apb.u_ack_sync.stage1`` and ``u_apb.req``.
* ``set_contention`` and ``copy_under_load`` judge against allowances of 10,000
  and 20,000 cycles, not against bounds derived from the documents.
* A new request's place in its bank's queue holds only while its host sends no
  released request, write-back or clean evict to the same bank, which take the
  place over, and, with fewer than twelve entries available, while it is its
  host's claiming slot. Another slot of the host that capacity refuses gives its
  place up and waits for the host's claim, which the host's later requests can
  take first (specification, bank queue; design review R9-3). ``new_below_ten``
  sends one request of its host at a time, so it checks the claiming slot only.
  The cycle model gives issue-queue room to released requests only
  (``doc/models.rst``).
* ``copy_below_ten`` and ``copy_claim_share`` move unowned lines only, so the
  copy engine's claim across a tracker match (design review R9-1) is checked by
  the tracker unit test alone.
* The review of the mends left R8-5 to R8-7 and R8-9 open
  (``doc/design_review.rst``), and the capacity claim fixed R8-2. R8-1, R8-3 and
  R8-4 are fixed with unit checks only: no bench run drives their cases.
* Gate-level simulation has covered scan shift alone. The timing of a built
  clock tree has not been run yet.
