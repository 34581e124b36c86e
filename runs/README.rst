Runs
====

Each row is one run that decided something. Slack is at the slow corner, in
ps; hold is the worst hold slack after hold repair. A dash means that the run
did not reach that figure.

The RTL is frozen at commit f8ddeaa (run 06), with the core at
366.12 x 244.08 um and the die at 368.28 x 246.24 um. Since then an RTL change
needs a reason from a report, a review or a failing test, and its run names it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / cell area
   * - 01 first synthesis
     - 7997e04
     - Synthesis
     - -474 (static, ideal wires)
     - -
     - -
     - -
     - -
     - 111,890 / 15,210 um2
   * - 02 first bench
     - 8617d23
     - Bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - 03 first placement
     - 8617d23
     - Global route
     - -8.0 (placed +39.5)
     - -8.0
     - +15.0
     - 680
     - -
     - 106,105 / 15,045 um2
   * - 04 first route
     - 2db897b
     - GDS, ECO stage
     - +19.4
     - 0
     - +7.9 (FF)
     - 945 (adjusted capacity; detailed route clean)
     - 0
     - 105,465 / 15,127 um2
   * - 05 first whole sign-off
     - 2db897b
     - Sign-off, not finished
     - slack check passed
     - -
     - slack check passed
     - -
     - -
     - -
   * - 06 fill-bound fix, RTL freeze
     - b5970cf
     - GDS
     - +41.4
     - 0
     - +8.9 (FF)
     - 1,164 (adjusted capacity; detailed route clean)
     - 0
     - 104,744 / 15,147 um2
   * - 07 whole sign-off, frozen RTL
     - b74750d (layout of run 06)
     - Sign-off, every check run
     - +42.0
     - 0
     - +7.5 (FF)
     - -
     - 0
     - 104,711 / 19,011 um2 placed
   * - 08 whole sign-off, empty pending list
     - e8f4fdb (layout of run 06)
     - Sign-off, SIGNOFF PASS
     - +42.0
     - 0
     - +7.5 (FF)
     - -
     - second DRC draw passed
     - -
   * - 09 survivor proofs
     - 91b9019
     - Unit proofs of mutant survivors
     - -
     - -
     - -
     - -
     - -
     - -
   * - 10 clock gates in SLVT
     - c8c9e7a
     - GDS
     - +40.1
     - 0
     - +8.4 (FF)
     - 1,644 (adjusted capacity; detailed route clean)
     - 0
     - 104,744 cells after synthesis
   * - 11 release 1.0, clean clone
     - d505a76 (layout of run 10)
     - Sign-off, SIGNOFF PASS
     - +39.8
     - 0
     - +6.7 (FF)
     - 1,644
     - 0
     - 104,710 / 19,165 um2 placed
   * - 12 staging banks paired by slice
     - 032cadb
     - GDS
     - +32.0
     - 0
     - +5.3 (FF)
     - 469 (adjusted capacity; detailed route clean)
     - 0
     - 104,744 cells after synthesis
   * - 13 write error on a draining ring
     - ce2d960
     - Bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - 14 CI time
     - bebcbbe
     - CI from a fresh clone, 10 of 10 steps passed in 942 s (was 2162 s)
     - +32.9 (after global route)
     - -
     - +15.0 (after global route)
     - 1,644
     - 0
     - 104,744 cells after synthesis
   * - 15 DRC draws
     - ed03765
     - Sign-off drc, five draws
     - -
     - -
     - -
     - -
     - 0 (447 of 925 windows)
     - -
   * - 16 release 1.1, clean clone
     - d983204 (layout of run 12)
     - Sign-off, SIGNOFF FAIL on the record only
     - +33.1
     - 0
     - +2.6 (FF)
     - 469
     - 0
     - 104,711 / 19,261 um2 placed
   * - 17 release 1.1.1, clean clone
     - 0ac9518 (layout of run 12)
     - Sign-off, SIGNOFF PASS
     - +33.1
     - 0
     - +2.6 (FF)
     - 469
     - 0
     - 104,711 / 19,261 um2 placed
   * - 18 survivor 106 proof
     - 1ff197d
     - Unit proof of survivor 106, 20 of 20 survivor targets passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - 19 estimates, scan order, margins
     - 5ec674d
     - GDS, sign-off slack check
     - +42.2 (sign-off), +38.8 (flow)
     - 0
     - +8.7 (FF, sign-off)
     - 461 (387 after repair)
     - 0
     - 125,882 / 18,697 um2 placed
   * - 20 release 1.2, clean clone
     - a6d6a48 (layout of run 19)
     - Sign-off, SIGNOFF PASS
     - +42.2
     - 0
     - +8.7 (FF)
     - 461
     - 0
     - 104,711 / 18,697 um2 placed
   * - 21 spare cells
     - b73e202
     - GDS, sign-off structure, equiv and slack checks
     - +56.3 (sign-off), +41.3 (flow)
     - 0
     - +5.6 (FF, sign-off)
     - 435 (336 after repair)
     - 0
     - 124,868 / 18,649 um2 placed, 793 of them spares
   * - 22 version ECO
     - 94088c9
     - ECO on the release 1.3 layout, whole sign-off of its configuration on
       the main build: 29 passed, record without a row
     - +42.9 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - -
     - 0
     - 127,201 / 18,848 um2, 0 cells added, 14 nets rerouted
   * - 23 clock transition
     - 6aba6ca
     - GDS, clock report and slew on the flow's extraction
     - +35.1 (flow)
     - 0
     - +6.0 (flow, finish)
     - 512
     - 0
     - 127,201 / 18,848 um2 placed, 871 of them spares
   * - 24 release 1.3
     - 6aba6ca
     - Whole sign-off from a clean clone, SIGNOFF PASS; hand-off views
     - +42.9 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 512
     - 0
     - 127,201 / 18,848 um2 placed
   * - 25 record and ECO revision
     - 0f12576 (release 1.3 layout and its version ECO)
     - Whole sign-off of both configurations with ``--record``: SIGNOFF PASS
       for release 1.3, 29 passed for the ECO with the record failed on its
       stale pending row alone; hand-off views of both revisions compared
     - +42.9 (both)
     - 0
     - +9.3 (FF, both)
     - 512
     - 0
     - 127,201 / 18,848 um2 placed (both)
   * - 26 port-register spread
     - 6aba6ca and a6d6a48 (layouts of runs 23 and 19)
     - Sign-off clock arrivals traced on both releases' extraction, 26.5 ps
       (was 13.2); 21.0 ps with one driver put back to its tree size
     - -
     - -
     - -
     - -
     - -
     - -
   * - 27 release 1.3.1
     - 18a74d2
     - Whole sign-off of both configurations from a clean clone, SIGNOFF PASS
       each; hand-off views of both revisions
     - +42.9 (both)
     - 0
     - +9.3 (FF, both)
     - 512
     - 0
     - 127,201 / 18,848 um2 placed (both)
   * - 28 balanced clock tree
     - dd5b631
     - Layout of release 1.4 kept from six attempts; version ECO of revision
       1.4.1 on it with a branch on the hold enable
     - +62.7 (sign-off slack check)
     - 0
     - +7.9 (FF, an input)
     - 558
     - 0
     - 126,848 / 18,826 um2 placed
   * - 29 record of the 1.4 layout
     - 7be2732
     - Record rows of both configurations renewed; estimates against
       sign-off measured again
     - +62.7 (both)
     - 0
     - +7.9 (FF), +8.2 (FF, ECO)
     - 558
     - 0
     - 126,848 / 18,826 um2 placed (both)
   * - 30 release 1.5
     - 9d204e9
     - RTL repairs of the ring slices and the write issuer, ``scan_en``
       timed into the SE pins; whole sign-off with the record from a clean
       clone, SIGNOFF PASS, hand-off views
     - +52.2
     - 0
     - +5.8 (FF, an input)
     - 352
     - 0
     - 128,604 / 19,201 um2 placed
   * - 31 release 1.6
     - 3526ec5
     - RTL mends of the enable over the front end and of the issuer's error
       window; spare top-up, clock slew repair after routing, clock gates
       among their registers; whole sign-off with the record from a clean
       clone, SIGNOFF PASS, hand-off views
     - +56.7
     - 0
     - +8.2 (FF)
     - 488
     - 0
     - 129,998 / 19,334 um2 placed
   * - 32 release 1.7
     - 7c6c3eb
     - RTL mend of the write error bit in the write registers; tree skew
       limit 40 ps, spare modules on free sites, clock slew repair and
       router violations in rounds after routing; whole sign-off with the
       record from a clean clone, SIGNOFF PASS, hand-off views
     - +47.0
     - 0
     - +9.4 (FF)
     - 377
     - 0
     - 129,239 / 19,256 um2 placed
   * - 33 writeback timing
     - 571a8e5
     - Bench phase ``writeback_follows`` and two planted faults of a late
       writeback; whole sign-off of the release 1.7 layout from a clean
       clone, 28 passed, the faults check failed on an item name (mended
       in 7ced2f3 and run alone)
     - +47.0
     - 0
     - +9.4 (FF)
     - 377
     - 0
     - 129,239 / 19,256 um2 placed

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What changed
     - Sign-off
   * - 1.0
     - d505a76
     - The run 10 layout, clock gates in SLVT
     - SIGNOFF PASS in both modes from a clean clone (run 11)
   * - 1.1
     - d983204
     - The run 12 layout (staging banks paired by slice, port buffers kept,
       SRAM clock buffers at BUFx6f or larger), one outcome of a write error
       per ring state with its bench phases (run 13), CI in lanes (run 14),
       ``make handoff`` and the integration guide on the run 12 layout
     - SIGNOFF FAIL on the record only (wire length 3.4% under the stale
       record), 28 passed with the lock applied (run 16)
   * - 1.1.1
     - 0ac9518
     - The record only, renewed from the run 12 layout (commit 4b8cd12),
       with documents and CI after it
     - SIGNOFF PASS in both modes from a clean clone with the locked files,
       29 passed, project checks passed, ``make handoff`` built (run 17)
   * - 1.2
     - a6d6a48
     - The run 19 layout: wire estimates from the kit's extraction, scan
       chains ordered by clock leaf, repair margins derived in the
       specification. Hold buffers 4.39% to 2.37% of cell area (scan links
       8,735 to 881), setup +33.1 to +42.2 ps, hold +2.6 to +8.7 ps,
       insertion 361.2 to 356.5 ps, skew 38.7 to 34.0 ps, overflow 469 to
       461, cell area 19,261 to 18,697 um2, power 227.1 to 226.5 mW. The
       record renewed, the survivor 106 proof, the DRC windows classed
     - SIGNOFF PASS in both modes from a clean clone with the locked files,
       29 passed, project checks passed, ``make handoff`` built (run 20)
   * - 1.3
     - 6aba6ca
     - Spare cells for metal-only fixes, 67 modules and 871 cells (run 21),
       a 60 ps transition limit on the clock path in both modes, met at
       every corner (worst 54.5 ps at SS, was 81.5), and the clock slew
       check in ``make signoff`` (run 23). Setup +42.2 to +42.9 ps, hold
       +8.7 to +9.3 ps, insertion 356.5 to 366.7 ps, skew 34.0 to 45.9 ps,
       hold buffers 2.37% to 2.64%, overflow 461 to 512, cell area 18,697 to
       18,848 um2, power 226.5 to 227.2 mW. The README made short.
     - SIGNOFF PASS in both modes from a clean clone with the locked files,
       29 passed, project checks with the clock slew check passed, ``make
       handoff`` built (run 24); insertion, skew, hold buffers and overflow
       miss the goals set against release 1.2
   * - 1.3.1
     - 18a74d2
     - The version ECO of run 22 on the release 1.3 layout: the ``ID``
       register's version 0x11 from five spare cells and 14 nets on M1 to M4,
       every cell and every layer from V4 up unchanged. The record renewed for
       both configurations, the ECO's unit bench and hold check case in CI,
       ``make handoff`` for both revisions (run 25)
     - SIGNOFF PASS of both configurations from a clean clone with the locked
       files, 29 and 30 passed, project checks and the ECO's equivalence
       passed, ``make handoff`` built both revisions (run 27)
   * - 1.5
     - 3775683
     - A new layout of RTL that mends five ring-slice and write-issuer faults
       (runs of the bench for each), ``ID`` version 0x13, ``scan_en`` timed
       into every SE pin in the shift mode. Against release 1.4 (run 29):
       setup +62.7 to +52.2 ps, hold +7.9 to +5.8 ps, port-register spread
       17.1 to 12.1 ps, insertion 375.4 to 357.2 ps at SS and 259.7 to 244.1 ps at FF, skew 38.6 to 38.5 ps at SS and 34.8 to 26.5 ps at FF, hold buffers 2.51% to 2.34%, SLVT 9.31% to 8.44%, overflow 558
       to 352, cell area 18,826 to 19,201 um2, power 227.1 to 227.6 mW
     - SIGNOFF PASS from a clean clone, 27 passed with the lock check run on
       its own, project checks passed, ``make handoff`` built (run 30)
   * - 1.6
     - fba1fbc
     - A new layout of RTL that mends the enable's count of frames ahead of
       dispatch and the issuer's window of write errors (a phase of the bench
       for each), ``ID`` version 0x14; spare modules added after repair,
       clock slew repair after routing, clock gates among their registers.
       Against release 1.5: setup +52.2 to +56.7 ps, hold +5.8 to +8.2 ps,
       clock transition 56.4 to 56.9 ps, hold buffers 2.34% to 2.84%, SLVT
       8.44% to 9.33%, overflow 352 to 488, cell area 19,201 to 19,334 um2,
       power 227.6 to 227.5 mW
     - SIGNOFF PASS from a clean clone of 3526ec5, 27 passed with the lock
       check run on its own, project checks passed (run 31)
   * - 1.7
     - 5ca62a9
     - The run 32 layout: a writeback held in the write data register takes
       the write error bit of a later error of its ring, and its data beat
       waits for its address (``ID`` version 0x15); the clock tree built
       with a 40 ps skew limit, spare modules on free sites, the clock slew
       repair in rounds. Against release 1.6: setup +56.7 to +47.0 ps, hold
       +8.2 to +9.4 ps, insertion at SS 367.0 to 343.6 ps, skew at SS 50.3 to
       48.2 ps, clock transition 56.9 to 55.9 ps, hold buffers 2.84% to
       2.29%, SLVT 9.33% to 10.08%, overflow 488 to 377, cell area 19,334 to
       19,256 um2, power 227.5 to 227.4 mW
     - SIGNOFF PASS from a clean clone of 7c6c3eb, 27 passed, lock 3 of 3
       alone, project checks passed, ``make handoff`` built (run 32)

Release 1.5 is commit 3775683, a new layout of RTL that mends five
faults of the ring slices and the write issuer, each with a phase of the bench
that fails without it, and whose shift mode times ``scan_en`` into every SE
pin. It carries ``ID`` version 0x13. A clean clone of commit 9d204e9 ran the
flow, the whole sign-off with ``--record`` (SIGNOFF PASS, 27 passed, the lock
check passed in a run of its own with the locked files), the project's checks
and ``make handoff`` (run 30). Commit 3775683 adds the record that it wrote;
the commits between change no input of the flow or of sign-off, and ``make
signoff`` was not run again there. The version ECO of release 1.4 is no longer built; release 1.4 and its
revision 1.4.1 were signed off on the main build (run 29) and never released
from a clean clone, and both are built from commit 4fe0f62.

Release 1.3.1 is commit 18a74d2, the metal revision of release 1.3. The
version ECO of run 22 raises the ``ID`` register's version to 0x11 with five
spare cells and 14 nets on M1 to M4, and leaves every cell, V4 and every layer
above as they are. The record holds both configurations (run 25). From a
clean clone with the locked files beside it, ``make signoff`` gave SIGNOFF PASS
for release 1.3 (29 checks) and for the ECO (30 checks, frozen and its goals
among them), both records held, the project checks passed on both, the ECO's
equivalence to the patched RTL among them, and ``make handoff`` built and
compared the views of both revisions (run 27). Setup and hold are those of
release 1.3 to a thousandth of a picosecond in mode ``func``.

Release 1.3 is commit 6aba6ca, the kept layout of run 23. It adds spare
cells, spread so that every standard cell has a module of 13 gates within
40 um (Specification, section Spare cells), and a transition limit of 60 ps on
every pin of the clock tree, set in the constraints of both modes and met at
SS, TT and FF (Specification, section Clock transition limit). Its whole
sign-off from a clean clone with the locked files beside it gave SIGNOFF PASS
in both modes with 29 checks, the project checks, the clock slew check among
them, passed, and ``make handoff`` built its views (run 24). The record of
release 1.2 held within 2%. Against release 1.2 it misses four goals:
insertion 366.7 ps against 361 ps and skew 45.9 ps against 45 ps (the
specification's limits are 380 and 60 ps), hold buffers 2.64% against 2.5%
(the limit is 7%), and global-route overflow 512 against 469 tracks (run 24,
section Goals missed).

Release 1.2 is commit a6d6a48, the run 19 layout. The frozen RTL is
synthesized, placed, routed with no router violations and streamed to GDS.
Every stage takes its wire estimates from the kit's extraction, the scan
chains are ordered by clock leaf once the tree stands, and the repair margins
are derived from the estimates' measured gap to sign-off (Specification,
section Repair margins). On this layout sign-off's timing check gives +42.2 ps
of setup at SS and +8.7 ps of hold at FF. The clock report on sign-off's
parasitics gives 356.5 ps of insertion and 34.0 ps of skew at SS, and hold
buffers take 2.37% of the cell area, against 4.39% before. The record was
renewed from sign-off's placement, routing, power and slack checks on this
layout (run 19). The whole sign-off of commit a6d6a48 from a clean clone with
the locked files beside it gave SIGNOFF PASS in both modes, with 29 checks and
the project checks passed, and ``make handoff`` built its views from the clone
(run 20).

Release 1.1.1 is commit 0ac9518, the run 12 layout with the renewed record.
Its whole sign-off from a clean clone with the locked files beside it gave
SIGNOFF PASS in both modes, 29 checks passed and the project checks passed,
and ``make handoff`` built its views (run 17).

Release 1.0 has no ``make handoff``, and its views were built later from the
same layout. Releases 1.1, 1.1.1 and 1.2 hold it. Release 1.1.1 signs off the
same layout as 1.1 and has the same figures (run 17), and stays buildable from
its commit. Release 1.2 rebuilt the run 19 layout exactly from its commit
(``6_final.def`` sha256 6ae64549...) and signed it off (run 20). Every release
leaves open the global-route overflow, the survivors' status as given under
Open items, and what rests on estimates.

History of fixes
----------------

Between release 1.2 and release 1.3 these were added or fixed:

- Spare cells in every region, held by the floorplan check (run 21).
- A clock transition limit of 60 ps in the constraints, the tree built to it,
  and the project's clock slew check in ``make signoff``; the slew rise of
  release 1.2 traced to one leaf net across two SRAMs (run 23).
- The README made short, with the release narratives and this history here.

Between release 1.1 and release 1.2 these were fixed:

- The record holds the run 19 layout.
- Release 1.1.1 signed off the run 12 layout with the renewed record (run 17).
- Survivor 106 has a proof (run 18).
- The DRC draws are placed on their windows by matching and classed by what
  the windows hold (run 15).
- The flow's estimates follow the kit's extraction and its margins are
  derived, the scan chains follow the clock leaves, and the insertion delay
  leaves 23.5 ps to its limit, more than the aim of 19 ps (run 19).

Open items
----------

These items are open at release 1.7 (runs 32 and 33). The goals that releases 1.3
and 1.4 set against their predecessors and missed (runs 24 and 28, sections
Goals missed) are history: releases 1.5, 1.6 and 1.7 are new layouts with
their own figures.

- The phase ``writeback_stalled`` covers a writeback first or second in
  the write registers behind one stalled write, with one error at fixed
  offsets. No run combines random stalls of ``m_axi_awready`` and
  ``m_axi_wready`` with write errors, and ``SLICES`` = 2 is not simulated
  by the bench (run 32).
- The bench treats a ring as Enabled only from its enable's response, so a frame
  accepted between the enable's beat and its response is expected only as
  dropped, and the phase ``enable_bound`` has never seen a frame after the
  bound written. Seeds 1 and 2 give the same log in the ``disable`` and
  ``basic`` runs. Of the ``error_pair`` cases only a second error one cycle
  later in another slice fails on release 1.5 (run 31).
- The reference model does not time an enable against the frames ahead of
  dispatch (run 31).
- The phase ``writeback_follows`` checks a writeback's timing after its last
  write response only at an idle block with both ready inputs and
  ``evt_ready`` high. It relies on the 16-cycle completion bound without
  testing it, and covers no last response before the line completes, no
  SLVERR or writeback response as the last one, and neither the limit of 8
  writebacks nor that of 60 writes without a response. The other runs bound
  the timing only from below (run 33).

- The disable's bound of 60 cycles in the interface document comes from an
  exhaustive search of a model of the slice's issue arbitration, which
  allows frames, fills, readouts and prefetch checks whenever their spacing
  lets them; the model is not the RTL. Random stress runs with disables at
  random times reached 17 cycles (run 30).
- The bench allows a frame to be dropped as disabled only if it was accepted
  within 32 cycles before the ring's disable. The block drops every frame
  that starts in its slice after the disable, and a deep dispatch queue can
  hold a frame for longer, so the bench would fail a correct block there.
  Its twelve runs never build such a queue. Stress runs outside the bench
  that did failed its checks, and the one failure traced came from this rule
  (run 30).
- Global routing reports 377 tracks over its adjusted capacity on the
  release 1.7 layout (488 on release 1.6, 352 on release 1.5), most along
  the channels of the north row and the top of slice 2's completion channel
  (``doc/congestion.png``). Detailed routing is clean. On the run 19 layout it reported 461 (396 on
  M6), and the goal of no overflow has never been met.
- The global-route estimate read hold at the SRAM pins 6.4 ps high and put the
  latest clock sink 20.8 ps late on the release 1.4 layout, from the
  capacitance it gives the double-spaced upper clock nets (run 29). It was not
  measured again on the release 1.5 layout.
- Sign-off's DRC runs the kit's deck on a draw of 185 of the die's 925
  windows and does not judge the markers in the rules that stock blocks
  break too (17 on the release 1.6 layout, 15 on the release 1.7 layout, run 32). On the run 12 layout the release draw and the four draws of run 15
  judged 447 windows (48%) and found no marker outside the stock rules. They
  reached 408 of the 642 windows that hold standard cells, but only 26 of the
  152 with routing only and 13 of the 131 inside a macro, because the draws
  favour windows with dense signal wiring (run 15). The other 478 windows, at
  the die's edges, over the macros and in the logic beside them, were not
  judged. Sign-off's LVS traces metal and vias to the cells' pins only,
  because the kit has no LVS deck. Timing, power and IR drop through the
  macros rest on their typical views.
- Five mutants of the sign-off draw on the mended slice survive: 7, 31, 97,
  102 and 106. Survivor 31 is the slice-0 ``ring_back`` reset value, number 29
  of the earlier draw. Survivor 19 of the same draw (the per-ring write-error
  flag) is caught by a phase of the errors run. ``make survivor-proofs``
  proves survivor 7 (the extractor's VLAN bound) equal to the original unit,
  and proves properties of the original slice and staging buffer under which
  survivor 31 and the two staging read details, 97 and 102, change no output
  (the extra staging read only ``stage_data`` while ``stage_valid`` is low),
  run 09. Survivor 106 (a write error turns a Draining ring Stopped) is proved
  to change no output of the slice, assuming that no write error reaches a
  Disabled ring and that a request stays on the bus until the slice takes it.
  The second assumption is proved of the configuration unit. The first is
  stated on the slice alone, and no proof covers the write issuer's delivery
  of a ring's write errors before the slice writes Disabled (run 18). On the
  mended slice the writeback error bit follows ``ring_failed`` and reads no
  ring state, so the proof checks that the two states part only while ring 98
  drains and that no other read tells them apart. Its broken copy skips the
  final Disabled write of a ring with a write error and fails at step 53 of
  the 60-step search. All 20 targets passed with exit 0 in 201 s. The
  sign-off command counts all five as survivors.
- The clock tree is one balanced tree with the SRAM clock pins moved onto the
  register tree, not the plan's hand-built trunk and H-tree, which missed both
  targets in trial (run 04).
- With write responses delayed 300 cycles the bench measures 83 frames per
  1,000 cycles (``frames_per_kcycle_slow_b``). The specification derives this
  from the queue run's burst of 128 completed lines, which stalls the in-order
  issuer. Spread completions are bounded at about 105.
- Flat timing across a hierarchy does not apply, because the block is one
  level. The clock slew check applies from release 1.3 on (run 24).

Size
----

Synthesis gives 104,744 cells against the plan's estimate of about 80,000.
The plan's sizing rule would take ``SLICES`` down to 2, but the 33 macros and
the locked throughput goals are for 4 slices, so ``SLICES`` stays at 4, under
the locked bar and the 110,000 cells that one sign-off level fits.

CI times
--------

Times of ``make ci`` from a fresh clone:

=======  =============================  =======  ===================  ==========================================
Commit   Setting                        Minutes  Steps                Note
=======  =============================  =======  ===================  ==========================================
3b4d601  8 jobs, 8 threads              36       not recorded         Steps one after the other (run 14)
bebcbbe  8 jobs, 8 threads              15.7     10 passed, 0 failed  Three lanes side by side (run 14)
a6ccf54  4 jobs, 4 threads              17.9     10 passed, 0 failed  Three lanes (run 14)
3d0a899  8 jobs, 8 threads              14       10 passed, 0 failed  The layout lane builds the finished layout
47fa603  4 jobs, beside a hand-off run  16       10 passed, 0 failed  The flow of run 19
9b154ed  4 jobs, beside ECO sign-off    16.5     10 passed, 0 failed  The flow of release 1.3
498af32  4 jobs, beside ECO record run  17.7     12 passed, 0 failed  ECO unit bench and hold case (run 25)
6d75e51  8 jobs, 8 threads              11.7     12 passed, 0 failed  Release 1.3.1 and its write-up (run 27)
dd5b631  4 jobs, beside a record run    16.5     12 passed, 0 failed  The flow and version ECO of run 28
61089bf  8 jobs, 8 threads              10.6     12 passed, 0 failed  The record and write-up of run 29
9d204e9  4 jobs, beside a release run   18.0     10 passed, 0 failed  Release 1.5 (run 30), no version ECO
a4733e2  8 jobs, beside another CI run  14.0     10 passed, 0 failed  Run 30's documents
298d818  4 jobs, beside another CI run  19.8     10 passed, 0 failed  Run 30's write-up
5e60985  4 jobs, beside a sign-off run  25.6     10 passed, 0 failed  Spare top-up and routed clock repair
3526ec5  4 jobs, beside a release run   25.5     10 passed, 0 failed  Release 1.6 flow (run 31)
ffc23f4  8 jobs, beside check-cases     23.2     10 passed, 0 failed  Release 1.6 write-up and case guard
e2d919e  8 jobs, beside a release run   25.5     10 passed, 0 failed  Release 1.7 flow and documents (run 32)
571a8e5  8 jobs, beside a sign-off run  24.6     10 passed, 0 failed  Phase ``writeback_follows`` (run 33)
7ced2f3  8 jobs, beside a faults run    25.0     10 passed, 0 failed  Faults entries named as sign-off names them
=======  =============================  =======  ===================  ==========================================
