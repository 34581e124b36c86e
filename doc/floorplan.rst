Floorplan
=========

Isopod-RSS is laid out as one flat block on ASAP7. The core is a rectangle of
about 3:2 with its long side east to west, filled to 62% by the macros and the
standard cells together. The macros stand in two rows of 84 um along the north
and south edges, and the slice logic fills the band between them. The clock
enters at the southwest corner. The settings are in ``flow/config.mk``, and the
scripts that place the pins, macros, taps, power grid, scan chains and spare
cells, build the clock tree, size its drivers and repair the routed layout are
in ``flow/``.

Core size
---------

The core is sized from the synthesized netlist. Synthesis writes the macro
area, the standard-cell area and the area that the scan flop swap adds
(each DFFHQN becomes the SDFH of the same drive, 0.073 um2 larger). The
variable block under ``Floorplan`` in ``flow/config.mk`` derives the core
from these figures as follows:

#. The core area is the sum of the three areas over 0.62.
#. The width is the square root of 1.5 times that area, but at least the
   width of the north row, rounded up to 1.08 um.
#. The height is the area over the width, but at least two macro rows and a
   middle band of 60 um, rounded up to 2.16 um (eight rows of 0.27 um, on the
   M4 track pitch of 0.048 um).
#. The die is the core with 1.08 um on every side.

The north row sets the least width. It holds 16 macros of 256x128, each
16.72 um wide, or 310 placement sites (16.74 um). Eight pin channels of at
least 10 um lie between the facing pairs, so the row needs 347.84 um. Two
rows of 84 um and the middle band need 228 um of height.

The first synthesis of the full RTL gave these figures:

=====================================  ============
Figure                                 Value
=====================================  ============
Macro area (33 macros)                 38,342 um2
Standard-cell area after synthesis     15,045 um2
Area added by the scan flop swap       1,724 um2
Core area at 62%                       88,889 um2
Least width (north row)                347.84 um
Least height (two rows and the band)   228 um
Core                                   366.12 x 244.08 um
Die                                    368.28 x 246.24 um
Utilization at the floorplan           61.8%
=====================================  ============

Rows
----

Every 256x128 and 256x64 macro has all its pins on one long edge (on M4),
with the clock pin at one end of that edge. Two macros face each other across
a pin channel, so that both sets of pins open into the same channel, and
stand back to back with their neighbours. Each macro is turned so that its
clock pin lies at the end of its edge nearest the middle band, where the
clock tree runs.

=========================  ===========================================  ===============
Row                        Contents, west to east                       Orientation
=========================  ===========================================  ===============
North (84 um)              Slice 0 to slice 3, each with its two        R180 west of a
                           descriptor-cache macros and then its two     channel, MX east
                           completion-line macros, in facing pairs
Middle band                Each slice's ring configuration macro        MX (pins west),
                           (256x64) and pointer register file           R180 (pins east)
                           (128x64), back to back under the seam
                           between its descriptor and completion pairs
South (84 um)              Indirection macro beside the clock root,     MY west of a
                           front end logic, the eight staging macros    channel, R0 east;
                           in four facing pairs (banks 0 and 4, 1 and   indirection MY
                           5, 2 and 6, 3 and 7), and the write issuer
=========================  ===========================================  ===============

The north channels take what the core width leaves over the macros, up to
12 um. The staging channels are 14 um
(``STAGING_CHANNEL_UM``), wider than the least of 10 um, because each pair
puts two full pin edges into one channel and the macros block M1 to M4, so
that every wire leaving a channel sideways runs on M6 over the macros. With
10 um channels, global routing overflowed on M6 in the middle of the staging
row.

Each staging channel holds the two banks that store one 128-bit slice of the
beat, bank k of the even beats and bank k + 4 of the odd beats. Each queue
entry loads a whole beat from one half, so the queue registers of a slice
sit at the mouth of that slice's channel, and only the queue's 512-bit output
runs east to the write issuer, a quarter of it from each channel. The write
data of a slice likewise ends in one channel. With the banks of one half side
by side, as in the first layouts, all 1,024 read bits of the row ran east
over the macros on M6 to the queue, and global routing left 1,170 tracks of
overflow over the row's east half. With the pairing the row keeps 116 (run 12).

The indirection macro stands 12 um from the west edge of the core, so
that the clock root and the receive registers have room between it and the
pins. Of the south row's width that the macros leave, 60% lies west of the
staging row for the front end and 40% east of it for the write issuer.

Every macro's west edge lies on a multiple of 0.432 um, which is on both the
site grid (0.054 um) and the M5 track grid (0.048 um). Each macro is moved
east to the next such place, and the ring configuration macro west, so a
channel can be up to 0.38 um wider than its setting. At other offsets between
the tracks the router found no access to some pins on a macro's edge, and
which macro was hit changed with every shift of the rows (about 500
violations at slice 2's pointer file, then 87 at its completion channel).
The north channels are sized to leave room for these moves (11.5 um in the
current layout).

Macros that stand back to back have at least one site between them. A
macro is 16.72 um wide, which is no whole number of sites, so abutting them
on the site grid would leave 0.02 um between their M4 obstructions, less
than the M4 spacing of 0.024 um.

The middle-band macros hang from the north row, under the two macros at the
seam of each slice. Their pins face the mouths of the descriptor and
completion channels, which stay open, and the rest of the band is left to the
slice logic.

Every macro is placed on the site grid and the row grid, and is marked FIRM.
The macro script finds each macro by its master and by the unit names in its
instance path, never by a full name.

Pins
----

============================================  ==============  ========================
Ports                                         Edge            Stretch
============================================  ==============  ========================
``clk``, ``rst_n``                            West            4 and 6 um from the south
``rx_*``                                      West            South half
``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``     East            South half
``m_axi_ar*``, ``m_axi_r*``                   East            North half
``cfg_*``, ``rsp_*``, ``evt_*``               North           West third
``scan_in[i]``, ``scan_out[i]``               South           Strip i of 16, 2 um apart
``scan_en``, ``scan_mode``                    South           Middle
============================================  ==============  ========================

Signal pins use M4 and M6 on the west and east edges and M5 and M7 on the
north and south edges. Signals route on M2 to M7, and M8 and M9 carry only the
supplies.

Power grid
----------

=======  =========================  ==========  ==========
Layer    Use                        Width (um)  Pitch (um)
=======  =========================  ==========  ==========
M1, M2   Rails on the cell rows     0.018       0.54
M5       Straps over cells, macros  0.12        5.4
M6       Straps over cells, macros  0.288       5.4
M7       Straps                     0.544       10.8
M8, M9   Straps, the supply pins    1.6         25.2
=======  =========================  ==========  ==========

The macros' M4 rails join the M5 straps above them. The vias between M6 and
M7 use a cut pitch of 0.08 um and those between M8 and M9 one of 0.114 um,
because the default via arrays break the kit's via spacing rules there. The
M8 and M9 pitch of 25.2 um is the assumed pitch of the chip's mesh, to which
the block's supply pins are joined at integration.

Taps and scan
-------------

Tap cells stand every 25 um in each row and at both ends of every row,
including the short rows in the pin channels. After the floorplan, every
DFFHQN flop becomes the SDFH of the same drive and threshold; its SE pin goes
to ``scan_en``. The two stages of the reset synchronizer have asynchronous
clears and stay plain flops. After the first global placement, the scan flops
are cut into 16 strips of equal count from west to east. Chain i runs from
``scan_in[i]`` north through the west half of strip i and back south through
its east half to ``scan_out[i]``, so each chain starts and ends beside its
pins. The SDFH cells have only QN, so every stage of a chain inverts.

Right after the stitch, still in the global placement stage,
``flow/spare_cells.tcl`` places the spare modules (Specification, section
Spare cells). Setup repair after placement adds buffers, some of them far out
along the port nets at the die's edge, and ``flow/spare_topup.tcl`` then
builds a module for every standard cell that is still more than 36 um from
one, on the nearest free sites within that reach. Sites under a macro, a
fixed cell or a blockage are not free. A cell that global placement left over
a macro is judged at the macro's nearest edge, where legalization will put
it, and macros that abut count as one. On the release 1.7 layout (run 32) the
first step placed 64 modules of 13 cells and the second added 3, 67 in all.
Their flops are plain ``DFFHQNx1`` cells and stay off the chains.

Once the clock tree stands, ``flow/scan_order.tcl`` stitches the chains again
by clock leaf, before hold repair. A link between flops under one leaf net
needs almost no hold margin, and a link between two leaves needs margin
against their skew. The flops are grouped by the net on their clock pin, the
16 chains are filled from west to east with whole leaves (a leaf is split only
where a chain reaches its length, which stays that of the first stitch), and
each chain runs north through the west half of its leaves and back south
through the east half, nearest flop first within a leaf. Each chain keeps its
pins, and buffers that the old links left without a load are removed.

Clock tree
----------

The clock tree is built in the clock tree stage by ``flow/clock_tree.tcl``
and completed by ``flow/post_cts.tcl``. It is one tree from the ``clk`` pin at
the southwest corner to every flop, clock gate and SRAM clock pin:

#. Before the tree is built, the 37 SRAM clock pins (``clk`` of the 256x128
   and 256x64 macros, ``wclk`` and ``rclk`` of the pointer files) are taken off
   their nets. Left on, they get a macro tree of their own, which clocks the
   SRAMs well before the flops around them.
#. Each of the 187 clock gates is moved to the mean location of the
   registers that it clocks, and legalized. The placer leaves a gate beside
   its enable logic, and a branch that runs out to a distant gate and back
   made the gate's registers the latest sinks of the tree.
#. The tree builder builds one tree for the whole clock with a skew limit of
   40 ps (``CLOCK_MAX_SKEW``), and balances the branches behind the 187 clock
   gates against the ungated ones. With a limit of 15 ps the builder kept
   about 40 ps as a reserve for routing and balanced every branch to the
   latest, so on the first layouts of the release 1.7 RTL the tree came out
   later than the insertion target allowed (376.5 ps at SS on the flow's
   extraction), and 40 ps spends part of the 60 ps of skew that the
   specification allows to keep the insertion down. Its buffers are SLVT
   (``CLOCK_BUFFER_CELLS``), because with LVT buffers the far corner was
   reached only after about 420 ps and with RVT buffers after about 530 ps
   (estimated before routing). Clock wires are estimated with the figures
   fitted over the extracted clock nets (``flow/layer_rc.tcl``), and not
   with the platform's value, which is about twice their resistance.
#. Each SRAM clock pin then gets a buffer of its own beside the pin, of the
   same cell as the leaf buffers, fed from the net above one of the eight
   nearest leaves of its own branch (the one fed earliest). The SRAM is so
   clocked at the same depth as the flops beside it.
#. The drivers of the clock nets are then sized to the clock transition
   limit (``flow/clock_drivers.tcl``). A driver whose loads read over 48 ps,
   80% of the limit, on the placement's estimate is stepped up one size, and
   a ``BUFx24`` gets a twin beside it that takes the farther half of its
   loads. At global route only drivers over the 60 ps limit itself are
   sized, and the repairs run again (Specification, section Clock transition
   limit).
#. The upper levels of the tree, those nets that reach no register or macro,
   are routed on M6 and M7 at twice the spacing (``flow/global_route.tcl``).
   A rule of twice the width was tried too, but the router wrote 16 mm of
   that wire back at the least width, because the cuts under it would have
   had to be as wide as the metal.
#. After detailed routing, the routed wires are extracted, and every load of
   the tree over 93% of the limit is mended with a repeater halfway along a
   wire longer than 40 um, or else with a larger driver or a twin
   (``flow/post_detail_route.tcl``). The changed nets are then routed again,
   and the step repeats until no load is over 93%, in up to three rounds. In
   a later round a load of a twin, or of a driver grown earlier, gets a
   repeater whatever its wire, because a twin beside its driver keeps the
   long wires to the far loads. The estimates before routing read some long
   clock wires up to 14% faster than sign-off. On the release 1.7 layout
   the first round stepped up the clock gate of a staging queue, gave one
   ``BUFx24`` driver a twin and added 3 repeaters, and the second added 6
   repeaters on the loads of the twin (run 32).

An own trunk to the centre of the block with an H-tree of 16 taps, and the
tree builder run on the tap nets and the gated nets, was tried first. The
builder then balances every listed net on its own, so the tap trees ended
between 182 and 420 ps, and a later balancing step could not close the
difference. Kept as fixed cells under a tree built for the whole clock, the
trunk and H-tree put the insertion delay at 546 to 573 ps. Neither met the
targets, so the tree is now the builder's, with the SRAMs on it as above.

The hand-off clock report times the routed tree on sign-off's extracted
wires without derates. On the release 1.7 layout, in functional mode, it
gives these figures (run 32). The shift mode reads the same.

==========================  ================  =========  ================  =========
Sinks                       SS latency (ps)   SS skew    FF latency (ps)   FF skew
==========================  ================  =========  ================  =========
Flops (24,588)              295.4 to 343.6    48.2       193.1 to 233.8    40.8
256x128 SRAMs (24)          311.3 to 333.2    21.9       204.2 to 224.6    20.4
256x64 SRAMs (5)            311.8 to 318.0    6.1        204.8 to 220.7    15.9
Pointer file clocks (8)     314.1 to 327.1    13.1       207.5 to 220.9    13.4
All flops and SRAMs         295.4 to 343.6    48.2       193.1 to 233.8    40.8
==========================  ================  =========  ================  =========

Both corners meet the limits of 380 ps and 60 ps. The latest sink at SS is
a flop behind one of the write issuer's clock gates, 36.4 ps under the
insertion limit, and the skew over all sinks leaves 11.8 ps. On the flow's
own extraction the project's clock report reads 343.2 ps and 47.6 ps at SS
(run 32).

Routing
-------

Signals route on M2 to M7. Global routing leaves a quarter of every layer's
tracks for the detailed router, and reports as overflow the edges whose use
exceeds the rest. In the current layout no edge lacks real tracks, and the
detailed router closes without violations, which took the macros on the
track grid and the gaps between back-to-back macros (see Rows).

Every stage estimates wires with the resistance and capacitance per layer
that sign-off's extraction gives (``flow/layer_rc.tcl``, fitted over the
extracted nets of the run 12 layout), so that the global-route estimate lies
within 10 ps of sign-off on 99 of sign-off's 100 worst setup endpoints and 88
of its 100 worst hold endpoints (run 19). On the release 1.4 layout the
global-route estimate was within 10 ps on 44 of the setup endpoints and 99 of
the hold endpoints (run 29), and it was measured on none of the release 1.5,
1.6 and 1.7 layouts. The repair margins that follow from the gap left
are derived in the specification (Specification, section Repair margins).

Run 32, the layout of the current flow and of release 1.7, gave these
figures (slack with the 5% derates, setup at SS, hold at FF where both corners
are loaded, from the stage logs and reports):

==========================  ==========  ========  ==========  =====================================
Stage                       Setup (ps)  TNS (ps)  Hold (ps)   Notes
==========================  ==========  ========  ==========  =====================================
Placement, after repair     +29.4       0         -10.0       ideal clock, 24 hold buffers, 3 spare
                                                              modules added
Clock tree, after repair    +40.8       0         +10.0       no leaf driver over its aim, 21 upper
                                                              drivers left at the builder's sizes
                                                              (one at 64.6 ps), no gate lifted,
                                                              3,833 hold buffers
Global route, after repair  +43.7       0         +10.0       8 drivers sized, 4 of them twice, 11
                                                              beside them and 2 twins, 1,599 and
                                                              then 164 more hold buffers
Finish (extracted)          +41.7       0         +9.8        9 clock repeaters, a gate stepped up
                                                              and 1 twin after detailed routing,
                                                              no slew or load misses
==========================  ==========  ========  ==========  =====================================

The setup repair after placement also buffers the ends that miss hold on the
ideal clock, at the SRAM data pins. The hold at the finish is that of a scan
link between two data registers of the write channel
(``u_issuer.u_w.main_data[126]`` to ``main_data[80]``). Global routing left an
overflow of 377 tracks over the adjusted capacity (249 on M6), 371 after the
repairs and 320 after the clock drivers were sized and the repairs ran again,
against 488, 395 and 343 in run 31. About two thirds of the 377 lie in the
north row, most of them at its top in the mouth of slice 2's completion
channel, where 190 lie between x = 245 and 260 um. About a fifth lie in the
south row, along the south edge beside the third staging channel (x = 243 to
246 um) and over the easternmost south macro, and the rest beside the middle
row's macros, most of them at slice 2's and slice 1's
(``doc/congestion.png``). The detailed router closed with no violations, also
after the clock repair, so no net was routed again for violations left.

The ``eco`` target takes the finished layout, times it on extracted wires at
both corners and, where setup, hold, slew or capacitance fails, repairs it,
routes the changed nets again and streams a GDS of its own
(``build/flow/results/7_eco.*``). Where nothing fails, it writes the layout
unchanged, so that a run without changes is safe.

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF and ``flow/config.mk`` and
checks the utilization, the free space of at least 10 um in front of every
macro's pins, the facing pairs and the slice order of the rows, the macro
orientations, the pin edges, the routing layers, the 16 scan chains and the
spare cells. For the spares it counts the modules of each region, checks the
cells and masters of every module, the tie net on every input, the clock of
each spare flop and the open outputs, and holds every standard cell within
``SPARE_DISTANCE_UM`` of a whole module. It reads the spare settings from
``flow/config.mk``, as the flow does. It prints each check as it runs and
exits with 1 on any miss. Give it ``--floorplan`` for a DEF from before the
stitching and the spares.
