Run 06: fill-bound fix and RTL freeze
=====================================

Commit b5970cf (RTL at f8ddeaa, the RTL freeze), 8 threads, slow and fast
corners, from synthesis to GDS.

The ring-message model had shown that a descriptor return kept the slots up
to the tail read at the return. A doorbell that arrived after host memory had
served the line then made the slice keep a descriptor that the line did not
hold. Each read now carries a 3-bit bound, the posted slots from its first
slot at the request, saturated at 7, through the launch, fetch and in-flight
queue registers to the fill register, and a return stores only up to it.

The bench's host memory now serves a line when it accepts the read, and the
basic run holds ring 7's read for 150 cycles while three more descriptors are
posted and rung. On the RTL before the fix the run fails:

.. code-block:: text

   [basic] cycle 3486: doorbell while the ring's descriptor read is in flight
   FAIL cycle 3685: data write to dead0000e0700040 matches no frame; expected frame 151
   (accepted at cycle 3538) to ring 7 at 0000020001580000

On the fixed RTL all twelve runs pass with the same figures as before, and
``basic``, ``mixed``, ``errors`` and ``disable`` pass at seeds 2 to 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (before)
     - Run 06 (freeze)
   * - Cells after synthesis
     - 105,465
     - 104,744
   * - Setup WNS at placement (ps)
     - +35.7
     - +34.6
   * - Setup / hold after the tree and its repair (ps)
     - +11.1 / +14.6
     - +6.5 / +14.8
   * - Setup at global route (ps)
     - +0.7
     - +30.3
   * - Final setup at SS / hold at FF (ps)
     - +19.4 / +7.9
     - +41.4 / +8.9
   * - Router violations
     - 0
     - 0
   * - Global-route overflow against adjusted capacity (tracks)
     - 945
     - 1,164
   * - Clock insertion at SS, max (ps) / skew (ps)
     - 349.2 / 31.3
     - 370.7 / 31.8
   * - Clock insertion at FF, max (ps) / skew (ps)
     - 230.5 / 29.5
     - 243.0 / 27.2
   * - Hold buffers, share of cell area
     - 4.47%
     - 4.57%
   * - SLVT share of cells
     - 5.9%
     - 5.09%
   * - Utilization of the core
     - 64.6%
     - 64.6%

The flow took 5 minutes: synthesis 59 s, floorplan 23 s, placement 81 s,
clock tree 46 s, routing 83 s, final 55 s. The ECO stage was not needed.
The outline that synthesis of this RTL gives at 62% is the one that run 04
used, 366.12 x 244.08 um of core, and the flow now holds it (Specification,
section Outline). A second run of the flow with the outline fixed in the
configuration gave the same figures.

Insertion delay at SS rose by 21 ps to 370.7 ps, 9.3 ps inside the 380 ps
bound. The clock-report groups (``make clock-report``):

.. code-block:: text

   mode   corner group                 sinks   min_ps  mean_ps   max_ps  skew_ps
   func   SS     flops                 23835    339.0    353.8    370.7     31.8
   func   SS     gated slice 0          1395    347.4    353.9    357.1      9.7
   func   SS     fakeram_256x128          24    347.7    357.6    367.0     19.2
   func   SS     fakeregfile_128x64        8    351.8    358.1    368.9     17.1
   func   SS     all                   23872    339.0    353.8    370.7     31.8
   func   FF     all                   23872    215.8    228.8    243.0     27.2
   shift  SS     all                   23872    339.0    353.8    370.7     31.8

From this commit on, an RTL change needs a reason from a report, a review or a
failing test.
