Run 13: write error on a draining ring
======================================

Survivor 106 of the sign-off draw stops ring 98 of slice 1 (ring 226) on a
write error in any state, where the RTL stops only an Enabled ring. Writing a
test for it showed that *Isopod-RSS interface* disagreed with itself for a
write error on a Draining ring: section Errors said that the error stops the
ring, and section Rings that the drain ends in Disabled with the disable's
response. No bench phase sent a write error during a drain.

Section Errors now gives one outcome for each ring state, and section Rings
refers to it. An Enabled ring becomes Stopped. A Draining ring stays Draining,
so the disable ends as any other does, with status 0. A Stopped ring stays
Stopped. A Disabled ring cannot have a write outstanding. Every write error
sends an event of kind 2, and the ring's writebacks after it carry the write
error bit. The RTL already does this: the slice changes the state only of an
Enabled ring and flags the later writebacks of the ring that it drains
(``drain_stopped``), and the issuer sends a kind 2 event for every error
response whatever the state. The reference model answers a write error in the
same way. The RTL is unchanged.

The errors run has two new phases on ring 226, after the existing write-error
phases:

- "write errors on ring 226 while enabled and then while stopped": two frames
  are written with their responses held, then one write of each is answered
  with an error. The run checks two kind 2 events, ``RING_STATE`` reading
  Stopped and the error bit in every writeback of the line.
- "write error on ring 226 while it drains": four single-beat frames and part
  of a 12-beat frame are written with responses held, and the write data
  channel is then held under the long frame. The ring is disabled, and the
  held responses are released with an error on the second frame. The long
  frame finishes 50 cycles after the error, so its completion reaches the slice
  during the drain. The run checks one kind 2 event, both writebacks of the
  drain and their events, the error bit in both, status 0 for the disable, a
  ``RING_STATE`` read queued behind the disable reading Disabled, and no event,
  read or write of the ring in the 250 cycles after the response, with a frame
  sent to it.

The bench, coverage and mutant runs were made on the RTL and bench of commit
ce2d960, with 4 jobs.
Every run passed, and the mutant figures did not move:

.. code-block:: text

   [errors] cycle 2246: ring 226 reads Stopped: 2 write error events, 1 of 1 writebacks with the error bit
   [errors] cycle 2490: drain of ring 226: 1 write error event, 2 of 2 writebacks with the error bit
   [errors] cycle 2764: ring 226 reads Disabled, with nothing of the ring after the response
   PASS  bench        15 of 15 items passed, 237 s
   PASS  mutants      2 of 2 items passed, 1135 s
           note: survivor 106 (control): rtl/rss_slice.sv:818: 'ring_state[r] == RING_ENABLED' stuck at 1 in 'error_valid && error_ring == 7'(r) && ring_state[r] == RING_ENABLED', in the logic of g_slice[1].u_slice.ring_state

Survivor 106 survives the new phases, because it changes no port under the
interface's rules. A Draining ring and a Stopped one are treated alike by every
use of the state but ``RING_STATE`` and the request checks, and the drain
itself writes Disabled at its end. The configuration port takes one request at
a time and the drain is a request, so nothing can read the state during it.
The Disabled row of section Errors now states the assumption on write errors
that run 09 found missing, but no proof was built from it.

Two copies of the slice, built outside sign-off with the bench's own
simulator options, show what the phases catch. Without the ``drain_stopped``
update on a write error during a drain, the new errors run fails with
"completion of frame 32 on ring 226 lacks the write error bit", while the
bench before this run passes all twelve runs. With survivor 106's change
applied to every ring, all twelve runs of the new bench pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 3b4d601
     - Commit ce2d960
   * - Bench runs passing, bench check time
     - 12 of 12, 266 s
     - 12 of 12, 237 s
   * - Errors run length
     - 2,913 cycles
     - 3,755 cycles
   * - Mutants caught, all / control
     - 93.3% (28 of 30) / 85% (17 of 20)
     - 93.3% (28 of 30) / 85% (17 of 20)
   * - Survivors
     - 7, 29, 97, 102, 106
     - 7, 29, 97, 102, 106
   * - Line / branch coverage
     - 99.695% (1,307 of 1,311) / 99.345% (607 of 611)
     - 99.847% (1,309 of 1,311) / 99.509% (608 of 611)
   * - Slice drain flag on a write error (``rss_slice.sv`` 1437 and 1438)
     - Not reached
     - Covered

The mutant figures before are those of runs 08 and 11. The run took 19 minutes for
the mutants and 4 minutes each for the bench and the coverage.

Some points were left unchecked. ``RING_STATE`` reading Draining after the
error cannot be checked at the ports, for the reason above. The phases ran with seed 1 only,
and not on the netlists, since gate-level simulation was not run. Outside
these phases the bench requires the error bit only in writebacks that leave
more than 40 cycles after the error, or that hold the failed frame. The
failure of the copy without the flag was read from a run outside sign-off.
