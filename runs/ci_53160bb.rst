CI run of ``53160bb``
=====================

``.ci/run`` ran on a clean clone of ``53160bb`` with an empty HOME and an empty
build folder, held to four cores (``taskset``) beside the whole sign-off run of
``a894e22``. All 35 steps passed in about 60 minutes. The design files are those of
``0f542e7``, and the final DEF equals that of the sign-off build byte for byte
(md5 ``9b4e2cadf80cbcfd996827f222923644``), so every layout figure is that of
``runs/ci_0f542e7.rst``.

What this commit adds over ``a894e22`` is verification only: the every-bank
sweep of ``dir_errors``, the run ``copy_claim_share`` (``bench`` ran all 37 lines
of ``tb/runs.txt``), the bounds of ``new_below_ten`` and ``copy_claim_share``
after design review R9-6, the cycle model's two runs and the documents. With
this bench the mutant check of ``ci-function`` caught 26 of 30 (86.7%) and 16 of
20 (80.0%) by ``design.json``'s bench alone, against 25 of 30 on the bench of
``0f542e7``. Coverage stayed at 99.9% of lines and 99.7% of branches.

======================= ===================================================
Step                    Figure
======================= ===================================================
``ci-check-place``      setup +24.1 ps, hold +20.7 ps
``ci-check-route``      0 unrouted nets, 0 router violations, setup +24.1 ps,
                        hold +10.4 ps
``clock-report-final``  insertion 330.2 ps, skew 19.9 ps, port spread 10.8 ps
                        (slow)
``check-gds-layers``    0 shapes on M8, M9, V7 and V8
``grid-share``          M6 13.96%, M7 16.93%
======================= ===================================================

``e0eeb82`` adds one paragraph of ``doc/verification.rst`` to that commit.
