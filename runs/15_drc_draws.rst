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
