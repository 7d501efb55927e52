Revision H round
================

Revision H runs revision F's function with revision G's mended lane at 900 MHz (1,111.1 ps). Its lane is revision C's
lane round on revision G's lane (``eco/revision_g.rst``). Its top is a timing round on revision F's routed top
(DEF 0b3885c9...), timed with revision H's lane views. The round resizes cells, changes their threshold and may insert
cells. It removes none, adds no register and keeps the pins, the outline, the macros, the lanes, the power grid and
the clock tree.

Revision F's top was closed against revision C's lane. Revision H's lane is a new layout, which reaches some of its
label, sample and scan registers later, partly through the lane's own hold cells at those pins, and gives some model
outputs later. With revision F's top unchanged, flat timing on the sign-off's extraction missed setup by up to
28.1 ps on ``lbl_data[16]`` into lane 1, and by up to 16.9 ps on ``scan_in[61]`` into lane 7, on ``smp_tdata[43]``
into lane 1 and on model outputs of lanes 2 to 7 (run 062's parasitics). The lane's part of ``lbl_data[16]`` took 199 ps, where revision C's
lane takes 121 ps, and 103 ps of it is one HB4xp67 hold cell in front of the label register, which the lane needs for
its own hold budget of 0 ps at the pin. The top's part of the same path ran through three RVT hold cells at the top (165 ps). The top's round is therefore the place for the fix, since the lane's hold budget stays as it is. That earlier top,
revision F's layout streamed with revision H's lanes (run 062), is built by ``make final-revh-eme_top`` at commit
e666a26, and its make rule (``lane_stream``) stays in ``flow/eco.mk`` for revision G.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Revision H
   * - Start
     - ``build/eme_top/revf/final.odb``, timed on the sign-off's extraction of it (``signoff run
       signoff/eme_top_revf.toml --only parasitics``, into ``build/signoff/eme_top_revf.start``)
   * - Lanes
     - revision H's views, LEF and stream (``build/revg/lane/eme_lane/revc``)
   * - Constraints
     - ``constraints/eme_top_revf.func.sdc``, revision F's
   * - Cells
     - RVT, LVT and SLVT, as in revision F
   * - Script
     - ``flow/eme_top/timing_eco.tcl``, revision F's, with ``flow/lib/eco.tcl`` and ``flow/lib/eco_paths.tcl``, 4 threads
   * - Folder and targets
     - ``build/eme_top/revh``; ``make final-revh-eme_top lec-revh-eme_top``
   * - Sign-off
     - ``signoff/eme_top_revh.toml``, frozen on revision E's top (logic, pins, outline, clock tree), as revision F's

The start already holds SLVT cells, so ``read_round_cells`` (``flow/lib/eco.tcl``) reads no new LEF for them and
takes the SLVT fill from the start's own library. The rounds of revisions B to F give the same DEFs with that change.

Revision F's top with revision H's lanes
----------------------------------------

On the sign-off's extraction of revision F's top, with revision H's lane views (the round's first report):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Failing endpoints
   * - port
     - -24.7 (``mdl_data[1821]``, lane 5)
     - 31
   * - lane
     - +52.3
     - 0
   * - internal
     - +46.9
     - 0
   * - hold at FF
     - +3.3
     - 0

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
   * - Changes
     - 346 threshold swaps, 47 sizes, 2 hold cells inserted (``u_lane_7/lbl_valid``, ``u_lane_0/lbl_data[10]``), 0
       removed, 1 moved (0.00% of 40,686)
   * - SLVT
     - 1,397 of 40,688 cells, 3.43% (limit 5%)
   * - SLVT swaps cell by cell along paths under 45 ps
     - 330 cells
   * - Nets routed again, router violations, antenna violations
     - 95, 0, 0
   * - Clock tree
     - unchanged, 1,200 cells
   * - DEF
     - ff1258bb..., the same from a second run into another folder
   * - Equivalence with revision E's RTL
     - equivalent (``make lec-revh-eme_top``)
   * - Flow's extraction, worst setup
     - -14.0 ps on ``scan_out[16]``, which reads over +40 ps on the sign-off's extraction in revision F
   * - Flat setup, slow corner, sign-off's extraction
     - +13.6 ps on ``scan_out[57]`` from lane 7
   * - Flat hold, fast corner
     - +2.8 ps on lane 2's ``mdl_data[703]``, a path of revision G's lane
   * - After the five registered resets, flat
     - 128.6, 223.9, 102.6, 964.7 and 463.0 ps (at least 100 ps)

The flat figures come from a run of the parasitics step alone on the round's layout and ``make check-flat-revh
REV_TOP_RUN_revh=eme_top_revh.probe``.

Sign-off
--------

``signoff run signoff/eme_top_revh.toml --record`` gave SIGNOFF PASS on this layout (run 065,
``runs/065-revision-h.rst``), with setup +27.8 ps and hold +5.9 ps at 1.1111 ns through the lane views, the frozen
check's 0 changes to logic, pins, outline and clock tree against revision E's top, moved_pct 0.022 (9 cells, 8 of
them from revision F's round), 594.8 mW, and 0.88% / 0.91% of static drop on the workload at 1.1111 ns. The top's
clock skew stays revision A's tree's (41.3 ps, ``make check-clocks-revh-eme_top``).
