Wire estimates against extraction
=================================

The flow repairs timing on estimated wires twice: the tree stage on the
placement estimate, and global route on the estimate from its routes.
Release 1.0 (run R10) set both hold margins for the class of path that lost
most between estimate and extraction, and applied them to every path. This
record measures the error of each estimate on R10's final database and
derives the margins and layer figures that 1.1 uses.

How it was measured
-------------------

``make correlation`` runs ``flow/scripts/correlate.tcl`` once for each
corner, with that corner's libraries alone, as the sign-off reads them. It
times every endpoint (40,719) and every register and SRAM clock pin
(13,030) of R10's ``6_final.odb`` under four wire models in turn, then
under the extracted ``6_final.spef``, and names the start and clocks of each
endpoint under 40 ps of hold slack. ``flow/scripts/correlate.py`` compares
the models with extraction, and stops with a FAIL line on a missing or
unreadable table (tried on a copy without the fast corner's extraction). The run recorded here is that script on R10's
build tree, at commit 0075481 (``summary.txt`` in
``build/flow/<variant>/reports/correlation``).

==========================  ==============================================
Model                       Wires
==========================  ==============================================
placement                   placement estimate, as the tree stage
global                      global route with the platform's layer figures
calibrated                  global route with ``layer_rc.tcl``
calibrated_placement        placement estimate with the fitted means
==========================  ==============================================

The global route in these sessions is a fresh one of the final netlist, so
the global-route figures belong to that netlist and not to R10's global
route stage.

Layer figures
-------------

``flow/scripts/rc_fit.py`` (``make rc-fit``) reads the routed length of
each net per layer from the final DEF and its summed resistance and total
capacitance from the SPEF, takes the vias' resistance off, and fits
resistance and capacitance per micron for each layer by least squares. On
R10 (21,118 signal nets over 5 um, 577,832 um):

======  =========  ======  ===========  ============  =============  ==============
Layer   Length     Share   C fitted     C platform    R fitted       R platform
        (um)               (fF/um)      (fF/um)       (ohm/um)       (ohm/um)
======  =========  ======  ===========  ============  =============  ==============
M2      137,437    23.8%   0.168        0.185         30.5           46.2
M3      169,308    29.3%   0.160        0.154         32.1           36.3
M4      144,134    24.9%   0.178        0.189         18.1           20.3
M5      41,124     7.1%    0.188        0.172         19.0           19.3
M6      77,424     13.4%   0.175        0.176         11.9           11.9
M7      8,406      1.5%    0.188        0.147         12.5           12.5
======  =========  ======  ===========  ============  =============  ==============

The fit leaves an rms error of 0.96 fF on a mean of 4.64 fF per net and 11
ohm on a mean of 666 ohm. The platform's M2 resistance is half as high
again as this design's M2 wires extract. The clock nets (553, 25,912 um)
fit to 0.149 fF/um and 27.3 ohm/um on average, with two thirds of their
length on M2 and M3 at the leaves.

Error before and after
----------------------

Errors are estimate minus extraction, in ps. A positive hold error means
that the estimate promised more hold slack than the extracted wires give.
The worst 1,000 endpoints are those of extraction together with those of the
estimate.

=====================  ======  =============  ============  ============  =============
Check                  Corner  placement      global        calibrated    calibrated
                                                                          placement
=====================  ======  =============  ============  ============  =============
setup, worst 1,000     slow    -32.5 / 28.0   -51.1 / 23.0  -31.1 / 21.0  -18.0 / 25.6
hold, worst 1,000      fast    +1.3 / 3.5     +1.8 / 2.9    +1.9 / 2.7    -0.9 / 5.0
clock arrival          slow    +19.9 / 4.6    +37.3 / 4.9   +29.2 / 4.5   +26.2 / 5.4
clock arrival          fast    +10.3 / 4.0    +25.3 / 3.3   +17.6 / 3.0   +21.6 / 4.5
=====================  ======  =============  ============  ============  =============

Each cell gives the mean and the standard deviation. With the fitted layers
the global-route estimate is closer to extraction on average in every row,
but its optimistic tail for setup grows: the worst endpoint at the slow
corner reads 42 ps more slack than extracted, against 16 ps with the
platform's figures, and a dozen of the update unit's gain registers read
24 to 42 ps too much. The fit is per micron of routed wire. The estimate's
routes have fewer vias and jogs than the router's, so lower figures per
micron make it faster than the routed wire, where the platform's higher
figures had made up for them.

Trial T1 (below) used the fitted layers at global route. Its global route
repaired setup to +14.2 ps, and the routed and extracted design read
-24.5 ps at the slow corner on lane 0's branch-metric to add-compare-select
path (launch clock 296 ps, capture 246 ps). The flow therefore keeps the
platform's figures for both estimates, and ``flow/scripts/layer_rc.tcl``
holds the fit for the correlation only. The fitted means made the
placement estimate's hold error wider too.

Hold error by class
-------------------

Hold repair leaves an endpoint with an estimated slack just over its
margin, so the error that matters is that of endpoints whose estimate lies
there. For endpoints under 40 ps extracted whose estimate lies within 10
to 22 ps, at the fast corner:

===========================  ======  ===============  ===============  ===============
Class                        Count   placement        global           calibrated
                                     (max / margin)   (max / margin)   (max / margin)
===========================  ======  ===============  ===============  ===============
scan hop, same leaf          3,174   4.8 / 9.8        5.9 / 10.9       5.8 / 10.8
scan hop, between leaves     2,441   10.3 / 15.3      11.7 / 16.7      11.0 / 16.0
functional, same leaf        961     5.3 / 10.3       7.3 / 12.3       7.0 / 12.0
functional, between leaves   449     9.5 / 14.5       11.3 / 16.3      12.0 / 17.0
SRAM pin                     179     8.1 / 13.1       8.9 / 13.9       8.9 / 13.9
fabric clock                 183     7.8 / 12.8       6.7 / 11.7       7.3 / 12.3
===========================  ======  ===============  ===============  ===============

The margin is the 5 ps target plus the worst error. No port endpoint lay in
that window. Same-leaf paths have a standard deviation of 0.8 ps, paths
between leaves about 3 ps. Splitting each endpoint's error into launch
clock, capture clock and data shows why: on the 7,224 scan and functional
endpoints of that window the global-route estimate's error correlates with
its skew error at 0.91, and its data paths alone err by at most 8.1 ps
(standard deviation 0.9 ps).
The estimate gets the skew between two registers on one leaf net right,
and misjudges the skew between leaves.

What 1.1 takes from this
------------------------

- Hold is repaired by class: every path to a same-leaf margin, then every
  path except those within one leaf net to the wider margin
  (``repair_hold_by_class`` in ``flow/scripts/settings.tcl``), 12 and
  15 ps at the tree and 13 and 16 ps at global route. The wider margins
  are 1.0's, which R10's extracted hold of +7.09 ps confirms. SRAM pins,
  ports and the fabric clock's paths between leaves take the wider margin.
- The tree stage reorders each scan chain leaf by leaf, so that most scan
  hops fall into the same-leaf class. On R10's placement, hops between
  leaves fall from 7,818 to 777 of 13,000.
- Both estimates keep the platform's layer figures (above).

Trial T1
--------

T1 ran the tree, global route and detailed route stages of commit 0075481
(chains by leaf, hold by class at 12/15 and 12/16 ps, fitted layers at
global route) from R10's placed database, at 4 to 12 threads, without the
fanout bound that placement repair has since.

=================  ==============  ==============
Figure             R10             T1
=================  ==============  ==============
hold buffers,      8,245           2,323
tree stage
hold buffers,      2,284           209
global route
global route       35.5 min        21.0 min
stage time
setup at global    +5.0 ps         +14.2 ps
route (estimate)
routed setup,      +10.6 ps        -24.5 ps
SS, extracted
routed hold, FF,   +6.5 ps (both   +5.42 ps func,
extracted          corners)        +5.60 ps shift
routed slew and    29 slew         none
capacitance        misses (27 at
                   one buffer)
=================  ==============  ==============

The routed figures are from the route stage's SPEF with the sign-off's
constraints, each corner alone (``hold_margin.tcl`` for hold), where
R10's are the flow's own readings with both corners loaded, about 1 ps
under the fast corner alone for hold. The hold
classes held the 5 ps target with 2,532 hold buffers in place of 10,529.
The setup miss is the fitted layers' (above).

Not measured here: the error on a design built with the adopted changes,
which the runs of 1.1 give, and the error at the slow corner's hold, which
is far from any limit.
