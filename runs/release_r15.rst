Release run R15 (release 1.1)
=============================

R15 is ``make signoff VARIANT=r14 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release``
in a fresh clone of commit f555b68 with ``build/`` empty, on the build
machine's 15 cores (the flow at NUM_CORES 8, the ECO's router at 12
threads, the sign-off at ``-j 12``). f555b68 holds the record of run R14
(``route_r14.rst``), and its flow is R14's (fac730c). R15 ran without a
stop for 138 minutes (15:04 to 17:23) and ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS srd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 0 failed

``signoff/pending`` was empty. So f555b68 is release 1.1.

R15 did not rebuild R14's database. Its tree stage mirrored 29,994 cells
(R14: 29,992) from the same placed database (``3_3_repair.odb`` has the
same size in both, and the logs agree through placement repair), and from
there R15 came out as R11 and R13 had: global route +13.26 / +13.05 ps,
the routed and extracted design +4.10 ps of setup and +7.09 (func) /
+5.89 ps (shift) of hold at the fast corner alone. Its ECO then did what
the trial on R13's routed database had begun (``route_r14.rst``): the setup
repair swapped buffer ``place8066`` from L to SL in place (+4.10 to +14.82
ps), and since the shift reading lay under the 6.5 ps trigger, the hold
repair added two buffers::

    ECO Vt swap in place: place8066 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    ECO new cell: hold16961 BUFx2_ASAP7_75t_R
    ECO new cell: hold16962 BUFx2_ASAP7_75t_R
    ECO changes: 2 cells new, resized or moved, 1 Vt swaps in place, 4 nets with other pins
    ECO nets whose wires were dropped: 62 (62 away from access points)

The router took the changed nets, the swapped buffer's two nets and the 62
off-access wires from 712 markers to 0 in six passes, with the other wires
kept, in 26 minutes for the whole ECO. The sign-off found no open net, and
the two nets that were open in R13 (``net8065`` and
``gen_lane[0].u_lane/u_acs/_0133_``) are routed.

Stages
------

=================  ==========  ==========  =========  ==============================================
Stage              Setup WNS   Hold WNS    Time       Note
                   (ps)        (ps)        (min)
=================  ==========  ==========  =========  ==============================================
synthesis to                               3          synthesis, scan, floorplan, macros, pins,
power grid                                            taps, grid
placement and                              4          fanout bound of 64
placement repair
tree               +15.70      +9.95       3          1,916 hold buffers to 12 ps, then 538 to
                                                      15 ps; 29,994 cells mirrored
global route       +13.26      +13.05      21         99 and 163 hold buffers to 13 and 16 ps
detailed route     +4.10       +7.09 func, 40         extracted; hold at the fast corner alone;
                               +5.89 shift            0 markers; no slew or capacitance miss
ECO                +14.06      +7.09       26         1 Vt swap for setup, 2 hold buffers; 66
                                                      nets routed again, 0 markers
fill, final, GDS,                          9
views, picture
sign-off           +14.064     +7.091      32         SIGNOFF PASS, 29 passed; own checks 0 failed
=================  ==========  ==========  =========  ==============================================

The stage times are read from the databases' file times and the logs. The
global route's steps took 242 s (route), 492 s (slew repair), 34 s (setup
repair), 182 s (hold repair), 187 s (second slew repair), 32 s (last setup
repair) and 14 s (antennas). From the GDS on, two drc draws of the
released layout (``drc_windows.rst``) shared the machine with R15's views
and sign-off, so its last 40 minutes ran beside 6 more threads.

Figures
-------

Sign-off figures of release 1.1 against release 1.0 (R10), with the record
run R14:

=====================================  ==================  ==================  ==================
Figure                                 R10 (1.0)           R14 (record)        R15 (1.1)
=====================================  ==================  ==================  ==================
sign-off verdict                       PASS                PASS                PASS, 29 passed
setup, SS, sign-off                    +13.623 ps          +12.676 ps          +14.064 ps
hold, FF, sign-off, both modes         +7.093 ps           +6.730 ps           +7.091 ps
hold margin, own check, func / shift   +7.09 / +9.69 ps    +6.73 / +9.28 ps    +7.09 / +7.09 ps
hold buffers                           10,530              2,723               2,718
standard cells (placed)                96,746              89,058              89,066
cell area, sign-off                    12,945.3 um2        12,398.6 um2        12,403.3 um2
power, workload at TT                  69.04 mW            68.65 mW            68.64 mW
wire length                            694,561 um          672,713 um          672,503 um
clk_ch insertion / skew, SS            324.7 / 47.9 ps     331.7 / 52.0 ps     335.4 / 56.1 ps
clk_ch insertion / skew, FF            232.4 / 50.9 ps     233.9 / 51.2 ps     233.0 / 50.5 ps
clk_fab insertion / skew, SS           125.3 / 14.8 ps     126.7 / 15.2 ps     125.6 / 14.4 ps
clk_fab insertion / skew, FF           91.4 / 15.8 ps      93.0 / 16.4 ps      91.5 / 15.3 ps
clock slew, sign-off (limit 60 ps)     56.7 ps             59.0 ps             59.6 ps
IR drop, VDD / VSS                     1.83 / 1.81%        1.83 / 1.81%        1.83 / 1.81%
SLVT share                             20.91%              22.72%              22.73%
utilization, final                     48.20%              47.18%              47.18%
router markers                         0                   0                   0
ECO                                    every net routed    2 hold buffers,     1 Vt swap, 2 hold
                                                           62 nets routed      buffers, 66 nets
                                                                               routed
``make signoff``                       161 min             125 min             138 min
=====================================  ==================  ==================  ==================

Against 1.0, release 1.1 has 542.0 um2 (4.2%) less cell area, 0.40 mW
(0.6%) less workload power, 7,812 fewer hold buffers (25.8% of 1.0's
count remain) and 22,058 um less wire. Setup is 0.44 ps above 1.0's and
hold 0.002 ps below it (+7.091 against +7.093 ps), both above their
targets. Its run took 23 minutes less. The saving in power is small
because the macros take 44.7 mW of the 68.6 and the clock tree 8.1.

Worst paths of each corner in func mode (sign-off, extracted, 5% OCV):

======  ==========  ======================================================================
Corner  Slack (ps)  Path
======  ==========  ======================================================================
SS      +14.064     setup, lane 0 ``u_branch`` ``g_branch[10].metric_held[1]`` to
                    ``u_acs`` ``g_state[5].delta_held[0]``
TT      +146.07     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
FF      +199.13     setup, ``llr_ready`` to ``u_llr_out/llr_beat[11]``
SS      +24.62      hold, ``gen_lane[2]`` ``delayed_sample[6]`` to ``u_update/gain[27][0]``
                    SI
TT      +16.64      hold, ``gen_bank[3].u_sample_bank`` ``read_data[234]`` to
                    ``read_data[186]`` SI
FF      +7.091      hold, the same scan hop
======  ==========  ======================================================================

Shift mode has the same worst hold paths; its worst setup is +436.37 ps at
SS (``u_cdc/command_kind[0]`` to ``u_cdc/config_erase_budget[0]``).

Hold buffers of R15's final database (``make hold-buffers``)::

    class                    4_1_cts     5_1_grt     5_3_eco     6_final     total
    SRAM pin                    1005          24           0           0      1029
    port                         202          18           2           0       222
    fabric clock                   2           2           0           0         4
    functional clk_ch            617         111           0           0       728
    scan hop                     628         107           0           0       735
    unclassified                                                                 0
    total                       2454         262           2           0      2718

2,718 is 25.8% of R10's 10,530, under the bound of half (5,265).

The abstract of R15 equals 1.0's (``tests/views/compare_lef.py`` on R15's
and R10's hand-off LEF: size 297.216 by 185.76 um, 227 pins, obstructions
on 15 layers; size, pin names, directions, shapes and layers equal).

The own checks passed: scan shift 16 of 16 chains, four-state reset 18 of
18, targets 6 of 6 with the hold-buffer count, views 28 of 28, self-test 6
of 6; the hold margin read +7.09 ps in both modes.

The picture of R15's final database, the layout of release 1.1, is
``layout_r15.png``.

What R15 shows about the flow
-----------------------------

The flow still does not repeat exactly from the tree stage on: R12, R13,
R14 and R15 mirrored 29,994, 29,993, 29,992 and 29,994 cells from one
placed database, and their routed setup read +14.03 (R12, R14) or +4.10 ps
(R11, R13, R15). Both outcomes now close in the ECO: the record run by two
hold buffers, the release run by one Vt swap and two hold buffers, each
routed with the other wires kept. The release run's final database is not
the record run's, as R15's figures differ from R14's within the record's
limits.
