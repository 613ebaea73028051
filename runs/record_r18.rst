Run R18: srd on the mended sequencer
====================================

R18 is ``make signoff LEVEL=srd SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit f88b4af, uninterrupted, the first build of
``srd`` on 1.2's flow past global route and the first on the mended
sequencer (``abort_end.rst``). It started at 16:13 and ended at 21:40
(327 minutes). srd4's run R19 of the same commit ran beside it at
a lower priority up to its global route, and was held before its detailed
route, so that the two routes never met, and then stopped. R18's global
route and detailed route shared the machine with R19's placement, tree and
global route, which is why they took longer than R15's.

Stages
------

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
scan to     133 s     0.6 GB
power
place       422 s     1.5 GB
stitch      54 s      0.5 GB
repair      138 s     1.0 GB
tree        421 s     2.2 GB
global      3,028 s   3.5 GB
route
detailed    4,907 s   37.5 GB
route
ECO         4,919 s   42.1 GB
(2 rounds)
fill        43 s      1.5 GB
final       380 s     3.5 GB
==========  ========  ===========

The detailed router reported a peak of 37,570 MB and ended with 0
violations after five passes (30,886, 4,426, 3,153, 114 and 13 violations
before). The ECO's first round routed the changed nets with the other
wires kept and reported a router peak of 42,862 MB. Its second round read
the first round's extraction, changed nothing, and took 4.5 GB.

Figures along the flow
----------------------

==================  =========  ========  =====================================
Stage               Setup      Hold      Other
                    (ps)       (ps)
==================  =========  ========  =====================================
tree                +11.30     +13.17    R15: +15.70 / +9.95
global route        +10.93     +7.19     before repair -23.76 / +1.64 ps;
                                         822,304 um, 16.88%, no overflow; the
                                         second slew repair took hold from
                                         +16.01 to +7.19 ps
detailed route      +20.6      +4.43     extracted; hold at the fast corner
                                         alone in both modes; 0 markers; no
                                         slew or capacitance miss
ECO round 1         +20.58     +7.05     23 hold buffers; 44 nets dropped
                                         away from access points; routed to
                                         0 markers
ECO round 2         +20.59     +6.40     on round 1's extraction, fast
                                         corner alone (func; shift +7.26):
                                         unchanged
sign-off            +20.588    +4.756    SIGNOFF PASS, 28 passed; own checks
                                         0 failed; worst hold scan_in[4] to
                                         lane 0's ``scaled_line[213]`` SI
==================  =========  ========  =====================================

Clock tree
----------

The own clock reports on the final design, extracted:

=======  ======  ======  ==========  ==========  ==========
Clock    Corner  Sinks   Latest      Skew        R15
                         (ps)        (ps)        latest / skew
=======  ======  ======  ==========  ==========  ==========
clk_ch   slow    12,656  333.8       55.2        335.4 / 56.1
clk_ch   fast    12,656  234.8       51.8        233.0 / 50.5
clk_fab  slow    370     117.8       10.4        125.6 / 14.4
clk_fab  fast    370     83.5        10.0        91.5 / 15.3
=======  ======  ======  ==========  ==========  ==========

Hold buffers
------------

``make hold-buffers`` on the final design counts 3,301 hold buffers
(tree 2,980, global route 298, ECO 23), within the project's bound of
5,265; R15 had 2,718.

Abstract
--------

The abstract that ``write_abstract_lef`` writes of R18's floorplan
database (``2_6_power.odb``) is byte for byte the one it writes of a
floorplan built from commit f555b68 (release 1.1) on the same machine.
``tests/views/compare_lef.py`` finds R18's hand-off LEF equal to that
abstract in size (297.216 by 185.76 um), its 227 pins' names, directions
and shapes, and its obstruction layers. R15's hand-off LEF itself was not
on the machine, so it was not compared.

Sign-off
--------

The sign-off ended with::

    PASS  slack        42 of 42 items passed, 1673 s
    PASS  clocks       16 of 16 items passed, 2182 s
    PASS  ir           2 of 2 items passed, 2342 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed

=========================  ==============  ==============
Figure                     R18             R15 (1.1)
=========================  ==============  ==============
setup at SS                +20.588 ps      +14.064 ps
hold at FF, both modes     +4.756 ps       +7.091 ps
own hold check, fast       +6.40 / +7.26   +7.09 / +7.09
corner alone (func/shift)  ps              ps
clock slew                 45.2 ps         59.6 ps
power, workload at TT      68.55 mW        68.64 mW
IR drop                    1.83%           1.83%
cell area                  12,466.0 um2    12,403.3 um2
placed cells               89,714          89,066
wire length                672,701 um
=========================  ==============  ==============

The sign-off's worst hold, +4.756 ps from ``scan_in[4]`` to the SI pin of
lane 0's ``u_residual/scaled_line[213]``, is under the block's 5 ps hold
target, while the project's own check reads +6.40 ps at the fast corner
alone. The own check read the constraints before the SPEF, so the register
that the port's budget counts from was chosen from unloaded wires and
launched 1.64 ps later than the sign-off's, and the ECO's 6.5 ps trigger
did not fire. Probe H1 (``hold_reference.rst``) found the cause, and
b0d97e2 reads the wires first, after which the check reads +4.76 ps on this
database and fails. R18 itself is unchanged, and this miss of the 5 ps
target stays open until srd is routed again.

What was not run
----------------

No release run of f88b4af was made, and srd4 was not routed on the
mended RTL.

The layout picture of R18's final database is ``layout_r18.png`` (``make
picture``).
