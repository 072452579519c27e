The south-edge floorplan on the frozen RTL
==========================================

Branch ``fp`` put the directory groups flush on the south core edge and the
staging macros into the spine (its record ``runs/floorplan_south.rst``). On the
merged bypass RTL that layout routed clean, but it missed the slow-corner skew
and port spread after routing, and the flow's drop estimate at the directory
macros in the south corners. This branch carries the same floorplan commits
(``f9bded2``, ``9cd5d27``, ``4f5374b``, ``dbc55a9``) on the frozen RTL of
``2108485``. We ran the flow on it as it was, traced both misses to their cause,
and made three full runs in all.

How the figures were made
-------------------------

Each run was ``make final`` on four threads in this branch's build folder, then
``make clock-report-final ir-estimate grid-share check-route check-floorplan``.
Synthesis gave the same netlist every time (136,118 cells). Overflow is the last
``GRT-9038`` count of the first global route. The tries of the grid, the
balance tests and the path traces were made in sessions outside the repository on
the saved databases of the runs named with them.

``make ir-estimate`` reads a table of instance powers. In main's flow that table
is ``build/signoff/reloc/power/instances.tsv``, which sign-off's power check writes
in the same build folder before it stops on the locked 0.0 mW of the staging
macros. Main's table comes from the whole sign-off run of the ``grid_bumps``
layout (``868385e``): typical-corner libraries, the activity of the bench's
sustained workload and that layout's typical extraction. No power check was run
on any layout of this branch. ``make ir-powers`` (``08bcc65``) maps that table
onto a layout by instance name and cell, and gives every other instance the mean
power of its cell in the table. On the kept layout::

    map_powers: by name: 130458 instances, 81.6 mW
    map_powers: by cell mean: 396151 instances, 7.0 mW
    map_powers: not in the table: 186 instances, 0.0 mW

The first line counts the macros at their Liberty power. ``make ir-estimate``
replaces that power with the specification's 3.5 and 2 mW, so the macros draw 64
of the 79.1 mW. The cell powers therefore rest on another placement, another
tree and a typical corner, and every drop figure below is an estimate on the
typical-only SRAM models.

Run 1: the floorplan as it came
-------------------------------

Run 1 (``dbc55a9``) overflowed by 497 tracks, against 1,128 on main's layout, and
routed with no violation at setup +26.0 ps and hold +12.0 ps. It missed the port
spread at the slow corner and the drop on both rails::

    registers 295.4 to 351.7 ps, mean 327.8 ps
    port registers: 24745, farthest from the mean u_host3.g_conflict[0].tag_q[2]$_DFF_P_/CLK at 32.4 ps
    ir_estimate: specified VDD drop 18.0 mV, 2.58%, limit 2.50%, at u_directory.g_bank\[7\].u_bank.g_macro\[1\].u_macro.u_ram: over
    ir_estimate: specified VSS drop 17.8 mV, 2.55%, limit 2.50%, at u_directory.g_bank\[2\].u_bank.g_macro\[0\].u_macro.u_ram: over

Clock: cause
------------

We timed every clock pin of the final layout on its extracted wires and walked
each one back to the clock port. Both ends of the spread came from the balance on
the global routes, not from where the units lie. On this RTL the line buffers'
registers arrive at 330.7 to 331.4 ps on median, close to the mean.

- The latest sinks were 15 registers behind the control gate of tracker entry 2,
  at 351.7 ps. The gate is driven by ``clkbuf_leaf_133_clock_trunk_net_2``, which
  the balance had turned from ``BUFx8_ASAP7_75t_SL`` into ``BUFx4_ASAP7_75t_R``
  (74 ps through it, into 40.7 um of wire). It was balanced as the parent of six
  leaves, on their registers alone. The registers behind its gate did not count,
  so nothing held them before the latest sink.
- The earliest sinks were registers driven straight from clock gates (368 of
  them, from 295.4 ps). The balance took its registers from leaf buffers only and
  never saw them. One of them, in host 3's conflict register, set the port spread.

Branch ``fp``'s kept layout shows the same thing. Its latest sinks (the staging
macros at 379.5 ps, copy-engine and host 3 registers at 376 to 378 ps) all lie
below ``clkbuf_6_2__f_clock_trunk_net_2``, which the balance had turned from
``BUFx12f_ASAP7_75t_SL`` into ``BUFx8_ASAP7_75t_R`` (63 ps through it, into 205 um
of wire). The parents below the line buffers' gates had been slowed as well,
because they looked early on the global routes.

Clock: fixes
------------

- ``236c11d``: a buffer's group is every register and SRAM clock pin below it,
  through buffers and gates. Gates that drive registers themselves take other
  gate cells in a step of their own. A buffer below another one that changes in
  the same step waits for the next step, and the latest sink counts the SRAM
  pins. On the global routes of run 1 this balance ended with every sink from
  329.5 to 353.1 ps.
- Run 2 met both limits, but only just (skew 55.9 ps, spread 27.8 ps). We routed
  its saved database globally again and compared every sink with the final
  extraction. The correlation was 0.47 (standard deviation 9.4 ps). The earliest
  final sinks, the skid registers of media port 0 at 302.4 ps, had read 340.4 ps
  there. Two long nets on their path (144 and 202 um) were 14 and 8 ps faster on
  their extracted wires, and the buffers after them a few ps faster with the
  sharper slews. The global route had put 104 um of the first net on M2 to M4,
  where the detailed route took M6 and M7.
- ``7c76a83``: the balance moves into ``flow/clock_balance.tcl`` and runs again in
  the ECO stage, on the extracted wires. A cell may change only its threshold
  flavour there, which keeps its outline and pins, so no wire moves. On run 2's
  final database it read 37.2 ps of skew and 22.2 ps of spread at the slow
  corner.
- ``00a0a40``: the port budgets count from the registers' mean arrival, and the
  ECO balance moved that mean by 10.5 ps. The ECO stage now reads the constraints
  again before its repair. Without that, ``make check-route`` read hold +4.3 ps on
  host input paths where the stage had read +12.0 ps.

Run 2 also left one router violation on ``clock_trunk_net_2``: the wide trunk
wire and a leaf clock net held one M6 track near (192.6, 97.8) um. Routing the
trunk net alone again brought the same fault back. ``3a02f83`` reroutes every
net that a leftover violation names, and every net with a wire on its layer
within a micron of it, from new global routes, after the detailed route and
after the ECO repair. In run 3 that rerouted 24 nets and left none. The new
trunk route added 11.6 ps on the wire to ``clkbuf_3_3__f_clock_trunk_net_2``, a
``BUFx4_ASAP7_75t_SL`` that the first balance had chosen. Host 1's line buffers
below it became the latest sinks at 372.2 ps. The ECO balance cannot speed them
up, because their buffers are already the fastest flavour of their size.

Drop: cause and fix
-------------------

The bump array is centred on the die. Its lowest row stands at y = 19.9 um, with
no bump south of it. Directory macro bank 2 way 0 fills the south-west corner
(x 2.2 to 18.9 um, y 2.2 to 44.2 um) under a VDD bump. The nearest VSS bumps are
25 um east and 50 um north. Bank 7 way 1 mirrors that in the south-east corner
for VDD. The other rail reaches these macros sideways on M6 or down the M7 straps
of their column, and the tries below show that M6 carries most of it. The
integration notes fix the array as centred and ask the top level to line up with
it, so its offset stayed as it was. We did not move the corner macros, since the
grid change met the limit within the caps.

We rebuilt the grid on run 1's final database without its signal wires and
analysed the drop with the flow's layer resistances and its rule for feed points:

============================================================= ============== ========================
Try                                                           VDD / VSS (mV) Worst place
============================================================= ============== ========================
grid as it is                                                 18.0 / 17.8    south corners
one more M7 pair beside the outer bump columns                17.8 / 17.6    south corners
M6 0.416 um on the 5 pairs nearest the south edge             15.5 / 15.8    south corners
M6 0.416 um on 7 pairs                                        15.3 / 15.6    south corners
M6 0.544 um on 3 pairs                                        15.1 / 15.3    bank 0 way 0, bank 2 way 0
M6 0.544 um on 4 pairs (kept, M6 13.96%)                      15.1 / 14.5    bank 0 way 0, bank 2 way 0
M6 0.544 um on 5 pairs                                        15.1 / 14.5    north-row corners
M6 0.544 um on 12 pairs, an estimated 16% of M6               13.3 / 13.8    south corners
============================================================= ============== ========================

``f5c15bb`` keeps four 0.544 um pairs, up to y 27 um. The south corners then
read 13.9 and 14.5 mV, and the worst place moves to the north-row corner macro of
bank 0 (15.1 mV VDD), which these straps do not reach.

Before and after
----------------

The main column is the README's: the layout of ``04974bb`` on the old
floorplan, with the drop of ``da051bc`` and the area of its sign-off run. Run 3
is ``make final`` of ``3a02f83``, with its ECO and final stages run again on the
same routed database after ``00a0a40``. Times are in ps, drops in percent of
0.7 V.

========================================== ================= ================= ================= =================
Figure                                     main              Run 1 ``dbc55a9`` Run 2 ``f5c15bb`` Run 3 ``00a0a40``
========================================== ================= ================= ================= =================
Global-route overflow (tracks)             1,128             497               570               570
Placement setup WNS                        -57.1             -56.0             -60.3             -60.3
Setup / hold after the global-route repair not recorded      +17.6 / +10.0     +11.0 / +10.0     +11.0 / +10.0
Router violations                          0                 0                 1                 0
Setup / hold, ``make check-route``         +19.3 / +12.0     +26.0 / +12.0     +6.6 / +12.0      +11.6 / +10.0
Clock after the tree, SS                   not recorded      328.6, 35.9, 19.1 323.2, 25.8, 13.1 323.2, 25.8, 13.1
Clock final, SS                            371.4, 37.1, 18.7 351.7, 56.4, 32.4 358.3, 55.9, 27.8 372.2, 52.6, 25.3
Clock final, FF                            252.9, 40.3, 25.4 228.8, 32.1, 16.2 232.2, 35.0, 18.5 246.0, 46.2, 22.4
Drop, specification's macro power          2.18 / 2.12       2.58 / 2.55       2.15 / 2.08       2.14 / 2.07
Drop, staging macros at Liberty power      2.98 / 3.34       3.11 / 3.63       2.89 / 3.51       2.86 / 3.49
Grid share M6 / M7                         12.9% / 16.9%     12.90% / 16.93%   13.96% / 16.93%   13.96% / 16.93%
SLVT share                                 11.7%             not run           not run           8.7%
Design area, final (um2)                   44,788            43,367            43,450            43,565
``make check-floorplan``                   pass              pass              pass              pass
========================================== ================= ================= ================= =================

Clock figures are insertion, skew and port spread (limits 380, 60 and 30 ps).
Run 3 meets every limit of the flow's own checks, with little room: 7.8 ps of
insertion and 7.4 ps of skew at the slow corner, and 4.7 ps of port spread.
``make clock-report-final`` on it reads::

    registers 319.6 to 372.2 ps, mean 346.9 ps
    SRAMs 323.4 to 350.2 ps
    port registers: 24745, farthest from the mean u_host1.g_line_buffer[0].beat_q[30]$_DFF_P_/CLK at 25.3 ps
    registers 199.8 to 246.0 ps, mean 223.6 ps
    port registers: 24745, farthest from the mean u_host1.g_line_buffer[13].beat_q[191]$_DFF_P_/CLK at 22.4 ps

and ``make ir-estimate IR_POWERS=build/reloc/ir_powers.tsv``::

    ir_estimate: specified VDD drop 15.0 mV, 2.14%, limit 2.50%, at u_directory.g_bank\[0\].u_bank.g_macro\[0\].u_macro.u_ram: pass
    ir_estimate: specified VSS drop 14.5 mV, 2.07%, limit 2.50%, at u_directory.g_bank\[2\].u_bank.g_macro\[0\].u_macro.u_ram: pass

What failed and what was not run
--------------------------------

- Sign-off was not run on these layouts, apart from the early run on run 3's
  placement (``signoff run signoff/reloc.toml --early build/reloc/3_4_place.def
  --out build/so_early -j 2``). It passed lock, placement, exceptions,
  constrained and sdc, 5 of 5, in 860 s, with ideal clocks and no parasitics.
  The GDS, the views, the scan shift
  simulation, the four-state check and the equivalence proof were not run either.
  The ECO balance changes only threshold flavours of clock cells, which the
  proof would not see.
- The drop figures rest on main's power table mapped onto these layouts. With the
  staging macros at their Liberty power the estimate stays over 2.5% (2.86% and
  3.49%), as on main.
- The repair of the global-route stage still times the port budgets against the
  mean before that stage's balance. The ECO stage now reads them again, but the
  global-route stage was not changed, because that needs another run from the
  global route.
- The rerouted trunk net cost 11.6 ps at the east branch in run 3. Neither
  balance changes the size of a cell once wires are drawn, so the late branch
  kept its ``BUFx4``. Both balances read the slow corner alone.
- Overflow is 570 tracks, not zero, and placement setup fell from -56.0 to
  -60.3 ps with the wider M6 straps. Neither was traced.
- Run 3's ECO and final stages were made twice: first at ``3a02f83`` (hold +4.3
  ps in ``make check-route``), then again on the same routed database after
  ``00a0a40``. The stages before them were not run again. The clock and drop
  figures of the two agree within 0.1 ps and 0.01%.
