Partition budgets
=================

The partition ``l2f_bank`` is closed against one constraint set, which must hold in all four placements: near
(``u_bank0``, ``u_bank1``) or far (``u_bank2``, ``u_bank3``), mirrored (``u_bank0``, ``u_bank2``) or not. Each
port group has one budget, the outside delay that the partition's SDC assumes for the top's share of the cycle
(:doc:`constraints`). The flat run times both levels together with extracted parasitics, so it shows what the top
really takes. The table gives each group's budget against its worst flat arrival over the four instances, counted
as the budget is, from the mean clock arrival at that instance's port registers. Outputs are expressed as an
equivalent output delay.

First budget
------------

Run ``flat-01`` (``make flat``): the top's layout of run top-10 and the bank's of run bank-27, each as its sign-off
run exported and extracted it, slow corner, functional mode.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max (ps)
     - Worst flat max (ps)
     - Instance
     - Budget min (ps)
     - Worst flat min (ps)
     - Instance
   * - ``req_`` in
     - 600
     - 678.6
     - ``u_bank0`` (``u_bank1`` 671.1, far banks 516 to 522)
     - 20
     - 117.9
     - ``u_bank3``
   * - ``rsp_`` out
     - 600
     - 570.6
     - ``u_bank0``
     - −10
     - −24.1
     - ``u_bank2`` (``u_bank3`` −17.3)
   * - ``ack_`` out
     - 600
     - 222.0
     - ``u_bank3``
     - −10
     - −17.3
     - ``u_bank1``
   * - ``rst_n``, scan, test in
     - 500
     - 438.6
     - ``u_bank1``
     - 20
     - 123.8
     - ``u_bank3``
   * - ``scan_out`` out
     - 500
     - 126.7
     - ``u_bank2``
     - −10
     - −75.5
     - ``u_bank1``

The flat run meets setup and hold at both corners and in both modes (worst setup 69.2 ps at the slow corner, worst
hold 4.9 ps at the fast corner, both inside the top), so the misses against the budget are margins the partition
gave away, not failures. The near banks' request inputs arrive 79 ps later than the budget, because the issue
register's 1,152 write-bus bits fan out along the spine to both near banks and the spine request stage. The far
banks' response and scan outputs are captured by top registers with more clock latency than the budget's hold side
assumed.

Second run
----------

Run ``flat-02`` (``make flat``, part of ``make signoff``): the top's layout of run top-13 and the bank's of run
bank-29, each as its sign-off run of the same ``make signoff`` exported and extracted it, slow corner, functional
mode. The top's clock pins of the banks were aligned with the spine's port registers in between (top-12).

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max (ps)
     - Worst flat max (ps)
     - Instance
     - Budget min (ps)
     - Worst flat min (ps)
     - Instance
   * - ``req_`` in
     - 600
     - 659.6
     - ``u_bank0`` (``u_bank1`` 654.6, far banks 454 to 503)
     - 20
     - 65.6
     - ``u_bank1``
   * - ``rsp_`` out
     - 600
     - 615.4
     - ``u_bank0`` (``u_bank1`` 556.5)
     - −10
     - 13.2
     - ``u_bank2``
   * - ``ack_`` out
     - 600
     - 321.7
     - ``u_bank3``
     - −10
     - −37.2
     - ``u_bank0`` (``u_bank1`` −29.2)
   * - ``rst_n``, scan, test in
     - 500
     - 428.8
     - ``u_bank1``
     - 20
     - 82.1
     - ``u_bank3``
   * - ``scan_out`` out
     - 500
     - 100.1
     - ``u_bank0``
     - −10
     - −43.1
     - ``u_bank0`` (``u_bank1`` −37.4)

The flat run again meets setup and hold at both corners and in both modes (worst setup 34.8 ps at the slow corner
inside the top, worst hold 12.7 ps at the fast corner inside ``u_bank0``). The near banks' requests arrive 19 ps
earlier than in flat-01, but still 60 ps beyond the budget, and ``u_bank0``'s response now takes 15 ps more than
its budget. The far banks' outputs meet their hold budget, while the near banks' acknowledgement and scan outputs
now need up to 33 ps more.

Rebudget
--------

The specification asks for one rebudget from the flat run, after which the partition is closed again. It is taken
port by port from flat-02 with 10 ps of margin, since only a few ports go beyond the first budget: ``req_data`` gets
670 ps (the other request ports arrive by 521.7 ps, ``req_valid`` by 223.4 ps), ``rsp_valid`` and ``rsp_tag`` 625 ps
(``rsp_data`` is taken by 592.6 ps), ``ack_stream`` −47 ps and ``scan_out`` −53 ps of hold; the rest is unchanged.
A first trial with the whole request port at 670 ps missed setup by 10.8 ps on ``req_valid`` into the bank's input
clock gate, whose clock arrives about 200 ps before the port registers'. ``req_valid`` arrives early at the top's
side, so it keeps its 600 ps.

The bank closes against the rebudget (run bank-30): setup +39.7 ps at the slow corner and hold +13.4 ps, with the
sign-off's ``slack``, ``sdc``, ``electrical`` and ``clocks`` checks passing. Its whole sign-off run in
``make signoff`` (run signoff-02) passed.

After the rebudget
------------------

Run ``flat-04`` (``make flat``, part of ``make signoff`` in run signoff-03): the top's layout of run top-15 and the
bank's of run bank-31, each as its sign-off run exported and extracted it, slow corner, functional mode. bank-31
differs from bank-30 only in its clock tree's root buffer, sized again after the SRAM clock chains so that the
gated input registers no longer take their clock some 40 ps before the rest (``runs/bank-31.rst``). Where a group's
ports have different budgets, both are given, and each port is measured against its own.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max (ps)
     - Worst flat max (ps)
     - Instance
     - Budget min (ps)
     - Worst flat min (ps)
     - Instance
   * - ``req_`` in
     - 600, ``req_data`` 670
     - 620.8 (``req_data``)
     - ``u_bank0`` (``u_bank1`` 610.5, far banks 454.5 to 519.4)
     - 20
     - 64.3
     - ``u_bank0``
   * - ``rsp_`` out
     - 600, ``rsp_valid`` and ``rsp_tag`` 625
     - 543.7 (``rsp_valid``)
     - ``u_bank0`` (``u_bank1`` 500.9)
     - −10
     - 11.4
     - ``u_bank2``
   * - ``ack_`` out
     - 600
     - 284.5
     - ``u_bank3``
     - −10, ``ack_stream`` −47
     - −41.9 (``ack_stream``)
     - ``u_bank0`` (``u_bank1`` −35.4)
   * - ``rst_n``, scan, test in
     - 500
     - 386.0
     - ``u_bank1``
     - 20
     - 76.0
     - ``u_bank3``
   * - ``scan_out`` out
     - 500
     - 145.7
     - ``u_bank3``
     - −53
     - −57.0
     - ``u_bank0`` (``u_bank1`` −47.3)

The flat run meets setup and hold at both corners and in both modes (worst setup 35.4 ps at the slow corner inside
the top, worst hold 12.6 ps at the fast corner inside the top). Of the 5,856 timed bank ports one goes beyond its
budget: ``u_bank0``'s ``scan_out[3]`` needs 57.0 ps of hold where its budget gives 53 ps, 4 ps of the partition's
margin given to the top; across ``u_bank0``'s ports the flat run still has 76.5 ps of hold slack at the slow corner
and 36.3 ps at the fast one. The request inputs arrive within their budgets, ``req_data`` of the near banks
38.8 ps earlier than in flat-02, and every response and acknowledgement output within its own. As the
specification allows one rebudget, the budget stays as it is and the excess stands in ``signoff/pending``.

The flat run on bank-30 and top-14 (``flat-03``, run signoff-02) had the same budget and showed a different single
excess: ``u_bank1``'s ``rsp_valid`` was taken at 638.0 ps against 625 ps, because that bank's output registers took
their clock about 40 ps after its input registers; its ``req_data`` arrived by 595.0 ps.

The top held to the budgets
---------------------------

From commit 27c80c5 the top's ECO checks each bank port against the bank's minimum port delays at both corners and
buffers the top's side of any port within 5 ps of its budget (``doc/top_floorplan.rst``, Repair on the routed
layout), and the top aligns the banks' clock pins with a latency of their port registers read as its tree drives
them. Run ``flat-06`` (part of ``make signoff`` in run signoff-05): top-17 and bank-31, slow corner, functional mode.
The budgets are those above.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max (ps)
     - Worst flat max (ps)
     - Instance
     - Budget min (ps)
     - Worst flat min (ps)
     - Instance
   * - ``req_`` in
     - 600, ``req_data`` 670
     - 602.3 (``req_data``)
     - ``u_bank0`` (``u_bank1`` 600.1, far banks 436.0 to 489.7)
     - 20
     - 61.7
     - ``u_bank0``
   * - ``rsp_`` out
     - 600, ``rsp_valid`` and ``rsp_tag`` 625
     - 554.7 (``rsp_valid``)
     - ``u_bank0`` (``u_bank1`` 535.9)
     - −10
     - 27.9
     - ``u_bank2``
   * - ``ack_`` out
     - 600
     - 228.8
     - ``u_bank3``
     - −10, ``ack_stream`` −47
     - −31.6 (``ack_stream``)
     - ``u_bank0``
   * - ``rst_n``, scan, test in
     - 500
     - 358.0
     - ``u_bank1``
     - 20
     - 67.9
     - ``u_bank1``
   * - ``scan_out`` out
     - 500
     - 234.5
     - ``u_bank2``
     - −53
     - −33.9
     - ``u_bank0``

Every port meets its budget at the slow corner, ``u_bank0``'s ``scan_out[3]`` among them. At the fast corner, where
the table was within its budgets in flat-04 (closest input 25.6 ps), six inputs of ``u_bank2`` now arrive before
their minimum of 20 ps: ``req_tag[0]`` at 14.9 ps, ``req_tag[3]``, ``req_stream[2]``, ``req_tag[1]``, ``scan_in[5]``
and ``req_tag[2]`` at up to 19.3 ps. The ECO's own count at that corner read the closest port 5.4 ps inside its
budget, some 10 ps more than the flat run finds: the top's timing of the bank's view puts ``u_bank2``'s clock pin
7 ps earlier and ``req_tag[0]`` 7 ps later than the flat run does, for a cause not yet separated
(``runs/flat-06.rst``). The flat run
closes across ``u_bank2``'s ports with 33.1 ps of hold slack at the fast corner, and the excess stands in
``signoff/pending``; the one rebudget that the specification allows is spent.

Final table
-----------

From commit b6b95c8 the top holds the bank's ports to their minimum budgets in a stage of its own after the ECO,
with each port's count corrected by a flat run on that layout (``runs/top-18.rst``), and the flat run fails on any
port beyond its budget. The flat run of signoff-08 (``make flat``, part of ``make signoff``): top-20 and bank-31,
functional mode, each figure the worst over the four instances, counted from the mean clock arrival at that
instance's own port registers. The budgets are those of the rebudget above, which the partition's constraints hold.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max (ps)
     - Worst flat max, SS (ps)
     - Budget min (ps)
     - Worst flat min, SS (ps)
     - Worst flat min, FF (ps)
   * - ``req_`` in
     - 600, ``req_data`` 670
     - 619.9 (``u_bank1/req_data[310]``)
     - 20
     - 66.5 (``u_bank1/req_data[844]``)
     - 28.5 (``u_bank2/req_data[659]``)
   * - ``rsp_`` out
     - 600, ``rsp_valid`` and ``rsp_tag`` 625
     - 612.1 (``u_bank1/rsp_valid``)
     - −10
     - 25.1 (``u_bank2/rsp_data[1]``)
     - 18.6 (``u_bank2/rsp_data[0]``)
   * - ``ack_`` out
     - 600
     - 321.5 (``u_bank3/ack_valid``)
     - −10, ``ack_stream`` −47
     - −8.6 (``u_bank0/ack_stream[2]``)
     - −3.6 (``u_bank1/ack_stream[0]``)
   * - ``rst_n``, scan, test in
     - 500
     - 461.6 (``u_bank2/scan_in[0]``)
     - 20
     - 74.8 (``u_bank0/scan_in[3]``)
     - 24.7 (``u_bank2/scan_in[7]``)
   * - ``scan_out`` out
     - 500
     - 83.4 (``u_bank0/scan_out[1]``)
     - −53
     - −26.9 (``u_bank1/scan_out[3]``)
     - −10.9 (``u_bank1/scan_out[3]``)

Every port of the four instances meets its budget at both corners. The closest are the scan inputs at the fast
corner's minimum (24.7 ps against 20 ps) and the response valid at the slow corner's maximum (612.1 ps against
625 ps). The flat run closes at both corners in both modes: setup +36.1 ps at the slow corner and hold +13.2 ps at
the fast one, both inside the top.

The 1,100 MHz grade
-------------------

The grade's partition has a constraint set of its own (``constraints/l2f_bank_1100.sdc``) for a 909 ps clock,
which must hold in the same four placements. Its first budgets were the 1,000 MHz part's in picoseconds, since the
top's share of a path is wire and buffers along the spine and does not scale with the period. The grade's first
flat run, ``flat-1100-01`` (``make flat GRADE=1100`` on bank-1100-01 and top-1100-01, ``runs/grade-1100-01.rst``),
gave the arrivals below. The partition missed only its input clock gate's enable (−12.3 ps), which is clocked at
the root of the tree and takes ``req_valid``. The one rebudget gave the request's control fields and the
acknowledgements 500 ps, each group more than 200 ps above its worst arrival, and left every other budget as it
was. Both levels were then built again and closed; ``flat-1100-02`` is the flat run on that layout (bank-1100-02
and top-1100-02, commit 1d0a900).

Each figure is the worst over the four instances in functional mode, counted from the mean clock arrival at that
instance's port registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget max, min (ps)
     - flat-1100-01: max SS, min SS, min FF (ps)
     - Rebudget max, min (ps)
     - flat-1100-02: max SS, min SS, min FF (ps)
   * - ``req_`` control fields (valid, operation, line, sector, tag, stream, fill) in
     - 600, 20
     - 263.3 (``u_bank2/req_tag[7]``), 80.3, 30.4
     - 500, 20
     - 280.0 (``u_bank3/req_tag[7]``), 72.2, 32.3
   * - ``req_mask`` in
     - 600, 20
     - 536.9 (``u_bank0/req_mask[102]``), 92.9, 37.5
     - 600, 20
     - 567.2 (``u_bank0/req_mask[100]``), 94.9, 43.1
   * - ``req_data`` in
     - 670, 20
     - 598.9 (``u_bank1/req_data[3]``), 83.2, 31.7
     - 670, 20
     - 567.4 (``u_bank1/req_data[280]``), 78.2, 33.0
   * - ``rsp_data``, ``rsp_sector_valid`` out
     - 600, −10
     - 449.3 (``u_bank0/rsp_data[234]``), 15.9, 7.7
     - 600, −10
     - 420.6 (``u_bank0/rsp_data[235]``), 20.8, 9.2
   * - ``rsp_valid``, ``rsp_tag`` out
     - 625, −10
     - 576.6 (``u_bank1/rsp_valid``), 44.1, 25.2
     - 625, −10
     - 562.3 (``u_bank0/rsp_valid``), 49.1, 28.0
   * - ``ack_valid`` out
     - 600, −10
     - 244.3 (``u_bank3/ack_valid``), 21.2, 22.8
     - 500, −10
     - 298.5 (``u_bank3/ack_valid``), 39.8, 19.1
   * - ``ack_stream`` out
     - 600, −47
     - 227.2 (``u_bank3/ack_stream[0]``), −23.4, −4.9
     - 500, −47
     - 312.7 (``u_bank3/ack_stream[1]``), −21.2, −16.7
   * - ``rst_n``, ``scan_in`` in
     - 500, 20
     - 367.4 (``u_bank1/rst_n``), 94.1, 35.5
     - 500, 20
     - 356.4 (``u_bank1/rst_n``), 86.7, 30.1
   * - ``scan_out`` out
     - 500, −53
     - 128.6 (``u_bank3/scan_out[0]``), −38.3, −17.6
     - 500, −53
     - 126.9 (``u_bank2/scan_out[4]``), −28.8, −18.7

In flat-1100-02 every port of the four instances meets its budget at both corners, and the flat run closes at
setup +20.4 ps at the slow corner and hold +13.8 ps at the fast one, both inside the top. The closest budgets are
the response valid output at the slow corner's maximum (562.3 ps against 625 ps) and the byte mask (567.2 ps
against 600 ps). The partition's own setup rose from −12.3 ps to +38.0 ps with the rebudget.

The flat run of signoff-08 on top-1100-03 and bank-1100-02 meets every budget at both corners as well, and closes
at setup +20.0 ps at the slow corner and hold +14.1 ps at the fast one. Its worst figures over all instances are
573.7 ps (``u_bank2/req_data[925]``) and 527.8 ps (``u_bank1/rsp_valid``) at the slow corner's maximum, and 30.2 ps
(``u_bank3/req_sector[0]``), 6.7 ps (``u_bank2/rsp_data[22]``) and −18.6 ps (``u_bank1/scan_out[3]``) at the fast
corner's minimum.
