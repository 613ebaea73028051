Record run R17 of srd4
======================

R17 is ``make signoff LEVEL=srd4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone with ``build/`` empty, started at 02:33 and run without a
stop. It builds srd4's second tree plan (``tree_srd4.rst``) and the ECO in
rounds (``record_r16.rst``).

The clone was made at commit 76bd148. While its global route ran, the
clone was moved to commit 584651f, which changes only the ECO script
(``flow/scripts/eco.tcl``: the hold check on the extraction after the
repair) and documents. Every stage before the ECO has the same inputs in
both commits, and the ECO stage ran 584651f's script, so R17 is a run of
584651f.

Repeatability
-------------

R17's ``4_1_cts.odb`` (14c833953665) equals the database of trial T8,
which ran the same tree stage on R16's placed design in another checkout.
R17's ``3_3_repair.odb`` differs from R16's in its bytes, since the
database holds the level's clock layers, which 76bd148 changed.

Stages
------

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
scan to     43 s      0.7 GB
power
place       303 s     1.8 GB
stitch      21 s      0.6 GB
repair      90 s      1.2 GB
tree        255 s     2.5 GB
global      2,275 s   3.3 GB
route
detailed    2,856 s   43.3 GB
route
ECO         2,703 s   46.5 GB
(2 rounds)
fill        21 s      1.7 GB
final       209 s     4.1 GB
==========  ========  ===========

Global route's steps took 461 s (route), 948 s (slew repair), 107 s (setup
repair), 258 s (hold repair), 371 s (second slew repair), 50 s (last
setup repair) and 18 s (antennas). The detailed router reported a peak of
44,341 MB and ended its passes with 0 violations in 43 minutes.

The ECO's first round peaked at 46.5 GB (its router reported 47,659 MB),
with up to 1.5 GB in the swap file that had been added to the machine by
hand outside the project. Its second round read the first round's
extraction, changed nothing, and took 5.3 GB.

Figures along the flow
----------------------

==================  =========  ========  =====================================
Stage               Setup      Hold      Other
                    (ps)       (ps)
==================  =========  ========  =====================================
tree                +10.30     +13.56    35,845 cells mirrored; 33,887 at
                                         placement repair
global route        +10.37     +13.05    before repair -73.20 / +5.56 ps;
                                         1,012,088 um, 17.98%, no overflow
detailed route      +10.2      +1.82     extracted; hold at the fast corner
                                         alone (func; shift +10.76); 0
                                         markers; 3 slew misses
ECO round 1         +10.18     +7.65     1 Vt swap for the slew misses; 4
                                         hold buffers by the repair, and 1
                                         ahead of ``u_capture/beat_sample[26]``
                                         (+4.38 ps on the extracted wires
                                         after the repair); 71 nets dropped
                                         away from access points; routed to
                                         0 markers
ECO round 2         +10.3      +6.48     on round 1's extraction, at the
                                         fast corner alone (func; shift
                                         +10.79); under the 6.5 ps trigger,
                                         but the repair and the check on
                                         the extraction found no endpoint
                                         under 7 ps with both corners
                                         loaded (+7.3 ps): unchanged
final               +10.25     +7.28     both corners loaded
==================  =========  ========  =====================================

Routed setup is +10.25 ps, against +19.91 ps in R16: the ECO's 10 ps setup
target is met by 0.25 ps, and its setup repair did not run. The worst
setup path runs from ``u_crossbar/fetch_bank3[0][1]`` to lane 0's
``u_front`` stored samples, as in srd.

Clock tree
----------

========  ======  =========================  =========================  ======
Clock     Corner  R17 (ps)                   R16 (ps)                   Limit
                  min / max / mean / skew    min / max / mean / skew    (ps)
========  ======  =========================  =========================  ======
clk_ch    SS      285.2 / 327.2 / 300.4 /    290.3 / 355.6 / 315.9 /    350,
                  42.0                       65.3                       80
clk_ch    FF      184.1 / 225.5 / 200.4 /    263.6 (max) / 69.3         350,
                  41.4                       (skew)                     80
clk_fab   SS      123.5 / 129.8 / 126.6 /    127.7 / 133.4 / 130.9 /    350,
                  6.2                        5.7                        80
clk_fab   FF      82.0 / 88.3 / 85.1 / 6.3                              350,
                                                                        80
========  ======  =========================  =========================  ======

The worst clock-pin slew at the typical corner is 45.8 ps
(``clock_slew.tcl`` on the extraction), at a leaf of lane 1's output unit
with 32 registers over 61.3 um of half perimeter; R16 had 61.95 ps. The
latest pins are lane 0's ``u_residual`` registers, and the earliest lane
1's ``u_branch``. The tree stage estimated 337.7 ps latest at SS with the
trunks taken as M6; the routed tree is 10.5 ps earlier.

srd4's tree is not srd's: srd's release 1.1 reached 335.4 ps at SS and
233.0 ps at FF (R15), so an SoC balances to the level that it takes.

Hold buffers
------------

``make hold-buffers`` (the script of commit 584651f, which counts the
repair's ``holdN`` names only) gave 2,532 buffers, and the script as
changed after R17, which also counts the ECO's ``eco_hold_ROUND_N``,
gives 2,533 on R17's final database:

=====================  ======  ======  =====
Class                  R17     R16     R15
                                       (srd)
=====================  ======  ======  =====
SRAM pin               761     1,634
port                   178     190
fabric clock           2       1
functional clk_ch      661     999
scan hop               931     1,024
total                  2,533   3,848   2,718
=====================  ======  ======  =====

The tree stage added 2,255 of them (R16: 3,327), global route 273 and the
ECO 5.

Worst paths
-----------

=======  ==========  =============  ========  ==========================================
Corner   Check       Group          Slack     Path
                                    (ps)
=======  ==========  =============  ========  ==========================================
SS       setup       clk_ch         +10.25    ``u_crossbar/fetch_bank3[0][1]`` to
                                              ``gen_lane[0].u_lane/u_front/g_entry[1].stored_samples[133]``
SS       setup       clk_fab        +762.86   ``u_regs/data_index[2]`` to ``ahb_hrdata[7]``
SS       max delay   path delay     +496.60   ``u_cdc/command_kind[0]`` to
                                              ``u_cdc/config_thresholds[22]``
FF       hold        clk_ch         +7.28     ``gen_lane[3].u_lane/u_residual/gradient_term[9]``
                                              to ``u_update/entry_sum[30]``
FF       hold        clk_fab        +12.85    ``u_cdc/fabric_window_data[7]`` to
                                              ``u_cdc/fabric_window_data[23]``
=======  ==========  =============  ========  ==========================================

These are the final stage's report (``final_timing.txt``), with both
corners loaded.

Layout
------

``runs/layout_r17.png`` is R17's final layout.

Sign-off
--------

The sign-off ended at 06:17, 223 minutes after the start::

    SIGNOFF PASS srd4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record group wrote srd4's 16 figures to ``runs/signoff.csv``, which
the commit after this run holds. The main figures:

=========================  ============  ============
Figure                     R17           R16
=========================  ============  ============
setup slack (SS)           +10.25 ps     +19.91 ps
hold slack (FF)            +7.28 ps      not ended
clock latency (SS)         278.2 ps      --
clock skew                 39.6 ps       --
clock slew (TT)            45.8 ps       61.95 ps
port skew                  11.2 ps       --
power                      71.75 mW      --
IR drop                    2.40%         --
wire length                826,362 um    --
router violations          0             0
cell area                  15,564.7 um2  --
=========================  ============  ============

Against srd's release 1.1 (R15, ``release_r15.rst``), on the same flow
but for srd4's tree settings and the ECO's check on the extraction:

=====================================  ==================  ==================
Figure                                 R15 (srd, 1.1)      R17 (srd4)
=====================================  ==================  ==================
sign-off verdict                       PASS, 29 passed     PASS, 28 passed
setup, SS, sign-off                    +14.064 ps          +10.251 ps
hold, FF, sign-off, both modes         +7.091 ps           +7.278 ps
hold margin, own check, func / shift   +7.09 / +7.09 ps    +6.48 / +10.79 ps
hold buffers                           2,718               2,533
standard cells (final cell report)     89,066              110,817
cell area, sign-off                    12,403.3 um2        15,564.7 um2
power, workload at TT                  68.64 mW            71.75 mW
wire length                            672,503 um          826,362 um
clk_ch insertion / skew, SS            335.4 / 56.1 ps     327.2 / 42.0 ps
clk_ch insertion / skew, FF            233.0 / 50.5 ps     225.5 / 41.4 ps
clk_fab insertion / skew, SS           125.6 / 14.4 ps     129.8 / 6.2 ps
clk_fab insertion / skew, FF           91.5 / 15.3 ps      88.3 / 6.3 ps
clock slew, sign-off (limit 60 ps)     59.6 ps             45.8 ps
IR drop, worst                         1.83%               2.40%
SLVT share                             22.73%              23.1%
router markers                         0                   0
ECO                                    1 Vt swap, 2 hold   1 Vt swap, 5 hold
                                       buffers, 66 nets    buffers, 71 nets
                                       routed              dropped and routed
``make signoff``                       138 min             223 min
=====================================  ==================  ==================

The sign-off counts 110,958 placed cells in R17, fill and taps left out.
srd4's drop (2.40%) is higher than srd's (1.83%) and within the
specification's 3%; where on the die it peaks was not read for this
record.

The sign-off reads its clock latency and skew over the registers without
the derate that the clock reports carry. The hold slack at FF is the
sign-off's (+7.28 ps in both modes); ``hold_margin.tcl`` read +6.48 ps in
func mode on the ECO's extraction. The mutants group kept the two
survivors that run F3 proves equivalent (``mutants.rst``), numbered 3 and
108 in this run. The drc deck ran on 128 of the die's 640 windows, with no
judged marker. The project's own checks passed (0 failed): scan shift 16
of 16 chains, the four-state reset check 18 of 18, clock, utilization and
Vt targets, hold in both modes at the fast corner alone, the hold-buffer
count, and the view check with its self-test.
