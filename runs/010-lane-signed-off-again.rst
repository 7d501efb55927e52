Lane signed off on the rebuilt layout
=====================================

The lane was rebuilt on the shared flow stages with the changes of run 009 (commit 0e63efd's flow and the lane RTL unchanged since freeze) and run whole with ``signoff run signoff/eme_lane.toml --record``. It gave the pass verdict for revision A under the locked limits that now hold the die area, and its figures replace those of run 006 in ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.74043 % (at most 1), 5.18 mV at clkbuf_leaf_95_clk_core
           drop/VSS 0.65771 % (at most 1), 4.6 mV at clkbuf_leaf_95_clk_core
   PASS  mutants      2 of 2 items passed   (28 of 30, control 17 of 20)
   PASS  drc          3 of 3 items passed   (the deck ran on 41 of the die's 204 windows)
   figures: synth_cells=37478 die_area_um2=19256 cell_area_um2=7328.6 power_mw=64.225
            period_ns=1.2987 setup_slack_ns=0.12864 hold_slack_ns=0.0022
   SIGNOFF PASS eme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run on the same commit's flow, before the last fix, failed only ``electrical``: seven scan-enable pins of the label registers had a slew of up to 0.352 ns against 0.32 ns. The timer carried no slew on scan_en's nets while they were held constant by case analysis, so no repair saw them. The global-route stage now repairs slew and load with the case lifted (commit 0e63efd), and a run of ``--only electrical`` passed before the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 010
   * - Setup slack, slow
     - +104.7 ps
     - +128.6 ps
   * - Hold slack
     - +6.7 ps
     - +2.2 ps
   * - Static drop, VDD / VSS
     - 0.58% / 0.62% (run 005)
     - 0.74% / 0.66%
   * - Cell area
     - 7,624.5 um²
     - 7,328.6 um²
   * - Placed cells
     - 47,662
     - 43,364
   * - Clock latency, skew (sign-off, slow)
     - not recorded
     - 247.7 ps, 21.5 ps

The drop rose from the narrower register-file straps (0.12 um in place of 0.216 um) that the top's DRC asked for, and stays within the lane's share of 1.0%. The deck samples windows, so layout rules were not checked over the whole lane; the top's run checks the lane's stream again in its own windows.
