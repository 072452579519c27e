Global-route overflow on the merged design
==========================================

The runs and the kept changes stand on branch ``overflow2`` (``095093e``); main's
flow is unchanged by them.

The specification wants no global-route overflow before detailed routing. The
merged design (main with branch ``candidate``, ``f94d491``) ends its first global
route at 305 tracks. Branch ``candidate_grt`` took that to 227 with a
routability-driven placement and noted that the router always ended its rounds
early, with free tracks on every overflowed edge. We looked first at why the router
stops, then made five runs of the flow. Overflow is not zero in any of them.

How the figures were made
-------------------------

Every run was ``make global-route`` or ``make final`` on four threads in this
branch's build folder, from one synthesis (141,146 cells, the same netlist and
clock-tree DEF as branch ``candidate``). The first-route overflow is the last
overflow line of the first global route in ``5_1_route_global.log``, and
``tools/README.rst`` names the router's messages. The overflow after the stage's
repair is that of its incremental route, which gives detailed routing its
guides. Placement setup is the stage's ``place_wns.rpt``. Routed figures come
from ``make check-route clock-report-final grid-share check-floorplan``. The
router's options and estimates were read in sessions outside the repository
that loaded the saved clock-tree database of the base run and routed it again.
Congestion maps were drawn with the picture script from each run's report and
DEF, and not committed. The branch head, whose flow differs from ``anneal`` only in
comments, was built again to the global route and gave ``anneal``'s figures to
the track and the tenth of a picosecond.

Why the router stops
--------------------

The base run gave 305 tracks again, the same to the track as branch
``candidate``, with 276 of them horizontal. The router ended in round 23 of the
100 allowed, reporting 303 edges over the adjusted capacity by 305 tracks, all
with free tracks, and its tightest area (164.2, 34.2) to (166.4, 36.5) um at 108%
of what detailed routing can fill, with 0.7% of the die over 100%.

The stop is not the round limit. Giving the limit also turns off the router's
early end for a die far too full, whose message never appears. Routed again in
one session, the same database ended in round 23 at 305 tracks with round limits
of 50, 100 and 300, with overflow accepted, with the closer tracks of the upper
layers forbidden, at high effort and with a congestion report written every
round. These routes took from 9.6 to 14.6 s, so the stop does not depend on time
either.

The router ends its rounds on its own judgment that detailed routing will cope.
At every stop, every overflowed edge still had free tracks below its full
capacity. The other condition is the router's estimate of what detailed routing
can fill. Its routability check on the same database gives that estimate after
a given number of rounds of a route without timing:

============= ============== ========================== ================
Rounds        Tightest area  Share of the die over 100% Tracks over 115%
============= ============== ========================== ================
1             131%           3%                         238
6             115%           1%                         19
9             110%           1%                         11
12            109%           1%                         10
14            110%           1%                         13
15            108%           1%                         9
16, 17 and 20 108%           1%                         9
============= ============== ========================== ================

The flow's route with timing weights turned off ended in round 16 at 387 tracks,
right after this estimate came down to 108% (limits of 16, 17 and 20 rounds give
the route of 15). Every first route of this record ended with its tightest area
at 107% or 108%. The release build's route on main ended at 116% and 1,128
tracks, when the count had slowed to 4% a round, so one fixed figure does not
explain every stop. The router's help does not state the rule, and we could not
pin it down beyond these two conditions.

That estimate does not use the layer adjustments. With every adjustment at zero,
the same database routed to no overflow in five rounds, but the router's estimate
then put its tightest area at 119% and 6.8% of the die over 100%, against 108% and
0.7% with the adjustments. The adjustments therefore make the count. The overflow
is demand over the capacity that they leave, and the router takes that reserve as
usable once its own estimate is satisfied. Lowering them would reach zero by
putting wires where the router itself rates the die as crowded, so we kept them.
Both routed layouts below passed detailed routing with no violation, which agrees
with the router's judgment.

A placement that the router rates better is therefore stopped sooner and leaves
more over the reserve. The first-route count does not rank placements by how
crowded they are, and a few tens of tracks between runs mean little. Another
placement seed moved the kept run from 294 to 330 tracks.

Runs
----

- ``base``: the merged design as it is.
- ``routability``: commit ``0660700`` of branch ``candidate_grt`` taken over
  (``2dca307``). The timing-driven placement swells cells where the global routes
  crowd, judged against the router's adjusted capacity. It gave the same figures
  as on that branch. The north band between x 218 and 235 um kept 121 tracks.
  There host 3's DRS data runs from its registers west of x 210 um to its pins
  east of the boundary between the spans of hosts 2 and 3, across host 3's slot
  multiplexer and host 2's write data.
- ``target``: the same with the placer aiming at 90% of that capacity rather than
  100%, to leave the margin that the router does not remove. Its own estimate of
  the top 1% fell to 1.12 of the lower target. The router rated the result better
  (0.4% of the die over 100%) and ended in round 13 at 482 tracks, with more at
  the other two host boundaries and in the spine. Not kept.
- ``anneal``: ``routability`` with annealing (``improve_placement``) after the
  placement's setup repair (``c6be676``). The global placer never swells a cell for
  its pin count, so the columns one or two gcells wide where the hosts' slot
  multiplexers meet their neighbours' buses are local crowding that moves within
  the rows can reach. The band between x 218 and 235 um fell to 83 tracks, but
  the spine at the inner staging macros rose from 48 to 99, and the first route
  ended at 294.
  After the stage's repair the overflow was 348 tracks, against 520 for
  ``routability``. Routed, setup rose from +10.3 to +22.3 ps. Kept.
- ``seed``: ``anneal`` with the timing-driven placement's random seed at 2
  instead of 1, to see how far the count moves between draws. The first route
  ended at 330 tracks and placement setup read -54.1 ps. Not kept.

================ ======= ========= ======== ============ ============ ========= ================ ===========
Run              Ended   First     On M2    Tightest /   After the    Placement Stage end setup  Stage
                 in      route     (tracks) over 100%    repair       setup     / hold (ps)      reached
                 round   (tracks)                        (tracks)     (ps)
================ ======= ========= ======== ============ ============ ========= ================ ===========
``base``         23      305       172      108% / 0.7%  482          +16.6     +11.1 / +9.3     global route
``routability``  22      227       138      107% / 0.6%  520          +20.3     -8.7 / +10.1     final
``target``       13      482       326      108% / 0.4%  459          +25.9     +9.0 / +9.8      global route
``anneal``       18      294       140      108% / 0.7%  348          +23.9     +13.6 / +10.0    final
``seed``         21      330       185      110% / 0.8%  464          -54.1     +20.1 / +9.8     global route
================ ======= ========= ======== ============ ============ ========= ================ ===========

The placement setup of ``routability`` is that of branch ``candidate_grt`` on the
same inputs, whose global route this run repeated to the track. That of
``target`` is from ``make place-report``, which read +23.9 ps on ``anneal`` as its
stage did. The stage end of ``routability`` read -8.7 ps with a total of -43.1 ps,
as on branch ``candidate_grt``, where the worst path runs from ``scan_en`` into
``u_apb.pready`` under the crossing's delay limit.

Before and after
----------------

==================================== ================= ================= =================
Figure                               ``routability``   ``anneal``        limit
==================================== ================= ================= =================
First global route (tracks)          227               294               0
After the stage's repair (tracks)    520               348               0
Router violations, unrouted nets     0, 0              0, 0              0, 0
Setup / hold, ``make check-route``   +10.3 / +12.1 ps  +22.3 / +7.9 ps   0 / 0
Clock final, slow (ps)               358.8, 27.1, 11.6 356.2, 33.6, 19.9 380, 60, 30
Clock final, fast (ps)               240.1, 33.8, 12.0 236.0, 35.6, 15.7 380, 60, 30
Grid share M6 / M7                   13.96% / 16.93%   13.96% / 16.93%   15% / 20%
``make check-floorplan``             pass (0.733)      pass (0.733)      pass
Design area after the ECO (um2)      44,095            43,727
==================================== ================= ================= =================

Clock figures are insertion, skew and port spread. The base layout routed on
branch ``candidate`` at +25.8 / +12.0 ps and was not routed again here.

What failed and what was not run
--------------------------------

- Overflow is not zero. The router stops on its own estimate, which none of its
  options changes, and the demand left over the reserve stands where
  branch ``candidate_grt`` found it: the host span boundaries in the north band
  (x 225 um above all) and the corners of the inner staging macros.
- The kept layout has a higher first-route count than ``routability`` (294
  against 227). We kept it for the lower overflow handed to detailed routing and
  the setup margin, and the specification's figure stays open.
- The rule by which the router stops is inferred from its messages and its
  routability check, and only in part.
- Only ``anneal`` was drawn again with another placement seed, once. The drop
  estimate, SLVT share, GDS, scan simulation, equivalence proof and every check of
  the sign-off command were not run on either routed layout.
