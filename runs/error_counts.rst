Error counters under bursts
===========================

The interface keeps a count of every protocol error and every media error
(``PROTOCOL_ERRORS``, ``MEDIA_ERRORS``). We added the bench run ``error_bursts``
at ``7c60fea`` to check that under load. It sends six stray BIRsps from each host
in successive cycles, then writes whose responses all carry ``error`` and arrive
on both channels in every cycle, and reads both counters back.

Cause
-----

On the RTL of ``7c60fea`` the run failed. The tracker passed BIRsp errors to the
register block through a backlog, and the crossbar passed media errors through
another, and each backlog held at most seven events and dropped the rest. A burst
of four hosts, or of two channels in every cycle, overflowed them. The run was
kept out of ``tb/runs.txt`` while it failed.

Fix
---

At ``2108485`` each unit registers the number of errors of the cycle (0 to 4 for
the tracker, 0 to 2 for the crossbar) and the register block adds it to its
counter, so no backlog is left. The error phase now ends the ``dir_errors`` run,
so it is part of ``design.json``'s bench, and ``+test=error_bursts`` still runs
it alone.

=================================== ============================ =====================
Check                               RTL before ``2108485``       ``2108485``
=================================== ============================ =====================
``error_bursts`` alone              fails at ``7c60fea``, 13 of  not run alone
                                    24 protocol and 212 of 400
                                    media errors counted
``dir_errors`` with the phase       fails, 13 of 24 and 228 of   passes
                                    404 counted
bench, the twelve runs              not run                      12 of 12
coverage, unit tests, xcheck        not run                      pass
=================================== ============================ =====================

No bench run sends bursts longer than those of the phase. The counters'
saturation at 16 bits is checked by the register unit test only.
