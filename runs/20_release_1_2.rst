Run 20: release 1.2
===================

Release 1.2 is the run 19 layout: wire estimates from the kit's extraction,
scan chains ordered by clock leaf once the tree stands, and repair margins
derived from the estimates' gap to sign-off, with the record renewed from
that layout. Commit a6d6a48 was cloned into an empty folder with an empty
``build/`` and the locked files beside it, and ``make signoff`` and then
``make handoff`` ran from it at the defaults (8 jobs, 8 threads), with only
a hand-off run of the same layout beside them for part of the time.

Times and verdict
-----------------

========================  ==============================================
Step                      Time
========================  ==============================================
Flow, synthesis to GDS    314 s (synthesis 33, floorplan 20, placement
                          77, tree 52, routing 81, finish 51)
Sign-off                  about 85 minutes
Project checks            about 10 minutes
``make signoff``          5,674 s in all, exit 0
``make handoff``          1,832 s, exit 0
========================  ==============================================

The flow rebuilt the layout of run 19 exactly (``6_final.def`` sha256
6ae64549...). The sign-off's last lines:

.. code-block:: text

   PASS  record       22 of 22 items passed
   figures: ... cell_area_um2=18697 wire_length_um=1.5016e+06 power_mw=226.53
            period_ns=0.952 setup_slack_ns=0.042199 hold_slack_ns=0.008707 ...
   SIGNOFF PASS isopod_rss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks that ``make signoff`` runs after the command:

.. code-block:: text

   clock-report   PASS   200 s  build/checks/clock-report.log
   path-report    PASS   391 s  build/checks/path-report.log
   scan-sim       PASS    10 s  build/checks/scan-sim.log
   xprop          PASS     4 s  build/checks/xprop.log

The signing run's clock report reads the flow's extraction: insertion 352.2
ps at SS, skew 32.8 ps, hold buffers 2.37% of cell area (2.50% with the other
HB cells), SLVT 8.70% of 125,882 cells. Its path report counts 881 hold
buffers on scan links, 3,915 on functional paths and 857 behind input ports.
The shift of all 16 chains passed, and no control output was unknown after
reset on the RTL or on the netlist.

Figures against release 1.1.1
-----------------------------

=================================  ====================  ====================
Figure                             Release 1.1.1         Release 1.2
=================================  ====================  ====================
Setup at SS, hold at FF            +33.1 ps, +2.6 ps     +42.2 ps, +8.7 ps
Output setup at SS                 +63.8 ps              +119.4 ps
Recovery of ``rst_n`` at SS        516.9 ps              438.6 ps
Removal of ``rst_n`` at FF         112.0 ps              126.2 ps
Cell area                          19,261 um2            18,697 um2
Wire length                        1.532 m               1.502 m
Power on the workload run          227.1 mW              226.5 mW
IR drop, VDD and VSS               2.23%, 2.31%          2.23%, 2.31%
Port registers' spread at SS       13.0 ps               11.3 ps
Clock slew at TT                   32.8 ps               37.6 ps
Mutants caught, all and control    93.3%, 85%            93.3%, 85%
DRC markers outside stock rules    0                     0
=================================  ====================  ====================

The hand-off clock report, on sign-off's parasitics, gives insertion 356.5 ps
at SS (23.5 ps under the limit, past the aim of 19 ps) and 238.1 ps at FF,
and skew 34.0 ps at SS and 26.6 ps at FF. It and the integration figures are
the same, byte for byte, as those that ``make handoff`` wrote from the main
build of the same layout, which the integration guide quotes. The views'
manifest names commit a6d6a48.

The clock slew rose by 4.8 ps, to 37.6 ps at a slice's register clock pin,
under the limit of 60 ps. It was not traced.
