Revision F round
================

Revision F runs revision E's function with ``clk_core`` at 900 MHz (1,111.1 ps). It is a timing round on revision E's
routed top (DEF 51600cab...), with revision C's lane, whose RTL is revision A's and which is signed off at 1,111.1 ps
(runs 024 and 052). The round resizes cells, changes their threshold and may insert cells; it removes none, adds no
register and keeps the pins, the outline, the macros, the lanes, the power grid and the clock tree.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Revision F
   * - Start
     - ``build/eme_top/reve/final.odb``, timed on the sign-off's extraction of it (``signoff run
       signoff/eme_top_reve.toml --only parasitics``, into ``build/signoff/eme_top_reve.start``)
   * - Lanes
     - revision C's views, LEF and stream (``build/eme_lane/revc``)
   * - Constraints
     - ``constraints/eme_top_revf.func.sdc``: revision C's, with the reset ports bounded to 555.6 ps
   * - Cells
     - RVT, LVT and SLVT, as in revision C
   * - Script
     - ``flow/eme_top/timing_eco.tcl`` with ``flow/lib/eco.tcl`` and ``flow/lib/eco_paths.tcl``, 4 threads
   * - Folder and targets
     - ``build/eme_top/revf``; ``make eco-revf-eme_top lec-revf-eme_top``
   * - Sign-off
     - ``signoff/eme_top_revf.toml``, frozen on revision E's top (logic, pins, outline, clock tree)

The reset ports reach only the clears of the release synchronizers in the west block. The specification's reset times
for revision F (Interface specification, section Revision F at 900 MHz) count the first or second core edge after the
port falls, which holds while the clear lands and the synchronizer's output reaches its registered copy within a core
period. The constraints give the port's part half of it.

The round
---------

1. Revision E's top is timed at 1,111.1 ps and reported by class.
2. Setup repair with a margin of 50 ps: threshold swaps first, then sizes, with the delay cells free and no cell
   moved or removed. During the repair the paths from ``core_rst_n`` and ``lane_rst_n`` are held 75 ps tighter, by a
   bound under the period to registers and lane pins and by a longer budget on ``smp_tready``, so that they keep the
   plan's 100 ps. The scan flops may take another threshold.
3. Every endpoint still under 45 ps takes SLVT cell by cell along its worst path, the capturing register first,
   where that raises its slack (``swap_paths_to_slvt``).
4. The constraints are restored and hold is repaired at the endpoints that miss it.
5. New and resized cells are legalized with every other cell locked, the nets of new, resized and moved cells are
   routed again, and the layout is filled, extracted and reported. A cell that only changes threshold keeps its wires.

Revision E at 1,111.1 ps
------------------------

On the sign-off's extraction, with revision C's lane views (the round's first report):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Failing endpoints
   * - port
     - -110.2
     - 41
   * - lane
     - -8.0
     - 1
   * - internal
     - -113.6
     - 61
   * - chain
     - over +150
     - 0
   * - hold at FF
     - +8.3
     - 0

That is 103 failing endpoints, where the plan's estimate gave 87. Setup TNS was -5,230 ps.

The loss on ``scan_in[48]`` to lane 6 (design review, F6) comes from revision D's round. Its ``repair_design
-max_wire_length 200`` split the strip's wire after ``rebuffer800`` with ``max_length17266`` (BUFx3, RVT) and left
``rebuffer800`` at BUFx3 where revision A had BUFx10. From ``rebuffer800``'s input to ``load_slew9804``'s input the
path took 62.7 ps in revision A and 132.6 ps in revision D at 1,298.7 ps on each revision's sign-off extraction, and
the launch clock arrived 3.9 ps later. The round gave both cells SLVT at their sizes, and the path ends at +39.6 ps
through the lane views on run 054's parasitics.

Attempts
--------

Each attempt is a whole round. The flow's figure is the round's own report on its own extraction. The sign-off's
figures come from a run of the parasitics step alone on the attempt's layout and ``make check-flat-revf
REV_TOP_RUN_revf=eme_top_revf.probe``, flat across both levels with revision C's lane, and from the top timed with
revision C's lane views on the same parasitics (top only).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow, worst (ps)
     - Sign-off, flat worst (ps)
     - After the registered resets, flat (ps)
     - SLVT
   * - 1
     - margin 25 ps
     - -3.7 (``scan_out[16]``)
     - not run
     - not run
     - 0.78%
   * - 2
     - margin 50 ps
     - -6.7
     - not run
     - not run
     - 0.75%
   * - 3
     - the repair spends area more freely
     - -4.3
     - +7.9 (``smp_tdata[24]``)
     - 24.7 and 41.9
     - 0.74%
   * - 4
     - reset paths 50 ps tighter; scan flops may change threshold
     - -9.1
     - +17.9 (a lane's own path); top only +12.3 (``scan_in[48]``)
     - 79.8 and 86.0
     - 0.76%
   * - 5
     - reset paths 75 ps tighter; the repair goes on past its worst endpoint
     - -8.9
     - +1.6 (``smp_tdata[24]``)
     - 102.9 and 104.1
     - 0.79%
   * - 6
     - SLVT along paths under 35 ps (204 cells)
     - -6.8
     - +17.9; top only +19.8 (``scan_in[56]``)
     - 111.0 and 138.4
     - 1.30%
   * - 7
     - SLVT along paths under 45 ps (746 cells)
     - -8.8
     - +15.0 (``scan_in[56]``); top only +7.6
     - 125.6 and 139.5
     - 2.63%
   * - 8
     - threshold swaps keep their wires
     - -4.7
     - +17.9 (a lane's own path); top only +15.0 (``scan_out[57]``)
     - 127.8 and 131.2
     - 2.63%

The repair of attempts 2 to 5 stopped on the whole design once its worst endpoint, ``scan_out[57]``, could gain no
more, and left hundreds of endpoints under the margin. That path runs from lane 7's scan output along the strip to
the die's pin through 21 buffers that were all BUFx12f in SLVT already, and the round may not remove a buffer, so it
ends at +15.0 ps through the lane views and at +17.9 ps or more flat. Attempt 7 routed the nets of every threshold
swap again, 2,649 nets, and the new routes read the strip's scan wire to lane 7 12.2 ps slower on the sign-off's
extraction than attempt 6's. Attempt 8 keeps those wires, routes 820 nets again and is the round.

The flow's extraction and the sign-off's differ on the strip's scan paths in both directions. ``scan_out[16]``
misses by 3.7 to 9.1 ps on the flow's extraction in every attempt, and is over +40 ps on the sign-off's through the
lane views in attempt 8, while ``scan_out[57]`` read +48.2 ps on the flow's extraction of attempt 4 and +15.8 ps on
the repair's estimate, which keeps the sign-off's parasitics for the nets that it does not route again. The sign-off's
extraction judges.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 8
   * - Changes
     - 1,111 threshold swaps, 411 sizes, 0 inserted, 0 removed, 8 moved (0.02% of 40,686)
   * - SLVT
     - 1,069 of 40,686 cells, 2.63%
   * - Nets routed again, router violations, antenna violations
     - 820, 0, 0
   * - Clock tree
     - unchanged, 1,200 cells
   * - DEF
     - ef0be79c..., the same from a second run into another folder
   * - Equivalence with revision E's RTL
     - equivalent (``make lec-revf-eme_top``)
   * - Flat setup, slow corner, sign-off's extraction
     - +17.9 ps, on lanes' own paths; every top path above it
   * - Flat hold, slow and fast corners
     - +20.1 and +5.9 ps
   * - After ``core_rst_n``, ``lane_rst_n`` and ``state_rst_n``
     - +127.8, +131.2 and +964.7 ps (at least 100 ps)

The top's paths through the lane views that stay under the plan's 25 ps are ``scan_out[57]`` (+15.0 ps) and
``scan_out[59]`` (+22.4 ps), lane 7's scan outputs in the functional mode. The 21 buffers of ``scan_out[57]`` are all
BUFx12f SLVT. Those of ``scan_out[59]`` are all SLVT, 8 of them BUFx3, 1 BUFx4f and 5 BUFx6f, and the repair, which
stopped at ``scan_out[57]``, did not size them further; larger sizes there were not tried.

Sign-off
--------

``signoff run signoff/eme_top_revf.toml --record`` gave SIGNOFF PASS on this layout (run 054, ``runs/052-revision-f.rst``),
with setup +27.8 ps and hold +5.9 ps at 1.1111 ns, the frozen check's 0 changes to logic, pins, outline and clock tree,
moved_pct 0.0197, 589.3 mW and 0.87% / 0.90% of static drop on the workload at 1.1111 ns. The sign-off reads the top's
output ports more optimistically than OpenSTA (integration notes, Revision C), so its setup figure is above the
project's flat figure.

The sign-off times the reset ports against the 555.6 ps bound with the synchronizers' clock latency, as
``set_max_delay`` without ``-ignore_clock_latency`` does, and gives +595.2 ps (``rst_state_n``) and +617.7 ps
(``rst_core_n``) of recovery slack at the slow corner. The ports reach the clears 97.3 and 74.9 ps after the pins (OpenSTA on run 054's parasitics). The
specification counts core edge k at the block's clock pin, and a synchronizer sees that edge one clock latency later,
so the bound measured from the synchronizer's edge is the one that the reset times need: it leaves the other half of
the period to the clear-to-output delay, the wire to the registered copy and its setup.

