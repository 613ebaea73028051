# ibaraki-srd: sector-retry erasure detector

`srd` holds one failed disk sector of equalized samples and replays it through
parallel soft-output Viterbi lanes, up to eight times. Between passes it steps
a gain for each of 64 regions and moves erasure marks to where the residual
error is large, and every pass streams 5-bit LLRs to the LDPC decoder. It is
hardened as one flat ASAP7 block at 1.1 GHz (SS, 0.63 V, 100 C) with eight
fakeram macros, three lanes, an AHB-Lite slave on a 400 MHz fabric clock and
16 scan chains.

![routed layout](runs/layout_r21.png)

The picture shows run R21's final database, `srd` on the mended
sequencer,
drawn by `make picture` (`flow/scripts/layout_shapes.py` and
`routed_image.py`): the eight SRAM macros in outline along the south edge,
the standard cells coloured by unit, and the signal wires of M2 to M4
(grey) and M5 to M7 (dark), without the supply grid. Release 1.0's
picture (R10) is `runs/layout.png`, and release 1.1's (R15)
`runs/layout_r15.png`.

## Releases

A release is named by its commit. The repository holds no tags.

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | fba9837 | R9 (`--record`, of 5bfbfed), R10 (`--release`) | the first signed-off design |
| 1.1 | f555b68 | R14 (`--record`, of fac730c), R15 (`--release`); earlier candidates R12 (`--record` of d9f592c, SIGNOFF PASS) and R13 (`--release` of 27fc425, SIGNOFF FAIL, two opens) | the flow alone, with the RTL, pins, abstract and testbench of 1.0: a fanout bound at placement repair, scan chains reordered by clock leaf after the tree, hold repaired by class of path, a last setup repair at global route, an ECO that judges hold as the sign-off does (repairing below 6.5 ps), repairs setup below 10 ps and routes only the changed nets with the other wires kept, and the hold buffers counted by class |
| 1.2 | not yet released | R21 (`--record` of `srd`, commit 1e3da5b, the mended sequencer with the wires read before the constraints): SIGNOFF PASS, own checks passed, hold +7.265 ps, record rows in the commit that follows it; R22 (`--record` of `srd4`: global route at 1e3da5b, then `make signoff` in the same checkout at cd14eab, which changes only documents and records): SIGNOFF PASS, own checks passed, hold +6.926 ps, record rows in the commit that follows it; R18 (`--record` of `srd`, commit f88b4af): SIGNOFF PASS with hold +4.756 ps under the 5 ps target, replaced by R21; R19 (`--record` of `srd4`, f88b4af): stopped after global route, not routed; R20 (`--record` of `srd4`, b0d97e2): routed, stopped after its final stage, before its sign-off; R16 (`--record` of `srd4`, commit 654a13e: the sign-off's clock slew failed, and own checks on `clk_ch` insertion, func hold and a view-check bug); R17 (`--record` of `srd4`, started from commit 76bd148 and moved to 584651f, which changes only the ECO, before its ECO stage): SIGNOFF PASS, own checks passed, record rows in the commit that follows it; both release runs not yet run | the four-lane derivative `srd4` (`make LEVEL=srd4`) beside `srd`; the sequencer's ABORT mend (f88b4af); mirroring in a fresh session, so that placement repair and the tree repeat exactly; `srd4`'s tree: far registers moved or given their own leaf, the column between the first two sample banks on the west subtree, trunks on M6 and M7; the ECO in rounds judged on extraction |

## Status

**The ABORT mend.** Releases 1.0 and 1.1 carry a defect of the sequencer:
an ABORT whose pulse reaches the channel logic one cycle before a
capture's last beat completes the capture leaves the sector valid, with its
last map word never written, and sets `CAPTURED` beside `ABORTED`.
Commit f88b4af mends it (the stored-sector flag clears during the abort's
flush, and `CAPTURED` is raised only outside an abort and its flush), and
the testbench's run `abort_end` passes for `srd` and `srd4` and at LANES 3
to 5 (`runs/abort_end.rst`). The mend is a new layout, not an ECO, so no
ECO script or metal patch belongs to it.
- `srd` is signed off on the mended RTL by record run R21, one
  uninterrupted `make signoff LEVEL=srd SIGNOFF_CORES=12
  SIGNOFF_FLAGS=--record` in a fresh clone of 1e3da5b
  (`runs/record_r21.rst`, 294 minutes): SIGNOFF PASS with nothing
  pending, 27 passed, and the project's own checks passed. Setup +20.588 ps
  at SS, hold +7.265 ps at FF in both modes (own check at the fast corner
  alone +7.26 ps in both modes), `clk_ch` 333.8 ps latest and 55.2 ps of
  skew at SS (234.8 / 51.8 ps at FF), `clk_fab` 117.8 / 10.4 ps at SS
  (83.5 / 10.0 ps at FF), clock slew 45.2 ps, 68.55 mW, 1.83% drop, 89,716
  placed cells, 12,466.1 um2, 3,303 hold buffers. Its record rows are in
  `runs/signoff.csv` from the commit that follows this README's. No
  release run of it has been made.
- `srd4` is signed off on the mended RTL by record run R22
  (`runs/record_r22.rst`): `make grt LEVEL=srd4` in a fresh clone of
  1e3da5b, then `make signoff LEVEL=srd4 SIGNOFF_CORES=12
  SIGNOFF_FLAGS=--record` in the same checkout moved to cd14eab (only
  documents and records change), which started at the detailed route and
  ran alone for 321 minutes: SIGNOFF PASS with nothing pending, 27 passed,
  and the project's own checks passed. Setup +17.933 ps at SS, hold
  +6.926 ps at FF in both modes (the ECO's own reading at the fast corner
  alone +6.93 ps in both modes), `clk_ch` 329.5 ps latest and 46.2 ps of
  skew at SS in the clock reports (226.7 / 44.2 ps at FF), `clk_fab` 125.5
  / 5.5 ps at SS, clock slew 56.25 ps (limit 60 ps; R17: 45.8 ps), 71.88
  mW, 2.40% drop, 111,486 placed cells, 15,579.2 um2, 3,094 hold buffers.
  Its record rows are in `runs/signoff.csv` from the commit that follows
  this README's. R22 repeats R20 (b0d97e2) at every stage that both ran.
  No release run of it has been made.

**The reset status bench.** The fabric side keeps a copy of the channel
logic's status, which holds its reset values during a channel reset and
for about 12 `clk_fab` cycles after an idle fabric reset. The locked
bench reads only `CORE_READY` and `BUSY` in those windows, so a second
bench, `srd_tb_reset` (`tb/srd_tb_reset.sv`), reads the rest. Its run
`reset_status_ch` reads STATUS, `REMAP` and `PASS_CYCLES` while the
channel logic is in reset during a job, and STATUS across the release
of a channel reset in mid-capture. Its run `reset_status_fab` reads
`PASSES`, `REMAP` and `PASS_CYCLES` in the first three cycles after each
of 27 idle fabric resets, then STATUS in the next 30. The sign-off runs it
as an extra bench of both levels in its coverage and mutants checks,
except in a release run, and `make bench-lanes` runs it at LANES 3, 4
and 5. Run M7 (`runs/mutants.rst`) applied nine one-line faults of the
copy's reset values: the locked bench catches none of them and the reset
status bench catches seven. No output can show the other two against the
interface.
The sign-off's `bench` and `gatesim` checks run the locked bench alone.
Run G2 ran the reset status bench on the netlist that CI synthesized from
337ce56, where both runs pass from three random starts and from all ones.

**Release 1.0** is commit fba9837. Run R10 released it: one uninterrupted
`make signoff VARIANT=r10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release` in a
fresh clone of that commit with `build/` empty (`runs/release_r10.rst`).
The sign-off gave SIGNOFF PASS with nothing pending, and its record check
found every figure within the limits of run R9's record. R10 rebuilt R9's
final database byte for byte. A clean-clone `make signoff
SIGNOFF_FLAGS=--release` of fba9837 under the default variant is reported
to have given SIGNOFF PASS with R10's figures and a final database with
another checksum. R9 (variant `r9`) and R10 (variant `r10`) matched each other, so
the variant's name alone does not explain it, and the cause is not known.
The project's own checks passed beside the sign-off: scan shift through all
16 chains, the four-state reset check on the final netlist, insertion delay
and skew of both clocks at each corner, utilization, the SLVT share, the
5 ps hold margin in both modes, and the hand-off views with their
self-test.

**Release 1.1** is commit f555b68, a drop-in replacement for 1.0 with
fewer cells, less power and a shorter run, from a change of the flow
alone; RTL, `design.json`, `tb/`, the constraints and the sign-off
configuration are those of fba9837. Run R14, `make signoff VARIANT=r14
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` in a fresh clone of fac730c, gave
SIGNOFF PASS with nothing pending, 28 passed, own checks passed, in 125
minutes (`runs/route_r14.rst`); f555b68 holds its record. Run R15, `make
signoff VARIANT=r14 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release` in a fresh
clone of f555b68 with `build/` empty, gave SIGNOFF PASS with nothing
pending, 29 passed, the record's 18 figures within limits and the own
checks passed, in 138 minutes (`runs/release_r15.rst`). R15's final
database is not R14's byte for byte (below). The figures of 1.1 in this
README are R15's. What 1.1 changes:

- The estimates of the tree stage and of global route were compared with
  extraction on R10 (`runs/correlation.rst`, `make correlation` and `make
  rc-fit`). The hold error is at most 7 ps for paths within one clock leaf
  and up to 12 ps between leaves, almost all of it clock skew. Layer
  figures fitted to extraction were tried at global route and dropped,
  because they made some setup paths read up to 42 ps too well.
- The tree stage reorders each scan chain leaf by leaf, and hold is
  repaired by class at the tree (12 and 15 ps) and at global route (13 and
  16 ps). R15's final design has 2,718 hold buffers against 1.0's 10,530
  (`make hold-buffers`).
- The output unit's slew miss came from a 94-load net, and placement
  repair now bounds fanout at 64 (`runs/slew_fanout.rst`). R11 to R15's
  routed designs have no slew or capacitance miss.
- The ECO (`runs/eco_kept_wires.rst`) takes its hold trigger from each
  mode at the fast corner alone, as the sign-off reads hold, and repairs
  hold when that reads below 6.5 ps, because the sign-off read R13's
  `scan_in[1]` path 1.07 ps below the flow's reading (`runs/route_r14.rst`).
  From b0d97e2 the flow reads the wires before the constraints, as the
  sign-off does, and the trigger is the 5 ps target itself
  (`runs/hold_reference.rst`). It repairs setup below 10 ps to
  12 ps, and routes only the changed nets, the nets of Vt-swapped cells
  and the 58 to 62 wires that end off their pins' access points (the
  cause of the router's DRT-1231 stops), with every other wire kept. In
  R14 it added two hold buffers and routed 62 nets; in R15 it made one Vt
  swap and added two hold buffers and routed 66 nets, each to no marker.
- Fencing each lane at global placement was tried and lost at global
  route (`runs/place_fences.rst`).

R11 (`runs/route_r11.rst`), the first candidate, failed its sign-off by
0.425 ps of setup after an ECO that routed every net again; R12 and R13
(`runs/route_r12.rst`, `runs/release_r13.rst`) are the second candidate,
whose release run failed on two nets that an in-place Vt swap left open.

What the sign-off does not judge, or only estimates, as it says itself:

- The SRAM timing views are typical only, so paths through the macros,
  the macros' power and the IR drop are estimates.
- asap7 has no LVS deck, so the metal and vias were traced to the cells'
  pins and no device was extracted.
- Equivalence and the rtl check compare only with `scan_en` and
  `test_mode` at 0. Scan is checked by the project's shift simulation.
- The drc deck ran on 114 of the die's 570 windows in each sign-off, and
  16 to 18 rules that stock blocks break too are not judged.
  `tests/drc_windows.py` counts the windows that several runs have drawn.

Open points:

- The reset status bench has not run on a final netlist. The sign-off's
  gate-level runs take the locked bench alone, and run G2 ran it on the
  synthesized netlist only, because no routed database was built for it.
- No bench reads the gains or `REMAP` after an abort that follows a job
  whose last pass moved them, so the interface's rule that an abort sets
  the gains to 1.0 and the remap table to identity has no test.
- The reset status bench's reads of `REMAP` and `PASS_CYCLES` in the
  second and third cycles after a fabric reset that follows a job rest on
  the status taking more than three cycles to cross back, which the
  interface implies but does not bound.
- srd4's detailed route and ECO need the machine alone and a swap file:
  in R22 the ECO's first round peaked at 46.7 GB with up to 3.9 GB in the
  swap file (R20: 46.6 GB, 5.1 GB).
- srd4's clock-pin slew in R22 is 56.25 ps at lane 0's
  `u_residual/gradient_term[2]`, 3.75 ps under the 60 ps limit and 10.45
  ps above R17's; the cause was not read.
- Release 1.2 is not finished. srd4's record run R17
  (`runs/record_r17.rst`) gave SIGNOFF PASS with the project's own checks
  passed: setup +10.25 ps at SS, hold +7.28 ps at FF, `clk_ch` 327.2 ps
  latest at SS with 42.0 ps of skew, clock slew 45.8 ps, 71.75 mW, 2.40%
  drop. R17 started from commit 76bd148, and its checkout was moved to
  584651f, which changes only the ECO script and documents, while its
  global route ran, so its ECO stage ran 584651f's script and every stage
  of both commits has the same inputs up to the ECO. Its record rows are
  committed (commit B of 1.2 for srd4), and are of the RTL before the
  mend, and R22's replace them (above). The record runs on 1.2's flow
  are R21 for srd and R22 for srd4 (above); the release runs of srd4 and
  srd are to come.
  R21's clock figures are within 2 ps of 1.1's latest `clk_ch` arrival at
  each corner (R15: 335.4 / 56.1 ps at SS, 233.0 / 50.5 ps at FF), and its
  hand-off LEF equals the abstract of its own floorplan; 1.1's hand-off
  LEF was not on the build machine and was not compared directly.
- srd4's lanes are placed by the global placer as srd's are, and lane 0
  is split between the west and the east end of the lane band; no fence
  holds the fourth lane along the data flow (`runs/srd4_floorplan.rst`).
- srd4's record run R16 (`runs/record_r16.rst`) failed the sign-off's
  clocks group (clock-pin slew 61.953 ps at the typical corner at two
  registers of lane 0's `u_scale`, limit 60 ps) and three of the project's
  own checks: `clk_ch`'s insertion delay at SS was 355.6 ps against the
  350 ps limit, func-mode hold at the fast corner alone +3.26 ps against
  the 5 ps target (the ECO had read +7.02 ps), and the view check (a path
  bug, since fixed). Commits 76bd148 and 584651f answer each at its cause
  (`runs/tree_srd4.rst`, second plan; `runs/record_r16.rst`, last
  section): the column of registers between srd4's first two sample banks
  joins the west subtree, srd4's clock trunks run on M6 and M7, registers
  that no leaf reaches get a leaf buffer of their own, and the ECO checks
  its hold repair on the extraction and runs in rounds, each judged on the
  previous round's extraction. R17 met all
  of them (above).
- The detailed router peaked at 43.9 GB and the ECO at 46.5 GB on srd4
  (R16; R17: 43.3 and 46.5 GB, with up to 1.5 GB swapped), on a machine
  of 47 GB: the ECO ran only with a swap file added to the machine by
  hand. What holds the router's memory is not known
  (it follows the first pass's progress, not the thread count), and
  srd4's route does not fit with room.
- Two mutants survive srd4's bench (3 and 109 in its numbering, R16).
  Run F3 (`runs/mutants.rst`, `LEVEL=srd4 bash tests/rtl_equiv/mutants.sh`)
  proves both equivalent at four lanes, with the model approximations of
  run F1 and, for 109, two steps argued by hand as in run F2.
- DRC windows on srd4: the sign-off's draw and seeds 2 to 4 on R17's
  layout cover 302 of its 640 windows (47.2%), with no judged marker
  (`runs/drc_windows.rst`); srd4's released layout has not been drawn,
  and the nine tenths are not met.

- Release 1.1's flow does not repeat exactly: its tree stage's
  `optimize_mirroring` decided ties differently from run to run (R12 to
  R15 mirrored 29,994, 29,993, 29,992 and 29,994 cells from one placed
  database), and the routed setup then read either +14.03 or +4.10 ps
  (`runs/route_r12.rst`). The ECO closed both. 1.2's flow mirrors in a
  fresh session, and placement repair and the tree now repeat
  (`runs/repeat.rst`); that the whole run repeats is shown only once a
  record and a release run of 1.2 give the same final database.
- The global-route estimate does not predict routed setup to better than
  about 10 ps on lane 0's branch-metric paths; the ECO's setup repair is
  what keeps the 10 ps target in half of the runs.
- Hold at the fast corner is +7.265 ps in R21's sign-off (the target is
  5 ps). Port budgets count from the register nearest the mean clock
  arrival, chosen when the constraints are read. The flow's routed
  sessions read the wires first, as the sign-off does, and R21's own check
  read +7.26 ps (`runs/hold_reference.rst`). Whether R13's 1.07 ps gap of
  release 1.1's flow had the same cause was not checked (its database is
  gone). The stages up to global route still choose the register from
  unloaded wires; the ECO is what judges hold in the sign-off's order.
- The own hold check's shift mode leaves the registers behind the lane and
  update clock gates untimed, since OpenSTA passes no edge through a gate
  whose test enable is held at 1; the sign-off times them. Their scan-in
  paths are read in func mode, where the `SI` arc is timed, and the ECO's
  trigger is the worse of the two modes.
- The placed count of 1.1 is 89,066 standard cells, 1.8 times the 50,000
  of the requirements (the limit is 100,000), although three lanes is the
  smallest allowed lane count.
- Two mutants survive the bench (3 and 97 in the release's numbering;
  `runs/mutants.rst`), and the sign-off counts them. Formal checks
  (`tests/rtl_equiv/mutants.sh`, runs F1 and F2, after the release) prove
  both equivalent to the design in functional mode. F2 splits the
  padding-flag proof into three lemmas, whose combination, like one
  assumption about the fabric side's command kind, is argued in
  `runs/mutants.rst` and not checked by a tool.
- DRC windows: on release 1.1's layout (R15) the sign-off's draw and 12
  further seeds cover 358 of the 570 windows (62.8%), with no judged
  marker; the nine tenths of the target are not met, because the draws
  favour the lanes' dense logic and seldom or never fall over the SRAMs
  and the west and north-west edge, so later seeds add 4 to 9 windows each
  (`runs/drc_windows.rst`). On release 1.0's layout 232 windows were drawn,
  with no judged marker.

**Release 1.2** is in progress: the four-lane derivative `srd4`, built
by `make LEVEL=srd4` from the same checkout, flow and RTL (fba9837's, at
`SRD_LANES` = 4), beside the product `srd`, which R21 rebuilt on 1.2's flow and the
mended RTL. What is done:

- Both levels build side by side: `srd4` has its own configuration
  (`signoff/srd4.toml` over the locked `signoff/srd4.limits.toml`), design
  file (`designs/srd4.json`), build folder (`build/srd4/flow`) and
  sign-off folder. The lane count reaches synthesis, the sign-off's design
  and bench, and every stage hash; CI checks that srd4's synthesis report
  shows four `gen_lane` instances and srd's three (`tests/levels/run.sh`),
  and runs srd4's bench at four lanes (pass cycles 9,321, margin 95,
  against 9,416).
- The flow repeats: placement repair and the tree stage mirrored different
  cells from run to run, because `optimize_mirroring` orders nets by their
  memory addresses; it now runs in a fresh session, and two runs write
  equal databases (`runs/repeat.rst`). srd4's record run R16 rebuilt the
  placed and tree databases of the exploratory build in another checkout
  byte for byte.
- srd4's outline is given (die 314.928 x 196.830 um, 61,987.3 um2), equal
  to what the floorplan rule gives for its synthesis. Its floorplan was
  judged at global route against srd on the same flow
  (`runs/srd4_floorplan.rst`): no overflow, setup and hold after the
  stage's repair within 0.5 ps of srd's.
- srd4's tree (`runs/tree_srd4.rst`): registers far from their leaf
  buffer move to a nearer leaf of their own tree, and those that no leaf
  reaches get a leaf buffer of their own; the column of registers between
  the first two sample banks joins the west subtree (`west_subtree_limit`
  89 um); the trunks above the leaves are routed on M6 and M7 and
  estimated as M6 (`clock_layers`, `clock_wire_layer`). At the tree stage
  (commit 76bd148, estimated at SS) `clk_ch` reads 337.7 ps latest, 32.3
  ps of skew, and 37.3 ps of clock slew at the typical corner. srd's tree
  settings are unchanged.
- The ECO reads the extraction again after its hold repair and puts a
  BUFx2 ahead of each endpoint still under the repair margin, since the
  repair can count an endpoint as mended on an estimate (R16). It runs in
  rounds: a round that changes the design extracts its result, and the
  next judges hold at the fast corner alone on that extraction
  (`flow/scripts/eco.tcl`; logs `eco.log`, `eco_2.log`, `eco_3.log`;
  `runs/record_r16.rst`).
- The detailed router's memory follows how much of the first pass is
  routed, not the thread count (`flow/scripts/route.tcl`); every stage's
  log ends with its peak memory.

- srd4's record run R17 (`runs/record_r17.rst`, record rows in
  `runs/signoff.csv`) gave SIGNOFF PASS, with the project's own checks
  passed.

What is open for 1.2 is listed under open points below.

**RTL freeze.** The RTL was frozen at commit f10db26. Three changes have
been made since. Commit 5bc00ee declares five registered arrays packed,
and commits 03fdab1 to 8797099 (merged in eefa6b7) give every register of
the RTL a partner of its own name in the synthesized netlist, each for the
sign-off's rtl check (`runs/README.rst`, `runs/rtl_names.rst`). Commit
f88b4af mends the sequencer for the failing testbench run `abort_end`
(above). R6 to R17 made no RTL change. Any further RTL change needs a
reason from a report, a review or a failing test.

### Targets of 1.0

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

### Targets of 1.1

1.1 keeps every target of 1.0 and adds those below. The figures are those
of the release run R15 (commit f555b68), with the record run R14 (commit
fac730c) beside them (`runs/release_r15.rst`, `runs/route_r14.rst`).

| Target | Bound | R15 (release 1.1) | R14 (record) | 1.0 (R10) |
|---|---|---|---|---|
| RTL, `design.json`, `tb/` | as 1.0 | unchanged from fba9837 | the same | |
| Abstract (size, pin names, boxes, layers) | equal to 1.0's | equal (`tests/views/compare_lef.py` on R15's and R10's hand-off LEF) | equal | |
| Sign-off | SIGNOFF PASS, nothing pending, own checks passed | SIGNOFF PASS, 29 passed, record 18 of 18; own checks 0 failed | SIGNOFF PASS, 28 passed; own checks 0 failed | SIGNOFF PASS |
| Setup at the slow corner | at least +10 ps | +14.064 ps (sign-off) | +12.676 ps | +13.623 ps |
| Hold at the fast corner, both modes | at least 5 ps | +7.091 ps (sign-off, both modes); own check +7.09 / +7.09 ps | +6.730 ps; +6.73 / +9.28 ps | +7.093 ps; +7.09 / +9.69 ps |
| Insertion delay / skew, each corner | 350 ps / 80 ps | clk_ch 335.4 / 56.1 ps slow, 233.0 / 50.5 ps fast; clk_fab 125.6 / 14.4 ps slow, 91.5 / 15.3 ps fast | clk_ch 331.7 / 52.0 ps slow | 324.7 / 47.9 ps worst |
| IR drop, SLVT share, utilization | 3%, 35%, as 1.0 | 1.83% / 1.81%, 22.73%, 45.96% at the floorplan (47.18% final) | the same within 0.01% | 1.83%, 20.91%, 45.96% |
| Hold buffers in the final design | at most 5,265 (half of 1.0's) | 2,718 (tree 2,454, global route 262, ECO 2), 25.8% of 1.0's | 2,723 | 10,530 |
| Cell area | under 12,945.3 um2 | 12,403.3 um2 (sign-off), 542.0 um2 (4.2%) less; 89,066 standard cells | 12,398.6 um2 | 12,945.3 um2 |
| Power, workload at TT | under 69.04 mW | 68.64 mW, 0.40 mW (0.6%) less | 68.65 mW | 69.04 mW |
| Slew and capacitance after routing | no miss | none | none | 29 slew misses, mended by the ECO |
| ECO | routes no net again | 1 Vt swap, 2 hold buffers, 66 nets routed with every other wire kept (26 min) | 2 hold buffers, 62 nets (23 min) | routed every net |
| `make signoff` time | against R10's 161 min | 138 min, 23 less | 125 min | 161 min |

## Using the repository

You need the installed tools of the build machine: `signoff` (the project's
sign-off command), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that CI runs (`make ci`) |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make bench-lanes` | the short cases, the abort sweep (`abort_end`) and the reset status bench's runs at LANES 3, 4 and 5 |
| `make model-test` | the reference model's own checks |
| `make cases` | regenerates `tests/cases` from the model |
| `make synth`, `make place`, `make report` | the flow through placement |
| `make check` | floorplan, scan and constraint checks on the placed design (`check-floorplan`, `check-func` and `check-shift`, which `make -j` runs side by side) |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global route, detailed route and the ECO, fill and final stages |
| `make gds` | streams the final layout |
| `make views` | the hand-off folder `build/flow/VARIANT/handoff`: GDS, LEF, SS and FF Liberty, both netlists, SPEF, the constraints of each mode and corner, both clock reports and a manifest (the integration notes, section Hand-off views) |
| `make view-check` | checks the hand-off views against the interface description and the port budgets |
| `make own-checks` | the project's own checks on the final design: scan shift, four-state reset check, clock insertion delay and skew per corner, utilization and SLVT share, hold margin and hold-buffer count, and the hand-off views |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` (`ECO_SKIP=1` passes the routed database through the ECO stage unchanged) |
| `make hold-buffers` | counts the final design's hold buffers by class and by the stage that inserted them |
| `make correlation` | compares the placement and global-route estimates with extraction on the final design, each corner alone (`runs/correlation.rst`) |
| `make rc-fit` | fits wire resistance and capacitance per layer to the final DEF and SPEF |
| `make x-reset` | the four-state reset check in Icarus on the RTL |
| `make scan-shift` | shifts a pattern through all 16 chains of the placed netlist |
| `make bump-sources` | derives the drop analysis's feed points from the level's bump array and power grid, and checks that the level's configuration holds them |
| `LEVEL=srd4` on any target | builds the four-lane derivative: configuration `signoff/srd4.toml`, design file `designs/srd4.json`, build folder `build/srd4/flow/VARIANT/`, sign-off folder `build/signoff/srd4`; without it `LEVEL=srd`, the product, in `build/flow/VARIANT/` |

`STAGE=4_1_cts openroad -no_init -exit flow/scripts/clock_slew.tcl` lists
the worst clock-pin slews of a stage at the typical corner (add
`SRD_LEVEL=srd4 SRD_BUILD=build/srd4/flow` for srd4), and `SRD_STEP_DIR=DIR`
makes a stage write its database after each step, to compare two runs.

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
release run R10 took 161. R12 took 107 minutes: 22 for global route
(its steps are timed in `grt.log`), 37 for detailed route, 2 for an ECO
that had nothing to change and 25 for the sign-off. The release run R15
of 1.1 took 138: 21 for global route, 40 for detailed route, 26 for the
ECO and 32 for the sign-off. The detailed router needs about 41 GB of memory, so nothing heavy should run beside it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, the reset status bench and the macro models |
| `model/` | the reference model and the case generator |
| `tests/` | generated test vectors and the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout picture |
