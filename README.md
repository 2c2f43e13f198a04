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

The design is **not signed off**: the bank passes, and the top is open on one item. The RTL is frozen as of commit fbd666c (see below). Both levels reach GDS, and `make signoff` was run as one
command on the layouts of commit e1ff996 (bank run bank-29, top run top-13): it builds each level to GDS and its
views, runs the sign-off command on the bank and then on the top, and then the own scripts.

| Level | Sign-off verdict | What is open |
|---|---|---|
| `l2f_bank` (bank-29) | **SIGNOFF PASS** | nothing |
| `l2f_top` (top-13 on bank-29) | SIGNOFF OPEN (28 checks pass) | `ir`: 11.6% on VDD against 2.4%, a fault of the check, which draws each bank's current from one column at the bank's centre and runs it along the thin M6 pins (listed with `tool:`). The own analysis `make ir-top`, with the current spread along the pins, reads 1.54% on VDD and 2.07% on VSS and stands in for it |

The own scripts passed in the same command: scan shift through all 8 bank and 48 top chains, the four-state reset
check, flat timing over both levels at both corners in both modes (run flat-02: setup +34.8 ps, hold +12.7 ps), the
top's static drop with the banks' current spread over their pins, and every target that the sign-off command does
not measure. `runs/signoff-01.rst` holds the report lines; `runs/signoff.csv` holds the recorded figures and is
written by the sign-off command's `--record` in `make signoff`.

Every miss stands in `signoff/pending` with its figure and cause. Open work: the one rebudget of the partition
from the flat run (`doc/budgets.rst`), which needs more slack on the bank's request path into its input clock gate
before the bank can be closed against it, and the top's `ir` item, which stays open while the sign-off command
draws a hardened block's current at one column.

RTL freeze: the RTL under `rtl/` is frozen as of commit fbd666c. A later change needs a reason from a report, a
review or a failing test. The partition's outline at its 53% starting utilization is die 127.818 x 190.350 um
(24,330.2 um²) with a core of 125.658 x 188.190 um, from run bank-07 and unchanged to bank-29.

## Targets and results

Figures from the whole run signoff-01 (bank-29 and top-13, commit e1ff996), unless a row names another source.
Figures that rest on the SRAM macros' abstract or their typical-only timing model (every path through a macro,
power, static drop) are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 1.0 GHz | met: setup +50.5 ps (bank, SS), +32.9 ps (top, SS) | sign-off `slack` |
| Register clock | 500 MHz, synchronous | met; 100 ps pin skew added on crossing paths | sign-off `slack` (top) |
| Hold at SS and FF | 8 ps uncertainty | met: +10.1 ps (bank), +13.1 ps (top, FF) | sign-off `slack` |
| Flat timing, both levels | closes at both corners | met: setup +34.8 ps SS, hold +12.7 ps FF, both modes | flat-02 |
| Port registers' clock, both levels | within 30 ps of the mean | 25.3 ps (SS), 18.4 ps (FF) | `make targets` on flat-02 |
| Partition budgets | one rebudget from the flat run, closed again | **open**: near banks' requests arrive at 659.6 ps against 600; derived, not applied | flat-02, `doc/budgets.rst` |
| Read latency | at most 7 cycles | 6 | bench, `bench_read_latency_cycles` |
| Contiguous fill | 1 line per cycle | 1,000 lines per 1,000 cycles | bench, `bench_fill_lines_per_kcycle` |
| Partition outline | about 1.4 to 1, 53% start | 1.50 to 1 (the band between the macro rows needs 20 um), 53.0% start, 55.3% routed | `make targets` |
| Channels between partitions | at most 12 um | 5.106 um | `make targets` |
| Partition layers | M1 to M6, every third M6 track free | met: 0 of 992 reserved tracks used | `make targets` |
| Top layers | to M7 | met | sign-off `routing` (top) |
| Static drop, partition | 0.6% | 0.48% (VSS), 0.47% (VDD) | sign-off `ir` (bank) |
| Static drop, top | 2.4% | 2.07% on VSS, 1.54% on VDD with each bank's current spread along its pins (own analysis); the sign-off's check reads 11.6% with the current drawn at one column (listed with `tool:`) | `make ir-top`, sign-off `ir` (top) |
| Static drop, both levels | 3% per rail | 2.55% | `make targets` |
| SLVT share | at most 25% | 0.9% (bank), 0.4% (top) | `make targets` |
| Cells | about 100,000 placed | 106,505: 53,113 top and 4 x 13,348 bank (`STREAMS` = 4) | sign-off `placement` |
| Power | 3.5 mW a macro at full rate | 238.3 mW at TT: 55.26 mW a bank, 50.8 mW of it in its eight SRAM macros with the 3.5 mW a macro added | sign-off `power` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, bank 29 of 30 and 20 of 20 | sign-off `mutants`, `doc/verification.rst` |
| DRC, LVS | no class beyond a stock block's | pass at both levels, on the windows that the sign-off draws (52 of 260 in the bank, 280 of 1,400 at the top) | sign-off `drc`, `lvs` |
| Router markers | none | 0 at both levels | sign-off `routing` |
| Scan | every chain shifts | 8 bank and 48 top chains | `make scan-sim` |

## Building and testing

The test command, which CI (`.ci/run`) calls, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the bank's flow through
placement with its stage checks, the equivalence proof of the placed netlist, the early sign-off of both levels
and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth-bank place-bank cts-bank route-bank eco-bank final-bank views-bank` | the partition, stage by stage, each stage saved and redone only when its inputs' content changes |
| `make synth-top place-top cts-top route-top eco-top final-top views-top` | the top level with the partition's views and GDS |
| `make signoff` | every level to GDS, then the sign-off command on the bank and on the top, then the own scripts |
| `make scan-sim xcheck flat ir-top targets` | the own scripts: scan shift through every chain, four-state reset check, flat timing and budget table, the top's static drop with the banks' current spread over their pins, targets that the sign-off command does not measure; each has a `-fails` target that runs it on a bad input |
| `make model` | the Murphi models of the fence protocol and the bank pipeline (outside CI; needs rumur) |

`build/` may be a link to a folder elsewhere. The tools the project needs are the sign-off command `signoff`,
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
