Changsha-RELOC specification
============================

Changsha-RELOC (``reloc``) is the region relocation engine of a multi-host CXL
type-3 memory controller. It sits between four CXL hosts and one pair of DDR5
channels, decodes each host request to a channel, keeps an ownership directory of
which hosts cache which lines, and moves a host's memory region from one channel
to the other while the hosts keep reading and writing it. The controller carries
four of these blocks, one per channel pair. The block is one flat level on ASAP7
with the metal stack cut at M7, clocked at 1.1 GHz.

What is seen at the ports and registers is specified in :doc:`interface`. This
document covers the internal organization that the RTL follows, the sizes and
margins, the floorplan and the clocking.

Clocks and modes
----------------

============ ========================================= ===============================
Clock        Domain                                    Period
============ ========================================= ===============================
``core_clk`` every unit but the APB slave              0.909 ns (1.1 GHz), 10 ns in shift
``apb_clk``  APB slave, ``apb_irq``                    10 ns
============ ========================================= ===============================

Setup uncertainty is 27 ps on ``core_clk`` and 300 ps on ``apb_clk``, hold
uncertainty 8 ps on both. Timing is signed off at SS, 0.63 V, 100 C for setup and
at FF for hold, with 5% OCV. The modes are ``func`` (``scan_en`` = 0,
``test_mode`` = 0) and ``shift`` (both 1, both clocks at 10 ns from the tester).

The only crossing between the clocks is the APB handshake (below) and the
interrupt level. Flops behind the synchronized resets use synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Only the reset synchronizers
use asynchronous flops. A synchronous reset acts only at the next clock edge, so
every ready output (``hN_req_ready``, ``hN_rwd_ready``, ``hN_birsp_ready``,
``mN_rsp_ready`` and ``apb_pready``) is its register ANDed with its domain's
synchronized reset, which asserts asynchronously. It is low from the assertion of
the reset pin, and no transfer completes at an edge in reset.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge. A trunk of three ``BUFx24`` buffers, placed
on the straight line from the pin to the core centre, carries it to the centre on
M5 to M7 with a wide rule (0.12 um on M5, 0.16 um on M6 and M7, 0.072 um spacing).
The tree is built from the trunk's last net to the 42,655 registers and the 24
SRAM clock pins, with up to 30 registers a leaf buffer. Its nets above the
register nets are routed on M5 to M7, the upper half of its levels with double
spacing, and every clock net is routed before the signal nets.

The tree is balanced twice more: on the global routes, before the detailed
route, and on the extracted wires of the routed design, before the ECO repair.
Each leaf buffer, each buffer that drives leaves, and each clock gate that drives
registers itself is judged by the mean arrival of every register and SRAM clock
pin below it, through buffers and gates. Where that mean lies more than 4 ps from
the target, the cell changes. On the global routes a buffer may take any size or
threshold flavour of ``BUFx4`` to ``BUFx16f`` and a gate any of the gate cells. On
the routed design a cell changes its threshold flavour alone, which keeps its
outline and pins, so no wire moves. The target lies 24 ps before the latest sink,
or at the registers' mean arrival if that is later. Early groups are only slowed,
never with a stronger cell, and never past the latest sink at the slow corner,
and late ones are only sped up. A buffer below another that changes in the same
step waits for the next step.

The insertion delay is at most 380 ps and the skew at most 60 ps at both corners,
counted over every register and SRAM clock pin. Every register on a port path
arrives within 30 ps of the registers' mean arrival. The figures of the layout
are in ``runs/clock_trunk.rst``.

Units
-----

============================ ========================== ===================================================
Unit                         Module                     Contents
============================ ========================== ===================================================
host port (x4)               ``reloc_host_port``        C0 ingress, request slots, line buffer, BIConflict, NDR, DRS, BISnp, BIRsp
decoders (x4)                ``reloc_decoder``          C1 decode, active and shadow decoders, commit, redirect, reverse decode
tracker                      ``reloc_tracker``          C2 stall decision, ``TRACKER_ENTRIES`` entries, BISnp issue, BIRsp
directory                    ``reloc_directory``        eight ``reloc_dir_bank``, initialization, error counters
directory bank (x8)          ``reloc_dir_bank``         bank arbitration, two ``reloc_sram_256x64``, SEC-DED, C4 decision, write-back
copy engine                  ``reloc_copy_engine``      region walk, copy window, staging buffer of four ``reloc_sram_128x64_2p``
crossbar                     ``reloc_xbar``             issue queues, C5 media arbitration, line buffer reads, response return
media port (x2)              ``reloc_media_port``       C6 merge with the copy engine, C7 output register, response input register
APB                          ``reloc_apb``              APB slave in ``apb_clk``, handshake to the core
registers                    ``reloc_regs``             register file in ``core_clk``
wrappers                     five modules               ``reloc_sync``, ``reloc_reset_sync``, ``reloc_clock_gate``, ``reloc_sram_256x64``, ``reloc_sram_128x64_2p``
============================ ========================== ===================================================

``reloc_pkg`` holds the parameters and the types passed between units.

Request pipeline
----------------

Every host request and every line of the copy engine passes one serialization
point, stage C2, where every ordering rule is enforced. A stage name stands for
the register of that name and the logic that feeds the next one.

======= ================================= ================================================================
Stage   Register holds                    Logic in the stage
======= ================================= ================================================================
C0      ingress beat (Req, RwD)           request kind, slot allocation, choice of one request for C1
C1      host request from a slot          HDM decode, region test, line offset, destination address
C2      decoded request                   watermark steering, tracker, window, set and capacity checks, bank arbitration, directory read address
C3      passed request, one per bank      SRAM output, SEC-DED decode of four ways
C4      request and four ways             tag compare, coherence decision, tracker allocation, directory update
C5      issue queue heads                 media arbitration per channel, line buffer read
C6      media port input                  copy engine writes join
C7      media output register             ``mj_req``
======= ================================= ================================================================

A request accepted at a host port in cycle 0 is at the media port output in cycle 7
without contention, within the 8 cycles allowed.

C0 and request slots
~~~~~~~~~~~~~~~~~~~~

Each host port has 8 read slots (header only) and 8 write slots (header and a
two-beat line). A slot holds its request from acceptance to its response. Req is
ready while a read slot is free. RwD is ready while a write slot and a conflict
register are both free, or while the second beat of a line is due. Hosts keep at
most 6 ordinary writes waiting for ``Cmp``, so the two other write slots are always
reached by write-backs. A write-back needs no tracker entry and never waits on a
BISnp, an entry or the copy window. At C2 it can wait for its set, for room in its
issue queue and for the requesters ahead of it in its bank's queue (bank queue,
which bounds that wait). A ``BIConflict`` takes no
slot: it is held in one of two conflict registers of the host port until its
``BIConflictAck`` is sent, which follows the DRS of that line's read. RwD stays
low while both registers are full, because a third ``BIConflict`` would have no
register (review finding S-1). The wait is bounded: the reads that hold the
registers need nothing from any host to finish.

Every accepted request enters an arrival-order queue of slot numbers. A write
enters at its first beat, because the hosts send the second beat in the next
cycle (an assertion in the host port checks this), so a write reaches C1 in the
cycle after its first beat, as a read does. The port chooses one slot a cycle for
C1:

* a request released from a tracker entry, in the cycle after the tracker releases
  it (the tracker releases at most one entry a cycle);
* else, in the fourth cycle without one, a round-robin retry: the next parked slot
  after the last one that such a retry sent, whether or not it heads a queue;
* else a parked slot that heads a bank's queue (bank queue), round-robin among
  such slots;
* else the oldest new request;
* else a parked slot, heads first.

A released request that C2 parks again keeps its entry index, but goes ahead of
other parked slots only while it heads a bank's queue. The host port learns the
heads one cycle late, from the banks' queue registers.

An unsupported request also takes the queue, so that the opcode decode stays off
its write path. It leaves the queue without going to C1, and its ``Cmp`` follows.

C1 decode
~~~~~~~~~

Four range compares at granule boundaries choose the active decoder and give the
device line address. If the address lies in the region being moved, C1 also forms
the line offset in the region and the destination address, and the request
carries both addresses to C2. A request released from its tracker entry is not
decoded again: it goes to its entry's device line address, which the tracker
supplies at C2, so it is never unmapped and never steered, even if software has
changed the decoders since it took the entry. The decoders keep their own registered copy of the region, so they see a
move's start and end one cycle after the copy engine. A request decoded in the
first cycle of a move goes to the source, as every line at or above the issue
pointer does, and the redirect lasts one cycle longer at the end. The destination
address comes from a per-decoder constant that is registered once more, so a
request decoded in the second cycle of a move carries no valid destination; C2
still sends every line to the source then, because none is below the watermark or
copied. A request that no decoder maps completes at C2
without a directory access (``MemData-NXM``, or ``Cmp`` for a write).

C2 stall decision
~~~~~~~~~~~~~~~~~

C2 takes five requesters a cycle: the four hosts and the copy engine.

1. **Steering.** For a request in the moving region, the line offset is compared
   with the watermark of this cycle, most significant bit first, by the
   comparison network of the reference report (Techniques for the Realization of
   Ultrareliable Spaceborne Computers, Interim Scientific Report 4, Sec. I-D.2),
   accelerated as a tree. Lines below the watermark take the destination address.
   Lines at or above the copy engine's issue pointer take the source. A line in
   the window between them takes the destination if its done bit is set; a
   write-back takes the source; any other request waits.
2. **Tracker match.** The chosen device line address is compared with every valid
   tracker entry. A match parks the request, except a write-back from one of the
   entry's holders. A request released from its entry takes that entry's line,
   which no other entry, place or ring slot can hold, so it skips steering and
   this compare.
3. **Directory pipeline.** A request whose bank and set equal those of a request
   in C3 or C4 waits.
4. **Bank.** Each bank picks one reader from the bank bits of the C2 registers
   and is not read in a cycle in which C5 writes it or a retired-way clear waits.
   Released requests, write-backs and clean evicts go ahead of other new
   requests, with rotating priority within each group, and a bank whose queue
   holds a requester reads only for the slot that it names (bank queue). The
   losers wait.
5. **Capacity.** A request that may need tracker entries (interface table) passes
   only while the available entries, the free ones less those reserved by
   requests in C3 to C5, cover its need. While at least ten are available every
   requester may reserve; below that only the first requester in rotating order
   that needs entries may. A slot that capacity refuses, and that is not parked
   on a match or the window, opens a claim for its requester, unless one is open.
   The rotating order stops at a requester with an open claim. The claim ends
   when its slot is parked on a match or the window, is seen unmapped, or has
   passed C2 and had its C4 decision, unless that decision is a refusal of the
   allocation ring, and the order moves on in the same cycle to the next open
   claim, the copy engine's and the hosts' in turn, and among the hosts in round
   robin. With no claim open it moves on by one requester a cycle, and a claim
   that opens where it stands is taken there without counting as a turn, so
   neither the turn nor the round robin moves. While the order stands at a claim, every other request, another slot of
   the same host among them, reserves only while two entries remain available
   after its need, and every requester may reserve only while twelve are
   available in place of ten. Once two are available, the claiming slot therefore
   has capacity at every try until it passes. The copy engine takes part like a
   host, with one claim for its line, which a match does not end. In the cycle
   after a match its line is not first and the others need no spare for it, to
   avoid holding the hosts behind a back-invalidation. A request released from
   its entry, from a host or the copy engine, needs none and never waits here. It
   keeps the entry number in its slot across every retry until it has passed C4.
6. **Queue space.** A request that may go to a channel passes only while its bank's
   issue queue for that channel has room for it and for the requests of that bank
   in C3 and C4.

A request that waits is parked: the result is registered and returned to its
host port (or the copy engine) one cycle later, and the request retries from C1,
decoded and steered again unless it is released from its entry. After its read, a
released request can be parked only for queue space. The directory read starts
from the C2 register in the same cycle as the decision and is discarded for a
parked request.

Bank queue
~~~~~~~~~~

The bank picks its reader from the C2 registers before the stall decision is
known, so a winner that C2 then parks wastes the read. Without a rule on the
order, a request released from its entry could lose every read of its full set to
new requests that C2 parks on the tracker (``runs/eviction_hang.rst``), a holder's
write-back could lose every read to requests parked on the entry that waits for
it, and a new request could lose every free place of its issue queue to other
hosts' streams. A requester is one of the four hosts or the copy engine. Each bank
keeps a queue with at most one place for each requester, which names the slot
that took the place, and keeps these rules:

* Released requests, write-backs and clean evicts (the first group) go ahead of
  other new requests. While one of them is at C2 for the bank, the bank reads for
  no other new request. Rotating priority orders the requesters within each
  group. A request whose set is in C3 or C4 is never read.
* A request that is at C2 for the bank and does not pass puts its requester at
  the tail of the queue with that request's slot, unless the requester already
  has a place there or the tracker parks the request on a match, the copy window
  or capacity. Requesters that join in the same cycle join in ascending order
  (hosts 0 to 3, then the copy engine).
* A first-group request that does not pass while its requester's place names a
  new request takes the place over. The requester moves to the tail with the new
  slot, and the new request waits as an ordinary parked slot. Released requests
  therefore keep the order of their refusals.
* While the queue holds a requester, the bank reads only for the named slot of
  the first requester. Every other request waits.
* A requester keeps its place and its named slot until that slot passes C2, is
  parked on a match, the window or capacity, or is seen unmapped. No other
  refusal and no park moves it. The place is given up in those cases because
  such a wait can last until other requests of the bank pass.
* A retired-way clear of the bank takes the bank ahead of every requester and of
  the queue. While one waits, the bank reads for no requester. The clear reads its
  set once the set is clear of C3 and C4 and writes the word at C5, a
  read-modify-write of the word that holds the way and its neighbour. Only the
  clear gives the read address then.

The bank's choice uses only the C2 registers' bank bits, kinds, released bits and
slots, the queue registers and the C5 and clear flags, with the set compare last.
Only the queue's update takes the C2 decision, through a bit per requester that
the tracker forms from the terms of the pass and that is clear for a request
parked on a match, the window or capacity. A released request and a holder's
write-back are never parked for those.

Let D be the time in which a channel accepts 16 lines. C5 serves a bank's issue
queue for a channel within eight issues of that channel, because it rotates over
the banks, and C6 takes whole lines from the crossbar and the copy engine in
turn, so an issue queue that receives nothing new gains a free place within D.

Let H be the longest time between two tries at C2 of a slot that heads a queue. A
parked slot is chosen for C1 two cycles after its park at C2 at the earliest and
is at C2 two cycles after that. A host's head slots are sent in turn, at most one
for each other bank ahead of it, each release to the host takes one C1 cycle,
and a round-robin retry takes one cycle in four, so H is at most 4 + 7 + 3 = 14
cycles plus one cycle for each release to that host in between. The copy engine keeps a line in its C2 register until it
passes or, for a new line, until a released line replaces it, so for it H is 1.

Let requester q head the queue from cycle g with slot S. The bank reads for no
other request from g on, so the requests of the bank in C3, C4 and C5 have left
by g + 3 and its issue queues receive nothing after g + 2. The host port sees the
head by g + 2, so S is at C2 by g + 2 + H and again at most H cycles after each
try. S is read at each try from g + 3 on. It gives up the place at the first try
at which the tracker parks it on a match, the window or capacity, and otherwise
passes at the first such try at which its issue queue has room, which it has
from g + 2 + D on. q therefore leaves the head by g + 2 + D + H. Each retired-way
clear of the bank in that time adds at most H + 4 cycles.

A requester that joins in cycle t has at most four requesters ahead of it. Each
of them heads the queue once and leaves, and one that rejoins or moves goes to
the tail. The named slot therefore passes C2 or gives up the place by
t + 5 (D + H + 2), plus H + 4 for each retired-way clear of the bank in that time.
This holds for all three kinds:

* A released request is never parked on a match, the window or capacity, so it
  passes. A release takes C1 in the next cycle, so its first try, and its first
  failure if it does not pass, come two cycles after the release. For a host
  request that takes its host's place, the wait from the release to the pass is
  at most 2 + 5 x (D + 16) = 82 + 5D cycles, plus the releases and retired-way
  clears in between. Its entry frees when it passes C4, two cycles later.
* A holder's write-back is never parked on a match, the window or capacity
  either, so it takes its host's place at its first failure and passes within
  5 (D + 16) cycles of it, on the same terms.
* A new request takes its host's place at its first failure that is not a park on
  a match, the window or capacity, and passes within 5 (D + 16) cycles of it, on
  the same terms, unless capacity refuses it at a later try or a first-group
  request of its own host at the bank takes the place over. It then joins again
  at its next such failure. Capacity refuses it only while fewer than twelve
  entries are available, and never while it is its host's claiming slot, the
  order stands at that claim and two entries are available. A refusal opens the
  claim if its host has none open. The order reaches a host's claim after at
  most four other host claims and four of the copy engine's (four host claims
  only when the first was taken where a step of the order left it, so that one
  host can come twice), and each claim
  ends within E + L + 5 (D + 16) cycles of the order reaching it, where E is the
  time in which two entries become available, plus one such wait for each
  refusal of its slot by the allocation ring. The bound is that of the claiming
  slot. Another slot of the same host that capacity refuses gives its place up
  and waits until it takes its host's claim, which the host's later requests can
  take first, so its wait is bounded only by its own host's traffic.

A host can have several first-group requests of one bank. Only one of them holds
the host's place at a time. The others are ordinary parked slots. The round-robin
retry of the host port comes at least every fourth cycle, heads or not, and goes
round at most 16 parked slots, so each of them is at C2 at least every L = 4 x 16
+ 3 = 67 cycles plus one cycle for each release sent in between. After the
named one has passed, each of the others takes the place at its next failure,
unless another first-group request of the same host and bank fails first. Which
one takes the place follows the order of the host port's releases and retries.
Each one named ahead of a request R adds at most 5 (D + H + 2) + L cycles, and
each is named once. When R first fails, its host holds at most 15 other slots,
so R passes within (16 + n) (5 (D + H + 2) + L) cycles of its first failure,
where n counts the host's releases, write-backs and clean evicts of the same bank
after that failure. Only n has no fixed limit, since a host's later requests of
the first group can be named ahead of an earlier one.

The cycle model checks the order of the queue and the bound in passes: while a
released request waits, at most one request of each other requester passes at
its bank.

C3 and C4 directory
~~~~~~~~~~~~~~~~~~~

Each directory word holds two 32-bit codewords, each a (32,26) SEC-DED entry of a
20-bit tag, four presence bits and a 2-bit state (0 invalid, 1 shared,
2 exclusive, 3 pending). Invalid with all presence bits set is the reserved code
of a retired way. Ways 0 and 1 are in macro 0 of the bank, ways 2 and 3 in macro 1;
the even way is bits 31:0 of its word and the odd way bits 63:32. The code is a
Hsiao (32,26) code with the check bits in codeword bits 31:26, so the all-zero word
is a valid invalid entry.
C3 decodes both macros. C4 compares tags and decides:

=============== ======================================= ============================================
Kind            Needs back-invalidation when            Result after the holders have answered
=============== ======================================= ============================================
own read        another host's presence bit is set      exclusive, requester only
shared read     another host holds the line exclusive   shared, requester added (holder kept if BIRspS)
current read    another host holds the line exclusive   unchanged (BISnpCur)
write           another host's presence bit is set      invalid (BISnpInv)
write-back      never                                   writer's bit cleared (invalid) or state shared
clean evict     never                                   writer's bit cleared
copy            any presence bit is set                 invalid (BISnpInv)
=============== ======================================= ============================================

A caching read that misses allocates a way: an invalid way first, else a victim
chosen by the bank's rotating pointer among shared and exclusive ways. A pending or
retired way is never a victim. A miss that finds no allocatable way is parked and
retries while a way of its set is pending, because that way resolves when the
request of its entry passes C4. In a set whose four ways are all retired, the miss
back-invalidates its line at all four hosts through its entry, as below, and when
released it is served without a way and writes nothing. An eviction takes two tracker entries: one back-invalidates the victim
(BISnpInv to its holders) and one holds the new line; the way takes the new tag in
the pending state at once.

Every request that needs back-invalidation on a hit marks its way pending at its
first pass, so that no miss picks a line under back-invalidation as a victim. A
released current read leaves the way shared to the holders that answered
``BIRspS``, or invalid; a released write or copy line leaves it invalid. When its entry completes, the request is released to its host port, passes
the pipeline again carrying the entry index, finds its pending way, writes the
final state, goes to the channel and frees the entry. A copy line released from
its entry invalidates the way and reads the source. A released request whose pending way
was retired in the meantime (a double-bit error decoded by another request) goes
on as if it had found it: it goes to the channel, frees its entry and writes
nothing over the retired way, and a released own read takes a free way if the set
has one. It never asks for a second entry and never retries for its way (review
finding R3-1). A write-back from a holder to
a pending way clears its presence bit and leaves the way pending.

If a set holds a retired way, every read, write and copy line that misses in it
back-invalidates the requested line at all four hosts (BISnpInv) before it is
served. Write-backs and clean evicts are exempt, as in the table above, because the
writer would be snooped for its own line and answers only after the write-back's
``Cmp`` (review finding S-4).

A single-bit error is corrected and the bank's word is written back. A double-bit
error retires the way (its codeword is rewritten with the reserved code), counts
the error, records bank, set and way, and raises ``IRQ_STATUS[1]``.

Tracker entries are laid out one cycle ahead, in C3, from the reservations made at
C2: the copy engine first, then the banks from a rotating first bank, each from the
free-entry finders (the lowest, the second lowest and the highest free entry), so
at most three places are laid out a cycle. At C4 the grant and the entry numbers
come from registers, so the decision only selects them. A request that reserved
two entries takes the second for its own line and the first for a victim. A
granted entry is written one cycle later over a single entry bus, through a
three-slot allocation ring that C2 compares like the entries, so its first BISnp
leaves at least four cycles after C4. A place is granted only while the ring has a
slot for it. A host request that finds no entry laid out for it, or no ring slot,
is parked and retries (review finding S-3).

An entry is free while it holds no line and is neither laid out as a place, nor
waiting in the ring, nor being written. Only free entries are seen by the finders
and counted by the capacity check at C2, and ``TRACKER_OCCUPANCY`` counts every
entry that is not free. The directory update is written at C5, to both
macros of the bank; the bank is not read in that cycle. After core reset the
directory writes all 256 words of every macro with zero (invalid entries with a
valid code) before any port accepts a request.

Tracker
~~~~~~~

An entry holds the device line address, the hosts still to be snooped, the hosts
still to answer, the hosts that answered shared, the snoop opcode, its owner (a
host slot, a copy window line, or none for a victim) and, for the entry that holds
an evicted set's new line, the victim entry it waits for. Each host has a BISnp
issue arbiter over the entries. A BIRsp clears the host's bit in the entry that
its bitag names. A BIRsp whose bitag names no entry in use, ``TRACKER_ENTRIES`` or
above included, or a host that its entry does not wait for, is counted in
``PROTOCOL_ERRORS`` and dropped. An entry with no answers left
(and whose victim entry is free) releases its owner. A victim entry then frees at
once. Any other entry frees when its released request passes C4, within the bound
of the bank queue.

The BISnp address is the holder's own host physical address: the reverse decode
of each host maps the device address back through that host's active decoders.
For a host that has not yet committed, a destination address in the moving
region is first mapped back to its source line. An address that no active decoder
maps cannot be cached by that host, so the entry marks that host answered with no
BISnp sent.

Issue queues and media ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one ordered issue queue per channel, 4 entries deep. C5 serves one
queue head per channel and reads the write data from the host's line buffer
through the crossbar. The bank that C5 serves is picked in the cycle before, by
rotating priority, and registered with the queue heads, because the pick and the
line buffer read do not fit in one cycle together. The pick ranks the heads that
remain after this cycle's one. Only when no head remains does it take a bank
that C4 issues to in the same cycle (the lowest one), so an issue to an idle
channel is served in the next cycle.

A channel reads a whole line (512 bits) in one read. The first beat goes to the C6
register and the second waits in a register of the crossbar, which sends it in the
next cycle, so the two beats of a write stay together and a channel reads a host's
buffer once a line. Each host has one read port. When both channels start a line
of the same host in one cycle, channel 0 reads first and channel 1 reads in the
next cycle, while channel 0 sends its second beat.

C6 merges the copy engine's destination writes, keeping the two beats of a write
together. ``Cmp`` for a write is sent, and its slot freed, in the second cycle
after the channel accepts the second beat: the media port registers the accept
and the host port loads its NDR register from it. Read data returns by the tag's
source to the host's DRS or to the copy engine.

Without contention a request passes one register per stage:

====== ============================================ =====
Stage  Register                                     Cycle
====== ============================================ =====
C0     slot header (Req) or first RwD beat          0
C1     host port C1 register                        1
C2     decoder C2 register                          2
C3     directory bank C3 register                   3
C4     directory bank C4 register                   4
C5     issue queue entry and the registered pick    5
C6     crossbar C6 register (first beat)            6
C7     media port output register                   7
====== ============================================ =====

Copy engine
~~~~~~~~~~~

The copy engine walks the region in ascending line order. It presents one line a
cycle at C2, with its source address, while it has a free staging slot and the
window (issue pointer less watermark) holds fewer than 128 lines. The issue
pointer advances when the line passes C2. An unowned line's source read goes
through the bank's issue queue, so it follows every older access to the line; an
owned line takes a tracker entry at C4 and is presented again once its holders
have answered. Read data fills a staging slot of two beats; the destination write
follows through the destination channel's media port. When the channel accepts
the write, the line's done bit is set and its staging slot is freed. The
watermark advances past done lines, at most one line a cycle, so lines complete
out of order but the watermark moves in order. The staging buffer is four
``fakeregfile_128x64`` side by side: a 256-bit beat across the four, 64 slots of
two beats.

A copy line needs one entry, and the engine keeps a new line at C2 until it
passes, apart from the cycles in which a released line takes its place, so its
claim bounds its wait under any host load. A line that capacity refuses opens the
copy engine's claim, which only its pass ends, and the capacity order reaches it
after at most two host claims (two only when the first was taken where a step of
the order left it). From then on the line has capacity in every cycle
once two entries are available (after a match, once one is available again), and
it passes in the first such cycle in which it is clear of the tracker match
and its bank reads for it with queue space. The move therefore keeps progressing
while the hosts keep the tracker short of entries.

Commit
~~~~~~

When the watermark reaches the region's end, every line of the region is steered
to the destination. Each armed host then commits its shadow decoders at its next
request boundary. A host port with a commit due holds both of its request
``ready`` outputs low for one cycle after a line, so a host that offers a request
every cycle still reaches a boundary. The redirect stays on until every armed
host has committed and three more cycles have passed, which empties C1 and C2 of
requests decoded by the old copies; parked requests are decoded again when they
retry.

APB handshake
~~~~~~~~~~~~~

``reloc_apb`` captures a transfer's address, data, strobes and direction in
registers without reset and raises a request level. The core side synchronizes
it, copies the transfer into its own registers, performs the access once, holds
the read data and error in registers, and raises an acknowledge level, which the
APB side synchronizes before it completes the transfer and drops the request. The
core drops the acknowledge when it sees the request low. Every crossing is flop to
flop. While the core initializes its directory it answers each transfer with an
error and no effect. The APB side also synchronizes a core-alive level, low while
the core is in reset or initializing. A transfer that has been open for 15
``apb_clk`` cycles while that level is low (a core held in reset) ends with
``PSLVERR``. ``apb_irq`` is the interrupt level synchronized into ``apb_clk``.

The read data and error registers of the core have no reset, and after a core
reset the core takes no request until it has seen the request level low. The
answer to a request that was open across a core reset therefore stays as it was
until the request falls. The APB side ends that transfer with it, or with
``PSLVERR`` after 15 cycles if it has not seen the acknowledge. The minimum core
reset of 4 ``core_clk`` cycles needs to cover only the reset synchronizer, since
the handshake waits for the request to fall by itself.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates (``reloc_clock_gate``, an ICG cell) gate the line buffers and wide
pipeline registers by their valid, the decoder and register banks by their write
enables, and each tracker entry by its update enable. Their test enable is
``scan_en``. The synchronized reset is ORed into the enable of every gate whose
registers have a reset value, because a synchronous reset reaches a gated register
only through a clock edge.

Full scan has 16 chains. Chains 0 to 14 hold ``core_clk`` flops, chain 15 the
``apb_clk`` flops, so no chain crosses clocks. No chain ends on a synchronizer's
first stage.

Throughput
----------

==================== ================================================================= ==========
Figure               How it is reached                                                  Goal
==================== ================================================================= ==========
one host, writes     a line every two cycles; 8 write slots against a slot life of      1.0 beat a cycle
                     about 10 cycles
four hosts           two channels each take one beat a cycle; 16 queues feed C5         2.0 beats a cycle
unowned copy         one line presented every cycle, 64 staging slots, hosts idle       at most 2.0 cycles a line
owned copy           every entry busy; about 15 cycles of overhead per entry on a       ratio at most 1.03
                     1,100-cycle round trip
latency              C0 to C7                                                           at most 8 cycles
==================== ================================================================= ==========
