Run R22: srd4 on the mended sequencer, wires read before the constraints
========================================================================

R22 is srd4's record run on the mended sequencer of f88b4af
(``abort_end.rst``) and the flow of b0d97e2, whose routed sessions read the
extracted wires before the constraints (``hold_reference.rst``). It ran in
two parts in one fresh clone:

- ``make grt LEVEL=srd4`` at commit 1e3da5b, from 05:04 to 07:07, beside
  R21 at a lower priority (``record_r21.rst``, last section);
- ``make signoff LEVEL=srd4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in
  the same checkout, moved to commit cd14eab, alone on the machine, from
  11:10 to 16:31 (321 minutes). Commit cd14eab changes only documents and run records
  after 1e3da5b, so every stage's inputs are the same, and the stages are
  content-hashed: the second part started at the detailed route.

Stages
------

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
scan to     137 s     0.7 GB
power
place       642 s     1.8 GB
stitch      55 s      0.6 GB
repair      183 s     1.2 GB
tree        585 s     2.5 GB
global      5,202 s   4.1 GB
route
detailed    6,758 s   43.9 GB
route
ECO         4,412 s   46.7 GB
(2 rounds)
fill        32 s      1.7 GB
final       317 s     4.1 GB
==========  ========  ===========

The stages up to the global route ran beside R21, at a lower priority,
so their times are longer than R20's alone (place 642 s against 538 s).
The ECO's peak is that
of its first round (48,925,548 kB, of which up to 3.9 GB was in the swap
file). The detailed router's five passes left 38,868, 6,056, 4,161, 144 and
0 violations, as in R20, in 101 minutes (R20: 101), with a peak of
44,912 MB (R20: 45,521 MB). The ECO's router routed its changes with the other wires kept
in 41 minutes (741, 185, 99, 1, 1 and 0 violations) and reported a peak of
47,779 MB. The machine's free memory came within 0.5 GB of zero during the
ECO: srd4's ECO does not fit the machine's 47 GB without the swap file.

Figures along the flow
----------------------

==================  =========  ========  =====================================
Stage               Setup      Hold      Other
                    (ps)       (ps)
==================  =========  ========  =====================================
tree                +28.88     +13.39    as R20
global route        +10.68     +13.21    as R20; before repair -262.84 /
                                         +2.95; 1,024,031 um, no overflow
detailed route      +17.8      -6.02     extracted; hold at the fast corner
                                         alone, func mode (shift +6.18), in
                                         the sign-off's order; -3.71 with
                                         both corners; 0 markers; 3 slew
                                         misses; as R20
ECO round 1         +17.82     +7.00     one Vt swap for the slew misses,
                                         eight hold buffers by the repair and
                                         one ahead of
                                         ``u_update/gain[58][9]`` SI (+4.26 ps
                                         after the repair); 18 nets with
                                         other pins and 80 wires off access
                                         points routed again, 0 markers; as
                                         R20
ECO round 2         +17.93     +6.93     on round 1's extraction, fast corner
                                         alone, func and shift: unchanged
final               +17.93     +6.93     both corners loaded, extracted
sign-off            +17.933    +6.926    SIGNOFF PASS, 27 passed; own checks
                                         0 failed; worst hold
                                         ``u_capture/write_samples[26]`` to
                                         sample bank 1, both modes
==================  =========  ========  =====================================

R22 repeats R20 (b0d97e2) at every stage that both ran: the same slacks
after the tree, the global route, the detailed route and both ECO rounds,
and the same router counts, but for one more pass of the ECO's router at
one violation, which R20's record does not list.

Clock tree
----------

The own clock reports on the final design, extracted:

=======  ======  ======  ==========  ==========  ==========  ==========
Clock    Corner  Sinks   Earliest    Latest      Skew        R17
                         (ps)        (ps)        (ps)        latest / skew
=======  ======  ======  ==========  ==========  ==========  ==========
clk_ch   slow    15,789  283.3       329.5       46.2        327.2 / 42.0
clk_ch   fast    15,789  182.5       226.7       44.2        225.5 / 41.4
clk_fab  slow    370     120.0       125.5       5.5         129.8 / 6.2
clk_fab  fast    370     79.2        84.7        5.4         88.3 / 6.3
=======  ======  ======  ==========  ==========  ==========  ==========

Hold buffers
------------

``make hold-buffers`` on the final design counts 3,094 hold buffers (tree
2,762, global route 323, ECO 9); R17 had 2,533:

=====================  ======  ======
Class                  R22     R17
=====================  ======  ======
SRAM pin               1,162   761
port                   232     178
fabric clock           4       2
functional clk_ch      765     661
scan hop               931     931
total                  3,094   2,533
=====================  ======  ======

Own checks
----------

The project's own checks on the final design ran beside the sign-off and
passed (0 failed): the scan shift (16 of 16 chains), the four-state reset
check on the final netlist, the clock, utilization and Vt targets, and the
view check (28 passed) with its self-test (6 of 6 damaged copies refused).
The hold at the fast corner alone, in both modes, is the ECO's second
round's reading above (+6.93 ps).

Sign-off
--------

The sign-off ended with::

    PASS  slack        42 of 42 items passed, 3324 s
    PASS  ir           2 of 2 items passed, 5052 s
    PASS  clocks       16 of 16 items passed, 5560 s
    PASS  routing      6 of 6 items passed, 6528 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srd4: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks passed

As in R21, the sign-off's lock check had no copy of the locked limits
beside this checkout and reported itself not applicable; R17 counted 28
passed with it. The run read the committed ``signoff/srd4.limits.toml``.
The record group wrote srd4's 16 figures to ``runs/signoff.csv``, which
the commit after this record holds.

=========================  ==============  ==============
Figure                     R22             R17 (before the
                                           mend)
=========================  ==============  ==============
setup at SS                +17.933 ps      +10.251 ps
hold at FF, both modes     +6.926 ps       +7.278 ps
clock latency, SS          280.4 ps        278.2 ps
clock skew                 43.4 ps         39.6 ps
clock slew, TT (limit 60)  56.25 ps        45.8 ps
port skew                  20.7 ps         11.2 ps
power, workload at TT      71.88 mW        71.75 mW
IR drop                    2.40%           2.40%
cell area                  15,579.2 um2    15,564.7 um2
placed cells               111,486         110,958
wire length                835,161 um      826,362 um
router violations          0               0
=========================  ==============  ==============

The sign-off's hold at FF is +6.926 ps in both modes, 1.926 ps above the
block's 5 ps target, and equals the ECO's reading at the fast corner alone
(+6.93 ps). The three worst ``clk_ch`` hold paths of its func-mode report
at FF end at sample bank 1's data input (+6.9 ps), at a lane 2
``u_front`` stored sample (+7.1 ps) and, from ``scan_in[8]``, at lane 0's
``u_output/history[2]`` (+7.3 ps). The worst clock-pin slew, 56.25 ps at
``gen_lane[0].u_lane/u_residual/gradient_term[2]``, is 3.75 ps under the
limit and 10.45 ps above R17's; why that leaf's slew rose was not read
for this record. The worst drop is on VSS at sample bank 1's map SRAM.

What was not run
----------------

No release run of srd4 or srd was made on this flow.

The layout picture of R22's final database is ``layout_r22.png`` (``make
picture LEVEL=srd4``).
