Run 26: port-register spread
============================

Sign-off's ``clocks`` check holds the clock arrival of every register on a
port path to within 5% of the period of the mean arrival over all register
clock pins, at every corner in both modes. Each arrival is taken midway
between the pin's early and late arrival. Its figure ``port_skew_ns`` is the widest such gap. It was
13.2 ps in release 1.2 (run 20) and 26.5 ps in release 1.3 (run 24). The bar
is 47.6 ps in mode ``func`` and 500 ps in mode ``shift``, as the check's items
print it, so release 1.3 keeps 21.1 ps. Run 24 gave the bar as 30 ps. This
run finds which registers set the figure, where they hang on the tree and why
they moved. Nothing in the flow, the RTL or the layouts was changed.

What was read
-------------

The arrivals come from the whole sign-off runs of both releases (runs 20 and
24), the ``sink`` rows of ``timing/MODE/CORNER/sta.tsv``, and the port
registers from the ``port_register`` rows of ``audit.tsv``. The release 1.3
run's SPEF equals that of its hand-off run but for the date. The branches
were traced in OpenROAD sessions, one corner each, on each release's
``6_final.def`` with its sign-off SPEF and ``effective.sdc``, at SS and FF.
At every one of the 23,835 and 23,902 register clock pins these sessions
gave sign-off's arrival to within 1 fs. The tree stage of release 1.3 was run again in a scratch
folder from its ``3_place.odb`` with ``CTS_SNAPSHOTS=1``. It rebuilt
``4_1_cts.odb`` exactly (same sha1), and kept the tree as the builder left it,
before the SRAM join, the scan order and the driver sizing of
``flow/post_cts.tcl``.

The check's items:

.. code-block:: text

   release 1.2
   port_skew/shift/SS/clk  0.013205 ns (at most 0.5), g_slice[3].u_slice.cpl_hash[21]$_DFFE_PP_/CLK at 0.3416, mean 0.3284; 0 of 9249 port registers over
   port_skew/func/SS/clk   0.011331 ns (at most 0.0476), u_issuer.u_w.spare_data[233]$_DFF_P_/CLK at 0.3397, mean 0.3284; 0 of 2123 port registers over
   port_skew/func/FF/clk   0.010011 ns (at most 0.0476), u_rx.main_data[502]$_DFFE_PP_/CLK at 0.231, mean 0.221; 0 of 2123 port registers over
   release 1.3
   port_skew/func/SS/clk   0.026525 ns (at most 0.0476), u_issuer.u_b.main_data$_DFF_P_/CLK at 0.3593, mean 0.3328; 0 of 2121 port registers over
   port_skew/func/FF/clk   0.019321 ns (at most 0.0476), u_issuer.u_b.main_data$_DFF_P_/CLK at 0.2459, mean 0.2266; 0 of 2121 port registers over

A whole sign-off run remade on the main build from the same release 1.3
layout (``6_final.def`` sha256 12cd074d...) printed the same items, 26.5 ps
on ``u_b.main_data`` in both modes.

In release 1.2 the figure came from mode ``shift``, where ``rst_n`` makes
``cpl_hash[21]`` a port register. In release 1.3 the write-response register
``u_issuer.u_b.main_data`` sets it in both modes and at every corner, and is
also the latest register of the block.

Registers
---------

Arrivals are in ps, with the gap to the mean in parentheses. The leaf is the
buffer that drives the register, or the clock gate's leaf where a gate
drives it directly.

.. list-table::
   :header-rows: 1

   * - Register
     - Port
     - Leaf in 1.2
     - Leaf in 1.3
     - SS, 1.2
     - SS, 1.3
     - FF, 1.2
     - FF, 1.3
   * - ``u_issuer.u_b.main_data``
     - ``m_axi_bresp[0]``
     - ``clkbuf_leaf_43_clk``, then ``u_issuer.u_b.u_main_gate``
     - ``clkbuf_leaf_212_clk``, then the same gate
     - 322.3 (-6.1)
     - 359.3 (+26.5)
     - 216.2 (-4.8)
     - 245.9 (+19.3)
   * - ``u_issuer.u_w.main_data[56]``
     - ``m_axi_wdata[48]``
     - ``clkbuf_leaf_14_u_issuer_u_w__00521_``
     - ``clkbuf_leaf_6_u_issuer_u_w__00521_``
     - 329.2 (+0.8)
     - 357.2 (+24.4)
     - 223.2 (+2.3)
     - 242.3 (+15.7)
   * - ``u_issuer.u_w.main_data[240]``
     - ``m_axi_wdata[232]``
     - ``clkbuf_leaf_5_u_issuer_u_w__00521_``
     - ``clkbuf_leaf_6_u_issuer_u_w__00521_``
     - 325.7 (-2.6)
     - 357.1 (+24.4)
     - 218.6 (-2.4)
     - 242.3 (+15.7)
   * - ``u_staging.g_queue[2].data[174]``
     - ``scan_in[15]`` (1.3 only)
     - ``clkbuf_leaf_59_u_staging__02146_``
     - ``clkbuf_leaf_33_u_staging__02146_``
     - 328.0 (-0.4)
     - 355.4 (+22.6)
     - 217.9 (-3.1)
     - 241.9 (+15.3)
   * - ``g_slice[3].u_slice.cpl_hash[21]``
     - ``rst_n`` (mode ``shift``)
     - ``clkbuf_leaf_203_clk``
     - ``clkbuf_leaf_250_clk``
     - 341.6 (+13.2)
     - 339.7 (+6.9)
     - 228.7 (+7.8)
     - 232.4 (+5.8)
   * - ``u_issuer.u_w.spare_data[233]``
     - ``scan_out[11]`` (1.2 only)
     - ``clkbuf_leaf_17_u_issuer_u_w__00522_``
     - ``clkbuf_leaf_8_u_issuer_u_w__00522_``
     - 339.7 (+11.3)
     - 337.3 (+4.5)
     - 226.0 (+5.0)
     - 228.1 (+1.5)
   * - ``u_rx.main_data[502]``
     - ``rx_tdata[502]``
     - ``clkbuf_leaf_127_clk``
     - ``clkbuf_leaf_154_clk``
     - 334.9 (+6.6)
     - 332.9 (+0.1)
     - 231.0 (+10.0)
     - 226.1 (-0.5)
   * - Mean of all register clock pins
     -
     -
     -
     - 328.4
     - 332.8
     - 221.0
     - 226.6

The scan order changed the chains' ends, so ``data[174]`` is a port register
in release 1.3 only and ``spare_data[233]`` in release 1.2 only.

The branch of ``u_b.main_data`` in release 1.3, from the clock port down,
with the arrival at each cell's output at SS in ps:

.. code-block:: text

   clkbuf_0_clk               BUFx12f   20.5
   clkbuf_1_0_0_clk           BUFx12f   51.2
   clkbuf_2_0_0_clk           BUFx12f   81.5
   clkbuf_3_0__f_clk          BUFx12f  121.1
   clkbuf_4_1__f_clk          BUFx24   158.2
   clkbuf_leaf_2_clk          BUFx24   193.3
   clkbuf_6_9__f_clk          BUFx4    234.0
   clkbuf_leaf_14_clk         BUFx16f  257.8
   clkbuf_leaf_25_clk         BUFx16f  287.3
   clkbuf_9_31__f_clk         BUFx12f  314.7
   clkbuf_leaf_212_clk        BUFx4    346.9
   u_issuer.u_b.u_main_gate   ICGx1    359.3

The two ``u_w.main_data`` registers and ``data[174]`` share the first six
cells and leave at ``clkbuf_leaf_2_clk`` and ``clkbuf_4_1__f_clk`` for the
write issuer's ``u_w.u_main_gate`` and the staging queue's
``g_queue[2].u_gate``. In release 1.2 ``cpl_hash[21]`` hung on
``clkbuf_leaf_0_clk``, ``clkbuf_4_12_0_clk`` (a BUFx4 with 9 loads) and
``clkbuf_9_34__f_clk``, whose output net also carried three SRAM clock
buffers.

Cause
-----

Three things moved the figure, two of them after the tree was built.

The mean came earlier. The driver sizing after the tree stepped
``clkbuf_4_0_0_clk`` from BUFx8 to BUFx12f. That cell heads the west half of
the tree, 10,996 of the 23,902 sinks. The registers above hang on its
sibling ``clkbuf_4_1__f_clk``. Put back to BUFx8 in a session on the release
1.3 extraction, the west half arrives 11.5 ps later at SS (325.9 to
337.4 ps), the rest of the tree 0.6 ps earlier (338.6 to 338.0 ps), and the
two lie within 0.6 ps of each other:

====================================  =========  =========================  =========
Release 1.3 at SS, routed wires       Mean (ps)  Port spread (ps)           Skew (ps)
====================================  =========  =========================  =========
As built                              332.8      26.5, ``u_b.main_data``    45.5
``clkbuf_4_0_0_clk`` back to BUFx8    337.7      21.0, ``u_b.main_data``    34.1
All 15 sized drivers back             337.3      21.4, ``u_b.main_data``    35.9
The 5 sized at global route back      332.7      26.6, ``u_b.main_data``    45.5
====================================  =========  =========================  =========

The 15 drivers are the 10 sized after the tree and the 5 at global route,
each put back to the size it had before. At FF they give 17.2 ps against
19.3 ps. With the BUFx8 the worst slew on that net is 48.8 ps at SS and
41.6 ps at TT on the extraction, under the 60 ps limit. The placement
estimate of the builder's tree read 48.3 ps at ``clkbuf_5_0__f_clk/A``, just
over the 48 ps aim after the tree, so the driver was stepped up. The three
twins were not undone in these sessions, and none of them sits on the
branches above.

The write-response gate rides on a register leaf. In release 1.3 the tree
builder gave ``u_b.u_main_gate`` a BUFx4 leaf of its own beside the register
leaves of ``clkbuf_9_31__f_clk``. The gate's clock pin arrives at 347.1 ps at
SS, with those registers (344.5 to 347.6 ps), and the gate adds 12.2 ps. In
release 1.2 the builder fed both ``u_b`` gates from one leaf, 19.9 ps before
the mean, which the gate's delay brought back to -6.1 ps. The spare gate
``u_b.u_spare_gate`` went the same way (+15.5 ps at SS, was -5.6 ps). On the
placement estimate of the builder's own tree ``u_b.main_data`` was already
9.8 ps after the mean. After the tree, ``flow/post_cts.tcl`` joined two SRAM
clock buffers (``macro_clock_buffer_25`` and ``_36``) to
``clknet_9_31__f_clk``. On the placement estimate that net went from 4 to 6
loads, the slew at the input of ``clkbuf_leaf_212_clk`` from 18.8 to 38.2 ps,
and ``u_b.main_data`` came 13.1 ps later.

The long east branches came out slower than estimated. ``u_w.u_main_gate``
is driven from ``clkbuf_leaf_2_clk``, a BUFx24 68 um away, and sees 49.8 ps
of slew at SS. The builder clustered ``main_data[56]`` and ``[240]`` at
x = 238 to 241 um with seven flops at x = 279 to 282 um under
``clkbuf_leaf_6_u_issuer_u_w__00521_``, 41 um from the pair, which arrive
5 ps after the seven. The staging gate at x = 231 um clocks ``data[174]`` at
x = 328 um through four buffers, one of them a BUFx24. These registers lay
10.6 ps (``main_data[56]``) and 6.3 ps (``data[174]``) after the mean on the
placement estimate of the builder's tree, and 18.9 and 17.1 ps on the
extraction with ``clkbuf_4_0_0_clk`` at BUFx8. No driver on these branches
was sized after the tree, and no SRAM buffer or spare flop hangs on them.

The spare cells did not reach the figure directly. No spare flop hangs on the
leaves of the registers above, 19 of the 5,137 register clock pins under
``clkbuf_leaf_2_clk`` are spare flops, and the 67 spare flops move the mean
by less than 0.01 ps. The tree that the builder made around the new placement
is another matter. The write issuer's data registers moved west
(``main_data[56]`` from x = 330 to 238 um) and ``u_w.u_main_gate`` from
(241, 25) to (278, 31) um. The branch above passes through two BUFx24 and two
BUFx16f that the builder chose itself.

Fix for a later release
-----------------------

The figure passes with 21.1 ps to spare, so release 1.3 stands. A later
release would make these changes, the first of which is confirmed above on
the release 1.3 extraction:

- Size after the tree only the drivers of leaf nets, and leave the nets above
  the leaves to the sizing at global route, which acts only at the limit
  itself. ``clkbuf_4_0_0_clk`` would have kept its BUFx8, for a port spread
  of 21.0 ps and a skew of 34.1 ps at SS. Where an upper driver must grow,
  its siblings on the same net should grow with it.
- Join the SRAM clock buffers to nets that do not feed a clock gate's leaf,
  and at most one to a net, choosing among the near leaves by the slew that
  the join leaves instead of by the earliest arrival alone.
- Keep the write-response gates off the register leaves. For example, the
  two ``u_b`` gates can be joined after the tree to the net above their leaf,
  as the SRAM pins are, so that the gate's own delay takes the place of a
  leaf buffer.

Not read or not confirmed
-------------------------

- The effect of the SRAM join was read on the placement estimate only.
  Taking the two buffers off a routed net would need new parasitics, so it
  was not confirmed on the extraction.
- Why the builder balanced the ``u_b`` gates in release 1.2 but not in
  release 1.3 was not found. Its options (``-max_slew 37.5``, BUFx16f and
  BUFx24) and the placement changed together, and no tree was built with one
  of them changed.
- The share of BUFx16f and BUFx24, and of the spare cells through the
  placement, was not separated. The twins were not undone.
- Only SS and FF were traced. Sign-off's TT items name ``u_b.main_data`` in
  release 1.3 (22.1 ps) and ``u_rx.main_data[502]`` in release 1.2 (8.6 ps).
- Leaving the upper nets unsized after the tree was checked against the
  transition limit for ``clkbuf_4_0_0_clk`` alone.
- None of the changes above was built. The spreads after a fix are those of a
  timing session with cells swapped on the release 1.3 wires, not of a
  sign-off run.
