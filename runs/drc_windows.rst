DRC windows of release 1.0
==========================

The sign-off's drc group runs the flow's KLayout deck on a fifth of the
die's windows, 114 of 570 for this die, and ``--seed`` draws others. On
release 1.0's layout (run R10's ``6_final.gds``), ``signoff run
signoff/srd.toml --only drc --seed N -D variant=r10`` ran in a clone of
fba9837 with R10's build tree, each with its own ``--out``, beside other
work. ``tests/drc_windows.py`` places each drawn window on the die's grid
from its clip and counts the windows covered::

    die 297.216 by 185.76 um, 30 by 19 = 570 windows of 9.907 by 9.777 um
    run                                       windows   new  covered  markers    stock
    /var/cache/srd-r10/signoff/srd                114   114      114        0    71130 pass
    /var/cache/srd-r10/signoff/drc_seed2          114    68      182        0    68526 pass
    /var/cache/srd-r10/signoff/drc_seed3          114    50      232        0    69280 pass
    drc_windows: 232 of 570 windows covered (40.7%)

No draw found a marker outside the rules that stock blocks break too. The
stock markers fall in 17 rules in seed 3 (the sign-off's draw had 16), most
of them the via-to-metal rules of the kit's auxiliary layers (V7.M8.AUX.2,
V4.M5.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2), then M1.S.2 and LIG.S.4-5. The
draws overlap, so three of them cover 40.7% of the windows, and nine tenths
need about eight more. Release 1.1's layout does not exist yet, so its
windows are not counted here.

Release 1.1's candidate
-----------------------

Release 1.1 is not released, so no released layout of it has been drawn.
On the layout of the record run R12 (``signoff run signoff/srd.toml --only
drc --seed 2 -D variant=r12 -j 2`` in R12's clone, beside other work) the
sign-off's draw and seed 2 cover 181 windows, with no marker outside the
rules that stock blocks break too (68,522 stock markers in 16 rules for
seed 2). Seeds 3 and 4 on that layout were stopped unfinished, once the
release run R13 showed that its layout differs from R12's
(``route_r12.rst``). The flow does not rebuild a layout byte for byte, so
the windows must be drawn on the released run's own layout.
