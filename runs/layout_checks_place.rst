Scan, threshold, grid and layer checks on the placed design
============================================================

We ran the project's own scan and layout checks on the placed design of the RTL
of ``71af1be`` (stage ``3_4_place``, 161,079 cells in the netlist, 168,519
components in the DEF with taps). ``make place netlist`` built it in a clean
worktree on 4 threads in about 2 minutes, and gave the same figures as a first
pass of the checks on a copy of an earlier placed database of the same RTL.
Nothing was routed, so the grid figures are those of the straps that
``flow/grid.tcl`` lays before routing, and the GDS is a stand-in.

Commands, each on 4 threads or fewer::

    make place netlist
    make scan-sim test-scan-sim
    make vt-report test-vt-report
    make grid-share test-grid-share
    make gds-place
    make check-gds-layers CHECK_GDS=build/reloc/3_4_place.gds
    make test-check-gds-layers

Results
-------

=============================  =============================  ==========  ======  =====
Check                          Figure                         Limit       Result  Time
=============================  =============================  ==========  ======  =====
``scan-sim``                   16 of 16 chains shift          all         pass    10 s
``vt-report``                  ``slvt_share`` 0.0884          0.35        pass    1 s
``grid-share``, M6             ``grid_share_M6`` 0.1179       0.15        pass    2 s
``grid-share``, M7             ``grid_share_M7`` 0.1323       0.20        pass
``check-gds-layers``           0 shapes on M8, M9, V7, V8     none        pass    5 s
=============================  =============================  ==========  ======  =====

The shift test also passed on the netlist written from the database after the
clock tree (stage ``4_1_cts`` of the same RTL, 186,163 cells), whose tree
resized the clock gates to 14 sizes and thresholds. Its first try failed because
the testbench had a model of ``ICGx1_ASAP7_75t_L`` alone, so every clock gate of
the Liberty now takes a copy of that model.

Each test on its bad input failed as it must: the broken netlist failed on
chains 3, 4 and 5 alone, the SLVT-heavy DEF gave 0.60, the wide grid gave 0.44
on M6 and 0.42 on M7, and the small GDS showed its one M8 shape.

The report lines of the placed design::

    chain 0: pass, length 2844, true, 257 bits checked
    chain 14: pass, length 2841, inverting, 260 bits checked
    chain 15: pass, length 93, inverting, 3008 bits checked
    scan_sim: 16 chains passed, 0 failed
    threshold SLVT   14239 cells    8.8%
    threshold LVT    23802 cells   14.8%
    threshold RVT   123018 cells   76.4%
    left out: 7440 tap, fill and decap cells, 16 fakeram_256x64, 4 fakeregfile_128x64
    M6: 70 supply wires, 350 of 2898 tracks under them (spacing 0.032 um), share 0.1179, limit 0.15
    M7: 69 supply wires, 619 of 4679 tracks under them (spacing 0.032 um), share 0.1323, limit 0.20

Grid shares
-----------

A track counts as taken where its centre line lies within a supply wire grown by
the layer's minimum spacing (0.032 um on M6 and M7). Each 0.288 um M6 strap then
takes 5 tracks and each 0.544 um M7 strap 9, which gives 10 of every 84 M6
tracks and 18 of every 136 M7 tracks.

The technology LEF also has a spacing table for M6 and M7 that asks 0.072 um
beside any wire wider than 0.033 um, and every strap is that wide. With that
spacing, each M6 strap takes 7 tracks and each M7 strap 11, and the shares come
to 0.165 on M6 and 0.162 on M7. So M6 would miss its 15% budget if the top-level
owner counts the tracks that the router cannot use beside a strap. The check
keeps the minimum spacing until that count is agreed.

Not checked
-----------

* The routed DEF (``6_final.def``), the merged GDS (``6_final.gds``) and the final
  netlist do not exist yet. ``make check-gds-layers`` fails for that reason
  until the flow writes the GDS.
* The stand-in GDS holds the placed DEF's grid and pins with the cells as LEF
  abstracts, streamed with the derived technology's layer map. That map has no
  entry for the removed layers, so only the merged GDS of the flow can show a
  shape that reached them.
* The scan test covers shift only, at zero delay.
