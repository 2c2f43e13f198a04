# Termoli-L2F

Termoli-L2F is the fill and memset unit of one GPU L2 slice together with the slice's data banks, built in ASAP7
for a 1.0 GHz core clock as one hard macro, with a second speed grade of the same macro at 1,100 MHz. It takes
three-dimensional count-and-stride fill descriptors on a 256-bit command port, expands them into 128-byte line
writes at one line per cycle, and interleaves them with the tag pipeline's line reads, writes and invalidates over
four banks of 256 lines. The macro holds four instances of the hardened bank partition `l2f_bank` (eight 256 x
128 SRAM macros each, with a read-modify-write byte merge and sector-valid bits) in mirrored pairs beside a vertical spine that holds the top level `l2f_top`.

<img src="doc/images/l2f_top_routed.png" width="360" alt="routed l2f_top with its four bank partitions">

The specification is [doc/specification.rst](doc/specification.rst) with the port and register behaviour in
[doc/interface.rst](doc/interface.rst).

## Status

Both parts of the macro, the 1,000 MHz part and the 1,100 MHz speed grade, are built in two revisions from commit
c05186f, and the figures below come from its sign-off run signoff-08 ([runs/signoff-08.rst](runs/signoff-08.rst)),
`make signoff-record` and `make signoff-1100-record` in a build folder that started empty. Revision A is the
committed RTL through the whole flow. Revision B changes the order in which fences that are ready in the same cycle
complete, from lowest stream first to in turn over the streams and the absent-stream slot, so that a ready fence
waits at most `STREAMS` cycles ([doc/interface.rst](doc/interface.rst), "Fences and the completion port"). It is
an ECO on each part's routed revision A top, with every revision A cell in place, from the patches in `eco/`
([doc/eco.rst](doc/eco.rst)); the banks are revision A's. `make signoff` and `make signoff-1100` go on from their
part's revision A into its revision B, and `make signoff-b` and `make signoff-1100-b` run revision B alone on an
existing build.

| Part | Revision | Level | Sign-off verdict | What is open |
|---|---|---|---|---|
| 1,000 MHz | A | `l2f_bank` (bank-31) | **SIGNOFF PASS** (28 checks pass), with its locked outline goal | nothing |
| 1,000 MHz | A | `l2f_top` (top-20) | SIGNOFF OPEN (28 checks pass) | `ir` only (`l2f_top:ir`) |
| 1,000 MHz | B | `l2f_top_b` | SIGNOFF OPEN (29 checks pass, `frozen`, `equiv` and `rtl` among them) | `ir` only (`l2f_top_b:ir`) |
| 1,100 MHz | A | `l2f_bank_1100` (bank-1100-02) | **SIGNOFF PASS** (28 checks pass), with its locked outline goal | nothing |
| 1,100 MHz | A | `l2f_top_1100` (top-1100-03) | SIGNOFF OPEN (28 checks pass) | `ir` only (`l2f_top_1100:ir`) |
| 1,100 MHz | B | `l2f_top_1100_b` | SIGNOFF OPEN (29 checks pass, `frozen`, `equiv` and `rtl` among them) | `ir` only (`l2f_top_1100_b:ir`) |

Every own script passes on all four builds. Both partitions are signed off; no macro is, while its `ir` item stays
open on a fault of the sign-off command (`tool:` rows in `signoff/pending`): the check draws each bank's current at
one column of the bank's pins and reads 11.66% (1,000 MHz) and 12.78% (1,100 MHz) on VDD against 2.4%, tried again
on sign-off 1.6d in this run. The own analysis `make ir-top`, with each bank's current spread along its pins, stands
in for it on every top: 2.076% and 2.275% on VSS, the worse rail.

The line generator writes one 128-byte line per cycle across the rows and planes of a descriptor, so a
three-dimensional fill runs at the contiguous fill's rate (`bench_row_fill_lines_per_kcycle`, 1,000 on all four
tops). That change is in the top's RTL, so both parts' tops were laid out again with the committed flow and
settings (top-20, top-1100-03, [runs/top-20.rst](runs/top-20.rst)), and revision B was made again on them by the
same ECO scripts. Release 1.2 (commit d140b1d) and earlier releases rebuild from their own commits; their tops leave
one cycle without a line at every change of row. The partition's shift-mode constraints hold the scan outputs for
53 ps, as its functional ones do, and both banks meet that unchanged.

The picture at the top is the 1,000 MHz part's routed top (top-20); the grade's (top-1100-03) is
[doc/images/l2f_top_1100_routed.png](doc/images/l2f_top_1100_routed.png), made by `make image-routed-top GRADE=1100`.
The picture below shows revision B's change on the 1,000 MHz part's top: the change's cells in red among revision
A's, over the area that holds nine tenths of them (`make image-eco-top REV=b`).

<img src="doc/images/l2f_top_b_change.png" width="120" alt="revision B's new cells among the revision A cells of l2f_top">

Releases: 1.2 (commit d140b1d, [runs/release-1.2.rst](runs/release-1.2.rst)) added revision B on release 1.1's
tops; 1.1 (commit 0595ed9, [runs/release-1.1.rst](runs/release-1.1.rst)) added the grade; 1.0 the 1,000 MHz part.
Each release run rebuilt its parts from a clean checkout in an empty build folder (their records say what
compared and what did not). The release run of signoff-08's records ([runs/release-1.3.rst](runs/release-1.3.rst)),
`make signoff` and `make signoff-1100` from a clean checkout of commit 631e3a1, rebuilt every level of both parts in
both revisions to signoff-08's final DEFs byte for byte, with `record` and `lock` passing at all six levels and the
same verdicts. Every own script passed on both revisions; revision B's hand-off constraints' check, which had not
finished when the run stopped, was run afterwards in the same build folder from a new clean checkout of 631e3a1.

Known weaknesses, each written down where it stands:

- The design-rule deck runs on the windows that the sign-off draws (280 of 1,400 at the top, 52 of 260 in the
  bank). The one fault that the samples once missed, at the banks' pin edges, is covered by `make strip-clearance`
  over the whole die; elsewhere the unsampled windows are not checked.
- The top's budget stage needs a flat run on its own layout to correct its count: the bank's timing views give
  each input pin one lumped load, and without the correction the count read up to 15 ps above the flat run at the
  fast corner (`runs/top-18.rst`).
- A build under another folder once took another course after synthesis (until commit ce2d85c). Four builds in
  four folders did not repeat that (`runs/repeat-01.rst`), and its cause was not found. GDS files and the
  extracted SPEF carry their write time, so they differ between builds in those bytes alone.
- Bank mutant 9 (an inverted line index bit) survives: it is not visible at the bank's ports
  (`doc/verification.rst`).
- The hand-off constraints' check compares against the committed files read with both corners loaded. Read one
  corner at a time, as the sign-off reads them, the committed files may name another reference register, which
  moved port slacks by up to 3.0 ps in the bank. Its sessions read copies of the kit's flop libraries without the
  clock gates' conditional arc, since OpenROAD otherwise passes no rising edge through a gate whose scan enable is
  held at 1 and left half the bank's registers untimed in shift mode; with the copies the bank's shift case compares
  1,464 ports and the top's 1,875 (`runs/review-1.1-findings.rst`). It is shown failing on a far `clk` reference
  and on a far `axil_clk` reference (`make handoff-sdc-fails`).
- Revision B's ECO takes each changed register's whole cone from the revised netlist, beside revision A's logic
  that other registers still read, so it adds about 400 cells for a change whose arbiter alone is far smaller
  (`doc/eco.rst`).
- Revision B's directed test on revision A's RTL cannot hold a ready fence on stream 0 in every cycle, since the
  command port refills stream 0 more slowly than the completion port takes it; the other fences still wait up to
  166 cycles there (`doc/verification.rst`). The bench holds a fence to the bound only where the traffic fixes the
  cycle in which it becomes ready, so the `contention` run checks none. The Murphi model of revision B is checked
  with two streams, and with three at 2 commands per stream (`make model-streams`); with three streams and 3
  commands, and with four streams, its search did not finish in 90 and 46 minutes (`doc/models.rst`).
- The grade's top stands at 2.275% of static drop on VSS against 2.4% in the own analysis, and its SLVT share is
  0.7%: the grade closed without the faster cells, which remain the first reserve for a later speed-up. Revision B
  of the grade meets setup with 9.2 ps to spare, on the path from the command port to the queues' ready registers
  that missed by 13.3 ps on release 1.2's top.
- The sign-off's bench times the fill rate across rows on one-line rows only. Rows of two and of half a line, ragged
  and overlapping rows, plane changes and footprint stops are held to one line per cycle by the line generator's
  unit bench alone, at that module's ports (`make line-gen-rate`, each shape with `line_space` held high and drawn
  at random).

The RTL is frozen as of commit fbd666c; a later change needs a reason from a report, a review or a failing test.
The line generator was changed after it (commit b69afb4) because the locked bench's row-fill goal failed at 500.
The partition's outline, die 127.818 x 190.350 um (24,330.2 um²) with a core of 125.658 x 188.190 um, is a locked
goal of both parts' sign-off.

## Targets and results

Figures from signoff-08 for both parts (commit c05186f), unless a row names another source. Figures that rest on the SRAM macros' abstract or their typical-only timing model (every path through a
macro, power, static drop) are estimates.

| Target | Specification | 1,000 MHz part | 1,100 MHz grade | Source |
|---|---|---|---|---|
| Core clock | 1.0 GHz; 1,100 MHz for the grade | met: setup +52.0 ps (bank, SS), +36.1 ps (top, SS) | met: setup +41.7 ps (bank, SS), +21.4 ps (top, SS) | sign-off `slack` |
| Register clock | half the core clock, synchronous | met; 100 ps pin skew added on crossing paths | met, the same | sign-off `slack` (top) |
| Hold at SS and FF | 8 ps uncertainty | met: +13.8 ps (bank), +13.2 ps (top) | met: +10.5 ps (bank), +14.7 ps (top) | sign-off `slack` |
| Flat timing, both levels | closes at both corners | met: setup +36.1 ps SS, hold +13.2 ps FF, both modes | met: setup +20.0 ps SS, hold +14.1 ps FF, both modes | flat run (`make flat`) |
| Port registers' clock, both levels | within 30 ps of the mean | 19.1 ps (SS), 15.5 ps (FF) | 15.5 ps (SS), 9.5 ps (FF) | `make targets` on the flat run |
| Partition budgets | one rebudget from the flat run, closed again in all four placements | rebudgeted from flat-02; every port within its budget at SS and FF (closest: scan inputs 24.7 ps against 20 at FF, response valid 612.1 ps against 625 at SS) | rebudgeted from flat-1100-01; every port within its budget at SS and FF (closest: request sector 30.2 ps against 20 at FF) | `make flat`, `doc/budgets.rst` |
| Read latency | at most 7 cycles | 6 | 6 | bench, `bench_read_latency_cycles` |
| Contiguous fill | 1 line per cycle | 1,000 lines per 1,000 cycles | 1,000 lines per 1,000 cycles | bench, `bench_fill_lines_per_kcycle` |
| Fill across rows | 1 line per cycle | 1,000 lines per 1,000 cycles on one-line rows; every shape of the unit bench without a gap | the same | bench, `bench_row_fill_lines_per_kcycle`; `make line-gen-rate` |
| Partition outline | about 1.4 to 1, 53% start | 1.50 to 1 (the band between the macro rows needs 20 um), 53.0% start, 55.5% routed | the same outline | `make targets` |
| Channels between partitions | at most 12 um | 5.106 um | 5.106 um | `make targets` |
| Partition layers | M1 to M6, every third M6 track free | met: 0 of 992 reserved tracks used | met | `make targets` |
| Top layers | to M7 | met | met | sign-off `routing` (top) |
| Static drop, partition | 0.6% | 0.47% (VDD), 0.44% (VSS) | 0.52% | sign-off `ir` (bank) |
| Static drop, top | 2.4% | 2.076% on VSS, 1.548% on VDD (own analysis); the sign-off's check reads 11.66% (listed with `tool:`) | 2.275% on VSS, 1.696% on VDD (own analysis); the sign-off's check reads 12.78% (listed with `tool:`) | `make ir-top`, sign-off `ir` (top) |
| Static drop, both levels | 3% per rail | 2.55% | 2.79% | `make targets` |
| SLVT share | at most 25% | 0.2% (bank), 0.4% (top) | 0.1% (bank), 0.7% (top) | `make targets` |
| Cells | about 100,000 placed | 86,727 placed, 109,063 in the final layout: 54,151 top and 4 x 13,728 bank (`doc/specification.rst`, Size) | 53,614 top and 4 x 14,035 bank in the final layout | final DEFs |
| Power | 3.5 mW a macro at full rate at 1.0 GHz, 3.85 mW at 1.1 GHz | 238.99 mW at TT, 55.50 mW a bank | 261.44 mW at TT, 60.83 mW a bank | sign-off `power` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, bank 29 of 30 and 20 of 20 | top 100% and 100%, bank 96.7% (29 of 30; mutant 9 survives, as in the 1,000 MHz part) and 100% | sign-off `mutants`, `doc/verification.rst` |
| DRC, LVS | no class beyond a stock block's | pass at both levels, on the sampled windows (52 of 260 in the bank, 280 of 1,400 at the top); the top's M4 clearance to the banks' pin edges over the whole die | pass at both levels, on the same sampled windows and clearance check | sign-off `drc`, `lvs`, `make strip-clearance` |
| Router markers | none | 0 at both levels | 0 at both levels | sign-off `routing` |
| Scan | every chain shifts | 8 bank and 48 top chains | 8 bank and 48 top chains | `make scan-sim` |
| Partition outline, locked | die at most 24,330.2 um² | 24,330.2 um² | 24,330.2 um² | sign-off `goals` (bank) |

### Revision B

Figures of revision B from signoff-08 (`runs/signoff-08.rst`): the sign-off command on each part's revision B top
and the own scripts with `REV=b`. Every target not listed here is measured on the same bank and the same outline,
pins, grid and clock tree as revision A, in the table above.

| Target | Specification | 1,000 MHz part, revision B | 1,100 MHz grade, revision B | Source |
|---|---|---|---|---|
| Core clock | 1.0 GHz; 1,100 MHz for the grade | met: setup +24.5 ps (top, SS) | met: setup +9.2 ps (top, SS) | sign-off `slack` |
| Hold at SS and FF | 8 ps uncertainty | met: +10.7 ps | met: +14.7 ps | sign-off `slack` |
| Flat timing, both levels | closes at both corners | met: setup +25.1 ps SS, hold +10.8 ps FF, every bank port within its budget | met: setup +7.7 ps SS, hold +14.1 ps FF, every bank port within its budget | `make flat REV=b` |
| Completion bound | a ready fence chosen within `STREAMS` + 1 cycles | held in every run of revision B's bench, longest wait 4 cycles in `fence_rotation`; Murphi invariant holds | the same bench and model | bench, `make model-b` |
| Read latency, fills | at most 7 cycles; 1 line per cycle, across rows too | 6; 1,000 and 1,000 lines per 1,000 cycles | 6; 1,000 and 1,000 lines per 1,000 cycles | bench |
| Port registers' clock | within 30 ps of the mean | 19.1 ps (SS), 15.5 ps (FF) | 15.5 ps (SS), 9.5 ps (FF) | `make targets REV=b` |
| Static drop, top | 2.4% | 2.076% on VSS (own analysis); the sign-off's check reads 11.66% (`tool:`) | 2.275% on VSS (own analysis); the sign-off's check reads 12.78% (`tool:`) | `make ir-top REV=b`, sign-off `ir` |
| SLVT share | at most 25% | 0.6% (top) | 1.1% (top) | `make targets REV=b` |
| Power | 3.5 mW a macro at 1.0 GHz, 3.85 mW at 1.1 GHz | 239.02 mW at TT | 261.46 mW at TT | sign-off `power` |
| Coverage, mutants | 90%; 26 of 30 | 100% lines and branches; 30 of 30 and 20 of 20 caught | 100% lines and branches; 30 of 30 and 20 of 20 caught | sign-off `coverage`, `mutants` |
| ECO: start cells moved, resized | none | 0, 0 | 0, 0 | sign-off `frozen` |
| ECO: cells added, removed, nets rerouted | at most 822 / 159 / 1,528 (1,000 MHz), 808 / 183 / 1,514 (grade) | 444 / 159 / 1,063 | 446 / 183 / 1,088 | sign-off `frozen`, `goals` |
| Equivalence | the ECO'd netlist equals the resynthesized revision B | `equiv` and `rtl` pass | `equiv` and `rtl` pass | sign-off |
| Scan | every chain shifts | 48 top chains; chain 20 now 474 flops and not inverting | 48 top chains; chain 23 now 474 flops and not inverting | `make scan-sim REV=b` |

## Hand-off

`make handoff` (also part of `make signoff`) builds the views below into `build/handoff/`, each folder with a
`SHA256SUMS` list; [doc/handoff.rst](doc/handoff.rst) says what each holds and which target makes it, and
[doc/integration.rst](doc/integration.rst) is the chip team's reference (outline, pins, orientation, clocks and
insertion delay, resets, port budgets, scan, power, and what stays open).

| Folder | Views |
|---|---|
| `build/handoff/l2f_top/` | the hard macro: `l2f_top.gds` with the banks merged, abstract `l2f_top.lef` with the M9 supply straps as pins, `l2f_top_ss.lib`, `l2f_top_ff.lib`, `l2f_top_tt.lib` (one session a corner, no driving cell), `l2f_top.v`, `l2f_top.spef`, `l2f_top.sdc` and `l2f_top_shift.sdc` |
| `build/handoff/l2f_bank/` | the partition: `l2f_bank.gds`, abstract `l2f_bank.lef` with the reserved M6 tracks free, Liberty at SS, FF and TT, `l2f_bank.v`, `l2f_bank.spef`, and its constraints with the final budget, `l2f_bank.sdc` and `l2f_bank_shift.sdc` |
| `build/handoff/l2f_top_1100/`, `build/handoff/l2f_bank_1100/` | the same views of the 1,100 MHz grade, under the same names |
| `build/handoff/l2f_top_b/`, `build/handoff/l2f_top_1100_b/` | revision B's macro of each part, the same views under the same names; its bank is revision A's of the same part |

The hand-off constraints are the committed ones written out on the final layout, with each port budget's reference
(the mean clock arrival at the port registers, which the committed files take from the sign-off command's
procedures) resolved to the register clock pin that it names, so that a timer elsewhere reads them. The own check
`make handoff-sdc` shows that they give every port the committed files' setup and hold slack at SS and FF.

The partition's hand-off items are its abstract, its constraints as closed (`constraints/l2f_bank.sdc`), and
[doc/budgets.rst](doc/budgets.rst) with the budget table before and after the rebudget and the final table against
the flat run.

## Building and testing

The test command, which CI (`.ci/run`) calls, is

    make test

It runs the sign-off command's lock, design and bench checks on all six configurations (both levels of both parts
and revision B's top of both parts, with the patches applied first), its coverage and mutant checks on each RTL
(the bank, the top and revision B's top), the bank's flow through placement with its stage checks, the
equivalence proof of the placed netlist, the early sign-off of all six (each part's bank placed, each top
synthesized on its part's placed bank views), the line generator's unit bench (`make line-gen-rate`) and its
failures on a bad reference and on withheld `line_space`, the floorplan check and the M4 clearance check on its
stand-in cases. Other targets:

| Target | What it does |
|---|---|
| `make synth-bank place-bank cts-bank route-bank eco-bank final-bank views-bank` | the partition, stage by stage, each stage saved and redone only when its inputs' content changes |
| `make synth-top place-top cts-top route-top eco-top final-top views-top` | the top level with the partition's views and GDS |
| `make signoff` | every level to GDS and the hand-off folder, then the sign-off command on the bank and on the top, comparing their figures with `runs/signoff.csv`, then the own scripts |
| `make signoff-record` | the same, renewing `runs/signoff.csv`; run only after a change that moves the figures, and committed with its reason |
| `make signoff-1100`, `make signoff-1100-record` | the same for the 1,100 MHz grade, in its own build folders; any other target builds the grade with `GRADE=1100` |
| `make signoff-b`, `make signoff-1100-b` | revision B alone, on an existing build of the part's revision A: the ECO on revision A's top, its views and hand-off folder, the sign-off command on the revision B top and the own scripts; any other target builds revision B with `REV=b` (`make eco-src` applies the patches in `eco/` to copies) |
| `make handoff` | the hand-off views of both parts in both revisions under `build/handoff/` |
| `make scan-sim xcheck flat ir-top targets strip-clearance handoff-sdc` | the own scripts: scan shift through every chain, four-state reset check, flat timing and budget table, the top's static drop with the banks' current spread over their pins, targets that the sign-off command does not measure, the top's M4 clearance to the banks' own wires at their pin edges, the hand-off constraints' port slacks against the committed constraints'; each has a `-fails` target that runs it on a bad input, and `make signoff-status-fails` shows `make signoff` failing when an own script fails |
| `make model`, `make model-b`, `make model-b-fails`, `make -j 3 model-streams`, `make model-streams-fails` | the Murphi models of the fence protocol and the bank pipeline, revision B's fence model, that model failing with revision A's order, both fence models with three streams, and revision B's failing there with revision A's order (outside CI; needs rumur) |

`build/` may be a link to a folder elsewhere. The layout flow runs at a fixed thread count (`THREADS`, 4), and
builds repeat exactly from any checkout and build folder: four builds in two checkouts and four folders gave the
same netlists, DEFs, views and SPEF at every stage (`runs/repeat-01.rst`), and the release run rebuilt both levels
from an empty folder to the recorded figures. The tools the project needs are the sign-off command `signoff`,
the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, ngspice, KLayout, Python 3 with numpy, GNU patch, rumur for the models, and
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
| `eco/` | revision B's changes to the RTL, the bench and the models, as patches that make applies to copies |
| `tools/` | everything that names the project's own tools |
| `tests/cases/` | test inputs written for the project |
