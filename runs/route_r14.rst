Record run R14
==============

R14 is ``make signoff VARIANT=r14 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit fac730c with ``build/`` empty, on the build
machine's 15 cores (the flow at NUM_CORES 8, the ECO's router at 12
threads, the sign-off at ``-j 12``). It ran without a stop for 125 minutes
(12:52 to 14:57) and ended with::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 0 failed

``signoff/pending`` was empty. Commit f555b68 holds R14's record in
``runs/signoff.csv``.

What fac730c changed
--------------------

fac730c differs from the flow of R12 and R13 in the ECO alone: the nets of
a cell that changed only its Vt flavor are routed again with the other
wires kept (70a36af, after R13's two opens), and the ECO repairs hold when
the fast corner alone reads below 6.5 ps instead of 5 ps.

The second change comes from R13's sign-off, which read hold +4.82 ps on
``scan_in[1]`` to the SI pin of ``u_capture/held_sample[12]`` where the
project's hold check read +5.89 ps on the same database and the same
extracted wires. A port's budget counts from the register nearest the mean
clock arrival (``at_mean_arrival`` of the sign-off's SDC helper), and each
session finds that register afresh. The two readings were compared on
R13's final database, shift mode, fast corner:

==========================================  ======================  ===========
Session                                     reference register's    hold slack
                                            early arrival (ps)
==========================================  ======================  ===========
sign-off (its own extraction)               175.1                   +4.82 ps
``hold_margin.tcl``, constraints, then      176.19                  +5.89 ps
wires (as committed)
``hold_margin.tcl`` with the sign-off's     176.19                  +5.89 ps
extraction
the same, wires read before constraints     184.05                  +7.09 ps
==========================================  ======================  ===========

So the extraction is not the cause (the sign-off's SPEF gives the flow's
reading), and the order of reading moves the chosen register by 8 ps; the
committed order is within 1.07 ps of the sign-off (R12: +5.91 against
+5.59 ps). The ECO's trigger is therefore the target plus 1.5 ps. The
project's hold check keeps its 5 ps target and its order.

Before R14 the changed ECO ran on a copy of R13's routed database (variant
``ecoprobe3``): both hold readings (+7.09 func, +5.89 shift) fell under the
trigger, the setup repair made R13's one Vt swap (+4.10 to +14.82 ps) and
the hold repair added two buffers. Its router was stopped in its first
pass (712 markers), so as not to share the machine's memory with R14's
detailed route; that copy was not routed to the end or signed off.

Stages
------

=================  ==========  ==========  =========  ==============================================
Stage              Setup WNS   Hold WNS    Time       Note
                   (ps)        (ps)        (min)
=================  ==========  ==========  =========  ==============================================
synthesis to                                5          synthesis, scan, floorplan, macros, pins,
power grid                                            taps, grid
placement and                              4          fanout bound of 64
placement repair
tree               +15.70      +9.95       3          1,916 hold buffers to 12 ps, then 538 to
                                                      15 ps; 29,992 cells mirrored
global route       +12.99      +13.16      23         99 hold buffers to 13 ps, 168 to 16 ps
detailed route     +14.03      +7.14 func, 35         extracted; hold at the fast corner alone;
                               +5.91 shift            0 markers; no slew or capacitance miss
ECO                +12.68      +6.73       23         2 hold buffers; their 4 nets and 58
                                                      off-access wires routed, 0 markers
                                                      (router 15.8 min)
fill, final, GDS,                          7
views, picture
sign-off           +12.676     +6.73       27         SIGNOFF PASS, 28 passed; own checks 0 failed
=================  ==========  ==========  =========  ==============================================

The stage times are read from the databases' file times and the logs. The
global route's steps took 255 s (route), 602 s (slew repair), 36 s (setup
repair), 196 s (hold repair), 198 s (second slew repair), 30 s (last setup
repair) and 14 s (antennas). The copy of R13's database above shared the
machine from the tree stage until the first minutes of R14's detailed
route.

R14's tree stage mirrored 29,992 cells (R12: 29,994, R13: 29,993), so its
tree database differs again from R12's, and the release run R15 mirrored
29,994 (``release_r15.rst``). Global route read the same worst slacks as
R12 (+12.99 / +13.16 ps) and the routed, extracted design the same as R12
(+14.03 ps; +7.14 / +5.91 ps).

Figures
-------

Sign-off figures against R10 (release 1.0) and R12:

=====================================  ==================  ==================  ==================
Figure                                 R10 (1.0)           R12                 R14
=====================================  ==================  ==================  ==================
setup, SS, sign-off                    +13.623 ps          +14.034 ps          +12.676 ps
hold, FF, sign-off                     +7.093 ps           +5.586 ps           +6.730 ps
hold margin, own check, func / shift   +7.09 / +9.69 ps    +7.14 / +5.91 ps    +6.73 / +9.28 ps
hold buffers                           10,530              2,721               2,723
standard cells (placed)                96,746              89,056              89,058
cell area, sign-off                    12,945.3 um2        12,398.4 um2        12,398.6 um2
power, workload at TT                  69.04 mW            68.64 mW            68.65 mW
wire length                            694,561 um          672,703 um          672,713 um
clk_ch insertion / skew, SS            324.7 / 47.9 ps     331.4 / 52.0 ps     331.7 / 52.0 ps
clk_ch insertion / skew, FF            232.4 / 50.9 ps     232.6 / 50.1 ps     233.9 / 51.2 ps
clk_fab insertion / skew, SS           125.3 / 14.8 ps     126.3 / 15.2 ps     126.7 / 15.2 ps
clk_fab insertion / skew, FF           91.4 / 15.8 ps      92.6 / 16.4 ps      93.0 / 16.4 ps
clock slew, sign-off (limit 60 ps)     56.7 ps             59.0 ps             59.0 ps
IR drop, VDD / VSS                     1.83 / 1.81%        1.83 / 1.81%        1.83 / 1.81%
SLVT share                             20.91%              22.72%              22.72%
utilization, final                     48.20%              47.18%              47.18%
router markers                         0                   0                   0
ECO                                    every net routed    nothing changed     2 hold buffers, 62
                                                                               nets routed
``make signoff``                       161 min             107 min             125 min
=====================================  ==================  ==================  ==================

Cell area is 546.7 um2 (4.2%) below 1.0's and workload power 0.39 mW
(0.6%) below it; the macros take 44.7 mW of the 68.6 and the clock tree
8.1. The ECO's two hold buffers and the wires routed again took 1.36 ps of
setup (+14.03 to +12.68 ps), still above the 10 ps target.

Worst paths of each corner in func mode (sign-off, extracted, 5% OCV):

======  ==========  ======================================================================
Corner  Slack (ps)  Path
======  ==========  ======================================================================
SS      +12.676     setup, ``gen_lane[2]`` front end ``request_trailing`` to
                    ``u_update/gain_value[22]``
TT      +146.49     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
FF      +203.12     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
SS      +22.36      hold, ``gen_lane[1]`` ``sample_line[132]`` to ``gen_lane[0]``
                    ``metric_held[2]`` SI
TT      +13.27      hold, the same path
FF      +6.73       hold, ``gen_lane[2]`` ``sample_line[171]`` to ``gen_lane[1]``
                    ``sample_line[157]`` SI
======  ==========  ======================================================================

Shift mode has the same worst hold paths; its worst setup is +434.97 ps at
SS (``u_cdc/command_kind[0]`` to ``u_cdc/config_erase_budget[0]``). The
port path that was worst in R12 and R13 is no longer among them.

Hold buffers of R14's final database (``make hold-buffers``)::

    class                    4_1_cts     5_1_grt     5_3_eco     6_final     total
    SRAM pin                    1005          21           0           0      1026
    port                         202          18           2           0       222
    fabric clock                   2           3           0           0         5
    functional clk_ch            617         114           0           0       731
    scan hop                     628         111           0           0       739
    unclassified                                                                 0
    total                       2454         267           2           0      2723

2,723 is 25.9% of R10's 10,530, under the bound of half (5,265).

The abstract of R14 equals 1.0's (``tests/views/compare_lef.py`` on R14's
and R10's hand-off LEF: size 297.216 by 185.76 um, 227 pins, obstructions
on 15 layers; size, pin names, directions, shapes and layers equal).

The own checks passed: scan shift 16 of 16 chains (on the reordered
chains of ``scan_chains_tree.txt``), four-state reset 18 of 18, targets 6
of 6 with the hold-buffer count, views 28 of 28, self-test 6 of 6; the
hold margin read +6.73 ps (func) and +9.28 ps (shift).
