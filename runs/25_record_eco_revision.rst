Run 25: record of release 1.3 and the version ECO's revision
==============================================================

The record (``runs/signoff.csv``) still held the figures of release 1.2, and
the version ECO's configuration had no row in it, so the ECO's whole sign-off
of run 22 failed on ``record`` alone and ``signoff/pending`` listed it. Both
configurations were signed off once more with ``--record`` on the main build.
That build holds the release 1.3 layout as ``make`` rebuilds it
(``6_final.def`` sha256 12cd074debbc...) and the ECO's layout from ``make
version-eco`` on it. The same run closes three points that run 22 left open,
and ``make handoff`` now builds the views of both revisions.

Record runs
-----------

=================================  ===========  ==========  ============================================
Run                                Jobs, start  Time        Verdict
=================================  ===========  ==========  ============================================
``signoff/isopod_rss.toml``        7, 15:19     5,026 s     SIGNOFF PASS, 28 passed, record written
``signoff/isopod_rss_eco.toml``    7, 15:20     stopped     ended by the kernel at 15:29, out of memory
``signoff/isopod_rss_eco.toml``    6, 16:19     5,616 s     29 passed, record written, FAIL on pending
=================================  ===========  ==========  ============================================

The first ECO run started a minute after the main one. Both runs' timing and
bench steps overlapped with two analyses on the machine, memory reached
47.9 GB of 47 GB at 15:29, and the kernel ended the ECO run's own process,
which had been started with a raised OOM score so that the main run would be
the one kept. The second ECO run started once the main run was down to its
DRC, mutants and clock checks.

A run with ``--record`` writes its figures and does not compare them
(``20 figures were written to runs/signoff.csv, not compared``). The main run
ended SIGNOFF PASS with ``record`` not applicable. The ECO run passed every
other check, 29 in all, frozen 19 of 19 and goals 9 of 9 among them
(``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0,
``nets_rerouted`` 14), and failed ``record`` on the pending list alone:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row isopod_rss_eco:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL isopod_rss_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The row that run 22 listed had to go as soon as the record held the ECO, so
``signoff/pending`` is now empty, and the verdict of both configurations with
the empty list is left to the release run of 1.3.1. The rows:

=========================  ==============  ==============  ==============
Figure                     Release 1.2     Release 1.3     Version ECO
=========================  ==============  ==============  ==============
``setup_slack_ns``         0.042199        0.042891        0.042891
``hold_slack_ns``          0.008707        0.009302        0.009302
``cell_area_um2``          18,697.4        18,848.1        18,848.1
``power_mw``               226.53          227.221         227.222
``wire_length_um``         1.50162e+06     1.51907e+06     1.51922e+06
=========================  ==============  ==============  ==============

The bench rates and times, core and die area, exceptions, timed endpoints and
period are the same in all three rows. ``synth_cells`` is 104,711 for the
release and 104,601 for the ECO, whose configuration counts the synthesis of
the patched RTL (``build/eco/synth.v``), not the layout's cells, which are the
same 127,201. The ECO's wire is 153 um longer, its power 0.001 mW higher.

The ECO against release 1.3
---------------------------

=====================================  ====================  ====================
Figure (whole sign-off, run 25)        Release 1.3           Version ECO
=====================================  ====================  ====================
Setup at SS, mode func                 +42.891 ps            +42.891 ps
Hold at FF, mode func                  +9.302 ps             +9.302 ps
Setup at SS, mode shift                +1,089.721 ps         +1,089.717 ps
Hold at FF, mode shift                 +9.302 ps             +9.302 ps
Clock skew, port-register spread       45.5 ps, 26.5 ps      45.5 ps, 26.5 ps
Power on the workload, TT              227.221 mW            227.222 mW
IR drop, worst rail                    2.31%                 2.31%
=====================================  ====================  ====================

Setup and hold are equal to a thousandth of a picosecond in mode ``func``.
Shift setup moved 0.004 ps and the spread 0.0006 ps, from the
new neighbours' capacitance (next section).

Hold check of the ECO's search
------------------------------

The search in ``flow/version_eco.tcl`` checks that the register holds its
value while the enable is low before it adds its term to the data input. That
refusal had not been seen on a bad input (run 22). ``make
version-eco-case`` reads the release layout from DEF with the hold enable and
the hold term of the register's data mux swapped
(``tests/cases/eco_hold_enable_swapped.sed``, the A1 and B pins of the AO21
``u_config._6026_``) and runs the same search on it in the layout tool:

.. code-block:: text

   Register u_config.rsp_second[20]$_DFFE_PP_, data u_config._3313_ from u_config._6026_
   [ERROR FLW-0058] u_config._3313_ does not hold the register while u_config._3189_ is low
   eco case: refused

On the unedited DEF the same session finds the register, the enable
``u_config._3189_`` (shared by 60 of the other 63 bits), the same five kinds
of spare from the same two modules and the 14 nets. The two NOR2 gates come in
the other order, because the two spares stand at the same distance and the
DEF is read in another order than the database. The case takes 6 s, and CI
runs it after the flow and ``make check-cases`` counts it (12 bad inputs).

Patched unit bench
------------------

``make eco-unit-test`` runs the configuration unit's bench from the patched
copy (``build/eco/src/tests/unit/rss_config_tb.sv``, whose ID reads expect
0x0000_0000_0114_1550) on the patched RTL and then on the release RTL:

.. code-block:: text

   eco unit: patched bench on the patched RTL, log in build/eco/unit/patched.log
   424 checks, 0 errors
   PASS
   eco unit: patched bench on the release RTL, log in build/eco/unit/release.log
   FAIL at cycle 13: ID value: 0000000001041550, expected 0000000001141550
   FAIL at cycle 2147: ID fast value: 0000000001041550, expected 0000000001141550
   eco unit: the release RTL failed the ID reads alone (5), as it must

The bench prints its failures and ends on ``FAIL`` but exits 0, so the target
judges its last line and the count of errors, and passes the release RTL only
where every failure is an ID read. It takes about a second, and CI runs it in
the bench lane.

The 0.2 ps of hold on the trial layout
--------------------------------------

On the run 21 layout the ECO lost 0.2 ps of hold at ``u_config.beat_data[61]``
with the data arrival unchanged (run 22). The reports of that trial were
removed at the start of this session, before they were read again, so its
cause is inferred from the release 1.3 layout, where the same change shows.

The ECO's 14 nets change the extracted capacitance of 1,354 other nets, all
by coupling and none in resistance or connection (the hand-off comparison
below). Two of them are clock leaf nets, ``clknet_leaf_5_g_slice_1__u_slice__02287_``
(9.189 to 9.682 fF) and ``clknet_leaf_2_g_slice_0__u_slice__02287_`` (3.219 to
3.476 fF). OpenROAD sessions at FF on sign-off's parasitics and constraints
of each layout give these leaves' registers a clock arrival 0.07 to 0.27 ps
later after the ECO (``fill_held_slot[190]`` of slice 1: 243.000 to
243.266 ps), and the clock report's latest sink behind the gates of slice 1
moves from 340.0 to 340.2 ps at SS. A later capture clock costs a hold path
as much slack while its data arrival stays put, which is what run 22 recorded.
The cause is the extraction of the 14 nets' new neighbours, clock leaves among
them. Which leaf fed ``beat_data[61]`` on the run 21 layout, and the new wire
beside it, were not read.

The same sessions show a second, smaller effect on input paths. Sign-off
chooses the register that the port delays refer to (``-reference_pin``) anew
in each run, among those nearest the mean clock arrival, and chose another
one for the ECO (``u_staging.pending_data[136]`` for
``u_dispatch.u_order.g_entry[31].entry[2]`` at func SS). On release 1.3 the
input path into ``beat_data[61]`` then arrives 0.24 ps later (283.257 to
283.495 ps at FF), which gains hold there. Neither moves the worst hold
endpoint of release 1.3 by 0.1 ps.

Hand-off views of the revision
------------------------------

``make handoff`` builds the views of release 1.3 in ``build/handoff`` and those
of the ECO revision, 1.3.1, in ``build/handoff_eco``, side by side, and then
compares the two sets (``scripts/compare_handoff.py``, written to
``build/handoff_eco/COMPARISON.txt``). Each manifest opens with the revision,
the ID register's version read from that revision's RTL, and the start
layout's hash, which for 1.3.1 must be that of release 1.3:

.. code-block:: text

   Revision 1.3.1, metal revision of release 1.3
   ID register version 0x11, read from build/eco/src/rtl/rss_config.sv
   Start layout build/eco/start.def, sha256 12cd074debbc9e2dda64ecb5c3cd6f4a0a200a6b29be8165102a78ffa812a1d8

It was run in a scratch build that held copies of the main build's two
layouts and of release 1.3's sign-off parasitics run. With the ECO's
parasitics run (1,670 s at ``-j 2``) the whole target took 2,022 s, and with
both parasitics kept 429 s. The comparison:

.. code-block:: text

   LEF      outline 368.28 x 246.24 um, 2,051 pins and obstructions equal
   netlist  127,234 instances with the same cells; 14 of 132,585 nets connected differently
   GDS      M2 -98/+113, M3 -62/+101, M4 -10/+29 shapes; VIA12 +39/-34, VIA23 +99/-60, VIA34 +53/-14;
            V4 and up, M5 and up equal
   SPEF     1,368 of 129,925 nets differ: the 14 and 1,354 neighbours in capacitance alone (at most +0.50 fF)
   Liberty  largest change +1.52 ps at SS, +0.60 ps at FF, +0.87 ps at TT, all on clk to rsp_tdata[0]
   SDC      equal but for the -reference_pin register of the port delays
   clock    gated slice 1 latest sink 340.0 to 340.2 ps at SS; insertion 366.7 ps and skew 45.9 ps unchanged
   compare: PASS no fault in lef, netlist, gds, spef, liberty, sdc, clock, integration

Against the manifest of release 1.3 (run 24), 18 of the 19 release views are
equal. The GDS differs in the time stamps of its 320 library and structure
headers alone, because the main build streamed it again. With those fields
set to zero both files have the same hash. The comparison was seen to refuse
an abstract with one pin moved (``tests/cases/lef_pin_moved.sed``, ``FAULT
pin rx_tvalid moved``), which ``make handoff-cases`` now counts (6 bad
inputs).

CI
--

A fresh clone of commit 498af32 with an empty ``HOME`` passed ``.ci/run`` at
4 jobs beside the ECO's record run: 12 passed, 0 failed, in 1,059 s. The two
new steps took 1 s (the unit bench) and 7 s (the hold check case), and the
flow rebuilt the release layout exactly (``6_final.def`` 12cd074d...).

What failed or went unchecked
-----------------------------

- The first ECO record run ran out of memory beside the main one.
- The run 21 trial's reports were removed before the 0.2 ps could be read from
  them, so the leaf of ``beat_data[61]`` there is inferred.
- ``make handoff`` ran in a scratch build, not from a clean clone. The release
  run of 1.3.1 is to run it there.
- The comparison's refusal of a change on the held layers (V4 and up) has no
  bad input. Only the moved pin was seen refused.
- The OpenROAD sessions above give a worst hold of +19.3 ps at FF against
  sign-off's +9.3 ps, so they were used for differences between the two
  layouts only.
