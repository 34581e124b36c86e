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
