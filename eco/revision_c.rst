Revision C rounds
=================

Revision C raises ``clk_core`` to 900 MHz (1,111.1 ps) by timing ECO on revision A's routed databases. It is revision
B's round with another period, folder and kit: ``flow/eco.mk`` defines both revisions from one template, and
``flow/<level>/eco.tcl`` reads the revision's letter, constraints and extra cells from the environment that the
template sets. Everything described in ``eco/revision_b.rst`` holds here too, apart from the points below.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Revision B
     - Revision C
   * - Core period
     - 1,250 ps
     - 1,111.1 ps
   * - Clock crossings and reset release (top)
     - 1,250 and 2,500 ps
     - 1,111.1 and 2,222.2 ps
   * - Constraints
     - ``constraints/<level>_revb.func.sdc``
     - ``constraints/<level>_revc.func.sdc``
   * - Folder
     - ``build/<level>/revb``
     - ``build/<level>/revc``
   * - Cells
     - RVT and LVT
     - RVT, LVT and SLVT (Liberty at every corner, LEF, and GDS in the stream)
   * - Sign-off
     - ``signoff/<level>_revb.toml``
     - ``signoff/<level>_revc.toml``
   * - Targets
     - ``eco-revb-<level>``, ``lec-revb-<level>``
     - ``eco-revc-<level>``, ``lec-revc-<level>``

Every other constraint is revision A's, including the state stream clock, scan shift, uncertainties, derates, the die
pins' budgets and the lanes' own port budgets (see the design plan, section Ports).

The SLVT cells are read after revision A's database, because ``read_db`` keeps only the libraries that the database
holds. Their Liberty cells were read before their masters and are therefore barred until the round lifts the bar, and
the project's list of barred cells (scan flops, clock gates, latches and the smallest sizes) then applies to them as to
the other flavours. Their fill cells join the fill list, because fill is matched to the implant of its neighbours.

Repairs
-------

Setup repair first swaps thresholds alone, since a swap keeps every cell where it is, and then sizes. At the lane the
swaps reached the margin of 10 ps. The top's first round aimed at 10 ps too and ended at -1.3 ps once extracted: the
worst path runs from ``smp_tdata[24]`` over four buffers to ``u_samples.since_boundary[4]`` in the west block, and the
estimate on global routes read that wire 11 ps faster than extraction. The top now aims at 25 ps.

Rounds on the signed-off layouts
--------------------------------

The figures are the rounds' own reports (``build/<level>/revc/reports/eco.summary``), with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Revision A at 1,111.1 ps (ps)
     - Revision C (ps)
   * - lane
     - port
     - -1.4, 1 endpoint failing
     - +25.8
   * - lane
     - chain
     - -32.0, 30 failing
     - +11.0
   * - lane
     - memory
     - -3.2, 3 failing
     - +11.8
   * - lane
     - internal
     - -68.0, 103 failing
     - +10.1
   * - lane
     - hold (fast corner)
     - +5.7
     - +5.7
   * - top
     - port
     - -86.2, 33 failing
     - +11.6
   * - top
     - chain
     - over +150
     - over +150
   * - top
     - lane
     - +19.3
     - +28.9
   * - top
     - internal
     - -34.4, 33 failing
     - +25.4
   * - top
     - hold (fast corner)
     - +8.8
     - +8.8

The lane's worst internal path is the carry chain of a 20-bit sum in ``u_update1`` (17 full adders in a row), its
chain paths leave the forward chain's output registers through an inverter and a buffer with a fanout of 8, and both
closed by threshold swaps alone. The top's failing port paths were the sample inputs to the west block's sample
control, whose registers are clocked 90 ps ahead of the mean clock arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Change
     - Lane
     - Top
   * - threshold swaps between RVT and LVT
     - 100
     - 236
   * - threshold swaps to SLVT
     - 153
     - 172
   * - resized (14 of them to SLVT at the top)
     - 0
     - 267
   * - moved (legalized after a resize)
     - 0
     - 6
   * - SLVT share
     - 153 of 43,364 cells (0.35%)
     - 186 of 40,587 cells (0.46%)
   * - moved or removed
     - 0%
     - 0.01%

Of the lane's changes, 170 served internal paths, 80 chain paths, 2 memory paths and 1 a port path. Of the top's, 633
served port paths, 40 internal paths and 2 lane paths. No delay cell was needed at either level, and the clock trees
(510 cells in the lane, 1,200 in the top) are unchanged. Both netlists were proved equal to the RTL by
``make lec-revc-eme_lane lec-revc-eme_top``.
