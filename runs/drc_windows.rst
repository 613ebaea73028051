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
draws overlap, so three of them cover 40.7% of the windows. The estimate
once made here, that nine tenths would need about eight more, took the
draws as even; release 1.1's draws below show that they are not.

Release 1.1
-----------

On release 1.1's layout (run R15's ``6_final.gds``, commit f555b68),
``signoff run signoff/srd.toml --only drc --seed N -D variant=r14 -j 3
--out build/signoff/drc_seedN`` ran in R15's clone with R15's build tree,
seeds 2 to 11, 13 and 14, up to five at a time, from R15's GDS on (seeds 2
and 3 beside R15's views and sign-off). Each took 21 to 28 minutes. Seed 12
was stopped unfinished, before this record was written, and is not
counted. ``tests/drc_windows.py`` counts the windows and maps how many
draws covered each::

    die 297.216 by 185.76 um, 30 by 19 = 570 windows of 9.907 by 9.777 um
    run                                       windows   new  covered  markers    stock
    /var/cache/srd-r15/signoff/srd                114   114      114        0    70827 pass
    /var/cache/srd-r15/signoff/drc_seed2          114    67      181        0    68428 pass
    /var/cache/srd-r15/signoff/drc_seed3          114    52      233        0    69064 pass
    /var/cache/srd-r15/signoff/drc_seed4          114    26      259        0    69469 pass
    /var/cache/srd-r15/signoff/drc_seed5          114    16      275        0    68442 pass
    /var/cache/srd-r15/signoff/drc_seed6          114    18      293        0    69178 pass
    /var/cache/srd-r15/signoff/drc_seed7          114    17      310        0    69526 pass
    /var/cache/srd-r15/signoff/drc_seed8          114    13      323        0    69397 pass
    /var/cache/srd-r15/signoff/drc_seed9          114     9      332        0    68429 pass
    /var/cache/srd-r15/signoff/drc_seed10         114     8      340        0    70258 pass
    /var/cache/srd-r15/signoff/drc_seed11         114     4      344        0    68633 pass
    /var/cache/srd-r15/signoff/drc_seed13         114     7      351        0    69613 pass
    /var/cache/srd-r15/signoff/drc_seed14         114     7      358        0    68170 pass
    draws per window, north at the top, west at the left
        2......1.121.235554443563232..
        ........56751586485833675365..
        ........5315645787438721222..1
        ....33155473777231356552332..1
        ...1254338645.4321224246353...
        ....2557557655554434221..1...1
        .1..15688799642454954753334211
        112255558873886885458753446681
        135386755356586146654524233552
        111658559476353673631763772..1
        ....45181....57982....5744....
        ....141.2....5555.....3121....
        ....7734....128551....3.1.1...
        ...155313...24836....17.......
        ....24.31...176752....7.4.....
        ...11516.....2768....1413.....
        ....22.4....19646....15.211...
        ...113.42....67661....4.13....
        ....2..33....55751....4.221...
    drc_windows: 358 of 570 windows covered (62.8%)

Every draw passed: no marker outside the rules that stock blocks break
too, in any of the 358 windows drawn. The stock markers fall in 16 to 18
rules per draw (68,170 to 70,827 markers).

The target of nine tenths of the windows (513 of 570) is not met: 13
draws cover 358 windows (62.8%). The draws are not uniform over the die.
The new windows per draw fell from 67 (seed 2) to 4 to 9 (seeds 9 to 14),
where an even draw of 114 from 570 would still add about 45. The map shows
where they do not fall: the windows over the eight SRAM macros along the
south edge, whose cells are black boxes here, the strips between them, and
the west and north-west edge of the die.
The windows drawn most often lie in the lanes' dense logic. At the last
draws' rate, each further seed of about 25 minutes adds some 5 windows, so
the remaining 155 windows to nine tenths are out of reach by seeds; the
drc group does not offer a draw of chosen windows. What the windows not
drawn hold was not examined.

srd4, record run R17
--------------------

srd4 is not yet released, so its windows were drawn on the layout of its
record run R17 (commit 584651f, ``runs/record_r17.rst``), which the
release run rebuilds. ``signoff run signoff/srd4.toml --only drc --seed N
-j 3 --out build/signoff/drc_seedN`` ran in R17's clone with R17's build
tree (its ``build/`` is a link to ``/var/cache/srd-r17``), seeds 2 to 4 side by side after R17's sign-off, each in about 31
minutes. The die has 640 windows::

    die 314.928 by 196.83 um, 32 by 20 = 640 windows of 9.841 by 9.841 um
    run                                       windows   new  covered  markers    stock
    /var/cache/srd-r17/signoff/srd4               128   128      128        0    79393 pass
    /var/cache/srd-r17/signoff/drc_seed2          128    82      210        0    77575 pass
    /var/cache/srd-r17/signoff/drc_seed3          128    60      270        0    78814 pass
    /var/cache/srd-r17/signoff/drc_seed4          128    32      302        0    77978 pass
    draws per window, north at the top, west at the left
        .....3111...2.12.12112..........
        ....111...113212131213131111....
        ....12221321.124.3221.232.1.....
        ....12213112112221.11.12211..1..
        ....1.131..1.23...113112.1......
        ......1..3212.1...1..1.1........
        .....1..11312132322323312...1...
        .1.2122223231.122.3..3122..121..
        .12.2121231131123112233112133111
        ..2132211132333.233112212.1111.1
        ..11212.2.2111121.21.3211211....
        ....21.31.....3423.....3.2.11...
        ....1.1.1....2222......1..1.....
        ....21........11232....2........
        ....3.2.3.....2.211....1........
        .....12.......2222......2.1.....
        ...1..211....112321....11211....
        ......1......242131....2.3.1....
        ..............21312....111.1....
        ........3.....132......1.1......
    drc_windows: 302 of 640 windows covered (47.2%)

Every draw passed, with no marker outside the 17 rules that stock blocks
break too (77,575 to 79,393 stock markers a draw). Four draws cover 302
of the 640 windows (47.2%), and the new windows per draw fell from 82 to
32, as on srd's layout. The rows over the SRAM macros along the south
edge, and the west and east edges, are again the least drawn. Further
seeds were not run.
