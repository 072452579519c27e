CI run of ``d20a94b``
=====================

``.ci/run`` ran on a clean clone of ``d20a94b`` with an empty HOME and an empty
build folder, held to four cores (``taskset``) beside the whole sign-off run of the
same commit. All 35 steps passed in 52 min 58 s. The design files are those of
``0f542e7``, and the final DEF equals that of the sign-off build byte for byte
(md5 ``9b4e2cadf80cbcfd996827f222923644``), so every layout figure is that of
``runs/ci_0f542e7.rst``.

Over ``53160bb`` this commit changes the SDC view writer of ``make views``
(``runs/views.rst``), whose self-test ``test-views`` passed here. The mutant
check of ``ci-function`` caught 26 of 30 (86.7%) and 16 of 20 (80.0%) by
``design.json``'s bench alone, with survivors 15, 18, 22 and 23 among all
modules. Coverage stayed at 99.9% of lines (1,735 of 1,736) and 99.7% of
branches (704 of 706). The line and one branch not covered are
``rtl/reloc_dir_bank.sv`` line 580, the other branch the ``else`` of
``rtl/reloc_tracker.sv`` line 494.
