Directed run of released requests
=================================

The eviction hang (``runs/eviction_hang.rst``) showed that main's directory bank
could give the reads of a full set to new requests that C2 then parked, so that
requests released from their tracker entries never passed and no entry freed. It
was seen only at simulator seeds 26 and 57 of ``eviction`` and seed 7 of
``core_reset``, by the bench's 30,000-cycle wait check. No run aimed at it.

We added ``released_reads`` to ``tb/runs.txt``. Four lines of one set pass between
the hosts by own reads, shared reads and writes, so the set's entries release
requests all the time, while every host streams current reads of other lines of
the same set. Each released request must reach its channel within 150 cycles of
its entry's last BIRsp, a bound derived in ``doc/verification.rst`` from the
specification's rule for released requests. The run and its derivation were
written from the specification and the interface.

On this RTL the run passes at simulator seeds 1 to 20. We put main's
``rtl/reloc_dir_bank.sv`` into a scratch copy of the RTL under ``build/``, not
committed, and the run fails there at every seed from 1 to 20. At seed 1
(``Vreloc_tb +verilator+seed+1 +test=released_reads +map_rotate=1``):

.. code-block:: text

   CHECK FAILED cycle 7587: line 00407000: no request reached its channel 150 cycles after the last BIRsp of its entry in cycle 7436
   CHECK FAILED cycle 8518: line 40007800: no request reached its channel 150 cycles after the last BIRsp of its entry in cycle 8367
   CHECK FAILED cycle 8520: line 00407000: no request reached its channel 150 cycles after the last BIRsp of its entry in cycle 8369
   CHECK FAILED cycle 12368: round 0: hosts not idle 4000 cycles after the traffic stopped

The same seed on this RTL:

.. code-block:: text

   [8614] round 0: bank 0 set 0, 135 released requests at a channel 10 to 22 cycles after their last BIRsp
   [13042] round 1: bank 3 set 29, 138 released requests at a channel 10 to 20 cycles after their last BIRsp
   [17489] round 2: bank 6 set 58, 135 released requests at a channel 10 to 19 cycles after their last BIRsp
   [21971] round 3: bank 1 set 88, 136 released requests at a channel 10 to 24 cycles after their last BIRsp
   BENCH PASS

Results
-------

================================================ ==================== ====================
Check                                            main's bank          this RTL
================================================ ==================== ====================
``released_reads``, seeds 1 to 20                0 of 20              20 of 20
wait from the last BIRsp to the channel          over 150 cycles      10 to 28 cycles
runs with a round that never drains              13 of 20             none
released requests at a channel, one round        not counted, the     85 to 146
                                                 runs stop early
first failed check                               cycles 4,799 to      none
                                                 9,512
``make bench TB_THREADS=3``                      not run              19 of 19, 13 s
every run of ``tb/runs.txt``, seeds 1 to 8       not run              152 of 152
``eviction``, seeds 1 to 60                      not run              60 of 60
``make unit``, ``make test-unit``                not run              5 of 5, fault caught
``make test-bench-faults``                       not run              7 of 7 caught
sign-off mutants, all / control                  not run              26 of 30 / 15 of 20
================================================ ==================== ====================

The new patch ``tests/cases/bench/bank_rotation_only.patch`` lets this bank pick
its reader by rotation alone, as main's did, so ``make test-bench-faults`` shows the
check failing without the scratch copy.

The mutant check at ``a45bb3f`` passed. One control survivor is new, number 104 in
the age matrix of bank 6's queue of refused requesters, and ``released_reads`` does
not catch it either (``doc/verification.rst``, mutants).

What was not run
----------------

* The run is not in ``design.json`` or in the extra bench of
  ``signoff/reloc.toml``, so neither the sign-off command's bench check nor its
  coverage and mutant checks include it.
* The 150-cycle bound rests on this run's traffic: an idle copy engine, no retired
  ways and at most six slots in use a host. The allowance of 24 cycles from a BIRsp
  to C2 and from the read to the channel is ours, since the specification gives no
  cycle count for it. The run measures 10 cycles for that path.
* Evictions are left out, because the bench cannot tie a victim's BIRsp to the
  request that its entry releases. The ``eviction`` run's full-set phase still
  covers them only through the 30,000-cycle check.
