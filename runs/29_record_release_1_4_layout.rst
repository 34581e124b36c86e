Run 29: record of the release 1.4 layout and its revision
=========================================================

The layout of run 28 (``6_final.def`` sha256 a663c419...) is the one that
release 1.4 will carry, and the version ECO on it is revision 1.4.1. This
run renews the record rows of both configurations with ``--record`` on the
main build, runs the project's checks on the release layout, and measures the
global-route estimate of the clock again, as run 19 did on an older layout.

Record runs
-----------

``signoff run signoff/isopod_rss.toml --record -j 8`` on the main build, with
the run 28 layout rebuilt by ``make final`` from the committed scripts, took
4,647 s and ended ``SIGNOFF PASS isopod_rss: 28 passed``, with 20 figures
written to ``runs/signoff.csv``. Its rows against release 1.3's (run 25):

=========================  ==============  ==============
Figure                     Release 1.3     Release 1.4
=========================  ==============  ==============
``setup_slack_ns``         0.042891        0.062657
``hold_slack_ns``          0.009302        0.007936
``cell_area_um2``          18,848.1        18,825.8
``power_mw``               227.221         227.068
``wire_length_um``         1.51907e+06     1.52038e+06
=========================  ==============  ==============

The bench rates and times, die and core area, exceptions, timed endpoints,
period and ``synth_cells`` are unchanged. The worst hold, +7.9 ps at FF in
both modes, is the input ``rx_tdata[156]`` into ``u_rx.skid_data[156]``.
Between registers the worst hold at FF is +8.6 ps, from
``u_issuer.u_w.main_data[92]`` (the five worst paths of sign-off's
``hold.rpt``), and the worst setup is +62.7 ps at SS, from ``g_slice[1]``'s
pointer RAM to its ``launch_bound[2]``.

The ``clocks`` check's items name the write-response register at every
corner, as in release 1.3:

.. code-block:: text

   port_skew/func/SS/clk   0.017144 ns (at most 0.0476), u_issuer.u_b.main_data$_DFF_P_/CLK at 0.3607, mean 0.3435; 0 of 2121 port registers over
   port_skew/func/TT/clk   0.015899 ns (at most 0.0476), u_issuer.u_b.main_data$_DFF_P_/CLK at 0.2875, mean 0.2716; 0 of 2121 port registers over
   port_skew/func/FF/clk   0.014867 ns (at most 0.0476), u_issuer.u_b.main_data$_DFF_P_/CLK at 0.2484, mean 0.2335; 0 of 2121 port registers over
   slew/func/TT            39.156 ps (at most 60), spare_slice0_m9_dff_1/CLK; 0 of 23902 pins over

Its clock skew figure is 38.3 ps (45.5 ps in release 1.3) and its mean
arrival 343.5 ps at SS (332.8 ps).

The project's checks (``scripts/signoff_extra.sh``) ran on the same build
while the ECO's record run had started. The path report and the clock slew
check take the newest sign-off run, which was then the unfinished ECO run,
so both failed on its missing ``report.json`` and were run again with
``PATH_SIGNOFF`` set to the release run:

.. code-block:: text

   clock-report   PASS   195 s
   path-report    PASS   (second run)
   clock-slew     PASS   351 s (second run)
   scan-sim       PASS     7 s
   xprop          PASS     3 s

The clock slew check's worst pin is the input of
``clkbuf_3_4__f_u_staging__02144_`` at 59.1 ps at SS, behind the twin made
at global route, 0.9 ps under the limit. The register clock pins see at most
43.3 ps at SS and the SRAM clock pins 24.5 ps. The path report counts 6,039
hold buffers, 2.51% of the cell area (release 1.3: 2.64%), and 2.60% with
every cell of the HB masters. The clock cells (the gates, the tree's buffers
and twins, and the SRAM clock buffers, 1,717 instances) draw 9.75 mW on the
workload run at TT, against 9.83 mW for release 1.3 summed the same way from
sign-off's ``power/instances.tsv``.


The version ECO's configuration was signed off next with ``--record``
(``signoff/isopod_rss_eco.toml``, revision 1.4.1 on the same layout), after
the release run had ended, so the two never shared the machine's memory. It
took 4,025 s and ended ``SIGNOFF PASS isopod_rss_eco: 29 passed``:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 569 s
   goals: cells_added 0, cells_removed 0, cells_moved 0 (at most 0), nets_rerouted 14 (at most 14)
   PASS  routing      5 of 5 items passed (0 shorts, 0 opens, 0 violations, 0 nets above M7)
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed

The frozen check's figures also read 0 resized cells. No goal held that
figure, so the configuration now has one (at most 0), added after this run.

=====================================  ====================  ====================
Figure (whole sign-off, run 29)        Release 1.4           Revision 1.4.1
=====================================  ====================  ====================
Setup at SS, mode func                 +62.657 ps            +62.657 ps
Hold at FF, modes func and shift       +7.936 ps             +8.160 ps
Port-register spread, func SS          17.144 ps             17.123 ps
Power on the workload, TT              227.068 mW            227.069 mW
Wire length                            1.52038e+06 um        1.52054e+06 um
=====================================  ====================  ====================

The project's checks on the ECO's configuration
(``scripts/signoff_extra.sh signoff/isopod_rss_eco.toml``, 1,095 s) passed,
the equivalence of the ECO netlist to the patched RTL among them:

.. code-block:: text

   clock-report   PASS   225 s
   path-report    PASS   411 s
   clock-slew     PASS   401 s
   scan-sim       PASS     7 s
   xprop          PASS     1 s
   equivalence    PASS    49 s

Its clock report, on the ECO run's own extraction, reads insertion 375.4 ps
and skew 38.5 ps at SS, and its clock slew check the same worst pin as the
release's, 59.1 ps at SS. The worst hold in both is the input
``rx_tdata[156]``. Sign-off picks the
register that port budgets refer to again in every run, among those nearest
the mean clock arrival, and that moved the input's hold by 0.22 ps, as in run
25. The ECO's rows equal release 1.4's but for ``synth_cells`` (104,521, the
patched synthesis), hold, power and wire.

Estimates against sign-off
--------------------------

``make correlation`` read the 100 worst setup and hold endpoints of a
sign-off timing run on this layout (``build/signoff/a1`` of run 28, the same
``6_final.def``) and timed them at every stage of the flow in OpenROAD
sessions, one corner each:

.. code-block:: text

   setup at SS on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock          26.8     +14.0   -37.0  +219.9         28            -         -
   placement, after the tree       69.2     +15.0   -11.2   +44.9         30        373.8     365.8
   global route                    44.4      -8.9   -24.3    +6.2         44        415.0     372.3
   flow's extraction               52.6      -4.7   -20.0    +6.5         92        391.7     350.6
   sign-off's extraction           59.5      -1.5   -10.0    +3.6         99        394.2     353.7
   sign-off                        62.7                                             368.1     329.9

   hold at FF on sign-off's 100 worst endpoints (ps)
   stage                          worst  mean gap   least    most  within 10  latest sink  earliest
   placement, ideal clock           9.0     +19.9    -3.7   +47.5         16            -         -
   placement, after the tree       10.1      +4.1    -1.0   +24.1         90        250.1     241.0
   global route                    10.0      +1.9    -1.5   +14.7         99        284.1     245.9
   flow's extraction                7.2      +0.2    -2.9    +2.4        100        269.9     233.6
   sign-off's extraction            6.3      -0.4    -1.8    +0.0        100        272.8     236.2
   sign-off                         7.9                                             255.2     221.7

The sessions' sink arrivals carry the late derate and the sign-off row's do
not, so the latest sink is compared between the global-route row and the
row of sign-off's extraction, as in run 19. At SS the global-route estimate
puts the latest sink (``u_staging.g_queue[0].data[1]``) 20.8 ps late, against
26 ps on the run 19 layout. No SRAM pin is among the 100 worst hold
endpoints any more, so the SRAM pins were timed apart, on the 100 with the
least hold slack at FF in sign-off: the global-route estimate reads their
hold 6.4 ps high on average (2.6 ps low to 17.6 ps high, 79 within 10 ps),
against 11 ps in run 19, and the placement estimate after the tree 10.3 ps
high. The 8 ps that the flow adds at the SRAM pins while it repairs covers
the mean.

The late sink is still over 10 ps, so its path was traced stage by stage in
both sessions at SS. The gap grows by 1 to 3 ps at each of its 12 stages, in
the wire delay and the slew of the upper nets, and not at the leaf. The wire
capacitance of the nets on the path reads:

====================================  ===================  ===================
Net                                   Global route (fF)    Extraction (fF)
====================================  ===================  ===================
``clknet_0_clk``                      14.2                 11.6
``clknet_2_0_0_clk``                  17.3                 14.8
``clknet_3_0__f_clk``                 25.2                 22.8
``clknet_leaf_1_clk`` (above a gate)  16.0                 11.9
``clknet_0_u_staging__02144_``        21.8                 15.4
``clock_twin_net_0``                  34.8                 27.6
``clknet_3_4__f_u_staging__02144_``   16.5                 13.7
``clknet_leaf_15_u_staging__02144_``  4.5                  4.4
====================================  ===================  ===================

The upper nets run on M6 and M7 at twice the spacing (``flow/global_route.tcl``),
and the estimate gives them the capacitance per micron that
``flow/layer_rc.tcl`` fitted over ordinary signal nets at the least spacing,
17% to 41% more than extraction finds. The leaf net, routed at the least
spacing on M2 to M4, agrees. The global-route sizing of the clock drivers
and the repairs after it therefore see the upper tree slower than it is.
Fitting the trunk layers apart, for example with a lower capacitance on M6
and M7 for clock nets alone, would need a way to give the estimate figures by
net, which it does not take; this was not tried.

Not checked
-----------

- Release 1.4 itself was not made: no clean clone ran ``make signoff`` and
  ``make handoff``, so the views of 1.4 and 1.4.1 were not built or compared,
  and the hand-off clock report on sign-off's parasitics was read only from
  run 28's timing run on the same layout (375.4 ps and 38.6 ps at SS). The
  hand-off cases compared the two GDS files of this build (the held layers
  equal, and an M5 shape moved refused), and ``make check-cases`` refused its
  12 bad inputs on this build.
- The clock figures in the specification and the integration guide are still
  those of release 1.3, until the release run of 1.4.
- Run 28's port-register spread, computed from sign-off's arrivals, equals
  the ``clocks`` check's own figure here (17.1, 15.9 and 14.9 ps).
