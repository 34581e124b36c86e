Run 10: clock gates in SLVT, and the global-route overflow read
=================================================================

Commit c8c9e7a (RTL at the freeze, f8ddeaa), 8 threads, slow and fast
corners, from the tree stage to GDS. The netlist, floorplan and placement are
those of run 06.

Clock insertion margin
----------------------

Run 06 reached its slowest sink at 370.7 ps at SS, 9.3 ps under the
Specification's limit of 380 ps. The latency breakdown (``make clock-path``,
which walks the five latest sinks back to the clock pin on the extracted
layout) showed that every one of them sat behind the staging queue's clock
gate, and that the gate was the slowest single stage on the way:

.. code-block:: text

   sink u_staging.g_queue[0].data[507]$_DFF_P_/CLK at 370.7 ps
     clk                          port                 cell    0.0  wire   22.0
     clkbuf_0_clk/Y               BUFx6f_ASAP7_75t_SL  cell   26.6  wire   12.8
     ...
     clkbuf_leaf_3_clk/Y          BUFx12f_ASAP7_75t_SL cell   23.9  wire   10.2
     u_staging.g_queue[0].u_gate.u_cell/GCLK  ICGx1_ASAP7_75t_R  cell  32.1  wire  0.1
     clkbuf_0_u_staging__02144_/Y BUFx8_ASAP7_75t_SL   cell   36.5  wire    5.6
     clkbuf_2_2__f_u_staging__02144_/Y  BUFx12f_ASAP7_75t_SL  cell  25.9  wire 14.0
     clkbuf_leaf_12_u_staging__02144_/Y BUFx6f_ASAP7_75t_SL   cell  33.9  wire  2.0
     total: cells 272.2 ps, wires 98.5 ps, 11 stages

The clock gates are instantiated as RVT cells behind their wrapper, while the
tree is built of SLVT buffers. Swapping that one gate to its SLVT twin on the
run 06 database moved the sink from 370.7 to 354.7 ps, and larger sizes of the
gate gained nothing more (ICGx2 353.8, ICGx3 355.7, ICGx5 360.2 ps). The tree
step now swaps all 189 gates to SLVT of the same size before the tree is
built, and the tree builder balances the rest of the tree to the faster
gated branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 10
   * - Insertion at SS, min / mean / max (ps)
     - 339.0 / 353.8 / 370.7
     - 319.1 / 330.6 / 350.5
   * - Skew at SS / FF (ps)
     - 31.8 / 27.2
     - 31.3 / 25.6
   * - Insertion at FF, max (ps)
     - 243.0
     - 229.3
   * - Margin to the 380 ps limit at SS (ps)
     - 9.3
     - 29.5
   * - Hold buffers, share of cell area
     - 4.57%
     - 4.72%
   * - SLVT share of cells
     - 5.09%
     - 6.51%
   * - Flow setup at SS / hold at FF (ps)
     - +41.4 / +8.9
     - +40.1 / +8.4
   * - Router violations
     - 0
     - 0
   * - Global-route overflow against adjusted capacity (tracks)
     - 1,164
     - 1,644

The figures above use the flow's own extraction. The hand-off clock report
(``make handoff``) reads the sign-off command's parasitics instead, which put
the run 06 tree's latest sink 6.4 ps later:

.. list-table::
   :header-rows: 1

   * - Hand-off clock report, sign-off parasitics
     - Run 06
     - Run 10
   * - Insertion at SS, max (ps) and margin to 380 ps
     - 377.1 (2.9)
     - 355.8 (24.2)
   * - Skew over all sinks at SS / FF (ps)
     - 34.1 / 30.8
     - 32.8 / 26.9
   * - Insertion at FF, max (ps)
     - 250.5
     - 233.6
   * - Latest group at SS
     - pointer file ``wclk``
     - 256x128 SRAMs

The sign-off command's slack and electrical checks on the run 10 layout
(``--only slack,electrical``) passed: setup +39.8 ps at SS and hold +6.7 ps at
FF, against +42.0 and +7.5 ps on the run 06 layout.

Both modes give the same clock figures, because the shift constraints change
only the port budgets. The latest sinks are now behind the write issuer's
spare data gate, whose 512 flops spread over 90 um west of the gate: its first
buffer drives 270 um of wire (24.4 ps). That is the next place to gain, and
was left alone because the margin is met.

Global-route overflow
---------------------

The global router leaves 1,644 tracks over its adjusted capacity (the
platform's 0.25 reduction on M2 to M7), against 1,164 in run 06, and reports
that every such gcell edge still has free tracks. Detailed routing is clean in
both. By layer, M6 holds 1,359 of them, M4 166, M2 116, M5 2 and M3 1. By
place (``make congestion-picture``, doc/congestion.png; doc/congestion_run06.png
is the same picture of run 06, drawn by the same script from a rerun of commit
6d78ca4 at 8 threads, which gave the same 1,164 tracks):

.. list-table::
   :header-rows: 1

   * - Place
     - Tracks over
   * - South row, x 160 to 320 um (the staging row's east half and its seam with the write issuer)
     - 1,149
   * - Middle band, x 120 to 240 um, above the staging row
     - 231
   * - North row, the slices' pin channels
     - 229

The nets on the overflowing edges are mostly the staging unit's and the write
issuer's, and the repair buffers between them. The staging macros block M1
to M4, and M5 and M7 run north-south, so east-west wires over the staging row
have M6 alone, where the 5.4 um power straps already take a share. The
1,024-bit read buses from the staging channels to the issuer at the east end
and the write data from the front end cross the row there. The swing from
1,164 to 1,644 came from the new tree alone, with the same placement, which
shows how near capacity M6 is over that row.

Two trials took the power grid's share of M6 down, each from synthesis to
detailed routing at 3 threads in a scratch folder, with only the M6 straps
changed. The placement differs from the 8-thread run at any change, so they
are compared with each other as much as with run 10:

.. list-table::
   :header-rows: 1

   * - M6 straps
     - M6 resource (tracks)
     - Overflow, total / M6
     - Router violations
   * - 0.288 um at 5.4 um (run 10, 8 threads)
     - 1,418,035
     - 1,644 / 1,359
     - 0
   * - 0.288 um at 10.8 um
     - 1,543,985
     - 917 / 808
     - 0
   * - 0.160 um at 5.4 um
     - 1,493,738
     - 1,130 / 992
     - 0

With 9% more M6 tracks the overflow fell by less than half and stayed on M6
over the same row, so the straps add to it but do not cause it. The cause is
the east-west demand over the staging row, and a fix lies in the floorplan: an
issuer beside the staging row rather than at its east end, or staging channels
that let the read buses leave north into the middle band. Neither trial was
taken into the flow, because neither removes the overflow and each would need
its IR drop checked. The overflow stays an open item.
