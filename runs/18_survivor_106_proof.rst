Run 18: proof of survivor 106
=============================

Survivor 106 stops ring 98 of slice 1 (ring 226) on a write error in any
state, where the slice stops only an Enabled ring. An Enabled ring stops in
both units and a Stopped ring stays Stopped in both, so the two can part only
on a Disabled or a Draining ring. This run proves that neither case reaches an
output of the slice in legal use. Every target was run on commit 1ff197d, and
``make survivor-proofs`` passed all 20 targets, the 12 of run 09 and 8 new
ones, with exit 0 in 319 s.

Method
------

Run 09 found a miter of two slices undecided, so the proof keeps only the
mutated state beside the original slice. ``tests/proofs/slice_mutant_state.sv``
holds the mutant's state of ring 98, its read at issue with the same bypass
as the slice, and the staged copy of that read. Every other register of the
mutant takes the value it has in the original as long as each read of these
three gives the original's answer. ``slice_drain_error_checks.sv`` asserts
this for each read of ``ring_state``, ``issue_state`` and ``stage_state`` in
``rss_slice.sv``:

.. list-table::
   :header-rows: 1

   * - Read of the state
     - Lines
     - Asserted to agree
   * - Descriptor read pick (``prefetch_candidates``)
     - 1143
     - Enabled or not
   * - Request checks at issue and the read error stop (``ring_enabled``)
     - 603 to 624
     - Enabled or not, Disabled or not
   * - Frame, return and read decisions, doorbell status
     - 583
     - Enabled or not, when a frame, return, read check or request check is
       staged
   * - Configuration, enable and disable checks
     - 715
     - Disabled or not, at a staged request check
   * - Drain flag (``drain_stopped``)
     - 1436
     - Stopped or not, at a staged request check
   * - Writeback error bit
     - 1116
     - The whole term, at a staged writeback
   * - ``RING_STATE`` response
     - 1469
     - The state itself, when a state read finishes

Two more assertions state the argument of run 13 directly. The two states
differ only with the original Draining and the mutant Stopped, and while ring
98 is Draining, ``draining`` is high and ``pending_ring`` is 98. No request
check can therefore read the ring between the error and the end of its
disable, whose last step writes Disabled in both units. A writeback of the
drain carries the error bit in the original through ``drain_stopped`` and in
the mutant through its Stopped state.

``survivor-slice-mutant-model`` proves that the model is the mutant. On a copy
of the slice with ``survivor_106.sed`` applied, the model's three values equal
the mutated slice's own ``ring_state[98]``, ``issue_state`` and
``stage_state``. On the original slice the same check fails at step 7, on a
write error just after reset.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption in ``slice_drain_error_checks.sv``
     - Stated in *Isopod-RSS interface*
     - Status
   * - ``if (!armed) assume (reset);``, so reset is high at the first two
       edges
     - Reset (``rst_n`` held low for at least 4 cycles)
     - Assumed. Later resets of any length are free
   * - ``if (request_waiting && !reset) assume (request_valid &&
       request_op == op_before && request_ring == ring_before);``, with
       ``request_waiting`` registered from ``request_valid & ~request_ready &
       ~reset``
     - Configuration packets (one request at a time, the next taken only
       after the previous response has left)
     - Proved of the configuration unit, which drives the slices' request
       bus directly (``survivor-config-request``)
   * - ``if (error_valid && error_ring == RING) assume (ring_state[RING] !=
       RING_DISABLED);``
     - Errors, Disabled row, and Reset (no response arrives after a reset)
     - Assumed

The request data words are left free, and so is ``scan_en``. The macros are
cut into ports with free read data, as in run 09, and ``SLICE_INDEX`` is 1.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected
     - Answer, time
   * - ``survivor-slice-drain``
     - The original slice
     - Pass
     - Proved (``pdr``), 34 s
   * - ``survivor-slice-drain-bad``
     - The Disabled assumption removed (``drain_error_on_disabled.sed``)
     - Fail
     - Step 7, 28 s
   * - ``survivor-slice-drain-bad-hold``
     - The request hold removed (``drain_request_unheld.sed``)
     - Fail
     - Step 19, 30 s
   * - ``survivor-slice-drain-bad-flag``
     - No drain flag on an error during the drain
       (``slice_drain_flag_kept.sed``)
     - Fail
     - Step 23, 39 s
   * - ``survivor-slice-mutant-model``
     - The slice with ``survivor_106.sed``
     - Pass
     - Proved (``pdr``), 21 s
   * - ``survivor-slice-mutant-model-bad``
     - The original slice
     - Fail
     - Step 7, 25 s
   * - ``survivor-config-request``
     - The original configuration unit
     - Pass
     - Proved (``pdr``), 1 s
   * - ``survivor-config-request-bad``
     - The port open during a request (``config_port_open.sed``)
     - Fail
     - Step 6, 2 s

Each target ended with exit 0, because each gave its expected answer. The
broken runs reported these lines:

.. code-block:: text

   bad_drain_disabled:   failed assertion rss_slice._witness_.check_7266 at slice_drain_error_checks.sv:87.7-88.87 step 7
   bad_drain_hold:   failed assertion rss_slice._witness_.check_7271 at slice_drain_error_checks.sv:90.9-90.51 step 19
   bad_drain_flag:   failed assertion rss_slice._witness_.check_7315 at slice_drain_error_checks.sv:112.9-113.112 step 23
   bad_mutant_model:   failed assertion rss_slice._witness_.check_7249 at slice_mutant_model_checks.sv:51.7-51.49 step 7
   bad_config_port:   failed assertion rss_config._witness_.check_275 at config_request_checks.sv:42.11-42.95 step 6

Without the Disabled assumption a write error reaches ring 98 right after
reset, and the mutant's Stopped state parts from the original's Disabled.
Without the request hold the request's ring changes after the slice has
started the disable, so the Draining ring is no longer the pending one. The copy without the drain
flag update is the one that run 13 built by hand. It keeps all three
assumptions and fails at the writeback of ring 98 that follows an error during
its drain, which shows that such a drain is reachable under the assumptions.
The hold and flag copies fail only after an enable and a disable. With
``pdr`` both were still undecided at 600 s (exit 124), so these two targets
search the same checks with ABC's ``bmc3`` to 60 steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 18
   * - Survivors with a proof
     - 4 of 5 (7, 29, 97, 102)
     - 5 of 5
   * - ``make survivor-proofs``
     - 12 targets, exit 0, 139 s
     - 20 targets, exit 0, 319 s

What the proof leaves out
-------------------------

The Disabled assumption is stated on the slice's state, because the slice's
inputs do not show when a write response arrives against the drain. That the
write issuer passes every write error of a ring to its slice before the slice
writes Disabled was not proved. A block-level proof would need the issuer and
the event queue.

The list of reads is taken from the RTL by review. The solver checks each
listed read but not that the list is complete. Only slice 1 and ring 98 are
proved, where the mutant lies. Only the slice is proved, and the rest of the
block is the same in both units. The proof reaches no gate-level netlist, and
the sign-off command was not run, so sign-off's figures still count 106 as a
survivor.
