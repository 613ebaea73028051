ECO with the other wires kept
=============================

The ECO stage repairs the routed, extracted design and routes what it
changed. From run R5 on, the router stopped with DRT-1231 ("Pin ... does
not have access point") whenever it kept the other wires (R5, R6), on a pin
of a net that the ECO had not touched, so the stage drops every wire and
routes the whole design again, which took 40 minutes in R10. Run R7's
record put the cause down to pin access computed afresh in the ECO session.
That is not the cause.

Pin access is the same in both sessions
---------------------------------------

The route stage stores its access points in the database, on every master
pin and every instance, and they survive ``write_db`` and ``read_db``. A
fresh ``pin_access`` on R10's ``5_2_route.odb`` (4 threads, 364 s, 1.07 GB)
gave the same access points and the same preferred point for all 340,927
signal pins, including both pins at which R5's and R6's ECOs stopped. After
R10's two Vt swaps, 92 instances of the two swapped masters took a new class
index, and no access point moved.

Kept wires that end short of an access point
--------------------------------------------

``flow/scripts/wire_access.tcl`` (``off_access_nets``) reads every routed
wire end and via on a pin and compares it with the pin's access points. On
R10's routed database every one of the 300,600 M1 to V1 vias lies on an
access point. Of 37,879 M2 wire ends and V2 vias on the M2 pins of scan
flops (D, SI, SE), 71 lie away from every access point, with the pin metal
closing the gap. All 71 lie on vertical gcell lines, 70 of them on columns
2 or 5 (mod 7), which is where the router's second and third passes put the
edges of their worker boxes when some wires already exist. In such a box
the router finds the kept wire's end on the pin and none of the pin's
access points, and DRT-1231 stops it. R6's ECO stopped in its third pass on
``gen_lane[2].u_lane/u_residual/sample_line[28]$_DFF_P_/D``, one of the 71,
touched at x = 208.620 um (gcell column 366, which is 2 mod 7), with its
access points from 208.629 to 208.737 um. R5's pin could not be checked,
since R5's routed database no longer exists.

The scan fails as it should on bad input: with every access point shifted
by one track it flags 92,649 nets, and on the unrouted ``5_1_grt.odb`` it
stops with "no wire meets a pin".

Trial
-----

``flow/scripts/eco_trial.tcl`` repeats R10's ECO on a copy of R10's
``5_2_route.odb`` and ``5_2_route.spef`` (in ``build/flow/eco_trial/db``):
the two Vt swaps, the repair that adds one buffer
(``u_llr_out/load_slew24637``), legalization of the new cell only, and then
a detailed route that keeps every wire except those of the changed nets and
the 71. It runs as ``FLOW_VARIANT=eco_trial openroad -no_init -exit
flow/scripts/eco_trial.tcl`` once R10's ``5_2_route.odb``,
``5_2_route.spef`` and ``module_paths.txt`` are copied into that folder. It
dropped 72 nets' wires and ran at 12 threads::

    Pass 0: 670 markers
    Pass 1: 146 markers
    Pass 2: 92 markers
    Pass 3: 7 markers
    Pass 4: 7 markers
    Pass 5: 0 markers
    Router ran 1530 s

No DRT-1231, no marker after the sixth pass, no antenna violation, and no
unrouted net. The router took 25.5 minutes against the 40 of R10's ECO,
which dropped every wire, at a peak of 40.8 GB. The first pass still reports
several hundred markers, which the kept-wire router cleared in the later
passes. Their cause is not known, because a check of the unchanged routed
database alone (``drt::check_drc``) needed more memory than could be spared
beside the other runs.

The change to ``flow/scripts/eco.tcl`` that keeps the wires was kept at
first as a patch beside this record; commit d9f592c applied it to the flow.

In the flow
-----------

From d9f592c the ECO stage (``flow/scripts/eco.tcl``):

- takes its hold trigger from ``flow/scripts/hold_margin.tcl``, run on the
  routed database and its extraction in two sessions of their own, one for
  each mode at the fast corner alone, as the sign-off reads hold. R11's ECO
  read hold with both corners loaded and scan_en free, 4.71 ps against the
  5 ps target, where the two modes alone read 7.09 and 5.89 ps, and so it
  added two hold buffers and routed all 90,178 nets again;
- repairs setup when the routed design reads below 10 ps at the slow
  corner, to a margin of 12 ps, and hold only when the trigger reads below
  5 ps, to 7 ps in the two-corner session;
- sorts the repair's changes. In d9f592c a cell that changed only its Vt
  flavor, in place, with the same outline and the same shapes on every
  routing and cut layer (``same_footprint``), was taken to keep its wires,
  and if nothing else changed no net was routed. Any other change is
  legalized with every other cell locked, and only the changed nets, the
  nets that the router's markers name and the wires that end off their
  pins' access points are routed again, with the other wires kept.

That first rule was wrong. In the release run R13 (``release_r13.rst``)
the ECO made one such swap, routed nothing, and the sign-off found both
nets of the swapped buffer open. The commit after 27fc425 keeps a swapped
cell in place but routes its nets again with the others that changed.

``same_footprint`` compares each master's width, height, pin shapes and
obstructions on the routing and cut layers. On R11's routed database it
finds all 424 pairs of Vt flavors (R against L and SL) equal. Its first
version compared the obstructions on every layer, and found all 424
different, since the flavors differ in their Vt layers' obstructions. Of
the 349 pairs of the same function at other drive strengths (R flavor), it
finds 344 different; the five equal ones are clock inverters (CKINVDC)
whose metal and cut shapes are the same.

Run on R11's routed database (in a copy of R11's build tree, from d9f592c,
variant ``r11``), the ECO read hold 7.09 and 5.89 ps, setup 4.10 ps; the
repair swapped one buffer (``place8066``, BUFx2 L to SL), which took the
worst setup to 14.82 ps in the ECO session, and the stage wrote its
database without routing, in 339 s against R11's 2,235 s. That copy's
sign-off was killed for memory beside another run's router, so the two
opens that this left were first seen in R13.

With the fix, the ECO ran again on a copy of R13's routed database
(variant ``ecoprobe2``, outside the flow's make targets). It made the same
swap and dropped the wires of the 62 nets that end off their pins' access
points; the swapped buffer's two nets had no wire left to drop by then,
which points at the repair session (the swap or the incremental global
route around it) as what removed them. The router, at 12 threads, went
from 667 markers in its first pass through 121, 79, 4 and 4 to 0 in its
sixth, with no DRT-1231 and no unrouted net left; the router took 16.5 minutes (peak 39.8 GB) and the stage about 35
with its pin-access scan, and the session then read +14.82 ps
of setup on the route stage's parasitics. That database was not extracted
again nor given to the sign-off, so the two nets' routes have not been
judged; the next record run does that.

A first try of that run, before ``same_footprint`` left the Vt layers out,
took the swap for a resized cell and began a kept-wire route of 62 nets
whose wires end off their access points (R10's database had 71). It was
stopped in the router's first pass to free memory for another run, so that
route has no result.
