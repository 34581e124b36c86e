Run 21: spare cells
===================

The layout had no spare cells, so no fix could be made in metal and vias
alone. The flow now places 61 spare modules of 13 cells right after global
placement and the scan stitch (``flow/spare_cells.tcl``), every standard cell
within 40 um of a whole module, as derived in the specification
(Specification, section Spare cells). The floorplan check holds the placed
layout to the plan.

Both layouts were built with ``make final NUM_CORES=4`` from an empty
``build/``, and the second build with spares (below) redid placement
onward. The layout without spares is commit 5fed099, rebuilt in a folder of
its own. It gave the ``6_final.def`` of run 19 exactly (sha256
6ae64549...), so its figures are those of run 19.

Flops swapped to RVT
--------------------

In the first build the spare flops were left free of dont_touch, as the tree
builder needs. Setup repair after placement resizes every cell, and swapped
all 61 spare flops to ``DFFHQNx1_ASAP7_75t_R`` (``3_place.def``), which the
floorplan check refused:

.. code-block:: text

   FAIL  every module holds its 13 cells: ... 1 DFFHQNx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L, not ['config_m1', 'config_m2', 'front_m1']

Every spare cell is now dont_touch from the start. ``flow/clock_tree.tcl``
frees the spare flops just before the tree is built, and ``flow/post_cts.tcl``
keeps them again before the repairs after the tree. In the second build all
793 spares reached ``6_final.def`` with their masters, every input on its
module's tie net, and every spare flop on a leaf of the tree. The tree builder
counted 23,896 sinks, 61 more than before, and put some of the spare flops
of the write issuer and the staging buffer on leaves of their own.

Figures
-------

Flow figures are setup at SS and hold at FF from the stage logs (the
repairs' last rows and ``6_finish.rpt``), with both corners loaded.
Utilization counts the macros and taps with the cells. The clock report is
``make clock-report`` on ``6_final.def`` over all flops and SRAM clock pins
in mode ``func``, once with the flow's extraction and once with the
parasitics of sign-off's timing run (``CLOCK_SPEF_DIR``), as the hand-off
clock report of run 19 read them.

=======================================  =======================  =======================
Figure                                   Without spares (run 19)  With spares
=======================================  =======================  =======================
Spare modules, cells, area               0                        61, 793, 83.6 um2
Cells, cell area at placement            117,801, 17,889.6 um2    118,352, 17,949.4 um2
Utilization of the core at placement     63.36%                   63.43%
Cells, cell area, routed                 125,882, 18,697.4 um2    124,868, 18,648.9 um2
Utilization of the core, routed          64.26%                   64.21%
Overflow at global route, after repair   461, 387 tracks          435, 336 tracks
Setup, hold after the tree               +41.8 ps, +10.0 ps       +40.7 ps, +10.0 ps
Setup, hold at global route              +27.5 ps, +10.2 ps       +32.8 ps, +10.0 ps
Setup, hold at the finish (extracted)    +38.8 ps, +9.5 ps        +41.3 ps, +0.3 ps
Setup, hold at sign-off                  +42.2 ps, +8.7 ps        +56.3 ps, +5.6 ps
Hold buffers after the tree, at GR       3,731, 1,886             3,840, 1,065
Tree: sinks, latency, skew (builder)     23,835, 346.1 to         23,896, 341.6 to
                                         360.8 ps, 14.7 ps        355.5 ps, 14.0 ps
Clock buffers                            1,629, 268.1 um2         1,290, 235.5 um2
Insertion, skew at SS (clock report)     352.2 ps, 32.8 ps        361.5 ps, 38.0 ps
Insertion, skew at FF (clock report)     235.1 ps, 26.1 ps        246.3 ps, 33.1 ps
Hold buffers, SLVT share (clock report)  2.50%, 8.70%             2.18%, 8.03%
Insertion, skew at SS (sign-off SPEF)    356.5 ps, 34.0 ps        367.6 ps, 41.0 ps
Insertion, skew at FF (sign-off SPEF)    238.1 ps, 26.6 ps        252.2 ps, 35.5 ps
=======================================  =======================  =======================

The spares take 0.094 points of the core. The other differences are of the
kind that any change of the placement brings, because the tree was built
anew around 61 more sinks and the repairs after it went other ways, but two
of them take margin. The latest sink, a 256x128 SRAM's clock pin, now
arrives at 367.6 ps on sign-off's parasitics, 12.4 ps under the 380 ps limit
against 23.5 ps in run 19, and under the aim of 19 ps that run 19 met. The flow's finish reads hold at +0.3 ps on
``cfg_tdata[61]`` into ``u_config.beat_data[61]``, an input path that global
route estimated at 10 ps or more. Sign-off's timing check (``--only slack``)
reads +5.6 ps on the same endpoint and passes, 3.1 ps less than run 19.

Checks
------

On the placed layout (``make check-floorplan``):

.. code-block:: text

   Spare cells
     pass  793 spare cells named spare_<region>_m<n>_<kind>_<n>
     modules by region: front 13, staging 6, slice0 8, slice1 3, slice2 4, slice3 8, issuer 17, config 2
     pass  61 spare modules, at least 2 in each of the 8 regions
     pass  every module holds its 13 cells: 2 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L
     pass  every spare input on its module's tie cell, flop clocks on the clock tree, outputs open
     pass  every module's cells within 4 um of its centre
     pass  117559 standard cells within 40 um of a whole module (farthest 36.7 um)
   FLOORPLAN CHECK PASSED

``make check-cases`` applies ``tests/cases/spares_issuer_moved.sed`` to
``early.def``, which moves the write issuer's 17 modules to the southwest
corner. The check refused it, and all 10 bad inputs were refused:

.. code-block:: text

   cases: floorplan check on the placement with spares_issuer_moved.sed applied
   Spare cells
     modules by region: front 13, staging 6, slice0 8, slice1 3, slice2 4, slice3 8, issuer 17, config 2
     FAIL  117559 standard cells within 40 um of a whole module (farthest 117.7 um), not 10991 such as ['_09618_', '_09632_', '_09633_']
   FLOORPLAN CHECK FAILED: 1 of its checks
   cases: 10 of 10 bad inputs refused

A first run of ``make check-cases`` did not finish. A process outside the
project took 48 GB, and the kernel's out-of-memory killer ended that run's
equivalence and abstract steps and the run itself. The figures above are
from the second run.

``make scan-sim`` passed on the netlist of ``6_final.odb``: 16 chains of
1,489 and 1,490 flops, traced and shifted, and no spare flop on a chain.
``make equivalence`` proved that netlist equal to the RTL (exit 0). That
netlist, written by ``tools/write_netlist.tcl``, holds all 793 spares and
their 61 tie nets, and so do both netlists that the hand-off's abstract
script wrote in ``make check-cases`` (``isopod_rss.v`` and
``isopod_rss.pg.v``), because the cells that they leave out are only the
physical ones.
Sign-off's logic checks passed without an entry for the spares:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 102 s
   SIGNOFF PARTIAL isopod_rss (not signed off): 2 passed; not run: ...

What is open
------------

- On the finished layout 14 hold buffers lie beyond 40 um of the nearest
  module, up to 42.0 um. Repair put them into the strip east of the north row,
  where no cell stood when the spares were placed. The check holds the
  placed layout, where the farthest cell is 36.7 um away.
- The configuration unit's response data registers have one module within
  2 to 26 um (``slice1_m3``), and the next at 37 to 50 um. A fix that needs
  more gates than one module holds reaches past ``D``.
- The insertion delay leaves 12.4 ps to its limit, under the aim of 19 ps.
  The skew of 41.0 ps at SS stays under its limit of 60 ps. What in the new
  tree made the SRAM branch later was not traced.
- At 40 um a spare at the edge of its reach adds about 58 ps, 6.1% of the
  period (Specification, section Spare cells).
- Only sign-off's structure, equiv and slack checks ran on this layout. The
  whole sign-off, the record and the hand-off views were not renewed, so the
  integration guide's figures stay those of run 19.
