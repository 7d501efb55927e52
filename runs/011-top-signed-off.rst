Top signed off for revision A
=============================

The top was rebuilt on the signed-off lane of run 010 (commit d84a14f) and run whole with ``signoff run signoff/eme_top.toml --record``. It is the top's first pass verdict. Every class that run 004 had missed now passes: the static drop, the crossings, the levels check on the lane's own run, and the record, whose figures are now in ``runs/signoff.csv``.

::

   PASS  crossings    5 of 5 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.77586 % (at most 1.5), 5.43 mV at u_lane_1 (258.876, 85.089)
           drop/VSS 0.80014 % (at most 1.5), 5.6 mV at u_lane_6 (883.764, 84.705)
   PASS  mutants      2 of 2 items passed   (27 of 30, control 18 of 20)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed   (die_area_um2 190,554 at most 190,600)
   SIGNOFF PASS eme_top: 30 passed; not applicable: frozen, antenna, faults, record

A first start of this run failed ``rebuilt`` at once: the committed feed points still held the M7 positions of the 10 um channels. They were regenerated from the rebuilt layout (commit d84a14f) and the run was started again. An earlier run of the top's physical checks alone, on the layout with 10 um channels and the lanes' 0.216 um register-file straps, had found the 1,215 M4.W.3 markers and the die area that run 009 describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 011
   * - Setup slack, slow
     - +100.3 ps
     - +59.9 ps
   * - Hold slack
     - +4.4 ps
     - +7.9 ps
   * - Static drop, VDD / VSS
     - 2.41% / 2.50%
     - 0.78% / 0.80%
   * - Port registers from the mean clock arrival
     - 35.8 ps
     - 16.2 ps
   * - Clock latency, skew (sign-off's own figures, slow)
     - not recorded
     - 688.9 ps, 35.4 ps
   * - Placed cells
     - 50,737
     - 40,587
   * - Die area
     - 191,551 um²
     - 190,554 um²
   * - Power of the block, lanes included
     - not recorded
     - 524.2 mW

The drops of the two levels add to at most 1.52% (VDD) and 1.46% (VSS) of the 2.5% per rail. The sign-off counts the top's clock skew over all its registers at 35.4 ps, and the project's clock check, which reads the layout without the derates, at 41.0 ps on this run's parasitics (``make checks``, with the lanes' clock pins 42.8 ps apart) and at 32.1 ps on the flow's own extraction, against the plan's 30 ps. Signoff judges only the port registers' skew, which passes. The top's skew stays listed in ``signoff/pending``.
