# ibaraki-srd: sector-retry erasure detector

`srd` holds one failed disk sector of equalized samples and replays it through
parallel soft-output Viterbi lanes, up to eight times. Between passes it steps
a gain for each of 64 regions and moves erasure marks to where the residual
error is large, and every pass streams 5-bit LLRs to the LDPC decoder. It is
hardened as one flat ASAP7 block at 1.1 GHz (SS, 0.63 V, 100 C) with eight
fakeram macros, three lanes, an AHB-Lite slave on a 400 MHz fabric clock and
16 scan chains.

![routed layout](runs/layout.png)

The picture shows run R6's final database, drawn by `make picture`
(`flow/scripts/layout_shapes.py` and `routed_image.py`): the eight SRAM
macros in outline in one row along the south edge, the standard cells
coloured by unit, and the signal wires of M2 to M4 (grey) and M5 to M7
(dark), without the supply grid.

## Status

The design is **not signed off**. The last sign-off, run R6's `signoff run
signoff/srd.toml -D variant=r6 --record`, gave SIGNOFF PASS with 28 groups
passed and the project's own checks passed beside it, but R6 was not one
uninterrupted `make signoff` of one commit: its ECO stage stopped twice and
went on in the same clone after two commits to `flow/scripts/eco.tcl`, and
its sign-off ran at a third commit (`runs/route_r6.rst`). Since R6 the
block must also keep 5 ps of hold at the fast corner in both modes
(specification, Clocks and resets), which R6 misses with +3.12 ps, and the
locked limits hold the die area (55,200 to 55,220 um2, R6 55,210.8 um2).
`signoff/pending` lists the hold margin.

Run R7 (`runs/route_r7.rst`) was started as the one clean run, from commit
ee9a26d, and was stopped in its ECO stage, so it has no sign-off. What it
showed:

- Hold: R6 lost its margin in the clock. The extracted clock branches run
  10 to 16 ps faster than estimated, and unevenly, while no data path
  changed by over 1 ps, and the flow's two-corner sessions read hold 1.1 ps
  below the sign-off. With the global-route repair at 16 ps of hold and
  10 ps of setup, R7's routed design read hold +7.0 ps and setup +15.1 ps
  (R6: +2.0 and +11.9 ps in the same reading), at the cost of 2,284 hold
  buffers and a global-route stage of 64 minutes.
- Slews: R7's routed design missed the slew limit by up to 9.9 ps at 29
  loads of one BUFx10 in the output unit, which no Vt swap mends, so its
  ECO had to reroute. Commit 3b0304b repairs slews again at global route
  after the timing repair; that has not been run.
- ECO routing: the router that keeps the other wires again reported 58 to
  111 markers in its first pass over the die, for two new cells, at the
  same point of the pass as R6's ECO and trial T1. It was stopped there,
  because its passes take 18 minutes each and up to ten could follow.
  Commit be5bb84 makes the ECO drop every wire and route as the route
  stage does when it adds or moves cells. On R7's routed database (trial
  T2) that ECO made R7's two moves and two Vt swaps and routed every net
  again to no marker in five passes and 66 minutes, with no antenna
  violation. Extracted, it read setup +14.1 ps and hold +7.2 ps with both
  corners loaded, and no slew or capacitance miss; nothing after the ECO
  was run on it.

Open points:

- No uninterrupted `make signoff` of one commit has given SIGNOFF PASS. The
  next is a clean run of the current commit.
- The ECO reroutes every net when it adds cells (T2: no marker), which
  costs about as long as the route stage. The cause of the kept-wire
  router's markers and of its DRT-1231 stops (R5, R6) is not found, and
  T2's database went no further than the ECO.
- The hold margin of 5 ps is met only in the flow's routed timing of R7,
  not at sign-off.
- The placed count is 94,399 standard cells in R6, 1.9 times the 50,000 of
  the requirements (the limit is 100,000), although three lanes is the
  smallest allowed lane count. R7 adds about 2,100 hold buffers.
- Two mutants survive the bench (3 and 98 in R6's numbering, the same two
  as R5's 3 and 97; `runs/mutants.rst`): no input sequence that was
  simulated tells them apart from the design at any port. A formal check
  (`tests/rtl_equiv/mutants.sh`, run F1) proves mutant 3 equivalent to the
  design in functional mode, and leaves mutant 98 undecided.
- Release 1.0 has not been made. `make views` builds the hand-off folder,
  and `make own-checks` checks it: 28 items passed on R6's final database,
  and a self-test shows that damaged copies fail.

**RTL freeze.** The RTL was frozen at commit f10db26. Two changes have
been made since, each with its reason from the sign-off's rtl check:
commit 5bc00ee declares five registered arrays packed, and commits 03fdab1
to 8797099 (merged in eefa6b7) give every register of the RTL a partner of
its own name in the synthesized netlist, so that the check pairs them
(`runs/README.rst`, `runs/rtl_names.rst`). R6 made no RTL change. Any
further RTL change needs a reason from a report, a review or a failing
test.

The project's own checks passed on the final design of R6 (run by `make
signoff` beside the sign-off), before the hold margin check and the view
checks were added: scan shift through all 16 chains (16
passed), the four-state reset check on the final netlist (18 passed, 0
failed), clock insertion delay and skew at both corners, and utilization
and SLVT share.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | 0 ps | +11.88 ps at SS (sign-off); +11.9 ps in the flow's final timing | R6 |
| Hold, both modes | 0 ps | +3.12 ps at FF (sign-off); +2.0 ps in the flow's final timing | R6 |
| Hold margin at FF, both modes | 5 ps | missed in R6 (+3.12 ps, sign-off and `hold_margin.tcl`); +7.0 ps in R7's routed design (flow, both corners loaded), before R7's ECO; no sign-off of R7 | R6, R7 |
| Die area | 55,200 to 55,220 um2 | 55,210.8 um2 | R6 |
| Slew | 320 ps | pass (sign-off `electrical`), after one Vt swap in the ECO | R6 |
| Clock slew | 60 ps | pass at SS, TT and FF (sign-off `clocks`) | R6 |
| Insertion delay / skew, clk_ch | 350 ps / 80 ps | 323.9 ps / 46.9 ps slow, 231.8 ps / 50.2 ps fast (own script, extracted) | R6 |
| Pass time, full sector, 3 lanes | 12,488 cycles | 12,413 cycles | bench `workload`, B6 on 5bc00ee; unchanged in the register-name record |
| Bench, bit-exact to the model | all runs | 13 of 13 items on the RTL; 18 of 18 gate-level runs | R6 sign-off |
| Mutants caught | 85% / 70% | 29 of 30 and 19 of 20, 2 survivors (runs/mutants.rst) | M5 on f8f3277; R6 sign-off: 96.667% and 95%, same two survivors |
| Coverage, lines / branches | 90% | 99.1% / 98.0% (also in CI) | R6 sign-off |
| RTL against the final netlist | every register | pass (sign-off `rtl`) | R6 |
| Placed cells | about 50,000 | 94,399 standard cells, 12,728.2 um2 (1.9 times; runs/lanes.rst) | R6 |
| Utilization at the floorplan | 46% | 45.96% (47.80% final) | R6 |
| Outline | 1.6 wide as tall | die 297.216 x 185.760 um, core 292.896 x 181.440 um | R6 |
| Global-route overflow | none | 0 | R6 |
| Router markers | none | 0 after detailed routing; the ECO changed no wire | R6 |
| Power, workload at TT | | 68.95 mW (sign-off) | R6 sign-off |
| Static IR drop | 3% | 1.83% VDD, 1.81% VSS (sign-off's ir logs) | R6 sign-off |
| SLVT share | 35% of cells | 21.43% of standard cells | R6 |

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
A clean run takes about 21 minutes on the build machine's 15 cores
(`runs/ci_time.rst`).

Make `build/` a link to a folder outside the checkout before a long run. The
flow stages keep their databases under `build/flow/VARIANT/` (`base` unless
`VARIANT` is given), and a stage runs again only when the content of its
inputs changes. On the build machine's 15 cores, run R5 took about 2 hours from synthesis
to GDS without the ECO stage (66 minutes of it in detailed routing), and
its whole `signoff run` 56 minutes more. In R7 the global-route stage took
64 minutes and the detailed route 93. R6's ECO, a Vt swap without the
router, took 3 minutes. An ECO that adds or moves cells now routes every
net again, which should take about as long as the route stage. The
detailed router needs about 39 GB of memory.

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
