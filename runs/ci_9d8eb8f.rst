CI run of ``9d8eb8f``
=====================

``.ci/run`` ran on a clean worktree of ``9d8eb8f`` with an empty HOME and an
empty build folder: 34 of 34 steps passed in 33 minutes 57 seconds, beside flow,
bench and sign-off runs of branches at a lower priority. The final DEF equals that
of the release build of ``85771aa`` (``runs/release_1_0.rst``) byte for byte. The
expected ``FAIL`` lines inside the ``test-*`` steps are those of their bad inputs.
The run before it, of ``3f59d90``, also passed 34 of 34 in 34 minutes 40 seconds
with the same DEF.

Later commits change only run records, the notes and the README.
