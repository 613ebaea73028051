Record run R12
==============

R12 is ``make signoff VARIANT=r12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit d9f592c with ``build/`` empty, on the build
machine's 15 cores (the flow at NUM_CORES 8, the ECO's router at 12
threads, the sign-off at ``-j 12``). It ran without a stop for 107 minutes
and ended with::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 0 failed

``signoff/pending`` was empty. Commit 27fc425 holds R12's record in
``runs/signoff.csv``.

d9f592c differs from R11's commit 82cc769 only in the ECO stage: the ECO
takes its hold trigger from the sign-off's way of reading hold (each mode at
the fast corner alone), repairs setup below 10 ps to a 12 ps margin, keeps
the wires of cells that change only their Vt flavor, and routes only the
changed nets otherwise (``eco_kept_wires.rst``). Everything before the ECO
is R11's flow.

While R12 ran its tree, global route and first minutes of detailed route,
a copy of R11's build tree rebuilt from the ECO on with d9f592c (variant
``r11``, so only the ECO and later stages ran). There the ECO swapped one
buffer to SLVT in place and routed nothing, and the flow's final timing
read +14.82 ps of setup (R11: -0.43). Its sign-off process was killed by
the kernel for memory beside R12's router, so that copy has no sign-off
verdict; its own checks passed.

Stages
------

=================  ==========  ==========  =========  ==============================================
Stage              Setup WNS   Hold WNS    Time       Note
                   (ps)        (ps)        (s)
=================  ==========  ==========  =========  ==============================================
placement                                  185
placement repair                           67         fanout bound of 64
tree               +15.70      +9.95       209        1,916 hold buffers to 12 ps, then 538 to 15 ps
global route       +12.99      +13.16      1,297      99 hold buffers to 13 ps, 168 to 16 ps
detailed route     +14.03      +7.14 func, 2,232      extracted; hold at the fast corner alone;
                               +5.91 shift            0 markers, 958,976 vias; no slew or
                                                      capacitance miss
ECO                +14.03      +5.91       116        no miss: nothing changed, nothing routed
final              +14.03      +5.9        132        flow's timing, both corners loaded
sign-off           +14.034     +5.586      1,500      SIGNOFF PASS, 28 passed; own checks 0 failed
=================  ==========  ==========  =========  ==============================================

The whole ``make signoff`` took 107 minutes (R10: 161, R11: 153):
synthesis about 2 minutes, the stages 72, the GDS 2, views, picture and
hold-buffer count 7, and the sign-off about 25 (08:35 to 09:00 by its
files' times). The copy of R11's tree shared the machine until R12's
detailed route was 25 minutes in, and one drc draw (``-j 2``) during
R12's sign-off. The
global route's steps took 265 s (route), 543 s (slew repair), 34 s (setup
repair), 199 s (hold repair), 163 s (second slew repair), 32 s (last setup
repair) and 15 s (antennas).

R12's logs equal R11's line for line through placement repair and through
the tree stage's repairs. The tree stage's ``optimize_mirroring`` then
mirrored 29,994 cells where R11's mirrored 29,991, and the runs differ from
there on: global route read +12.99 ps (R11: +13.26) and the routed design
+14.03 ps (R11: +4.10). The release run R13, with the same commit's flow
and the same variant as R12, mirrored 29,993. Its tree database differs
from R12's in the orientation of three cells and nothing else (every
cell's master, place and orientation dumped from both ``4_1_cts.odb``
files and compared): an inverter, an AO221 and a scan flop of lane 1's
front end, side by side. The legalized placement before the mirroring
reads the same in all three runs (546,707.2 um), so the mirroring step
decides a few ties differently from run to run. Three runs of
``optimize_mirroring`` alone on R12's placed database (``3_3_repair.odb``)
mirrored 4,326 cells each time, so the step does not always vary. The flow
therefore does not repeat exactly from the tree on, which R9 and R10 still
did. A change of three mirrored cells moved the routed setup by 10 ps, so
the global-route estimate does not predict the routed setup of this design
to better than about 10 ps, and the ECO's setup repair is what keeps the
10 ps target.

Figures
-------

Sign-off figures against R10 (release 1.0):

=====================================  ==================  ==================
Figure                                 R10 (1.0)           R12
=====================================  ==================  ==================
setup, SS, sign-off                    +13.623 ps          +14.034 ps
hold, FF, sign-off                     +7.093 ps           +5.586 ps
hold margin, own check, func / shift   +7.09 / +9.69 ps    +7.14 / +5.91 ps
hold buffers                           10,530              2,721
standard cells (placed)                96,746              89,056
cell area, sign-off                    12,945.3 um2        12,398.4 um2
power, workload at TT                  69.04 mW            68.64 mW
wire length                            694,561 um          672,703 um
clk_ch insertion / skew, SS            324.7 / 47.9 ps     331.4 / 52.0 ps
clk_ch insertion / skew, FF            232.4 / 50.9 ps     232.6 / 50.1 ps
clk_fab insertion / skew, SS           125.3 / 14.8 ps     126.3 / 15.2 ps
clk_fab insertion / skew, FF           91.4 / 15.8 ps      92.6 / 16.4 ps
clock slew, sign-off (limit 60 ps)     56.7 ps             59.0 ps
IR drop, VDD / VSS                     1.83 / 1.81%        1.83 / 1.81%
SLVT share                             20.91%              22.72%
utilization, final                     48.20%              47.18%
router markers                         0                   0
ECO                                    every net routed    nothing changed
``make signoff``                       161 min             107 min
=====================================  ==================  ==================

Cell area is 546.9 um2 (4.2%) below 1.0's and workload power 0.40 mW
(0.6%) below it. The saving in power is small because the macros take
44.7 mW of the 68.6 and the clock tree 8.1.

Hold at the fast corner fell from +7.09 to +5.59 ps in the sign-off, above
the 5 ps margin. The sign-off's worst hold path is a port path,
``scan_in[1]`` to the SI pin of ``u_capture/held_sample[12]``, with the port
budgets that the sign-off resolves against the tree; the project's own
check, which reads the flow's constraints, reads +7.14 (func) and +5.91 ps
(shift) on internal paths. So the ECO's hold trigger, which is that check,
does not read the sign-off's port paths, and a future run whose port hold
falls under 5 ps would pass the ECO and fail the sign-off.

Worst paths of each corner in func mode (sign-off, extracted, 5% OCV):

======  ==========  ======================================================================
Corner  Slack (ps)  Path
======  ==========  ======================================================================
SS      +14.034     setup, ``gen_lane[2]`` front end ``request_trailing`` to
                    ``u_update/gain_value[22]``
TT      +145.27     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
FF      +201.36     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
SS      +21.72      hold, ``gen_lane[1]`` ``sample_line[132]`` to ``gen_lane[0]``
                    ``metric_held[2]`` SI
TT      +12.25      hold, ``scan_in[1]`` to ``u_capture/held_sample[12]`` SI
FF      +5.586      hold, ``scan_in[1]`` to ``u_capture/held_sample[12]`` SI
======  ==========  ======================================================================

Shift mode has the same worst hold paths; its worst setup is +434.97 ps at
SS (``u_cdc/command_kind[0]`` to ``u_cdc/config_erase_budget[0]``).

Hold buffers of R12's final database (``make hold-buffers``)::

    class                    4_1_cts     5_1_grt     5_3_eco     6_final     total
    SRAM pin                    1005          21           0           0      1026
    port                         202          18           0           0       220
    fabric clock                   2           3           0           0         5
    functional clk_ch            617         114           0           0       731
    scan hop                     628         111           0           0       739
    unclassified                                                                 0
    total                       2454         267           0           0      2721

R10's count by the same script was 10,530 (8,245 from the tree, 2,284
from global route, 1 from the ECO; ``route_r11.rst`` gives its classes).
2,721 is 25.8% of it, under the bound of half (5,265).

The abstract of R12 equals 1.0's (``tests/views/compare_lef.py`` on R12's
and R10's hand-off LEF: size 297.216 by 185.76 um, 227 pins, obstructions
on 15 layers, every pin's name, direction, layer and box the same).

The own checks passed: scan shift 16 of 16 chains (on the reordered
chains of ``scan_chains_tree.txt``), four-state reset 18 of 18, targets 6
of 6 with the hold-buffer count, views 28 of 28, self-test 6 of 6.

The picture of R12's final database is ``layout_r12.png``.
