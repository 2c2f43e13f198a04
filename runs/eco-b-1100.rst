eco-b-1100: revision B of the 1,100 MHz part, setup at the queues' ready registers
=================================================================================

Revision B of the grade misses setup at SS on the ready registers of the stream queues, whose next value depends on
the fence choice (through the queue's pop) and on the command port (through the transfer). Four attempts were made,
each on the ECO stages of ``flow/l2f_top/eco_b.mk``; the figures are the router's timing on its extraction after each
stage, the last also the sign-off's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup at SS, ps
     - Worst end
   * - 1
     - repair on the first stage's extracted wires, start cells held
     - -125.8
     - ``queue[3].ready_reg`` from ``queue[1].count[1]``
   * - 2
     - the change's cells set to SLVT first, the repair's area weight raised (``tools/eco_effort.tcl``), up to three
       repair rounds
     - -55.6
     - ``queue[2].ready_reg`` from ``queue[1].count[1]``
   * - 3
     - the queue takes the pop as a final select (``eco/rtl_queue_pop_select.patch``)
     - -45.9
     - ``queue[1].ready_reg`` from ``cmd_data[4]``
   * - 4
     - the first repair round on placement estimates, where the repair also rebuilds cones
     - -15.5; sign-off -13.3
     - ``queue[1].ready_reg`` from ``cmd_data[4]``

In attempt 1 the worst path ran from a queue's count register through the fence choice, then through two full adders
(145 ps each at SS) that add the push and subtract the pop, to the ready register; the repair on extracted wires
changed a few cells at a time and stopped. Setting the change's cells to SLVT took 150 ps off the same path
(attempt 2). Attempt 3 moved the pop out of the adders: with the count and ready worked out for both values of the
pop, the pop path closed, and the worst path became the command port's. Attempt 4 let the repair rebuild cones on
placement estimates, which gained another 30 ps.

The remaining path starts at ``cmd_data[4]``, whose input delay is 500 ps after the port registers' mean clock
arrival, and ends at ``u_fill.queue[1].u_queue.ready_reg``, which the released tree clocks 68 ps ahead of that mean
(413.8 ps against 482.5 ps at SS). The change's logic from the port buffer to that register is about ten cells deep
(port stream decode, transfer, room, and the final selects), and its cells are already SLVT. The released layout met
the same end with its own logic at +22.4 ps. A setup margin of 50 ps in place of 25 gave -14.5 ps, no better.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 284 s
           fail setup/func/SS: -0.013291 ns (at least 0), cmd_data[4] to u_fill.queue[1].u_queue.ready_reg$_DFF_P_/D;
           3 of 29490 endpoints miss, by 0.02316 ns in all

The miss stands in ``signoff/pending`` (``l2f_top_1100_b:slack``) with this figure. What could close it and was not
tried: resizing or retiming released cells on those paths (the ECO holds them), or a restructure of the command
port's decode in the patch. The 1,000 MHz part meets the same paths with +29.6 ps after attempt 4's stages.
