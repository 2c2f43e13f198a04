top-15: the top on bank-31
==========================

top-15 is the top built by the committed flow on bank-31 (``runs/bank-31.rst``), from the top's synthesis onwards
inside ``make signoff`` on commit cb374f4 (run signoff-03); only the bank's views changed. The bank's port
registers now take their clock 190.4 ps after its clock pin (mean at the slow corner), so the stage after the
top's clock tree finds each bank's port registers within 7.2 ps of clk's mean latency and adds no buffer at the
banks' clock pins (it had added delay buffers there for bank-30). The ECO stage on the routed database, with 10 ps of hold
margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - other
   * - ECO, extracted, before repair
     - 31.7
     - 4.6
     - 
   * - ECO, extracted, after repair
     - 31.7
     - 12.9
     - 276 ends under the margin, 1,496 cells resized, 4,160 hold buffers, 9,671 nets routed again, 0 router markers

The sign-off command's whole run (signoff-03) gave SIGNOFF OPEN with 28 checks passing and only ``ir`` open as a
fault of the check (11.653% on VDD and 10.519% on VSS at one column): setup +27.0 ps at the slow corner
(``cmd_data[5]`` into the fill unit's command clock gate), hold +12.9 ps at the fast corner, 238.9 mW (221.8 mW of
it in the four banks), 52,865 placed cells (cell area 8,124 um²), clock latency 428 ps, clock skew 33.9 ps and port
skew 18.3 ps; mutants 30 of 30 and 20 of 20.
