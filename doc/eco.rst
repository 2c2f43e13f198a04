Revision B ECO
==============

Revision B of each part is that part's routed revision A top with one functional change: fences that are ready in
the same cycle complete in turn over the streams and the absent-stream slot instead of lowest stream first
(:doc:`interface`, section "Fences and the completion port"). The change is made as an ECO on revision A's final
database. The committed RTL, bench, model and layout scripts are revision A's, so ``make signoff`` and
``make signoff-1100`` rebuild revision A first, and revision B is built from there.

Sources
-------

Every change to a committed source is a patch in ``eco/``, whose first line gives the reason. ``make eco-src``
applies all of them to copies of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco_src`` (``build/eco_src_1100`` for
the grade), and revision B's synthesis, design description and sign-off read those copies.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl_fence_round_robin.patch``
     - ``l2f_fence``: the choice among ready fences starts at the register ``turn`` (3 bits, reset to stream 0) and
       moves it past the entry that completed
   * - ``rtl_queue_pop_select.patch``
     - ``l2f_cmd_queue``: the count and the ready register take the pop as a final select between the values with
       and without it; the function is unchanged
   * - ``model_fence_round_robin.patch``
     - the reference model predicts revision B's order and the bound (:doc:`verification`)
   * - ``tb_fence_round_robin.patch``
     - the bench's order checks follow the model, the bound is checked at the ports, and ``+test=fence_rotation``
       is added (:doc:`verification`)
   * - ``murphi_fence_round_robin.patch``
     - the Murphi fence model's port rule and its bound as an invariant (:doc:`models`)

The second RTL patch came from the first trial on the 1,100 MHz part, where the pop reached the queues' ready
registers through two full adders and missed setup (``runs/eco-b-1100.rst``).

Deriving the change
-------------------

Revision B is synthesized from the patched copies with the same script and settings as revision A
(``build/l2f_top_b/synth``). ``scripts/eco_cone.py`` then finds the change in that netlist. The new registers are
those that revision A's netlist lacks (``u_fill.u_fence.turn[2:0]``). The changed endpoints are every register,
clock-gate and macro input that the new registers reach through logic, and the new registers themselves: 46 ends,
which are the three turn bits, the completion register (valid and 12 word bits), the four stop flags, the four
queues' count, read pointer and ready registers, the absent-stream slot's valid and ready registers. No output port
is reached through logic, and the script fails if one is. The logic in front of these ends, back to register
outputs, macro outputs and input ports, is the change's logic. Its inputs (307 nets) are taken to revision A's
layout's nets by instance and pin name, an input port by the net behind its input buffer. The script writes the edit
list (new cells and nets, connections, and the endpoints' new drivers) and ``eco/cone.txt`` with every endpoint,
cell type and boundary net.

.. list-table:: The change as synthesized
   :header-rows: 1

   * - Part
     - New registers
     - Logic cells
     - Endpoints
     - Boundary nets
   * - 1,000 MHz
     - 3
     - 408
     - 46
     - 307
   * - 1,100 MHz
     - 3
     - 401
     - 46
     - 307

The ECO rebuilds each changed end's whole cone from the revised netlist, beside revision A's logic that other
ends still read, so its logic is the size of those cones and not of the arbiter alone.

ECO stages
----------

``flow/l2f_top/eco_b.mk`` runs three stages on the revision A top of the same grade (``build/l2f_top``,
``build/l2f_top_1100``). Each saves its database and DEF, and reruns only when its inputs' content changes.

#. ``eco_b.tcl`` (``5_eco_b``): applies the edit list; removes revision A's cells that nothing reads any more,
   back to the cells that still have a load, and lists them in ``eco/removed.txt``; places each new cell at the mean
   of the revision A cells that it connects to and legalizes the new cells with every start cell locked; puts each
   new register on the clock leaf and scan enable of the nearest register of the completion logic, and the three
   into that register's chain just ahead of it; and routes every touched net incrementally. The new registers are
   scan flops (``SDFHx1``), as the flow's scan swap makes every flop.
#. ``eco_b_repair.tcl`` (``5_eco_b_repair``): on the first stage's extracted wires, with every start cell and every
   net that the change left alone held, the change's cells are set to SLVT and timing is repaired in rounds: the
   first on placement estimates, later ones on extracted wires, while setup or hold still fails, three at most.
   Start cells are put back in place after each repair, and the stage fails if one moved or changed size.
#. final: filler cells, the final report and the GDS, as for the revision A top.

Ceilings
--------

The ECO's own targets stand in each revision B configuration as goals on the ``frozen`` figures: no start cell
moved (``cells_moved``) or resized (``cells_resized``), removed cells only those named under ``except``
(``cells_removed`` at most their number), and two ceilings from the change's synthesized size:

* ``cells_added`` at most twice the change's cells (new registers and logic cells). The allowance of one more cell
  for each is for the repair's buffers and resized cells; the scan and clock hook-up add no cell, since the new
  registers join an existing chain and leaf.
* ``nets_rerouted`` at most twice the change's nets, counted as its cells (one output net each), its boundary nets
  and its endpoints. The allowance is for the nets of the removed logic, the repair's nets, and the nets that the
  router reroutes beside the changed ones.

``scripts/eco_frozen.py`` writes the table and the goals from ``eco/removed.txt`` and ``eco/cone.txt``. The
allowance was checked against the first trial ECO of the 1,000 MHz part before the ceilings were committed
(``runs/eco-b-01.rst``): 582 cells added against a ceiling of 746 from its change of 373 cells, and 1,235 nets
rerouted against 1,452.

.. list-table:: Ceilings of the committed configurations
   :header-rows: 1

   * - Part
     - Change's cells
     - Change's nets
     - ``cells_added``
     - ``nets_rerouted``
     - ``cells_removed``
   * - 1,000 MHz
     - 411
     - 764
     - 822
     - 1,528
     - 159
   * - 1,100 MHz
     - 404
     - 757
     - 808
     - 1,514
     - 183

The figures of the signed-off ECOs are in ``runs/signoff-b-02.rst``.
