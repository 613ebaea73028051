Routed run R7
=============

R7 is ``make signoff VARIANT=r7 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit ee9a26d, with ``build/`` empty. It was meant as
the one uninterrupted run of one commit, and it was stopped in its ECO
stage (below), so it is not that run. Its RTL is R6's. Its scripts differ
from R6's in the global-route margins, the ECO's hold target and router
preparation, and the hold check of the targets script. Every figure is at
the slow corner (SS) for setup and the fast corner (FF) for hold, with 5%
OCV and the clock uncertainty, from the flow's own timing. No sign-off ran
on R7.

Stages
------

Synthesis, placement and the tree rebuilt R6's figures exactly (setup
+15.8 ps and hold +8.5 ps after the tree, 8,245 hold buffers), since
their scripts did not change.

==============  ==========  ===========  =========  ========================================
Stage           Setup WNS   Hold WNS     Time       Note
                (ps)        (ps)         (min)
==============  ==========  ===========  =========  ========================================
tree            +15.8       +8.5         7.2        as R6
global route    +5.0        +15.6        64.0       overflow 0, 849,952 um as R6; 907
                                                    buffers on 858 nets, 2,284 hold buffers
                                                    for the 2,179 endpoints under 16 ps
detailed route  +15.1       +7.0         93.3       extracted; 0 router markers after the
                                                    sixth pass; 694,655 um, 996,123 vias,
                                                    38.9 GB; 31 slew misses
==============  ==========  ===========  =========  ========================================

The hold repair at global route took most of that stage's 64 minutes (R6:
30), because each buffer it adds is timed on global-route parasitics.
Setup read +10.2 ps after the setup repair there, and the hold buffers then
took it to +5.0 ps, since hold repair keeps setup only above zero. After
routing, setup is +15.1 ps, against R6's +11.9 ps.

ECO stage and the end of R7
---------------------------

The routed design read setup +15.1 ps and hold +7.0 ps with both corners
loaded, where R6 read 1.1 ps less than at the fast corner alone, and it
had 31 slew misses. 29 of them are loads of ``u_llr_out/place8551``, a BUFx10 of the
output unit, by up to 9.9 ps, and two are R6's crossbar loads::

    u_llr_out/_5538_/B                    320.00  329.91   -9.91 (VIOLATED)
    u_llr_out/_5602_/B                    320.00  329.78   -9.78 (VIOLATED)
    u_crossbar/_11066_/A                  320.00  322.07   -2.07 (VIOLATED)

The ECO swapped that buffer from LVT to SLVT and R6's inverter from RVT to
LVT, but the buffer's loads still missed, and it has no faster flavor::

    The driver u_llr_out/place8551/Y (BUFx10_ASAP7_75t_SL) has no faster flavor
    Vt swaps for slew misses: -1

So the ECO repaired the design (one buffer for the slews, one hold buffer
for the one endpoint under 7 ps), legalized the two cells and rerouted 27
nets with the other wires kept. Its router's first pass reported 58 markers
by 30% of the die and 111 by 90%, at the same points of the pass as R6's
ECO and trial T1, although only two cells had changed. Past R6's second
pass that router had not cleared them, and each further pass takes about
18 minutes, up to ten. R7 was therefore stopped in that first pass, 20
minutes into its ECO, since its ECO alone could have taken three hours
more. R7 is not a complete run, and it gives no
sign-off figure.

Commit 3b0304b, after R7's, repairs slews once more at global route after
the setup and hold repair, so that the routed design should reach the ECO
without slew misses.

Where R6 lost its hold margin
-----------------------------

R6 repaired hold to +10.1 ps at global route, and the sign-off read +3.12
ps on the extracted wires. The flow's own reading after routing was +2.0
ps. Three things separate these figures.

The flow's stages load both corners in one session, and there the fast
corner's hold reads about 1 ps worse than with the fast corner alone, as
the sign-off and ``flow/scripts/hold_margin.tcl`` load it. On R6's final
database the second gives +3.12 ps, the sign-off's figure exactly, and the
ECO stage, with both corners, +1.99 ps.

The rest is the change from estimated to extracted wires, and it lies in
the clock. ``runs/hold/hold_paths.tcl`` timed R6's routed database at the
fast corner twice, once with the tree stage's placement estimate (clock
wires on M5) and once with the route stage's SPEF, and
``runs/hold/compare.py`` split each endpoint's change into launch clock,
data path and capture side. On the 3,916 endpoints among the worst 4,000
of both::

    extracted estimated  change  launch    data capture  endpoint
         3.12     16.33  -13.20  -14.70   -0.80   -2.29  u_llr_out/g_fifo[1].fifo_entry[49]$_DFFE_PP_/D
         4.57     15.50  -10.94  -16.24   -0.54   -5.84  u_llr_out/g_fifo[1].fifo_entry[107]$_DFFE_PP_/D
         6.11     15.57   -9.47  -12.30    0.10   -2.73  gen_lane[1].u_lane/u_residual/scaled_line[57]$_DFF_P_/SI
         6.28     15.28   -9.00  -11.87    0.11   -2.75  gen_lane[1].u_lane/u_residual/scaled_line[65]$_DFF_P_/SI

    worst   200: mean change  -5.04, launch -11.24, data  -0.12, capture  -6.31 ps
    worst  1000: mean change  -2.33, launch -10.52, data   0.02, capture  -8.17 ps
    worst  3916: mean change  -1.17, launch -11.82, data   0.20, capture -10.45 ps

The extracted clock arrives 10 to 16 ps earlier than estimated, and not
evenly: where the launching branch gains more than the capturing one, hold
falls by up to 13 ps, while no data path changed by more than 1 ps. The
worst endpoints take their data from lane 1's output registers into the
output FIFO, and from lane 1's residual. The placement estimate is the one
that the tree stage repairs on. The global-route estimate was not
recomputed for this comparison, since that takes a global route; on R6 it
lost about 7 ps to the extraction (+10.1 ps against +3.12 ps).

The global-route stage now repairs hold to 16 ps in place of 10, which
covers that loss and the 1 ps of the two-corner reading with about 3 ps to
spare, and setup to 10 ps in place of 5 (R6's worst setup path read +5.1 ps
there and +11.9 ps after routing). The ECO stage repairs hold only when the
routed design reads under the 5 ps target, and then to 7 ps.

Hold buffers of the tree stage
------------------------------

The tree stage of R6 inserted 8,245 hold buffers (hold -52.7 ps before
repair, 15 ps margin). ``runs/hold/hold_buffers.tcl`` follows each buffer
on R6's tree-stage database to the pins that its chain ends on:

=======================================  =======
Class                                    Buffers
=======================================  =======
scan shift, Q to SI only                 6,197
scan shift and a functional load         812
functional, clk_ch register D pins       225
functional, through gates                589
SRAM input pins                          290
from input ports                         122
=======================================  =======

Scan shift is the largest class, with 85% of the buffers. Its cause is the
margin, not the clock skew. On that database the 8,028 scan hops without a
buffer, QN straight to the next flop's SI, have a hold slack of 18.7 ps at
the median and 15.7 ps at the tenth percentile: clock-to-QN at the fast
corner is about 28 ps, less 5% early derate, the SI pin's hold requirement
and the 8 ps hold uncertainty. The 15 ps margin lies inside that spread, so
every hop somewhat below the median needs a buffer. The clock skew across
the 4,979 buffered hops is small (median 0.6 ps, 114 over 20 ps). This is
not the cause of the global-route loss above, so the tree stage is left as
it was.

ECO reroute
-----------

Both ECOs that rerouted before R7 stopped in the router's third pass with
DRT-1231, R5's on ``gen_lane[1].u_lane/u_residual/flags_partial[4]$_DFF_P_/SE``
and R6's on ``gen_lane[2].u_lane/u_residual/sample_line[28]$_DFF_P_/D``.
In both, the router's first pass over the whole die already reported
markers (R6: 128, then 86 after the second pass) although only five cells
and ten nets had changed.

The router raises this error when a net's kept wire meets a pin inside a
worker's box but none of the access points that this session's pin access
gave the pin lies inside that box. An ECO session computes pin access
afresh for all 99,000 instances while it keeps 690,000 um of wire drawn in
the route stage's session.

R7's commit tries a first remedy: the ECO keeps two sites free beside each
new or resized cell when it legalizes them, and drops the wires of every
signal net of the cells beside them, so that those nets are drawn afresh.
It was tried once on R6's routed database (trial T1, 8 threads). The ECO
inserted 8 hold buffers for the 10 endpoints under 5 ps, legalized them
within 0.7 um, and dropped the wires of 75 nets (91 rerouted). The router's
first pass again reported no marker by 20% of the die and 80 by 30%, the
same point of the pass at which R6's ECO had reported its first 55. T1 was
stopped at half of that pass to make room for R7's router, since each
needs about 38 GB. The padding and the nets beside the changes did not
remove those markers, so they do not come from the new cells' neighbours,
and the cause of DRT-1231 is not found.

A pass of the kept-wire router over the routed die takes about 20 minutes,
as long as a pass of the route stage, so keeping the wires saves nothing.
Commit be5bb84, after R7's, therefore drops every wire when the ECO adds or
moves cells and routes from the guides with the route stage's arguments,
as the route stage does.

Trial T2 ran that ECO (``flow/scripts/eco.tcl`` of commit b642ca6, 12
threads) on R7's routed database, the ECO that R7 had started. It made the
same moves as R7's: LVT to SLVT on ``u_llr_out/place8551``, RVT to LVT on
R6's inverter, one buffer for the slews and one hold buffer. It then
dropped the wires of 97,618 nets and routed them all again::

    ECO cells new or resized: 2
    ECO nets whose wires were dropped: 97618
    [INFO DRT-0199]   Number of violations = 30290.
    [INFO DRT-0199]   Number of violations = 4403.
    [INFO DRT-0199]   Number of violations = 3182.
    [INFO DRT-0199]   Number of violations = 108.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:00:29, elapsed time = 01:06:20, memory = 36448.91 (MB), peak = 40574.05 (MB)
    [INFO ANT-0002] Found 0 net violations.
    eco rc=0 after 4599 s

The router ended with no marker after its fifth pass, in 66 minutes, and
the ECO stage took 77 minutes in all. Wire length is 694,633 um with
996,135 vias (R7's route stage: 694,655 um and 996,123). A session that
extracted T2's database and timed it with both corners loaded, as the final
stage does, read::

    worst slack max 14.12
    worst slack min 7.17
    slew misses 0, capacitance misses 0

so the full reroute cost 1.0 ps of setup and gave 0.2 ps of hold against
R7's routed design. Fill, the final stage and the sign-off were not run on
T2's database.
