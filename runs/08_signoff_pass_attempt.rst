Run 08: whole sign-off with the empty pending list
===================================================

``signoff run signoff/isopod_rss.toml -j 4``, both modes, on commit e8f4fdb
(layout of run 06, the bench with the waiting-frame and stopped-ring phases),
with ``signoff/pending`` empty and ``runs/signoff.csv`` from run 07.

Every check passed in 2 hours 33 minutes, with the figures of run 07
(``record``, 22 of 22 within 2%) and mutants at 93.3% (all, 28 of 30) and 85%
(control). The run printed:

.. code-block:: text

   SIGNOFF PASS isopod_rss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside it, ``signoff run --only drc --seed 2`` drew another 185 of the die's
925 windows on the same layout and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3990 s
         note: the deck ran on 185 of the die's 925 windows; --seed draws others
         note: 119047 markers lie in 17 rules that stock blocks break too, and are not judged
