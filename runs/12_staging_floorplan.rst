Run 12: the south row's floorplan, four attempts at global route
==================================================================

Commit 3b4d601 (RTL at the freeze) with each attempt's floorplan change, the
netlist of run 10, 8 threads, from the floorplan to detailed routing. Each
attempt was judged at global route, from the overflow by layer and place
(``make congestion-picture`` and the router's congestion report) and from the
slack that repair started from there. The one kept is attempt 1, commit
715b829, whose layout the main build rebuilt with the same sha256 of
``6_final.def``, and then rebuilt again from placement with the port buffers
kept (commit f377afe, below).

Cause
-----

Run 10 left 1,644 tracks over the adjusted capacity, 1,170 of them in the
south row. Each staging channel held two banks of one half, banks 0 and 1,
2 and 3, 4 and 5, 6 and 7. A queue entry loads a whole 512-bit beat from one
half, and the queue output feeds the write issuer at the east end, so the
placer put the queue registers east of the row, and the read data of all
eight banks, 1,024 bits, ran east over the macros. Over the staging macros
M1 to M4 are blocked and M5 and M7 run north to south, so those wires had M6
alone, with the front end's write data beside them.

Attempts
--------

Attempt 1 pairs bank k with bank k + 4 in each channel (``flow/macros.tcl``).
One channel then holds the two banks of one 128-bit slice of the beat, the
slice's queue registers sit at the channel's mouth, and only the queue's
output crosses the row, 128 bits more at each channel. The write data of a
slice ends in one channel too.

Attempt 2 kept attempt 1 and moved the AXI read channels' pins on the east
edge from the north half to the stretch beside the middle band, and the write
channels below it. In attempt 1 the slices' descriptor fill registers stood
at the tops of the north row's channels, on the line from the read data pins
near the northeast corner to their slices' macros.

Attempts 3 and 4 kept attempt 1 and held each slice's logic in the column
under its six macros during global placement (exclusive regions, removed
before repair, the clock tree and legalisation; ``SLICE_REGION_FLOOR_UM``
set the regions' floor above the south row). In attempt 1 the placer had
crossed slices 2 and 3: slice 2's cells had their median at x 320 um, under
slice 3's macros, and slice 3's at x 284 um.

.. list-table:: Overflow by layer at global route (tracks over the adjusted capacity)
   :header-rows: 1

   * - Layout
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Wire (mm)
   * - Run 10
     - 116
     - 1
     - 166
     - 2
     - 1,359
     - 0
     - 1,644
     - 1,894
   * - 1, banks paired by slice (kept)
     - 36
     - 20
     - 34
     - 20
     - 286
     - 20
     - 416
     - 1,821
   * - 2, read pins beside the middle band
     - 49
     - 7
     - 40
     - 6
     - 986
     - 13
     - 1,101
     - 1,830
   * - 3, slice regions from 20 um above the south row
     - 1,208
     - 3
     - 1,699
     - 2
     - 7,224
     - 1
     - 10,137
     - 2,313
   * - 4, slice regions from 45 um above the south row
     - 142
     - 12
     - 272
     - 11
     - 1,197
     - 10
     - 1,644
     - 2,178

.. list-table:: Overflow by place (tracks)
   :header-rows: 1

   * - Layout
     - South row
     - Middle band
     - North row
     - Where most of it lies
   * - Run 10
     - 1,170
     - 232
     - 242
     - south row x 160 to 320 um, over the staging macros
   * - 1
     - 68
     - 68
     - 280
     - north row, top of slice 2's completion channel (x 245 to 260 um, y 230 to 246 um)
   * - 2
     - 114
     - 94
     - 893
     - north row, slice 2's descriptor channel (x 200 to 225 um)
   * - 3
     - 5,601
     - 4,408
     - 128
     - south row and the 20 um strip of band left to the other units
   * - 4
     - 63
     - 1,091
     - 490
     - middle band x 200 to 240 um, below the regions' floor

.. list-table:: Timing (flow's extraction, 5% derates; setup at SS, hold at FF)
   :header-rows: 1

   * - Layout
     - WNS / TNS at global route before repair (ps)
     - Setup / TNS / hold after finishing (ps)
     - Insertion at SS, max (ps)
   * - Run 10
     - -103.6 / -2,021 (70 endpoints)
     - +40.2 / 0 / +8.4
     - 350.5
   * - 1
     - -48.5 / -589 (47)
     - +19.3 / 0 / +6.6
     - 345.7
   * - 2
     - -102.5 / -1,896 (88)
     - +23.8 / 0 / +8.6
     - 379.5
   * - 3
     - -467.4 / -28,927 (518)
     - +18.5 / 0 / +9.9
     - 429.0 (over the 380 ps limit)
   * - 4
     - -193.5 / -12,308 (334)
     - +20.1 / 0 / +3.9
     - 395.4 (over the 380 ps limit)

Insertion is the clock report's (``make clock-report``) on the flow's own
extraction. Attempt 1 removed 94% of the south row's overflow and shortened the wire by
4%, and repair at global route started from half the deficit of run 10. Its
worst path after finishing is a 96-bit statistics counter in the
configuration unit (``u_config.counter``), away from the staging row, which
run 10 met by 40 ps.

Attempt 2 made the north row worse. The pins beside the band drew the read
data into the band, but the crossed slices remained, and their wires now
crowded slice 2's descriptor channel.

Attempts 3 and 4 put each slice's logic under its own macros (slice 2's median
moved to x 244 um), and the north row's overflow fell to 128 tracks in
attempt 3. But the regions spanned the core's width, so every other unit
(the issuer, dispatch, configuration, events and the hash) was pressed below
the floor. With 20 um of band left, the south row and that strip overflowed
by 10,000 tracks and setup at global route missed by 467 ps. With 45 um, the
band under the floor overflowed where the issuer and the events unit meet
slices 1 and 2. Regions that spare the units shared by the slices would need
a column of the band for them, which no attempt tried.

The kept layout
---------------

Three faults of the attempt 1 layout were fixed at their cause before it was
kept, each by rebuilding from the stage it changed.

Sign-off's electrical check refused the layout: the input buffers of
``rx_tdata[501]`` and ``rx_tdata[505]`` were gone, removed by setup repair
after placement as it rebuilt their loads. The placement repair step then
marked the buffers on port nets do-not-touch before it ran (commit f377afe).

That layout met timing (+37.1 / +9.1 ps after finishing, 392 tracks of
overflow), but the clock report gave 48.0 ps of skew over all sinks at SS,
past the aim of 45 ps. Staging bank 6's clock pin was reached at 374.6 ps,
15 ps after every other SRAM, because its own clock buffer copied the BUFx4
of the leaf it was hung from. The SRAM clock buffers are now BUFx6f or
larger (commit 2695598). That layout gave 341 tracks, +20.4 / +8.5 ps and
34.0 ps of skew, but sign-off still found ``rx_tdata[501]`` without a
buffer: timing-driven global placement had turned its buffer into an
inverter pair, which repair removed. The placement repair step now inserts a
buffer on every input left without one, 25 of them, before marking them
(commit 032cadb). That layout, built by the main build at 8 threads, is the
one kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kept layout
   * - Overflow by layer (tracks)
     - M2 29, M3 26, M4 41, M5 23, M6 331, M7 19; total 469
   * - Overflow by place (tracks)
     - south row 116, middle band 55, north row 298
   * - WNS / TNS at global route before repair (ps)
     - -66.9 / -1,796 (82 endpoints, the issuer's write data)
   * - Setup / TNS / hold after finishing (ps)
     - +32.0 / 0 / +5.3
   * - Insertion at SS, max (ps), and skew over all sinks at SS (ps)
     - 358.3 (margin 21.7 to 380), skew 36.8 at SS and 28.3 at FF
   * - Wire (mm), router violations
     - 1,821, 0

The overflow moves by about 100 tracks between these rebuilds of one
floorplan (341 to 469), with the placement's small changes, so the
attempts' figures above are good to that much.

What remains
------------

The kept floorplan leaves 469 tracks, and the detailed router closed with no
violations. By place: 298 in the north row, most at the top of slice 2's
completion channel, where registers of slices 0 and 1 and the crossing
wires of slices 2 and 3 meet; 55 in the middle band at x 130 um and x 210
um; 116 in the south row beside the write issuer's pins. Picture:
``doc/congestion.png``. The cause of the north row's share is the placement
of the slices' logic, which no floorplan change here fixed without pressing
the shared units.

The floorplan check (``make check-floorplan``) now holds the pairing, and
refuses the run 10 placement and a placement with banks 1 and 4 swapped
(``tests/cases/staging_banks_unpaired.sed``, run by ``make check-cases``).

Sign-off's slack and electrical checks on the kept layout
(``signoff run --only slack,electrical``) passed, with setup +33.1 ps at SS
and hold +2.6 ps at FF:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 944 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        45 of 45 items passed, 951 s
           note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   figures: period_ns=0.952 setup_slack_ns=0.033061 hold_slack_ns=0.002637
   SIGNOFF PARTIAL isopod_rss (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
