Run 19: estimates from extraction, scan order by clock leaf, derived margins
============================================================================

The run 12 layout held 4.39% of its cell area in hold buffers, two thirds of
them on scan links, and its repair stages worked from estimates that were off
by tens of picoseconds. This run measured the estimates against sign-off,
set them from the kit's extraction, ordered the scan chains by clock leaf once
the tree stands, and derived the repair margins from the gap that was left.
Every attempt keeps the frozen RTL, the floorplan and the scan targets.

Correlation
-----------

``make correlation`` (``flow/correlation.tcl``, ``scripts/correlation.py``)
takes sign-off's 100 worst setup endpoints at SS and 100 worst hold endpoints
at FF from a sign-off run on the layout, and times exactly those endpoints at
each stage of the flow, one corner a session, in the functional mode
(``scan_en`` held at 0). The last two rows read the finished layout on the
flow's own extraction and on sign-off's. The sink columns give the clock
arrival as the flow's timer reads it (with the clock port's driver and the 5%
derates), at the latest and the earliest sink of sign-off's own list; the
sign-off row gives sign-off's own figures, which leave the driver out. A gap
is the stage's slack less sign-off's, in ps.

Before, on the run 12 layout against the sign-off of run 16:

.. code-block:: text

   setup at SS on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock          56.3     +46.0    +6.2  +137.9          4            -         -
   placement, after the tree       20.7      -8.4   -36.4   +61.8         44        373.6     369.6
   global route                    17.8     -17.2   -37.4    +1.3         22        409.0     365.9
   flow's extraction               31.9      -5.9   -15.9    -0.9         87        371.3     337.6
   sign-off's extraction           33.7      -1.3   -10.9    +0.7         99        373.7     338.6
   sign-off                        33.1                                             347.8     317.5

   hold at FF on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock          20.1     +28.8    +6.5   +66.1         13            -         -
   placement, after the tree       15.0      +8.5    +1.2   +50.4         69        248.0     235.7
   global route                    15.1     +11.2    +1.4   +22.0         36        278.3     239.3
   flow's extraction                5.3      +1.5    -1.3    +4.7        100        250.0     220.4
   sign-off's extraction            2.7      +0.3    -0.2    +0.7        100        253.6     222.9
   sign-off                         2.6                                             236.9     209.4

Sign-off's extraction read in the flow's timer gives sign-off's slack within
a picosecond, so the method is sound. The global-route estimate read setup
17 ps worse and hold 11 ps better than sign-off, with only 22 of the setup
endpoints within 10 ps, and put the clock 35 ps late at the latest sink.

Causes
~~~~~~

- The platform's wire figures lie above the kit's extraction. A fit of
  sign-off's extracted nets of the run 12 layout (total capacitance and
  resistance of each of 79,462 signal nets against its routed length on each
  layer, least squares) gave the table below. The estimates therefore made
  every wire slow: late data for setup, and data that seem to arrive later for
  hold.
- Clock nets route at twice the spacing above the leaves. Fitted apart, their
  capacitance is 132 aF/um over the tree against 144 to 190 for the
  platform's figures, which put the clock late at global route.
- The flow's own extraction read setup 4.6 ps below sign-off's extraction on
  average. Sign-off sets the cut resistances before it extracts, and the flow
  did not. With the same cut resistances (attempt B) the difference fell to
  1.0 ps.

=====  ==========================  ==========================
Layer  Platform: ohm/um, aF/um     Sign-off's extraction
=====  ==========================  ==========================
M2     46.2, 184.5                 30.7, 148.7
M3     36.3, 154.0                 32.3, 122.9
M4     20.3, 189.4                 17.4, 184.7
M5     19.3, 171.6                 18.2, 154.4
M6     11.9, 176.1                 10.5, 191.9
M7     12.5, 147.0                 11.3, 131.4
=====  ==========================  ==========================

``flow/layer_rc.tcl`` now gives every stage these figures (the flow's
``LAYER_PARASITICS_FILE``), placement estimates the length-weighted means
(19.0 ohm/um and 163.1 aF/um for signals, 24.7 and 131.9 for clock nets), and
the finish report the cut resistances that sign-off's extraction uses.

After, on the layout of attempt B against its own sign-off timing run:

.. code-block:: text

   setup at SS on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock          41.9     +34.2    +4.7  +176.8          4            -         -
   placement, after the tree        9.7      -3.6   -29.4   +12.6         79        380.1     365.9
   global route                    23.8      +1.2   -10.2    +6.5         99        384.8     354.5
   flow's extraction               13.5      -2.6   -16.3    +0.5         98        364.0     337.2
   sign-off's extraction           24.0      -1.6   -10.2    +0.5         99        368.9     340.0
   sign-off                        24.4                                             344.1     317.9

   hold at FF on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock           8.4     +16.0    -7.6   +47.3         41            -         -
   placement, after the tree       15.1      +3.9    -0.4   +24.4         86        255.3     240.6
   global route                    15.0      +3.3    -0.9   +14.4         88        260.1     229.5
   flow's extraction                7.5      +0.8    -4.1    +5.7        100        248.8     220.8
   sign-off's extraction            8.9      -0.1    -2.7    +0.6        100        252.6     224.3
   sign-off                         9.1                                             236.7     210.4

The global-route estimate now lies within 10 ps of sign-off on 99 of the
setup endpoints (mean gap +1.2 ps) and 88 of the hold endpoints (+3.3 ps),
and the clock within 16 ps at the latest sink. What is left on hold sits at
the SRAM pins: 17 of the 100 hold endpoints are SRAM data and address pins,
and there the estimate reads 11.2 ps high on average (14.4 at most), against
1.7 ps on the registers. On the worst of them the estimated wire into the
macro pin carries 34.7 fF where the routed one carries 26.9 fF. The aim of
10 ps was met on the registers and the setup endpoints, not on the SRAM pins,
and the cause of their longer estimated wires was not traced further. The
flow's extraction still reads setup up to 16.3 ps below sign-off's on a few
endpoints, which was not traced either.

On the kept layout (attempt C, margins of the specification) against the
sign-off run that renewed the record, the estimate stays within 10 ps on 96
setup and 94 hold endpoints. The clock at global route still reads 26 ps
late at the latest sink, which was not traced:

.. code-block:: text

   setup at SS on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock          47.2     +39.0   -19.1  +166.5         46            -         -
   placement, after the tree       48.8     +11.6   -12.5   +40.4         45        376.8     365.9
   global route                    43.4      -3.6   -22.7    +7.7         96        392.8     357.7
   flow's extraction               38.8      -4.7   -13.5    +0.3         98        362.7     335.5
   sign-off's extraction           42.0      -1.4   -11.0    +0.7         99        367.1     338.7
   sign-off                        42.2                                             343.4     316.6
   latest sink g_slice[0].u_slice.line_slot[178]$_DFFE_PP_/CLK, earliest u_staging.pending_data[304]$_DFF_P_/CLK

   hold at FF on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock           2.9     +18.1    -9.1  +238.8         29            -         -
   placement, after the tree       10.6      +3.3    -2.3   +23.3         89        254.8     240.8
   global route                    10.2      +1.2    -1.3   +13.8         94        266.5     230.6
   flow's extraction                9.5      +0.5    -0.4    +2.6        100        244.9     220.8
   sign-off's extraction            7.6      -0.0    -1.1    +0.0        100        249.3     222.1
   sign-off                         8.7                                             234.0     208.5
   latest sink g_slice[0].u_slice.line_slot[178]$_DFFE_PP_/CLK, earliest u_issuer.queue_line[4][24]$_DFF_P_/CLK

Scan order
----------

The chains were stitched after global placement in strips, each sorted by
height, so neighbours often sat under different leaves and every such link
needed hold margin against the skew between them. ``flow/scan_order.tcl``
now restitches them once the tree stands, before hold repair. It groups the
scan flops by the net on their clock pin, fills the 16 chains from west to
east with whole leaves (a leaf is split only where a chain reaches its
length, which stays that of the stitch), runs each chain north through the
west half of its leaves and back south through the east half, and walks each
leaf nearest first. The ends stay on their pins, and buffers that the old
links left without a load are removed. On attempt B's layout the 16 chains
change leaf 1,332 times in all, 52 to 136 times a chain.

Attempts
--------

Counts of hold buffers are by what they feed (``make path-report``'s
classes: scan links, functional, behind input ports), after the tree and
after global route. Slack, insertion and skew are sign-off's (an
``--only slack`` run and the clock report on its parasitics) where a run was
made; E was judged on the flow's own extraction only.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold buffers after the tree (scan, functional, input)
     - After global route
     - Hold repair share
     - Setup, hold (ps)
     - Insertion, skew (ps)
     - Overflow
   * - Run 12
     - Platform wire figures, scan by strips, hold margin 15 ps
     - 5,968, 1,963, 569
     - 8,735, 2,772, 695
     - 4.39%
     - +33.1, +2.6
     - 361.2, 38.7
     - 469
   * - A
     - Wire figures from extraction
     - 6,143, 2,093, 806
     - 9,868, 3,321, 990
     - -
     - -
     - -
     - 464
   * - B
     - A and the scan order by leaf
     - 678, 2,045, 819
     - 1,058, 3,153, 989
     - 2.12%
     - +24.4, +9.1
     - 361.1, 37.8
     - 566
   * - C
     - B, hold margin 10 ps, 18 ps at the SRAM pins, setup repaired to 40 ps
     - 412, 2,777, 583
     - 881, 3,915, 857
     - 2.37%
     - +42.2, +8.7
     - 356.5, 34.0
     - 461
   * - D
     - C with 9 ps and 20 ps
     - 386, 2,724, 731
     - 852, 4,218, 854
     - 2.50%
     - +36.6, +7.7
     - 355.2, 34.4
     - 435
   * - E
     - D with the setup margin in the floorplan stage as well
     - -
     - 591, 4,445, 646
     - 2.43%
     - +26.6 (flow)
     - 367.9, 49.4 (flow)
     - 543

A shows why the estimates alone do not save buffers: read more truly, hold
asked for more buffers at the same margin. The scan order (B) took the
scan-link buffers from 9,868 to 1,058. The margins of C and D follow the
derivation in the specification (Clock, reset and test, section Repair
margins); D, the derivation's 20 ps at the SRAM pins, added 300 functional
buffers and gave 1 ps less hold at sign-off than C's 18 ps, so C's margins
were kept. Attempts A to D share A's placement, which was built with a setup
margin of 0. E took the 40 ps setup margin into the floorplan stage's repair
as well, which repaired 207 endpoints with no wires instead of 72. Its
placement put the write issuer's data registers along the south pin channel,
where its clock branch reached 367.9 ps and the overflow rose to 543 tracks
(431 in the south row). The margin is now set only after the tree and at
global route.

Kept layout
-----------

Attempt C is the layout of commit 5ec674d (``6_final.def`` sha256
6ae64549...). A rebuild from an empty ``build/`` gave the same DEF, and the
record was renewed from sign-off's placement, routing, power and slack checks
on it (commit 96c26af). ``make path-report`` on that run counts 881 hold
buffers on scan links, 3,915 on functional paths and 857 behind input ports,
5,653 in all and 2.37% of the cell area.

================================  =====================  =====================
Figure                            Run 12 layout          Run 19 layout
================================  =====================  =====================
Cells placed, cell area           134,226, 19,261 um2    125,882, 18,697 um2
Hold buffers, share               12,202, 4.39%          5,653, 2.37%
Scan-link hold buffers            8,735                  881
Setup at SS, hold at FF           +33.1 ps, +2.6 ps      +42.2 ps, +8.7 ps
Insertion, skew at SS             361.2 ps, 38.7 ps      356.5 ps, 34.0 ps
SLVT share of cells               6.55%                  8.70%
Power on the workload run         227.1 mW               226.5 mW
Of it, logic apart from macros    29.8 mW                29.2 mW
Overflow, after repair            469, 427 tracks        461, 387 tracks
Wire length                       1.532 m                1.502 m
================================  =====================  =====================

What was not run: A was not finished (its counts were enough), E had no
sign-off run, and no attempt needed the ``eco`` stage, because no endpoint
missed hold or setup after routing.
