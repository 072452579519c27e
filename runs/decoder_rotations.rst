Rotations of the decoder map
============================

Every run of the bench once used one decoder map, so the moving region sat on
the same decoder of each host and only four of the sixteen decoders took slot 0
during a move. At ``3585f97`` each run took a rotation of the map
(``+map_rotate=N``) and the bench checked every map against the decode rule. At
``ba38862`` the runs with two moves took the next rotation for the second move,
and ``random +seed=1`` and ``commit`` changed rotation so that each rotation held
the first move of some run of ``design.json``. The map and its check are
described in ``doc/verification.rst`` (Decoder maps).

What the rotations catch
------------------------

We put plusargs into a scratch copy of the RTL under ``build/``, not committed,
that switch on one fault in one decoder of one host: its region test never true,
its destination one granule too high, or its reverse decode of a destination line
for a host that has not committed never hitting. That makes 48 faults, each run
against the nine runs with moves:

=============================================== ============ ============ ============
Runs                                            Region test  Destination  Reverse
=============================================== ============ ============ ============
every run at rotation 0                         4 of 16      4 of 16      4 of 16
one rotation a run (``3585f97``)                12 of 16     12 of 16     9 of 16
second moves rotated (``ba38862``)              16 of 16     16 of 16     16 of 16
=============================================== ============ ============ ============

With one rotation a run, the region test and destination faults of host 1 at
decoder 3, hosts 0 and 2 at decoder 3 and host 3 at decoder 0 escaped every run,
because only the random runs reach the destination path of every host. ``move``
drives it for hosts 0, 2 and 3, ``commit`` for hosts 0 to 2 (host 3's destination
too), ``coherence`` for host 1 alone, and ``workload``, ``tracker_full``,
``apb_reset`` and ``retired_copy`` for none. At ``ba38862`` each fault is caught by
one or two runs, every one of them in ``design.json``.

Checks at both commits
----------------------

========================================= =========================== ===========================
Check                                     ``3585f97``                 ``ba38862``
========================================= =========================== ===========================
``make bench``, three jobs                18 of 18                    18 of 18
sign-off bench check                      12 of 12, 125 s with its    12 of 12, 120 s with its
                                          build, 10.5 s of            build, 11.1 s of
                                          simulation                  simulation
every run at ``+verilator+seed+1`` to 4   72 of 72                    72 of 72
coverage, lines                           1,659 of 1,660              1,659 of 1,660
coverage, branches                        662 of 663                  662 of 663
mutants, all (bar 26)                     26 of 30                    26 of 30
mutants, control (bar 14)                 16 of 20                    16 of 20
coverage and mutant time, three jobs      130 s and 902 s             128 s and 887 s
``make test-bench-faults``, three jobs    6 of 6, 3 min 47 s          6 of 6, 3 min 38 s
========================================= =========================== ===========================

``random_start`` carries ``+verilator+seed+7`` itself, and the simulator takes
the last seed option, so its four seed runs were one run. Given after its
plusargs, seeds 1 to 4 passed in it as well.

Each of the fifty mutants had the same verdict at both commits, and the eight
survivors were those of the table in ``doc/verification.rst`` under the draw's
numbers of then, so the rotations neither caught a survivor nor let a mutant
through. Mutant 107 hung the ``commit`` run, which the check counts as caught.
The draw held one decoder mutant, number 12, an address bit of the shadow word
select, which ``commit`` catches. None of the range compares, translations or
reverse decodes was in the draw, so the mutant figures do not measure the map
check or the rotations.

What was not checked
--------------------

* The faults of the table were planted on a scratch copy and are not kept as
  patches of ``tests/cases/bench``.
* Rotation changes no timing, so the throughput figures are those of rotation 0.
  Every move starts at line 0 of slot 0.
