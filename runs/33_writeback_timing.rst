Run 33: the writeback's timing after its last write response
=============================================================

A write issuer that sends a waiting writeback one cycle late passed every
run of the bench. This run adds the timing rule to the interface document,
a phase of the bench that checks it, and the two faults to sign-off. The RTL
and the layout are those of release 1.7.

Cause
-----

The due flag of the head of the writeback queue is a register. It is
computed for the count of write responses after the edge, so that the head
leaves at the edge after the one that counts its last response. With the
head's compare changed from ``>= -1`` to ``> -1`` when a response is taken
(``stay_due`` in the write issuer), the flag rises one edge later and every
writeback that waits for a response leaves one cycle late. The same change
in the compare for the next head (``move_due``) delays a writeback only
when its last response is taken in the cycle in which the writeback ahead
leaves.

The bench checked that a writeback never leaves before the responses of the
frames in it, but no check bounded how late it could leave. Sign-off's
faults check planted each change in a copy of the project before the new
phase existed, and the bench passed in both copies (4 jobs):

.. code-block:: text

   writeback_due_late       PASS  bench        15 of 15 items passed, 766 s
   writeback_next_due_late  PASS  bench        15 of 15 items passed, 786 s

The workload run measured 800 frames per 1,000 cycles with the ``stay_due``
change and 799 with the ``move_due`` change and on the RTL, so the rate
does not show either fault.

Fix
---

No RTL was changed. The interface document (section Descriptors and
completions) now states that, under the conditions it lists,
``m_axi_awvalid`` rises for a writeback 2 cycles after the edge that takes
the last write response it waits for, and that a line completes within 16
cycles of its last data write's address at an idle block. The specification
(section Write issuer) describes the due flag. Both statements were read
from the RTL and a probe simulation of the phase ``writeback_stalled``
(responses at edges 256 to 259, the writeback pushed at 261, the line
completed 8 cycles after its last data write's address rose).

The phase ``writeback_follows``, the last of the latency run, holds every
response until the lines have completed (48 cycles after the last data
write's address), answers them OKAY at planned edges with both ready inputs
and ``evt_ready`` high, and requires each writeback to rise exactly 2 cycles
after its own last response. Each case fails if it was not reached. On the
RTL, seed 1, with the phase run alone (``+test=writeback_follows``):

.. list-table::
   :header-rows: 1

   * - Case
     - Last response taken
     - Writeback rose
   * - Ring 90, responses at successive edges
     - 166
     - 168
   * - Ring 90, responses 2 cycles apart
     - 333
     - 335
   * - Ring 90, responses 6 cycles apart
     - 512
     - 514
   * - Ring 90, the last response 12 cycles after the third
     - 687
     - 689
   * - Rings 90 and 347 (slices 0 and 2), last responses 1, 2, 3 cycles apart
     - 960 and 961, 1261 and 1263, 1563 and 1566
     - 962 and 963, 1263 and 1265, 1565 and 1568
   * - Rings 90 and 91 (slice 0), last responses 1, 2, 3 cycles apart
     - 1875 and 1876, 2185 and 2187, 2496 and 2499
     - 1877 and 1878, 2187 and 2189, 2498 and 2501

With the ``stay_due`` change the phase fails at its first case, and at
every case with the simulator's error limit raised:

.. code-block:: text

   FAIL cycle 170: ring 90: the writeback of counts 0 to 3 raised m_axi_awvalid at cycle 169, 3 cycles after cycle 166, which took its last write response, expected 2 (ring 90, responses 1, 1 and 1 cycles apart)

With the ``move_due`` change it fails the two cases whose last responses
are taken at successive edges, as it should, since only there does a
writeback leave at the edge that takes the next one's last response:

.. code-block:: text

   FAIL cycle 965: ring 347: the writeback of counts 0 to 3 raised m_axi_awvalid at cycle 964, 3 cycles after cycle 961, which took its last write response, expected 2 (rings 90 and 347 in slices 0 and 2, last responses 1 cycle apart)

A bench copy that takes each last response one edge after its plan fails
every case with "frame 3: write response taken at cycle 167, planned for
cycle 166, so the case was not reached". A copy that answers the line's
responses at once instead of holding them fails the first case with "ring
90: 1 writebacks and 0 completions waiting with every response held,
expected 0 and 4, so the case was not reached".

Both changes stand in ``tests/faults`` as patches, and the sign-off
configuration requires the latency run to fail on each (``[[fault]]``), so
the whole sign-off plants them in every run.

Results
-------

A clean clone of commit 571a8e5 rebuilt the release 1.7 layout exactly
(``6_final.def`` sha256 fb589806...) and ran ``make signoff`` with 8 jobs
(8,691 s with the project's checks). Sign-off passed 28 checks, among them
bench (15 of 15), gatesim (24 of 24), mutants (93.3% and 85%, the same five
survivors), coverage (99.7% and 99.4%) and record (22 of 22), with the
figures of run 32 (setup +47.0 ps at SS, hold +9.4 ps at FF, power 227.4
mW, IR drop 2.31%). The project's checks passed. The verdict was SIGNOFF
FAIL, because the faults entries named the bench item ``test=latency``,
while sign-off names it ``run/test=latency``:

.. code-block:: text

   FAIL  faults       0 of 2 items passed, 2116 s
           fail writeback_due_late: no item of bench:test=latency went from pass to fail (fail run/test=latency: %Error: isopod_rss_tb.sv:142: Assertion failed in isopod_rss_tb.bench_model.fail: ring 90: the writeback of counts 0 to 3 raised m_axi_awvalid at cycle 14135, 3 cycles after cycle 14132, ...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL isopod_rss (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels

The clean copy passed all 15 bench items, and the latency run failed in
both planted copies. With the item named as sign-off names it (commit
7ced2f3), the faults check alone, in the clone of the CI run brought to
that commit, passed:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 2145 s

No whole sign-off has run at 7ced2f3 or later, so this run has no SIGNOFF
PASS of its own. Release 1.7 keeps that of run 32.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 32)
     - After
   * - Faults check
     - none listed (0 of 2 caught when planted)
     - 2 of 2 (run alone at 7ced2f3)
   * - Latency run, cycles at seeds 1, 2, 3
     - 13,964, 14,003, 14,028
     - 16,569, 16,608, 16,633
   * - Twelve runs at seed 1, wall time
     - not measured
     - about 4.0 s
   * - Bench items of sign-off
     - 15 of 15
     - 15 of 15

Not run or open
---------------

- The 16-cycle completion bound is relied on by the phase, which waits 48
  cycles, and is not tested itself.
- The phase holds both ready inputs and ``evt_ready`` high throughout, and
  covers no last response that arrives before its line completes, no
  SLVERR or writeback response as the last one, and neither the limit of 8
  writebacks nor that of 60 writes without a response.
- In the other runs the bench still bounds a writeback's timing only from
  below.
- No whole sign-off has run at commit 7ced2f3 or later, and ``make
  handoff`` was not run again, because the layout and its views are those of
  release 1.7.
