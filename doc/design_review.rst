Isopod-RSS design review
========================

The plan was reviewed against the block's requirements by reviewers who had no
part in it and worked only from the requirements and the plan. A second reading
added the cases SR1 to SR4, and V1 came from a mutant survivor of sign-off
(run 13). Each row gives the failing case, its severity, the fix now in
*Isopod-RSS specification* or *Isopod-RSS interface*, and the test or run in
this repository that covers it. Bench runs are named by their plusarg
(``+test=NAME``). A row whose test or run does not exist yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A fixed four-slot slice schedule made an isolated frame wait up to 3 cycles at its slice, so first beat to ``m_axi_awvalid`` took 12 cycles, or 14 with wire registers, against 11.
     - High
     - A slice starts a frame in any cycle at least four cycles after its previous start, and frames have priority in its memories. The schedule takes 10 cycles.
     - ``+test=latency``: isolated frames to every slice in each of the four cycle phases, printing ``first_beat_to_aw_cycles``
   * - DR2
     - Ring enables and pointers lived only in unreset SRAM, so after reset random rings fetched, timed out, wrote back and sent events, and the four-state run saw X on AXI valids. Gated flops missed reset edges.
     - High
     - One state flop pair per ring, cleared by reset, gates every ring action; SRAM contents are used only behind a flop that says they were written; a written flag per table word. Clock gate enables are ORed with reset.
     - ``+test=basic`` (one ring enabled, 3,000 idle cycles, fails on any read, write or event for another ring); gate-level runs from random and all-ones starts (sign-off gatesim); the four-state reset check
   * - DR3
     - A ring configuration write under traffic cleared the pointers while a fetch was in flight, so the old fetch filled the new ring's cache and old completions went to the new base.
     - High
     - Configuration is accepted only for a Disabled ring (status 3 otherwise). Disable is its own request, answered only when the ring is quiet. Enable clears the pointers.
     - Murphi message model; ``+test=disable``: disable under traffic with read data delayed 300 cycles, re-enable with a new base, and check that nothing after the response touches the old ring
   * - DR4
     - A later writeback of a line rewrote slots already written back, overwriting descriptors that the host had posted again.
     - High
     - Each writeback strobes only the slots completed since that line's previous writeback; the line's last writeback is made when slot 3 completes.
     - Murphi message model (property: a posted, unread descriptor is never overwritten); ``+test=timeout``: a 16-descriptor ring, frames spaced past the timeout, a host that posts again at once, host memory checked at each fetch
   * - DR5
     - One completion line store per ring could not take the next frame's completion while the full line waited for write responses, so back-to-back frames to one ring corrupted the line or stalled the ring.
     - High
     - At fill or timeout the slice copies the line into the issuer's writeback queue, so the line store is free at once.
     - ``+test=queue``: 64 back-to-back frames to one ring with write-response delays of 1, 8 and 32 cycles, every line compared, at least 250 frames per 1,000 cycles for that ring
   * - DR6
     - Registered handshake outputs stayed high for up to three edges after ``rst_n`` fell, so transfers completed into logic being reset.
     - High
     - The synchronizer clears asynchronously and its output forces every ``tready``, ``valid`` and ``ready`` low at once. The first transfer after reset can complete at the third edge after ``rst_n`` rises.
     - ``+test=reset``: reset in each cycle of a frame and of an AXI write, with the partner models reset together, at the minimum length of 4 cycles, checking that no handshake completes while reset is asserted and that the first transfer after reset is right
   * - DR7
     - The 800-frame bound holds only when lines fill before their timeout, and one throughput figure did not measure the dispatch rate.
     - Medium
     - The workload timeout is 4,096 cycles or more. Three figures: dispatch over a writeback-free burst, sustained 64-byte frames and sustained 16-beat frames.
     - ``+test=dispatch``, ``+test=workload``, ``+test=beats``, held to the locked goals
   * - DR8
     - At 3 or 5 slices table entries could name a slice that does not exist, and the frame-order queue waited forever. At 2 or 5 the macro rows did not fit.
     - Medium
     - A frame whose ring number is ``128 SLICES`` or more is dropped and counted. The row arithmetic is redone for the chosen ``SLICES`` before the outline is frozen.
     - ``+test=basic`` (a table entry of ``128 SLICES``); the floorplan check in CI
   * - DR9
     - A reset on every flop adds a gate per flop, about 14,000 cells.
     - Medium
     - Only control state is reset.
     - Cell counts by unit from the first synthesis, in the run records
   * - DR10
     - A corner-rooted tree with delay chains and unbalanced clock gates reached 61 to 82 ps of skew at SS.
     - Medium
     - A trunk to the block centre and a balanced H-tree, ungated branches matched to the gate delay, designed for 30 ps at SS.
     - Hand-off clock report (``make clock-report``) per sink group at SS and FF in both modes, run 04: insertion 317.9 to 349.2 ps and skew 31.3 ps at SS, 201.1 to 230.5 ps and 29.5 ps at FF; run 06 (RTL freeze): 339.0 to 370.7 ps and 31.8 ps at SS, 215.8 to 243.0 ps and 27.2 ps at FF. The tree is one balanced tree with the SRAM clock pins on the register tree, not the planned hand-built trunk and H-tree, which missed both targets in trial
   * - DR11
     - SRAM inputs need 50 ps of hold at every corner, so hold buffers came to about 9% of cell area against 7%.
     - Medium
     - Hold repair may use the kit's ``HB*`` cells, and the key and staging write-data registers sit on the same tap as their loads.
     - Clock report after hold repair at FF: hold buffers 4.47% of standard-cell area in run 04 and 4.57% in run 06
   * - SR1
     - Head marked both started and completed frames, so a timeout during a long frame wrote back a completion that did not exist yet, and the real one was never written.
     - High
     - Each ring keeps a 3-bit count of completed slots beyond the writeback pointer. Writeback range, strobes and timeout use it instead of head.
     - Murphi message model (property: no strobe of an incomplete slot); ``+test=timeout`` (a 141-beat frame in slot 1 while slot 0 times out)
   * - SR2
     - The writeback queue could not hold enough lines to sustain the frame rate at a long write-response time, and the plan stated no response time.
     - Medium
     - The specification states the response time at which the goals hold (32 cycles, with 8 queue lines) and the rate beyond it (about ``32 / latency`` frames a cycle, without loss).
     - ``+test=workload`` at a short response time; ``+test=queue`` at 300 cycles, printing ``frames_per_kcycle_slow_b`` with no goal
   * - SR3
     - Disabling a ring under traffic could hang, or its last event could arrive after the ring was enabled again.
     - High
     - A Draining state drops new frames while the started frames, the read in flight, the open line's writeback and its event finish. The response is sent only after the ring's last event is accepted.
     - Murphi message model (disable always completes; nothing of the ring after its response); ``+test=disable`` with ``evt_ready`` held low
   * - SR4
     - AXI error responses counted as success, so frames went to addresses from failed reads and lost data was reported as good.
     - High
     - A read error discards the line, stops the ring and sends event kind 1. A write error stops an Enabled ring (V1 gives the other states), sends event kind 2, and sets the write-error bit in every completion of that ring's writebacks that leave after it.
     - ``+test=errors``
   * - V1
     - For a write error on a Draining ring the interface disagreed with itself: Errors said that the error stops the ring, and Rings that the drain ends in Disabled with the disable's response. No bench phase sent a write error during a drain.
     - Medium
     - Errors gives one outcome for each ring state. An Enabled ring becomes Stopped, a Draining or Stopped ring keeps its state, and a Disabled ring cannot have a write outstanding. Every write error sends an event of kind 2, and the ring's later writebacks carry the write error bit. Rings refers to it.
     - ``+test=errors``, phases "write errors on ring 226 while enabled and then while stopped" and "write error on ring 226 while it drains", and ``make survivor-proofs``, target ``survivor-slice-drain``, which proves that survivor 106 changes no slice output when no write error reaches a Disabled ring (run 18)
