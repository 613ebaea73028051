# ibaraki-srd: sector-retry erasure detector

`srd` holds one failed disk sector of equalized samples and replays it through
parallel soft-output Viterbi lanes, up to eight times. Between passes it steps
a gain for each of 64 regions and moves erasure marks to where the residual
error is large, and every pass streams 5-bit LLRs to the LDPC decoder. It is
hardened as one flat ASAP7 block at 1.1 GHz (SS, 0.63 V, 100 C) with eight
fakeram macros, three lanes, an AHB-Lite slave on a 400 MHz fabric clock and
16 scan chains.

![routed layout](runs/layout.png)

The picture shows the routed design of run R2 (M3 to M7), with the eight
macros in one row along the south edge.

## Status

The design is **not signed off**. Run R2 takes the design from synthesis
through scan, floorplan, placement, clock tree, global and detailed
routing, fill and GDS (`make gds VARIANT=r2`, with the ECO stage stopped as
described below). The whole `signoff run` on its GDS ran in five groups side
by side (`signoff run --only`). `signoff/pending` lists every open item
with its figure and cause, and `runs/route_r2.rst` records the run.

**RTL freeze.** The RTL is frozen as it stands at commit f10db26, which
the layout runs R1 and R2 left unchanged. From here on an RTL change
needs a reason from a report, a review or a failing test, and is listed in
`runs/README.rst`.

Open points:

- The bench now passes on the synthesized and final netlists of R2
  (`gatesim`, 18 of 18 runs, run G1 in `runs/README.rst`). It had failed
  because Verilator did not wake a netlist's gates on the bench's class
  writes to the interface; the bench now drives the design from copies
  taken before each clock edge. Power and IR drop are measured on R2 as the
  next step.
- The `rtl` check found 439 registers of R2 whose next state differs from
  the RTL: synthesis had merged the words of unpacked arrays into wider
  words, so that registers of one name held different bits. The arrays are
  now packed (5bc00ee, the first RTL change since the freeze), and run R4,
  from that commit, is the layout that will be judged with it.
- The ECO stage was stopped on R2 after 40 minutes (runs/route_r2.rst), so
  the final design keeps small hold misses on scan-in pins (-6.4 ps at the
  fast corner in sign-off) and 33 slew misses. Setup passes in both modes
  at every corner.
- Two router markers remain where the stacked map banks meet; the macro
  stage needs a gap there.
- The placed count is 94,205 cells, 1.9 times the 50,000 of the
  requirements, although three lanes is the smallest allowed lane count.
- Three mutants survive the bench (runs/mutants.rst).

The project's own checks pass on the final design of R2: scan shift through
all 16 chains (16 passed), the four-state reset check on the final netlist
(18 passed, 0 failed), clock insertion delay and skew at both corners, and
utilization and SLVT share. Sign-off groups that pass on R2: lock, design,
size, structure, equivalence of the final to the synthesized netlist,
crossings, placement, macros, grid, antenna, LVS, corners, parasitics,
clocks, sdc, constrained and exceptions. The DRC deck and the routing
check had not finished when this was written.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | 0 ps | +8.4 ps (sign-off) | R2 |
| Hold, both modes | 0 ps | -6.4 ps at FF, 4 of 27,500 endpoints (sign-off, no ECO) | R2 |
| Slew | 320 ps | 33 pins over at SS, worst 380 ps (no ECO) | R2 |
| Insertion delay / skew, clk_ch | 350 ps / 80 ps | 329.2 ps / 62.0 ps slow, 241.0 ps / 66.9 ps fast (own script, extracted) | R2 |
| Pass time, full sector, 3 lanes | 12,488 cycles | 12,413 cycles | bench `workload`, M4, 8d7c055 |
| Bench, bit-exact to the model | all runs | 9 of 9 pass, short cases at LANES 3, 4, 5 | M4, L1 |
| Mutants caught | 85% / 70% | 96.7% / 90.0%, 3 survivors (runs/mutants.rst) | M4, 8d7c055 |
| Coverage, lines / branches | 90% | 99.1% / 98.0% (in CI) | M4 |
| Placed cells | about 50,000 | 94,205 standard cells, 12,543 um2 (1.9 times; runs/lanes.rst) | R2 |
| Utilization at the floorplan | 46% | 46.03% | R2 |
| Outline | 1.6 wide as tall | die 297.648 x 186.030 um, core 293.328 x 181.710 um | R2 |
| Global-route overflow | none | 0 | R2 |
| Router markers | none | 2 (M4 spacing where the stacked map banks meet) | R2 |
| Static IR drop | 3% | not measured: the workload fails on the netlist | R2 |
| SLVT share | 35% of cells | 21.6% of standard cells | R2 |

Run names refer to `runs/README.rst`, which gives the commit of each run.

## Using the repository

You need the installed tools of the build machine: `signoff` (the project's
sign-off command), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that CI runs (`make ci`) |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make bench-lanes` | the short cases at LANES 3, 4 and 5 |
| `make model-test` | the reference model's own checks |
| `make cases` | regenerates `tests/cases` from the model |
| `make synth`, `make place`, `make report` | the flow through placement |
| `make check` | floorplan, scan and constraint checks on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global route, detailed route and the ECO, fill and final stages |
| `make gds` | streams the final layout |
| `make views` | the hand-off views: LEF, SS and FF Liberty (the GDS, netlist, SPEF and SDC come from `make final`) |
| `make own-checks` | the project's own checks on the final design: scan shift, four-state reset check, clock insertion delay and skew per corner, utilization and SLVT share |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` |
| `make x-reset` | the four-state reset check in Icarus on the RTL |
| `make scan-shift` | shifts a pattern through all 16 chains of the placed netlist |

Make `build/` a link to a folder outside the checkout before a long run. The
flow stages keep their databases under `build/flow/VARIANT/` (`base` unless
`VARIANT` is given), and a stage runs again only when the content of its
inputs changes. `make signoff` takes about four hours on 15 cores, and the
detailed router needs about 40 GB of memory.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model and the case generator |
| `tests/` | generated test vectors and the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout picture |
