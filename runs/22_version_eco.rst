Run 22: version ECO of the ID register
======================================

The ``ID`` register (Interface, section Registers) reads 0x0000_0000_0104_1550
at 4 slices, with the version 0x10 in bits 27:20. The version becomes 0x11, so
an ID read answers 0x0000_0000_0114_1550, and only bit 20 of the second
response beat changes. This run makes that change on the release 1.3 layout
with spare cells and metal alone: no cell is added, removed, resized or moved,
fill included, and only the changed nets are routed. The RTL, the flow and
``tb/`` stay as they are, so ``make`` still rebuilds the release database
exactly. The patched sources live in ``build/eco/src`` (``make eco-source``,
from the three patches in ``eco/``), and the ECO has its own sign-off
configuration, ``signoff/isopod_rss_eco.toml``.

The patch plan
--------------

This section was written before the ECO stage ran. The stage was built and
first run on the run 21 layout (spare cells alone), which was then taken for
release 1.3. Release 1.3 is the kept layout of run 23, on which the stage ran
last (section Release 1.3 layout).

Synthesis of the patched RTL (``make eco-synth``) was compared with the
release netlist register by register by the equivalence tool. Exactly one
register differs, the configuration unit's ``rsp_second[20]`` (the second
response beat, bit 20):

.. code-block:: text

   NOT-EQUIVALENT (mode strict)
     first difference: u_config.rsp_second[20]$_DFFE_PP_:data in frame 1, differs-under-names
     diagnosis (unchecked): points that differ, with registers paired by name or behaviour (1): u_config.rsp_second[20]$_DFFE_PP_:data

The register takes ``finish_data`` when a request finishes and holds
otherwise. Outside the answer state ``finish_data`` is the register value,
which is the ID where index bits 4 and 0 are both low (index 0x0000) or where
index bits 4 and 2:0 are all high (0x0017, the counter slot that does not
exist). A request finishes only in the states DECIDE, TABLE and ANSWER, and of
these only ANSWER has state bit 2 set. The new data input is therefore the
old one with one term added:

.. code-block:: text

   D' = D | (finish & !state[2] & id_select)
   id_select = (!index[4] & !index[0]) | (index[4] & index[2] & index[1] & index[0])

No net of the release layout carries ``id_select`` or a part of it, so
spare gates build it. The script looks for each input of the patch by its
function of the index registers, whatever buffers and repair's remapping made
of it, and takes, of the nets with that function, one wired no higher than
M4 and nearest to its spare. A first recipe used the positive index bits 4
and 0 and the existing gates for "bits 4 and 2 not both high" and "bits 0 and
1 not both high" (12 nets). On a trial layout (below) every net with three of
those four functions ran on M5 to M7, so rerouting them would have changed
those masks. The plan therefore builds the selection from the registers' QN
values, which nets on M4 or lower carry:

=========  ======  =====================================================  ==============================
Gate       Spare   Inputs                                                 Output
=========  ======  =====================================================  ==============================
index_4_2  NOR2x1  QN of ``index[4]``, QN of ``index[2]``                 index bits 4 and 2 high
index_0_1  NOR2x1  QN of ``index[0]``, QN of ``index[1]``                 index bits 0 and 1 high
id_select  AO22x1  QN of ``index[4]`` and ``index[0]``, the two above     ``id_select``
id_value   OA21x2  ``id_select``, the tie net (A2), QN of ``state[2]``    ``id_select`` outside ANSWER
data_20    AO21x1  the hold enable, ``id_value``, the old data net        new data input of the register
=========  ======  =====================================================  ==============================

A2 of the OA21 stays on its tie net, so that the OA21 serves as an AND. The
first three gates come from the spare module nearest to the index registers,
the last two from the module nearest to ``rsp_second[20]``. The script finds
the registers by name and the hold enable as the input of the register's data
mux that the muxes of the other 63 bits share, and it checks that the
register holds its value while that input is low. A dry run of the search on
the run 21 layout, which wrote nothing into the build, chose these:

.. code-block:: text

   Gate index_4_2  NOR2x1   spare_config_m2_nor2_2, module 13.0 um from the index anchor
   Gate index_0_1  NOR2x1   spare_config_m2_nor2_1, module 13.0 um from the index anchor
   Gate id_select  AO22x1   spare_config_m2_ao22_1, module 13.0 um from the index anchor
   Gate id_value   OA21x2   spare_slice1_m3_oa21_1, module 7.6 um from the register anchor
   Gate data_20    AO21x1   spare_slice1_m3_ao21_1, module 7.6 um from the register anchor

The patch changes the pins of these nets, each of which the stage routes
again from scratch:

===========================================================  =====
Net                                                          Count
===========================================================  =====
Tie nets of ``config_m2`` and ``slice1_m3``                  2
Nets of the QN of ``index[4]``, ``[2]``, ``[1]``, ``[0]``    4
Net of the QN of ``state[2]``                                1
Hold enable (one of its buffered nets)                       1
Old data net of ``rsp_second[20]``                           1
New nets of the five spares                                  5
Stated count (goal ``nets_rerouted``)                        14
===========================================================  =====

The new wires are to stay on M1 to M4, so that V4 and every mask above it
keep the release drawing, and the configuration holds them under ``layers``
of ``[frozen]``.

What was run
------------

The run 21 layout, with spare cells alone, was rebuilt here
with ``make final NUM_CORES=4`` after the merge of its branch. The rebuild
gave the same ``6_final.def`` as that branch's own build (sha256
db9f16ba...). The steps of the ECO, in order:

.. code-block:: text

   make eco-source eco-synth NUM_CORES=4     patched copy, synthesis of its RTL
   make version-eco NUM_CORES=4              the stage: rewire, route, splice, netlist, GDS
   make -f tools/checks.mk equivalence EQ_NETLIST=build/flow/results/version_eco.v \
     EQ_DESIGN=build/eco/src/design.json EQ_STAGES=build/eco/synth_stages
   signoff run signoff/isopod_rss_eco.toml --only frozen,equiv,bench,gatesim,placement,goals \
     --out build/signoff/eco_check -j 4
   signoff run signoff/isopod_rss.toml --only slack --out build/signoff/isopod_rss -j 4
   signoff run signoff/isopod_rss_eco.toml --only slack,routing,antenna \
     --out build/signoff/isopod_rss_eco -j 4

The stage took 71 s (``reports/runtimes.txt``): 6 s to find the sources and
rewire the spares, 18 s to route, 11 s to splice and compare the DEF, 7 s for
the netlist and 28 s for the GDS. Global routing of the 14 nets took 0.8 s and
detailed routing 12.6 s, which left 3 violations after its first pass and none
at the end. The edit session's choices:

.. code-block:: text

   Register u_config.rsp_second[20]$_DFFE_PP_, data u_config._3313_ from u_config._6026_
   Hold enable net17071, shared by 59 of the other 63 bits
   Gate index_4_2  NOR2x1   spare_config_m2_nor2_2, module 13.0 um from the index anchor
   Gate index_0_1  NOR2x1   spare_config_m2_nor2_1, module 13.0 um from the index anchor
   Gate id_select  AO22x1   spare_config_m2_ao22_1, module 13.0 um from the index anchor
   Gate id_value   OA21x2   spare_slice1_m3_oa21_1, module 7.6 um from the register anchor
   Gate data_20    AO21x1   spare_slice1_m3_ao21_1, module 7.6 um from the register anchor
   Source finish, 5 nets:
       net17071                      23 pins, wired up to level 7
       net21838                      13 pins, wired up to level 4
       net21839                      25 pins, wired up to level 7
       net22599                      41 pins, wired up to level 7
     * net22600                      21 pins, wired up to level 4
   Patch: 14 nets change their pins

The new wiring is 253 um: 44 um on M2, 112 on M3 and 96 on M4. The splice
compares every net of the ECO's DEF with the start. Only the 14 nets of the
plan differ, each on M1 to M4 and V1 to V3 (``reports/version_eco_layers.txt``):

.. code-block:: text

   nets rerouted: 14 of 14
   layers changed: M1 M2 M3 M4 V1 V2 V3
   other nets with changed wiring: 0

Results
-------

The equivalence check proved the ECO's netlist equal to the patched RTL
(exit 0), and the same netlist against the release RTL failed, as it must,
with the counterexample on bit 20 of the response:

.. code-block:: text

   equivalence: reference from the RTL of build/eco/src/design.json
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   equivalence: PASS

   equivalence: reference from the RTL of .../design.json
   Found difference for PO: rsp_tdata[20] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   equivalence: FAIL (exit 1)

The patched bench prints the ID that it reads. It read version 0x11 in every
run that reads the ID, on the RTL and on both netlists, for example on the
ECO's final netlist from all four starts:

.. code-block:: text

   gatesim/final/run.test=basic.ones.log:[basic] cycle 14: ID reads 0000000001141550, version 11
   gatesim/final/run.test=basic.seed1.log:[basic] cycle 14: ID reads 0000000001141550, version 11
   gatesim/final/run.test=basic.seed2.log:[basic] cycle 14: ID reads 0000000001141550, version 11
   gatesim/final/run.test=basic.seed3.log:[basic] cycle 14: ID reads 0000000001141550, version 11

The ECO's sign-off run of the frozen, logic and function checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 134 s
   PASS  bench        15 of 15 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  frozen       19 of 19 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 1217 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14 ...

``frozen`` found no change in ports, pins, pin order, outline, clock tree,
placement and base layers, nor on V4 to V9, M5 to M9 and Pad. ``equiv``
proved all 23,835 registers' next states of the ECO's netlist equal to the
resynthesized RTL. The ECO's timing run passed ``slack`` and ``routing``
(no router violation, no open or short); ``antenna`` is not applicable,
because the kit has no antenna rules.

=====================================  ====================  ====================
Figure (run 21 layout)                 Before                Version ECO
=====================================  ====================  ====================
Setup at SS, mode func                 +56.3 ps              +56.3 ps
Hold at FF, mode func                  +5.6 ps               +5.4 ps
Setup at SS, mode shift                +1,098.4 ps           +1,098.2 ps
Hold at FF, mode shift                 +5.6 ps               +5.4 ps
Setup at SS into ``rsp_second[20]``    +188.6 ps             +118.1 ps
Hold at FF into ``rsp_second[20]``     +49.6 ps              +68.3 ps
Placed cells, cell area                124,868, 18,649 um2   124,868, 18,649 um2
Cells added, removed, resized, moved   -                     0, 0, 0, 0
Nets rerouted (frozen check)           -                     14, as stated
Layers changed                         -                     M1 to M4, V1 to V3
Wire length                            not run               1.4962 m, 253 um new
=====================================  ====================  ====================

The first four rows are sign-off's ``--only slack`` runs on each layout. The
rows for ``rsp_second[20]`` come from OpenSTA on each layout with sign-off's
own parasitics and the functional constraints. The worst path into the
register starts at ``state[2]`` in both layouts. Its QN net now also runs
about 37 um to the OA21 beside the register, so the flop's output is 21 ps
slower and the inverter after it 7 ps. The old data mux drives a longer wire
to the spare (10 ps), and the spare AO21 adds 29 ps. Every path that starts
at ``state[2]`` is about 28 ps slower, and none of them is the worst at
sign-off, whose setup slack stayed at +56.3 ps.
The worst hold endpoint, ``u_config.beat_data[61]`` from ``cfg_tdata[61]``,
lost 0.2 ps: its data arrival is the same within 0.01 ps, and its required
time fell by 0.2 ps, as did that of the next endpoints. What moved the
capture clock by that much was not traced.

The project checks that ``make signoff`` now runs on the ECO
(``scripts/signoff_extra.sh signoff/isopod_rss_eco.toml``) read the ECO's
layout, netlist, patched RTL and sign-off run. The clock report on sign-off's
parasitics gives the figures of run 21 unchanged (insertion 367.6 ps at SS and
252.2 ps at FF, skew 41.0 ps and 35.5 ps), all 16 scan chains shifted, and no
control output was unknown after reset on the patched RTL or on the ECO's
netlist. The path report failed at first, because it looked up the layout's
hash under ``6_final.def`` alone. It now takes the layout's own path and
passed (hold buffers 2.08% of cell area, 2.18% with the other HB cells).

Release 1.3 layout
------------------

The stage ran last on the release 1.3 layout itself, in the main build that
the release run rebuilt byte for byte (``6_final.def`` sha256
12cd074debbc..., commit 6aba6ca), with ``make eco-config-check eco-synth
version-eco NUM_CORES=6``. The stage took 70 s (``reports/runtimes.txt``).
The search took the same register, recipe and kinds of spare as on the run 21
layout, from two other modules, because the spares were placed anew:

.. code-block:: text

   Gate index_4_2  NOR2x1   spare_config_m4_nor2_2, module 17.3 um from the index anchor
   Gate index_0_1  NOR2x1   spare_config_m4_nor2_1, module 17.3 um from the index anchor
   Gate id_select  AO22x1   spare_config_m4_ao22_1, module 17.3 um from the index anchor
   Gate id_value   OA21x2   spare_slice1_m4_oa21_1, module 8.3 um from the register anchor
   Gate data_20    AO21x1   spare_slice1_m4_ao21_1, module 8.3 um from the register anchor
   nets rerouted: 14 of 14
   layers changed: M1 M2 M3 M4 V1 V2 V3
   other nets with changed wiring: 0

The router laid 225 um of new wire (51 um on M2, 100 on M3, 73 on M4) with
322 vias and no violation. The project's equivalence check on the ECO's
netlist against the patched RTL passed (exit 0) in the whole run below.

The whole sign-off of the ECO's configuration then ran on the main build
(``signoff run signoff/isopod_rss_eco.toml -j 6``, 4,875 s, beside release
1.3's hand-off and a CI run). Every check passed but ``record``, which has
no row for the new configuration yet:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 618 s
   PASS  equiv        6 of 6 items passed, 832 s
   PASS  bench        15 of 15 items passed, 1195 s
   PASS  slack        45 of 45 items passed, 1258 s
   PASS  gatesim      24 of 24 items passed, 3195 s
   PASS  drc          3 of 3 items passed, 4622 s
   PASS  mutants      2 of 2 items passed, 4852 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for isopod_rss_eco: run once with --record, and commit it
   SIGNOFF FAIL isopod_rss_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The command asks for one whole run with ``--record``, which did not fit in
the session, so ``signoff/pending`` lists ``isopod_rss_eco:record`` until
the release run of 1.3.1 writes the row. The ECO's figures against release
1.3 (run 24), both on sign-off's whole runs:

=====================================  ====================  ====================
Figure                                 Release 1.3           Version ECO
=====================================  ====================  ====================
Setup at SS, hold at FF, mode func     +42.9 ps, +9.3 ps     +42.9 ps, +9.3 ps
Setup at SS, hold at FF, mode shift    +1,089.7 ps, +9.3 ps  +1,089.7 ps, +9.3 ps
Cells added, removed, resized, moved   -                     0, 0, 0, 0
Nets rerouted                          -                     14, as stated
Layers changed                         -                     M1 to M4, V1 to V3
Wire length                            1,519,070.8 um        1,519,223.1 um
Power on the workload run              227.22 mW             227.22 mW
IR drop, worst rail                    2.31%                 2.31%
Clock slew at TT, skew, port spread    36.9, 45.5, 26.5 ps   36.9, 45.5, 26.5 ps
DRC markers outside stock rules        0                     0
Mutants caught, all and control        93.3%, 85%            93.3%, 85%
=====================================  ====================  ====================

The project checks on the ECO (``scripts/signoff_extra.sh
signoff/isopod_rss_eco.toml``) then ran. The clock slew check failed at
first, because the script handed it the release layout and the check looked
up that layout's hash in the ECO's run; it refused, as it must. Both faults
were fixed (the script passes the ECO's layout, and the check looks the hash
up under the layout's own path), and the check was run again alone:

.. code-block:: text

   clock-report   PASS   230 s  build/checks/isopod_rss_eco/clock-report.log
   path-report    PASS   391 s  build/checks/isopod_rss_eco/path-report.log
   clock-slew     FAIL     0 s  build/checks/isopod_rss_eco/clock-slew.log
   scan-sim       PASS     8 s  build/checks/isopod_rss_eco/scan-sim.log
   xprop          PASS     1 s  build/checks/isopod_rss_eco/xprop.log
   equivalence    PASS    48 s  build/checks/isopod_rss_eco/equivalence.log
   slew: PASS in 220 s (run again), worst 54.5 ps at SS, 52.0 at TT, 52.8 at FF, none over 60 ps

The whole ``scripts/signoff_extra.sh`` was not run again after the fixes.

Trials on a stand-in layout
---------------------------

The stage was built before release 1.3 had its spares, on the release 1.2
layout in which a throwaway script, which is not part of the project, put one
cell of each needed kind, tied like a spare module, in place of decap cells
about 8 um from the register. Four ways were tried:

1. The first recipe, with the nets that only gain a pin keeping their wires
   and M4 as the top layer. The router laid anew every kept net with wire
   above M4, and 12 nets changed on M1 to M7 and V1 to V6.
2. The same with M7 as the top layer. The kept wires still moved, and new
   nets took M5, so M5 to M7 changed again. Keeping wires gained nothing,
   so every changed net is now stripped and routed whole.
3. The plan's recipe from the QN values, every changed net stripped, M4 as
   the top layer: 13 nets (one spare module) on M1 to M4 and V1 to V3.
   Sign-off's frozen check passed with V4 and up held, and its goal for
   ``nets_rerouted``, then still at 12, failed at 13.
4. M3 as the top layer. Global routing stopped before routing anything:

   .. code-block:: text

      [ERROR GRT-0029] Pin g_slice\[0\].u_slice.g_cpl\[0\].u_ram.u_macro/rd_out[49] does not have geometries below the max routing layer (M3).

   The SRAMs' pins are on M4, so M4 is the lowest top layer that the router
   takes, and M4 stays out of the held masks.

On that layout the structural search for the OR2 of the index registers'
QN outputs also failed, because repair had turned that gate into a NAND2 of
the positive values. The script has since looked for every index net by its
function. On the stand-in, the equivalence check proved the patched netlist
equal to the patched RTL.

The checks of this run were each seen to refuse a bad input:
``scripts/eco_config.py --check`` with ``patience`` changed in the main
configuration (exit 1, with the diff), ``make eco-source`` with a patch whose
context no longer matches (``Hunk #1 FAILED``, exit 2), the splice with one
net of the patch left off its list (``wiring of nets outside the patch
changed: u_config._3313_``, exit 1), and the equivalence check with the
release RTL (above).

What is open
------------

- Release 1.3.1 is not made: no clean clone has run ``make signoff`` of both
  configurations, and ``make handoff`` builds the views of the release layout
  only, with no switch yet for the ECO's. The ECO's whole sign-off ran on the
  main build (section Release 1.3 layout).
- The patched unit bench of the configuration unit
  (``tests/unit/rss_config_tb.sv``) was not run, because no target runs it.
- The 0.2 ps of hold lost at ``beat_data[61]`` on the run 21 layout was not
  traced.
- The search checks that the register holds while its enable is low, but
  that refusal was not seen on a bad input.
