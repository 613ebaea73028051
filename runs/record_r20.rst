Run R20: srd4 on the mended sequencer
=====================================

R20 is ``make signoff LEVEL=srd4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit b0d97e2, alone on the machine and
uninterrupted. It is srd4's first run on the mended sequencer of f88b4af
(``abort_end.rst``) that reaches detailed routing, and the first run of
any level whose routed sessions read the extracted wires before the
constraints (``hold_reference.rst``). It started at 22:41 and was stopped at 04:24, after its final stage and
hand-off views, while it wrote the clock reports, before its sign-off, at
the end of the working session. A start of the
same run on commit 79373db, twelve minutes earlier, was stopped in
synthesis when probe H1 found the order of wires and constraints, so that
srd4 would be built with the fix.

Stages
------

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
scan to     111 s     0.7 GB
power
place       538 s     1.8 GB
stitch      42 s      0.6 GB
repair      180 s     1.2 GB
tree        567 s     2.5 GB
global      5,444 s   4.1 GB
route
detailed    6,680 s   44.5 GB
route
ECO         4,892 s   46.6 GB
(2 rounds)
fill        29 s      1.7 GB
final       348 s     4.1 GB
==========  ========  ===========

Global route took 1,974 s for the route itself (with extra iterations to
remove overflow), 1,862 s for the slew repair, 130 s for setup repair,
566 s for hold repair, 613 s for the second slew repair, 116 s for the
last setup repair and 41 s for antennas. R17 took 2,275 s for the whole
stage, with 948 s of slew repair. The detailed router's five passes left
38,868, 6,056, 4,161, 144 and 0 violations, in 101 minutes (R17: 43), with
a peak of 45,521 MB; the stage peaked at 44.5 GB with nothing else
running.

The ECO's first round routed its changes with the other wires kept in 47
minutes to 0 markers (741, 185, 99, 1 and 0 violations), and its router
reported a peak of 47,724 MB. The machine's free memory reached zero and
up to 5.1 GB went to the swap file; the ECO of srd4 does not fit the
machine's 47 GB without it. The second round read the first round's
extraction, changed nothing, and took 2.9 GB.

Figures along the flow
----------------------

==================  =========  ========  =====================================
Stage               Setup      Hold      Other
                    (ps)       (ps)
==================  =========  ========  =====================================
tree                +28.88     +13.39    before repair -60.90 / -64.72
global route        +10.68     +13.21    before repair -262.84 / +2.95 (slew
                                         misses); 1,024,031 um, 18.19%, no
                                         overflow; R19 (f88b4af) gave the same
                                         two slacks
detailed route      +17.8      -6.02     extracted; hold at the fast corner
                                         alone, func mode (shift +6.18), on
                                         ``gen_lane[0].u_lane/u_output/history[2]``
                                         SI; -3.7 ps with both corners; 0
                                         markers; 3 slew misses
ECO round 1         +17.9      +6.93     eight BUFx2 from the hold repair and
                                         one ahead of ``u_update/gain[58][9]``
                                         SI (left at +4.26 ps), one Vt swap for
                                         a slew miss; 18 nets with other pins
                                         and 80 wires off access points routed
                                         again, 0 markers
ECO round 2         +17.93     +6.93     on round 1's extraction, fast corner
                                         alone, both modes: unchanged
final               +17.93     +6.93     both corners loaded, extracted
==================  =========  ========  =====================================

The routed hold of R17 read +1.82 ps, with the constraints read before the
wires. R20 reads -6.02 ps, in the sign-off's order. Five endpoints read
under the 5 ps target: four scan-in (``SI``) pins and the ``D`` pin of
``u_capture/beat_sample[4]``.

The ECO's hold repair brought the fast corner alone from -6.02 to +6.93
ps, above the 5 ps target, with setup at +17.9 ps, above the 10 ps target.

What was not run
----------------

The sign-off, the project's own checks on the final design, the hold
buffer count and the layout picture did not run, so R20 has no verdict,
no record rows and no picture, and srd4's record rows in
``signoff.csv`` are still R17's, of the RTL before the mend. The stages
are content-hashed, so a ``make signoff`` of the same commit in R20's
checkout would run only the clock reports, the picture, the own checks and the
sign-off, if that build folder is still on the machine.
