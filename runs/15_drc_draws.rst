Run 15: DRC draws over the run 12 layout
========================================

Sign-off's drc check runs the kit's deck on a draw of 185 of the die's 925
windows of 10 um. The release run (run 16) draws with the default seed. Other
draws ran beside it on the same layout (sha256 of ``6_final.def`` 0915a44b),
each with its own output folder, at the lowest priority:

.. code-block:: text

   signoff run signoff/isopod_rss.toml --only drc --seed N --out build/signoff/drc12_seedN -j 3

``scripts/drc_coverage.py`` reads each run's window clips and report, and
counts the windows that the draws cover together:

.. code-block:: text

   $PYTHON_EXE scripts/drc_coverage.py --die 368.28 246.24 RUN...

.. code-block:: text

   run                          verdict   windows   new  markers    stock
   release_run16                pass          182   182        0   116706
   drc12_seed2                  pass          183   100        0   113454
   drc12_seed3                  pass          180    71        0   116370
   drc12_seed4                  pass          183    36        0   117720
   drc12_seed5                  pass          179    22        0   114681
   covered 411 of 925 windows (44.4%)

Every draw passed, with no marker outside the 17 rules that stock blocks
break too, so there was no marker to fix. Seeds 2 and 3 took 93 to 95 minutes at
3 jobs beside other runs. The draws overlap far more than independent draws
of a fifth would (seeds 2 and 3 share 73 windows, where about 36 would be
expected), so the covered share grows slowly with each draw.

The five draws cover 411 of the 925 windows, 44% of the die, not most of it.
Each new draw added fewer new windows (182, 100, 71, 36, 22), so the draws
appear to come from a subset of about 420 windows. The macros take 42% of the
die, so windows that hold no standard cell may be left out of every draw;
that was not confirmed. Seeds 4 and 5 ran at 2 jobs and took 98 and 104
minutes. Earlier starts of seeds 2 to 5 were stopped, for memory beside the
release run or because the layout changed.

A window is located from the middle of its clip's layer extents, because a
clip keeps whole shapes that cross its edge. In a test of the script on two
draws of the run 06 layout, two clips of one draw fell on one window, so the
counts may be a few windows low. The script fails on a run with no windows or
no drc check (seen on an empty folder).

Windows that no draw reached
----------------------------

The drc check cuts the die evenly into 37 columns and 25 rows of windows of
9.954 x 9.850 um. A clip holds every shape that touches its window or a margin
of about 0.6 um around it, keeps those shapes whole, and now and then holds a
cell from further away. The middle of a clip's extents can therefore lie up to
half a window from the window itself. ``scripts/drc_coverage.py`` now finds
the window of a clip by matching the clip with the layout's GDS: it is the
window whose own cell outlines, metal and vias all lie in the clip. Every one
of the 925 clips matched exactly one window, and each draw holds 185 different
windows. The five draws cover 447 windows. The count of 411 above was 36 low,
because it put some clips on a neighbouring window or on the window of another
clip.

Every draw judged the same layout. Each report gives 0915a44b as the sha256
of ``6_final.def``. The four seeds read the main build's GDS (sha256
e9823cc6), and the release clone streamed its own (b90e1bac), which differs
from it in the date records only.

Given the layout's DEF and LEFs, the script also puts each window in the first
of these classes that fits:

- macro only, when the window lies wholly inside one macro,
- logic cells, when any cell other than fill, decap or tap overlaps it,
- fill and taps only, when only those cells overlap it,
- routing only, when it holds signal or supply wires but no cell,
- empty.

It prints the die as a map, and ``--list`` writes one line per window with
its class, its count of signal route segments and the draws that judged it.
``build/signoff/release_run16`` links to the sign-off folder of the release
clone. The run takes about 5 minutes with 4 jobs.

.. code-block:: text

   P=$FLOW_HOME/platforms/asap7/lef
   $PYTHON_EXE scripts/drc_coverage.py --die 368.28 246.24 \
     --gds build/flow/results/6_final.gds --def build/flow/results/6_final.def \
     --lef $P/asap7_tech_1x_201209.lef \
           $P/asap7sc7p5t_28_R_1x_220121a.lef \
           $P/asap7sc7p5t_28_L_1x_220121a.lef $P/asap7sc7p5t_28_SL_1x_220121a.lef \
           $P/fakeram_256x128.lef $P/fakeram_256x64.lef $P/fakeregfile_128x64.lef \
     --map --list build/drc_windows.tsv \
     build/signoff/release_run16 build/signoff/drc12_seed2 build/signoff/drc12_seed3 \
     build/signoff/drc12_seed4 build/signoff/drc12_seed5

.. code-block:: text

   run                          verdict   clips  windows   new  markers    stock
   release_run16                pass        185      185   185        0   116706
   drc12_seed2                  pass        185      185   109        0   113454
   drc12_seed3                  pass        185      185    79        0   116370
   drc12_seed4                  pass        185      185    42        0   117720
   drc12_seed5                  pass        185      185    32        0   114681
   covered 447 of 925 windows (48.3%)

.. list-table::
   :header-rows: 1

   * - Class
     - Windows
     - Judged
     - Not judged
   * - Logic cells
     - 610
     - 406
     - 204
   * - Fill and taps only
     - 32
     - 2
     - 30
   * - Routing only
     - 152
     - 26
     - 126
   * - Macro only
     - 131
     - 13
     - 118
   * - Empty
     - 0
     - 0
     - 0
   * - All
     - 925
     - 447
     - 478

Of the 642 windows that hold standard cells, 408 were judged (64%), and of the
610 with logic cells, 406 (67%). Of the 794 windows with cells or routing, 434
were judged (55%). Windows without cells were seldom drawn: 26 of the 152 with
routing only and 13 of the 131 inside a macro. The routing-only windows lie
over the edges of the macros and over the narrow gaps between them, where no
rows are placed. The 447 judged windows hold no marker outside the stock
rules. Nothing is known of the other 478.

The map from the same run shows the die with its top row first, one letter
for each window (c logic cells, f fill and taps only, r routing only, m macro
only), in capitals where a draw judged the window:

.. code-block:: text

    24 rfCrrrCcrrrCCrrCCrRrCcRrCCrrRCcrrRCcr
    23 rFcmrmCCmrMCCrmCCmrMCCmrCCmrmCcmrrCcr
    22 rffmrmccmrmCcrmcCmRmCCmrCCmrmCCmrrcfr
    21 rffmrmccmrmccrmccmrmCcmrccmrMCCmRrcfR
    20 rCcmrmccmRmccrmccMrmCCmRcCmRmCCmRrccr
    19 rccmrmccMrmCcrmccmrMccmRCCmrmCcmrrcCr
    18 rCcmrmccmrmCcrmcCmrmCCmrCCmrmCcmRrccr
    17 rccmrMCcmrmCcrmcCmrmCCmRCCMrmccmrrccr
    16 fccrrcCCcCcCCrCCCcCcCCRrCCcCccCRrCCcc
    15 FffmrcCCCCCccRCCCCCCCCmrCCCCCCCMrCccC
    14 cCcmrcCCCCCCcrcCcCCCCCmrCCCCCCCmrcccc
    13 CCCmrCCCCCCccrcCCCCCCcmRCCCCCCCmrcccc
    12 CCCrccCCCCCCCCCCCCCCCCrcCCCCCCcrcCCcc
    11 CCCCCCCcCCCcCCCCCcCCCCCCCCCCCCCCCCCCC
    10 CCCCCCCCCcCcCCCCCCCCCCCCcCCCCCCCCCCcc
     9 CCCcCCCcCCCCCCCCcCCCcCCCCCCcCCCCCCCcc
     8 CCCCCccCCCCCcCCCccCCcCcCCCCCCCCcCCCCc
     7 ccCCCCCCCCCCmcCmrMCcmrMCcmrccCrCCCccc
     6 ccCCCCCCCCCCmccmrmCcmrmCcmrcccrcccccf
     5 ffCCcCCCCCCcmCcmrmcCmrmcCmrcccrCcccff
     4 fffccCCCcCCCmcCmrmCcmrmcCmrCCCrCCcccc
     3 CfmccCcCCCCCmCCmrmCCmrmCCmRcCCRCCCccc
     2 ffmcfccCcCccmcCmrmCCmrmCCMRCCCrCCCCcf
     1 cfmCfffcccccmCcmrmCCmRmCCMRcCCrCCCCcf
     0 ccrcfcccCccCrCCrrrCCrrRCcRRCCCrCCCCCf

Why the draws reach about 450 windows
-------------------------------------

The draws do not come from a fixed subset of windows, because windows of every
class were drawn. The chance that a window is drawn rises instead with its
signal wiring, counted as the route segments and vias of the DEF's signal nets
that touch it. The script ranks the windows by that count:

.. list-table::
   :header-rows: 1

   * - Rank
     - Segments
     - Windows
     - Judged
     - Draws per window
   * - 1 to 150
     - 15,408 to 7,373
     - 150
     - 144
     - 2.66
   * - 151 to 300
     - 7,330 to 4,650
     - 150
     - 129
     - 1.85
   * - 301 to 450
     - 4,619 to 1,599
     - 150
     - 105
     - 1.17
   * - 451 to 600
     - 1,592 to 478
     - 150
     - 38
     - 0.27
   * - 601 to 925
     - 476 to 0
     - 325
     - 31
     - 0.10

Each draw also numbers its clips nearly in falling order of that count. Only
1.0 to 1.3% of the pairs of clips in a draw are out of order. The windows that
no draw reached are therefore the sparsely wired ones: the logic at the edges
of the die and beside the macros, the edges of the macros and the macros
themselves.

The window grid, the match of every clip to one window, the 185 different
windows of each draw and the classes were confirmed from the clips and the
layout. How the command chooses its windows was not confirmed. Its help gives
only their number (36, or a fifth of the windows where that is more). The
weighting by wiring is inferred from the five window lists, and the segment
count is not the measure itself, because the release draw judged one window
with no signal wiring at all (column 0, row 15, fill and taps only).

No further draw was run. The windows with standard cells are mostly covered
(64%), and the last two draws added 42 and 32 new windows, 50 of those 74
among the 450 most wired. Further seeds would add few of the sparse windows
that are missing. The script fails on a folder with no clips (``FAIL no windows``) and
on an earlier draw of another layout (sha256 of ``6_final.def`` 995948a0),
whose first clip matches no window of this layout.
