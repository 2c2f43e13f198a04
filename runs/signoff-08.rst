signoff-08: both parts in both revisions after the line generator's change and the shift-mode scan output budget
==================================================================================================================

``make signoff-record`` and ``make signoff-1100-record`` ran side by side at commit c05186f, in a build folder
that was empty at the start of the session, with sign-off 1.6d. Each built its part's bank, the revision A top (top-20, top-1100-03, ``runs/top-20.rst``) and the revision B ECO on it, ran the
sign-off command with ``--record`` on every level and then the own scripts, for revision A and then for revision B.
The records went into ``runs/signoff.csv`` at commit 631e3a1.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS l2f_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN l2f_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS l2f_bank_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN l2f_top_1100 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN l2f_top_1100_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Every own script passed on every build: scan shift, the four-state reset check, flat timing, ``ir-top``, targets,
the strip clearance and the hand-off constraints' check (``own-scripts 0`` in each status file).

The banks were not laid out again. Their sign-off now reads the shift-mode constraints with the scan outputs held
for 53 ps; shift-mode output hold at FF is +41.4 ps (``response_data[64]`` to ``scan_out[3]``) in the 1,000 MHz
bank and +30.5 ps (``input_data[874]`` to ``scan_out[6]``) in the grade's. Setup and hold are those of signoff-07
and signoff-1100-01 (+52.0 and +13.8 ps, +41.7 and +10.5 ps).

The ``ir`` check was tried again on all four tops and fails as before, on the same fault: 11.662% on VDD at
``u_bank1`` (1,000 MHz) and 12.783% (grade), with each bank's current entering the grid at its centre column.
``make ir-top`` reads 2.076% and 2.275% on VSS, the worse rail, against 2.4%. The pending rows carry these figures.
Run once more alone on the same layouts (``signoff run signoff/l2f_top.toml --only ir`` and the same for
``l2f_top_1100``, sign-off 1.6d, about 10 minutes each), the check gave the same figures to the last digit on both
rails of both parts (11.662% and 10.528%, 12.783% and 11.54%), so the rows stand unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2f_top``
     - ``l2f_top_b``
     - ``l2f_top_1100``
     - ``l2f_top_1100_b``
   * - setup at SS
     - +36.1 ps
     - +24.5 ps
     - +21.4 ps
     - +9.2 ps
   * - hold
     - +13.2 ps
     - +10.7 ps
     - +14.7 ps
     - +14.7 ps
   * - flat setup SS / hold FF
     - +36.1 / +13.2 ps
     - +25.1 / +10.8 ps
     - +20.0 / +14.1 ps
     - +7.7 / +14.1 ps
   * - power at TT
     - 238.99 mW
     - 239.02 mW
     - 261.44 mW
     - 261.46 mW
   * - ``bench_row_fill_lines_per_kcycle``
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - coverage, lines and branches
     - 562, 245 of the same
     - 575, 256 of the same
     - 562, 245 of the same
     - 575, 256 of the same
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The ECO on the new tops, with the ceilings that ``scripts/eco_frozen.py`` wrote from it (``frozen`` and
``goals``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz
     - ceiling
     - 1,100 MHz
     - ceiling
   * - cells added
     - 444
     - 822
     - 446
     - 808
   * - cells removed (all named under ``except``)
     - 159
     - 159
     - 183
     - 183
   * - start cells resized, moved
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 1,063
     - 1,528
     - 1,088
     - 1,514

Revision B of the grade now meets setup, with 9.2 ps to spare on ``cmd_data[4]`` to
``u_fill.queue[1].u_queue.ready_reg``: the same path that missed by 13.3 ps on top-1100-02 after four attempts
(``runs/eco-b-1100.rst``). The ECO and its settings are unchanged, and the difference is the revision A top beneath
it, whose command-port logic was placed again. The own flat run reads that path with 7.7 ps.

Revision B's three new scan flops join chain 20 of the 1,000 MHz part and chain 23 of the grade, each 474 flops
and no longer inverting; every other chain keeps revision A's length (470 or 471 flops, 59 on ``axil_clk``).

A release run from a clean checkout compared these records (`runs/release-1.3.rst`).
