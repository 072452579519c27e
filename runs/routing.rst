Routing
=======

These runs took the clock-tree database through the routing stages
(``make final``), on four threads, with the flow's own timing: the slow corner for
setup and the fast one for hold, on global-route estimates or on wires extracted
with the derived technology's rules. Sign-off's figures come later and may differ.

=============== ========= ========= ========= ========= ========= ========== ==========================================
Run             Commit    Setup     TNS       Hold      Overflow  Router     Result
                          (ps)      (ns)      (ps)      (tracks)  violations
=============== ========= ========= ========= ========= ========= ========== ==========================================
route_first     71af1be   -129.5    -26.1     +0.4      899       641        setup repair taken back; staging pins
route_aligned   0c77c73   -73.5     -0.2      +1.9      992       1,508      shared staging channel; ECO stopped
route_backs     0c77c73   +14.0     0         +9.8      760       1,504      east-facing staging pins; ECO stopped
route_r0        0c77c73   -13.8     -0.6      +9.6      530       1,586      all staging R0; ECO stopped
route_strip     2108485   +6.5      0         +9.3      994       1,644      R0 and a 5 um strip; ECO stopped
route_clean     df5fb8e   +31.8     0         +5.5      1,927     0          MY, track outside the pins
grid_bumps      868385e   +7.3      0         +5.0      816       0          bump-column grid, port nets kept
=============== ========= ========= ========= ========= ========= ========== ==========================================

Setup and hold of the last row are the ECO stage's, on extracted wires; the others
are the global-route stage's estimates.

First global route
------------------

The global router kept 928 tracks of overflow after 100 rounds, on 755 gcell
edges, 524 of them on M6 and 299 on M2, all within the raw capacity (the router's
own words: "all have free tracks"). The crowding runs along the inner edges of the
two directory groups (x 100 to 120 um and 190 to 200 um), where every horizontal
wire into a group must climb to M6 over the macros.

Setup fell from +1 ps after the tree to -211.7 ps on the routed estimate. The setup
repair reached +3 ps and was then taken back whole::

    [INFO RSZ-9930] The repair is taken back (WNS 2.998, TNS 0.0, area +0.8%): it cost hold slack.

The hold repair that followed found 7,096 failing ends, most of them scan inputs,
and added 7,400 buffers. The stage ended at -129.5 ps. The worst groups were the
media write accept into the copy engine's done bits (128 ends, -136 ps), the
decoder C2 request of host 3 into bank 0's C3 register (96 ends, -126 ps, 322 um
of wire), and the crossbar queue read pointer into the C6 line (115 ends, -94 ps).
Setup and hold are now repaired in one call.

A detailed route of that database took 90 s and ended with 641 violations, 628 of
them on M4, every one at the pins of the two staging macros placed R0. Their pin
edges were off the M5 track grid. The fill step then stopped because the rows of
each threshold need fillers of the same threshold. Both were mended: the staging
macros' pin edges sit on M5 tracks, and fillers of all three thresholds are used.

Second run
----------

With the reset bypass built from kit cells (``0c77c73``), the staging pins on the
track grid, the joint repair and the M6 straps every 6.912 um, the global-route
stage ended at -73.5 ps (TNS -0.2 ns) and +1.9 ps of hold, with 992 tracks of
overflow. The detailed route took 135 s and left 1,508 violations (1,360 on M4,
193 shorts), now at both pin edges of the 10 um channel that the two macros of
each staging pair share (x 93.7 and 103.8 um, 200.4 and 210.5 um). Each macro has
212 pins on its edge, so 424 pins face one channel. The ECO stage then stopped,
because extraction refuses a layout with shorts::

    [ERROR RCX-0577] 216 faults of the layout; no parasitics are kept.

The staging macros of each pair then stood back to back with their pins facing
open floor. This run started detailed routing with overflow and negative slack,
against the team's rule, to try the routing, ECO and GDS stages end to end; its
figures decided nothing about timing.

Third run
---------

With the two macros of each staging pair back to back, the global-route stage met
timing on its estimate (+14.0 ps setup, +9.8 ps hold, 760 tracks of overflow). The
detailed route left 1,504 violations, now all at the pins of the two macros placed
MY, whose pins face east; the two placed R0, pins facing west, were clean. The
violations are corner spacing, end-of-line and metal spacing on M4 between the
router's via landings at the pin centres and the ends of the macro's own M4 supply
stripes, which stop 24 nm from the pin column::

    Corner Spacing srcs: net:_043846_ net:VDD 112.0560 2.6400 112.0690 2.6400 M4

Every third pin of the 212 lies in line with such a stripe. The router counts these
rules only in its final check (517 violations in its last round, 1,504 at the end),
so more rounds do not mend them. Two further detailed routes of the same database,
with vias kept inside M4 pins and with pin access from M5 only, ended with the same
1,504 violations. Where the pins faced west the router reached most of them with a
short M4 stub to a via outside the macro, and where they faced east with a via on
the pin itself. All four staging macros are now placed R0.

Staging pins
------------

Two more runs placed all four staging macros R0, first as they were and then with a
5 um strip of soft placement blockage in front of each pin column. Both left the
same kind of violations at all four macros (1,586 and 1,644). The routed DEF showed
why: 616 of the 848 pins were reached by a VIA45 on the M5 track through the pin's
centre, and the via's M4 enclosure (46 nm long) and the router's M4 area patch
next to it reach to within 13 nm of the macro's supply stripes and into the
spacing of its M4 obstruction::

    NEW M4 ( 85212 5244 ) RECT ( 11 -12 61 12 )
    Short srcs: net:_043796_ net:VSS 85.2480 5.2320 85.2730 5.2560

Free floor does not change that choice; the track position does. The macros are
now placed MY, pins on the east edge, and each is moved until the nearest M5 track
runs 18 nm outside the pin column, so that none crosses a pin. The router then
lands its vias outside the macro and reaches each pin on M4, and the detailed
route ended with no violation in 42 s.

First clean route
-----------------

``route_clean`` (commit ``df5fb8e``, RTL of ``2108485``) is the first run to reach
the final stage and a GDS. The global route met timing on its estimate (+0.4 ps,
hold +10.0 ps) with 1,927 tracks of overflow, all within the raw capacity; the
detailed route, ECO and final stages followed with these figures (the flow's own
extraction, slow corner for setup, fast for hold)::

    eco before: setup 32.2 ps, hold 1.2 ps
    eco end: setup 31.8 ps, hold 5.5 ps

The GDS merge of this run first lost every routing via, because the layout reader
took the technology LEF's relative path from the DEF's folder; the merge now gives
full paths and fails on any via of the DEF that has no layout.

Grid and port buffers (``grid_bumps``)
--------------------------------------

The layout was rebuilt from the floorplan at ``34a60e2`` with the grid of
``runs/ir_grid.rst`` (M7 straps gathered under the bump columns, wide M5 over
the staging macros) and with the resize stage buffering every input and keeping
the port nets. The whole flow took 10 minutes on 4 threads from the floorplan.
The router again finished with 0 violations. The ECO stage read -2.2 ps setup
and +2.6 ps hold before its repair and +7.3/+5.0 ps after, 24 ps less setup
margin than ``route_clean``. At placement, with ideal clocks, setup read -145.9
ps against -52.3 ps before; the path was not read. The tree on this layout has
365.6 ps of insertion at the slow corner (395.1 before), 64.3 ps of skew (61.5)
and 35.4 ps of port spread (39.3).


Congestion map and units (``712a033``)
--------------------------------------

The global route of ``712a033`` ended with 1,128 tracks of overflow on 846 gcells,
843 of them horizontal. ``make picture`` now draws them by gcell
(``runs/reloc_congestion.png``) and the standard cells by unit
(``runs/reloc_layout.png``). The overflow sits in two north-south columns, at x
100 to 120 um and 190 to 200 um, along the inner edges of the two directory groups
and past the inner staging macros down to the south edge:

======================================= ==========
Area                                    Overflow
                                        (tracks)
======================================= ==========
South band, y below 40 um               692
Middle band, the same two columns       240
North edge (x 130 to 150, 220 to 230)   196
======================================= ==========

653 gcells overflow by one track and the worst two by five. The unit picture
shows why the south band is crowded. The host ports' own logic lies under their
pins in the north band, h0 at the west, but their line buffers (16,448 flops,
a third of the named cells) are spread along the south band next to the media
ports, and the crossbars' issue queues sit south of the centre, with their C6
registers along the south band. The placer has pulled the write data toward the
media ports, so the 256-bit host data crosses the middle of the die instead of
the media links alone, against the floorplan of the specification. Decoders 2
and 3 also lie under h0 and h1 rather than under their own hosts. The floorplan
script holds no unit to a region, so a fix needs regions for the host ports'
line buffers and the crossbars in the north band. It was not tried in this
session; the overflow stays open.

Of the 200,774 cells drawn, 43,479 carry their unit's instance name and 154,006
took the unit of most of their neighbours on nets of fewer than 32 pins, in 7
rounds; 3,239 clock cells and 50 others are grey. On a trial that hid 20% of the
named cells at random, 91% came back to their own unit (host ports 99%, tracker
71%, crossbars 79%), so the picture's borders between the tracker, crossbars and
directory are approximate.
