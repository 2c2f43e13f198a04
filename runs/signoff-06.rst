signoff-06: the first closing run, stopped by the port registers of u_bank1 at the slow corner
==============================================================================================

``make signoff-record`` on commit afdeb4b (bank-31's layout with the views of the cut-resistant extraction, and
top-18), about 45 minutes on a fresh build folder.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 2 see build/signoff-run/own.log

The bank passed with its locked goal (``goals``: die area 24,330 um² against 24,330.2) and the figures of
signoff-05, since its layout did not change. The top was open on ``ir`` alone, setup +26.8 ps and hold +13.2 ps.
Of the own scripts, scan shift, the reset check, the flat run (with its new budget check) and ``make ir-top``
(2.074% on VSS) passed, and one target failed:

.. code-block:: text

   FAIL port_clocks_slow       8738 registers, insertion delay 410.0 ps at the top's and 413.6 ps at the banks' (mean 412.3 ps), skew 49.0 ps, worst 31.9 ps from the mean (30 at most)
   PASS port_clocks_fast       8738 registers, insertion delay 229.2 ps at the top's and 236.9 ps at the banks' (mean 234.3 ps), skew 29.9 ps, worst 15.3 ps from the mean (30 at most)

Cause
-----

All of the worst registers are ``u_bank1``'s (its port registers 6.2 to 31.9 ps after the mean, mean +18.9 ps; the
other banks' lie within 17.1 ps). The clock tree hook had kept a ``BUFx2`` on ``u_bank1``'s clock pin because it
came nearer the mean than none did, by its own count:

.. code-block:: text

   u_bank1: 0 clock pin buffers, port registers 21.6 ps before clk's mean latency
   u_bank1: 1 clock pin buffers, port registers -16.5 ps before clk's mean latency
   u_bank1: no trim buffer brings the port registers nearer than -16.5 ps

The buffer left 72.8 ps of slew on the pin, where the bank's latency had been measured at 25 ps, and the finer
trim buffers, which can only add delay after it, could not bring the registers back. In top-17 the tree had left
every bank within 4.5 ps of the mean and no buffer was taken.

Fix: a ``BUFx2`` that takes a bank's registers past the mean is taken out again, and the trim step closes the
remainder (``flow/l2f_top/post_cts.tcl``); the next closing run is signoff-07.

The top's ``ir`` item
---------------------

The sign-off's static drop again read 11.653% on VDD and 10.519% on VSS. Its own files for the top show where
each bank's current enters the grid. ``ir/VDD.voltage.csv`` has one row for each bank, at the bank's centre
column:

.. code-block:: text

   u_bank0,VDD,M1,64.8810,294.0530,0.651877
   u_bank1,VDD,M1,284.7150,294.0530,0.618430
   u_bank2,VDD,M1,64.8810,98.5970,0.652650
   u_bank3,VDD,M1,284.7150,98.5970,0.619052

and ``ir/VDD.current.csv`` carries the current along each of the bank's M6 pins only in the two segments beside
that column, from the nearest M7 straps; the pin's other segments carry microamperes. On ``u_bank0``'s pin at
y = 339.728 um:

.. code-block:: text

   M6,52.2720,339.7280,M6,63.0720,339.7280,1.688e-05
   M6,63.0720,339.7280,M6,64.8810,339.7280,2.090e-03
   M6,64.8810,339.7280,M6,73.8720,339.7280,4.349e-04
   M6,73.8720,339.7280,M6,84.6720,339.7280,4.039e-06

Each bank's 55.45 mW (its own sign-off's power, set for the instance in the check's ``ir/VDD.tcl``) is drawn at that
one column, so the row stays ``tool:``. ``make ir-top``, which spreads each bank's current along its pins, read
1.547% on VDD and 2.074% on VSS and stands in for it.

A run of the check alone in a second checkout without the bank's sign-off report (``--only ir``) passed with 0.594%:
there the check took each bank's power as 0.0 W (``"u_bank0" "0.0"`` in its ``ir/VDD.tcl``), so that pass counted no
bank current at all.
