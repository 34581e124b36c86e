Run 07: whole sign-off of the frozen RTL
=========================================

``signoff run signoff/isopod_rss.toml -j 4 --record``, both modes, on the
layout of run 06 and the bench of commit afb76f1, with the configuration of
commit b74750d. It took 2 hours; DRC over 185 windows and the timing audits
were the longest checks.

A first start of this run failed ``structure`` in its first minutes and was
stopped. ``m_axi_wlast`` is a constant 1 that the ``[[allow]]`` list had left
out, and ``m_axi_arid[2]`` is no longer a constant in the netlist, because
synthesis keeps the read skid register's unused slice bit. The list was
corrected and the run started again.

.. code-block:: text

   PASS  lock          2 of 2      PASS  slack        45 of 45
   PASS  design       14 of 14     PASS  corners      11 of 11
   PASS  size          2 of 2      PASS  bench        15 of 15
   PASS  structure     7 of 7      PASS  macros       15 of 15
   PASS  placement     4 of 4      PASS  power         3 of 3
   PASS  grid          7 of 7      PASS  routing       5 of 5
   PASS  crossings     4 of 4      PASS  ir            2 of 2
   PASS  lvs           7 of 7      PASS  gatesim      24 of 24
   PASS  rtl           6 of 6      PASS  exceptions    3 of 3
   PASS  coverage      3 of 3      PASS  constrained  19 of 19
   PASS  equiv         6 of 6      PASS  clocks       10 of 10
   PASS  electrical   13 of 13     PASS  sdc          20 of 20
   PASS  parasitics    3 of 3      PASS  drc           3 of 3
   PASS  mutants       2 of 2      PASS  goals         4 of 4
   FAIL  record        0 of 1
         fail pending/*: nothing fails under the pending row isopod_rss:record: remove the row
   SIGNOFF FAIL isopod_rss (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The only failure was the pending row for the missing record file, which this
run wrote (``runs/signoff.csv``). The row is removed and the pending list is
empty. Run 08, a whole run with that list, decides the verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +42.0 / +149.8 / +201.2 ps
   * - Hold slack, func, SS / TT / FF
     - +24.2 / +18.5 / +7.5 ps
   * - Setup slack, shift, SS
     - +1,081 ps
   * - Clock latency at SS, skew, port skew
     - 351.8 ps mean, 31.0 ps, 14.8 ps (limit 47.6)
   * - Clock slew at TT
     - 32.0 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 2.23% / 2.31% (limit 3%), worst at slice 0's pointer file
   * - Power on the workload run at TT
     - 226.6 mW, of which the macros 197.6 mW
   * - Line / branch coverage
     - 99.69% / 99.35%
   * - Mutants caught, all / control
     - 90% (27 of 30) / 85% (17 of 20)
   * - Router violations, DRC violations
     - 0, 0

What the command left out or estimated, from its notes:

- DRC ran the kit's deck on 185 of the die's 925 windows, and did not judge
  120,846 markers in 16 rules that stock blocks break too. The macros are
  black boxes taken as their LEF pins.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and no device was extracted.
- Paths through the macros are timed with their typical views only, and their
  power and the IR drop use what their Liberty states, so both are estimates.
  Activity comes from a run without cell delays, so glitch power is left out.
- The crossing check searched mode ``func`` only; the reset crossing is listed
  with a reason and not verified.

The mutant survivors and what followed them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 23, a Stopped ring in slice 1 taken as Enabled for prefetch
     - Caught by a new phase of the errors run, which times a read beside a
       ring that was stopped while it wanted a read (28 of 30 in a mutants run
       with that bench)
   * - 7, the VLAN bound of ``ports_fit`` set to 11
     - Proved: the extractor with the mutation is equal to the original
       (``make survivor-proofs``, target ``survivor-extract``, run 09)
   * - 29, reset value of ``ring_back`` in slice 0
     - Proved by a property of the original slice: after a reset edge
       ``age_write`` is low and every age is 0, so the mutant's one-cycle
       write changes nothing (target ``survivor-slice-reset``, run 09)
   * - 97, ``landing_position`` loaded on the write cycle before the read
     - Proved by a property of the original staging buffer: a read follows a
       cycle without one at the same ``read_position[1:0]`` (target
       ``survivor-staging-landing``, run 09)
   * - 102, an extra read of staging half 1
     - Proved by a property of the original staging buffer: an entry of half
       1 loads only after a read of half 1, and a presented entry was loaded
       by a read since reset, so only ``stage_data`` with ``stage_valid`` low
       can change (target ``survivor-staging-read``, run 09)
   * - 106, a write error stopping a slice-1 ring that is not Enabled
     - Open, argued only: a Disabled ring gets no write error, and on a
       Draining ring the error flag and the final Disabled state come out the
       same. A property needs an assumption on write errors that the
       documents do not give, since a Draining ring can still get one (run 09)

The five are not proved equivalent by the sign-off command, so they count as
survivors in its figures, although four of them are proved by the unit
proofs of run 09.

The project's own checks on this layout (``make clock-report``, ``scan-sim``,
``xprop``) passed; their figures are in run 06. The CI command on a fresh
clone of commit 48c5ad5 ended "10 passed, 0 failed" in 32 minutes at 4
threads.
