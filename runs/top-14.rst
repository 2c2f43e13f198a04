top-14: the top on the rebudgeted bank
======================================

top-14 is the top built by the committed flow on bank-30 (``runs/bank-30.rst``), from an empty build folder inside
``make signoff`` on commit f105ea1 (run signoff-02). Its flow to routing is that of top-13; only the bank's views
changed. The ECO stage on the routed database, with 10 ps of hold margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - other
   * - ECO, extracted, before repair
     - 32.3
     - 4.1
     - 
   * - ECO, extracted, after repair
     - 32.3
     - 13.3
     - 293 ends under the margin, 1,353 cells resized, 3,831 hold buffers, 8,939 nets routed again, 0 router markers

The sign-off command's whole run (signoff-02) gave SIGNOFF OPEN with 28 checks passing and only ``ir`` open as a
fault of the check: setup +32.8 ps at the slow corner, hold +13.3 ps at the fast corner, 238.5 mW, 52,778 placed
cells (cell area 8,080 um²), clock skew 37.9 ps and port skew 21.5 ps. The own analysis of the static drop
(``make ir-top``) reads 2.071% on VSS and 1.544% on VDD with each bank's current spread along its pins, against the
sign-off check's 10.502% and 11.634% with the current drawn at one column.
