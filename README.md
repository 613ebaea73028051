# ibaraki-srd: sector-retry erasure detector

`srd` holds one failed disk sector of equalized samples and replays it through
parallel soft-output Viterbi lanes, up to eight times. Between passes it steps
a gain for each of 64 regions and moves erasure marks to where the residual
error is large, and every pass streams 5-bit LLRs to the LDPC decoder. It is
hardened as one flat ASAP7 block at 1.1 GHz (SS, 0.63 V, 100 C) with eight
fakeram macros, three lanes, an AHB-Lite slave on a 400 MHz fabric clock and
16 scan chains.

![routed layout](runs/layout.png)

The picture shows run R10's final database, drawn by `make picture`
(`flow/scripts/layout_shapes.py` and `routed_image.py`): the eight SRAM
macros in outline in one row along the south edge, the standard cells
coloured by unit, and the signal wires of M2 to M4 (grey) and M5 to M7
(dark), without the supply grid.

## Status

**Release 1.0** is commit fba9837, tagged `v1.0`. Run R10 released it:
one uninterrupted `make signoff VARIANT=r10 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--release` in a fresh clone of that commit with `build/`
empty (`runs/release_r10.rst`). The sign-off gave SIGNOFF PASS with
nothing pending, and its record check found every figure within the
limits of run R9's record in `runs/signoff.csv`. R10 rebuilt R9's design
exactly, so every figure below is R10's as well as R9's. The project's own
checks passed beside the sign-off: scan shift through all 16 chains, the
four-state reset check on the final netlist, insertion delay and skew of
both clocks at each corner, utilization, the SLVT share, the 5 ps hold
margin in both modes, and the hand-off views with their self-test.

What the sign-off does not judge, or only estimates, as it says itself:

- The SRAM timing views are typical only, so paths through the macros,
  the macros' power and the IR drop are estimates.
- asap7 has no LVS deck, so the metal and vias were traced to the cells'
  pins and no device was extracted.
- Equivalence and the rtl check compare only with `scan_en` and
  `test_mode` at 0. Scan is checked by the project's shift simulation.
- The drc deck ran on 114 of the die's 570 windows, and 16 rules that
  stock blocks break too are not judged.

Open points:

- The ECO reroutes every net when it adds or moves cells, which takes
  about as long as the route stage (R10: 40 minutes, no marker). The cause
  of the kept-wire router's markers and of its DRT-1231 stops (R5, R6) is
  not found.
- The routed design misses the slew limit at 29 loads of one BUFx10 of
  the output unit in every run since R7. The second slew repair at global
  route (commit 3b0304b) sees no miss there on estimated wires and does
  not prevent it; its 241 buffers came with setup 4.5 ps below R7's after
  detailed routing (+10.6 against +15.1 ps), and the final design reads
  +13.6 ps. The ECO mends the slews with one buffer, and that is what
  sends it to the router.
- The placed count is 96,746 standard cells, 1.9 times the 50,000 of the
  requirements (the limit is 100,000), although three lanes is the
  smallest allowed lane count.
- Two mutants survive the bench (3 and 97 in the release's numbering;
  `runs/mutants.rst`), and the sign-off counts them. Formal checks
  (`tests/rtl_equiv/mutants.sh`, runs F1 and F2, after the release) prove
  both equivalent to the design in functional mode. F2 splits the
  padding-flag proof into three lemmas, whose combination, like one
  assumption about the fabric side's command kind, is argued in
  `runs/mutants.rst` and not checked by a tool.

**RTL freeze.** The RTL was frozen at commit f10db26. Two changes have
been made since, each with its reason from the sign-off's rtl check:
commit 5bc00ee declares five registered arrays packed, and commits 03fdab1
to 8797099 (merged in eefa6b7) give every register of the RTL a partner of
its own name in the synthesized netlist, so that the check pairs them
(`runs/README.rst`, `runs/rtl_names.rst`). R6 to R10 made no RTL change. Any
further RTL change needs a reason from a report, a review or a failing
test.

The project's own checks passed on the final design of R10 (run by `make
signoff` beside the sign-off): scan shift through all 16 chains (16
passed, 0 failed), the four-state reset check on the final netlist (18
passed, 0 failed), clock insertion delay and skew at both corners,
utilization and SLVT share, the hold margin in both modes, and the views
(28 passed, 0 failed; the self-test's 6 damaged copies refused).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | 0 ps | +13.62 ps at SS (sign-off); +13.6 ps in the flow's final timing | R10, fba9837 |
| Hold, both modes | 0 ps | +7.09 ps at FF (sign-off); +7.1 ps in the flow's final timing | R10 |
| Hold margin at FF, both modes | 5 ps | +7.09 ps func, +9.69 ps shift (`hold_margin.tcl`, fast corner alone); +7.093 ps in both modes (sign-off) | R10 |
| Die area | 55,200 to 55,220 um2 | 55,210.8 um2 | R10 |
| Slew | 320 ps | pass (sign-off `electrical`), after one buffer in the ECO | R10 |
| Clock slew | 60 ps | 56.7 ps at TT (sign-off `clocks`) | R10 |
| Insertion delay / skew, clk_ch | 350 ps / 80 ps | 324.7 ps / 47.9 ps slow, 232.4 ps / 50.9 ps fast (own script, extracted) | R10 |
| Insertion delay / skew, clk_fab | 350 ps / 80 ps | 125.3 ps / 14.8 ps slow, 91.4 ps / 15.8 ps fast (own script, extracted) | R10 |
| Pass time, full sector, 3 lanes | 12,488 cycles | 12,413 cycles | R10 sign-off (bench `workload`) |
| Bench, bit-exact to the model | all runs | 13 of 13 items on the RTL; 18 of 18 gate-level runs | R10 sign-off |
| Mutants caught | 85% / 70% | 96.667% and 95% (29 of 30, 19 of 20), 2 survivors, both proved equivalent by runs F1 and F2 (runs/mutants.rst) | R10 sign-off |
| Coverage, lines / branches | 90% | 99.1% / 98.0% (also in CI) | R10 sign-off |
| RTL against the final netlist | every register | 13,072 of 13,072 registers (sign-off `rtl`) | R10 |
| Placed cells | about 50,000 | 96,746 standard cells, 12,945.3 um2 (1.9 times; runs/lanes.rst) | R10 |
| Utilization at the floorplan | 46% | 45.96% (48.20% final) | R10 |
| Outline | 1.6 wide as tall | die 297.216 x 185.760 um, core 292.896 x 181.440 um | R10 |
| Global-route overflow | none | 0 | R10 |
| Router markers | none | 0 after detailed routing, 0 after the ECO's reroute | R10 |
| Power, workload at TT | | 69.04 mW (sign-off) | R10 sign-off |
| Static IR drop | 3% | 1.83% VDD, 1.81% VSS (sign-off) | R10 sign-off |
| SLVT share | 35% of cells | 20.91% of standard cells | R10 |

Run R9 (commit 5bfbfed, the same design) gave every figure of this table as well. Run names refer to `runs/README.rst`, which gives the commit of each run.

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
| `make check` | floorplan, scan and constraint checks on the placed design (`check-floorplan`, `check-func` and `check-shift`, which `make -j` runs side by side) |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global route, detailed route and the ECO, fill and final stages |
| `make gds` | streams the final layout |
| `make views` | the hand-off folder `build/flow/VARIANT/handoff`: GDS, LEF, SS and FF Liberty, both netlists, SPEF, the constraints of each mode and corner, both clock reports and a manifest (the integration notes, section Hand-off views) |
| `make view-check` | checks the hand-off views against the interface description and the port budgets |
| `make own-checks` | the project's own checks on the final design: scan shift, four-state reset check, clock insertion delay and skew per corner, utilization and SLVT share, and the hand-off views |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` (`ECO_SKIP=1` passes the routed database through the ECO stage unchanged) |
| `make x-reset` | the four-state reset check in Icarus on the RTL |
| `make scan-shift` | shifts a pattern through all 16 chains of the placed netlist |

`make ci` runs the flow through placement beside the benches, and then the
report, the three checks and the early sign-off on the placed design side by
side. Each step writes its own log under `build/ci/`, and the logs are printed
in a fixed order as the steps end, the benches first. Every step runs even when
another fails, except that the steps after placement count as failed when
placement fails. The output ends with each step's result and time and the
line `ci: N passed, M failed`, and the command fails when any step fails.
A clean run of 4b2fe79 took 559 s on the build machine's 15 cores
(`runs/ci_time.rst`).

Make `build/` a link to a folder outside the checkout before a long run. The
flow stages keep their databases under `build/flow/VARIANT/` (`base` unless
`VARIANT` is given), and a stage runs again only when the content of its
inputs changes. On the build machine's 15 cores, run R8 took 139
minutes from a clean checkout through the views and the project's own
checks: 9 minutes from synthesis to the tree, 34 for global route, 40
for detailed route and 38 for the ECO, which routed every net again.
R9 took 162 minutes in all, 27 of them in its `signoff run`, and the
release run R10 took 161. The detailed router needs about 41 GB of memory, so nothing heavy should run beside it.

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
