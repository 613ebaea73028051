Run R21: srd on the mended sequencer, wires read before the constraints
=======================================================================

R21 is ``make signoff LEVEL=srd SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 1e3da5b, uninterrupted. Commit 1e3da5b holds
the mended sequencer of f88b4af (``abort_end.rst``) and the flow of
b0d97e2, whose routed sessions read the extracted wires before the
constraints (``hold_reference.rst``); the commits after b0d97e2 change only
documents and run records. It started at 05:04 and ended at 09:58
(294 minutes). srd4's run R22 of the same commit ran beside it, at a
lower priority, up to the end of its global route (05:04 to 07:07), so
that R22 had ended before R21's detailed route reached its peak.

Stages
------

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
scan to     141 s     0.6 GB
power
place       490 s     1.5 GB
stitch      60 s      0.5 GB
repair      135 s     1.0 GB
tree        494 s     2.2 GB
global      2,764 s   3.5 GB
route
detailed    4,729 s   37.9 GB
route
ECO         3,227 s   43.5 GB
(2 rounds)
fill        29 s      1.5 GB
final       245 s     3.5 GB
==========  ========  ===========

Up to the detailed route, R21 repeats R18 (f88b4af): the same slacks at the
tree (+11.30 / +13.17 ps) and at global route (-23.76 / +1.64 ps before
repair, +10.93 / +7.19 ps after; 822,304 um, 16.88%, no overflow), and
the same router passes (30,886, 4,426, 3,153, 114, 13 and 0 violations).
The detailed router reported a peak of 38,767 MB (R18: 37,570 MB).

The ECO's first round added the hold buffers and routed the changed nets
with the other wires kept, in four passes (346, 150, 83 and 0
violations), and its router reported a peak of 42,435 MB. Its second round
read the first round's extraction, changed nothing, and took 2.4 GB.

Figures along the flow
----------------------

==================  =========  ========  =====================================
Stage               Setup      Hold      Other
                    (ps)       (ps)
==================  =========  ========  =====================================
tree                +11.30     +13.17    as R18
global route        +10.93     +7.19     as R18
detailed route      +20.58     +3.02     extracted; hold at the fast corner
                                         alone, func mode (shift +4.43), in
                                         the sign-off's order; 0 markers; no
                                         slew or capacitance miss
ECO round 1         +20.58     +7.05     hold repair to the 7 ps margin:
                                         25 endpoints; ``make hold-buffers``
                                         counts 25 new buffers (the repair's
                                         message counts 15 inserted); 50
                                         nets with other pins and 44 wires
                                         off access points routed again, 0
                                         markers
ECO round 2         +20.59     +7.26     on round 1's extraction, fast corner
                                         alone, func and shift: unchanged
final               +20.59     +7.26     both corners loaded, extracted
sign-off            +20.588    +7.265    SIGNOFF PASS, 27 passed; own checks
                                         0 failed; worst hold
                                         ``u_capture/write_samples[110]`` to
                                         sample bank 1's ``wd_in[110]``, both
                                         modes
==================  =========  ========  =====================================

R18's ECO read the same routed design at +4.43 ps in both modes, with the
constraints read before the wires, and its 6.5 ps trigger repaired it.
R21 reads the func mode at +3.02 ps, in the sign-off's order, 1.41 ps
lower, and the ECO repairs it with the 5 ps target as its trigger.

Clock tree
----------

The own clock reports on the final design, extracted:

=======  ======  ======  ==========  ==========  ==========
Clock    Corner  Sinks   Latest      Skew        R18
                         (ps)        (ps)        latest / skew
=======  ======  ======  ==========  ==========  ==========
clk_ch   slow    12,656  333.8       55.2        333.8 / 55.2
clk_ch   fast    12,656  234.8       51.8        234.8 / 51.8
clk_fab  slow    370     117.8       10.4        117.8 / 10.4
clk_fab  fast    370     83.5        10.0        83.5 / 10.0
=======  ======  ======  ==========  ==========  ==========

Hold buffers
------------

``make hold-buffers`` on the final design counts 3,303 hold buffers
(tree 2,980, global route 298, ECO 25), within the project's bound of
5,265; R18 had 3,301.

Abstract
--------

``tests/views/compare_lef.py`` finds R21's hand-off LEF equal to the
abstract that ``write_abstract_lef`` writes of R21's floorplan database
(``2_6_power.odb``) in size (297.216 by 185.76 um), its 227 pins' names,
directions and shapes, and its obstructions on 15 layers. It also equals,
by the same script, the LEF that ``views.tcl`` wrote of R18's final
database in probe H1 (``hold_reference.rst``); R18's hand-off LEF equals
the abstract of release 1.1's floorplan (``record_r18.rst``).

Sign-off
--------

The sign-off ended with::

    PASS  slack        42 of 42 items passed, 1740 s
    PASS  clocks       16 of 16 items passed, 2187 s
    PASS  ir           2 of 2 items passed, 2901 s
    PASS  routing      6 of 6 items passed, 3872 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks passed

R18 counted 28 passed, one more: the sign-off's lock check, which
compares the committed limits with a copy kept outside the checkout, had
that copy beside R18's checkout and none beside R21's, and reported itself
not applicable. Both runs read the committed ``signoff/srd.limits.toml``.

=========================  ==============  ==============
Figure                     R21             R18
=========================  ==============  ==============
setup at SS                +20.588 ps      +20.588 ps
hold at FF, both modes     +7.265 ps       +4.756 ps
own hold check, fast       +7.26 / +7.26   +6.40 / +7.26
corner alone (func/shift)  ps              ps
clock slew                 45.2 ps         45.2 ps
power, workload at TT      68.55 mW        68.55 mW
IR drop                    1.83%           1.83%
cell area                  12,466.1 um2    12,466.0 um2
placed cells               89,716          89,714
wire length                672,701 um      672,701 um
=========================  ==============  ==============

The sign-off's hold at FF is +7.265 ps in both modes, 2.265 ps above the
block's 5 ps target, and the own check at the fast corner alone reads
+7.26 ps, the same within its rounding. The five worst ``clk_ch`` hold
paths of the sign-off's func-mode report at FF are all data inputs of
sample bank 1 (+7.3 to +7.4 ps); R18's worst path, from ``scan_in[4]``,
is not among them. R21 keeps R18's setup, clock figures, power and drop.

R22: srd4 to global route
-------------------------

R22 is ``make grt LEVEL=srd4`` in a fresh clone of 1e3da5b, beside R21 at
a lower priority, from 05:04 to 07:07. It gave the tree's +28.88 / +13.39
ps and, at global route, -262.84 / +2.95 ps before repair and +10.68 /
+13.21 ps after, on 1,024,031 um of wire with no overflow: R20's figures
(b0d97e2) at both stages. Its global route took 5,202 s (1,949 s for the
route itself, 1,682 s for the slew repair) and peaked at 4.1 GB. It was
not routed, since srd4's detailed route (44.5 GB in R20) does not fit
beside srd's; the stages are content-hashed, so ``make signoff
LEVEL=srd4`` in the same checkout starts at the detailed route while
that build folder is on the machine.

What was not run
----------------

No release run of 1e3da5b was made, and srd4 was not routed on this
commit (R22, above).

The layout picture of R21's final database is ``layout_r21.png`` (``make
picture``).
