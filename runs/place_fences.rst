Lane fences at global placement (trial L1)
==========================================

Run R10 placed each lane in two or three pieces. Lane 0 lay at the west
edge, at the east edge and between the macros, lanes 1 and 2 interleaved
in the north (``placement.png``), and R10's worst setup path ran inside
lane 0, from a branch metric register to an add-compare-select register.
Trial L1 keeps each lane in one piece during global placement and judges
the result at global route.

Change
------

``place.tcl`` gives each lane (module ``srd_lane``) a region and a group
in the database before ``global_placement``, which places the members of
a group inside its region and every other cell outside all regions. The
columns stand side by side in the band above the macro row, lane 0 in the
west. They leave 8 um above the row's halo for the crossbar, 13.6 um
along the north edge, 12 um at the west edge, 16 um at the east edge and
9 um between lanes::

    Fence gen_lane[0].u_lane: 14.148 98.550 to 96.444 170.100 um, 15918 cells, 2361.2 of 5888.3 um2 (40.1%)
    Fence gen_lane[1].u_lane: 105.462 98.550 to 187.758 170.100 um, 15948 cells, 2365.5 of 5888.3 um2 (40.2%)
    Fence gen_lane[2].u_lane: 196.776 98.550 to 279.072 170.100 um, 15948 cells, 2365.5 of 5888.3 um2 (40.2%)

The regions are removed after global placement, so repair, the tree and
global route are unchanged. The change is kept as ``place_fences.patch``
(``git apply runs/place_fences.patch`` on commit 82fa190), since the flow
does not use it. The trial started from R10's
``2_6_power.odb`` and ran ``place``, ``stitch``, ``repair``, ``cts`` and
``grt`` at NUM_CORES 4 (R10 used 8), on a machine shared with other
OpenROAD runs.

Result
------

The lanes stay in their columns. After repair 98.7%, 99.2% and 97.1% of
the cells of lanes 0 to 2 lie in their columns (R10: 25.0% and 12.5% for
lanes 1 and 2 in the same columns). The picture is
``placement_fences.png``. The update unit fills the gaps between the
columns, the strip above the row and channel C, and the output unit
spreads along the north edge.

Every other figure is worse. Global placement ended at 581,568 um of
HPWL (R10: 479,301 um), with a routability overflow of 78.6 (R10: 11.1).
Global route needed 1,044,750 um, 23% more than R10, with more use of
every layer, above all M5 (14.7% against 6.7%) and M7::

    [INFO GRT-0018] Total wirelength: 1044750 um
    At global route, before repair
    worst slack max -485.64

After the stage's repairs the design misses setup and slew::

    At global route, after repair
    Design area 26082 um^2 49% utilization.
    worst slack max -147.73
    worst slack min 15.17
    tns max -1145.48

Forty loads miss the 320 ps slew limit, 39 of them on one net of the
update unit (``u_update/net13638``, up to 460 ps) and one in the
crossbar. The worst setup path runs from the crossbar's bank 3 fetch
register through a long wire (224 ps in one OA21x2) into the word buffer
of lane 2's front end. The crossbar is placed in channel C and reaches
the east column only across 100 um.

===============================================  ==================  ==================
Figure                                           R10                 L1 (fences)
===============================================  ==================  ==================
HPWL at the end of global placement              479,301 um          581,568 um
routability overflow, global placement           11.1, 507 tiles     78.6, 2,087 tiles
timing-driven area, global placement             +382.1 um2          +433.7 um2
repair: long-wire buffers, setup                 749, +15.1 ps       1,311, +10.5 ps
tree: setup after tree, after repair             -7.8, +15.8 ps      -13.8, +10.1 ps
tree: hold buffers, hold after repair            8,245, +8.5 ps      6,536, +9.8 ps
global route wire length                         849,952 um          1,044,750 um
global route overflow                            0                   0
global route extra iterations                    11                  15
setup before repair                              -24.1 ps            -485.6 ps
buffers on slews and long wires                  907, 241            1,968, 499
hold buffers                                     2,284               2,357
setup after repair                               +4.97 ps            -147.73 ps
TNS after repair                                 0                   -1,145 ps
hold after repair                                +14.54 ps           +15.17 ps
slew misses after repair                         0                   40
standard cells after repair                      96,744              97,524
design area after repair                         25,765 um2          26,082 um2
stage time: placement, repair, tree              166, 56, 207 s      199, 15 + 73, 202 s
stage time: global route                         2,132 s             4,323 s
===============================================  ==================  ==================

R10's figures are from its logs of ``place``, ``repair``, ``cts`` and
``grt``, and its stage times from ``release_r10.rst``. The trial's repair
time is its stitch and repair stages (15 and 73 s). The trial's figures
are from its own logs and from ``5_1_grt.odb`` with both corners and
global-route parasitics.

Diagnosis
---------

Exclusive fences over the whole band push every other unit into what is
left: the update unit, which exchanges region sums and gains with all
lanes, and the crossbar, which feeds all lanes from the banks, are cut
into strips around the columns. The lanes' own wires got shorter, but the
wires between the units got longer by more than that. Fences that hold
only the lanes' datapaths, with the front ends and the crossbar selects
free in the band above the row, or regions that overlap the update
unit's strip, were not tried.

Not checked
-----------

R10 was not rebuilt at NUM_CORES 4, so a small part of the difference
may come from the thread count. Detailed routing was not run. The first
run of the tree stage stopped without a message before it wrote its
database, and the stage was run again with the same figures up to the
point where the first run stopped.
