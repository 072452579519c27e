Units held to the floorplan
===========================

The global route of ``712a033`` ends with 1,128 tracks of overflow on 983 gcell
edges, all of it against the capacity that the layer adjustments keep back for the
detailed router. Most of it sits over the two inner staging macros (x 104 to 112
um and 192 to 200 um) and over the inner macros of the two directory groups.
These macros block M1 to M4, so a wire that crosses them east or west has M6
alone. The unit picture shows the host ports' line buffers spread along the south
band, the crossbars south of the centre, and decoders 2 and 3 under hosts 0 and 1.
We tried to hold the units to the floorplan of the specification with regions, and
to thin the cells beside the staging macros. No try reached zero overflow. This
note records why, and what each try gave.
The scripts of these tries (``flow/regions.tcl`` and ``flow/place_density.tcl``)
stand on the branch ``regions`` (``34d618f``) and are not part of the main flow.

How the figures were made
-------------------------

Full-flow tries ran ``make global-route FLOW_THREADS=4`` in the branch's build
folder, from the unchanged netlist of ``2108485``. Overflow is the global route's
last overflow count, placement slack is that of ``3_4_place`` at the slow corner,
and the band figures split the congestion report's horizontal overflow at the
directory groups' lower and upper edges (y 40 and 128 um).

Quicker tries ran a script outside the repository on the scan stage's database:
the first placement with the constraints under trial, pin placement, scan
stitching, the timing-driven placement, legalization and a global route with the
flow's layer adjustments and 30 rounds, with no repair and no clock tree. The
flow's own placement gave 562 tracks there (535 with the second placement seed).
These figures rank tries only roughly: a try at 663 tracks there gave 2,932 in the
full flow.

Units were counted as ``scripts/layout_picture.py`` draws them, with each cell
that synthesis left unnamed given the unit of most of its named neighbours.

Room in the bands
-----------------

The plan puts the host ports, their line buffers and the decoders in the north
band, and both crossbars at the north end of the spine. The cells of the first
placement do not fit there at the placement density of 0.68:

============================================ ========== ===========================================
Area                                         Free floor Cells placed there by the plan
                                             (um2)      (um2)
============================================ ========== ===========================================
North band, y 129.6 to 187.7 um              17,370     host ports with line buffers 12,114, decoders 3,237
Spine, x 109.5 to 194.2 um                   7,694      tracker 2,059, crossbars 2,353
Channels inside the directory groups         5,250      directory 3,141
South band, less the staging keep-outs       9,367      copy engine 1,178, media ports 1,258
============================================ ========== ===========================================

The host ports with their line buffers alone need 17,800 um2 at 0.68, more than
the whole north band, and the decoders need 4,760 more. The spine holds the
crossbars and the tracker, but not the decoders as well. Only the south band has
room to spare, which is why the placer put half of the line buffers there. The
line buffer's read is also 512 bits wide and combinational (``lb_read_data`` in
``rtl/reloc_host_port.sv``), so it belongs next to the crossbar that reads it
rather than under the host pins.

Regions
-------

``flow/regions.tcl`` finds each unit by its instance names and gives the unnamed
cells to units by the same vote as the picture. Global placement treats every region
as a fence whatever its type (INCLUSIVE and SUGGESTED regions also stop it with an
overfull top level), so a region must hold all of its unit's cells and leave room
outside for the rest. The quick script gave:

====================================================== ============= ==========
Try (quick script)                                     Overflow      WNS
                                                       (tracks)      (ps)
====================================================== ============= ==========
flow of ``712a033``, seeds 1 and 2                     562, 535      -240, -188
host strips, crossbars and decoders in the spine       179,090 [1]   -452
host strips alone                                      33,501 [1]    -427
host strips, decoders at the spine top, bank channels  278,532 [1]   -905
  the same, regions removed before timing              30,717 [1]    -337
each bank's logic in its pin channel                   1,319         -237
decoders under their own hosts                         1,066         -231
low-density strips by the staging macros               524, 339      -307, -284
====================================================== ============= ==========

[1] Tracks over 115% of what detailed routing can fill, as the router counts them,
since the congestion report stops at 10,000 gcells a direction.

Every arrangement that moved the line buffers north pushed other units into the
south band or into the directory channels, far from the logic they talk to, and
the routes exploded. With the regions kept through the timing-driven placement,
its buffers, which join no group, were pushed out of the regions as well: the
decoder and tracker regions below gave over 50,000 tracks in the north band that
way. Banks held in their pin channels crowded the channels, where the pins of
both macros already are. The flow therefore holds regions for the first placement
only, and the timing-driven placement starts from it.

Full-flow tries
---------------

``flow/place_density.tcl`` thins the cells beside each staging macro during both
global placements: at most 40% density in 8 um along its pin edge and 5 um along
its back edge, outside its keep-out. The region tries add decoder regions, and in
two of them a tracker region at the top of the spine, each sized for its cells at
the placement density.

========================================== ======== ============= ========= ========= =========
Run                                        Overflow South, middle Placement Placement After
                                           (tracks) and north     WNS (ps)  TNS (ns)  repair
                                                    bands                             (ps)
========================================== ======== ============= ========= ========= =========
``712a033``                                1,128    668, 261, 196 -57.1     -5.1      +11.9
strips                                     1,016    554, 320, 140 -127.7    -11.8     -3.6
strips, decoders under their own hosts     7,012    193, 839,     -35.8     -0.6      +10.2
                                                    5,939
the same and the tracker at the top of     2,151    407, 362,     -16.6     -0.2      +19.3
the spine                                           1,361
strips, decoders in a row centred on the   2,932    258, 205,     -63.8     -2.0      -50.1
spine, tracker at the top of the spine              2,462
strips, decoders 2 and 3 under their       2,386    309, 346,     -56.8     -2.2      -9.4
hosts beside the spine                              1,718
========================================== ======== ============= ========= ========= =========

The last column is the setup slack at the end of the global-route stage, after its
repair. Hold ended between +9.4 and +10.0 ps in every try.

With the strips alone the overflow over the west inner staging macro fell from
299 to 173 tracks, and that over the east one stayed at 305. The worst placement
paths then ran from the C1 request registers of hosts 2 and 3 to the C2 registers
of their decoders, which still sat with decoders 0 and 1 in the north-west
quarter, where the register writes from the west edge pull them.

With every decoder under its own host the C1 to C2 paths closed and the south
band dropped to 193 tracks. The decoders then formed one strip across the whole
north band, and the tracker, which compares all four decoders' C2 requests, moved
up between the host ports, where the north band took 5,939 tracks. A region for
the tracker at the top of the spine kept it there and gave the best timing of all
tries, but the strip of decoders still stood between the host ports and the units
in the centre. Every wire between them crossed it, and the north band kept 1,361
tracks. Drawing the decoders together over the spine let the tracker's host side
drift north again once the regions were gone (2,462 tracks in the north band).
Decoders 2 and 3 alone, under their hosts but clear of the spine, made a narrow
and dense block beside it, where 1,718 tracks gathered.

``make clock-report`` after the tree:

========================================== ======================== ========================
Run                                        Slow corner (ps):        Fast corner (ps):
                                           insertion, skew, spread  insertion, skew, spread
========================================== ======================== ========================
strips, decoders under their own hosts     358.8, 33.8, 18.3        253.8, 37.8, 21.9
the same and the tracker                   361.0, 27.8, 17.0        252.7, 33.8, 14.7
strips, decoders 2 and 3 under their hosts 370.7, 30.3, 17.2        259.6, 33.6, 17.5
========================================== ======================== ========================

All are within 380, 60 and 30 ps. The trees of the strips alone and of the decoder
row were not reported before the next try rebuilt the stages.

Where the branch stands
-----------------------

The branch keeps the strips and the regions of the decoders and the tracker, the
try with the best timing. Its stages were run twice from the floorplan on, and
the global route gave 2,151 tracks both times. ``make check-floorplan`` passes all six checks
(utilization 0.723), and ``make place-report`` gives -16.6 ps and -0.2 ns of
setup, +5.2 ps of hold and 13.0% SLVT. The clock rows give insertion, skew and
port spread, those of ``712a033`` from the same report script on its tree stage.

====================================== ================== ==================
Figure                                 ``712a033``        Branch
====================================== ================== ==================
Global-route overflow (tracks)         1,128              2,151
  south band, y below 40 um            668                407
  middle band                          261                362
  north band, y above 128 um           196                1,361
Placement setup, WNS (ps)              -57.1              -16.6
Placement setup, TNS (ns)              -5.1               -0.2
Setup after the global-route repair    +11.9 ps           +19.3 ps
Clock after the tree, slow (ps)        349.5, 30.1, 16.0  361.0, 27.8, 17.0
Clock after the tree, fast (ps)        242.2, 29.3, 15.3  252.7, 33.8, 14.7
====================================== ================== ==================

Routed
------

Although the overflow was not near zero, we took the branch's layout through
``make final`` to see whether the router still closes it. It does, but the
clock misses its insertion limit at the slow corner:

====================================== ================== ==================
Figure                                 ``712a033``        Branch
====================================== ================== ==================
Router violations, unrouted nets       0, 0               0, 0
Setup, flow's extraction               +19.3 ps           +6.9 ps
Hold, flow's extraction                +12.0 ps (1)       +5.2 ps
Clock, final, slow (ps)                371.4, 37.1, 18.7  383.2, 44.8, 20.6
Clock, final, fast (ps)                252.9, 40.4, 25.4  252.5, 32.9, 19.6
Grid share M6, M7                      not read here      12.9%, 16.9%
====================================== ================== ==================

The ``712a033`` column is read from the logs of ``make check-route`` and ``make
clock-report-final`` in the main build folder, whose layout is that of
``712a033`` with the clock trunk's names of ``eea20ca``. (1) That hold figure
already has the ECO stage's hold margin of 12 ps; ``712a033`` itself read +5.9 ps. The branch's slow
insertion of 383.2 ps is 3.2 ps over the limit of 380 ps.

What failed and what was not run
--------------------------------

- No try reached zero overflow, and none kept both the overflow and the placement
  slack of ``712a033``. The branch's overflow is almost twice that of ``712a033``.
- On the branch's routed layout the slow-corner insertion delay is 383.2 ps,
  over the limit of 380 ps (``make clock-report-final``). The other tries were
  not taken past the global route.
- Every decoder region cost overflow in the north band, whether it spanned the
  spine or stood beside it, and without the regions the strips cost placement
  slack, since decoders 2 and 3 then stay in the north-west.
- The floorplan of the specification needs about 6,000 um2 more in the north band
  at the placement density for the host ports, their line buffers and the
  decoders, or the line buffers next to the crossbars. The outline is fixed, so
  this means moving the directory groups or the staging macros, which these tries
  left alone.
