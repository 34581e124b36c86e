Run 24: release 1.3
===================

Release 1.3 is the layout of run 23, attempt I: spare cells for metal-only
fixes (run 21), a clock transition limit of 60 ps in the constraints of both
modes, and a tree built to meet it at SS (run 23). Commit 6aba6ca was cloned
into an empty folder with an empty ``build/`` and the locked files beside it,
and ``make signoff`` and then ``make handoff`` ran from it at the defaults
(8 jobs, 8 threads). Other runs shared the machine for part of the time:
partial sign-off runs of the version ECO, and from 13:18 the whole
sign-off of the version ECO on the main build (run 22).

Times and verdict
-----------------

========================  ==============================================
Step                      Time
========================  ==============================================
Flow, synthesis to GDS    472 s (synthesis 48, floorplan 33, placement
                          128, tree 55, routing 160, finish 48)
Sign-off                  4,493 s to its last check
Project checks            about 19 minutes, 375 s of it the clock slew
``make signoff``          5,954 s in all, exit 0
``make handoff``          1,617 s, exit 0
========================  ==============================================

The flow rebuilt the kept layout of run 23 exactly (``6_final.def`` sha256
12cd074debbc...). The sign-off's last lines:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS isopod_rss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record of release 1.2 (``runs/signoff.csv``) held: every recorded figure
of this layout lies within 2% of it. The project checks that ``make
signoff`` runs after the command:

.. code-block:: text

   clock-report   PASS   205 s  build/checks/clock-report.log
   path-report    PASS   376 s  build/checks/path-report.log
   clock-slew     PASS   375 s  build/checks/clock-slew.log
   scan-sim       PASS     9 s  build/checks/scan-sim.log
   xprop          PASS     4 s  build/checks/xprop.log
   project checks: all passed

The clock slew check, which applies from this release on, read 27,379 pins of
the tree in each mode and corner on sign-off's extraction, none over 60 ps:

.. code-block:: text

   slew: func SS: 27379 pins, worst 54.5 ps at clkbuf_leaf_221_clk/A (BUFx12f_ASAP7_75t_SL), 0 over 60 ps
   slew: func TT: 27379 pins, worst 52.0 ps at clkbuf_leaf_221_clk/A (BUFx12f_ASAP7_75t_SL), 0 over 60 ps
   slew: func FF: 27379 pins, worst 52.8 ps at clkbuf_leaf_221_clk/A (BUFx12f_ASAP7_75t_SL), 0 over 60 ps
   slew: shift SS: 27379 pins, worst 54.5 ps at clkbuf_leaf_221_clk/A (BUFx12f_ASAP7_75t_SL), 0 over 60 ps

The register clock pins see at most 42.7 ps at SS and 36.9 ps at TT, the SRAM
clock pins 38.9 ps at SS. The signing run's clock report reads the flow's
extraction: insertion 362.6 ps at SS, skew 44.9 ps, hold buffers 2.74% of
cell area, SLVT 8.66% of 127,201 cells. Its path report counts 709 hold
buffers on scan links, 4,648 on functional paths and 1,061 behind input
ports, 2.64% of cell area (2.74% with the other HB cells). The shift of all
16 chains passed, and no control output was unknown after reset.

Figures against release 1.2
---------------------------

=================================  ====================  ====================
Figure                             Release 1.2           Release 1.3
=================================  ====================  ====================
Setup at SS, hold at FF            +42.2 ps, +8.7 ps     +42.9 ps, +9.3 ps
Setup at SS in mode shift          +1,126.7 ps           +1,089.7 ps
Insertion at SS, skew at SS        356.5 ps, 34.0 ps     366.7 ps, 45.9 ps
Sign-off's clock skew figure       26.7 ps               45.5 ps
Port registers' spread at SS       13.2 ps               26.5 ps (limit 47.6)
Worst clock-tree slew at SS        81.5 ps               54.5 ps (limit 60)
Clock slew at TT (registers)       37.6 ps               36.9 ps
Hold buffers, of cell area         2.37% (2.50% all HB)  2.64% (2.74% all HB)
Cells placed, cell area            125,882, 18,697 um2   127,201, 18,848 um2
Utilization routed                 64.26%                64.43%
Spare modules, cells               0, 0                  67, 871
Global-route overflow              461                   512
Wire length                        1.502 m               1.519 m
Power on the workload run          226.5 mW              227.2 mW
Clock power                        9.43 mW               9.83 mW
IR drop, worst rail                2.31%                 2.31%
Mutants caught, all and control    93.3%, 85%            93.3%, 85%
DRC markers outside stock rules    0                     0
=================================  ====================  ====================

The hand-off clock report, on sign-off's parasitics, gives insertion 366.7 ps
at SS (13.3 ps under the limit) and 252.3 ps at FF, and skew 45.9 ps at SS
and 36.9 ps at FF, the latest sinks being flops at SS. The views' manifest
names commit 6aba6ca:

.. code-block:: text

   worst insertion delay               366.7 ps   limit 380 ps, margin 13.3 ps (func SS flops)
   worst skew within a group            45.9 ps   limit 60 ps, margin 14.1 ps (func SS flops)
   hold buffers (HB*, hold*) of area    2.74%   limit below 7%
     of which hold repair (hold*)       2.64%
   SLVT cells of 127201                 8.66%   limit 32%

Goals missed
------------

Of the goals set against release 1.2, these are missed, each after the
attempts recorded in run 23, which keeps attempt I as the best of them:

- Insertion at SS at most 361 ps: 366.7 ps, 13.3 ps under the limit where
  19 ps was kept. Run 21 saw the spare cells alone take the latest sink from
  356.5 to 367.6 ps on sign-off's parasitics; the tree of run 23 brings it
  back only to 366.7 ps.
- Skew under 45 ps: 45.9 ps at SS. The tree builder's own figure was 20.2 ps
  with the spares; the drivers sized after it (19, with 3 twins) and at
  global route (7) moved branches that it had balanced.
- Hold buffers at most 2.5% of cell area: 2.64% (2.74% with every HB cell).
  The larger skew, from the drivers sized after the tree, brings more hold
  repair on functional paths (4,648 buffers) and behind input ports (1,061).
- Global-route overflow no worse than 469 tracks: 512, most of it along the
  south edge at x = 225 to 325 um beside the write issuer's data registers.

Met: setup at SS and hold at FF not negative in both modes, IR drop under 3%,
router clean, no clock-tree pin over the limit at any corner in either mode,
and the spare plan as derived (count, kinds and reach checked by the
floorplan check on the placed layout).

Sign-off's port-register spread rose from 13.2 to 26.5 ps against its bar of
47.6 ps in mode ``func`` (5% of the period), which leaves 21.1 ps. This record
first gave the bar as 30 ps, read from the command's help rather than from the
check's items, which print 0.0476 ns. Run 26 traces the rise.
