release-1.2: the release run of both parts in both revisions from a clean checkout
==================================================================================

``make signoff`` and ``make signoff-1100`` side by side (comparing with ``runs/signoff.csv``, not recording) from a
clean clone of commit d140b1d in a new, empty build folder, at the fixed 4 threads of the layout flow. The clone lay
beside the locked files, so the ``lock`` check ran at every level. Each run rebuilt both levels of its part's
revision A from synthesis, built its hand-off folder, ran the sign-off command on the bank and on the top and the own
scripts, and then went on into revision B: the patched sources, revision B's synthesis, the ECO on the released top,
its views and hand-off folder, the sign-off command on the revision B top, and the own scripts on revision B's build.
Both runs started at 06:35. The six Liberty copies that the hand-off constraints' check reads, which both parts'
runs write into one folder, were made in the release's build folder at 06:36, before either run reached them, so
that the two runs could not write them at once.

The release commit d140b1d held revision B's record of the 1,000 MHz part alone; the grade's revision B was
recorded at dd87bce, after the release run had started, so the grade's ``record`` check of revision B had no rows
to compare with in this run.

Revision A
----------

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run/own.log

   l2f_bank_1100 0 SIGNOFF PASS l2f_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2f_top_1100 0 SIGNOFF OPEN l2f_top_1100 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run_1100/own.log

``record`` and ``lock`` passed at all four levels of revision A. The final DEFs of all four levels equal those of
the release run of 1.1 byte for byte (sha256 of ``6_final.def``: bank ``b4a647d61ff12760``, top ``6bb9b9ed8cb5cbfe``,
grade's bank ``bf4e3247bf9b7771``, grade's top ``ed7a1c632deb3eeb``).

The own scripts passed on both parts as in release 1.1. The hand-off constraints' check, which now reads the Liberty
copies, compared every port of each level in both modes and found no difference beyond 0.01 ps:

.. code-block:: text

   l2f_bank_shift slow: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps

Revision B
----------

The ECO stages gave revision B's final DEFs of both parts equal to those of signoff-b-01 byte for byte (sha256 of
``6_final.def``: ``e455346b2f97f224`` at 1,000 MHz, ``46994628ac2e715d`` for the grade), with the same edit list and
the same removed cells.

.. code-block:: text

   l2f_top_b 0 SIGNOFF OPEN l2f_top_b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run_b/own.log

   l2f_top_1100_b 1 SIGNOFF FAIL l2f_top_1100_b (not signed off): 28 passed; failed: record; open: ir, slack; not applicable: antenna, rebuilt, faults
   own-scripts 2 see build/signoff-run_1100_b/own.log

The 1,000 MHz part's revision B reproduced its record (``record`` 16 of 16) and is open on ``ir`` alone, the
``tool:`` row ``l2f_top_b:ir``, with ``frozen``, ``equiv``, ``rtl``, ``slack``, ``levels`` and the ECO's goals
passing. Its own scripts:

.. code-block:: text

   scan-sim: PASS
   l2f_top: traced 48 chains, 22316 flops, longest 477; 12360 scan flops and 0 plain flops in l2f_top itself
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 14.52 mV (2.074% of 0.7 V) on VSS with the pins model, limit 2.4%
   check_targets l2f_bank: PASS
   check_targets l2f_top: PASS
   PASS strip_clearance     104985 top M4 shapes, 788 bank wires in the pin strips of 4 instances, 0 closer than 40 nm
   l2f_top slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps

(The hand-off check's labels name the level's constraint files, ``l2f_top`` and ``l2f_top_shift``; the lines above
are those of revision B's folder ``build/handoff_sdc/l2f_top_b``.)

The grade's revision B fails the ``record`` check, which found no row for it in the release commit
(``runs/signoff.csv has no row for l2f_top_1100_b: run once with --record, and commit it``). Its main figures equal
those recorded at dd87bce (setup -13.397 ps, hold +13.81 ps, 261.36 mW, 29,470 synthesized cells, 8,115.5 um2 of
cells), so a release run from dd87bce or later would compare them. It is open on ``ir`` (the same fault) and on
setup at SS, -13.3 ps on three ends (``l2f_top_1100_b:slack``), and every other check passes, ``frozen``,
``equiv``, ``rtl``, ``levels`` and the ECO's goals among them. Its own scripts stopped at ``flat``, which fails on
the same three ends (-15.4 ps at SS); ``scan-sim`` and ``xcheck`` passed before it. ``make signoff-own`` runs its
scripts as prerequisites of one target, so the scripts after the first failure (``ir-top``, ``targets``,
``strip-clearance`` and the hand-off constraints' check) did not run in this release run; on the working build they
passed (``runs/signoff-b-01.rst``), but for the hand-off check, which was stopped there.

``make signoff`` exited 0 after 9,489 s. ``make signoff-1100`` exited 2 after 8,399 s, from its revision B alone:
its revision A steps all passed.
