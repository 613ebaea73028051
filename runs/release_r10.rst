Release run R10
===============

R10 is the release 1.0 of ``srd``. It is ``make signoff VARIANT=r10
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
fba9837 with ``build/`` empty, on the build machine's 15 cores (the flow at
NUM_CORES 8, the sign-off at ``-j 12``). It ran without a stop for 161
minutes. The commit holds run R9's record in ``runs/signoff.csv``, and its
RTL and scripts are R9's, so the release compares a rebuild from a clean
checkout with the figures that R9 recorded.

The sign-off ended with::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_pass_cycles=12413 bench_lanes=3 synth_cells=86496 die_area_um2=55211 core_area_um2=53143 cell_area_um2=12945 wire_length_um=6.9456e+05 power_mw=69.043 period_ns=0.909 setup_slack_ns=0.013623 hold_slack_ns=0.007093 timed_endpoints=54772 exceptions=14 excepted_endpoints=8356 max_delays_ns=5.909 pass_cycle_margin=75
    SIGNOFF PASS srd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty. The project's own checks ran beside the
sign-off and ended with ``own checks: 0 failed``::

    scan_shift: 16 passed, 0 failed
    x_reset: 18 passed, 0 failed
    targets: 5 passed, 0 failed
    views: 28 passed, 0 failed
    self-test: 6 passed, 0 failed

Figures
-------

Every figure that R9 gave came out the same in R10, as expected of a flow
that repeats exactly at a fixed thread count. The final database
``6_final.odb`` of R10 has the same SHA-256 as R9's (61f99cea8441261d...),
and so has the layout picture. The two GDS files differ in 1,284 bytes,
all at the offsets of the stream's date fields.

=====================================  ==============================  ==============================
Figure                                 R9 (record)                     R10 (release)
=====================================  ==============================  ==============================
setup slack, SS, sign-off              +13.623 ps                      +13.623 ps
hold slack, FF, sign-off               +7.093 ps                       +7.093 ps
hold margin, own check                 +7.09 ps func, +9.69 ps shift   +7.09 ps func, +9.69 ps shift
worst slack after detailed route       +10.6 ps setup, +6.5 ps hold    +10.6 ps setup, +6.5 ps hold
global-route overflow                  0 (849,952 um)                  0 (849,952 um)
router markers after the ECO           0                               0
standard cells, area                   96,746, 12,945.3 um2            96,746, 12,945.3 um2
SLVT share                             20.91%                          20.91%
utilization, floorplan and final       45.96%, 48.20%                  45.96%, 48.20%
clk_ch insertion / skew, SS            324.7 / 47.9 ps                 324.7 / 47.9 ps
clk_ch insertion / skew, FF            232.4 / 50.9 ps                 232.4 / 50.9 ps
clk_fab insertion / skew, SS           125.3 / 14.8 ps                 125.3 / 14.8 ps
clk_fab insertion / skew, FF           91.4 / 15.8 ps                  91.4 / 15.8 ps
power, workload at TT                  69.04 mW                        69.04 mW
wire length                            694,561 um                      694,560 um (rounded by the
                                                                       sign-off's print)
=====================================  ==============================  ==============================

A clean-clone ``make signoff SIGNOFF_FLAGS=--release`` of fba9837 under
the default variant (``base``) is reported to have given SIGNOFF PASS, 29 passed, with the record's 18
figures within limits and R10's figures, in 148 minutes, and a final
database with another SHA-256 than R9's and R10's.
R9 ran under the variant ``r9`` and R10 under ``r10`` and matched each
other, so the variant's name alone does not explain the difference. Its
cause was not looked into further, and the release is named by its commit
and its figures, not by the database's checksum.

Stage times
-----------

From the stage lines of R10's log: placement 166 s, timing repair 56 s,
tree 207 s, global route 2,132 s, detailed route 2,215 s, ECO 2,373 s and
final 145 s. The sign-off took 1,650 s, its routing group the longest.
The formal checks of run F2 ran beside the detailed route and beside the
sign-off, one solver thread at a time.

Not judged
----------

The sign-off's own notes are unchanged from R9. Paths through the SRAM
macros, the macros' power and the drop are estimates, because the macros'
timing views are typical only. The kit has no LVS deck, so the layout's
metal and vias were traced to the cells' pins and no device was extracted.
Equivalence and the rtl check compare with ``scan_en`` and ``test_mode`` at
0 only. The drc deck ran on 114 of the die's 570 windows.
