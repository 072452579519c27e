CI run of ``97e9052``
=====================

``.ci/run`` ran on a clean clone of ``97e9052`` with an empty HOME and an empty
build folder, held to four cores (``taskset``) beside the whole sign-off run of
``ee690c9``. All 35 steps passed in 41 min 40 s. The design files are those of
``0f542e7``, and the final DEF equals that of the sign-off build byte for byte
(md5 ``9b4e2cadf80cbcfd996827f222923644``), so every layout figure is that of
``runs/ci_0f542e7.rst``.

Over ``d20a94b`` this commit copies the limits file without a macro power for
``fakeregfile_128x64`` (the ``lock`` check passes on it), changes a comment of
the testbench, the pending rows and documents. The mutant check of
``ci-function`` caught 26 of 30 and 16 of 20 by ``design.json``'s bench alone,
with survivors 15, 18, 22 and 23 among all modules and 98, 102, 106 and 108
among the control logic. Coverage stayed at 99.9% of lines and 99.7% of
branches.

A first try of this run with the whole environment cleared (``env -i``) failed
26 of 35 steps, since it also cleared ``FLOW_HOME`` and the flow looked for the
platform under ``/platforms``. CI keeps the machine's environment, so the run
was repeated with only HOME emptied.
