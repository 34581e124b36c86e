Isopod-RSS integration
======================

Isopod-RSS is placed in the network controller as one hard macro,
``isopod_rss``, on ASAP7. It runs on the single clock ``clk`` at 1.05 GHz
(952 ps at SS) and contains 33 SRAM macros. This guide gives what you need to
place the block and to join its pins, supplies, clock, reset and scan to the
controller. What the ports do is given in *Isopod-RSS interface*.

The figures come from release 1.7 (run 32), its layout and its release run.
A table or a sentence that names another run takes the figure from that run.
Positions are in um from the southwest corner of the die.

Outline
-------

The block is a rectangle with its long side east to west. Its core is the die
less 1.08 um on every side, and is derived in the specification
(Specification, section Outline).

=========================  ==========================================
Figure (run 32)            Value
=========================  ==========================================
Die                        368.28 x 246.24 um, 90,685.3 um2
Core                       366.12 x 244.08 um from (1.08, 1.08)
Core area                  89,362.6 um2
Utilization of the core    64.9%, routed
=========================  ==========================================

Pins
----

The block has 2,049 signal pins and two supply pins, ``VDD`` and ``VSS``, as
the DEF of the release 1.7 layout places them. Every signal pin is a rectangle
0.024 um wide that reaches 0.084 um into the die. Pins on the west and east
edges are on M4, and pins on the north and south edges are on M5. The pin
script also allows M6 and M7, but the layout put no pin on them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Stretch (um)
   * - Clock
     - ``clk``
     - 1
     - West
     - M4
     - y = 4.00
   * - Reset
     - ``rst_n``
     - 1
     - West
     - M4
     - y = 6.01
   * - Receive stream
     - ``rx_*``
     - 587
     - West
     - M4
     - y = 10.09 to 122.80
   * - AXI4 write address, data and response
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - 670
     - East
     - M4
     - y = 2.03 to 123.08
   * - AXI4 read address and data
     - ``m_axi_ar*``, ``m_axi_r*``
     - 604
     - East
     - M4
     - y = 123.18 to 244.24
   * - Configuration, responses and events
     - ``cfg_*``, ``rsp_*``, ``evt_*``
     - 152
     - North
     - M5
     - x = 62.89 to 122.70
   * - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 34
     - South
     - M5
     - x = 10.52 to 357.76

The stretch runs between pin centres. The west edge holds 589 pins, the east
edge 1,274, the north edge 152 and the south edge 34. The scan pins of each
chain are listed under Scan.

Routing layers
--------------

Signals inside the block route on M2 to M7. M1 carries the cells' own shapes
and the rails. The power grid uses M1, M2 and M5 to M9, and its M8 and M9
straps are the supply pins. The DEF of the release 1.7 layout holds no signal
wire or via above M7.

==========  =================================================  ===============================
Layer       In the block                                       Over the block at integration
==========  =================================================  ===============================
M1          Cell shapes, rails                                 Nothing
M2          Signals, rails                                     Nothing
M3          Signals                                            Nothing
M4          Signals, west and east pins, SRAM pins and rails   Nothing
M5          Signals, straps, north and south pins              Nothing
M6, M7      Signals, straps                                    Nothing
M8, M9      Supply straps, which are the supply pins           The chip's supply mesh only
==========  =================================================  ===============================

Route no chip signal over the block. The chip's M8 and M9 mesh may cross it on
the tracks of the block's own straps (see Power).

Clock
-----

``clk`` enters on the west edge, 4 um above the southwest corner, beside the
root of the clock tree. The tree is one balanced tree to every flop, clock
gate and SRAM clock pin. Its insertion delay from the pin is:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - 24,625 flop and SRAM clock pins
     - Hand-off clock report on sign-off's parasitics (no derates), run 32
     - 295.4 / 313.2 / 343.6
     - 193.1 / 212.4 / 233.8
   * - 24,588 register clock pins, the 67 spare flops included
     - Sign-off, run 32
     - 288.2 / 306.1 / 336.1
     - 189.7 / 208.4 / 229.5

In the release 1.7 tree the skew over all sinks is 48.2 ps at SS and 40.8 ps
at FF. The latest sink at SS, a flop, lies 36.4 ps under the 380 ps limit.

The port budgets count from the mean clock arrival of the block's own
registers. The constraints set every input and output delay against the
register whose clock arrives nearest the mean at every corner
(``-reference_pin``). In run 32 that was
``u_staging.g_end[31].entry[0]``, at 306.1 ps at SS. Balance the
controller's clock spine so that the partner registers of every port are
clocked at the block's mean arrival. The spine must therefore reach the
``clk`` pin earlier than those registers by the mean insertion delay at each
corner. The 2,129 registers at the block's ports lie within 14.7 ps of the
mean at SS (run 32, limit 47.6 ps). The latest of them,
``u_issuer.queue_line[5][33]``, is at 320.8 ps, and the latest register of
the block at 336.1 ps.

The constraints drive ``clk`` from a ``BUFx4_ASAP7_75t_L``. Both modes'
constraints limit the transition at every pin of the clock tree to 60 ps at
every corner (Specification, section Clock transition limit). The clock slew
check of run 32 read these worst transitions on sign-off's parasitics, the
same in both modes:

======  ==================  ===================  ===================
Corner  Any pin of the      Register clock pins  SRAM clock pins
        tree (ps)           (ps)                 (ps)
======  ==================  ===================  ===================
SS      55.9                40.8                 39.0
TT      50.7                35.0                 27.5
FF      49.6                33.2                 21.4
======  ==================  ===================  ===================

At every corner the worst pin is the input of a leaf buffer
(``clkbuf_leaf_27_u_staging__02144_``, a ``BUFx6f``) behind the clock gate of
a staging queue (``u_staging.g_queue[0]``), fed by a ``BUFx16f`` with 11
loads.

Port budgets
------------

Every input is registered at the pin and every output leaves from a register
(Interface, section Ports). The constraints give the partner's side of each
path the delays below, counted from the mean clock arrival. The block's side
has the rest of the period less the 30 ps setup uncertainty. Every minimum
input and output delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (ps)
     - Output delay (ps)
     - Block's side (ps)
     - Output load (fF)
   * - Receive stream
     - 380
     - 380
     - 542
     - 4
   * - AXI4 master
     - 520
     - 520
     - 402
     - 8
   * - Configuration, responses and events
     - 475
     - 475
     - 447
     - 4
   * - Scan in functional mode (40% of 952 ps)
     - 380.8
     - 380.8
     - 541.2
     - 4
   * - Every port in shift mode (40% of 10 ns)
     - 4,000
     - 4,000
     - 5,970
     - 8 on AXI4, 4 elsewhere

The partner has only its budget for its clock-to-output or setup, its own
logic and the wire between the blocks, so plan on a partner that registers
its side of each port as well. Every input, ``clk`` included, is driven in the
constraints by a ``BUFx4_ASAP7_75t_L`` with an ideal input transition. A weaker
driver, a slower edge or a larger load than the table's takes slack that
sign-off did not see.

The minimum delays of 0 assume that a partner output changes no earlier than
the block's mean clock arrival. The hold slack at the ports is small at FF
(see Figures from the views), so the partner must not be clocked earlier than
that. The constraints also take 10 ps of hold uncertainty, derate cells and
nets by 5%, and derate the SRAM macros by 10%.

Reset
-----

``rst_n`` is asynchronous and active low, and goes only to the block's
two-stage reset synchronizer. It must be held low for at least 4 cycles of
``clk`` (Interface, section Reset). From the moment it falls, every
``tready``, ``valid`` and ``ready`` output is low, so no transfer completes
while it is low. Counting the first rising edge of ``clk`` after ``rst_n``
rises as edge 1, the ready outputs can rise after edge 2, and the first
transfer on any port can complete at edge 3.

Assert ``rst_n`` together with the resets of the parser, the DMA engine and the
configuration agent. A reset of the block alone abandons its reads and writes
in flight, and responses to them must not arrive after it.

The constraints bound the path from the pin into the synchronizer at 952 ps
without clock latency, and drop its hold check. The release passed with
667.1 ps of recovery slack at SS (run 32), and the crossing check found the two
reset crossings into the synchronizer.

With ``scan_mode`` high the synchronizer is bypassed, and ``rst_n`` reaches the
reset logic directly. Set ``scan_mode`` before a test and hold it through the
test. In functional use it is 0. In the shift mode ``rst_n`` is timed like every
other input, and its removal slack was at least 66.7 ps, at FF (run 32).

Scan
----

The block contains 24,519 scan flops in 16 chains. The two synchronizer stages
stay plain flops, and so do the spare flops (see Spare cells). The chains are ordered by clock leaf once the clock tree
stands: the 16 chains take whole leaves from west to east, and chain i runs
from ``scan_in[i]`` north through the west half of its leaves and back south
through the east half to ``scan_out[i]``, so that consecutive flops share a
leaf wherever they can (1,183 leaf changes over the 16 chains, run 32). Both
pins of a chain lie on the south edge below its part of the die. The chains as traced
from the netlist of the release 1.7 layout (run 32):

=====  ===================  ====================  =======  ==========================
Chain  ``scan_in`` x (um)   ``scan_out`` x (um)   Flops    ``scan_out`` after a load
=====  ===================  ====================  =======  ==========================
0      10.524               12.492                1,532    Same as shifted in
1      33.516               35.532                1,532    Same as shifted in
2      56.556               58.524                1,533    Inverted
3      79.548               81.564                1,532    Same as shifted in
4      102.588              104.556               1,533    Inverted
5      125.580              127.596               1,532    Same as shifted in
6      148.620              150.636               1,533    Inverted
7      171.612              173.628               1,532    Same as shifted in
8      194.652              196.668               1,532    Same as shifted in
9      217.644              219.660               1,533    Inverted
10     240.684              242.700               1,532    Same as shifted in
11     263.724              265.692               1,533    Inverted
12     286.716              288.732               1,532    Same as shifted in
13     309.756              311.724               1,533    Inverted
14     332.748              334.764               1,532    Same as shifted in
15     355.788              357.756               1,533    Inverted
=====  ===================  ====================  =======  ==========================

``scan_en`` is at x = 181.164 um and ``scan_mode`` at x = 187.164 um. A full
load takes 1,533 shift cycles, or 15.3 us at the shift clock of 100 MHz.

ASAP7's scan flop (``SDFH``) has only a QN output, so every stage of a chain
inverts, and the links between the flops add no inversion. Where repair put
inverters on a link (17 links in the release 1.7 netlist), it put them in
pairs. Seen from the pins, a chain of 1,532 flops returns a bit at
``scan_out`` unchanged after 1,532 shifts, and a chain of 1,533 flops returns
it inverted. Inside a chain, flop k counted from ``scan_in`` captures the
shifted-in bit inverted k - 1 times, so neighbouring flops hold opposite
values. Pattern generation must take these
inversions from the netlist.

``scan_en`` drives the scan enable of every scan flop and opens every clock
gate. ``scan_mode`` only selects the reset bypass. In functional use both are
held at 0, and ``scan_out`` follows the last flop of each chain, so those pins
toggle. The shift mode is timed at a 10 ns period with ``scan_mode`` at 1 and
``scan_en`` free, so it times the shift paths, the capture paths and the
``scan_en`` network into all 24,519 SE pins and every clock gate, with inputs
4 ns and 0 ns after the mean clock arrival. From ``scan_en`` to the SE pins
the worst setup slack is 3,198.4 ps at SS and the worst hold slack 33.7 ps at
FF (76.0 ps at SS), as sign-off's timing of the shift mode gives them
(run 32). The functional mode holds ``scan_en`` at 0, so a change of
``scan_en`` must keep to the shift mode's input delays.

The shift of all 16 chains was simulated on the netlist of the release 1.7
layout (``make scan-sim``, run 32), and every chain passed. Sign-off's
equivalence check compares the netlist only with ``scan_en`` and
``scan_mode`` at 0, and leaves ``scan_out`` out.

Spare cells
-----------

The layout carries spare gates for fixes made in metal and vias only. They
are derived in the specification (Specification, section Spare cells). On
the release 1.7 layout they are:

=====================  ==================================================
Figure (run 32)        Value
=====================  ==================================================
Modules                67, 13 cells each, 871 cells in all
Modules by region      ``front`` 11, ``staging`` 8, ``slice0`` 9,
                       ``slice1`` 7, ``slice2`` 9, ``slice3`` 6,
                       ``issuer`` 14, ``config`` 3
Cell area              91.8 um2 (1.371 um2 a module)
Kinds in each module   2 ``INVx2``, 1 ``BUFx2``, 2 ``NAND2x1``,
                       2 ``NOR2x1``, 1 ``AO21x1``, 1 ``OA21x2``,
                       1 ``AO22x1``, 1 ``XOR2x1``, 1 ``DFFHQNx1``,
                       1 ``TIELOx1``, all ``_ASAP7_75t_L``
Names                  ``spare_<region>_m<n>_<kind>_<i>``, tie nets
                       ``spare_<region>_m<n>_tie``
Reach                  Every standard cell of the routed layout within
                       40 um (Manhattan) of a whole module, the farthest
                       at 35.8 um (run 32)
=====================  ==================================================

Every input of a spare is tied low through its module's ``TIELOx1``, every
output is open, and the spare flops are clocked from a leaf of the tree but
are on no scan chain. The hand-off netlists contain every spare, so a
netlist-level tool sees them as cells with tied inputs and open outputs.
They are marked dont_touch in the layout database. A fix must clear that on
the cells and tie nets that it changes.

Revisions
---------

Release 1.7 reads version 0x15 in the ``ID`` register, which its RTL sets
(Interface, section Registers). It has no metal revision. ``make handoff``
builds its views into ``build/handoff/``. The head of ``MANIFEST.txt`` names
the commit, the layout, the revision, the version as read from the RTL and
the sha256 of the layout, and the manifest lists the hash of every view.
Check each view against it before you take it.

Releases 1.3 and 1.3.1 (versions 0x10 and 0x11) are built from commit
18a74d2, and releases 1.4 and 1.4.1 (versions 0x10 and 0x12) from commit
4fe0f62. The version ECO that made release 1.4.1 is no longer built.

Power
-----

The supply pins are the block's own M8 and M9 straps. Each is 1.6 um wide, on
a pitch of 25.2 um, and ``VSS`` runs 3.2 um west of or south of ``VDD``. The
pitch is the one assumed for the chip's mesh (Floorplan, section Power grid).
Place the block so that its straps lie on the tracks of the chip's M8 and M9
mesh, and join the mesh to them.

=====  =====  ======  ======================  =====================
Net    Layer  Straps  Centres (um)            Extent (um)
=====  =====  ======  ======================  =====================
VDD    M9     15      x = 8.28 to 361.08      y = 1.071 to 245.169
VSS    M9     15      x = 5.08 to 357.88      y = 1.071 to 245.169
VDD    M8     10      y = 8.28 to 235.08      x = 1.08 to 367.20
VSS    M8     10      y = 5.08 to 231.88      x = 1.08 to 367.20
=====  =====  ======  ======================  =====================

Sign-off measured 227.4 mW on the release 1.7 layout, on the workload run
(``+test=workload``) in functional mode at TT, with ``clk`` at 952 ps. The
activity comes from a simulation without cell delays, so glitch power is left
out. Leakage is 4.5 mW of the total. The logic apart from the macros takes
30.1 mW, against 30.2 mW on the release 1.6 layout (run 31).

=====================  ==========
Part (run 32)          Power (mW)
=====================  ==========
SRAM macros            197.3
Sequential cells       15.6
Clock tree             9.7
Combinational cells    4.7
Total                  227.4
=====================  ==========

The macros' figure is the sum of two parts. Sign-off adds a fixed estimate per
macro, set in its limits (``power.macro_mw``), to what the macros' typical
Liberty states for the same run.

======================  =====  ==================  ===============  ========================
Macro                   Count  Estimate per macro  Estimates (mW)   Liberty, run 32 (mW)
======================  =====  ==================  ===============  ========================
``fakeram_256x128``     24     3.0 mW              72.0             71.3
``fakeram_256x64``      5      2.0 mW              10.0             14.8
``fakeregfile_128x64``  4      1.5 mW              6.0              23.1
All                     33                         88.0             109.3
======================  =====  ==================  ===============  ========================

Static IR drop adds level by level. The chip's own drop from its supply down
to the block's pins comes on top of the block's share below, so the chip's
budget must leave that share to the block. Sign-off held each net at its ideal
voltage over the whole length of its 15 M9 pin straps, took no source on M8,
and loaded the grid with each instance's power from the workload run (227.4 mW
at 0.7 V, run 32). The block's limit is 3% per rail.

=====  =========  ==============  ===============================================
Rail   Drop (mV)  Share of 0.7 V  Worst place (run 32)
=====  =========  ==============  ===============================================
VDD    15.6       2.23%           Slice 0's pointer file, at (50.836, 143.832)
VSS    16.2       2.31%           Slice 0's pointer file, at (50.836, 144.216)
=====  =========  ==============  ===============================================

What rests on estimates
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure or check
     - What it rests on
   * - Timing through the SRAM macros
     - Typical views only, derated by 10% in the constraints. The worst setup
       path at SS (+47.0 ps, run 32) starts at a pointer-file output.
   * - Power and IR drop of the SRAM macros
     - What their typical Liberty states, plus the fixed estimates per macro
   * - Switching activity
     - A simulation without cell delays, so glitch power is left out
   * - DRC
     - The kit's deck on a draw of 185 of the die's 925 windows in each
       sign-off run. Markers in the rules that stock blocks break too are not
       judged, 15 rules in the draw of run 32. The release run of release 1.7
       (run 32) judged a draw of its layout, and five draws of the run 12
       layout judged 447 windows (run 15). None found a marker outside the stock rules. The macros are
       black boxes, taken as their LEF pins.
   * - LVS
     - The kit has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device.
   * - Antenna
     - Not checked, because the kit has no antenna rules
   * - Parasitics
     - One set of RC rules serves the slow and the fast corner
   * - Clock crossings
     - Searched in both modes with ``scan_en`` and ``scan_in`` taken as 0
       (run 32). The 8,594 paths of ``rst_n`` through the bypass into the
       registers in the shift mode are listed with a reason and not verified.

Open items
----------

These are the open items of the project's status as they stand after run 32.

.. list-table::
   :header-rows: 1

   * - Item
     - Run
   * - DRC runs on a draw of 185 of 925 windows and leaves the markers of the
       stock rules unjudged (15 rules in run 32). On the run 12 layout five draws judged 408 of the 642
       windows that hold standard cells and few of those over the macros.
       LVS traces metal and vias only. Timing, power and IR drop through the
       macros rest on their typical views (see above).
     - Runs 15 and 32
   * - Five mutants survive (extractor VLAN bound, slice 0 ``ring_back``
       reset value, two staging read details, a write error on a slice-1 ring
       that is not Enabled). Proofs show that each changes no output of its
       unit, the last under the assumption that no write error reaches a
       Disabled ring, and sign-off counts them as survivors.
     - Runs 09 and 18
   * - The clock tree is one balanced tree with the SRAM clock pins on the
       register tree, not the planned hand-built trunk and H-tree. On the
       release 1.7 layout it meets both targets, with 36.4 ps to spare on
       insertion delay at SS, more than the aim of 19 ps, and 11.8 ps on
       skew.
     - Run 32
   * - Global routing reports 377 tracks over its adjusted capacity (249 on
       M6), most of them at the top of slice 2's completion channel in the
       north row, and 320 at the end of the stage, although detailed routing
       is clean.
     - Run 32
   * - With write responses delayed 300 cycles the bench measures 83 frames
       per 1,000 cycles. Plan the controller's write response time with this
       in mind (Specification, section Write issuer).
     - Bench, run 08
   * - Flat timing across a hierarchy does not apply, because the block is
       one level.
     - Run 08

Figures from the views
----------------------

``make handoff`` writes the abstract (LEF), a timing model of mode ``func`` at
SS, FF and TT (Liberty), the netlists, the sign-off parasitics and constraints,
and the clock report of the release into ``build/handoff/``. Read with a
generated top in the timer, with an ideal clock at ``clk``, zero input slew
and the functional constraints' loads, the views of the release 1.7 layout
give a die of 368.28 x 246.24 um with 2,051 pins and these figures (run 32):

=====================================  ==========  ==========  ==========
Figure                                 SS          FF          TT
=====================================  ==========  ==========  ==========
Clock latency, early / late (ps)       269.9 /     181.2 /     212.6 /
                                       332.8       228.8       264.2
Receive stream inputs, worst setup /   131.2 /     40.1 /      69.7 /
hold requirement (ps)                  245.7       177.4       197.7
AXI4 write data outputs, clock to      413.1 to    263.9 to    317.4 to
output (ps)                            581.3       403.1       465.0
AXI4 read address outputs, clock to    460.1 to    286.7 to    348.6 to
output (ps)                            616.5       374.2       454.4
Configuration response outputs,        474.3 to    292.6 to    356.8 to
clock to output (ps)                   577.9       347.4       418.5
Events outputs, clock to output (ps)   479.9 to    306.0 to    370.1 to
                                       576.4       369.8       439.6
=====================================  ==========  ==========  ==========

The model's latency is the tree's own from an ideal pin with the constraints'
derates, so it reads lower than the clock report, which starts at the pin's
driving cell without derates. ``build/handoff/integration_figures.txt`` lists
every interface, and ``integration_figures.tsv`` every port. A port with no
arc to ``clk`` in mode ``func`` (scan enables held by case analysis, inputs that
the block does not read, outputs that it ties) has no figure.

The port slacks of sign-off on the release 1.7 layout in functional mode
(run 32), each the worst over the ports of its row, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - Receive stream, inputs
     - +84.9
     - +41.6
     - +280.2
     - +9.7
   * - Receive stream, output
     - +228.5
     - +246.6
     - +370.4
     - +121.1
   * - AXI4 write channels, inputs
     - +73.5
     - +51.3
     - +189.8
     - +24.5
   * - AXI4 write channels, outputs
     - +108.3
     - +109.6
     - +197.2
     - +52.2
   * - AXI4 read channels, inputs
     - +107.7
     - +60.7
     - +223.8
     - +14.0
   * - AXI4 read channels, outputs
     - +73.5
     - +154.7
     - +224.8
     - +71.7
   * - Configuration, responses and events, inputs
     - +130.2
     - +42.6
     - +263.7
     - +11.1
   * - Configuration, responses and events, outputs
     - +157.9
     - +168.1
     - +277.0
     - +79.6
   * - Scan, inputs
     - +226.9
     - +54.5
     - +386.0
     - +19.0
   * - Scan, outputs
     - +294.5
     - +110.5
     - +413.8
     - +52.3

At SS the worst input setup paths do not end at a plain port register. They
end at the enable of the write data buffer's clock gate under
``m_axi_wready`` (+73.5 ps), and at the receive registers that hold the
position of the highest ``rx_tkeep`` bit, found by a tree six levels deep
(+84.9 ps). On the configuration interface, the worst output setup path
starts at the second stage of the reset synchronizer, which forces the valid
and ready outputs low. On the receive stream it starts at the skid buffer's
valid register (``u_rx.skid_valid``), and on the AXI4 channels at an output
register (``m_axi_awaddr[15]`` and ``m_axi_araddr[37]``).
