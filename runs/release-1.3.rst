release-1.3: release run of signoff-08's records from a clean checkout
======================================================================

``make signoff`` and ``make signoff-1100`` ran side by side from a clean checkout of commit 631e3a1 (the records of
signoff-08) beside the locked files, in an empty build folder, with sign-off 1.6d, starting at 00:33.

Revision A of both parts
------------------------

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run/own.log
   l2f_bank_1100 0 SIGNOFF PASS l2f_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2f_top_1100 0 SIGNOFF OPEN l2f_top_1100 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run_1100/own.log

``record`` and ``lock`` pass at all four levels, so every recorded figure of signoff-08 was reproduced, and every own
script passed on both parts. The final DEFs of both banks and both tops equal signoff-08's byte for byte.

Revision B of both parts
------------------------

The ECO rebuilt both revision B tops to final DEFs equal to signoff-08's byte for byte.

.. code-block:: text

   l2f_top_b 0 SIGNOFF OPEN l2f_top_b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   l2f_top_1100_b 0 SIGNOFF OPEN l2f_top_1100_b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

``record``, ``lock`` and ``frozen`` pass on both, so the grade's revision B record is now reproduced as well. Of the
own scripts on revision B, scan shift, the four-state reset check, flat timing, ``ir-top`` (2.076% and 2.275%),
targets and the strip clearance passed on both parts. The hand-off constraints' check of revision B was still
running at 03:15, when this record was written, and its result is not part of it; it passed on both parts in
signoff-08.
