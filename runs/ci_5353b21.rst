CI run of ``5353b21``
=====================

``.ci/run`` ran on a clean worktree of ``5353b21`` (main with the records of
release 1.1 and of this session's branches) with an empty HOME and an empty
build folder: 34 of 34 steps passed in 33 minutes 46 seconds, at a peak of 5.1 GB,
beside a sign-off ``--only`` run of branch ``overflow3`` at a lower priority. Its final DEF equals
that of the whole run's build of ``624d5d4``, the release 1.1 build, byte for
byte. Commits after ``5353b21`` change records and the README only.
