Run 30: release 1.5, the repairs of the ring slices and the write issuer
=========================================================================

Release 1.5 is a new layout of RTL that mends five faults of the ring slices
and the write issuer, seen at the ports of revision 1.4.1, and that times
``scan_en`` into every scan flop's SE pin. It carries ``ID`` version 0x13.
The version ECO of release 1.4 (``eco/``, ``flow/version_eco*.tcl``,
``tools/eco.mk``, ``signoff/isopod_rss_eco.toml``) is no longer built or run
by ``make signoff`` and CI; it runs at commit 4fe0f62.

RTL repairs
-----------

Each repair has a phase in a run of the top-level testbench that fails on the
RTL of commit 4fe0f62 and passes on the mended RTL (seed 1). The phases follow
existing runs, because sign-off allows a bench of at most twelve runs; each
starts from a reset once the phase before it is idle.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Phase (run), message on the earlier RTL
   * - Frames of a ring queued across a disable and an enable were written
       into buffers posted after the enable
     - Frames still in the dispatch queue or the slice's input register were
       not part of the drain. Dispatch now pulses ``frame_entered`` for each
       frame it takes for a slice, the slice counts the frames that have not
       started, and an enable waits until those queued at its acceptance have
       started, so they meet the ring not Enabled and are dropped as disabled
     - ``drain_queued`` (``disable``): ring 21: a frame that arrived before the
       disable is written into a buffer posted after the enable
   * - The write error bit was lost on a line that waited in its slice for
       room in the writeback queue
     - The slice decided the bit at readout, and the issuer marked only lines
       taken within 7 cycles of the error. A per-ring flag ``ring_failed``,
       set by every write error and cleared by enable, now drives
       ``writeback_error`` in every cycle until the issuer takes the line
     - ``error_waiting_line`` (``errors``): completion of frame 124 on ring 53
       lacks the write error bit
   * - A write error stopped its ring only once its event had room
     - The error was acted on when its kind 2 event entered the issuer's event
       register. It is now counted, marked and sent to the slices in the cycle
       after its response is taken; events that find the register full wait in
       a two-entry held-event register, with ``m_axi_bready`` low meanwhile
     - ``error_event_held`` (``errors``): a frame of ring 405 accepted after
       its write error was answered is written
   * - A descriptor read error set the write error bit
     - The bit came from the ring's Stopped state, which a read error also
       sets. It now comes from ``ring_failed`` alone
     - ``read_error_bit`` (``errors``): completion of frame 0 on ring 300
       carries the write error bit
   * - A descriptor posted while the ring's next read waited for the read
       channel was not prefetched
     - A read check that found the ring's read in flight cleared its
       wants-read flag, which a doorbell had set meanwhile. The check now
       writes the flag only when no read is in flight; the enable, the only
       other place that clears it, cannot meet a read in flight
     - ``prefetch_doorbell`` (``latency``): ring 128 reads head 39 fetch 40
       tail 41 with no read in flight

Each message is that of the phase on the RTL of commit 4fe0f62. In the
combined runs the first failing phase ends the run, so ``errors`` stops at
``error_waiting_line`` there. The other two phases of ``errors`` were run
alone (``+test=error_event_held`` and ``+test=read_error_bit``) to show
their failures. The interface document states the outcomes: section Requests
that meet (the enable's wait and the frames it drops, a doorbell against a
write error), section Errors (an error takes effect within 2 cycles of its
response, bit 49 only for write errors) and section Rings (a disable takes
effect within 60 cycles, 5 with its slice idle).

The 60 cycles of the disable are a bound, not a measurement. An exhaustive
search of the slice's issue arbitration, with frames, fills, readouts and
prefetch checks all allowed whenever their spacing lets them, found no
unbounded wait once a return that starts a line launches no further read; the
longest wait is 55 cycles with 8 reads in flight, on top of the 5 cycles of
the request path. Random stress runs with disables at random times (12,806
disables) measured at most 17. Those stress runs also showed a weakness of
the bench: it allows a drop as disabled only for frames accepted within 32
cycles before the disable, while the block drops every frame that starts in
its slice after the disable, which can be a frame that waited longer in a
deep dispatch queue. The twelve runs never build such a queue, so the bench
has not failed on it, but it would fail a correct block there.

Mutants
-------

A mutant run on the mended RTL with the five new phases (``signoff run
--only mutants``, 948 s) caught 27 of 30 mutants over all modules and 17 of
20 in control logic, and left survivor 19: ``error_ring == 7'(r)`` inverted
in the write-error flag of one ring of slice 0. No phase had a write error
followed by writebacks of the other rings of that slice. A phase of the
``errors`` run now fails one data write in each slice with all 512 rings up
and then writes back a line of every ring; a copy of the mutant on one ring
fails it, at ring 434 (another ring's bit) or at ring 17 (its own). The
other survivors are those of earlier releases under the draw's new numbers
(7, 31, 97, 102 and 106, where 31 was 29), and ``make survivor-proofs``
passed all 20 targets on the mended slice (the drain proof of survivor 106 and
its broken copy rewritten for the flag that replaced ``drain_stopped``).

Scan enable timing
------------------

The shift mode held the SE pin of every scan flop at 1, so ``scan_en`` was
timed only into the clock gates. The mode now holds only ``scan_mode``, and
``scan_en`` is timed into all 24,419 SE pins at SS and FF on sign-off's
parasitics. ``report_checks`` from ``scan_en`` on the sign-off parasitics of
this layout (run of ``--only slack,electrical,clocks,placement``, the same
``6_final.def``):

.. code-block:: text

   SS  setup  scan_en -> u_config.key_shadow[128]$_DFFE_PP_/SE        3541.5039 slack (MET)
   SS  hold   scan_en -> u_staging.g_queue[0].data[86]$_DFF_P_/SE      111.7654 slack (MET)
   FF  setup  scan_en -> u_rx.skid_user[7]$_DFFE_PP_/SE               4791.6025 slack (MET)
   FF  hold   scan_en -> u_staging.g_queue[3].data[84]$_DFF_P_/SE       42.8838 slack (MET)

On the release 1.4 layout the same constraints gave +2,641.5 ps and
+151.9 ps at SS and +4,316.5 ps and +53.8 ps at FF (23,833 SE pins), so
release 1.4 met them too, untimed.

Layout
------

The flow and its scripts are those of release 1.4 (run 28); only the RTL and
the constraints changed. ``make final`` built ``6_final.def`` sha256
ca579bef... in 278 s in the release clone, and the same file on the main
build. The mended RTL adds about 2,800 synthesized cells, mostly the 512
flags ``ring_failed`` and their logic. Global routing now overflows by 352
tracks (558 in run 28), 302 of them on M6, along the channels of the north row
and at the south edge beside the write issuer (``doc/congestion.png``), and
the detailed router closed with no violations. The flow's own figures at the
finish were +45.9 ps of setup and +6.0 ps of hold.

Release run
-----------

A clean clone of commit 9d204e9 ran ``make final``, then ``signoff run
signoff/isopod_rss.toml --record -j 8`` (4,432 s), the project's checks
(``scripts/signoff_extra.sh``) and ``make handoff``. The whole sign-off ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1519 s
   PASS  slack        45 of 45 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 3752 s
   PASS  clocks       10 of 10 items passed, 4413 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isopod_rss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no locked files beside it, so the lock check was not
applicable there. Run alone with the locked files linked beside the clone
(``--only lock``), it passed 3 of 3. The record rows of ``isopod_rss`` are
this run's; the rows of ``isopod_rss_eco`` are still those of revision 1.4.1
(run 29), whose configuration is no longer run.

Worst paths: setup +52.2 ps at SS from slice 3's pointer file to its
descriptor RAM, hold +5.8 ps at FF on the input ``rx_tdata[29]`` into
``u_rx.skid_data[29]``, and +8.1 ps between registers (from
``g_slice[2].u_slice.back_ring[5]`` to a staging end entry). The ``clocks``
check's port-register spread is 12.1 ps at SS (17.1 ps in run 29), its clock
skew figure 28.4 ps and its mean arrival 324.5 ps at SS (343.5 ps). Timed
endpoints rose from 103,736 to 130,493 with the SE pins, and the exceptions
fell from 6 to 5 with the case analysis on them.

The project's checks passed on the release clone's build:

.. code-block:: text

   clock-report   PASS   195 s
   path-report    PASS   296 s
   clock-slew     PASS   260 s
   scan-sim       PASS     7 s
   xprop          PASS     2 s

The clock slew check's worst pin is the input of ``clkbuf_7_0_0_clk`` at
56.4 ps at SS (52.5 ps at FF), 3.6 ps under the limit, over 28,087 clock-tree
pins in each mode. The path report counts 5,679 hold buffers, 2.34% of the
cell area (651 on scan links), and 2.44% with every cell of the HB masters.
SLVT cells are 8.44% of 128,604. The clock cells (gates, the tree's buffers
and twins, the SRAM clock buffers, 1,782 instances) draw 10.05 mW on the
workload run at TT, summed from sign-off's ``power/instances.tsv`` as in run
29 (9.75 mW in release 1.4).

``make handoff`` then built the views in 1,176 s. Its clock report, on
sign-off's parasitics without derates, reads in mode ``func``:

.. code-block:: text

   func   SS     flops                     24486    318.6    332.0    346.7     33.3     28.1     31.9         0
   func   SS     fakeregfile_128x64 rclk       4    339.3    345.2    357.2     22.8     17.9     42.1         0
   func   SS     all                       24523    318.6    332.0    357.2     22.8     38.5     21.5         0
   func   FF     all                       24523    217.6    228.9    244.1    135.9     26.5     33.5         0
   worst insertion delay               357.2 ps   limit 380 ps, margin 22.8 ps (func SS fakeregfile_128x64 rclk)
   worst skew within a group            38.5 ps   limit 60 ps, margin 21.5 ps (func SS all)

Before and after
----------------

Release 1.4 is the record run of its layout on the main build (run 29) with
its hand-off clock report (run 28); release 1.5 is this run.

=====================================  ==============  ==============
Figure                                 Release 1.4     Release 1.5
=====================================  ==============  ==============
Setup at SS (sign-off)                 +62.7 ps        +52.2 ps
Hold at FF (sign-off)                  +7.9 ps         +5.8 ps
Insertion, SS and FF (hand-off)        375.4, 259.7    357.2, 244.1
Skew, SS and FF (hand-off)             38.6, 34.8      38.5, 26.5
Port-register spread, func SS          17.1 ps         12.1 ps
Clock transition, worst pin at SS      59.1 ps         56.4 ps
Hold buffers of cell area              2.51%           2.34%
SLVT share of cells                    9.31%           8.44%
Global-route overflow                  558 tracks      352 tracks
Cell area, placed cells                18,826 um2      19,201 um2
Placed cells                           126,848         128,604
Synthesized cells                      104,711         107,511
Power on the workload, TT              227.1 mW        227.6 mW
Clock cells' power, TT                 9.75 mW         10.05 mW
Static IR drop, worst rail             not recorded    2.31%
Mutants caught, all and control        not recorded    93.3%, 85%
Timed endpoints                        103,736         130,493
=====================================  ==============  ==============

Setup fell by 10.5 ps, on a path inside slice 3 between two of its macros,
and hold at FF by 2.1 ps, on an input. The tree is earlier by 18.2 ps at SS
and its port registers lie nearer the mean arrival; the cause of either
change was not traced. Run 29 did not write its IR drop or mutant figures
into its record, so they are left out of the comparison.

What was not run
----------------

The global-route estimates against sign-off (``make correlation``) were not
measured on this layout. ``make check-cases`` was not run on this build; its
bad inputs lost the version ECO's case and now number 11. The stress runs that
measured the disable's latency used a copy of the bench with monitors inside
the block, which the committed bench may not do, and are not kept.
