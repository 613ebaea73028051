Routed runs R8 and R9
=====================

R8 and R9 are ``make signoff`` in fresh clones of commit 5bfbfed, each
with ``build/`` empty, on the build machine's 15 cores (the flow at
NUM_CORES 8, the sign-off at ``-j 12``). Their RTL is R6's. Their scripts
are R7's with two later commits: 3b0304b repairs slews once more at global
route after the timing repair, and be5bb84 makes the ECO drop every wire
and route as the route stage does when it adds or moves cells. Every
figure is at the slow corner (SS) for setup and the fast corner (FF) for
hold, with 5% OCV and the clock uncertainty, from the flow's own timing
unless it says sign-off.

R8 ran with ``SIGNOFF_FLAGS="--release --record"``. Its flow ran through
the views, the picture and the project's own checks without a stop, and
then the sign-off refused the two options together before it judged
anything::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So R8 is not the one clean run. R9 is: the same commit in another fresh
clone, ``make signoff VARIANT=r9 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``,
uninterrupted. The release, which compares its figures with the record,
is a run of its own after this one.

While R9 ran, ``signoff run signoff/srd.toml -D variant=r8 -j 6`` judged
R8's final database in R8's clone, at nice 5, without ``--record`` (below).

Stages
------

Stage times are R8's, from its log files. The global route and the tree
ran alone on the machine, the rest beside a CI run (synthesis and
placement) or alone.

==============  ==========  ===========  ==========  =========  ========================================
Stage           Setup WNS   Hold WNS     Cells       Time       Note
                (ps)        (ps)                     (min)
==============  ==========  ===========  ==========  =========  ========================================
synthesis                                            2.0        86,496 cells, as R6
placement       +15.1                    84,428      4.1        floorplan to repair, as R6
tree            +15.8       +8.5         93,312      3.3        8,245 hold buffers, as R6
global route    +5.0        +14.5                    33.5       overflow 0, 849,952 um as R6; 907
                                                                buffers on 858 nets, 2,284 hold
                                                                buffers, then 241 buffers on 240 nets
                                                                (2 slews, 238 wires over 100 um)
detailed route  +10.6       +6.5                     39.9       extracted, both corners; 0 markers
                                                                after the fifth pass; 694,541 um;
                                                                29 slew misses
ECO             +13.6       +7.1                     38.3       one slew buffer, one hold buffer,
                                                                every net rerouted, 0 markers
final                                    96,746      0.9        fill, extraction at both corners
==============  ==========  ===========  ==========  =========  ========================================

The ECO row gives the final stage's reading of the ECO's database, which
is extracted again there. R8's whole ``make signoff`` took 139 minutes
until the sign-off's refusal. The build machine of R8 and R9 is faster than
the one that ran R6 and R7 (R7's global route took 64 minutes, its
detailed route 93).

Slews before the ECO
--------------------

The second slew repair at global route found 2 slews and 238 wires over
100 um on estimated wires and inserted 241 buffers. The routed design
still missed the slew limit at the same 29 loads of ``u_llr_out/place8551``
(a BUFx10) as R7's, so this miss lies in the difference between the
estimated and the extracted wire of that net, which the repair at global
route does not see. The ECO mended it as in trial T2::

    Worst setup 10.6 ps, worst hold 6.5 ps (target 5.0 ps), 29 slew and 0 capacitance misses
    Driver u_llr_out/place8551/Y: BUFx10_ASAP7_75t_L swapped to BUFx10_ASAP7_75t_SL
    Driver gen_bank[1].u_sample_bank/_0858_/Y: INVx1_ASAP7_75t_R swapped to INVx1_ASAP7_75t_L
    The driver u_llr_out/place8551/Y (BUFx10_ASAP7_75t_SL) has no faster flavor
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The 241 buffers did not help the slews. They cost setup: the routed design
read +10.6 ps against R7's +15.1 ps.

ECO reroute
-----------

The ECO legalized its two new cells (largest move 1.3 um), dropped the
wires of every signal net and routed them all again with the route stage's
arguments::

    ECO cells new or resized: 2
    ECO nets whose wires were dropped: 97859
    [INFO DRT-0199]   Number of violations = 29914.
    [INFO DRT-0199]   Number of violations = 4693.
    [INFO DRT-0199]   Number of violations = 3202.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:59:41, elapsed time = 00:33:33, memory = 35571.25 (MB), peak = 40600.98 (MB)
    [INFO ANT-0002] Found 0 net violations.

The router ended with no marker after its fifth pass, in 34 minutes (the
route stage's router took 36), and the stage took 38 minutes in all. Wire
length is 694,561 um with 996,166 vias. This is the second ECO that added
cells and routed them to no marker, after trial T2 on R7's database (66
minutes on the machine that ran R7), and the first that went on to the
sign-off. The cause of the kept-wire router's markers and of its DRT-1231
stops in R5 and R6 is still not found; the ECO no longer uses that router
when it adds or moves cells.

Hold
----

Hold moved from the tree to the sign-off as below (flow readings with
both corners loaded, the targets script and the sign-off with the fast
corner alone):

========================================  =========
Reading                                   Hold (ps)
========================================  =========
tree, placement estimate                  +8.5
global route, after repair to 16 ps       +14.5
detailed route, extracted                 +6.5
ECO, after repair to 7 ps                 +7.7
final, extracted at both corners          +7.09
``hold_margin.tcl``, func / shift         +7.09 / +9.69
sign-off, FF, func and shift              +7.093
========================================  =========

The global-route margin of 16 ps left 6.5 ps after routing, 8 ps below
the global-route reading, as in R6 (10.1 to 2.0) and R7 (15.6 to 7.0). The
ECO repaired the one endpoint under 7 ps. The worst hold path at the fast
corner ends on a scan input of the sequencer.

Sign-off of R8's final database
-------------------------------

``signoff run signoff/srd.toml -D variant=r8 -j 6`` (no ``--record``, so
the record check compared with R6's row of ``runs/signoff.csv``) took 32
minutes beside R9's first stages and ended::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_pass_cycles=12413 bench_lanes=3 synth_cells=86496 die_area_um2=55211 core_area_um2=53143 cell_area_um2=12945 wire_length_um=6.9456e+05 power_mw=69.043 period_ns=0.909 setup_slack_ns=0.013623 hold_slack_ns=0.007093 timed_endpoints=54772 exceptions=14 excepted_endpoints=8356 max_delays_ns=5.909 pass_cycle_margin=75
    SIGNOFF PASS srd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run R9
------

R9 rebuilt R8's stages with the same figures (same RTL
and scripts of 5bfbfed). Its logs of global route, detailed route and the
ECO equal R8's line for line, apart from run times, memory and one
legalization's HPWL in global route (593,214.1 against 593,213.8 um); the
slack readings of every stage are R8's; and its
reports of clocks, hold, targets, scan chains and final timing differ from
R8's only in their file paths. R9's stages took 2.4 minutes for synthesis,
5.1 to the placed design, 3.8 for the tree, 38.8 for global route, 36.8
for detailed route, 37.3 for the ECO and 2.9 for the final stage. The
whole ``make signoff`` took 162 minutes.

R9's sign-off, ``signoff run signoff/srd.toml -D variant=r9 -j 12
--record``, took 27 minutes after the views and the picture, with the
project's own checks beside it, and ended::

    PASS  slack        42 of 42 items passed, 614 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  routing      6 of 6 items passed, 1613 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_cycles=12413 bench_lanes=3 synth_cells=86496 die_area_um2=55211 core_area_um2=53143 cell_area_um2=12945 wire_length_um=6.9456e+05 power_mw=69.043 period_ns=0.909 setup_slack_ns=0.013623 hold_slack_ns=0.007093 timed_endpoints=54772 exceptions=14 excepted_endpoints=8356 max_delays_ns=5.909 pass_cycle_margin=75
    SIGNOFF PASS srd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed

The own checks, from ``own_checks.log``::

    scan_shift: 16 passed, 0 failed
    x_reset: 18 passed, 0 failed
    pass  hold_func after 171 s
    pass  hold_shift after 223 s
    targets: 5 passed, 0 failed
    views: 28 passed, 0 failed
    self-test: 6 passed, 0 failed
    own checks: 0 failed

and from the hold reports of the targets script (fast corner alone,
extracted)::

    pass  worst hold slack 7.09 ps in func mode (target 5.0 ps)
    pass  worst hold slack 9.69 ps in shift mode (target 5.0 ps)

R9 against R6
-------------

R6's figures are from its sign-off at e98323c (``route_r6.rst``), R9's
from its sign-off and its own checks.

============================  ========================  ========================
Figure                        R6                        R9
============================  ========================  ========================
setup WNS, SS (sign-off)      +11.88 ps                 +13.62 ps
hold WNS, FF (sign-off)       +3.12 ps                  +7.09 ps
hold WNS, TT (sign-off)       not recorded              +10.73 ps
hold, FF alone, func / shift  +3.12 ps / not recorded   +7.09 / +9.69 ps
                              (``hold_margin.tcl``)
standard cells                94,399                    96,746
cell area                     12,728.2 um2              12,945.3 um2
utilization, final            47.80%                    48.20%
SLVT share                    21.43%                    20.91%
hold buffers, global route    180                       2,284
wire length                   693,892 um, 986,966 vias  694,561 um, 996,166 vias
clk_ch insertion, skew (SS)   323.9 ps, 46.9 ps         324.7 ps, 47.9 ps
clk_ch insertion, skew (FF)   231.8 ps, 50.2 ps         232.4 ps, 50.9 ps
power, workload, TT           68.95 mW                  69.04 mW
static drop VDD / VSS         1.83% / 1.81%             1.83% / 1.81%
ECO                           one Vt swap, no router    two Vt swaps, one slew
                                                        buffer, one hold buffer,
                                                        every net rerouted
runs of ``make signoff``      one, resumed twice at     one, uninterrupted
                              later commits
============================  ========================  ========================

Worst slack of each corner and mode, from R9's sign-off::

    setup/func/SS    0.013623 ns  gen_lane[0].u_lane/u_branch/g_branch[10].metric_held[4]$_SDFF_PP0_/QN to gen_lane[0].u_lane/u_acs/g_state[5].delta_held[0]$_SDFF_PP1_/D
    hold/func/SS     0.014215 ns  gen_lane[1].u_lane/u_residual/sample_line[146]$_DFF_P_/QN to u_update/gain[23][5]$_SDFFCE_PN0P_/SI
    setup/func/TT     0.13942 ns  llr_ready to u_llr_out/llr_beat[11]$_DFFE_PP_/D
    hold/func/TT     0.010728 ns  gen_lane[1].u_lane/u_residual/sample_line[146]$_DFF_P_/QN to u_update/gain[23][5]$_SDFFCE_PN0P_/SI
    setup/func/FF     0.19693 ns  llr_ready to u_llr_out/llr_beat[11]$_DFFE_PP_/D
    hold/func/FF     0.007093 ns  gen_lane[2].u_lane/u_residual/own_stage[2]$_SDFF_PP0_/QN to u_sequencer/window_state[1]$_DFF_P_/SI
    setup/shift/SS    0.43612 ns  u_cdc/command_kind[0]$_SDFFCE_PN0P_/QN to u_cdc/config_erase_budget[0]$_DFFE_PP_/D
    hold/shift/SS    0.014215 ns  gen_lane[1].u_lane/u_residual/sample_line[146]$_DFF_P_/QN to u_update/gain[23][5]$_SDFFCE_PN0P_/SI
    setup/shift/TT     0.5644 ns  u_cdc/command_kind[0]$_SDFFCE_PN0P_/QN to u_cdc/config_erase_budget[1]$_DFFE_PP_/D
    hold/shift/TT    0.010728 ns  gen_lane[1].u_lane/u_residual/sample_line[146]$_DFF_P_/QN to u_update/gain[23][5]$_SDFFCE_PN0P_/SI
    setup/shift/FF    0.62611 ns  u_cdc/command_kind[0]$_SDFFCE_PN0P_/QN to u_cdc/config_erase_budget[1]$_DFFE_PP_/D
    hold/shift/FF    0.007093 ns  gen_lane[2].u_lane/u_residual/own_stage[2]$_SDFF_PP0_/QN to u_sequencer/window_state[1]$_DFF_P_/SI

The worst setup path at SS runs inside lane 0's Viterbi unit, from a
branch metric register to an add-compare-select register. The worst hold
path at FF and the one at SS and TT are scan shift hops (QN to SI) between
units; hold at the fast corner is the same in both modes.

Static IR drop, from R9's sign-off, with the bump array of the integration
notes::

    drop/VDD 1.8281 % (at most 3), 12.8 mV at gen_bank[1].u_map_bank/u_ram (120.673, 23.328)
    drop/VSS 1.8084 % (at most 3), 12.7 mV at gen_bank[1].u_map_bank/u_ram (120.673, 22.944)

The layout picture is ``layout.png`` (``make picture`` on R9's final
database).
