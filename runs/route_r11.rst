Record run R11
==============

R11 is ``make signoff VARIANT=r11 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 82cc769 with ``build/`` empty, on the build
machine's 15 cores (the flow at NUM_CORES 8, the sign-off at ``-j 12``).
Its RTL, pins and testbench are release 1.0's. Only the flow changed:

- Placement repair bounds fanout at 64 (``slew_fanout.rst``).
- The tree stage reorders each scan chain leaf by leaf and writes
  ``scan_chains_tree.txt``, which the final shift check reads.
- The tree stage and global route repair hold by class, every path to a
  same-leaf margin and all but same-leaf paths to the wider one
  (``correlation.rst``).
- Global route logs the time of each step and repairs setup once more
  after its second slew repair.
- ``make signoff`` counts the hold buffers by class and stage
  (``flow/scripts/hold_buffers.tcl``), and the targets check holds them to
  half of 1.0's.

Three starts stopped
--------------------

Three earlier starts of this run, each in a fresh clone, were stopped by
hand once their figures showed a fault in the commit, and they count as
trials:

=========  ========  ============================================================
Commit     Stopped   Cause
=========  ========  ============================================================
0075481    route     global route estimated with the fitted layers, which trial
                     T1 (run beside it) then routed to -24.5 ps of setup
                     (``correlation.rst``)
a025c32    route     global route ended at -18.3 ps of setup (estimate)
8026973    route     its last setup repair read stale wires and left -18.3 ps
=========  ========  ============================================================

On a025c32 the global route's setup fell in two steps after its setup
repair, which a copy of the stage with a timing report after each step
showed on that start's tree database::

    Step time: setup repair                    47 s
    worst slack max 14.48
    Step time: hold repair                    195 s
    worst slack max 1.95
    Step time: second slew repair             201 s
    worst slack max -18.32

The hold repair may take setup down to zero, and the second slew repair
does not look at setup at all. Its buffers and the legalization after them
slowed lane 0's branch metric to add-compare-select paths by 20 ps. A
setup repair on that start's global-route database brought it back to
+13.26 ps with hold unchanged at +13.05 ps and no slew miss, so global route
now repairs setup once more at its end. Commit 8026973 added that repair
without estimating the wires first, so it saw +1.95 ps and changed one
cell. Commit 82cc769 estimates them.

Stages
------

=================  ==========  ==========  =========  ==============================================
Stage              Setup WNS   Hold WNS    Time       Note
                   (ps)        (ps)        (s)
=================  ==========  ==========  =========  ==============================================
placement                                  176
placement repair                           62         fanout bound of 64
tree               +15.7       +10.0       215        scan hops between leaves 7,818 to 777; 1,916
                                                      hold buffers to 12 ps, then 538 to 15 ps
global route       +13.26      +13.05      1,552      104 hold buffers to 13 ps, 158 to 16 ps;
                                                      the ECO trial shared the machine
detailed route     +4.10       +7.09 func, 2,251      extracted, each corner alone; 0 markers,
                               +5.89 shift            672,516 um, 959,562 vias; no slew or
                                                      capacitance miss
ECO                -0.43       +6.57       2,235      two cells, every net routed again, 0 markers
final              -0.43       +6.57       142        flow's timing, both corners loaded
sign-off           -0.425      +6.77       1,701      SIGNOFF FAIL (slack), 27 passed; own checks 0
                                                      failed
=================  ==========  ==========  =========  ==============================================

The whole ``make signoff`` took 153 minutes (R10: 161), of which the ECO's
reroute took 37.

Sign-off figures against R10, with the changes that 1.1 asks for:

=====================================  ==================  ==================
Figure                                 R10 (1.0)           R11
=====================================  ==================  ==================
setup, SS, sign-off                    +13.623 ps          -0.425 ps
hold, FF, sign-off                     +7.093 ps           +6.768 ps
hold buffers                           10,530              2,718
standard cells (flow count)            96,746              88,943
cell area, sign-off                    12,945 um2          12,403 um2
power, workload at TT                  69.04 mW            68.64 mW
wire length                            694,561 um          672,510 um
clk_ch insertion / skew, SS            324.7 / 47.9 ps     336.2 / 56.9 ps
clk_ch insertion / skew, FF            232.4 / 50.9 ps     234.1 / 50.7 ps
clk_fab insertion / skew, SS           125.3 / 14.8 ps     124.7 / 13.5 ps
clk_fab insertion / skew, FF           91.4 / 15.8 ps      90.7 / 14.5 ps
IR drop, VDD / VSS                     1.83 / 1.81%        1.83 / 1.81%
SLVT share                             20.91%              22.73%
utilization, final                     48.20%              47.18%
=====================================  ==================  ==================

Worst paths of each corner in func mode (sign-off, extracted, 5% OCV):

======  ==========  ======================================================================
Corner  Slack (ps)  Path
======  ==========  ======================================================================
SS      -0.425      setup, ``gen_lane[0]`` branch metric ``metric_held[3]`` to
                    add-compare-select ``g_state[5].delta_held[1]``
TT      +145.7      setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
FF      +202.3      setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
SS      +21.7       hold, ``scan_in[8]`` to ``gen_lane[0]`` residual ``residual[6]`` SI
TT      +15.5       hold, ``gen_lane[1]`` ``sample_line[132]`` to ``gen_lane[0]``
                    ``metric_held[2]`` SI
FF      +6.77       hold, ``gen_lane[1]`` ``sample_line[74]`` to
                    ``u_llr_out/g_fifo[1].fifo_entry[127]`` SI
======  ==========  ======================================================================

The worst hold paths are scan hops between units, which reordering by
leaf cannot put on one leaf.

The own checks passed: scan shift 16 of 16 chains (on the reordered
chains of ``scan_chains_tree.txt``), four-state reset 18 of 18, targets 6
of 6 with the hold-buffer count, views 28 of 28, self-test 6 of 6.

R10's global route took 2,132 s and its detailed route 2,215 s; its routed
design read +10.6 ps of setup with 29 slew misses (27 of them at the output
unit's 94-load net, ``slew_fanout.rst``). R11's routed design has no slew
or capacitance miss, so the fanout bound did what it was meant to.

Global route's steps took 291 s (route), 693 s (slew repair), 38 s (setup
repair), 220 s (hold repair), 209 s (second slew repair), 34 s (last setup
repair) and 15 s (antennas). The slew repair with its incremental route is
the longest step, and the hold repair, which took most of R7's 64 minutes,
now takes under 4 minutes.

Setup after routing
-------------------

Global route read +13.26 ps, and the routed, extracted design +4.10 ps at
the slow corner, on lane 0's branch-metric to add-compare-select path
(``gen_lane[0].u_lane/u_acs/g_state[5].delta_held[1]``). R10's global route
had read +4.97 ps and its routed design +10.6 ps, with its worst path in the
output unit. The global-route estimate is pessimistic on average but not on
lane 0's branch-metric paths, and the last setup repair now leaves the
stage's worst path near the 10 ps margin, where R10's stage left it near
+5 ps and the routed wires then gained. 1.1's setup target of +10 ps is
therefore missed at this stage by 5.9 ps.

Hold after routing
------------------

At the fast corner alone, with the sign-off's constraints, the routed
design reads +7.09 ps in func mode and +5.89 ps in shift mode, so the 5 ps
margin holds with 2,716 hold buffers in place of R10's 10,529. The ECO
stage reads hold with both corners loaded and the flow's constraints, where
``scan_en`` is free, and there it read +4.7 ps, under its 5 ps trigger::

    Worst setup 4.1 ps, worst hold 4.7 ps (target 5.0 ps), 0 slew and 0 capacitance misses
    ECO cells new or resized: 2
    ECO nets whose wires were dropped: 90178

So the ECO repaired two cells and, as the flow of 82cc769 still does,
routed every net again. The change that keeps the other wires
(``eco_kept_wires.rst``) is not in this commit.

ECO, final design and sign-off
------------------------------

The ECO's reroute of every net ended with no marker after its sixth pass.
The final stage then read -0.43 ps of setup with both corners loaded, and
the sign-off failed one item of its slack check::

    fail setup/func/SS: -0.000425 ns (at least 0), gen_lane[0].u_lane/u_branch/g_branch[10].metric_held[3]$_SDFF_PP0_/QN to gen_lane[0].u_lane/u_acs/g_state[5].delta_held[1]$_SDFF_PP1_/D; 1 of 27259 endpoints miss, by 0.000425 ns in all

The ECO repairs setup only below zero, and the new routes of every net took
the +4.10 ps of the route stage to -0.43 ps. R11 is therefore a failed
candidate and its record is not committed to ``runs/signoff.csv``, which
keeps R9's.

The abstract of R11 equals 1.0's (``tests/views/compare_lef.py`` on R11's
and R10's hand-off LEF: size 297.216 by 185.76 um, 227 pins, obstructions
on 15 layers, every pin's name, direction, layer and box the same).

Hold buffers of R11's final database (``make hold-buffers``)::

    class                    4_1_cts     5_1_grt     5_3_eco     6_final     total
    SRAM pin                    1005          24           0           0      1029
    port                         202          18           2           0       222
    fabric clock                   2           2           0           0         4
    functional clk_ch            617         111           0           0       728
    scan hop                     628         107           0           0       735
    total                       2454         262           2           0      2718

R10's final database, counted the same way::

    class                    4_1_cts     5_1_grt     5_3_eco     6_final     total
    SRAM pin                     989          35           0           0      1024
    port                         202          20           1           0       223
    fabric clock                 103          47           0           0       150
    functional clk_ch            868         516           0           0      1384
    scan hop                    6083        1666           0           0      7749
    total                       8245        2284           1           0     10530

A buffer counts in the first of its classes in the order of the table, so
"scan hop" holds only buffers that serve scan hops alone. The SRAM class
did not shrink, because SRAM pins take the wider margin.
