Release 1.3, failed run
=======================

Release 1.3 is to be revisions A, C and D, signed off, with revision B as the timing ECO that the command does not
sign off. Its release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 4c1b173 with its build
folder a link to an empty folder under ``/var/cache``, started at 00:37 and stopped at about 04:22, when the machine's
disk filled up. It is not a release.

What ran
--------

The builds of every revision, the equivalence checks of revisions B to D and five of the seven sign-offs ran to their
verdicts with ``--release``:

::

   build-reva                   pass in 300 s
   build-revb                   pass in 81 s
   build-revc                   pass in 548 s
   build-revd                   pass in 77 s
   lec-revb-eme_lane            pass in 17 s
   lec-revb-eme_top             pass in 110 s
   lec-revc-eme_lane            pass in 19 s
   lec-revc-eme_top             pass in 110 s
   lec-revd-eme_top             pass in 148 s
   eme_lane        (run 034)    SIGNOFF PASS eme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults in 1578 s
   eme_top         (run 035)    SIGNOFF PASS eme_top: 31 passed; not applicable: frozen, antenna, faults in 2588 s
   eme_lane_revb   (run 036)    SIGNOFF FAIL eme_lane_revb (not signed off): 28 passed; failed: frozen, goals in 1668 s
   eme_top_revb    (run 037)    SIGNOFF FAIL eme_top_revb (not signed off): 29 passed; failed: frozen, levels, goals in 2682 s
   eme_lane_revc   (run 038)    SIGNOFF PASS eme_lane_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults in 2104 s
   eme_top_revc    (run 039)    fail (exit 1) in 1425 s
   eme_top_revd    (run 040)    fail at once

The sign-off of revision C's top stopped with ``OSError: [Errno 28] No space left on device`` while it wrote a
report, and that of revision D's top could not create its power folder. The project's checks that followed failed in
0 to 4 seconds each, and the run itself ended during ``check-clocks-eme_lane`` without its table of verdicts and
without its exit status.

Cause
-----

The run's own build folder held 27 GB when it stopped. The disk also held the development build (55 GB), the whole
build folder of release 1.2's run (30 GB), a clean clone for a CI check and a testbench build that were running at the
same time, and scratch folders of revision E's round. Together they filled the 252 GB disk during the sixth sign-off.
Release 1.2's folder and the other scratch folders were removed, which freed 36 GB. ``make signoff`` now refuses to
start with less than 60 GB free under its build folder, and the next release run is to start on a disk cleared of
other builds.

Against the README
------------------

What did finish agrees with the README and the signed-off layouts:

- The sign-offs of revision A's lane and top and revision C's lane passed with ``--release``, and revision B's two
  failed only on their ``tool:`` rows, as the README gives. Their record checks found every figure equal to
  ``runs/signoff.csv``, and the figures equal the README's.
- Every DEF of the clean build equals by sha256 the one that was signed off: f70892fa3eefc76c (lane, A and B),
  b23dd4fd28cac037 (top, A and B), 6999ddb4baf0007b (lane, C), 57f068b7ac380db3 (top, C) and 2db2a4fbc125da38
  (top, D).
- The streamed layouts of revision A's lane and top, revision C's lane and top and revision D's top differ from the
  development build's only in the date fields of their library and structure headers, as ``checks/gds_same.py``
  found.

Not run
-------

The sign-offs of revision C's and revision D's tops, every project check and the hand-off views did not run to a
verdict, so release 1.3 is not released. Revision D's sign-off stands on run 033 and revision C's on runs 024 and 025.
