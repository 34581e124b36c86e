Run 17: release 1.1.1, whole sign-off of the renewed record
===========================================================

Release 1.1 (run 16) passed every check but the record, because the wire
length had been recorded from the run 07 layout. The record was renewed from
the run 12 layout in commit 4b8cd12. This run signs off commit 0ac9518, which
holds that record and adds only documents and CI after it.

Commit 0ac9518 was cloned into an empty folder with an empty ``build/`` and
the locked files beside it (``signoff lock`` then compares the testbench too).
``make signoff`` and then ``make handoff`` ran from it at ``JOBS=8`` and
``NUM_CORES=8``, with nothing else of size beside them.

Times and verdict
-----------------

========================  ==============================================
Step                      Time
========================  ==============================================
Flow, synthesis to GDS    502 s (synthesis 62, floorplan 34, placement
                          107, tree 78, routing 137, finish 84)
Sign-off                  about 104 minutes
Project checks            about 12 minutes
``make signoff``          7,520 s in all, exit 0
``make handoff``          2,029 s, exit 0
========================  ==============================================

The layout came out as that of run 12 (``6_final.def`` sha256 0915a44b...).
The sign-off's last lines:

.. code-block:: text

   PASS  record       22 of 22 items passed
   figures: ... cell_area_um2=19261 wire_length_um=1.5317e+06 power_mw=227.13
            period_ns=0.952 setup_slack_ns=0.033061 hold_slack_ns=0.002637 ...
   SIGNOFF PASS isopod_rss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks that ``make signoff`` runs after the command:

.. code-block:: text

   clock-report   PASS   251 s  build/checks/clock-report.log
   path-report    PASS   486 s  build/checks/path-report.log
   scan-sim       PASS    12 s  build/checks/scan-sim.log
   xprop          PASS     5 s  build/checks/xprop.log

The clock report of the signing run reads the flow's extraction: insertion
358.3 ps at SS, skew 36.8 ps, hold buffers 4.39% of cell area, SLVT 6.55% of
134,226 cells.
The hand-off clock report, on sign-off's parasitics, equals that of run 16:
insertion 361.2 ps at SS (18.8 ps under the limit) and 241.4 ps at FF, skew
38.7 ps at SS and 29.1 ps at FF. The views' manifest names commit 0ac9518.

Figures against run 16
----------------------

Every figure of run 16 came out the same: setup +33.1 ps at SS, hold +2.6 ps
at FF, power 227.1 mW on the workload run, IR drop 2.23% on VDD and 2.31% on
VSS, mutants 93.3% of all and 85% of control, 0 DRC markers outside the stock
rules on the release draw, wire length 1.532 m. Only the record item changed,
from a miss to 22 of 22 passed.
