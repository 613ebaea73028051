Integration notes
=================

The SoC places two copies of ``srd``, one for each actuator. Each copy is a
flat hard block with its own clocks, resets and AHB-Lite slave. This page
lists what you need when you place and connect a copy. Ports and registers
are described in the interface description.

Clocks
------

Drive ``clk_ch`` at 1.1 GHz (909 ps) from the channel's sample clock divided
by four, and ``clk_fab`` at 400 MHz from the fabric. The two are asynchronous
inside the block, and every crossing is synchronized there. The block's
clock trees are built to an insertion delay of at most 350 ps and a skew of
at most 80 ps to every flop and macro clock pin, so the equalizer and the
decoder can be balanced to that latency. The insertion delay counts from
the clock ports, each driven by a buffer as strong as a BUFx8, so drive them
from your tree with a buffer of at least that strength. The per-corner
insertion-delay report is one of the hand-off views.

Resets
------

``rst_ch_n`` may be asserted asynchronously and is released inside the
block through a 2-flop synchronizer. ``rst_fab_n`` is the bus's HRESETn and
must be released synchronously to ``clk_fab``. It is timed like the other
bus inputs (1.1 ns input delay), because the fabric logic uses it directly.
Either reset can be applied alone. The interface description gives the
outcome of each.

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

Budgets count from the mean clock arrival at the block's port registers.

Edges
-----

The capture bus, the clocks, the resets and the scan inputs are on the west
edge. The LLR stream and the scan outputs are on the east edge. The AHB-Lite
slave and ``irq`` are on the north edge. Signals use M1 to M7. M8 and M9
carry power only, and the supply pins are on M9.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Its supply pins are
the M9 straps of its grid, 1.6 um wide, which run north to south over the
whole core with one strap of each net in every 10.8 um. Feed them from
flip-chip bumps above the block.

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

Test
----

Scan is full, with 16 chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0
to 14 on ``clk_ch`` and chain 15 on ``clk_fab``. Hold ``scan_en`` and
``test_mode`` low in functional mode. In shift mode both are high and both
clocks run at 10 ns. In test mode ``rst_ch_n`` reaches the channel
registers directly, so hold it steady for a whole shift cycle around each
change (the shift constraints give it half a shift period). Because the
ASAP7 scan flop has only an inverted output, a chain may invert the data it shifts, and the chain length and
inversion are listed in the scan report of the build.

Hand-off views
--------------

``make views`` writes every view of the final design into
``build/flow/VARIANT/handoff``, with a manifest (``MANIFEST.txt``) that
gives each file's corner, mode and checksum. Slow is SS at 0.63 V and 100 C,
fast is FF.

=====================  ======  ======  ==========================================
File                   Corner  Mode    Content
=====================  ======  ======  ==========================================
srd.gds                                layout
srd.lef                                abstract
srd_slow.lib           slow    func    timing model
srd_fast.lib           fast    func    timing model
srd.v                                  netlist without supply pins
srd_power.v                            netlist with supply pins
srd.spef                               extracted parasitics
srd_func_slow.sdc      slow    func    constraints
srd_func_fast.sdc      fast    func    constraints
srd_shift_slow.sdc     slow    shift   constraints
srd_shift_fast.sdc     fast    shift   constraints
clock_slow.txt         slow            insertion delay and skew of both clocks
clock_fast.txt         fast            insertion delay and skew of both clocks
=====================  ======  ======  ==========================================

The timing models are written without input drivers, so your tool adds the
driver of each port once. Their clock tree paths carry no derate. The clock
reports count the BUFx8 that drives each clock port, and give its share on a
line of its own, as the arrival at the first cells of the tree with the driver
less that without it.

Each constraint file stands alone, with the port budgets of the table above
resolved at its corner. The clock arrival at the reference register (late
for ``-max``, early for ``-min``) is added to every input delay and taken
from every output delay, and the file names the registers and arrivals that
it used.

``tests/views/run.sh`` checks the folder against this page and the interface
description. It checks that:

- the abstract is the size of the die, has every port of the RTL once with
  the direction, edge and layer of the port tables, has its supply pins on M9
  only, and obstructs M1 to M7 over the core,
- each Liberty has every port, clocks ``clk_ch`` and ``clk_fab``, setup and
  hold arcs at every clocked input and a clock-to-output arc at every
  clocked output (the sign-off configuration's constant outputs and unread
  input excepted),
- at the slow corner, every setup arc plus its input budget and every
  clock-to-output arc plus its output budget fits in the period, and at the
  fast corner every hold arc is met by an input delay of 0. Each takes the
  worst value of the arc's table, and counts the mean sink arrival of the
  clock report less its driver delay, because that is where the model's arcs
  start,
- the insertion delay of each clock report, less its driver delay, is within
  10 ps of the Liberty's maximum clock tree path times the late derate (1.05)
  at the same corner. The remainder is the slower edge that the driver gives
  the first stage of the tree,
- every constraint file sources nothing and has only numeric port delays,
- the manifest lists every file of the folder with its current checksum.

``tests/views/run.sh --self-test`` damages copies of the views in ``/tmp``
(a pin moved into the die, a setup arc removed, a malformed rectangle in
the abstract, a missing DEF and a Liberty cut short). It
passes only if the checker accepts the views as built and refuses each copy
with the failure that its damage must cause. ``make view-check`` runs both,
and so do the own checks of ``make signoff``.
