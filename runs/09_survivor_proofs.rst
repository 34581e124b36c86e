Run 09: proofs for the mutant survivors
=======================================

The five survivors of the sign-off draw (run 07) were each taken to a unit
proof, with the mutation kept as a sed file in ``tests/cases``
(``survivor_NUMBER.sed``). Survivor 7 is proved by the equivalence checker,
the mutated unit against the original. Survivors 29, 97 and 102 are proved
by properties of the original unit that leave the mutated term no effect on
the unit's outputs. Survivor 106 stays open. All of it runs with
``make survivor-proofs``, which took 139 s and ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Target
     - Exit, time
     - Verdict
   * - 7, extractor VLAN bound
     - ``survivor-extract``
     - 0, under 1 s
     - Equivalent in mode reset, 4 cycles of ``reset``, registers free
   * - 29, slice ``ring_back`` reset value
     - ``survivor-slice-reset``
     - 0, 26 s
     - Property proved (ABC ``pdr``)
   * - 97, ``landing_position`` loaded without a read
     - ``survivor-staging-landing``
     - 0, 4 s
     - Property proved (ABC ``pdr``)
   * - 102, extra read of staging half 1
     - ``survivor-staging-read``
     - 0, 5 s
     - Property proved (ABC ``pdr``), for ``stage_data`` while
       ``stage_valid`` is high
   * - 106, write error on ring 98 of slice 1
     - ``survivor-slice-drain`` (run 18)
     - 0, 34 s
     - Property proved (ABC ``pdr``), assuming that no write error reaches a
       Disabled ring and that a request stays on the bus until it is taken

Every target reports PASS only on the answer it expects. A property run
passes only on SymbiYosys's "DONE (PASS, rc=0)" and a broken copy only on
"DONE (FAIL, rc=2)". Any other answer, an error or the time limit
(``PROOF_SECONDS``, 600 s by default) fails the target. With
``PROOF_SECONDS=3`` the slice proof ended as
``timeout_check: FAIL (no answer after 4 s, exit 124)``.

Survivor 7 and the equivalence checker
--------------------------------------

The reference is the original unit written by the reference writer of the
synthesis tool. The mutated unit is elaborated to Yosys gates for the
candidate, because the checker refuses word cells in a candidate (exit 3). The same job on a copy with the VLAN bound lowered
to 9 (``survivor-extract-bad``) ends not equivalent with exit 1, as it must.

For the slice the checker ended inconclusive with exit 2 after 720 s. It
found no relation between the registers of the two units and named
``ring_back_reg`` as the register that parts them. An open-tool
miter of the two slices (``scripts/survivor_proof.sh``, macros cut into ports,
clock gates as latch models under ``clk2fflogic``, ``scan_en`` held at 0)
left 9,622 latches after signal correspondence, and ``pdr`` stopped undecided
at 600 s. Two more ABC runs on that miter (``&scorr -F 2`` then ``pdr``, and
``scorr -F 4`` then ``pdr``, 500 s each) were also undecided. That is why
survivors 29, 97 and 102 are covered by properties instead.

Property proofs
---------------

Each property is an SVA checker in ``tests/proofs``, bound into the original
unit and proved by SymbiYosys with ``abc pdr`` in multiclock mode, so that the
clock gates run as the latch models of ``tests/proofs/cells.v``. The macros
are removed and their read data left free. Assertions of the RTL itself are
removed, because the frame-limit assertion of the staging buffer holds only
under the receive side's frame limit. The staging checks assume that a trace
starts in reset. ``scan_en`` is left free in the proofs. The arguments below
take it low, as in functional operation, because with it high every clock
gate is open and the queue entries load on every edge.

.. list-table::
   :header-rows: 1

   * - Unit, file
     - Property of the original unit
   * - ``rss_slice``, ``slice_reset_checks.sv``
     - In every cycle after a reset edge, ``age_write`` is low, every
       ``ring_age`` entry is 0 and ``complete_write`` is low
   * - ``rss_staging``, ``staging_landing_checks.sv``
     - A cycle with ``read_first`` high follows a cycle with it low and has
       the same ``read_position[1:0]``. After two reset edges in a row,
       ``landing_last`` is 0
   * - ``rss_staging``, ``staging_read_checks.sv``
     - Outside reset a queue entry loads only in the cycle after a read of
       its half. The head entry presented with ``stage_valid`` high was
       loaded by a read since the last reset

Survivor 29 sets ``ring_back`` to 1 in reset. ``ring_back`` is reloaded from
``issue_back`` at every edge outside reset, so the two units differ only in
the cycles that follow a reset edge. Its only uses are ``age_write`` and
``age_value``. There the original has ``age_write`` low, and the mutant writes
age 0 into an age table that is all 0, with no completion in the same cycle
to take priority. In ``issue_waiting`` the mutant gives 0, as does the
original's read of the all-zero table. Every register therefore takes the same
value in both units, and no output changes.

Survivor 97 loads ``landing_position`` when ``read_first`` is low instead of
high. Its only use is the choice of ``last`` and ``bytes`` when a queue entry
loads. Outside reset an entry loads in the cycle after a read, where the
original holds that read's ``read_position[1:0]``. The mutant holds the value
it took one cycle earlier, which the property shows to be the same. An entry
that loads in reset after two reset edges takes ``last`` 0 and ``bytes`` 64
whichever position is chosen. Reset lasts at least 4 cycles (Isopod-RSS
interface, section "Reset"), so entries loaded at the first two edges are loaded again before
reset ends.

Survivor 102 reads half 1 when only half 0 holds the beat. The extra access
is a read, so the memory is unchanged, and only half 1's read data differs
until the next real read of half 1. That data reaches only queue entries 1
and 3, which by the property load outside reset only after a read of half 1,
where both units hold the same word. An entry loaded in reset can keep the
extra read's data. By the second property such an entry is never presented
with ``stage_valid`` high before a read reloads it, so the mutant can change
``stage_data`` only while ``stage_valid`` is low. This matches the
rule that the staging buffer is not used after reset until it is written
again (Isopod-RSS interface, section "Reset").

Each property was seen to fail on a broken copy of the unit. All of these
runs are targets of ``survivor-proofs`` and pass because they fail as
expected.

.. list-table::
   :header-rows: 1

   * - Target, sed file
     - Assertion that failed
     - Time
   * - ``survivor-slice-reset-bad``, ``survivor_29.sed`` (the mutant itself)
     - ``!age_write``, step 3
     - 26 s
   * - ``survivor-slice-reset-bad-age``, ``slice_age_unreset.sed``
     - ``ring_age == '0``, step 3
     - 28 s
   * - ``survivor-slice-reset-bad-completion``,
       ``slice_completion_unreset.sed``
     - ``!complete_write``, step 3
     - 24 s
   * - ``survivor-staging-landing-bad``, ``staging_read_every_cycle.sed``
     - ``!first_before`` and the position check, step 15
     - 5 s
   * - ``survivor-staging-landing-bad-last``, ``staging_last_in_reset.sed``
     - ``landing_last == 2'b00``, step 7
     - 4 s
   * - ``survivor-staging-read-bad``, ``staging_no_second_read.sed``
     - ``here_before[e % 2]``, step 11
     - 6 s
   * - ``survivor-staging-read-bad-head``, ``staging_skip_entry.sed``
     - ``landed[output_position]``, step 13
     - 6 s

Survivor 97's and 102's own sed files were not run against the staging
properties, because neither property reads the mutated term. The slice
property was run at ``SLICE_INDEX`` 0, where survivor 29 lies.

The slice property was first tried with ``smtbmc`` and z3 at depth 6, then
at depth 3 with the checks moved onto the global clock. Both passed the base
case and failed induction, so ``pdr`` is used instead, and finds the
invariant in seconds.

Survivor 106
------------

Survivor 106 stops ring 98 of slice 1 on a write error in any state. The
original changes state on a write error only when the ring is Enabled, and a
Stopped ring stays Stopped either way. The property that a write error names
only an Enabled ring cannot be stated from the documents, for two reasons.

- A Disabled ring would become Stopped and refuse a configuration or an
  enable. The slice needs the assumption that no write error names one of its
  Disabled rings. The documents give this only through the partner's writes
  (no write of the ring follows the disable's response, and no response
  arrives after a reset, Isopod-RSS interface, sections "Rings" and "Reset"),
  which the slice's own inputs do not show.
- A Draining ring still finishes the writes of frames that had started, so a
  write error can name it. The mutant then shows Stopped where the original
  shows Draining. From the RTL, a request check should not read the state of
  a Draining ring, because the slice takes one request at a time and the
  drain is that request, but this is not proved. The state is also read by ``writeback_error``, which the original takes from
  ``drain_stopped`` instead. A proof that the two agree for every writeback of
  the drain, across the issue and stage pipeline, was not built.

Run 18 builds that proof. It keeps the mutant's state of the ring beside
the original slice and shows that every read of it agrees, assuming that no
write error reaches a Disabled ring and that a request stays on the bus until
the slice takes it. The second assumption is proved of the configuration
unit.

Survivors stay counted as survivors in sign-off's figures. The sign-off
command was not run for this record.

Run 13 adds bench phases that answer writes of ring 226 with an error while it
is Enabled, Stopped and Draining, and the interface now gives the outcome for
each state. Survivor 106 still survives them, because nothing at the ports can
read the state during a drain.
