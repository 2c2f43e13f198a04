eco-b-01: first trial ECO of revision B, 1,000 MHz part
=======================================================

The first trial applied revision B's change (the round-robin fence choice alone, ``rtl_fence_round_robin.patch``)
to the released top ``build/l2f_top`` by the ECO stages of ``flow/l2f_top/eco_b.mk`` as they then stood, and ran
the sign-off's ``frozen`` check and a whole sign-off of ``signoff/l2f_top_b.toml`` on it. The bench was still the
released one, since revision B's bench patch was not yet written.

The change
----------

``scripts/eco_cone.py`` found 3 new registers, 46 endpoints, 370 logic cells in front of them and 307 boundary nets.
The first stage added 373 cells and 382 nets, reconnected 43 endpoint pins, removed 163 released cells that only
those pins read (with 173 nets), and routed 794 nets again, with no router marker left. The repair stage then added
139 buffers for setup and 12 for hold and resized 95 cells of the change.

.. code-block:: text

   eco_b: 373 cells and 382 nets added, 43 pins reconnected
   eco_b: 163 cells that nothing reads any more removed, 173 nets with them
   eco_b: 794 nets routed again
   worst slack max -730.19      (first stage, extracted)
   worst slack max 16.51        (after the repair)
   worst slack min 13.40

Findings
--------

The ``frozen`` check alone, on the build before the repair stage restored start cells, read cells_added 582,
cells_removed 163, cells_resized 0, cells_moved 1 and nets_rerouted 1,235. The moved cell was ``hold37844``, which the
router's setup repair had shifted by 0.054 um although it was held. The repair stage now puts every start cell back
in place before legalizing and fails if one moved; the next ``frozen`` check found none moved.

These figures fixed the ceilings' allowance before the ceilings were committed (doc/eco.rst): the change's
373 cells allow 746 added cells against the 582 seen, and its 726 nets (373 cells, 307 boundary nets, 46 endpoints)
allow 1,452 rerouted nets against the 1,235 seen.

The whole sign-off of this build (stopped during ``drc`` after 27 minutes, to rebuild) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 180 s
   FAIL  parasitics   0 of 3 items passed, 195 s
           fail SS: 11 of 56448 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_32_clk,
           clknet_leaf_33_clk, eco_b_net__12265_, eco_b_net__12266_, eco_b_net__12267_ and 6 more
   PASS  slack        36 of 36 items passed, 214 s
   PASS  frozen       6 of 6 items passed, 225 s
   PASS  rtl          6 of 6 items passed, 477 s
   ERROR power        0 of 1 items passed, 594 s
           error run: the parasitics do not fit the layout (net u_fill.u_fence.turn\[0\]$_DFFE_PP_ not found)
   FAIL  bench        13 of 14 items passed, 800 s
           fail run/test=fences: BENCH FAIL R1 completion port: stream 0 never waits for stream 2 or the absent
           slot: edge 10833

The 11 nets are those of the three new registers. The registers had been created under their names as synthesis
writes them, with bare brackets, while the router's database holds every other flat register name with escaped
brackets; the DEF and the netlist then wrote them differently, and the sign-off's extraction and its netlist did not
match. The ECO now escapes the names of the registers it adds, and the parasitics check passed on every later build.

The bench failure is the released completion-order sweep (R1) on revision B's RTL, which the plan's review foresaw
(doc/design_review.rst, B1): revision B's bench replaces it. The coverage, mutant and gate-level runs failed on
the same test.

Not checked in this trial: ``drc`` (stopped), ``levels``, ``goals`` and ``record``.
