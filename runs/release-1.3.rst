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
running at 03:15, when the run was stopped.

That check was run afterwards in the same build folder, from a new clean checkout of 631e3a1: ``make
handoff-sdc-check REV=b`` (03:54 to 04:23) and ``make handoff-sdc-check GRADE=1100 REV=b`` (04:18 to 04:48), both
passing.

.. code-block:: text

   l2f_top slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_1100 slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_1100 fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps

The banks' files, which the check also runs, passed with 1,464 ports in both modes at both corners. The new
checkout's files were newer than the build, so the steps that follow files by date ran again: the extraction of
revision B's ECO layout and of the final layouts, and with the new SPEFs the repair stage of revision B's ECO,
whose content stamp then included the SPEF's write time (mended since: the stamps read a SPEF without its
``*DATE`` line). The repair gave signoff-08's figures (setup +25.88 and +8.39 ps, hold +10.78 and +14.60 ps in its own
report) and a database whose content stamp of the final stage did not change, so the final stage did not run;
the final DEFs of all four levels kept their checksums, and the new final SPEFs equal the old ones but for
``*DATE``. With this, every own script passed on all six levels from a clean checkout of 631e3a1.
