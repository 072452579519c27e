Directory sweep of dir_errors
=============================

The capacity claim moved the sign-off command's mutant draw. The mutant check of
CI on ``0f542e7`` (RTL of ``fa11706``, ``runs/ci_0f542e7.rst``) passed with the
extra bench, but the bench of ``design.json`` alone caught 25 of 30 (83.3%), one
under the release bar of 26, and 16 of 20 (80.0%). ``signoff run
signoff/reloc.toml --only mutants -j 2`` on the bench of ``a894e22`` (2,036 s) gave
the same figures. Mutant 19 was caught only by the extra bench's
``retired_write_back``.

Cause
-----

Mutant 19 holds the clock pin of macro 0 of directory bank 7 at 1. The command
names the net after a crossbar clock gate's ``clk``, which is the same net, and
the mutant is not a clock gate held on. The macro then never writes or reads, so
ways 0 and 1 of every set of bank 7 keep their start-up content and lose every
write. The command runs the mutants from a start of all ones, in which each of
those ways decodes as a valid pending entry with an all-ones tag. Such a way is
never hit, never free and never a victim, so bank 7 holds two lines a set and the
third caching read of a set evicts one of the first two. No run of
``design.json`` put three lines in one set of bank 7 and checked for BISnps.
``retired_write_back`` saw the mutant because its flipped write of bank 7 went to
the dead macro and no error was counted.

Fix
---

At ``cd45eda`` ``dir_errors`` starts with a sweep of every bank. Four hosts
own-read four lines of an empty set, which must fit without a BISnp, and a fifth
line must send exactly one BISnp to their holders. We rebuilt the bench with the
command's own build flags on its mutated netlist of ``a894e22``, under ``build/``
and not committed. With mutant 19 ``dir_errors`` fails in bank 7, and with no
mutant it passes from a start of all ones and from zeros:

.. code-block:: text

   bank 7: line 3 of an empty set evicted line 1, so the set holds fewer than four lines

The patch ``dir_macro_clock_stuck`` puts the same change into the RTL copy of
``make test-bench-faults``. In the bench's own build the two ways read as invalid
from either start, and the run fails at the fifth line of bank 7 (``sent 0 BISnps
to the holders of the four before it``).

Results
-------

=========================================== ======================== ========================
Check                                       bench of ``a894e22``     bench of ``2c74bb7``
=========================================== ======================== ========================
mutants by ``design.json``'s bench, all     25 of 30 (83.3%)         26 of 30 (86.7%)
mutants by ``design.json``'s bench, control 16 of 20 (80.0%)         16 of 20 (80.0%)
mutant check time, two jobs                 2,036 s                  2,032 s
=========================================== ======================== ========================

Both runs have the same draw. At ``2c74bb7`` ``dir_errors`` catches mutant 19,
every other mutant has the verdict that it had at ``a894e22``, and the eight
survivors are the same. ``copy_claim_share``, added in the same step, catches no
survivor of this draw. The CI run of ``53160bb`` gave the same figures
(``runs/ci_53160bb.rst``). The sweep adds 2,154 cycles to ``dir_errors`` (18,493
at rotation 1), and the run passes at rotations 0 to 3 with ``+seed=1`` to ``3``.

What was not checked
--------------------

* A whole sign-off run has not been repeated with this bench.
* The bench of ``design.json`` meets the release bar of 26 of 30 exactly, so one
  more survivor in a later draw would fail a release.
