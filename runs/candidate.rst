The candidate for the next whole run
====================================

Branch ``candidate`` takes main's design and merges three branches that waited
for it: the directory bank fix for released requests (``evict_fix``,
``runs/eviction_hang.rst``), the south-edge floorplan with the subtree clock
balance and the wider south M6 pairs (``fp_main``,
``runs/floorplan_south_main.rst``), and the testbench's decoder-map check and
rotations (``bench_main``). On top of these came the directed run
``released_reads`` (``runs/released_read.rst``) and the answer to the review of
the bank's rule, rows R5-1 to R5-7 of ``doc/design_review.rst``
(``runs/released_queue.rst``), and the directed runs of those rows
(``runs/released_load.rst``). Main took the branch at ``fe0f414``, and its whole
sign-off run, on ``624d5d4``, is ``runs/signoff.rst``.

We ran the layout flow twice on this branch, each time ``make final`` on four
threads in a build folder of its own, then ``make check-route clock-report-final
grid-share check-floorplan gds vt-report check-gds-layers scan-sim``. The drop
estimate used ``make ir-powers`` with the power table of the whole run of
``85771aa`` mapped onto each layout by instance name and cell, so every drop
figure is an estimate on the typical-only SRAM models and on another layout's
activity. The sign-off command ran only ``--only slack,electrical,routing``, each
with its own ``--out``. Other runs shared the machine, among them the release
run of ``85771aa``.

Results
-------

============================================= ================= ================= =================
Figure                                        whole run         ``b6e0b8e``       ``1d0add8``
                                              ``85771aa``       (three merges)    (review fix)
============================================= ================= ================= =================
synthesized cells                             136,098           138,589           141,146
placement worst setup, ideal clocks           -57.1 ps          -46.3 ps          +16.6 ps
global-route overflow, first route            1,128             302               305
router violations                             0                 0                 0
flow setup / hold after extraction            +19.3 / +12.0 ps  +24.0 / +8.8 ps   +25.8 / +12.0 ps
clock slow: insertion / skew / port spread    371.4/37.1/18.7   347.9/25.9/11.3   361.7/27.5/18.9
clock fast: insertion / skew / port spread    252.9/40.3/25.4   233.2/31.7/13.5   235.5/27.2/13.3
grid share M6 / M7                            12.90 / 16.93%    13.96 / 16.93%    13.96 / 16.93%
SLVT share                                    11.6%             9.2%              9.5%
drop estimate VDD / VSS, specified macros     2.18 / 2.12%      2.10 / 2.08%      2.11 / 2.08%
drop estimate, staging macros at Liberty      2.98 / 3.34%      3.00 / 3.58%      2.93 / 3.58%
scan chains shifted                           16 of 16          16 of 16          16 of 16
shapes on M8, M9, V7, V8                      0                 0                 0
sign-off slack, setup / hold                  +29.2 / +5.0 ps   +30.6 / +9.5 ps   +26.8 / +6.4 ps
sign-off electrical, routing                  pass              pass              pass
``make equiv``                                proved            not run           proved
============================================= ================= ================= =================

Clock figures are from ``make clock-report-final`` on the extracted layout. The
placement figure of ``b6e0b8e`` is the resize stage's worst path, from host 1's
snoop address to its BISnp address register (the reverse decode ahead of BISnp
that ``signoff/pending`` names). On ``1d0add8`` the worst path at placement runs
from a bank 3 macro through SEC-DED to C4.

The overflow stays above zero. The drop with the staging macros at their Liberty
power stays over 2.5% at the staging macros, as on main.

Checks of the design
--------------------

With the directed runs of ``runs/released_load.rst`` in the extra bench, the
sign-off command's bench, coverage and mutant checks pass at ``9583b7e``
(``--only`` runs with their own ``--out``): coverage 1,698 of 1,699 lines and 684
of 685 branches, mutants 26 of 30 and 16 of 20 with no survivor outside the table
of ``doc/verification.rst``. Every run of ``tb/runs.txt`` passes at simulator
seeds 1 to 8 and ``eviction`` at seeds 1 to 60 (260 of 260).

One miss is open. A new request of a bank whose channel accepts one line in
eight can wait without bound while two other hosts stream writes to the same
bank, since each place that the channel frees goes to a stream write
(``new_behind_stream``, kept out of ``tb/runs.txt`` and listed in
``doc/verification.rst``). The specification states no bound for new requests.

Sign-off checks of the layout
-----------------------------

On the layout of ``1d0add8`` the sign-off command passed every check that we ran,
each in ``--only`` runs with their own ``--out``: ``slack`` (42 of 42), ``electrical``
(13 of 13), ``routing``, ``drc`` (3 of 3; the deck ran on 118 of 589 windows, as
in the whole run), ``lvs`` (7 of 7), ``gatesim`` (24 of 24), ``macros``, ``rtl``,
``equiv``, ``crossings``, ``structure``, ``design``, ``size``, ``grid``,
``placement``, ``corners`` and ``parasitics``. The command counted 141,126 synthesized cells there
against the flow's 141,146. A first try of the layout checks was stopped when
the machine's memory ran short beside the release run of ``85771aa``, and run
again after it.

``make views`` on the same layout built every view and read each back without a
fault (4,468 pins, 8,874 port checks a corner, the resolved SDC at most 36.8 ps
below against 50.2 ps allowed at the slow corner), in 4 min 40 s.

Not run on this branch
----------------------

The whole sign-off command in one run, its timing audit (``clocks``, ``sdc``,
``constrained``, ``exceptions``, about 3 h 10 min a mode), and ``power`` and ``ir``
(open ``tool:`` rows on main).

The queue-room rule (branch ``candidate_nbs``)
----------------------------------------------

Branch ``candidate_nbs`` (``57d0c2a``, from ``c9911b9``) answers
``new_behind_stream``: a new request refused for issue-queue room marks its place
at the bank (one for each host slot and the copy engine), and while any place is
marked the bank reads released requests first and otherwise only the marked place
whose turn it is, in circular order. The specification derives a bound of 145D +
3,110 cycles from the mark and restates the released requests' bound as 107 + 5D.
Its record is ``runs/queue_room.rst`` on that branch.

======================================== ================= ==================
Figure                                   ``candidate``     ``candidate_nbs``
======================================== ================= ==================
``new_behind_stream``                    fails             passes
``make bench``                           24 of 24          24 of 24
every run at seeds 1 to 8, eviction 1-60 260 of 260        252 of 252
cycle model runs, seeded faults caught   3 of 3, 16 of 16  4 of 4, 17 of 17
bench fault patches caught               12 of 12          11 of 12
placement worst setup / hold             +16.6 / +8.7 ps   +17.3 / +19.7 ps
synthesized cells                        141,146           147,428
======================================== ================= ==================

The bench fault patch ``released_leaves_on_read`` is no longer caught by
``released_room``, since the new turn stands in for the broken released queue in
that run; it is listed as a miss there and needs a new case. The change has had
no independent review (row R6-1 on that branch), no clock tree, routing or
sign-off check, and the released runs' bounds in the bench still use the older
head-slot time.

Review of the queue-room rule and its bench (branches ``candidate_nbs_fix`` and ``candidate_nbs_tb``)
-----------------------------------------------------------------------------------------------------

A reader who had no part in the queue-room rule read the requirements and the
changed specification and interface of ``57d0c2a`` and worked cases through them.
Five findings are serious and two low:

- R6-1 (high): marks and the turn are kept for the bank, not for its issue queue
  of one channel, so a slow channel throttles the bank's new requests to the
  other channel (a read to an empty channel-1 queue waits about 90 cycles behind
  eleven turns of channel-0 writes).
- R6-2 (high): a turn holder that waits for tracker capacity loses its mark, and
  the capacity order among requesters is not defined, so with few free entries
  the turn bounds nothing.
- R6-3 (medium): the copy engine keeps its turn while it presents released lines
  of other banks, so one turn can last about 12,100 cycles at D = 128.
- R6-4 (medium): the text leaves open whether a busy set clears a mark.
- R6-5 (medium): the cycle model counts passes per requester where the rule
  orders places (host and slot).
- R6-6 (low): turn slots can starve a host's own new requests at its port.
- R6-7 (low): the bound is written for 16 tracker entries only.

Branch ``candidate_nbs_fix`` (``d076c19``, from ``57d0c2a``) answers all seven
(``runs/queue_turn_review.rst`` on that branch): marks and a turn for each bank and
channel, a capacity order in the tracker that stays on a place until it reserves,
the copy engine giving up its turn while it presents a released line, the list of
waits that clear a mark, the model's count per place with two slots a host, turn
slots ahead of new requests only while their queue has room, and every bound in
terms of the tracker entries. The bound from a mark is no longer a fixed number:
about 54,800 cycles at 16 entries and D = 32, and none once the other channel's
released requests can fill the back-invalidation round trip. Four of its six new
model faults are not caught by the cut-down models. It passes ``make bench`` (24 of
24), ``new_behind_stream`` (147 to 202 cycles a request) and 252 of 252 seed runs,
but places at -47.9 ps with 159,396 synthesized cells. A reading of that
placement against its base (``3a4d24e``) found the failing paths no longer in wire
but slower in cells and denser around them: the directory banks grew by a third
and the tracker's C2 decision now sets about twice as many registers, so the
placement's setup repair stopped at -55.4 ps where the base reached -28.9 ps and
then closed. The same repair with its setting that also closes reachable ends
read -15.1 ps in one run; two RTL forms of the turn placed worse (-88.9 and -82.6
ps) and were not kept. On branch ``candidate_nbs_place`` (``7e8415c``) the
placement's setup repair closes reachable ends: placement -15.1 ps (three ends,
the host reverse decode and two decoders' C1 to C2 paths), and the routed layout
meets setup and hold (+12.1 / +10.2 ps, no router violation) with the clock at
344.4 / 23.4 / 13.4 ps (slow) and SLVT at 12.6%, and ``make equiv`` proves it.
Its global route overflowed by 996 tracks, and ``make check-floorplan`` fails on
the starting utilization (0.774 against 0.750), as it did before the setting
(0.771), because of the cells that the answer adds.

Branch ``candidate_nbs_tb`` (``9e82cc0``, from ``57d0c2a``) renews the released
runs' bounds for H = 19, gives ``new_behind_stream`` a check of 153D + 3,276 cycles,
makes ``released_room`` catch ``released_leaves_on_read`` again (a second host's
release six cycles after the first), and adds ``refused_turns`` for two mutants of
the turn that survived: ``make bench`` 26 of 26, 13 of 13 fault patches caught,
208 of 208 seed runs, sign-off mutants 26 of 30 and 17 of 20, coverage 1,727 of
1,728 lines (``runs/queue_room_bench.rst`` on that branch). Its bounds are those of
``57d0c2a`` and are not yet restated for the review's answer.

Branch ``candidate_nbs2`` (``9b98d34``, from ``candidate_nbs_fix`` at ``3a4d24e``)
merges ``candidate_nbs_tb`` and restates its bounds for the answer: a turn lasts
at most D + 83 cycles, and with no request of the bank on the other channel (each
round now checks that) the wait from a mark is 145D + 7,075 cycles, so
``new_behind_stream`` checks 153D + 7,241 cycles from acceptance and
``refused_turns`` 11,817 cycles. ``make bench`` passes 26 of 26, ``make
test-bench-faults`` catches 16 of 16 (four patches renewed for the turn of each
channel), and every run at seeds 1 to 4 passes (104 of 104)
(``runs/queue_turn_bench.rst`` on that branch). With traffic on the other channel
the specification's closed form gives no bound at the bench's round trips, and no
run aims at the failing cases of rows R6-1 to R6-6 or at the capacity order's
bound.

Global-route overflow (branch ``candidate_grt``)
------------------------------------------------

Branch ``candidate_grt`` (``756aac1``, from ``c9911b9``) read the 305 tracks of
the candidate's first global route: about 250 lie in narrow columns at the
boundaries between the host pin spans in the north band, where each host's slot
multiplexer clusters and host 3's DRS data crosses to its pins, and about 55 at
the inner staging macros in the spine. All of it is over the capacity left after
the router's reserve on each layer. Of five changes, one is kept: the
timing-driven placement makes room where the global routes crowd, judged against
the router's reserved capacity. Its record is ``runs/overflow_zero.rst`` on that
branch.

================================== ============= ==========================
Run                                Overflow      Setup after the flow
================================== ============= ==========================
candidate as it is                 305           +25.8 ps
slot multiplexer padding           286           not routed (placement -44.8 ps)
routability-driven placement, kept 227           +10.3 ps
density cap at the host boundaries 346           not routed
less M2 held back at global route  325           not routed
DRS registers under their pins     433           not routed
================================== ============= ==========================

The kept layout routes with no violation, hold +12.1 ps, clock slow 358.8 / 27.1 /
11.6 ps and fast 240.1 / 33.8 / 12.0 ps, and the same grid shares; it gives up 15.5
ps of setup. The router stopped after 15 to 23 of its rounds in every run, so a
few tens of tracks between runs are within its noise. Zero is not reached, and the
drop estimate, scan simulation, equivalence and sign-off checks were not run on
that layout.

A lean queue turn (branches ``nbs_lean``, ``nbs_lean_tb`` and ``nbs_lean_r7``)
------------------------------------------------------------------------------

The answer on ``candidate_nbs2`` keeps 65 marked places for each issue queue and
adds about 18,000 cells over main. Branch ``nbs_lean`` (``3cd4553``, from
``22da298``) tries a leaner rule for the same failing case: each issue queue (one
per bank and channel) keeps a waiting bit for each of the five requesters and a
turn pointer, and while any requester waits it takes no new request but the turn
request. Each host port keeps for each slot the queue at which it was refused
and its rank among the host's slots refused there, and sends only its oldest one
as its turn slot, so a host's refused requests of one queue pass oldest first. A
read hold keeps the bank for a turn request that lost its read, and the capacity
order stays on a host starved for entries. The record is ``runs/queue_lean.rst``
on that branch.

============================================= ============= ==================== ==============
Figure                                        main          ``candidate_nbs2``   ``nbs_lean``
============================================= ============= ==================== ==============
synthesized cells                             141,146       159,396              147,404
placement worst setup / hold (ps)             +16.6 / +8.7  -47.9 / not read     -44.0 / +22.8
starting utilization                          passes        0.774, fails         0.748, passes
``new_behind_stream``                         fails         passes               passes
``make bench``                                24 of 24      26 of 26             25 of 25
every run at seeds 1 to 4                     not run       104 of 104           100 of 100
cycle model runs, model faults caught         3, 16 of 16   4, not read          5, 18 of 18
bench fault patches caught                    12 of 12      16 of 16             12 of 12
============================================= ============= ==================== ==============

The placement's three worst ends are host 0's reverse decode from ``snoop_addr``
to ``bisnp_addr``, outside the new rule, as on ``candidate_nbs_fix``: the added
cells stop the placement's setup repair earlier. The cost target of about 3,000
cells is missed by about 3,300; the refusal records take about 2,560 of the
6,258.

A reader who had no part in the change read only the requirements and the
changed specification and interface of ``b7fabda`` and worked cases through it.
Five findings are serious:

- R7-1 (high): a host's write-back refused at a queue ranks behind the host's
  older request, and a turn request that waits for tracker capacity keeps rank 0,
  so two hosts whose turn requests take every entry, each holding lines that the
  other snoops, deadlock the block.
- R7-2 (medium): a slot whose record ends at another queue can leave a gap in the
  ranks, and the queue then waits for a rank 0 slot that does not exist.
- R7-3 (medium): the capacity order stays on a host, not on the starved slot,
  which can starve while the host's other requests reserve.
- R7-4 (medium): a lost read and a failed capacity check in one cycle are not
  ordered, and one reading lets the turn never end.
- R7-5 (medium): the interface promised the order of first refusal, which a match
  or a steer breaks.

Branch ``nbs_lean_r7`` (``884a7fb``) answers all five in the specification,
interface and design review only: a yield bit gives the host's next turn to its
oldest refused write-back after a capacity wait, ranks move down whenever a
record ends, a registered capacity claim per slot, one outcome order at C2, and
the order of the current refusal. Its restated bound is N (D + 4H + 5) plus the
released terms, with N = m (r + 1 + 2K) turns, where K counts the host's capacity
waits at the queue and has no fixed limit. No RTL or test of these answers exists
on that branch.

Branch ``nbs_lean_tb`` (``7a6b537``) holds five directed runs written from the
specification by a tester who had no part in the RTL: ``other_channel_free``,
``host_age_order``, ``capacity_turn``, ``copy_turn`` and ``turn_no_starve``, each
with a fault patch that it catches on the RTL of ``nbs_lean``. With ``nbs_lean``
merged, ``make bench`` passes 30 of 30 and every run passes at seeds 1 to 8 (240
of 240). On main's RTL ``host_age_order``, ``capacity_turn`` and ``copy_turn``
fail, since main retries parked slots round-robin and its capacity order steps
every cycle. Open points there: ``turn_no_starve`` allows 10% more cycles, a
figure of the bench and not of the specification, and the sign-off bench,
coverage and mutant checks did not run with the new runs.

None of these branches has had a clock tree, routing or sign-off check.

Branch ``nbs_lean3`` (``df94436``, from ``nbs_lean``) merges ``nbs_lean_tb`` and
``nbs_lean_r7`` and carries the answers into the RTL: a yield bit for each issue
queue at each host port that gives the host's next turn to its oldest refused
write-back after a capacity wait (R7-1), a slot refused at another queue recorded
there at once with an assertion that ranks stay dense (R7-2), one outcome order
at C2 (R7-4), and a capacity bit for each slot with one registered claim a host
port, on which the capacity order rests (R7-3). The claim goes round a host's
slots in circular order rather than by age, and the copy engine gives way to
claims only below ten free entries, since with the reviewed text ``random``
stalled at seeds 1 and 2. ``new_behind_stream`` now checks the wait of its own
case (three turns, 15,105 cycles at D = 256). Each new unit check fails on a copy
of the RTL without its answer. ``make bench`` passes 31 of 31 with the new run
``turn_write_back`` (the reviewer's R7-1 case, written by the RTL's author; the
patch ``turn_no_yield`` deadlocks it), every run passes at seeds 1 and 2 (62 of
62) and ``make test-bench-faults`` catches 19 of 19.

================================ ============= ============= =============
Placement                        ``nbs_lean``  ``9caa955``   ``af5689c``
================================ ============= ============= =============
answers in the RTL               none          R7-1, 2, 4    R7-1 to R7-4
synthesized cells                147,404       153,502       156,780
worst setup / hold (ps)          -44.0 / +22.8 +17.7 / +8.5  +23.7 / +20.4
starting utilization (0.750)     0.748         0.763, fails  0.766, fails
================================ ============= ============= =============

The answers add about 9,400 cells, about 1,500 a host port for the yield alone,
whose search for the oldest write-back compares every pair of write slots; no
cheaper form was tried. The utilization check fails. Not done: the cycle model of
the yield and the claims, bench runs for R7-2, R7-3 and R7-5, and any clock tree,
routing or sign-off check.


Global-route overflow at its local causes (branch ``overflow3``)
----------------------------------------------------------------

Branch ``overflow3`` (``4e9b744``, from ``22da298``, main's design) traced the nets
and cells of each hot column of main's first global route
(``runs/overflow_local.rst`` on that branch). At the host 2/3 boundary 186 of the
424 nets crossing the top 10 um were host 3's DRS data, whose registers sat in the
top rows 20 to 60 um west of its pins, since density alone placed them. At the
host 1/2 boundary the timing-driven placement strung hosts 0 and 1's write-data
repeaters along the top rows. The kept flow starts each host's DRS registers in a
band below its own pin span, places the write-data port buffers at their pins
with the repeaters on the straight line to their loads, caps the density of the
staging macros' pin channels during the routability-driven placement and anneals
after the setup repair.

================================ ================= ================= ===============
Figure                           main              ``overflow3``     limit
================================ ================= ================= ===============
first global route (tracks)      305               117               0
after ten rounds (tracks)        1,474             117
after the stage's repair         482               111               0
routed setup / hold (flow)       +25.8 / +12.0 ps  +8.1 / +11.0 ps   0 / 0
router violations                0                 0                 0
clock slow (ps)                  361.7, 27.5, 18.9 350.9, 38.7, 20.3 380, 60, 30
clock fast (ps)                  235.5, 27.2, 13.3 233.8, 32.8, 17.9 380, 60, 30
sign-off slack (``--only``)      +26.8 / +6.4 ps   +21.4 / +7.5 ps   0 / 0
starting utilization             passes            0.735, passes     0.63 to 0.75
================================ ================= ================= ===============

Zero is not reached; the largest group left, 27 tracks, is at the north mouth of
staging macro 2. Another placement seed gave 127 tracks. The drop estimate, SLVT
share, GDS, scan simulation, equivalence and every sign-off check but slack were
not run on that layout by the branch's own runs. On its build ``make vt-report scan-sim equiv gds
check-gds-layers`` then passed (SLVT 8.2%, 16 of 16 chains, netlist proved equal
to the RTL, no shape above M7), and ``make ir-estimate`` on the whole run's cell
powers mapped onto it read 2.10% and 2.08% (estimates). ``signoff run --only
electrical,routing,drc,lvs`` passed all four on it (drc on 118 of 589 windows),
and ``--only gatesim,slack,corners,parasitics`` all four (gatesim 24 of 24). The
timing audit, mutants and the command's other checks are still to be run on it,
and it keeps less setup margin than main.
