CI run of ``c611d22``
=====================

``.ci/run`` ran on a clean worktree of ``c611d22`` (the mended RTL, its layout and
the sign-off configuration of this state) with an empty HOME and an empty build
folder: 35 of 35 steps passed in 51 minutes 51 s, at a peak of 4.8 GB, beside the
whole sign-off run of the same commit at a higher priority. The new step
``bench`` ran all 34 lines of ``tb/runs.txt``. The sign-off command's mutant check
in ``ci-function`` passed with 26 of 30 (86.7%) and 16 of 20 (80.0%) caught by
``design.json``'s bench alone. Its final DEF equals that of the sign-off run's
build, byte for byte (md5 ``1db993a53cd07349bc9cde4075e34f26``).

``a7bf5b1`` adds the 16-round ``new_behind_stream`` and its fault patch's expected
message to that commit. ``.ci/run`` on a clean worktree of ``a7bf5b1``, with an empty
HOME, passed 35 of 35 steps in 48 minutes 30 s at a peak of 4.8 GB, again beside
the sign-off run, with the same mutant figures and the same final DEF. Later
commits change records and the README only.
