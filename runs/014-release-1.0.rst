Release 1.0
===========

Release 1.0 is revision A of both levels, signed off, and revision B as the timing ECO of it, whose sign-off is open only on rows of the command's own limits. It comes from commit 4e54edf. The layouts are those of commit d84a14f, which every later commit left unchanged.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/eme_lane.toml --release`` (run 014)
     - SIGNOFF PASS, 29 passed, the record within 2% of run 010's figures
   * - ``signoff run signoff/eme_top.toml --release`` (run 015)
     - SIGNOFF PASS, 31 passed, the record within 2% of run 011's figures
   * - ``signoff/eme_lane_revb.toml``, ``signoff/eme_top_revb.toml``
     - not run with ``--release``: their runs 012 and 013 are open on ``tool:`` rows, which a release does not allow
   * - ``make handoff``
     - 44 views in ``build/handoff/<level>/<a|b>/``: GDS, LEF, Liberty for the slow, fast and typical corners each from a session of its own, netlist, SPEF for each corner, SDC for each mode
   * - ``make THREADS=8 all`` in a clean clone of commit cd96032
     - every DEF (both levels, both revisions) equal by sha256 to those that runs 010 to 013 signed off; the GDS files differ by checksum, and what differs in them was not examined
   * - ``.ci/run`` in a clean clone of commit fc8869a, with only PATH, HOME and TERM set
     - exit 0

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, which rebuilds and signs off all four configurations in one go (about two and a half hours), was not run as one command. Its parts were run one by one on the same commit's layouts, as listed above, and the clean rebuild of the layouts was compared by checksum.

Open at release
---------------

- The top's clock skew, 41.0 ps at the slow corner against the plan's 30 ps (``signoff/pending``, three attempts listed there).
- Revision B's frozen check, its moved-share goal and the top's levels check, which the command cannot judge on an ECO that changed no cell (``tool:`` rows in ``signoff/pending``).
