Record run R16 of srd4
======================

R16 is ``make signoff LEVEL=srd4 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 654a13e with
``build/`` empty, started at 22:11 and run without a stop. It is the first
whole build of srd4, the RTL of fba9837 at four lanes.

Repeatability
-------------

R16's ``3_3_repair.odb`` (34d425122de3) equals the placed design that the
exploratory build of the same flow wrote in another checkout, and its
``4_1_cts.odb`` (6e01a7074b0e) equals the tree that trial T2 of
``tree_srd4.rst`` wrote there. Its stages after the tree have not been run
a second time; the release run will compare the final database.

Stages
------

Each stage's time is from ``make``, its peak resident memory from GNU
time at the end of its log. The machine has 15 cores and 47 GB.

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
synthesis   not       not logged
            timed
scan to     48 s      0.7 GB
power
place       261 s     1.8 GB
stitch      25 s      0.6 GB
repair      96 s      1.2 GB
tree        312 s     2.6 GB
global      2,448 s   4.1 GB
route
detailed    3,009 s   43.9 GB
route
ECO         1,881 s   46.5 GB
fill        21 s      1.7 GB
final       208 s     4.1 GB
==========  ========  ===========

Global route's steps took 390 s (route), 1,071 s (slew repair), 70 s
(setup repair), 370 s (hold repair), 382 s (second slew repair), 80 s
(last setup repair) and 19 s (antennas).

The detailed router reported a peak of 44,959 MB (first pass 42,187 MB),
and its five passes ended with 0 violations in 45 minutes. The ECO's
router went higher: the machine's memory was full, and 159 MB went to a
16 GB swap file that had been added to the machine by hand during the
route, outside the project. Without it the run would have depended on
the kernel's reclaim alone; srd4's route does not fit with room (README,
open points).

Figures along the flow
----------------------

==================  =========  ========  =====================================
Stage               Setup      Hold      Other
                    (ps)       (ps)
==================  =========  ========  =====================================
tree                +8.84      +13.34    36,184 cells mirrored; 33,887 at
                                         placement repair
global route        +10.15     +8.79     before repair -65.76 / -11.05 ps;
                                         1,019,878 um, 18.14%, no overflow
detailed route      +19.91     -3.70     extracted; 0 markers
ECO                 +19.91     +7.02     148 cells new, resized or moved (hold
                                         buffers), 0 Vt swaps, 295 nets, 59
                                         wires dropped away from access
                                         points, routed to 0 markers
==================  =========  ========  =====================================

Hold buffers of the final design (``make hold-buffers``): 3,848, of which
3,327 from the tree stage, 373 from global route and 148 from the ECO;
by class 1,634 SRAM pin, 190 port, 1 fabric clock, 999 functional
``clk_ch`` and 1,024 scan hop (srd's R15: 2,718).

The project's own checks
------------------------

Three of the own checks failed:

- ``clk_ch``'s insertion delay at SS is 355.6 ps (limit 350 ps); at FF
  263.6 ps. Skew is 65.3 ps at SS and 69.3 ps at FF (limit 80 ps). The
  routed tree has a lower mean than the tree stage estimated (315.9 ps
  against 332.8 ps) and a wider spread (290.3 to 355.6 ps against 315.6
  to 356.8 ps); ``tree_srd4.rst`` had expected about 346 ps.
- Hold in func mode at the fast corner alone is +3.26 ps
  (``u_llr_out/g_fifo[2].fifo_entry[73]``), against the 5 ps target,
  where the ECO read +7.02 ps after its repair; shift mode passed.
- The view check stopped on ``designs/rtl/srd_pkg.sv``: it took the
  design file's paths from the design file's own folder, where the
  sign-off takes them from the project's root. The checker now counts
  from the root (commit after R16); run by hand on R16's hand-off views
  it passed 28 of 28, and its self-test refused all 6 damaged copies.

Scan shift (16 of 16 chains), the four-state reset check on the final
netlist (18 of 18), the fast corner's clock report, utilization and Vt,
shift-mode hold and the hold-buffer count passed. The abstract is 314.928
x 196.830 um.

Sign-off
--------

The sign-off had not ended when this record was written (01:31, 200
minutes after the start); the groups that had ended were: N/A frozen; N/A rebuilt; PASS lock; PASS size; PASS structure; PASS design; PASS bench; N/A antenna; PASS coverage; PASS equiv; PASS rtl; PASS mutants; PASS grid; PASS gatesim; PASS placement; PASS crossings; PASS lvs; PASS drc; PASS macros; PASS electrical; PASS parasitics; PASS slack; PASS corners; PASS power; PASS exceptions; PASS constrained; FAIL clocks; PASS sdc;

The clocks group failed: clock-pin slew at the typical corner reached
61.953 ps (limit 60 ps) at ``gen_lane[0].u_lane/u_scale/input_sample[2]``,
2 of 16,151 pins over, in both modes. These are registers of lane 0's
``u_scale`` at the far end of the lane-0 leaf that the tree stage already
read at 54 ps (``tree_srd4.rst``, T0), among the 17 registers that the
far-register move left on a far leaf because no leaf of their tree lay
within 30 um. R16 is therefore not a record that a release can rest on,
and its record rows were not committed.

Why the ECO read hold 4 ps too high
-----------------------------------

On R16's routed database and extraction, the func-mode path into
``u_llr_out/g_fifo[2].fifo_entry[73]`` (launched by lane 2's
``u_output/collected[13]``) read +3.54 ps at the fast corner, alike with
the fast corner alone and with both corners loaded. A scratch session that
repeated the ECO's steps on that database read it at +3.54 ps after
``global_route -start_incremental`` and after ``repair_design``, and at
+8.36 ps after the first ``repair_timing -hold``. The repair had not
changed the path: R16's final netlist holds the same cells and nets on it.
But after the repair the session timed the launching register's output
net at 6.22 fF, where the extraction gives 4.78 fF, so the path's launch
read 3.5 ps slower in the session only; the repair had left that net with
an estimate in place of its extracted wires. The final extraction read +3.26 ps.

The ECO now runs in rounds (commit 76bd148): a round that changes the
design extracts its result, and the next round judges hold at the fast
corner alone on that extraction and repairs again if it is below the
trigger; the stage stops after a round that changes nothing, or after three.
Round 2 run by hand on R16's ECO database (with R16's final extraction in
place of the round's own) read +3.26 ps in func mode and +6.42 ps in shift
mode, and its repair added 10 hold buffers, all in ``u_capture``; round 3
then read +3.17 ps on the same endpoint: the repair had again counted it as
mended. Rounds alone do not mend such an endpoint.

So the repair is followed by a check on the extraction (commit
584651f): the session reads the extraction again, which restores every net
that the repair left as it was, and puts a BUFx2 ahead of each hold
endpoint still under the 7 ps repair margin whose setup slack leaves room
for it. On R16's routed database, round 1 with this step (stopped by hand
before routing) found two such endpoints, ``fifo_entry[73]`` at +3.54 ps
(setup +163.5 ps) and ``gen_bank[1].u_sample_bank/u_ram/wd_in[1]`` at
+6.88 ps (setup +512.5 ps), and buffered both; a scratch session with the
same step read them at +14.9 and +33.8 ps after the buffers, without
extracted wires for the new nets. The rounds stay, and judge each round's
result on its extraction.
