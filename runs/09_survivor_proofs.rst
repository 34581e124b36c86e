Run 09: proofs for the mutant survivors
=======================================

The five survivors of the sign-off draw (run 07) were each taken to a unit
proof, the mutated unit against the original unit, with the mutation kept as a
sed file in ``tests/cases`` (``survivor_NUMBER.sed``). Only survivor 7 is
proved. The other four stay open.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Command
     - Exit, time
     - Verdict
   * - 7, extractor VLAN bound
     - ``make survivor-proofs`` (``survivor-extract``)
     - 0, under 1 s
     - Equivalent in mode reset, 4 cycles of ``reset``, registers free
   * - Bad input: VLAN bound lowered to 9
     - ``make survivor-proofs`` (``survivor-extract-bad``)
     - 1, under 1 s
     - Not equivalent, as expected, so the target passes
   * - 29, slice ``ring_back`` reset value
     - The equivalence checker on ``rss_slice``, then
       ``scripts/survivor_proof.sh`` with ABC's ``pdr``
     - 2 after 720 s; then undecided after 600 s (frame 7)
     - Open
   * - 97, 102, 106
     - Not run
     -
     - Open

The reference is the original unit written by the reference writer of the
synthesis tool. The mutated unit is elaborated to Yosys gates for the
candidate, because the checker refuses word cells in a candidate ("parameters
on an instance", exit 3). For the slice the checker ended with exit 2:
"INCONCLUSIVE: budget-exhausted, no-proof no relation between the registers
was found", naming ``ring_back_reg`` as the register that parts the designs.

The open-tool stand-in builds a miter of the two units with the macros cut
into ports (their pins compared as outputs, their read data shared), clock
gates as latch models under ``clk2fflogic``, both sides started from zeros and
``scan_en`` held at 0. On the slice it left 9,622 latches after signal
correspondence, and ``pdr`` stopped undecided at 600 s. Two more ABC runs on
the same miter (``&scorr -F 2`` then ``pdr``, and ``scorr -F 4`` then
``pdr``, 500 s each) were also undecided. The script fails on an undecided
answer, so it is not in a make target yet.

Survivor 102 changes macro pins (an extra read of staging half 1), so the
miter above would part on them. Its proof needs a memory abstraction that lets
the read data of the two sides differ after a read that only one side makes.
Survivor 106 reaches a slice port (the state read) when a write error names a
Disabled ring, so its unit proof needs the specification's guarantee that a
Disabled ring has no write in flight as an assumption. Neither was built.
