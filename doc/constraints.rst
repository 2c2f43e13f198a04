Bank constraints
================

The bank partition ``l2f_bank`` is constrained by two SDC files, one for each mode, in picoseconds and
femtofarads as the ASAP7 libraries are. ``constraints/l2f_bank.sdc`` describes functional mode (``func``) and
``constraints/l2f_bank_shift.sdc`` scan shift (``shift``). The same files serve all four placements of the bank in
the top level, near or far, mirrored or not, because every input is registered at the port and every output comes
from a flop.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` on port ``clk``
     - 1000 ps
     - 0
     - 0
   * - ``shift``
     - ``clk`` on port ``clk``
     - 10000 ps
     - 1
     - 1

Both modes carry a clock uncertainty of 30 ps for setup and 8 ps for hold. The values of ``scan_en`` and
``test_mode`` are set by case analysis. In ``func``, ``test_mode`` at 0 leaves the input register's clock gate to its
enable, and in ``shift`` ``test_mode`` at 1 holds it open, so that every chain shifts on every edge.

The layout flow reads the functional file with the environment variable ``L2F_TEST_PORTS_FREE`` set, which leaves
``scan_en`` and ``test_mode`` untied. The scan-enable tree is then timed and buffered, and the shift paths from one
scan flop to the next get hold repair at the functional period, which is stricter than the shift period. The
sign-off reads both files without the variable and so times each mode with its case analysis.

Derates
-------

On-chip variation is 5%: every cell and net delay is derated by 0.95 early and 1.05 late. The SRAM macros
(``fakeram_256x128``) have a typical view only, so their cell delays carry 10% (0.90 early, 1.10 late), set on the
library cell.

Port budgets
------------

Each budget is counted from the mean clock arrival at the bank's registers (``at_mean_arrival clk`` of the sign-off
helper, which gives ``-clock clk`` before the clock tree and adds a reference pin after it). The first budget gave
the top 600 ps of every 1000 ps cycle on the request, read return and acknowledgement ports, and left the bank
400 ps less the 30 ps of uncertainty for its first or last stage. The one rebudget from the flat run flat-02
(:doc:`budgets`) gives the write data, the return's valid and tag, and the stream and scan outputs what the top
takes there, with 10 ps of margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``-max`` (ps)
     - ``-min`` (ps)
   * - ``req_data*``
     - in
     - 670
     - 20
   * - other ``req_*``
     - in
     - 600
     - 20
   * - ``rsp_valid``, ``rsp_tag*``
     - out
     - 625
     - -10
   * - ``rsp_data*``, ``rsp_sector_valid``, ``ack_valid``
     - out
     - 600
     - -10
   * - ``ack_stream*``
     - out
     - 600
     - -47
   * - ``rst_n``
     - in
     - 500
     - 20
   * - ``scan_en``, ``test_mode``, ``scan_in*``
     - in
     - 500
     - 20
   * - ``scan_out*``
     - out
     - 500
     - -53
   * - all but ``clk``, ``shift`` mode
     - in and out
     - 5000
     - 20 in, -10 out, -53 on ``scan_out*``

The minimum input delay follows from the top's fastest launch. A top register (``DFFHQNx1`` in LVT) changes its
output about 24 ps after its clock at the fast corner, and the ``BUFx4`` that drives the port adds about 20 ps.
Counting 20 ps leaves some 24 ps for skew between the top's register and the bank's, and is pessimistic at the
slow corner, where the same launch takes about 80 ps. The minimum output delay of -10 ps makes every output hold
for 10 ps after the edge, which covers the hold time of the top's capturing register (1 ps at the fast corner,
9 ps at the slow one). The near banks' stream and scan outputs reach top registers that are clocked later than the
bank's port registers, so those outputs hold for 47 and 53 ps. A hold budget does not depend on the period, so
the scan outputs hold for 53 ps in ``shift`` mode too, where the path from a chain's last flop to the top's scan
flop is live.

``rst_n`` comes from the top's reset pipeline, and ``scan_en``, ``test_mode`` and the scan inputs are spread over the
whole macro, so these get 500 ps outside, as the top gives its own test ports. In the bank, ``rst_n`` fans out to
the 1,024 sector-valid registers and to the input register's clock gate, which the remaining 470 ps covers.

Drivers and loads
-----------------

Every input, ``clk`` included, is driven by a ``BUFx4_ASAP7_75t_L``, the top level's default driver. Every output
carries 6 fF: a short top wire to the spine's register (about 30 um at 0.17 fF/um, 5.2 fF) and one flop input
(0.55 fF at the slow corner, 0.66 fF at the fast one). This is below the top level's default of 10 fF, which
stands for a pad-facing port.

Exceptions
----------

The bank has no false path, multicycle path or clock group. Its only exceptions are the case analysis of the
two modes, each with its reason in the file above it, and the macros' larger derate.

The 1,100 MHz grade
-------------------

The grade's partition has its own functional constraints, ``constraints/l2f_bank_1100.sdc``, and the top
``constraints/l2f_top_1100.sdc``. They differ from the 1,000 MHz part's in the clock periods alone (``clk`` 909 ps,
``axil_clk`` 1,818 ps at the top) and, in the partition, in the budgets of the one rebudget of the grade: 500 ps on
the request's control fields and on the acknowledgement outputs (:doc:`budgets`, The 1,100 MHz grade). Scan shift
runs at 10 ns in both parts, so the shift constraints are shared. ``make ... GRADE=1100`` builds the grade from these
files in build folders of its own (``build/l2f_bank_1100``, ``build/l2f_top_1100``), with the layout settings of
``flow/l2f_bank/config_1100.mk`` and ``flow/l2f_top/config_1100.mk``.
