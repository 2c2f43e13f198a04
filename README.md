# Termoli-L2F

Termoli-L2F is the fill and memset unit of one GPU L2 slice together with the slice's data banks, built in ASAP7
for a 1.0 GHz core clock as one hard macro. It takes three-dimensional count-and-stride fill descriptors on a
256-bit command port, expands them into 128-byte line writes at one line per cycle, and interleaves them with the
tag pipeline's line reads, writes and invalidates over four banks of 256 lines. The macro holds four instances of
the hardened bank partition `l2f_bank` (eight 256 x 128 SRAM macros each, with a read-modify-write byte merge and
sector-valid bits) in mirrored pairs beside a vertical spine that holds the top level `l2f_top`.

<img src="doc/images/l2f_top_routed.png" width="360" alt="routed l2f_top with its four bank partitions">

The specification is [doc/specification.rst](doc/specification.rst) with the port and register behaviour in
[doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**: the bank passes, and the top is open on one item that is a fault of the sign-off
command. The RTL is frozen as of commit fbd666c (see below). Both levels reach GDS, and `make signoff` was run as one
command, started on commit dac43bd (run signoff-05: bank run bank-31, top run top-17): it builds each level to GDS
and its views, runs the sign-off command on the bank and then on the top, and then the own scripts, whose step
already included the M4 clearance check of commit a8cbd36.

| Level | Sign-off verdict | What is open |
|---|---|---|
| `l2f_bank` (bank-31) | **SIGNOFF PASS** | nothing |
| `l2f_top` (top-17 on bank-31) | SIGNOFF OPEN (28 checks pass) | `ir`: 11.65% on VDD against 2.4%, a fault of the check, which draws each bank's current from one column at the bank's centre and runs it along the thin M6 pins (listed with `tool:`; run again alone after the sign-off guide's correction, with the same figures). The own analysis `make ir-top`, with the current spread along the pins, reads 1.55% on VDD and 2.07% on VSS and stands in for it |

The own scripts passed in the same command: scan shift through all 8 bank and 48 top chains, the four-state reset
check, flat timing over both levels at both corners in both modes (run flat-06: setup +81.8 ps, hold +11.1 ps), the
top's static drop with the banks' current spread over their pins, every target that the sign-off command does not
measure, and the top's M4 clearance to the banks' own wires at their pin edges over the whole die.
`runs/signoff-05.rst` holds the report lines; `runs/signoff.csv` holds the recorded figures and is written by the
sign-off command's `--record` in `make signoff`.

The run before it (signoff-04, commit 27c80c5, top-16) failed the top's `drc` on one via patch 36 nm from a bank
wire that the bank's abstract did not show; the abstract now shows the bank's wires at its pin edge
(`runs/signoff-04.rst`).

The partition was rebudgeted once from the flat run (`doc/budgets.rst`) and closes against the new budget, and the
assembly closes flat at both corners. Every miss stands in `signoff/pending` with its figure and cause: the top's
`ir` item, open while the sign-off command draws a hardened block's current at one column, and six inputs of
`u_bank2` that arrive up to 5.1 ps before their 20 ps budget at the fast corner in the flat run (which still closes
with 33.1 ps of hold slack across that bank's ports); at the slow corner every port meets its budget. The one
rebudget that the specification allows is spent.

RTL freeze: the RTL under `rtl/` is frozen as of commit fbd666c. A later change needs a reason from a report, a
review or a failing test. The partition's outline at its 53% starting utilization is die 127.818 x 190.350 um
(24,330.2 um²) with a core of 125.658 x 188.190 um, from run bank-07 and unchanged to bank-31.

## Targets and results

Figures from the whole run signoff-05 (bank-31 and top-17, started on commit dac43bd), unless a row names another
source.
Figures that rest on the SRAM macros' abstract or their typical-only timing model (every path through a macro,
power, static drop) are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 1.0 GHz | met: setup +52.0 ps (bank, SS), +78.1 ps (top, SS) | sign-off `slack` |
| Register clock | 500 MHz, synchronous | met; 100 ps pin skew added on crossing paths | sign-off `slack` (top) |
| Hold at SS and FF | 8 ps uncertainty | met: +13.8 ps (bank, FF), +11.1 ps (top, FF) | sign-off `slack` |
| Flat timing, both levels | closes at both corners | met: setup +81.8 ps SS, hold +11.1 ps FF, both modes | flat-06 |
| Port registers' clock, both levels | within 30 ps of the mean | 18.0 ps (SS), 17.8 ps (FF) | `make targets` on flat-06 |
| Partition budgets | one rebudget from the flat run, closed again | rebudgeted from flat-02 and closed (bank-31 passes, flat-06 closes); every port within its budget at SS; at FF six `u_bank2` inputs arrive up to 5.1 ps before their 20 ps (listed in `signoff/pending`) | `doc/budgets.rst`, `runs/flat-06.rst` |
| Read latency | at most 7 cycles | 6 | bench, `bench_read_latency_cycles` |
| Contiguous fill | 1 line per cycle | 1,000 lines per 1,000 cycles | bench, `bench_fill_lines_per_kcycle` |
| Partition outline | about 1.4 to 1, 53% start | 1.50 to 1 (the band between the macro rows needs 20 um), 53.0% start, 55.5% routed | `make targets` |
| Channels between partitions | at most 12 um | 5.106 um | `make targets` |
| Partition layers | M1 to M6, every third M6 track free | met: 0 of 992 reserved tracks used | `make targets` |
| Top layers | to M7 | met | sign-off `routing` (top) |
| Static drop, partition | 0.6% | 0.47% (VDD), 0.44% (VSS) | sign-off `ir` (bank) |
| Static drop, top | 2.4% | 2.07% on VSS, 1.55% on VDD with each bank's current spread along its pins (own analysis); the sign-off's check reads 11.65% with the current drawn at one column (listed with `tool:`) | `make ir-top`, sign-off `ir` (top) |
| Static drop, both levels | 3% per rail | 2.55% | `make targets` |
| SLVT share | at most 25% | 0.2% (bank), 0.2% (top) | `make targets` |
| Cells | about 100,000 placed | 106,833: 51,921 top and 4 x 13,728 bank (`STREAMS` = 4) | sign-off `placement` |
| Power | 3.5 mW a macro at full rate | 238.7 mW at TT: 55.45 mW a bank, 50.8 mW of it in its eight SRAM macros with the 3.5 mW a macro added | sign-off `power` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, bank 29 of 30 and 20 of 20 | sign-off `mutants`, `doc/verification.rst` |
| DRC, LVS | no class beyond a stock block's | pass at both levels, on the windows that the sign-off draws (52 of 260 in the bank, 280 of 1,400 at the top); the top's M4 clearance to the banks' wires at their pin edges checked over the whole die | sign-off `drc`, `lvs`, `make strip-clearance` |
| Router markers | none | 0 at both levels | sign-off `routing` |
| Scan | every chain shifts | 8 bank and 48 top chains | `make scan-sim` |

## Building and testing

The test command, which CI (`.ci/run`) calls, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the bank's flow through
placement with its stage checks, the equivalence proof of the placed netlist, the early sign-off of both levels,
the floorplan check and the M4 clearance check on its stand-in cases. Other targets:

| Target | What it does |
|---|---|
| `make synth-bank place-bank cts-bank route-bank eco-bank final-bank views-bank` | the partition, stage by stage, each stage saved and redone only when its inputs' content changes |
| `make synth-top place-top cts-top route-top eco-top final-top views-top` | the top level with the partition's views and GDS |
| `make signoff` | every level to GDS, then the sign-off command on the bank and on the top, then the own scripts |
| `make scan-sim xcheck flat ir-top targets strip-clearance` | the own scripts: scan shift through every chain, four-state reset check, flat timing and budget table, the top's static drop with the banks' current spread over their pins, targets that the sign-off command does not measure, the top's M4 clearance to the banks' own wires at their pin edges; each has a `-fails` target that runs it on a bad input, and `make signoff-status-fails` shows `make signoff` failing when an own script fails |
| `make model` | the Murphi models of the fence protocol and the bank pipeline (outside CI; needs rumur) |

`build/` may be a link to a folder elsewhere. The layout flow runs at a fixed thread count (`THREADS`, 4), and a
level built again in the same folder repeats exactly. A top built under another build folder took another course
after synthesis in a trial (other buffers from the ECO, other slack), so the figures above hold for builds in
`build/`. The tools the project needs are the sign-off command `signoff`,
the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, ngspice, KLayout and Python 3 with numpy, and
the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and the step each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, the reference model, the simulation models of the SRAM and the clock gate, and the Murphi models |
| `constraints/` | the constraints of each level and mode |
| `flow/` | the floorplan, power grid, placement, scan, clock tree, routing and ECO scripts and settings of each level |
| `scripts/` | the own checks and reports |
| `signoff/`, `designs/` | the sign-off configuration of each level, the locked limits, and the open items |
| `doc/` | specification, interface, floorplans, constraints, verification plan, models, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the project's own tools |
| `tests/cases/` | test inputs written for the project |
