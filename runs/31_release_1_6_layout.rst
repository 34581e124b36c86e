Run 31: release 1.6, the enable's wait over the front end and the issuer's error window
=========================================================================================

Release 1.6 mends two faults that the repairs of release 1.5 left in the
same causes, and carries ``ID`` version 0x14.

RTL repairs
-----------

Each repair has a phase in a run of the top-level testbench that fails on the
RTL of release 1.5 (commit d87662c) and passes on the mended RTL, seeds 1
and 2. The phases follow the last phase of an existing run, because sign-off
allows a bench of at most twelve runs, and each can also run alone by its
name.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Phase (run), message on release 1.5
   * - A line of a ring whose write failed left without the write error bit
       when another ring's write failed one cycle later
     - The slice's error flag reaches ``writeback_error`` only at the third
       edge after the response, and the issuer covered that gap by marking
       lines of the failed ring taken within 7 cycles. It kept one ring, which
       the next error replaced. It now keeps the ring of every error of the
       last 7 cycles (``recent_valid``, ``recent_ring``) and matches each
       slice's offered line against all of them, before the arbiter's grant
     - ``error_pair`` (``errors``): completion of frame 0 on ring 50 lacks the
       write error bit
   * - A frame taken on ``rx_`` before a ring's enable, but still in the
       receive registers or the header pipeline, was written under the enable
     - The slice counted a frame only once dispatch took it. Dispatch now
       counts the frames between the receive port and itself
       (``front_count``, at most nine), and a slice that takes an enable
       notes that count and holds the enable until those frames have reached
       dispatch and the ones of its own have started
     - ``enable_block_full`` (``disable``): ring 297: a frame accepted while
       the ring was Disabled, 3 or more cycles before its enable, is written
       into a buffer posted after the enable; ``enable_frame_queued``
       (``disable``), the same message for ring 287 at a lead of 3 cycles

The interface document follows both mends: section Errors is unchanged,
and section Requests that meet now reads that a frame accepted on ``rx_``
before the last beat of the ring's next enable, or up to 2 cycles after it,
is dropped as disabled (it read at least 3 cycles before). The bound comes
from the phase ``enable_bound`` (``disable``), which sends one frame at each
offset from the enable's beat at an idle block and checks the accept edges
to the cycle:

=======  ====================  ===================
Offset   Mended RTL            Release 1.5
=======  ====================  ===================
-3       dropped as disabled   dropped as disabled
-2 to 0  dropped as disabled   dropped as empty
+1, +2   dropped as disabled   dropped as empty
+3 to 5  dropped as empty      dropped as empty
=======  ====================  ===================

The mended bound is met with no margin: the slice takes the enable at the
third edge after its beat, and counts every frame accepted one edge before
that. No frame was written at any offset on either RTL, so the phase's path
for a frame written after a later doorbell has not run. Seeds 1 and 2 give
the same log for this run.

Of the defect-1 cases that ``error_pair`` drives (second error 1 to 4
cycles after the first, in another slice or the same one, with events held,
a line drained by a disable, and a later line), only the second error one
cycle later in another slice fails on release 1.5; the others pass there,
so the random case with events held in the same slice is not reproduced.

The receive unit bench checks ``frame_accepted`` against the first beats it
drives, and fails with the flag taken from every beat. The ten other runs
end at the same cycle as before. The workload run gives 799 frames per 1,000
cycles on each of seeds 1 to 8 on the mended RTL (commit 6925d38).

Mutants
-------

A mutant run on the mended RTL before the new phases (``signoff run --only
mutants``, 1,037 s) left the survivors of release 1.5 under the same numbers
(7, 31, 97, 102 and 106). The slice's new lines moved the mutations that the
survivor proofs and three bad cases name by 6 lines; with their addresses
updated, ``make survivor-proofs`` passed 20 of 20 targets (142 s).

Layout
------

The first layout of the mended RTL, with the flow of release 1.5, passed 21
of sign-off's checks in a partial run (timing, layout, decks and logic;
setup +45.3 ps at SS, hold +9.2 ps at FF), but missed three targets of the
project's own checks. The clock slew check read 61.2 ps at one tree pin, the
clock report read 380.0 ps of insertion at SS on the flow's parasitics, with
no margin left for sign-off's extraction (release 1.5 read 354.1 there), and
the floorplan check in CI failed the spare target: a reset buffer that
repair placed at the die's south edge stood 42.7 um from the nearest spare
module.

===  ======================================================  ==========  =============  ============
Try  Flow                                                    Slew (SS)   Insertion      Spares
===  ======================================================  ==========  =============  ============
a    Release 1.5's                                           61.2 ps     380.0 ps       42.7 um
b    Clock sizing at global route in four rounds             60.6 ps     not measured   42.7 um
c    Sizing aimed at 92% of the limit, four rounds           passed      not measured   42.7 um
i    c, spare top-up, clock repair after routing             not run     428.9 ps       36.0 um
j    a, spare top-up, clock repair after routing             passed      422.2 ps       36.0 um
k    j, with the spare flops hung on leaves after the tree   not run     423.5 ps       36.0 um
l    j, with each clock gate moved among its registers       56.9 ps     362.7 ps       36.0 um
===  ======================================================  ==========  =============  ============

Slew is the worst clock-tree pin of ``make clock-slew`` on sign-off's
parasitics, against 60 ps. Insertion is the latest sink of ``make
clock-report`` on the flow's parasitics at SS, against 380 ps; the hand-off
figure on sign-off's parasitics read 3.1 ps above it in release 1.5. Spares
is the floorplan check's farthest cell from a module, against 40 um. Try l
was built at 4 threads in a folder of its own; the release run builds it
again at 8.

Three repairs landed, and the sizing at 92% of the limit (try c) was taken
back, because with the spare top-up it raised the insertion further (try i).

- The place stage adds a spare module at every cell that repair left beyond
  the planner's reach of 36 um (five on this layout), so the farthest cell
  is 36.0 um from a module.
- The route stage extracts the routed wires and mends each clock tree load
  over 93% of the transition limit, with a repeater halfway along a wire
  longer than 40 um or else a larger driver. The estimates before routing
  had read those long wires up to 14% faster than sign-off; the extraction
  reads them within 6%.
- Before the tree is built, each of the 187 clock gates is moved to the mean
  location of the registers it clocks. In try j the write channel's data
  gate stood 86 um east of its registers, beside its enable logic, and its
  branch ran west and doubled back over 15 stages, so those registers were
  the latest sinks at 422.2 ps (``make clock-path``). With the gates moved,
  the clock report reads 362.7 ps of insertion and 50.3 ps of skew at SS,
  and a mean arrival of 326.9 ps (329.2 ps in release 1.5).

Try k, which hung every spare flop on a leaf after the tree instead of
making it a sink, left the insertion at 423.5 ps and raised the skew to
231.6 ps, and was dropped.

Release run
-----------

A clean clone of commit 3526ec5 ran ``make final`` (249 s, ``6_final.def``
sha256 f404557f..., the same file as try l), then ``signoff run
signoff/isopod_rss.toml --record -j 8`` (5,578 s, beside a CI run). The
whole sign-off ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1841 s
   PASS  slack        45 of 45 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 5077 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isopod_rss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no locked files beside it, so the lock check was not
applicable there; run alone with the locked files linked beside the clone
(``--only lock``), it passed 3 of 3. Setup is +56.7 ps at SS and hold
+8.2 ps at FF. The mutants are caught at 93.3% over all modules and 85% in
control logic, with the survivors of release 1.5 (7, 31, 97, 102 and 106),
and coverage is 99.7% of lines and 99.4% of branches.

The project's checks (``scripts/signoff_extra.sh``, 963 s) and ``make
handoff`` then ran side by side. The project's checks passed on the release
clone's build:

.. code-block:: text

   clock-report   PASS   200 s
   path-report    PASS   381 s
   clock-slew     PASS   370 s
   scan-sim       PASS     9 s
   xprop          PASS     3 s

The clock report on the flow's extraction reads 362.7 ps of insertion and
50.3 ps of skew at SS (246.2 and 40.5 ps at FF); the latest sink is a
register, and the SRAM clock pins at most 355.2 ps. The clock slew check's worst pin is the input of the twin
``clock_twin_0`` behind a staging queue's gate, 56.9 ps at SS (48.9 ps at TT
and 48.3 ps at FF), over 1,788 tree cells; register clock pins reach 44.0 ps
and SRAM clock pins 38.6 ps at SS. The path report counts 6,761 hold buffers,
2.84% of the cell area (675 on scan links), and 2.95% with every cell of the
HB masters; SLVT cells are 9.33% of 129,998. All 16 scan chains shifted on
the release netlist.

``make handoff`` built the views in 1,549 s; its manifest names commit
3526ec5, revision 1.6 and version 0x14 read from the RTL. Its clock report
on sign-off's parasitics without derates reads, in mode ``func``:

.. code-block:: text

   func   SS     all                       24608    316.7    330.9    367.0     13.0     50.3      9.7         0
   func   FF     all                       24608    209.5    226.4    251.2    128.8     41.6     18.4         0
   worst insertion delay               367.0 ps   limit 380 ps, margin 13.0 ps (func SS flops)
   worst skew within a group            50.3 ps   limit 60 ps, margin 9.7 ps (func SS flops)

The floorplan check on the routed ``6_final.def`` reads the farthest cell at
38.5 um from a spare module (36.0 um at placement). On the release 1.5
layout the same check fails at 40.5 um on the routed DEF (``clkbuf_0_clk``),
though its placement held 35.8 um; release 1.5's figure was that of the
placement.

Before and after
----------------

=====================================  ==============  ==============
Figure                                 Release 1.5     Release 1.6
=====================================  ==============  ==============
Setup at SS (sign-off)                 +52.2 ps        +56.7 ps
Hold at FF (sign-off)                  +5.8 ps         +8.2 ps
Insertion, SS and FF (hand-off)        357.2, 244.1    367.0, 251.2
Skew, SS and FF (hand-off)             38.5, 26.5      50.3, 41.6
Clock transition, worst pin at SS      56.4 ps         56.9 ps
Hold buffers of cell area              2.34%           2.84%
SLVT share of cells                    8.44%           9.33%
Global-route overflow                  352 tracks      488 tracks
Cell area, placed cells                19,201 um2      19,334 um2
Placed cells                           128,604         129,998
Synthesized cells                      107,511         107,501
Spare modules, farthest cell           65, 35.8 um     70, 36.0 um
Power on the workload, TT              227.6 mW        227.5 mW
Static IR drop, worst rail             2.31%           2.31%
Mutants caught, all and control        93.3%, 85%      93.3%, 85%
Timed endpoints                        130,493         130,893
=====================================  ==============  ==============

The skew rose by 11.8 ps at SS and the hold buffers by half a point of cell area;
the cause of either was not traced.

What was not run
----------------

``make correlation`` (the flow's estimates against sign-off) was not run on
this layout. The reference model does not time the enable against the
front end, so its tests cover only the new ``ID`` value of this change.

``make check-cases`` ran in the release clone after the hand-off. Its first
pass counted 11 of 11 bad inputs refused, but the clone had no placed
``early.def``, so the three floorplan cases had crashed on an empty DEF
rather than refused their edits. The target now stops with a message when
that file is missing (seen to stop once in the clone), and after ``make
early-def`` it refused 11 of 11 for their own reasons: the floorplan check
failed the swapped staging banks, the moved ``rx_tdata[0]`` pin and the
moved spare modules (farthest cell 93.7 um).
