Bench, coverage and mutant checks by commit
===========================================

``doc/verification.rst`` gives the latest figure of each check. This record keeps
the earlier ones, as the bench grew from the twelve runs of ``design.json`` to
the 37 of ``tb/runs.txt``. The records named in the notes tell why each step was
taken.

Bench runs
----------

=============== ============================ ======================================================
Commit          ``make bench``               Note
=============== ============================ ======================================================
``66bb35a``     15 of 15                     runs of review rows S-1, S-3 and S-4
``9bfb2d4``     18 of 18                     runs of review rows R3-1 and R3-5
``3585f97``     18 of 18, three jobs         one rotation of the decoder map a run
                                             (``runs/decoder_rotations.rst``)
``ba38862``     18 of 18                     second moves rotated
``06950dd``     19 of 19, 13 s, three jobs   ``released_reads`` (``runs/released_read.rst``)
``5e904cc``     24 of 24, 36.9 s, three      runs of review rows R5-2 to R5-5 and
                jobs                         ``released_order`` (``runs/released_load.rst``),
                                             ``released_order`` alone 2.8 s
``fe3f206``     34 of 34                     runs of the RTL mends (``runs/rtl_mends.rst``),
                                             no run over 6 s
``1c6eb39``     36 of 36, 29 s, three jobs   ``new_below_ten`` and ``copy_below_ten``
                                             (``runs/capacity_claim.rst``)
``7d1cc0e``     37 of 37, 26.6 s, three      ``copy_claim_share``
                jobs
``cbe4f80``     37 of 37, 28.2 s, three      bounds after design review R9-6
                jobs
=============== ============================ ======================================================

The sign-off command's bench check runs the twelve runs of ``design.json``:

=============== ==============================================================
Commit          Bench check
=============== ==============================================================
``2cfde00``     17.8 s, the sum of the runs' wall times
``66bb35a``     19.7 s of simulation
``9bfb2d4``     58 s with its build, two jobs
``3585f97``     125 s with its build, 10.5 s of simulation, three jobs
``ba38862``     120 s with its build, 11.1 s of simulation
=============== ==============================================================

Seed sweeps put ``+verilator+seed+N`` ahead of each run's plusargs, and after
those of ``random_start``, which carries a seed of its own:

=============== =========================================================== =========
Commit          Runs                                                        Passed
=============== =========================================================== =========
``3585f97``     eighteen runs at seeds 1 to 4                               72 of 72
``ba38862``     the same                                                    72 of 72
``06950dd``     nineteen runs at seeds 1 to 8, ``random_start`` at 1 to 8,  220 of 220
                ``eviction`` at 1 to 60
``5e904cc``     twenty-four runs at seeds 1 to 8, ``random_start`` at 1 to  260 of 260
                8, ``eviction`` at 1 to 60
=============== =========================================================== =========

Coverage
--------

Coverage runs in CI from the CI run of ``58c0450`` (RTL of ``2108485``) on.

=============================== ================== ================ ====================================
Run                             Lines              Branches         Not reached
=============================== ================== ================ ====================================
CI of ``58c0450``               1,659 of 1,660     662 of 663       default arm of the released kinds'
                                                                    case, ``reloc_dir_bank.sv`` line 489
``619679b``                     1,659 of 1,660     662 of 663       the same
``9bfb2d4``                     1,659 of 1,660     662 of 663       the same
``3585f97``                     1,659 of 1,660     662 of 663       the same
``ba38862``                     1,659 of 1,660     662 of 663       the same
``9583b7e``                     1,698 of 1,699     684 of 685       the same arm, then at line 556
sign-off run of ``624d5d4``     1,698 of 1,699     684 of 685       the same arm
CI of ``53160bb``               99.9%              99.7%            not recorded
=============================== ================== ================ ====================================

Mutants
-------

The figures are caught of 30 over all modules and of 20 in control logic. From
``1d0add8`` on, the notes also give the share caught by ``design.json``'s bench
alone, which is what a release counts.

=============== ========== ========== ======================================================================
Commit          All        Control    Note
=============== ========== ========== ======================================================================
``3659ca2``     18         15         first run
``1c4f01e``     25         15
``7c60fea``     27         16         the eviction phases catch the completion arbiter's spurious victim
                                      free, the C3 layout's place count of one bank and an entry that never
                                      links to its victim
``2cfde00``     26         16         the reset synchronizer's test-mode select, since built from kit
                                      cells, draws a survivor
CI ``58c0450``  26         16         after the error-count fix (``runs/error_counts.rst``)
``619679b``     26         16         extra bench of three directed runs, which catch no mutant that the
                                      twelve miss
``9bfb2d4``     26         16         1,523 s, two jobs
``3585f97``     26         16         902 s, three jobs
``ba38862``     26         16         887 s, three jobs
``a45bb3f``     26         15         1,218 s, bank queue of refused requesters, survivor 104 new
``1d0add8``     26         15         1,113 s, by ``design.json``'s bench alone 86.7% and 75.0%, mutant 108
                                      (the copy engine's next-line valid held low) hung ``commit``
``5e904cc``     26         16         1,111 s, ``released_order`` catches 104, by ``design.json``'s bench
                                      alone 86.7% and 75.0%
``624d5d4``     26         16         whole sign-off run, by ``design.json``'s bench alone 86.7% and 75.0%
CI ``0f542e7``  25         16         by ``design.json``'s bench alone, new draw of the capacity claim
``a894e22``     25         16         by ``design.json``'s bench alone, 2,036 s
                                      (``runs/directory_sweep.rst``)
``2c74bb7``     26         16         by ``design.json``'s bench alone, 2,032 s
=============== ========== ========== ======================================================================

The eight survivors kept their rows in ``doc/verification.rst`` from draw to
draw, under these numbers:

=============================================== ============= ============== =============
Survivor                                        ``3585f97``   ``a45bb3f`` to ``fa11706`` on
                                                              ``624d5d4``
=============================================== ============= ============== =============
completion arbiter's pointer held still         15            15             15
a bit of host 0's BISnp arbiter index           17            17             18
a host requester's compare with the copy kind   23            23             23
reset value of the capacity rotation or order   95            95             98
copy engine's pick mask never loaded            102           102            102
host 0's first write slot through ``slot_cmp``  106           107            106
host 3's snoop address loaded with no BISnp     108           109            108
APB reset synchronizer's select inverter        21            21             22
bank 6's ``ahead[2][1]`` cleared on a join      none          104, caught    none
                                                              from
                                                              ``5e904cc``
=============================================== ============= ============== =============

Fault patches
-------------

=============== ============ ============================================================
Commit          Caught       Time
=============== ============ ============================================================
``66bb35a``     3 of 3       2 min 20 s
``9bfb2d4``     6 of 6       6 min 23 s, two build threads
``3585f97``     6 of 6       3 min 47 s, three
``ba38862``     6 of 6       3 min 38 s, three
``06950dd``     7 of 7       6 min 55 s, three, with ``bank_rotation_only``
``5e904cc``     11 of 11     about 11 min, three, and ``released_steered_again`` alone
                             after it
``a7bf5b1``     20 of 20     33 min, three, beside other runs, with the patches of the
                             RTL mends
``1c6eb39``     22 of 22     62 min, two, beside the sign-off run, with
                             ``order_passes_claims`` and ``no_spare_for_claim``
``fa11706``     3 of 3       the three cases of the claim only
``aa2db0f``     24 of 24     49 min, three, with ``dir_macro_clock_stuck`` and
                             ``order_walks_requesters``
=============== ============ ============================================================
