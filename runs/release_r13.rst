Release run R13
===============

R13 is ``make signoff VARIANT=r12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release``
in a fresh clone of commit 27fc425 with ``build/`` empty, on the build
machine's 15 cores (the flow at NUM_CORES 8, the ECO's router at 12
threads, the sign-off at ``-j 12``). 27fc425 holds run R12's record, and
its flow is R12's (d9f592c). R13 ran without a stop for 107 minutes and
failed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL srd (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 0 failed

So 27fc425 is not release 1.1. Every figure of the record lay within its
limits of R12's record; the three failed checks name the same two nets::

    routing opens 2 of 90246 signal nets open: net8065 (place8066/Y on M1 at 99.936 91.224 um does not reach gen_lane[0].u_lane/u_acs/g_state[5].delta_held[1]$_SDFF_PP1_/D), gen_lane[0].u_lane/u_acs/_0133_ (place8066/A on M1 at 99.765 91.125 um does not reach gen_lane[0].u_lane/u_acs/_3137_/Y)
    parasitics SS 2 of 90181 loaded nets have no or partial parasitics (unrouted or open?): gen_lane\[0\].u_lane/u_acs/_0133_, net8065

What happened
-------------

R13's tree stage mirrored 29,993 cells where R12's mirrored 29,994, from
the same placed database (``route_r12.rst``), and from there R13 came out
as R11 had: global route +13.26 ps, routed and extracted +4.10 ps of setup
at the slow corner, hold +7.09 (func) and +5.89 ps (shift) at the fast
corner alone. The ECO read setup under its 10 ps target and repaired it
with one Vt swap, buffer ``place8066`` from BUFx2 L to SL, which is the
driver of lane 0's add-compare-select ``g_state[5].delta_held[1]``. It took
the swap for one that keeps its wires, since the two flavors have the same
outline and the same shapes on every routing and cut layer, and wrote its
database without routing::

    ECO Vt swap in place: place8066 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    ECO changes: 0 cells new, resized or moved, 1 Vt swaps in place, 0 nets with other pins
    ECO changed only Vt flavors in place: no cell moved and no wire changed

The sign-off found both nets of that buffer open, with no or partial
parasitics at every corner. The cell views agree (the SL and L buffers'
LEF pins and their V0 shapes in the cell GDS are the same), so the wires
themselves were lost: the ECO's incremental global route, which the
repair opens and closes, or the swap itself, left the two nets without
their detailed wires. Which of the two dropped them was not found before
this record was written. The project's own checks did not see the opens,
since the scan shift and the four-state check simulate the netlist, not
the layout.

The ECO of d9f592c had been tried on a copy of R11's routed database
(``eco_kept_wires.rst``) and made the same swap there, but that copy's
sign-off was killed for memory, so the opens were not seen before R13.

The flow after 27fc425 routes the nets of a swapped cell again with the
other wires kept (``flow/scripts/eco.tcl``); ``eco_kept_wires.rst`` gives
the trial of that change.

Figures
-------

=====================================  ==================  ==================  ==================
Figure                                 R10 (1.0)           R12 (record)        R13 (release)
=====================================  ==================  ==================  ==================
sign-off verdict                       PASS                PASS                FAIL: two opens
setup, SS, sign-off                    +13.623 ps          +14.034 ps          +14.822 ps
hold, FF, sign-off                     +7.093 ps           +5.586 ps           +4.818 ps
hold margin, own check, func / shift   +7.09 / +9.69 ps    +7.14 / +5.91 ps    +7.09 / +5.89 ps
hold buffers                           10,530              2,721               2,716
standard cells (targets script)        96,746              89,056              89,064
cell area, sign-off                    12,945 um2          12,398 um2          12,403 um2
power, workload at TT                  69.04 mW            68.64 mW            68.64 mW
wire length                            694,561 um          672,703 um          672,420 um
clk_ch insertion / skew, SS            324.7 / 47.9 ps     331.4 / 52.0 ps     335.6 / 56.6 ps
clk_ch insertion / skew, FF            232.4 / 50.9 ps     232.6 / 50.1 ps     233.4 / 50.5 ps
clk_fab insertion / skew, SS           125.3 / 14.8 ps     126.3 / 15.2 ps     125.2 / 14.4 ps
clk_fab insertion / skew, FF           91.4 / 15.8 ps      92.6 / 16.4 ps      91.0 / 15.3 ps
SLVT share                             20.91%              22.72%              22.73%
ECO                                    every net routed    nothing changed     one Vt swap, no
                                                                               net routed (319 s)
``make signoff``                       161 min             107 min             107 min
=====================================  ==================  ==================  ==================

R13's sign-off hold at the fast corner, +4.818 ps, is under 1.1's 5 ps
target, on the port path ``scan_in[1]`` to the SI pin of
``u_capture/held_sample[12]`` in both modes, while the project's hold
check read +7.09 and +5.89 ps. That check reads the flow's port
constraints, and the sign-off resolves the port budgets against the tree
itself, so the ECO's hold trigger did not see this path (README, open
points).

Worst paths of each corner in func mode (sign-off):

======  ==========  ======================================================================
Corner  Slack (ps)  Path
======  ==========  ======================================================================
SS      +14.822     setup, ``gen_lane[2]`` front end ``request_trailing`` to
                    ``u_update/gain_value[22]``
TT      +143.65     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
FF      +199.2      setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
SS      +22.17      hold, ``scan_in[8]`` to ``gen_lane[0]`` residual ``residual[6]`` SI
TT      +11.23      hold, ``scan_in[1]`` to ``u_capture/held_sample[12]`` SI
FF      +4.818      hold, ``scan_in[1]`` to ``u_capture/held_sample[12]`` SI
======  ==========  ======================================================================

Hold buffers of R13's final database (``make hold-buffers``): 2,716 in
all, 2,454 from the tree and 262 from global route, as in R11.

R13's layout was not drawn with further drc seeds, since it is not a
release.
