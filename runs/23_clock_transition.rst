Run 23: clock transition limit
==============================

Release 1.2 set no transition limit on the clock path. With the limit of
60 ps derived in the specification (Specification, section Clock transition
limit), ``make clock-slew`` on the release 1.2 layout and its sign-off
extraction found 22 tree cell inputs over it at SS, at the far ends of six
long upper nets of the tree, the worst at 81.5 ps on the input of
``clkbuf_2_4__f_u_staging__02145_``. Every register and SRAM clock pin was
under it (44.7 ps and 38.4 ps at SS). This run puts the limit into the
constraints of both modes and the flow's, and builds the tree to meet it at
SS. The later attempts carry the spare cells of run 21.

The rise of release 1.2
-----------------------

Sign-off's clock slew figure (register clock pins at TT) rose from 32.8 ps in
release 1.1.1 to 37.6 ps in release 1.2. The rise is one leaf net. In release
1.2 ``g_slice[1].u_slice.fill_held_slot[66]`` hangs on
``clknet_leaf_0_g_slice_1__u_slice__02287_``, driven by a BUFx12f in the pin
channel at x = 159 um. The leaf has 13 loads, 7 in its own channel and 6 in
the next channel east (x = 206 to 208 um), across two SRAMs. The router took
it over the macros, 83 um in all (46 um on M6, 19 um on M7) against a
bounding box of 54 um, with 17.6 fF. The six far flops see 37.6 ps at TT and
41.8 ps at SS, the near ones 17.7 to 20.5 ps. In release 1.1.1 the same flop
sat on a BUFx12f leaf with 5 loads, 11.2 fF and 59 um of wire, at 13.1 ps,
and the east channel had a leaf of its own.

The tree builder accepted the leaf because its estimate put the far pins at
30.1 ps, under its 37.5 ps aim at the leaves. The same estimate with the
clock wire figures of run 12 gives 30.2 ps, so the new wire figures (run 19)
did not make the leaf look better. The placement differs: six of the gate's
flops sit alone at the far end, against two in release 1.1.1. The scan
restitching played no part, because all 1,856 clock nets have the same pins
in ``4_cts.def`` and ``6_final.def``. The run 19 tree also has fewer, larger
leaves (1,344 leaf buffers against 1,444), which raised the median register
slew by 2.8 ps at TT but not the worst pin. These figures were read from the
two released layouts and their sign-off extraction; neither tree was rebuilt
to confirm the cause.

The check
---------

``make clock-slew`` (``scripts/clock_slew.tcl``, run by ``make signoff``
after the sign-off command) reads the limit from the one
``set_max_transition ... -clock_path [all_clocks]`` line of each mode's
constraints, traces the tree from ``clk`` through buffers and gates to every
register and SRAM clock pin, and reads the slew at every pin of it on the
newest sign-off run's extraction, in modes func and shift at SS, TT and FF.
It fails on a pin over the limit, on constraints with no such line or more
than one, on a layout that is not the one that sign-off extracted, and on a
missing file. ``make check-cases`` gives it constraints with the limit lowered
to 30 ps and constraints with the line twice; on the release 1.2 run it
refused both:

.. code-block:: text

   slew: MISS 189 register clock pins over 30 ps in func TT, worst 37.6 ps at g_slice[1].u_slice.fill_held_slot[66]$_DFF_P_/CLK
   slew: MISS 286 tree cell inputs over 30 ps in func TT, worst 73.6 ps at clkbuf_2_4__f_u_staging__02145_/A
   slew: MISS 34 tree cell outputs over 30 ps in func TT, worst 36.9 ps at clkbuf_0_g_slice_2__u_slice__02287_/Y
   slew: FAIL 3 misses, report in .../clock_slew_lowered/run/slew.txt
   slew: FAIL isopod_rss_func.sdc has 2 clock transition limits, not exactly one
   cases: clock slew refused both

Attempts
--------

Each attempt was built with ``make final`` from a clean ``build/`` or from the
stage that changed. Slews are the worst over every pin of the clock tree at
SS on the flow's own extraction, which read the release 1.2 layout 1.3 ps
under sign-off's extraction at the worst pin. Latency is the tree builder's
estimate after the tree; overflow is that of the first global route (tracks);
setup is the flow's finish report at SS.

=========  ===========================================  ===============  ===========  =======  ========
Attempt    Change                                       Latency, skew    Worst slew   Setup    Overflow
=========  ===========================================  ===============  ===========  =======  ========
Run 19     No limit (release 1.2)                       346.1 to 360.8,  80.2         +38.8    461
                                                        14.7
A          Limit in the constraints                     368.8 to 383.1,  55.4         +24.4    508
                                                        14.3
B          A, leaves held at 37.5 ps                    385.6 to 397.9,  not read     +40.7    not read
                                                        12.3
C          B, BUFx16f and BUFx24 for the tree           340.8 to 352.1,  66.1         +43.4    468
                                                        11.3
D          C, drivers sized after the tree (aim 51 ps)  as C             65.6         +57.0    524
E          D, one sizing round at global route (54 ps)  as C             61.7         +57.9    524
F          E, up to three rounds at global route        as C             59.4         +58.6    524
G          F, a twin among the far loads of a BUFx24    as C             104.5        +58.9    524
H          G with the twin beside its driver, spares    348.3 to 368.5,  57.4         +19.3    614
                                                        20.2
I (kept)   Aim 48 ps after the tree; at global route    as H             54.5         +35.1    512
           only drivers over 60 ps, then repair again
J          Aim 45 ps after the tree, none at global     as H             not read     +32.5    615
           route
=========  ===========================================  ===============  ===========  =======  ========

Left to the limit, the tree builder aims its leaves at 0.77 of it (46.2 ps)
instead of the libraries' 37.5 ps, and keeps every upper net under 60 ps by
adding levels: two in A and three in B, 22 to 37 ps later than run 19, which
would miss the insertion limit. With BUFx16f and BUFx24 allowed (C) the trunk
keeps its ten levels and the latency falls under that of run 19.

What the builder leaves over the limit comes from later steps. In C the
worst pins were the inputs of the SRAM clock buffers, which the flow hangs on
the nets above the leaves after the tree (66.1 and 64.1 ps), the leaves of the
staging buffer's gate (63.3 ps) and one leaf of the main tree (61.8 ps).
``flow/clock_drivers.tcl`` now reads the slew at every load of every clock
net and steps the driver of a slow net up one size. A driver that is already
a BUFx24 gets a twin beside it, fed from its own input, that takes the
farther half of its loads, so that no sink changes depth. A twin placed among
its far loads (G) left its own input at 104.5 ps.

The placement estimate reads the upper clock nets, which are routed on M6 and
M7 at double spacing, up to 30% faster than they route: the leaves of the
write issuer's gate read under 51 ps in D and came out at 65.6 ps. Sizing on
the global routes catches them, but it runs after the repairs, and at 90% of
the limit it resized 28 drivers and cost 20 ps of setup (H). The kept flow
(I) sizes after the tree at 80% of the limit (19 drivers and 3 twins), and on
the global routes only where they read over the limit itself (7 drivers),
after which the repairs run again. Aiming lower after the tree (J) resized 42
drivers with 9 twins, and overflowed by 615 tracks.

Kept layout
-----------

Attempt I is commit 6aba6ca, ``6_final.def`` sha256 12cd074debbc9e2d... It
carries the spare cells of run 21, here 67 modules and 871 cells, since the
placement that they are spread over changed with the constraints. On the
flow's own extraction (``make clock-report``):

.. code-block:: text

   worst insertion delay               362.6 ps   limit 380 ps, margin 17.4 ps (func SS flops)
   worst skew within a group            44.9 ps   limit 60 ps, margin 15.1 ps (func SS flops)
   hold buffers (HB*, hold*) of area    2.74%   limit below 7%
   SLVT cells of 127201                 8.66%   limit 32%
   utilization of the core             64.43%

The worst clock-tree pin at SS reads 54.5 ps, on the input of a leaf of the
staging buffer's gate. Cells 127,201 and cell area 18,848.1 um2 (125,882 and
18,697.4 um2 in release 1.2), wire 1.519 m (1.502 m). Sign-off's figures for
this layout are those of release 1.3 (run 24).

Missed or unchecked
-------------------

Against the goals set for release 1.3 from release 1.2, the flow's figures
of the kept layout miss four:

- Insertion 362.6 ps against at most 361 ps. Run 21 saw the spare cells alone
  take the latest sink from 352.2 to 361.5 ps; the tree here is no later.
- Skew 44.9 ps against under 45 ps, so sign-off's extraction may put it over.
  The sizing and twins after the tree move branches that the builder had
  balanced; the builder itself reported 20.2 ps with the spares.
- Hold buffers 2.74% of cell area against at most 2.5%, which follows from
  the skew.
- Overflow 512 tracks against at most 469. Most of it lies along the south
  edge at x = 225 to 325 um, y = 0 to 20 um, beside the write issuer's data
  registers and its gates' clock nets. The figure moved from 468 to 524 when
  only seven drivers were sized after the tree (C to D), and reached 614 and
  615 in H and J, so it follows the placement's small changes more than the
  tree's. It was not traced further.

Attempt B's overflow and slews, and J's slews and clock report, were not
read. The twin names (``clock_twin_N``) are made in the flow and are not
stable from one layout to the next.
