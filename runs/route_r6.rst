Routed run R6
=============

R6 is ``make signoff VARIANT=r6 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit b5ff981, with ``build/`` empty. Its RTL and
stage scripts are R5's, with two changes: the macro stage closes the
slivers between abutted macro backs to routing, and the ECO's
``repair_design`` no longer works to margins. Every figure is at the slow
corner (SS) for setup and the fast corner (FF) for hold, with 5% OCV and
the clock uncertainty, from the flow's own timing unless it says sign-off.

The run stopped twice in its ECO stage, and each time the same command
went on in the same clone after a commit that changed only
``flow/scripts/eco.tcl``. No stage before the ECO reads that file, so the
stage hashes kept synthesis to detailed routing as built at b5ff981. A
clean checkout of 88080f8 should rebuild the same databases, but that has
not been run. The sign-off ran at e98323c, which changed only
``signoff/pending``.

Macro slivers
-------------

Snapping the macros to the M5 tracks leaves 0.014 um between sample bank 1
and the map banks beside it, and 0.142 um between the map banks and sample
bank 2, where their backs should touch. R5's global router guided
``u_crossbar/net21393`` up the wider sliver, and its detailed router ended
with a short and a spacing marker on an M4 wire there. The macro stage now
puts an obstruction on M1 to M4, the layers that the macros obstruct, over
each sliver::

    sliver 0.142 um wide between gen_bank\[2\].u_map_bank/u_ram and gen_bank\[2\].u_sample_bank/u_ram, blocked on M1 to M4 from y 46.320 to 86.160
    sliver 0.142 um wide between gen_bank\[3\].u_map_bank/u_ram and gen_bank\[2\].u_sample_bank/u_ram, blocked on M1 to M4 from y 2.160 to 44.160

Placement and the tree gave R5's figures exactly, since obstructions on
the routing layers do not move cells. R6's detailed router ended with no
marker.

Stages
------

==============  ==========  ===========  ==========  =========  ========================================
Stage           Setup WNS   Hold WNS     Cells       Time       Note
                (ps)        (ps)                     (min)
==============  ==========  ===========  ==========  =========  ========================================
synthesis                                            3.6        as R5
placement       +15.1                    84,428      7.0        ideal clocks, after scan stitching and
                                                                repair; 749 buffers on 736 wires over
                                                                100 um
tree, before    -7.8        -52.7
repair
tree            +15.8       +8.5         93,312      6.7        8,245 hold buffers
global route    +5.1        +10.1                    30.3       overflow 0; 907 buffers on 858 nets
                                                                (86 slews, 847 wires over 100 um),
                                                                180 hold buffers
detailed route  +11.9       +2.0                     92.2       extracted; 0 router markers; 2 slew
                                                                misses of 0.33 and 0.30 ps
ECO             +11.9       +2.0                     2.8        third attempt: one inverter swapped
                                                                from RVT to LVT; no cell moved, no
                                                                wire changed; no slew miss left
final           +11.9       +2.0         94,399      4.6        fill, extraction at both corners
==============  ==========  ===========  ==========  =========  ========================================

Global and detailed routing took 30 and 92 minutes, against R5's 25 and
66. A CI run shared the machine during the global route and the first
minutes of the detailed route; the rest of the difference was not looked
into.

Global route
------------

Use of the routing resources after the tree, with no overflow on any
layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1102208        369428           33.52%             0 /  0 /  0
    M3             1464278        377622           25.79%             0 /  0 /  0
    M4             1128445        218094           19.33%             0 /  0 /  0
    M5             1217330         81739            6.71%             0 /  0 /  0
    M6              957099        123807           12.94%             0 /  0 /  0
    M7              906736         14296            1.58%             0 /  0 /  0

Wire length is 849,952 um after the tree (R5: 847,250).

Detailed route
--------------

The router's markers fell from 30,480 after its first pass to 4,725,
3,308, 105 and 2, and to none in the seventh pass. Wire length is
693,892 um with 986,966 vias. The router held up to 38.9 GB.

The extracted timing of the routed design::

    worst slack max 11.88
    worst slack min 1.99
    Worst setup 11.9 ps, worst hold 2.0 ps, 2 slew and 0 capacitance misses

Both slew misses are loads of ``sample_read_data[292]``, which an RVT
inverter in sample bank 1's read path drives to three crossbar gates::

    Pin                                    Limit    Slew   Slack
    u_crossbar/_11066_/A                  320.00  320.33   -0.33 (VIOLATED)
    u_crossbar/_08884_/B                  320.00  320.30   -0.30 (VIOLATED)

ECO
---

The first ECO stage (commit b5ff981) inserted one buffer on that net and
four hold buffers within its 5 ps hold margin, and legalized the five new
cells. Its router command then stopped with STA-0564 before routing:
``tee`` expands the command that it is given as a list, without
substitution, so ``[file join ...]`` reached ``detailed_route`` as loose
words. Commit 98c5693 builds the command as a list. In the second ECO,
from the same database, the router's first passes left 128 and then 86
markers, and in its third pass it stopped with::

    [ERROR DRT-1231] Pin gen_lane\[2\].u_lane/u_residual/sample_line\[28\]$_DFF_P_/D does not have access point

on a net that the ECO had not touched, as R5's ECO had on another pin.
The stage dropped that net's wires and started the router again, as
commit 1390e4a makes it do. That attempt was stopped after four minutes:
each attempt took about 45 minutes, and the router's third pass rips up
routed nets near its markers, where more pins can fail the same way.

The setup and hold slack needed no ECO, and the slew misses came from one
driver. Commit 88080f8 makes the ECO swap the drivers of slew misses to
the next faster Vt first. A flavor has the same footprint and pin shapes,
so no cell moves and every wire stays valid. The router runs only if a
miss or a marker remains. In the third ECO::

    Worst setup 11.9 ps, worst hold 2.0 ps, 2 slew and 0 capacitance misses
    Driver gen_bank[1].u_sample_bank/_0858_/Y: INVx1_ASAP7_75t_R swapped to INVx1_ASAP7_75t_L
    Vt swaps for slew misses: 1
    Worst setup 11.9 ps, worst hold 2.0 ps, 0 slew and 0 capacitance misses
    ECO mended every miss by Vt swaps alone: no cell moved and no wire changed

The stage took 2.8 minutes. Hold stays at +2.0 ps in the flow's timing,
without the ECO's 5 ps hold margin, because the hold repair runs only
with the router. The ECO router's DRT-1231 stop is not solved: an ECO
that must move or add cells still depends on it.

Final design
------------

============================  =================================================
Figure                        R6 final
============================  =================================================
setup WNS, slow corner        +11.9 ps (flow), +11.88 ps (sign-off),
                              ``gen_lane[1].u_lane/u_front/request_trailing``
                              to ``u_update/gain_value[17]``
hold WNS, fast corner         +2.0 ps (flow), +3.12 ps (sign-off),
                              ``gen_lane[1].u_lane/u_output/llr_beat[6]`` to
                              ``u_llr_out/g_fifo[1].fifo_entry[49]``
standard cells                94,399 (12,728.2 um2), without taps and fill
utilization                   45.96% at the floorplan, 47.80% final
SLVT share                    21.43% of 94,399 standard cells
clk_ch insertion, skew        323.9 ps, 46.9 ps (slow); 231.8 ps, 50.2 ps
                              (fast), over 12,656 sinks
clk_fab insertion, skew       126.0 ps, 15.1 ps (slow); 92.4 ps, 16.2 ps
                              (fast), over 370 sinks
wire length                   693,892 um, 986,966 vias
outline                       die 297.216 x 185.760 um (55,210.8 um2), core
                              292.896 x 181.440 um, as R5
============================  =================================================

The utilization, SLVT and clock figures come from the project's own checks
that ``make signoff`` ran beside the sign-off (``tests/targets/run.sh`` with
``flow/scripts/clock_report.tcl`` on the final database and its SPEF, one
corner a session), which also passed the scan shift through all 16 chains
(16 passed, 0 failed) and the four-state reset check on the final netlist
(18 passed, 0 failed).

Sign-off
--------

``signoff run signoff/srd.toml -D variant=r6 --record -j 12`` judged the
final design in one run of 53 minutes, at commit e98323c, whose
``signoff/pending`` has no row. In its own words::

    PASS  slack        42 of 42 items passed, 1514 s
    PASS  electrical   13 of 13 items passed, 1511 s
    PASS  routing      6 of 6 items passed, 3191 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: bench_pass_cycles=12413 bench_lanes=3 synth_cells=86496 die_area_um2=55211
             core_area_um2=53143 cell_area_um2=12728 wire_length_um=6.9389e+05
             power_mw=68.948 period_ns=0.909 setup_slack_ns=0.011878
             hold_slack_ns=0.003124 timed_endpoints=54772 exceptions=14
             excepted_endpoints=8356 max_delays_ns=5.909 pass_cycle_margin=75
    SIGNOFF PASS srd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 groups that passed are lock, design, size, coverage, structure,
bench, crossings, equiv, mutants (survivors 3 and 98, the same two mutants
as R5's 3 and 97), rtl, gatesim (18 of 18), lvs, placement, grid,
parasitics, electrical, drc, slack, corners, power (68.95 mW at TT),
macros, constrained, exceptions, clocks, sdc, ir, routing and goals. The
sign-off's notes stand as it printed them: the SRAM timing views are
typical only, so paths through the macros are estimates, and so are the
power and drop of the macros; asap7 has no LVS deck, so the metal and vias
were traced to the cells' pins and no device was extracted; equivalence
and the rtl check compare only with scan_en and test_mode at 0.

Static IR drop, from the sign-off's ir logs::

    VDD   Worstcase IR drop: 1.28e-02 V   Percentage drop  : 1.83 %
    VSS   Worstcase IR drop: 1.27e-02 V   Percentage drop  : 1.81 %

Worst slack of each corner in mode func, from the sign-off::

    setup/func/SS   0.011878 ns  gen_lane[1].u_lane/u_front/request_trailing$_SDFFE_PP0P_/QN to u_update/gain_value[17]$_DFF_P_/D
    hold/func/SS    0.015099 ns  gen_lane[1].u_lane/u_residual/sample_line[146]$_DFF_P_/QN to u_update/gain[23][5]$_SDFFCE_PN0P_/SI
    setup/func/FF   0.21102 ns   llr_ready to u_llr_out/llr_beat[11]$_DFFE_PP_/D
    hold/func/FF    0.003124 ns  gen_lane[1].u_lane/u_output/llr_beat[6]$_DFF_P_/QN to u_llr_out/g_fifo[1].fifo_entry[49]$_DFFE_PP_/D

Hold has 3.1 ps at the fast corner, which leaves little room for a later
change on the fast corner's clock or data paths.

What was not run: no second ``make signoff`` from a clean checkout of
88080f8 or e98323c, which would repeat this run in one piece, and no
repair of the ECO router's DRT-1231 stop.

The layout picture is ``layout.png`` (M3 to M7, from ``make picture``).
