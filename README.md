# ibaraki-srd: sector-retry erasure detector

`srd` holds one failed disk sector of equalized samples and replays it through
parallel soft-output Viterbi lanes, up to eight times. Between passes it steps
a gain for each of 64 regions and moves erasure marks to where the residual
error is large, and every pass streams 5-bit LLRs to the LDPC decoder. It is
hardened as one flat ASAP7 block at 1.1 GHz (SS, 0.63 V, 100 C) with eight
fakeram macros, three lanes, an AHB-Lite slave on a 400 MHz fabric clock and
16 scan chains.

![routed layout](runs/layout.png)

The picture shows the routed design of run R6 (M3 to M7), with the eight
macros in one row along the south edge.

## Status

The design is **not yet signed off in one run**. Run R6's `signoff run
signoff/srd.toml -D variant=r6 --record` gave SIGNOFF PASS, with 28 groups
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable, and the project's own checks passed beside it, but R6 was not
one uninterrupted `make signoff` of one commit (see below). The design
counts as signed off only when such a run from a clean checkout gives
SIGNOFF PASS with nothing pending and the own checks pass. Since R6 the
locked limits also hold the die area (55,200 to 55,220 um2), and the block
keeps 5 ps of hold at the fast corner (specification, Clocks and resets),
which R6 misses with 3.12 ps.

R6 is `make signoff VARIANT=r6` in a fresh clone of commit b5ff981 with an
empty `build/`. It stopped twice in its ECO stage, and each time the same
command went on in the same clone after a commit that changed only
`flow/scripts/eco.tcl` (98c5693, then 88080f8). No earlier stage reads that
file, so synthesis to detailed routing stand as built at b5ff981. The
sign-off ran at e98323c, which removed the last two pending rows. A single
uninterrupted `make signoff` from a clean checkout of the current commit
has not been run; it should rebuild the same databases. `runs/route_r6.rst`
records the run, and the run wrote `runs/signoff.csv`.

What closed the last misses of R5:

- `routing`: the macro stage closes the slivers between abutted macro
  backs (0.014 and 0.142 um, left by snapping to the M5 tracks) to routing
  on M1 to M4. R5's router had left a short and a spacing marker on a wire
  in the wider one; R6's detailed router ended with no marker.
- `slack`: setup is +11.88 ps at SS and hold +3.12 ps at FF (sign-off) on
  R6's routing, without an ECO move.
- `electrical`: the routed design missed the slew limit by 0.33 ps at two
  loads of one net. The ECO now swaps the drivers of slew misses to a faster
  Vt first, which keeps every wire, and runs the router only if misses
  remain; on R6 it swapped one RVT inverter to LVT.

Open points:

- The ECO router's DRT-1231 stop is not solved. Both ECOs that rerouted
  (R5's and R6's second) stopped in the router's third pass on a pin of a
  net that the ECO had not touched, and the retry that commit 1390e4a adds
  was stopped after one attempt on R6. An ECO that must add or move cells
  depends on it.
- Hold has 3.1 ps at the fast corner.
- The placed count is 94,399 standard cells, 1.9 times the 50,000 of the
  requirements (the limit is 100,000), although three lanes is the
  smallest allowed lane count.
- Two mutants survive the bench (3 and 98 in R6's numbering, the same two
  as R5's 3 and 97; `runs/mutants.rst`): no input sequence that was
  simulated tells them apart from the design at any port. A formal check
  (`tests/rtl_equiv/mutants.sh`, run F1) proves mutant 3 equivalent to the
  design in functional mode, and leaves mutant 98 undecided.

**RTL freeze.** The RTL was frozen at commit f10db26. Two changes have
been made since, each with its reason from the sign-off's rtl check:
commit 5bc00ee declares five registered arrays packed, and commits 03fdab1
to 8797099 (merged in eefa6b7) give every register of the RTL a partner of
its own name in the synthesized netlist, so that the check pairs them
(`runs/README.rst`, `runs/rtl_names.rst`). R6 made no RTL change. Any
further RTL change needs a reason from a report, a review or a failing
test.

The project's own checks pass on the final design of R6 (run by `make
signoff` beside the sign-off): scan shift through all 16 chains (16
passed), the four-state reset check on the final netlist (18 passed, 0
failed), clock insertion delay and skew at both corners, and utilization
and SLVT share.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | 0 ps | +11.88 ps at SS (sign-off); +11.9 ps in the flow's final timing | R6 |
| Hold, both modes | 0 ps | +3.12 ps at FF (sign-off); +2.0 ps in the flow's final timing | R6 |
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
its whole `signoff run` 56 minutes more. R6's ECO, a Vt swap without the
router, took 3 minutes; an ECO that reroutes takes about 45 minutes a
router attempt. The detailed router
needs about 39 GB of memory, and its passes in the ECO stage up to 45 GB.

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
