Slew of the output unit's wide buffer net
=========================================

From run R7 to R10 the routed design missed the 320 ps slew limit at the
slow corner at loads of ``u_llr_out/place8551``, a BUFx10 of the output
unit, while both slew repairs at global route passed it. In R10, 27 of the
29 routed slew misses were its loads. The other two were crossbar loads
(``u_crossbar/_11066_/A`` and ``_08884_/B``, about 3 ps over) behind
``gen_bank[1].u_sample_bank/_0858_``, an INVx1 that the ECO swapped to
LVT. The ECO's one buffer for the output unit's net sent it to the router.

Cause
-----

The net (``u_llr_out/net8550``) has 94 loads, 48 NAND2x1 B pins and 46
OA21x2 A1 pins, over 10.9 by 20.0 um, 2.4 to 24.8 um from the driver.
Global placement's timing-driven repair inserted the buffer with all 94
loads (``place.log``), and placement repair left it, since no bound on
fanout was set. Global route and the router both put it on M2 and M3.

=================================  ====================  =====================
Figure (R10)                       global route          routed, extracted
                                   estimate              (``5_2_route.spef``)
=================================  ====================  =====================
wire length                        164.2 um              103.6 um
vias                                                     95 VIA12, 174 VIA23,
                                                         19 VIA34
wire R / C                         9.65 kohm / 21.05 fF  8.20 kohm / 14.68 fF
R to the farthest load             1.85 kohm             2.59 kohm
Elmore delay to the farthest load  80 ps                 119 ps
worst slew at a load               246.5 ps              333.5 ps (``_5602_/B``)
=================================  ====================  =====================

The router chains the 94 pins through about 290 vias, so the far loads sit
behind more resistance than the estimate's tree gives them, although the
estimate has more wire in all. The estimate's 246.5 ps lies 9.5 ps under
the 256 ps at which the repairs' 20% margin acts, so neither repair at
global route saw it. The platform's resistance per micron is not the
cause: it is higher in the estimate than extracted.

Fanout separates this net from the others. Over R10's 3,968 nets of 8
loads or more, the extracted slew is 0.95 to 0.98 of the estimate (median)
up to 63 loads, 1.04 at 64 to 79 loads and 1.11 at 80 or more, where the
90th percentile is 1.35. The 20% margin covers a ratio of 1.25.

Fix
---

Placement repair sets ``set_max_fanout 64`` before its first
``repair_design`` (``flow/scripts/repair.tcl``). On a copy of R10's
``3_2_stitch.odb`` this inserted 812 buffers in place of 749 (38 for
fanout), left no net over 64 loads (R10: 37) and no slew or capacitance
miss, and moved the worst setup after repair from +15.11 to +13.65 ps.
``place8551`` then drives 31 loads, with a worst load slew of 53 ps.

The same bound at global route, before its first slew repair, is worse: on
R10's ``4_1_cts.odb`` it repaired the 37 wide nets with BUFx2 buffers of
64 loads each, which left 1,727 slew misses (up to 433 ps) and setup at
-189 ps. The bound is therefore set only in placement repair.

The second slew repair at global route stays. In trial T1
(``correlation.rst``) it still inserted 250 buffers, mostly on wires over
100 um left by the timing and hold repairs, so it has work besides this
net.

Not checked here: detailed routing with the bound, which the runs of 1.1
give.
