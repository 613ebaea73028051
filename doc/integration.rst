Integration notes
=================

The SoC places two copies of ``srd``, one for each actuator. Each copy is a
flat hard block with its own clocks, resets, AHB-Lite slave and scan chains,
and you integrate it from the hand-off views alone. Ports and registers are
described in the interface description. The measured figures on this page
are those of run R10, the release 1.0, and of run R15, the release 1.1
(Runs, Routed runs); every table of them names its run. R10 rebuilt the design of run R9 exactly, so R9's
figures are the same.

Release 1.1 is commit f555b68: its record run R14 (of fac730c) and its
release run R15 both gave SIGNOFF PASS with nothing pending. It replaces
1.0 in place, and it changes the flow alone. The figures below are R15's.
For the SoC:

- Nothing changes at the pins. The abstract's size, pin names,
  directions, boxes and layers equal 1.0's (``tests/views/compare_lef.py``
  on the hand-off LEF of R15 and R10), and the port budgets of the
  constraints are 1.0's.
- The timing views, both netlists, SPEF, the resolved SDC files and the
  clock reports are new; read them in place of 1.0's. The clock figures of
  1.1 are in the second table under Clocks. ``clk_ch``'s latest arrival
  at the slow corner is 10.7 ps later and its skew 8.2 ps wider than
  1.0's, within the 350 ps and 80 ps of the specification.
- The block's own hold margin at the fast corner is +7.091 ps in R15's
  sign-off (1.0: +7.093), above the 5 ps that the block keeps for the
  SoC's flat timing, where inner hold reads a few ps worse.
- The registers of each scan chain come in another order, taken leaf by
  leaf of the clock tree, while each chain keeps its registers, length,
  scan ports and polarity. Test patterns must be generated again from
  1.1's netlist and its ``scan_chains_tree.txt``.

The sequencer of 1.0 and 1.1 leaves the sector valid, with its last word
missing, when an ABORT meets a capture's last beat (runs, ``abort_end.rst``).
Commit f88b4af mends it, and record run R21 (commit 1e3da5b) rebuilt
``srd`` with the mend and the current flow. For the SoC, R21's views
replace 1.1's:

- Nothing changes at the pins. R21's hand-off LEF has 1.1's size
  (297.216 by 185.76 um), pin names, directions, shapes and layers.
- The netlists, timing views, SPEF, resolved SDC files and clock reports
  are new, and the scan chains are ordered afresh leaf by leaf of R21's
  tree. Test patterns must be generated again from R21's netlist and its
  ``scan_chains_tree.txt``. R21's clock figures are ``clk_ch`` 333.8 ps
  latest and 55.2 ps of skew at the slow corner (234.8 and 51.8 ps at the
  fast), and ``clk_fab`` 117.8 and 10.4 ps (83.5 and 10.0 ps), within 2 ps
  of 1.1's latest ``clk_ch`` arrival at each corner. Its sign-off reads
  +20.59 ps of setup at SS and +7.265 ps of hold at FF, 2.265 ps above the
  5 ps that the block keeps for the SoC.
- R21's resolved SDC files and timing views take each port's reference
  register from the extracted wires, as the sign-off does. The views of
  R18 (commit f88b4af) do not, and their ``clk_ch`` budgets at the slow
  corner differ from the sign-off's by 16.7 ps (-min) and 20.5 ps (-max):
  do not use them.

Hand-off views
--------------

The hand-off folder that ``make views`` writes under ``build/`` holds every
view of one run's final design, with a manifest. The slow corner is SS at
0.63 V and 100 C, the fast corner is FF.

================  ============  ===========  ==================================
View              Corner        Mode         Content
================  ============  ===========  ==================================
GDS               all           all          layout with fill and taps
LEF abstract      all           all          outline, pins, obstructions
Liberty           slow          func         timing model at SS
Liberty           fast          func         timing model at FF
Netlist           all           all          without supply pins, fill or taps
Netlist           all           all          with supply pins and every
                                             physical cell
SPEF              all           all          parasitics of the routed design
SDC               each corner   func, shift  constraints, one file for each
                                             mode and corner
Clock report      each corner                insertion delay and skew of
                                             ``clk_ch`` and ``clk_fab``
Manifest                                     every file with its corner, mode
                                             and checksum
================  ============  ===========  ==================================

The GDS holds the eight SRAM macros as empty cells named
``fakeram7_256x256`` and ``fakeram7_256x34``, because the PDK has no layout
for them. The abstract obstructs M1 to M9 over the whole block, so you route
nothing across it. Its signal pins are on M4 (west and east edges) and M5
(north edge), and its supply pins are on M9.

Each Liberty model is written in a session that loads only its own corner,
from the functional constraints without their input drivers. Your tool adds
the driver of each port once, as it would for a cell. ASAP7 has one set of
extraction rules, so the one SPEF serves both corners.

The SDC files stand alone. They source nothing, and every port delay in
them is a number, with the block's clock arrival at the file's corner
already added to each input delay and taken from each output delay. A file
therefore holds one corner, and you read the slow one with the SS Liberty
and the fast one with the FF Liberty.

Clocks
------

Drive ``clk_ch`` at 1.1 GHz (909 ps) from the channel's sample clock divided
by four, and ``clk_fab`` at 400 MHz from the fabric. The two are asynchronous
inside the block, and every crossing is synchronized there. The insertion
delay counts from the clock ports, which the block's constraints drive like
a BUFx8, so drive them from your tree with a buffer at least that strong.
The specification limits the insertion delay to 350 ps and the skew to
80 ps, to every flop and macro clock pin, at every corner.

Port budgets count from the mean clock arrival at the block's registers.
Balance the equalizer's launching registers and the decoder's capturing
registers to that mean, at both corners. That is, your tree must reach
their clock pins later than the block's clock port by the block's mean
arrival. The equalizer then has the whole 360 ps from its clock edge to the
capture pins, and the decoder the whole 450 ps from the LLR pins to its
registers. The AHB-Lite master and slave side are balanced to the mean of
``clk_fab`` in the same way.

The table below gives the clock reports' late arrivals, which carry the 5%
late derate, so their mean lies above the one the budgets count from. The
hand-off SDC files already hold the block's own arrival at their corner in
every port delay, so time the SoC with them at both corners to check the
balance.

.. table:: Clock figures of run R10 (final design, extracted, clock reports)

   =======  ======  ======  ==========  ==========  ==========  =======
   Clock    Corner  Sinks   Earliest    Mean        Latest      Skew
                            (ps)        (ps)        (ps)        (ps)
   =======  ======  ======  ==========  ==========  ==========  =======
   clk_ch   slow    12,656  276.8       300.0       324.7       47.9
   clk_ch   fast    12,656  181.5       205.3       232.4       50.9
   clk_fab  slow    370     110.5       119.2       125.3       14.8
   clk_fab  fast    370     75.5        84.3        91.4        15.8
   =======  ======  ======  ==========  ==========  ==========  =======

.. table:: Clock figures of release 1.1, run R15 (final design, extracted, clock reports)

   =======  ======  ======  ==========  ==========  ==========  =======
   Clock    Corner  Sinks   Earliest    Mean        Latest      Skew
                            (ps)        (ps)        (ps)        (ps)
   =======  ======  ======  ==========  ==========  ==========  =======
   clk_ch   slow    12,656  279.3       301.4       335.4       56.1
   clk_ch   fast    12,656  182.5       206.5       233.0       50.5
   clk_fab  slow    370     111.2       119.1       125.6       14.4
   clk_fab  fast    370     76.2        84.3        91.5        15.3
   =======  ======  ======  ==========  ==========  ==========  =======

The ``clk_ch`` sinks include the eight SRAM clock pins. In R10 the registers
at the ports are within 16.7 ps of the mean for ``clk_ch`` and within 7.8 ps
for ``clk_fab``, at every corner and in both modes (sign-off, clocks
check).

Port budgets
------------

=============================  ========================  ==================
Ports                          Budget outside the block  Reference
=============================  ========================  ==================
cap_*                          360 ps input              clk_ch
llr_ready                      450 ps input              clk_ch
llr_valid, llr_data            450 ps output             clk_ch
ahb_* inputs, rst_fab_n        1.1 ns input              clk_fab
ahb_hrdata, ahb_hreadyout,     1.1 ns output             clk_fab
ahb_hresp, irq
scan_in, scan_out (shift)      3 ns                      either clock at
                                                         10 ns
=============================  ========================  ==================

Every minimum delay is 0 from the same mean arrival. An input must not
change before the block's mean clock arrival, and an output can change as
early as that arrival, so the decoder's hold time must be covered outside
the block.

Placing a copy
--------------

The capture bus, the clocks, the resets and the scan inputs are on the west
edge. The LLR stream and the scan outputs are on the east edge. The AHB-Lite
slave and ``irq`` are on the north edge. Choose the orientation of each copy
so that its capture pins face the equalizer and its LLR pins the decoder.
Mirroring moves the edges as below, and the origin is the lower left corner
of the placed copy. Rotations by 90 degrees are not allowed, because the edge
pins would then lie across the routing direction of their layers (M4 runs
east to west and M5 north to south).

===========  =========  =========  ==========  =============================
Orientation  West pins  East pins  North pins  Origin on the track grid
===========  =========  =========  ==========  =============================
R0           west       east       north       x and y on a multiple of
                                               0.048 um
MX           west       east       south       y 0.024 um off that multiple
MY           east       west       north       x 0.024 um off that multiple
R180         east       west       south       x and y 0.024 um off
===========  =========  =========  ==========  =============================

MX also reverses the south-to-north order of the west and east pins, and MY
the west-to-east order of the north pins.

The pins lie on the ASAP7 platform's tracks of their layers (0.012 um plus a
multiple of 0.048 um, in y for the M4 pins and in x for the M5 pins). The block's
width (297.216 um) and height (185.760 um) are whole multiples of 0.048 um,
so a mirrored pin lands 0.036 um past a multiple instead. A mirrored copy is
on track only with its origin offset by half a pitch in the mirrored
direction, as the table shows. OpenROAD's ``place_macro`` applies that
offset itself, because without ``-exact`` it moves the copy to the nearest
position that puts its pins on the tracks for the orientation given. If you
place copies with ``-exact`` or another tool, give the offset yourself.

Timing margins
--------------

The specification requires at least 5 ps of hold slack at the fast corner in
both modes, beyond the 8 ps hold uncertainty (Clocks and resets). The SoC
times the two copies flat from its own clock tree, and there a block's inner
hold paths read a few ps worse than in the block alone, because the SoC's
tree and its parasitics at the clock ports differ from those the block was
closed with.

.. table:: Timing figures of run R10 (sign-off, extracted, 5% OCV)

   =====================  ==================  =============================
   Check                  Slack               Note
   =====================  ==================  =============================
   Setup, slow corner     +13.62 ps           worst of both modes, in func
   Hold, fast corner      +7.09 ps            func and shift modes; the
                                              required margin is 5 ps
   Hold, typical corner   +10.73 ps           func and shift modes
   =====================  ==================  =============================

.. table:: Timing figures of release 1.1, run R15 (sign-off, extracted, 5% OCV)

   =====================  ==================  =============================
   Check                  Slack               Note
   =====================  ==================  =============================
   Setup, slow corner     +14.06 ps           worst of both modes, in func
   Hold, fast corner      +7.09 ps            func and shift modes; the
                                              required margin is 5 ps
   Hold, typical corner   +16.64 ps           func and shift modes
   =====================  ==================  =============================

So 1.0 and 1.1 each keep 2.09 ps of hold beyond the required 5 ps at the
fast corner. The project's own target checks fail a run whose hold slack at
the fast corner is below 5 ps in either mode; in R10 they read +7.09 ps in
func mode and +9.69 ps in shift mode, and in R15 +7.09 ps in both, with the
fast corner alone loaded. A port's budget counts from the register nearest
the mean clock arrival, chosen when the constraints are read, so read the
block's SPEF before its constraints. Read the other way round, the register
is chosen from unloaded wires, and on R18 a port path then read 1.64 ps
more hold than the sign-off's +4.76 ps (run record ``hold_reference.rst``).

Resets
------

Keep both clocks running while a reset is asserted. The fabric logic uses
``rst_fab_n`` as a synchronous reset, and a channel reset clears the
datapaths by forcing the lane and update clock gates open for at least two
cycles.

``rst_ch_n`` may be asserted asynchronously and is released inside the
block through a 2-flop synchronizer, so the channel logic acts from the
third rising edge of ``clk_ch`` after it rises. ``rst_fab_n`` is the bus's
HRESETn and must be released synchronously to ``clk_fab``. It is timed like
the other bus inputs (1.1 ns input delay), and the slave accepts a transfer
in the first cycle after it rises.

The two resets can be released in either order, and either can be applied
alone, with the outcome given in the interface description (Resets). After
both are released, wait until ``STATUS`` reads ``CORE_READY`` high and
``BUSY`` low before the first command, because every command that needs the
core gets an ERROR response until then. The four-state reset check holds
both resets for 16 ``clk_fab`` cycles with both clocks running, and releases
each one first in turn.

Test
----

Scan is full, with 16 chains from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. Chains 0 to 14 hold the ``clk_ch``
registers, cut into bands from south to north and read from west to east
within a band. Chain 15 holds the ``clk_fab`` registers. Hold ``scan_en``
and ``test_mode`` low in functional mode. In shift mode both are high and
both clocks run at 10 ns (100 MHz).

ASAP7's scan flop (``SDFHx1``) has only an inverted output, and each stage
takes the previous stage's ``QN``, so every stage inverts. A chain of odd
length returns the pattern inverted, and your test program must expect
that. The lengths are set at each run, so take them from the run's scan
report.

.. table:: Scan chains of runs R10 and R15

   ========  ========  =======  ============
   Chains    Clock     Length   scan_out
   ========  ========  =======  ============
   0 to 13   clk_ch    843      inverted
   14        clk_ch    844      not inverted
   15        clk_fab   370      not inverted
   ========  ========  =======  ============

R10's and R15's scan shift simulations on the final database shifted a pattern through
every chain and found it at each ``scan_out`` after exactly the chain
length, with this polarity.

In test mode ``rst_ch_n`` reaches the channel registers directly, so hold
it steady for a whole shift cycle around each change (the shift constraints
give it half a shift period).

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Its supply pins are
the M9 straps of its grid, 1.6 um wide, which run north to south over the
whole core with one strap of each net in every 10.8 um. Feed them from
flip-chip bumps above the block.

.. table:: Power figures of run R10 (sign-off)

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   Power, bench workload, TT corner   69.04 mW, of which the SRAMs
                                      44.72 mW
   Static drop, VDD                   1.83% (12.8 mV)
   Static drop, VSS                   1.81% (12.7 mV)
   =================================  ==============================

.. table:: Power figures of release 1.1, run R15 (sign-off)

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   Power, bench workload, TT corner   68.64 mW, of which the SRAMs
                                      44.72 mW
   Static drop, VDD                   1.83% (12.8 mV)
   Static drop, VSS                   1.81% (12.7 mV)
   =================================  ==============================

The power is that of the sustained workload of the testbench (a full sector
captured and replayed in two passes) at 909 ps and 2.5 ns. The SRAM views
are typical only, so the SRAMs' power, and with it the drop, are estimates.
Glitch power is left out, because the activity comes from a simulation
without cell delays.

The static drop is analysed with the bump array below, centred on the
block. Rows of ``VDD`` bumps and rows of ``VSS`` bumps alternate, so each net
has a bump every 50 um in both directions, and the nearest bumps of the two
nets are 35 um apart. The pads are 16 um across, wider than the strap pitch,
so every pad lands on a strap of its own net wherever the array falls.

=====  ======================================  =================
Net    Bump columns, x (um)                    Bump rows, y (um)
=====  ======================================  =================
VDD    11.3, 61.3, 111.3, 161.3, 211.3, 261.3  18, 68, 118, 168
VSS    36.3, 86.3, 136.3, 186.3, 236.3, 286.3  43, 93, 143
=====  ======================================  =================

A bump stands at every column and row of its net, counted from the lower
left corner of the block. The drop inside the block adds to that of the
package and of the SoC's own grid, so plan the SoC's budget with both. If
your array is coarser, rerun the drop analysis with your own bumps, because
the drop grows with the area that each bump feeds.

The four-lane derivative srd4
-----------------------------

``srd4`` is the same RTL at four lanes, for a drive that needs a full-sector
pass within about one sector time: at four lanes a pass ends within 9,416
cycles (8.56 us at 909 ps), against 12,488 cycles at ``srd``'s three.
Everything above this section is ``srd``'s. An SoC takes either ``srd``'s
views or ``srd4``'s, each from its own hand-off folder
(``build/flow/VARIANT/handoff`` for ``srd``, ``build/srd4/flow/VARIANT/handoff``
for ``srd4``, written by ``make views`` and ``make views LEVEL=srd4``). The
cell is named ``srd`` in both, so the two cannot stand in one SoC, and its
ID register reads the lane count (4).

Ports, edges, pin layers, clocks, resets, scan and the port budgets are
``srd``'s, and so is everything in the sections above that does not give a
figure. The die is 314.928 x 196.830 um (61,987.3 um2) against ``srd``'s
297.216 x 185.760 um, so the pins stand at other positions along the same
edges: read them from ``srd4``'s abstract.

The static drop of ``srd4`` is analysed with ``srd``'s bump array centred
on ``srd4``'s die:

=====  ======================================  ========================
Net    Bump columns, x (um)                    Bump rows, y (um)
=====  ======================================  ========================
VDD    20, 70, 120, 170, 220, 270              23.4, 73.4, 123.4, 173.4
VSS    45, 95, 145, 195, 245, 295              48.4, 98.4, 148.4
=====  ======================================  ========================

``srd4`` is not yet released. Its record run R22, on the mended sequencer
and the current flow, gives the figures below, and its views replace
those of record run R17, which was built before the ABORT mend; the
release run will give its own, and an SoC must be balanced to those.
Note that ``srd4``'s tree differs from ``srd``'s: its trunks are routed on
M6 and M7, and its insertion delay is not ``srd``'s.

.. table:: Clock figures of srd4's record run R22 (final design, extracted, clock reports)

   =======  ======  ======  ==========  ==========  ==========  =======
   Clock    Corner  Sinks   Earliest    Mean        Latest      Skew
                            (ps)        (ps)        (ps)        (ps)
   =======  ======  ======  ==========  ==========  ==========  =======
   clk_ch   slow    15,789  283.3       302.6       329.5       46.2
   clk_ch   fast    15,789  182.5       201.1       226.7       44.2
   clk_fab  slow    370     120.0       122.3       125.5       5.5
   clk_fab  fast    370     79.2        81.7        84.7        5.4
   =======  ======  ======  ==========  ==========  ==========  =======

In R22 the sign-off read +17.93 ps of setup at SS and +6.926 ps of hold
at FF inside the block, 71.88 mW for the workload at TT (44.7 mW of it in
the SRAMs, from their stated power) and a worst static drop of 2.40% with
the bump array above. Its latest ``clk_ch`` arrival is 2.3 ps (SS) and
1.2 ps (FF) later than R17's.

The first whole build of ``srd4``, run R16, missed the insertion delay
(355.6 ps at SS) and the sign-off's clock slew, and is not to be used.
