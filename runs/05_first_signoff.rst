Run 05: first whole sign-off run
================================

``signoff run signoff/isopod_rss.toml -j 4``, both modes, started on the
routed layout of run 04 (commit 2db897b) while the bench in the working tree
held an unfinished edit. The run takes over an hour at this size, and it had
not finished when these results were written: the timing audits, DRC, power,
IR drop, gate-level simulation, mutants and goals were still running.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  design       13 of 14 items passed (model/rss_model.py did not exist yet)
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed (44 constant outputs, 286 unread inputs)
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   ERROR coverage     1 of 2 items passed (test=basic failed on the unfinished bench edit)
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   FAIL  bench        14 of 15 items passed (the same bench edit)
   FAIL  rtl          5 of 6 items passed (168 issuer registers)
   PASS  routing      5 of 5 items passed
   PASS  macros       15 of 15 items passed

What followed each failure:

- design: the reference model landed with the Murphi models.
- structure: every constant output and unread input is one that the
  interface leaves constant or unread (aligned addresses, one-beat transfers,
  write ID 0, descriptor bytes 8 to 15, ``m_axi_bid``, ``m_axi_rlast``,
  ``rx_tkeep[0]``). They are listed under ``[[allow]]`` with their reasons.
- bench and coverage: the bench's descriptor-overwrite check tested a map
  entry and its value in one expression, which created an empty entry and then
  failed falsely. The landed bench separates the two tests; with it, all
  twelve runs pass, coverage is 99.69% of lines and 99.34% of branches, and
  mutants are 90% (all) and 85% (control).
- rtl: the writeback queue's address bits and the write-address skid data are
  merged and renamed by synthesis, so the register-by-register comparison
  cannot pair them (144 differ, 48 found on one side only). The equivalence
  tool proves the final netlist equal to the RTL (``make equivalence``), so they
  are listed under ``[[retimed]]``. The slices' undecided registers rest on
  the random runs, as the check allows.

Nothing was rerun on the landed commit yet. The next whole run, on a landed
commit, decides the remaining checks and gives ``runs/signoff.csv``.
