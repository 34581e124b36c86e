Run 14: CI time
===============

CI (``.ci/run``, which calls ``make ci``) runs ten steps on a clean checkout,
and should finish within 30 minutes. At landing it took 1710 s at the defaults
of 8 sign-off jobs (``JOBS``) and 8 layout threads (``NUM_CORES``), close to
that limit, and 38 minutes at 4 and 4, over it. Every run below started from
a fresh clone with an empty ``build/`` and an empty ``HOME``
(``env -u HOME CI=true bash .ci/run``), at ``nice -n 5``, on the 15-core
machine while other jobs ran on it. The load is the one-minute load average,
read every 30 s during the run.

Cause
-----

The steps ran one after the other, although the specification side (bench,
mutants, reference model) reads only the sources and the implementation side
only the flow's results. The mutants step and the early sign-off took 62% of
the time:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 815 s
   PASS  exceptions   3 of 3 items passed, 521 s
   PASS  constrained  19 of 19 items passed, 523 s
   PASS  sdc          20 of 20 items passed, 526 s

The mutants step compiles the bench again (about 5 minutes at 4 compile jobs)
and then runs the benches and the proofs of the mutants. The early sign-off
runs six single-threaded timing runs, then the constraint audit of each mode
at SS on one core each, for about 5 minutes. Neither keeps 15 cores busy, and
the early sign-off needs nothing from routing. The bench compiles at 4 jobs at
both ``JOBS=8`` and ``JOBS=4``.

Fix
---

``scripts/ci.sh`` now runs three lanes side by side:

========  =========================================================
Lane      Steps, in order
========  =========================================================
bench     lock, design and bench; reference model
mutants   mutants
layout    synthesis; placement; floorplan and scan targets; then the
          early sign-off beside clock tree and routing, flow results
          against pending and equivalence
========  =========================================================

The early sign-off starts after the floorplan check, because that check
copies ``early.def`` again and the sign-off run reads it. Routing starts from
the placed database and does not touch ``early.def``.

Each lane writes its log to ``build/ci/LANE.log``, which is printed in full
when the lane ends. The progress lines (``== step``, ``-- step passed``) reach
the console at once, marked with the lane. Every lane writes its counts at the
end, and the run passes only when the counts add up to no failure. A lane that
ends without writing its counts (a crash or a kill) counts as a failure. The
steps, their commands, inputs and pass criteria, and ``JOBS`` and
``NUM_CORES`` are unchanged, so every sign-off run still gets ``-j 8`` and the
layout 8 threads. Side by side, the lanes ask for 16 to 22 threads for a few
minutes (8 mutant runs, 8 layout threads and the six timing runs of the early
sign-off), and fewer at other times. Fewer sign-off jobs would lengthen the
mutants step, which sets the time.

Results
-------

=============================  =======  ===========  ===========  ===========  ============
Step                           Lane     Before (s)   After (s)    4 jobs (s)   4 jobs,
                                                                               broken (s)
=============================  =======  ===========  ===========  ===========  ============
lock, design and bench         bench    261          246          219          224
reference model                bench    2            2            2            3 (failed)
mutants                        mutants  819          934          1070         1244
synthesis                      layout   62           70           56           69
placement                      layout   193          187          201          233
floorplan and scan targets     layout   8            6            5            8
early sign-off                 layout   529          678          699          867 (failed)
clock tree and routing         layout   210          416          304          488
flow results against pending   layout   1            0            0            1
equivalence                    layout   76           65           62           83
**.ci/run, total**                      **2162**     **942**      **1071**     **1245**
Load, min / mean / max                  2 / 9 / 14   9 / 18 / 27  9 / 15 / 19  9 / 21 / 29
=============================  =======  ===========  ===========  ===========  ============

Before is commit 3b4d601 and After is commit bebcbbe, both at the defaults.
The two 4 jobs columns are ``JOBS=4 NUM_CORES=4`` on commit a6ccf54, which
only prints each lane's start line earlier, the last of them in a scratch copy
with two inputs broken on purpose (below), whose failed steps did their full
work. The total fell from 36 to 15.7 minutes at the defaults, and to 17.9
minutes at 4 jobs. The mutants lane and the layout lane now end within
seconds of each other, so the mutants step and the early sign-off
set the time. A step takes longer beside the others than alone (routing 416 s
against 210 s) because the lanes share the cores with each other and with the
other jobs, which doubled the load.

Before and After gave the same layout (the same sha256 of ``5_route.def`` and
of the synthesized netlist) and the same verdict for each of the 52 rows of
``mutants.csv``, and so did the clean run at 4 jobs, so the layout is the
same at 4 and 8 threads. All four runs left the same five survivors (7, 29,
97, 102, 106), so the mutant proofs, which stop after about a minute, did not change a
verdict under the heavier load.

A failure in one lane fails the run. In a scratch copy, not committed, the
configuration inputs' delays were taken out of the functional SDC and the
reference model's status ``DONE`` was set to 1. The run ended as follows,
with the other eight steps passed:

.. code-block:: text

   [bench] -- reference model FAILED (22:00:43)
   [layout] -- early sign-off FAILED (22:16:33)
   FAIL  constrained  18 of 19 items passed, 863 s
           fail input_delay/func: 68 inputs have no set_input_delay: cfg_tdata[0], ...
   2 failed, 37 passed in 1.02s
   8 passed, 2 failed
   make: *** [Makefile:19: ci] Error 1

A stand-in run of the script, with commands that fail on request, also
showed a failure of each lane alone, and of the early sign-off alone, as one
failed step and exit 1, and a lane killed during routing as
``-- layout lane ended without a count`` and exit 1.

Not checked
-----------

Every time here was taken while other jobs loaded the machine, so the figures
carry their noise, and a step beside the other lanes took up to twice its time
alone. No run was made on an idle machine, and each setting was run once.

Later change
------------

On the run 12 layout the flow check failed in CI: CI stopped at routing, so
the check read the global-route estimate after hold repair (-45.3 ps of setup
at 4 endpoints), while the extracted finished layout reads +32.0 ps and
sign-off +33.1 ps. The layout lane now builds the finished layout (``make
final``, about a minute and a half more), and the check reads its extracted
timing.
