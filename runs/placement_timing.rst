Closing setup at placement
==========================

These runs took the RTL after the data path reached its 8-cycle latency through
``make place place-report check-place`` from a clean worktree of each commit, at
the slow corner with ideal clocks and placement parasitics (the flow's own
timing, not sign-off's). Each fix below is an RTL change taken from the paths of
the run before it.

=============== ========= ========== ======== ========= ============ =========================================
Run             Commit    Worst      Total    Hold      Route        Worst paths
                          setup      negative (ideal)   overflow
=============== ========= ========== ======== ========= ============ =========================================
place_8cycles   bb030dc   -54 ps     -3.7 ns  +6 ps     218          accept tag to host NDR tag; macro to C4
place_accept    7f2d2e6   -116 ps    -10.5 ns +20 ps    240          decoder C1 destination; reverse decode
place_decoder   ba3e516   +12 ps     0        +16 ps    350          crossbar queue pointer to C6 data
=============== ========= ========== ======== ========= ============ =========================================

First run
---------

The copy engine's region bases had crossed the die into the decoders' C2
registers (-99 ps, ``runs/placement.rst``). With the region registered beside the
decoders (``bb030dc``) the worst path became the write accept::

    u_media0.accept_tag[12] -> u_host2.ndr_tag[0]     -54.3 ps

The accept register sits at the south edge, and the host port compared its tag
with every write slot and chose the NDR message in the same cycle. The accept now
only sets the slot's Cmp flag and the NDR choice follows a cycle later
(``7f2d2e6``). One host's write stream fell from 0.841 to 0.800 beats a cycle.

Second run
----------

The netlist changed enough for placement to expose two decoder paths::

    u_host1.c1_req[20] -> g_decoder[1].u_decoder.c2_req[29]   -115.6 ps
    u_host2.snoop_addr[15] -> u_host2.bisnp_addr[45]           -104.8 ps

The first is the C1 destination address: synthesis built the low line bits'
sum and two chained 8-bit sums as one ripple of 19 full adders. The second is the
reverse decode, where the destination range test chose the line before its
decoder lookup. ``ba3e516`` adds one registered constant per decoder (device
granule less host granule, plus the move) with the low carry choosing between
two sums, and runs the lookups of the line as it is and moved back side by side.

Third run
---------

Setup is met at placement with 12 ps to spare and no negative total. The worst
path is now the crossbar's queue read pointer into the C6 data register. The
clock tree, routing and extracted parasitics are still to come, so this margin
is small; the flow check's row for placement slack left ``signoff/pending``.

A run that was not kept
-----------------------

A change to the tracker alone (its entry ring read within its three slots, so
that no read passes the ring's end) was taken through CI from a clean worktree.
Everything passed but the placement slack, which fell to -103 ps::

    u_host1.snoop_addr[15] -> u_host1.bisnp_addr[33]          -103.0 ps
    u_host3.c1_req[20] -> g_decoder[3].u_decoder.c2_req[29]   -102.4 ps

These are the same decoder paths as in ``place_accept``, in units the change did
not touch: placement moved them from +12 ps to -103 ps. The 12 ps of margin at
``ba3e516`` is therefore not robust against an unrelated netlist change, and
both decoder paths need more logic margin (a register stage in the reverse
decode, and the region test precomputed per decoder) before the next RTL change.
The tracker change was not committed.

Placement at -145.9 ps: the repair stopped early
------------------------------------------------

Once the port nets were kept at the resize stage (868385e), the placed design
read -145.9 ps (TNS -10,299 ps) with ideal clocks. The repair's log says that it
took a miss of over a tenth of the period to be out of reach and took fewer
steps. The worst ends are the decoders' C1 paths, as before, and the router's
report of failing paths on the placed database puts them down to logic, not
wires::

    end                                   slack   logic   wire   gates
    g_decoder[3].u_decoder.c2_req[54]    -145.9   777.3  146.2     19
    g_decoder[2].u_decoder.c2_req[54]    -142.8   786.3  122.4     20
    g_decoder[1].u_decoder.c2_req[29]    -138.9   741.4  173.8     21

Bit 54 is ``in_region`` and bit 29 a destination address bit. Synthesis built
the 22-bit line compares against the region's ends as a ripple of twelve
OA332 cells (about 50 ps each) ahead of the 8-bit compares and the decoder
select. The same ends meet after the clock tree (+15.8 to +18.9 ps), where the
repair starts from a netlist already part repaired.

The placed design's setup repair now runs at the router's high effort
(``tools/setup_repair.tcl``). On the same placed netlist it reached -59.7 ps
(TNS -670.7 ps) for 217 um2 of cells and 41 s. A second repair pass and the
highest effort gave the same figure, so the effort is not the limit any more.

=============================  ==========  ==========
Placement (181f50b)            before      after
=============================  ==========  ==========
Worst setup slack              -145.9 ps   -59.7 ps
TNS                            -10,299 ps  -670.7 ps
Design area                    39,808 um2  40,025 um2
Worst hold slack               +14.8 ps    +15.0 ps
=============================  ==========  ==========

The ends left are the same decoder C1 paths (710 ps of logic) and the host
ports' reverse decode ahead of BISnp egress (740 ps). They need the logic change
named above, a register stage in the reverse decode and the region test
precomputed per decoder; the row stays in ``signoff/pending`` until then.

Decoder logic (branch ``decoder``, not merged)
----------------------------------------------

The decoder ends were taken to their logic on the branch ``decoder``
(``73b255b``, record ``d3af957`` there). Synthesis builds every written compare
and sum as a ripple of full adders, and judges these paths met by its own wire
estimate. The branch writes the structure out: the C1 granule compares as trees,
the 22-bit line compares shared by the four decoders, a parallel-prefix adder for
the offset and the region's sums, and the reverse decode ahead of BISnp in two
stages (a BISnp leaves one cycle later, which the branch's specification states).

=================================  ============  ============
Placement, slow corner             ``1358f99``   ``73b255b``
=================================  ============  ============
Worst setup slack                  -57.1 ps      -19.0 ps
TNS                                -5,148 ps     -150 ps
Ends short of the clock            348           30
Worst C1 end (in_region)           -45.4 ps      +5.4 ps
Worst reverse decode end           -57.1 ps      +13.5 ps
Synthesized cells                  136,118       138,566
=================================  ============  ============

The ends left are outside the decoders (copy engine job line -19.0 ps, directory
macro data into C4 -15.5 ps, C4 event into the host ports' parked slot -13.1
ps). The bench's twelve runs pass with the owned-copy ratio at 0.972, coverage is
unchanged, and mutants read 26 of 30 and 15 of 20 (one new survivor in a decoder
compare that the bench's maps never reach). Four further tries moved the decoder
ends by about as much as placement noise alone (about 40 ps). The clock tree,
routing and sign-off of this netlist were not run, and the bench change on the
branch was made by the decoder's author and still needs a review by the bench's
owner. It is kept for the integration with the host-rate change.
