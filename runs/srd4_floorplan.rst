Floorplan of srd4 at global route
==================================

srd4 is the RTL of fba9837 at four lanes (``make LEVEL=srd4``). Its outline
is given as numbers: die 314.928 x 196.830 um, core 310.608 x 192.510 um in
713 rows of 5752 sites. The floorplan rule of srd's flow (46% of the core
for the scan netlist's 14,815.7 um2 of cells and 12,672.2 um2 of macros,
aspect ratio 1.6, margin 2.16 um) gives the same outline for srd4's
synthesis; the floorplan stage prints both (``reports/floorplan.txt``).

Arrangement
-----------

Edges, ports and macros are srd's: capture, clocks, reset and scan on the
west edge, the LLR stream on the east, AHB-Lite on the north, and the
eight macros in the south row with the pins of each pair facing across
its channel. The macro stage shares the core's width among the three
channels, so each channel is about 6 um wider than srd's.

The lanes, the crossbar and the output unit are placed by the
timing-driven global placer, as srd's are. Fences were tried on srd
(``place_fences.rst``, trial L1): with each lane held to a column, global
placement ended with 21% more wire, the global route with 23% more wire,
and timing after the global route's repair at -147.7 ps, so the flow does
not fence. The placer puts srd4 as it puts srd (``placement_srd4.png`` and
``placement_srd.png``, the placed designs of the two columns below; lane 0
red, lane 1 green, lane 2 blue, lane 3 orange, crossbar cyan, capture
magenta, bank wrappers brown, update lime, output unit teal, registers
lilac):

- the crossbar in channel C between the map banks, where the read data of
  all eight banks meets, and along the top of the macro row;
- the output unit at the east edge beside the LLR pins;
- the lanes in the band above the macro row, lane 0 split between the
  west and the east end of the band (srd's lane 0 is split the same way),
  lane 3 along the north edge in the west, lanes 1 and 2 over the centre
  and the east;
- the update unit in the centre, between the lanes that it serves.

The fourth lane is not placed on its own along the data flow from the
banks: no fence or region holds it, and the split of lane 0 remains, as
in srd. This is listed open in the README.

Judged at global route
----------------------

Both columns are the flow of commit 3393005 at NUM_CORES 8: srd4 in the
checkout's ``build/srd4`` (its tree before the far-register move of the
next commit), srd in a second clone. 1.1's release run R15 had global
route at +13.26 ps setup and +13.05 ps hold.

=================================  ==================  ==================
Figure                             srd4                srd
=================================  ==================  ==================
cells, placed design (um2)         14,692.9            11,690.4
placed design, global route wire   1,019,479 um        821,509 um
  usage, overflow                  18.22%, 0           16.90%, 0
setup at placement (ideal clocks)  -3.16 ps            +13.65 ps
global route stage, wire           1,017,687 um        824,841 um
  usage, overflow                  18.11%, 0           16.94%, 0
setup before / after repair        -74.62 / +12.57 ps  -42.09 / +12.99 ps
hold after repair                  +13.04 ps           +13.16 ps
global route stage time            2,051 s             1,369 s
=================================  ==================  ==================

srd4's wire at global route is 23% over srd's for 26% more cell area, and
no layer overflows (M2 37.2%, M3 24.1%, M4 21.2%, M5 6.7%, M6 12.7%, M7
1.6%). Setup and hold after the stage's repair are within 0.5 ps of srd's
and of R15's. srd4's slew repair took 861 s against 614 s.
