Run 32: release 1.7, the write error bit of writebacks in the write data register
===================================================================================

Release 1.7 mends the last cause of a missing write error bit that release
1.6 left, and carries ``ID`` version 0x15.

RTL repair
----------

The issuer fixed a writeback's completions when it read the line out of its
queue. A write error of the ring marked the queue and the lines taken in the
next 7 cycles, but not a writeback already in the write address and data
registers (two entries each), where it waits as long as ``m_axi_awready`` or
``m_axi_wready`` hold the write ahead of it. The data register now keeps the
ring of each writeback that it holds, marks a write error of that ring while
the beat waits (and one in the cycle in which the line is read out), and sets
bit 49 of the strobed slots at its output. A writeback's data beat is held
until its address is presented, so that the bit follows every error up to
the cycle in which ``m_axi_awvalid`` rises; a frame's data beat is never
held. The interface document says so in section Descriptors and
completions.

The phase ``writeback_stalled`` (run ``errors``) holds the responses of a
line of ring 444 and of a fifth frame, leaves a data write of ring 61
standing on ``m_axi_aw`` and ``m_axi_w`` (writeback second in line) or on
``m_axi_aw`` alone (first in line), and answers the fifth frame's write with
SLVERR 23, 11, 2, 1 and 0 cycles before ring 61's address is taken. On the
RTL of release 1.6 it fails at the first case:

.. code-block:: text

   FAIL cycle 296: completion of frame 0 on ring 444 lacks the write error bit (m_axi_awvalid rose 23 cycles after the error response of cycle 272)

With the run carried on past that line, the cases of 11 and 2 cycles fail in
both places too. On the mended RTL the phase passes on seeds 1, 2 and 3, and
the bit is set when ``m_axi_awvalid`` rises 1 cycle after the response and
not at 0 cycles, which the rule allows.

Two checks of the bench changed with it. The scoreboard required the bit only
on writebacks that left 40 or more cycles after the ring's error, and now
from 2 cycles on, as section Errors states. The AXI monitor of every run
fails a writeback's W beat presented before its own address; on release 1.6
it fails at seed 1 in ``basic``, ``hash`` and ``mixed``, whose random
back-pressure leaves ``m_axi_awready`` low with ``m_axi_wready`` high behind a
writeback. The ``errors`` run grows from 32,959 to 36,440 cycles. All twelve
runs pass at seed 1 on the mended RTL, ``errors`` also at seed 2, and the
workload run gives 799 frames per 1,000 cycles on each of seeds 1 to 8
(the bench's memory answers descriptor reads in the order asked).

The comment at ``m_axi_rready`` now states that the read channel takes one
return every two cycles, which the sustained 64-byte traffic over every ring
asks for, so that reads can queue in the memory then.

Layout
------

The first layout of the mended RTL with the flow of release 1.6 (try a)
routed clean and read 352.9 ps of insertion at SS, but failed the floorplan
check: a spare module that the top-up put at a cell which global placement
had left over the slice 2 descriptor macro was spread 31.2 um across by
legalization, against 4 um.

===  ==========================================================  ==============  =====================  ==============================
Try  Flow                                                        Insertion (SS)  Slew (SS, sign-off's)  Other
===  ==========================================================  ==============  =====================  ==============================
a    Release 1.6's                                               352.9 ps        not measured           module spread 31.2 um
b    a, modules on free sites, every cell counted                383.1 ps        not measured           one router violation
c    b, the router's last violations routed again                383.1 ps        not measured           388.6 ps on sign-off's
d    c, the free-site search leaving movable cells out           not measured    not measured           tree step 371 to 383 ps
e    d, cells over macros judged at the macro edge               376.5 ps        not measured           tree step 364 to 377 ps
f    e, BUFx24 as root and tree buffers                          not routed      not measured           tree step 402 to 422 ps
g    e, tree skew limit 40 ps                                    347.8 ps        not measured           tree step 327 to 345 ps
h    g, abutting macros merged as the top-up's comment states    339.4 ps        65.6 ps                five tree pins over 60 ps
i    h, clock slew repair in rounds, first form                  not measured    not measured           repeaters at a gate's twins
j    h, clock slew repair in rounds                              343.2 ps        55.9 ps
===  ==========================================================  ==============  =====================  ==============================

Insertion is the latest sink of ``make clock-report`` on the flow's
extraction at SS, against 380 ps; try c was also read on sign-off's
parasitics (a run of ``--only parasitics``). Slew is the worst tree pin of
``make clock-slew`` on the parasitics of such a run, against 60 ps. The
tree step's figures are the tree builder's own latency range on the
placement's estimate. Tries a to f were built at 8 threads, g to j at 4;
the release run built j again at 8 threads to the same ``6_final.def``
(sha256 fb589806...).

Four changes landed:

- The spare top-up after repair judges a cell that global placement left
  over a macro at the macro's nearest edge (abutting macros count as one),
  where legalization will put it, and puts each module it adds on the
  nearest free sites within reach, away from macros, fixed cells and
  blockages. Try a had put a module at a cell over the slice 2 descriptor
  macro; try b counted every unlegalized cell as occupied and moved modules
  up to 18 um from their cells. Three modules are added on this layout, and
  the farthest cell is 35.8 um from a module at placement.
- The route stage reads the router's report after its last iteration,
  tears up the wires of the nets that it names and routes them again, up
  to twice. Try b ended with one cut spacing violation on V5 over the north
  macro row (``net17666``, more nets than tracks), which one round cleared.
  The layout of try j needed no round.
- The tree builder's skew limit is 40 ps instead of 15 ps. With 15 ps it
  kept about 40 ps as a reserve for routing (CTS-0911) and balanced every
  branch to the latest. From try b on, the tree step read 364 to 386 ps
  (330 to 351 ps in release 1.6), and the routed trees 376 to 388 ps, with
  sign-off's extraction 4 to 6 ps above the flow's. With 40 ps the limit
  spends part of the specification's 60 ps of skew on insertion. Try f,
  with the largest buffer throughout the tree, built a slower tree and was
  dropped before routing.
- The clock slew repair after routing runs in rounds until no tree load is
  over 93% of the limit on the extracted wires, at most three. In try h the
  repair grew a leaf driver of the write issuer's queue gate, and the twin
  that growth puts beside a driver kept the long wires to its far loads:
  ``make clock-slew`` read 65.6 ps at ``clkbuf_leaf_76_u_issuer__03550_``.
  A load of a twin, or of a driver grown in an earlier round, now gets a
  repeater halfway along its wire. Its first form (try i) also gave
  repeaters to the other loads of a driver grown earlier in the same round,
  among them two twins 1 to 2 um from a staging queue's gate, which put a
  repeater stage into that branch; it was mended before any measure. On try
  j the first round put 3 repeaters and grew 2 drivers, the second put 6
  repeaters on a twin's loads, and the third found no load over 55.8 ps.

Release run
-----------

A clean clone of commit 7c6c3eb ran ``make final`` (338 s, ``6_final.def``
sha256 fb589806..., the same file as try j), then ``signoff run
signoff/isopod_rss.toml --record -j 8`` (7,085 s). The whole sign-off
ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 2638 s
   PASS  slack        45 of 45 items passed, 3156 s
   PASS  mutants      2 of 2 items passed, 6242 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isopod_rss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no locked files beside it, so the lock check was not
applicable there; run alone with the locked files linked beside the clone
(``--only lock``), it passed 3 of 3. Setup is +47.0 ps at SS (a pointer
file's read data into ``launch_bound`` of slice 1) and hold +9.4 ps at FF
(a scan link between two registers of the write data register). The
mutants are caught at 93.3% over all modules and 85% in control logic, with
the survivors of release 1.6 (7, 31, 97, 102 and 106), and coverage is
99.7% of lines and 99.4% of branches. The new lines of the write data
register are all covered.

The project's checks (``scripts/signoff_extra.sh``, 1,025 s) and ``make
handoff`` then ran side by side, beside a CI run. The project's checks passed on the release clone's
build:

.. code-block:: text

   clock-report   PASS   210 s
   path-report    PASS   391 s
   clock-slew     PASS   411 s
   scan-sim       PASS    10 s
   xprop          PASS     3 s

The clock report on the flow's extraction reads 343.2 ps of insertion and
47.6 ps of skew at SS; the latest sinks are registers behind the write
issuer's clock gates. The clock slew check's worst pin is the input of
``clkbuf_leaf_27_u_staging__02144_`` behind a staging queue's gate, 55.9 ps
at SS (50.7 ps at TT and 49.6 ps at FF), over 1,741 tree cells; register
clock pins reach 40.8 ps and SRAM clock pins 39.0 ps at SS. The path report
counts 5,620 hold buffers, 2.29% of the cell area (699 on scan links), and
2.42% with every cell of the HB masters; SLVT cells are 10.08% of 129,239.
All 16 scan chains shifted on the release netlist.

``make handoff`` built the views in 1,665 s; its manifest names commit
7c6c3eb, revision 1.7 and version 0x15 read from the RTL. Its clock report
on sign-off's parasitics without derates reads, in mode ``func``:

.. code-block:: text

   func   SS     all                       24625    295.4    313.2    343.6     36.4     48.2     11.8         0
   func   FF     all                       24625    193.1    212.4    233.8    146.2     40.8     19.2         0
   worst insertion delay               343.6 ps   limit 380 ps, margin 36.4 ps (func SS flops)
   worst skew within a group            48.2 ps   limit 60 ps, margin 11.8 ps (func SS flops)

The floorplan check on the routed ``6_final.def`` reads the farthest cell at
35.8 um from a spare module, as at placement. After ``make early-def``, ``make
check-cases`` in the release clone refused 11 of 11 bad inputs, each for its
own reason (453 s).

Before and after
----------------

=====================================  ==============  ==============
Figure                                 Release 1.6     Release 1.7
=====================================  ==============  ==============
Setup at SS (sign-off)                 +56.7 ps        +47.0 ps
Hold at FF (sign-off)                  +8.2 ps         +9.4 ps
Insertion, SS and FF (hand-off)        367.0, 251.2    343.6, 233.8
Skew, SS and FF (hand-off)             50.3, 41.6      48.2, 40.8
Clock transition at SS                 56.9 ps         55.9 ps
Hold buffers (path report)             2.84%           2.29%
SLVT share                             9.33%           10.08%
Spare modules, farthest cell routed    70, 38.5 um     67, 35.8 um
Global route overflow                  488             377
Cells after synthesis                  107,501         107,750
Cell area                              19,334 um2      19,256 um2
Power on the workload run              227.5 mW        227.4 mW
IR drop, worst rail                    2.31%           2.31%
Mutants caught, all and control        93.3%, 85%      93.3%, 85%
=====================================  ==============  ==============

Not run or open
---------------

- ``make correlation`` was not run on this layout.
- The phase ``writeback_stalled`` does not cover a writeback deeper in the
  queue or behind another writeback, several rings or errors, ``SLICES`` = 2
  (the bench is built at 4), or an error just after the writeback's address
  rose. No run of the bench combines random stalls of ``m_axi_awready`` and
  ``m_axi_wready`` with write errors, so the random form of the fault is
  covered only through the phase's fixed timings.
- A run stops at its first failure, so on release 1.6 the new AW and W
  order check is reached in the phase only with the simulator's error
  limit raised; it fails on its own in ``basic``, ``hash`` and ``mixed``.
- The lower skew limit of the tree builder raised the skew at SS from the
  27.8 ps of try e to 48.2 ps (hand-off), 11.8 ps under the limit, in
  exchange for 36.4 ps under the insertion limit.
