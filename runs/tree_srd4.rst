Clock tree of srd4
==================

srd4's die is 6% wider and taller than srd's, and the limits stay: 350 ps
of insertion delay and 80 ps of skew for both clocks at every corner, and
60 ps of clock-pin slew at the typical corner. srd's tree reached 335.4 ps
at SS in 1.1's release run R15, with 59.6 ps of clock slew (56.7 to 59.6
ps over R10, R14 and R15). srd4's tree must not change srd's, since the
SoC is balanced to srd's insertion delay, so its settings are the level's
own (``far_sink_limit`` in ``flow/scripts/settings.tcl``).

How the tree is built
---------------------

Both levels build the tree as 1.1 does (``flow/scripts/cts.tcl``): the
SRAM clock pins are taken off the tree builder's nets and hung on the
register tree afterwards, the registers within 80 um of the west edge
form a subtree of their own behind ``clock_west_buffer``, the root is a
BUFx16f, the tree buffers BUFx8, BUFx12 and BUFx16f (SLVT), and leaves
take up to 30 registers within 30 um. The tree builder estimates clock
wires on M5 (19 ohm/um) and the router takes M4 to M7 for them.

On srd4 the tree builder found eight clock nets: the register tree of
``clk_ch`` (5,902 sinks), the west subtree (863), the four lanes' gated
datapath clocks (2,094 each), the update unit's gated clock (640) and
``clk_fab`` (370). It balances the gated trees, which start behind their
clock gates, against the ungated register tree by three BUFx16f delay
buffers (about 79 ps) ahead of the register tree's root. The arrivals of
each tree at SS (tree stage, estimated wires), from a scratch script on
the trial T2 database below:

==================================  ======  ========  ========  ========
Tree                                Sinks   Mean      Min       Max
                                            (ps)      (ps)      (ps)
==================================  ======  ========  ========  ========
clk_ch register tree                5,902   334.3     317.8     356.8
west subtree                        863     323.9     315.6     338.7
lane 0 datapath (gated)             2,094   332.1     319.8     348.3
lane 1 datapath (gated)             2,094   330.2     321.0     345.8
lane 2 datapath (gated)             2,094   332.0     322.6     347.7
lane 3 datapath (gated)             2,093   337.6     327.2     355.9
update unit (gated)                 640     329.7     324.9     335.4
clk_fab                             370     151.8     149.6     153.9
==================================  ======  ========  ========  ========

The trees' means lie within 14 ps of each other, and each tree's latest
arrival is 15 to 23 ps over its own mean.

Trials
------

Each trial ran the tree stage of commit 3393005 (with the change named)
on srd4's placed design of that commit, then the project's clock report
(``clock_report.tcl``, SS, estimated wires, 5% late derate) and
``clock_slew.tcl`` (typical corner). T0 is the stage as committed in
3393005.

=====  ============================================  =========  ======  ======  =========
Trial  Change                                        clk_ch     skew    clock   setup
                                                     latest     (ps)    slew    after the
                                                     (ps)               (ps)    stage (ps)
=====  ============================================  =========  ======  ======  =========
T0     none                                          357.6      42.0    63.2    +8.84
T1     ``-delay_buffer_derate`` 0.8, 0.5 or 0.25     357.6      42.0    63.2    +8.84
       (three runs, each the same database as T0's
       tree)
T2     registers over 30 um from their leaf buffer   356.8      41.2    45.9    +8.84
       moved to the nearest leaf of their tree
       within 30 um (79 moved, 17 left)
T3     BUFx24 root and BUFx24 among the buffers      383.1      47.5    62.6    +11.66
T4     T2 with leaves of up to 40 registers within   367.4      60.7    94.5    +10.25
       40 um
T5     T2 with leaves of up to 40 registers within   366.9      61.0    69.1    +6.18
       30 um
=====  ============================================  =========  ======  ======  =========

T0's worst clock slew was the farthest register of one leaf of lane 0,
whose 30 registers spread over 110 um of half perimeter; the same register
had the tree's latest arrival. T2 takes that leaf apart and is kept
(``move_far_sinks`` in ``cts.tcl``, srd4 only). The derate of the tree
builder's delay buffers does not change them, a stronger root and larger
leaves make the tree slower, and none of these changes the balance
between the gated and the ungated trees, which sets the mean.

Plan and margin
---------------

srd4 takes T2. Its tree-stage figures are 356.8 ps latest and 41.2 ps of
skew at SS (estimated), and 45.9 ps of clock slew at the typical corner.
srd's tree stage on the same flow estimated 346.2 ps latest, where R15's
routed design measured 335.4 ps; if srd4's routed tree gains the same
10.8 ps, it lands at about 346 ps, 4 ps inside the limit, which is less
room than the plan asks for. The routed figures are those of the record
run R16 (``record_r16.rst``).

Not tried, for the next step: the clock gates of the lanes placed by the
tree (their subtrees start wherever the placer put the gate), a clock
root nearer the middle of the west edge, and keeping clock wires on M6
and M7 (12 ohm/um against 19 on M5).

Routed tree of R16, and the second plan
---------------------------------------

R16 (``record_r16.rst``) routed trial T2's tree: ``clk_ch`` reached 355.6
ps at SS (limit 350 ps), with a mean of 315.9 ps, and two registers read
61.95 ps of clock slew at the typical corner. A scratch script timed every
leaf buffer's registers on R16's final database and its extraction (SS):

- The latest leaves (355.6 to 348.2 ps) were six leaves of the register
  tree at x = 82 to 83 um: the column of registers between sample banks 0
  and 1, by the second bank's pins on its west edge. Their taps
  (``clkbuf_4_0__f`` and ``clkbuf_4_1__f``, at x = 133.5 and 145.7 um)
  lay east of sample bank 1 and map bank 1, 60 to 76 um away, so each
  leaf's input came over the banks. In srd the second sample bank starts
  at x = 82.9 um, the column stands west of 80 um, and the west subtree
  takes it; in srd4 the bank starts at x = 89.0 um and the column missed
  the west subtree by 2 to 3 um.
- The two slew misses were lane 0 ``u_scale`` registers 20 ps of wire
  behind their leaf (66 ps of slew at SS), among the 17 registers that T2
  could not move to a nearer leaf.
- The routed lane trees were 15 to 20 ps earlier than the tree stage had
  estimated them, and those six leaves 9 ps later.

Global routes of R16's tree (its ``4_1_cts`` database), estimated from the
routes at SS, with the trunks (the clock nets above the leaves; the leaf
nets keep the signal layers) allowed on M4 to M7 as in R16, or on M6 and M7
only: on M4 to M7 the global router put the trunks on M4 and M5 (2,122
and 817 guide boxes against 11 on M6); on M6 and M7 the mean leaf arrival
fell from 355.0 to 328.3 ps and the latest from 399.2 to 389.1 ps, the
six leaves above still the latest. Such estimates read R16's tree about
40 ps later than its extraction did (399.2 against 355.6 ps latest), so
they rank trees and are not the routed figure.

Trials on R16's placed database (``3_3_repair.odb``), each a whole tree
stage of the flow, then ``clock_report.tcl`` (SS, estimated) and
``clock_slew.tcl`` (typical corner):

=====  ============================================  =========  ======  ======
Trial  Change                                        clk_ch     skew    clock
                                                     latest     (ps)    slew
                                                     (ps)               (ps)
=====  ============================================  =========  ======  ======
T2     R16's tree (above), trunks estimated as M5    356.8      41.2    45.9
T6     T2, and the registers that T2 leaves far      357.9      42.2    37.4
       from their leaf share a new leaf buffer
       (7 buffers for 17 registers)
T7     T6, and the west subtree takes registers      359.4      40.9    37.4
       west of x = 89 um (1,102 registers
       against 863)
T8     T7, trunks routed on M6 and M7 and            337.7      32.3    37.3
       estimated as M6 (12 ohm/um)
=====  ============================================  =========  ======  ======

T6 and T7 change the routed causes above, which the tree stage's
estimate on M5 does not show: it reads long trunk wires pessimistically
on every tree alike. T8's estimate takes the layer that its trunks are
routed on. T8's tree stage ended with setup +10.30 ps and hold +13.56 ps
after repair. Its global route, estimated as above with the trunks on M6
and M7, read a latest arrival of 348.9 ps (lane 0) and a mean of 325.5
ps, against 399.2 and 355.0 ps for R16's tree on M4 to M7 on the same
estimate.

srd4 takes T8 (commit 76bd148): ``west_subtree_limit`` 89,
``clock_layers`` M6-M7 and ``clock_wire_layer`` M6 in srd4's settings,
and the new leaves in ``cts.tcl`` (run only where ``far_sink_limit`` is
set, so srd4 only). srd keeps 80 um, M4 to M7 and M5. The routed figures
are those of the record run R17.
