Run 28: a balanced clock tree for release 1.4
==============================================

Run 26 traced most of release 1.3's clock spread to steps taken after the
tree builder's tree: the driver sizing after the tree stepped
``clkbuf_4_0_0_clk``, head of the west half, from BUFx8 to BUFx12f, the SRAM
join put two SRAM buffers on the net above the write-response gate's leaf,
and that gate, ``u_issuer.u_b.u_main_gate``, rides a register leaf. This run
builds the fixes into the clock scripts, lays the block out again from the
same netlist and placement, and moves the version ECO onto the new layout.
The RTL (frozen at f8ddeaa) and the testbench are unchanged.

Changes
-------

``flow/post_cts.tcl`` and ``flow/clock_drivers.tcl`` now do the following
after the tree:

- Only drivers of leaf nets (nets that clock registers or SRAMs directly) are
  sized to 80% of the 60 ps clock-path limit. The upper drivers over that aim
  keep the builder's size and are listed with their slew. Global routing
  sizes them only where its estimate reads over 60 ps, and an upper driver
  then grows with the upper buffers beside it on the same net.
- The registers on port paths are found by tracing from the ports through
  logic (2,101 registers under 7 gates). A port register's gate that hangs at
  the level of the register leaves is lifted onto the net above its leaf
  buffer where that brings its registers nearer the mean of all registers and
  delays the net's other loads by 2 ps at most.
- Each SRAM clock buffer joins the net above one of the 8 nearest leaves. A
  net that already holds an SRAM buffer or feeds a clock gate is used only
  where none of the 8 is free. Each free net is tried in turn, and the join
  that clocks the SRAM earliest is kept, with twice the delay that it adds to
  the net's other loads and four times any slew over the aim added to it.

``flow/place_repair.tcl`` said that hold waits for the tree, but the setup
repair after placement inserts hold buffers itself (28 in run 23, at the SRAM
data pins, with the ideal clock), even when asked for setup alone. The
placement stage holds no hold margin (the flow's ``HOLD_SLACK_MARGIN`` is not
passed to it), and trying to hold it back failed with an unset variable. The
comment now says what the step does.

Attempts
--------

Each attempt ran the flow from the release 1.3 placement, which no change
touches (``3_place.def`` sha256 48752fc5...). The figures are those of the
hand-off clock report (``make clock-report``) on the flow's own extraction,
mode ``func``; the overflow is that of the first global route.

=====  =====================================================  ======  ======  ======  ======  =====  ======  ========
Run    Change against attempt 1                               SS ins  SS skw  FF ins  FF skw  Hold   SLVT    Overflow
=====  =====================================================  ======  ======  ======  ======  =====  ======  ========
1      The changes above                                      373.1   39.9    256.9   34.5    2.60%  9.31%   558
2      SRAM buffers tried on up to 8 free nets among the      374.5   44.5    255.9   36.5    2.82%  8.72%   639
       24 nearest, and on the 8 nearest where none keeps
       the slew under the aim; the trial slew counts the
       new buffer's input
3      Attempt 2, and every gate whose registers lie over     381.7   47.2    261.5   38.1    2.88%  10.09%  642
       10 ps after the mean tried for a lift
4      Attempt 1's 8 nearest nets in two passes, with the     376.6   46.5    262.7   44.2    2.40%  7.44%   572
       trial slew counting the new buffer's input
5      Attempt 4, and at global route the buffer above a      374.4   44.0    264.1   45.6    2.41%  7.43%   572
       grown driver or a twin grows a step too
6      Attempt 1 with the trial slew counting the new         376.0   44.0    262.4   42.7    2.69%  9.95%   689
       buffer's input
7      Attempt 1's scripts in a fresh copy, synthesis         same    same    same    same    same   same    same
       included
=====  =====================================================  ======  ======  ======  ======  =====  ======  ========

Insertion (ins) and skew (skw) are in ps over flops and SRAM clocks; hold is
the share of cell area in hold buffers, SLVT the share of cells. Release 1.3
read 366.7, 45.9, 252.3 and 36.9 ps on sign-off's extraction.

The first try of attempt 2 took SRAM buffers to nets up to 24 leaves away,
and the estimate read 152 ps at the input of ``clkbuf_9_21__f_clk``. Its trial
had not counted the slew at the new buffer's own input, only at the net's
other loads. It was stopped at global route. Attempt 4 and attempt 6 count it.
Both came out worse than attempt 1, and so did attempt 5, for a reason that
the trial slew does not explain. In attempts 4 to 6 the global-route estimate
read 84 to 94 ps on ``clkbuf_3_0__f_u_issuer_u_w__00521_``, a net of 200 um
on M6 and M7 in the write issuer's gated branch along the south edge, where
the overflow lies. Sizing it from BUFx12f to BUFx24 behind a BUFx6f left the
write issuer's data registers last, at 376.0 to 376.6 ps. In attempt 1 that
net was not sized, and the latest sinks are the staging queue's
``g_queue[0].data`` registers at 373.1 ps (12 stages, the gate's branch
behind a twin made at global route). The layout follows small changes in the
SRAM joins through the congestion that global routing meets there, so the
attempts differ by more than their changes.

Attempt 7 rebuilt attempt 1 from synthesis to GDS in another folder and gave
the same ``6_final.def`` (sha256 a663c419...). The committed scripts are
attempt 1's, and ``make final`` on the main build gave the same file. In
them the trial of an SRAM join reads the slew at the net's other loads, not
at the new buffer's input. The 8 nearest nets left every join at 48.5 ps or
less at the net's loads on the estimate, and no clock pin is over the limit
on the extraction (next section).

Attempt 1 on sign-off's extraction
----------------------------------

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks ran on attempt 1
(``--only``, in ``build/signoff/a1``). ``slack`` passed 45 of 45 items and
``electrical`` 13 of 13. ``clocks`` had not finished after 25 minutes and was
stopped, so its port-register figure was computed from the ``sink`` rows of
``timing/MODE/CORNER/sta.tsv`` (the mean of all 23,902 register clock pins)
and the port registers of release 1.3's ``audit.tsv``, the way run 26 read
them, which gives release 1.3's 26.5 ps exactly. The whole sign-off of the
record run gives the check's own figures.

=====================================  =============  =============  ============
Figure                                 Release 1.3    Attempt 1      Goal
=====================================  =============  =============  ============
Setup at SS, func                      +42.9 ps       +62.7 ps       +35 ps
Hold at FF, func                       +9.3 ps        +7.9 ps        +8 ps
Insertion at SS, FF                    366.7, 252.3   375.4, 259.7   361, 252.3
Skew at SS, FF                         45.9, 36.9     38.6, 34.8     36, 36.9
Port-register spread, func SS          26.5 ps        17.1 ps        21 ps
Port-register spread, func FF, TT      19.3, 22.1     14.9, 15.9
Hold buffers, share of cell area       2.64%          2.60%          2.64%
SLVT, share of cells                   8.66%          9.31%          9%
Global-route overflow                  512            558            512
=====================================  =============  =============  ============

The spread is still set by ``u_issuer.u_b.main_data``, at +17.1 ps. The lift
of its gate would have put it at -13.8 ps on the estimate against +10.6 ps
left, so the gate stayed on its leaf. The spare gate ``u_b.u_spare_gate``
was lifted (+11.4 to -4.7 ps). No SRAM buffer joined a net that feeds a
gate where a free net was near; 12 of the 37 SRAM pins had none free among
their 8 nearest nets.

The tree is slower than release 1.3's. The mean register arrival at SS is
343.5 ps against 332.8 ps, because the upper drivers keep the builder's
sizes: ``clkbuf_4_0_0_clk`` stays BUFx8, as run 26 proposed, and with it the
whole west half is about 11 ps later. Skew fell by 7 ps, but insertion rose
by 9 ps at SS and is 4.6 ps under the specification's 380 ps. The worst hold
is an input, ``rx_tdata[156]`` into ``u_rx.skid_data[156]``, against its port
budget's reference register, at +7.9 ps.

Version ECO on the new layout
-----------------------------

``make version-eco`` with the patches of revision 1.4.1 (ID version 0x12,
``rsp_second[21]``) found the same register mux, hold enable and five spares
as on release 1.3's layout, but the splice report read ``layers changed: M1
M2 M3 M4 M5 V1 V2 V3 V4``. The hold enable ``u_config._3189_`` runs on M5 in
the new layout, and so does every other net of its logic (``net6944``,
``net29768`` and ``net6945``, wired up to M5 and M7). The patch stripped its
wires and routed it again on M1 to M4, which removed its M5 shapes.

The ECO now keeps the wires of a net that only gains pins and is wired above
the patch's layers, and routes a branch from its pin nearest to the new ones
(``u_config._6002_/A1``) to the spare's input, with the net's own wires held
as fixed shapes of the same net. The splice adds the branch to the kept
wires. With that the report reads:

.. code-block:: text

   u_config._3189_    21  M1 M2 M3 M4 M5 V1 V2 V3 V4 M1 M2 M3 M4 M5 V1 V2 V3 V4 M1 M2 M3 V1 V2
   nets rerouted: 14 of 14
   layers changed: M1 M2 M3 M4 V1 V2 V3
   other nets with changed wiring: 0

The router's report of that session lists 38 markers on the held net, each a
short between its held wires and a pin that the session had taken off it, or
a minimum area on one of its held pieces of M1. They belong to the session
alone: in the spliced layout those pins are on the net again, and the wires
are the release layout's. The routing session itself ended with 0
violations. Sign-off's ``frozen`` check of the ECO configuration passed 19 of
19 items on the spliced layout (``--only frozen``), and its DRC and routing
checks judge it in run 29.

The ECO netlist is equivalent to the patched RTL (eqcheck, ``Verdict:
EQUIVALENT (exit 0)``). ``make version-eco-case`` on the new layout refuses
the bad input:

.. code-block:: text

   [ERROR FLW-0058] u_config._3314_ does not hold the register while u_config._3189_ is low
   eco case: refused

Goals missed
------------

After six attempts the layout of attempt 1 misses these goals, each with the
best figure of any attempt:

- Insertion at SS: 375.4 ps on sign-off's extraction (goal 361 ps), and
  373.1 ps at best on the flow's. Keeping the upper drivers at the builder's
  sizes, which brought the skew down, makes the whole tree later. The builder
  leaves 348 to 368 ps on its own estimate before any step of ours.
- Insertion at FF: 259.7 ps (goal 252.3 ps), for the same reason.
- Skew at SS: 38.6 ps (goal 36 ps), set by the staging queue's gated branch.
- Hold at FF: +7.9 ps on an input (goal +8 ps).
- SLVT: 9.31% of cells (goal 9%); attempts 4 and 5 read 7.4% with worse
  clocks.
- Overflow: 558 tracks (goal 512), along the south edge as in release 1.3.

Not checked
-----------

- The effect of each change alone was not measured, since the attempts show
  that the layout does not follow small changes in a stable way.
- The port-register spread of attempt 1 came from sign-off's arrivals, not
  from its ``clocks`` check; the record run gives the check's own figure.
- The global-route estimate of the latest sink and of the SRAM-pin hold was
  measured in run 29, not here.
