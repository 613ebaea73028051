Routed run R4
=============

R4 takes the RTL of commit 5bc00ee (the registered arrays declared packed)
from synthesis to GDS with ``make gds VARIANT=r4``, then ``make picture``
and ``make views``, in the working tree of commits 5bc00ee to 7216747. The
stage scripts are those of HEAD at 7216747: the macro stage leaves a gap of
2.16 um between the stacked map banks, and the ECO repairs slews with a
margin of 10% and runs two rounds of hold repair. Every figure here is at
the slow corner (SS) for setup and the fast corner (FF) for hold, with 5%
OCV and the clock uncertainty, from the flow's own timing unless it says
sign-off.

Run R3 started the same flow on R2's synthesized netlist and was stopped
at the start of detailed routing when the RTL change above made its
netlist stale.

Stages
------

==============  ==========  ===========  ==========  =========  ========================================
Stage           Setup WNS   Hold WNS     Cells       Time       Note
                (ps)        (ps)                     (min)
==============  ==========  ===========  ==========  =========  ========================================
placement       +15.9                                10.3       ideal clocks, after repair
tree, before    -66.7       -81.7                               estimated wires, tree as built
repair
tree            +14.3       +6.6         93,844      9.5        8,739 hold buffers
global route    +7.3        +10.0                    25.4       overflow 0 on M2 to M7 after the
                                                                router's extra iterations; 6 slews
                                                                of about 365 ps left
detailed route  +13.3       -0.6                     89.5       extracted; 12 slew misses; 0 router
                                                                markers
ECO             +15.0       +5.0                     48.7       25 slew buffers, 12 hold buffers, one
                                                                resize; 0 router markers
==============  ==========  ===========  ==========  =========  ========================================

Global route
------------

Use of the routing resources after the tree, with no overflow on any
layer::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2       1107718   362403     32.72%        0
    M3       1473834   377807     25.63%        0
    M4       1135164   214280     18.88%        0
    M5       1223960    70293      5.74%        0
    M6        960618   135340     14.09%        0
    M7        911490     8395      0.92%        0

The congestion is that of R2 within a point on every layer.

Detailed route
--------------

The router started with 29,788 markers and ended with none: the two M4
spacing markers of R2, at the lowest read pin of each upper map bank, are
gone with the 2.16 um gap between the stacked map banks. Wire length is
683,091 um with 977,425 vias. The router took 89.5 minutes on 12 threads
and held up to 38.5 GB.

ECO
---

The ECO stage read the routed database with its extracted wires::

    Worst setup 13.3 ps, worst hold -0.6 ps, 12 slew and 0 capacitance misses

It inserted 25 buffers on 48 slew nets (with the 10% margin) and 12 hold
buffers, resized one cell, and rerouted the 76 nets whose pins changed.
The router's passes found 735, 113, 88 and then 0 markers: the new cells
stand on rows that other nets' wires cross, so its first two passes went
over the whole block (15 minutes each). The stage took 48.7 minutes, 37.7 of them in the router, and
the router held up to 44.7 GB, so nothing else can run beside it on the
build machine.

Final design
------------

============================  =================================================
Figure                        R4 final
============================  =================================================
setup WNS, slow corner        +15.0 ps (flow's extraction, both corners loaded)
hold WNS, fast corner         +5.1 ps
standard cells                93,949 (12,549.4 um2), without taps and fill
registers                     13,144, of which 13,142 scan
utilization                   46.05% at the floorplan, 47.33% final
SLVT share                    21.44% of 94,072 standard cells (tie cells
                              counted)
clk_ch insertion, skew        333.4 ps, 56.9 ps (slow); 235.3 ps, 50.7 ps (fast)
clk_fab insertion, skew       122.7 ps, 8.8 ps (slow); 87.6 ps, 9.2 ps (fast)
wire length                   681,805 um, 976,899 vias (after the ECO)
outline                       die 297.648 x 186.030 um, core 293.328 x
                              181.710 um (the floorplan of R2)
============================  =================================================

The utilization, SLVT and clock figures come from ``make own-checks
VARIANT=r4`` (``tests/targets/run.sh`` with ``flow/scripts/clock_report.tcl``
on the final database and its SPEF, one corner a session, with the late
derate), which also passed the scan shift through all 16 chains (16
passed, 0 failed) and the four-state reset check on the final netlist (18
passed, 0 failed).

Sign-off
--------

``signoff run signoff/srd.toml -D variant=r4 --record -j 12`` judged the
final design in one run, with ``make own-checks VARIANT=r4`` beside it. In
its own words, for the items that did not pass::

    OPEN  rtl          5 of 6 items passed, 1920 s
            fail registers: 46 of 13085 registers' next states differ from the RTL:
                 gen_lane[0].u_lane.u_residual.count, gen_lane[1].u_lane.u_residual.count,
                 gen_lane[2].u_lane.u_residual.count,
                 gen_lane[0].u_lane.u_survivors.g_state[0].held[3], ... and 41 more
            note: 49 registers of the RTL have no partner
            note: 18 registers of the final netlist have no partner: u_llr_out.fifo_entry[0][236], ...
    OPEN  electrical   9 of 13 items passed, 2833 s
            fail slew/func/SS: 2 pins over; worst place9784/A 0.3514 ns (at most 0.32),
                 place9812/A 0.3284 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst place9784/A 0.3303 ns (at most 0.32)
            (and the same in mode shift)
    FAIL  clocks       14 of 16 items passed, 4051 s
            fail slew/func/TT: 67.839 ps (at most 60), u_capture/beat_sample[7]$_DFF_P_/CLK;
                 4 of 13144 pins over
            (and the same in mode shift)

The packed arrays took the rtl check from 439 differing registers on R2
to 46. Those left are the three count vectors of u_residual, whose flops
synthesis names after the output port ``weight_counts``, and low bits of
the survivor paths that have no partner in the netlist. The slews are at
repeaters on the capture bus from u_capture to the crossbar, and the flow's
own final timing shows place9784/A at 351 ps as well, so the ECO, which
checks slews only before its reroute, left them. The clock slew is on one
leaf of the west clock subtree (``clkbuf_2_2__f_clock_west``, 9 sinks),
at TT only.

Two groups failed only on their pending rows of R2, which had nothing
left to fail under them, and those rows are now removed::

    FAIL  drc          3 of 4 items passed, 2596 s
            fail pending/*: nothing fails under the pending row srd:drc: remove the row
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
            note: 71101 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  slack        42 of 43 items passed, 2847 s
            fail pending/*: nothing fails under the pending row srd:slack: remove the row

The other groups passed: lock, design, bench, coverage, mutants, gatesim
(18 of 18 runs), size, equiv, structure, crossings, placement, grid, lvs
(asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
pins), power, ir, corners, parasitics, sdc, constrained and exceptions.

The routing check ended after 91 minutes with no violation, open or
short (6 of 7 items; the seventh is R2's stale pending row). Its first tile
runs in the west strip had shown markers, which its later runs did not
confirm. The run's last line::

    SIGNOFF FAIL srd (not signed off): 22 passed; failed: routing, drc, slack,
    clocks, record; open: rtl, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

routing, drc, slack and record failed only on their pending rows of R2,
which are now removed; clocks is the one real failure outside the
pending list, and its row is added. The recorded figures
(``runs/signoff.csv``) include setup slack 0.015 ns, hold slack
0.004567 ns, power 68.83 mW, wire length 681,805 um, cell area
12,554.8 um2, die area 55,371.5 um2 and 87,426 synthesized cells.
