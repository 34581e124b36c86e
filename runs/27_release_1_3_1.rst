Run 27: release 1.3.1
=====================

Release 1.3.1 is the metal revision of release 1.3: the version ECO of run 22
on the release 1.3 layout, which raises the ``ID`` register's version to 0x11
with five spare cells and the wiring of 14 nets on M1 to M4. Commit 18a74d2,
which holds the record of both configurations (run 25), was cloned into an
empty folder with an empty ``build/`` and the locked files beside it, and
``make signoff`` and then ``make handoff`` ran from it at the defaults (8 jobs,
8 threads). Only short reads of its results shared the machine.

Times and verdicts
------------------

============================================  ==========================================
Step                                          Time
============================================  ==========================================
Flow, synthesis to GDS                        463 s (synthesis 37, floorplan 21,
                                              placement 92, tree 56, routing 190,
                                              finish 67)
ECO stage (spares, routing, GDS)              101 s
Sign-off of ``signoff/isopod_rss.toml``       5,077 s, SIGNOFF PASS, 29 passed
Project checks of release 1.3                 1,206 s, all passed
Sign-off of ``signoff/isopod_rss_eco.toml``   4,790 s, SIGNOFF PASS, 30 passed
Project checks of the ECO                     1,074 s, all passed
``make signoff``                              12,821 s in all, exit 0
``make handoff``                              1,842 s, exit 0
============================================  ==========================================

The flow rebuilt the release 1.3 layout exactly (``6_final.def`` sha256
12cd074debbc...), and the synthesis of the patched RTL and the ECO stage gave
the files of run 25 exactly (``build/eco/synth.v`` 235e67c38b6d...,
``version_eco.def`` c3c64f526642...), from the same spares:

.. code-block:: text

   Gate index_4_2  NOR2x1   spare_config_m4_nor2_2, module 17.3 um from the index anchor
   Gate index_0_1  NOR2x1   spare_config_m4_nor2_1, module 17.3 um from the index anchor
   Gate id_select  AO22x1   spare_config_m4_ao22_1, module 17.3 um from the index anchor
   Gate id_value   OA21x2   spare_slice1_m4_oa21_1, module 8.3 um from the register anchor
   Gate data_20    AO21x1   spare_slice1_m4_ao21_1, module 8.3 um from the register anchor
   nets rerouted: 14 of 14
   layers changed: M1 M2 M3 M4 V1 V2 V3
   other nets with changed wiring: 0

The last lines of the two sign-off runs:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS isopod_rss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed, 865 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS isopod_rss_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record held for both configurations against the rows of run 25, and the
pending list was empty. The project checks:

.. code-block:: text

   release 1.3
   clock-report   PASS   245 s  build/checks/clock-report.log
   path-report    PASS   456 s  build/checks/path-report.log
   clock-slew     PASS   492 s  build/checks/clock-slew.log
   scan-sim       PASS     9 s  build/checks/scan-sim.log
   xprop          PASS     4 s  build/checks/xprop.log
   version ECO
   clock-report   PASS   235 s  build/checks/isopod_rss_eco/clock-report.log
   path-report    PASS   401 s  build/checks/isopod_rss_eco/path-report.log
   clock-slew     PASS   386 s  build/checks/isopod_rss_eco/clock-slew.log
   scan-sim       PASS     6 s  build/checks/isopod_rss_eco/scan-sim.log
   xprop          PASS     2 s  build/checks/isopod_rss_eco/xprop.log
   equivalence    PASS    44 s  build/checks/isopod_rss_eco/equivalence.log

The ECO's equivalence check proved its routed netlist equal to the patched
RTL (``Verdict: EQUIVALENT (exit 0)``, scan off, the 33 macros compared at
their pins), and sign-off's own ``equiv`` passed as well. The patched bench
read the new version in every ``ID`` read, on the patched RTL (``bench``) and
on the synthesized and routed netlists (``gatesim``):

.. code-block:: text

   [basic] cycle 14: ID reads 0000000001141550, version 11
   [reset] cycle 1093: ID reads 0000000001141550, version 11
   [mixed] cycle 2756: ID reads 0000000001141550, version 11

The clock slew check read 27,379 pins of the tree on the ECO's extraction,
worst 54.5 ps at SS in both modes and none over 60 ps, as on release 1.3. The
clock report on sign-off's parasitics gives 366.7 ps of insertion and 45.9 ps
of skew at SS for the ECO, the figures of release 1.3.

Figures
-------

Both columns come from this run's two whole sign-off runs.

=====================================  ====================  ====================
Figure                                 Release 1.3           Release 1.3.1
=====================================  ====================  ====================
Setup at SS, hold at FF, mode func     +42.891, +9.302 ps    +42.891, +9.302 ps
Setup at SS, hold at FF, mode shift    +1,089.721, +9.302    +1,089.717, +9.302
Cells added, removed, resized, moved   -                     0, 0, 0, 0
Nets rerouted, layers changed          -                     14, M1 to M4 and V1 to V3
Clock skew, port-register spread       45.5 ps, 26.5 ps      45.5 ps, 26.5 ps
Cells placed, cell area                127,201, 18,848 um2   127,201, 18,848 um2
Wire length                            1.51907 m             1.51922 m
Power on the workload run, TT          227.221 mW            227.222 mW
IR drop, worst rail                    2.31%                 2.31%
=====================================  ====================  ====================

Hand-off views
--------------

``make handoff`` built both revisions side by side, each with its own sign-off
parasitics run (1,418 s and 1,400 s at ``-j 2``), then compared them (116 s).
The manifests open:

.. code-block:: text

   Views of isopod_rss written by make handoff from commit 18a74d2
   Layout build/flow/results/6_final.def, GDS build/flow/results/6_final.gds
   Revision 1.3
   ID register version 0x10, read from rtl/rss_config.sv
   Start layout build/flow/results/6_final.def, sha256 12cd074debbc9e2dda64ecb5c3cd6f4a0a200a6b29be8165102a78ffa812a1d8

   Views of isopod_rss written by make handoff from commit 18a74d2
   Layout build/flow/results/version_eco.def, GDS build/flow/results/version_eco.gds
   Revision 1.3.1, metal revision of release 1.3
   ID register version 0x11, read from build/eco/src/rtl/rss_config.sv
   Start layout build/eco/start.def, sha256 12cd074debbc9e2dda64ecb5c3cd6f4a0a200a6b29be8165102a78ffa812a1d8

The comparison (``build/handoff_eco/COMPARISON.txt``) gave what run 25 gave
on the main build:

.. code-block:: text

   LEF      outline: equal, 368.28 x 246.24 um; pins: equal, 2051 pins; obstructions: equal on M1 to M7
   Netlist  instances: equal, 127234 instances with the same cells
   GDS      held layers (M5, M6, M7, M8, M9, Pad, V4, V5, V6, V7, V8, V9): equal
   SPEF     1368 of 129925 nets differ: 14 with other connections, 1354 in their capacitances alone
   Liberty  largest change 1.52 ps at SS, 0.60 ps at FF, 0.87 ps at TT
   SDC      otherwise equal, in all six files
   compare: PASS no fault in lef, netlist, gds, spef, liberty, sdc, clock, integration

Of the 19 views of release 1.3, 17 equal those of run 24 byte for byte. The
SPEF differs in its ``*DATE`` line alone, and the GDS in the dates of its 320
library and structure headers alone: with those set to zero both GDS files
hash to bdde33bb43ee5361.

What failed or went unchecked
-----------------------------

- Nothing failed. The open items of release 1.3 stand for 1.3.1 as well
  (Runs, section Open items), and the ECO adds none.
- The comparison's refusal of a change on the held layers has no bad input;
  only a moved pin was seen refused (run 25).
- The shift setup of the ECO is 0.004 ps under release 1.3's, from the
  coupling of its new wires (run 25).
