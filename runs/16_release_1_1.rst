Run 16: release 1.1, whole sign-off and hand-off from a clean clone
======================================================================

Commit d983204, cloned into an empty folder with an empty ``build/`` and the
locked limits beside it, then ``make signoff`` and ``make handoff`` from it,
one after the other. The flow built the layout of run 12 from synthesis in
11 minutes, with the same sha256 of ``6_final.def`` (0915a44b) as the main
build.

The first ``make signoff`` (``JOBS=12 NUM_CORES=8``) lost its sign-off
command after 22 minutes: the kernel's out-of-memory killer ended it (8.6 GB)
while four DRC draws of run 15 and a clocks run ran beside it. The project's
checks after it then failed the path report for want of a report. ``make
signoff JOBS=8 NUM_CORES=8`` was run again in the same clone with the other
runs cut to two DRC draws; the flow's stages were up to date, so it ran the
sign-off command and the project's checks on the same layout. The sign-off
command took 91 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 150 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  bench        15 of 15 items passed, 326 s
   PASS  placement    4 of 4 items passed, 328 s
   PASS  grid         7 of 7 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  crossings    4 of 4 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 937 s
   PASS  equiv        6 of 6 items passed, 1283 s
   PASS  rtl          6 of 6 items passed, 1564 s
   PASS  electrical   13 of 13 items passed, 1877 s
   PASS  parasitics   3 of 3 items passed, 1880 s
   PASS  macros       15 of 15 items passed, 1885 s
   PASS  slack        45 of 45 items passed, 1888 s
   PASS  corners      11 of 11 items passed, 1890 s
   PASS  power        3 of 3 items passed, 1964 s
   PASS  gatesim      24 of 24 items passed, 2119 s
   PASS  ir           2 of 2 items passed, 2741 s
   PASS  routing      5 of 5 items passed, 3058 s
   PASS  drc          3 of 3 items passed, 4252 s
   PASS  mutants      2 of 2 items passed, 4410 s
   PASS  exceptions   3 of 3 items passed, 5440 s
   PASS  clocks       10 of 10 items passed, 5442 s
   PASS  constrained  19 of 19 items passed, 5443 s
   PASS  sdc          20 of 20 items passed, 5445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 1.5317e+06, recorded as 1.5858e+06 (within 3.17e+04)
   SIGNOFF FAIL isopod_rss (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record: the wire length of the run 12 layout,
1.532 m, is 3.4% under the 1.586 m recorded in ``runs/signoff.csv`` from the
run 07 layout, beyond the record's 2%. The record was not renewed when run 12
changed the floorplan. It was renewed afterwards from sign-off's routing
check on the identical layout (``--only routing --record``, 1.5317e+06 um,
commit 4b8cd12), whose whole sign-off was not run again. The other figures of
this run lie within the record's bounds. Release 1.1 therefore stands at
SIGNOFF FAIL on this one item, with every judged figure within its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0, run 10 layout)
     - Run 16 (release 1.1, run 12 layout)
   * - Setup slack at SS / hold slack at FF (ps)
     - +39.8 / +6.7
     - +33.1 / +2.6
   * - Power on the workload run, TT (mW)
     - 227.0
     - 227.1
   * - IR drop, worst rail
     - 2.30%
     - 2.31%
   * - Mutants caught, all / control
     - 93.3% / 85%
     - 93.3% / 85%
   * - Line / branch coverage
     - 99.7% / 99.3%
     - 99.8% / 99.5%
   * - DRC violations, stock markers not judged
     - 0, 120,369
     - 0, 116,706
   * - Cell area, placed (um2)
     - 19,165
     - 19,261
   * - Port-register spread at SS, clock slew at TT (ps)
     - 14.8, 32.0 (run 08)
     - 13.0, 32.8
   * - Global-route overflow (tracks)
     - 1,644
     - 469

The project's checks after the verdict, from ``build/checks/signoff_extra.txt``
of the second run:

.. code-block:: text

   clock-report   PASS   220 s  build/checks/clock-report.log
   path-report    PASS   486 s  build/checks/path-report.log
   scan-sim       PASS    14 s  build/checks/scan-sim.log
   xprop          PASS     5 s  build/checks/xprop.log

The clock report read 358.3 ps of worst insertion and 36.8 ps of skew at SS on
the flow's extraction, with 4.39% of the cell area in hold buffers and 6.55%
SLVT cells. The scan shift passed all 16 chains, and the four-state run found
no control output unknown after reset, on the RTL and on the final netlist.
These ended before this record was written.

``make handoff`` ran in the clone after the sign-off and passed in 42
minutes, 34 of them in sign-off's own parasitics run of the layout. It wrote
the GDS, the LEF abstract (2,049 signal pins and two supply pins; its check
passed), Liberty of mode ``func`` at SS, FF and TT, the netlists, the SPEF
and constraints, and the clock report. The clock report on sign-off's
parasitics, without derates:

.. code-block:: text

   func   SS     all        23872    322.5    337.0    361.2     18.8     38.7     21.3         0
   func   FF     all        23872    212.3    222.8    241.4    138.6     29.1     30.9         0
   worst insertion delay               361.2 ps   limit 380 ps, margin 18.8 ps (func SS fakeram_256x64)
   worst skew within a group            38.7 ps   limit 60 ps, margin 21.3 ps (func SS all)
   hold buffers (HB*, hold*) of area    4.39%   limit below 7%
   SLVT cells of 134226                 6.55%   limit 32%

Both clock targets are met. The insertion margin of 18.8 ps is 0.2 ps short
of the aim of 19 ps (run 10 had 24.2 ps). The clock report and the figures a
top reads from the views (``integration_figures.txt``) equal those of the
main build's ``make handoff`` of the same layout, which
*Isopod-RSS integration* quotes.
