Sector-retry erasure detector
=============================

The sector-retry erasure detector (level and top module ``srd``) holds one
failed sector of equalized samples and replays it through parallel
soft-output Viterbi lanes, up to eight times. Between passes it steps a gain
for each of 64 regions of the sector and moves erasure marks to where the
residual error is large. Every pass streams 5-bit LLRs with their bit
addresses to the LDPC decoder's input memory. The block is hardened flat in
ASAP7 and closed at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). Two
copies are placed in the SoC, one for each actuator.

This document is the specification that the RTL, the reference model
(``model/srd_model.py``) and the testbench are written from. Ports and
registers are given in the interface description (``doc/interface.rst``).

Data flow
---------

A sector is captured once and then replayed.

#. Software writes the sector length and arms a capture. The next sector
   start on the capture port begins the capture. Capture packs 36 samples
   (nine beats) into one sample word and writes it, with the matching
   erasure map word, to one of four sample banks and four map banks.
#. Software starts a replay job of P passes (1 to 8). The sector is cut
   into one segment for each lane, and each lane replays its segment with a
   leading and a trailing overlap of 32 samples.
#. Each lane scales every sample by its region's gain, runs an 8-state
   max-log SOVA one sample per clock, and emits one LLR per clock. It computes
   the residual of every sample against the decided path, rewrites the map
   word of each group of 36 samples in its own segment, and accumulates an
   LMS gradient for each region and a count of groups for each weight.
#. Between passes the update unit adds the lanes' partial sums, steps the 64
   gains and builds the weight remap table for the next pass.
#. The output unit packs eight LLRs of one lane into a 64-bit beat and sends
   it on the valid/ready stream.

Capture and replay never overlap. The banks hold one sector, so a single
port on each macro serves both, which is the single-port scheme of
"An Efficient Architecture Design of Reconfigurable Float-point FFT Processor"
(section 3.1) in a simpler form. The ping-pong banking of "Design of a New
Floating-point FFT processor Based on FPGA" (section 3.2.2) is not needed.

Sizes
-----

=========================  ====================================================
Item                       Value
=========================  ====================================================
Samples per beat           4, 7-bit two's complement
Sector length              4 to 36,864 samples, programmed in groups of 4
Sample word                36 samples, bits 7k+6:7k hold sample k, 255:252 zero
Words                      1,024 in four banks of 256 (``fakeram7_256x256``)
Map word                   nine 2-bit weights (bits 2g+1:2g) and a 16-bit
                           energy sum (bits 33:18), four banks of 256
                           (``fakeram7_256x34``)
Regions                    64 of 576 samples (16 words)
Lanes                      ``LANES``, 3 to 5, a parameter of the top
Passes                     1 to 8
=========================  ====================================================

Sample n lies in word w = floor(n/36) at sample position k = n mod 36, in bank
floor(w/256) at row w mod 256. Its group is g = floor(k/4), and its region
is floor(n/576). Sample n carries bit n of the sector.

Sector length and padding
~~~~~~~~~~~~~~~~~~~~~~~~~

The register ``SECTOR_GROUPS`` gives the sector length G in groups of four
samples, 1 to 9,216, so the true length is L = 4G samples. The sector is
processed in units of 72 samples (two words). The padded length is
Lp = 72 U with U = ceil(L/72), 1 to 512.

Samples L to Lp-1 are padding. Capture writes them as zero samples in
erased groups. A lane treats every sample at or beyond L as padding,
whatever its stored weight. A padding sample has a zero branch metric for
every branch, adds nothing to any residual, energy, gradient or count, and
its LLR is 0. Its group is written back as erased with no energy.

Capture
-------

Capture takes a beat when ``cap_valid`` is high. A beat with
``cap_sector_start`` high is the first beat of a sector. A sector start that
arrives while capture is armed begins the capture, and the capture takes G
beats counting that one. Beat j holds samples 4j to 4j+3, sample i of the
beat at ``cap_sample[7i+6:7i]``, with ``cap_dropout[i]`` its dropout flag.

Nine beats fill one sample word. Each word is written to its sample bank in
the cycle after its ninth beat, and the map word is written in the same
cycle: group g (beat g of the nine) has weight 3 (erased) if any of its four
dropout flags was high, else weight 0 (full), and the energy field is 0.
After beat G the partial word, if any, is completed with zero samples and
erased groups, and one more all-padding word is written where the word count
is odd, so the sector fills whole units of 72 samples. The sector is then
valid.

A capture is in progress up to its G-th beat. A sector start after that
beat, while the padding is written, is ignored, although ``CAPTURING``
still reads 1 then. A sector start while a capture is in progress restarts
the capture at word 0. Beats that arrive while capture is not armed and not in progress
are ignored. A sector start that arrives while a job runs is dropped, with
the beats that follow it, and sets the ``OVERRUN`` event.

A capture that completes sets all 64 gains to 1.0 (256) and the weight remap
table to identity. A job replays the stored sector with the length G of the
capture that stored it, so a ``SECTOR_GROUPS`` value copied by START has no
effect on the job. A further job on the same sector continues from the gains
and remap table that the previous job left.

Segments
--------

The U units are shared among the lanes. With b = floor(U/LANES) and
e = U mod LANES, lane i gets b+1 units if i < e, else b units. Lane i's
segment starts at sample s_i = 72 (i b + min(i, e)) and ends before
t_i = s_i + 72 u_i, where u_i is its unit count. A lane with no unit is
idle for the whole job. Every segment holds whole sample words, whole map
words and whole beats, so every map word has exactly one owner.

A lane steps the trellis once for each time n from f_i = max(s_i - 32, 0)
to t_i + 31. Times below Lp read sample n. Times at or beyond Lp are tail
steps, which have a zero branch metric on every branch and no residual. The
lane emits the LLRs of bits s_i to t_i - 1, and the LLRs of its overlaps are
dropped.

The longest segment is 72 ceil(U/LANES) samples. A full sector gives 9,216
samples at four lanes, 12,312 at three and 7,416 at five.

Lane datapath
-------------

The algorithm below is exact. The reference model implements it with
integers and the RTL must match it bit for bit. ``>>`` on a signed value is
an arithmetic shift (floor), ``sat(x, lo, hi)`` clamps x into [lo, hi].

Scaling
~~~~~~~

Sample s (-64 to 63) of region r is scaled by the region's gain g (U2.8,
0 to 1,023)::

    x = sat((s * g + 128) >> 8, -128, 127)

Target and expected values
~~~~~~~~~~~~~~~~~~~~~~~~~~

The target has four signed 6-bit taps h0 to h3 (register ``TARGET``). Bit b
maps to symbol a = 2b - 1. The branch from bits (b_{n-3}, b_{n-2}, b_{n-1})
to bit b_n has index j = 8 b_n + 4 b_{n-1} + 2 b_{n-2} + b_{n-3} and expected
value::

    e_j = sat(h0 a_n + h1 a_{n-1} + h2 a_{n-2} + h3 a_{n-3}, -128, 127)

The 16 expected values are computed when a pass starts and held for the
pass.

Branch metrics
~~~~~~~~~~~~~~

For each branch::

    d    = x - e_j                      (-255 to 255)
    bm_j = min((d * d) >> 6, 63)

The group's weight w (after the remap table, see below) shifts every
branch metric of the sample: bm_j >> w for w = 0, 1, 2, and 0 for w = 3
(erased). Padding samples and tail steps have bm_j = 0.

State metrics and ACS
~~~~~~~~~~~~~~~~~~~~~

The state after time n is S_n = 4 b_n + 2 b_{n-1} + b_{n-2}. State s has the
two predecessors p0 = 2 (s mod 4) and p1 = 2 (s mod 4) + 1, which differ in
their oldest bit, and both branches into s carry bit b_n = floor(s/4). The
branch from predecessor p into state s has index 2s + (p mod 2).

State metrics are 9-bit unsigned values, all 0 at f_i, and compared modulo
512: a is less than b when (a - b) mod 512 is 256 or more. With
c0 = (m[p0] + bm_{2s}) mod 512 and c1 = (m[p1] + bm_{2s+1}) mod 512::

    decision   q[s] = 1 if c1 < c0 else 0        (a tie takes p0)
    new metric m'[s] = c1 if q[s] else c0
    difference D[s]  = |signed9((c0 - c1) mod 512)|     (0 to 256)

signed9 reads a 9-bit value as two's complement. The metric spread never
exceeds 4 x 63 = 252, so the modulo compare is exact.

Best state
~~~~~~~~~~

The best state at time n is the state with the least m'[s], compared
modulo 512, with the lowest index taken on a tie. Any tree of pairwise
compares in which the lower index wins a tie gives this result.

Survivors
~~~~~~~~~

Each state keeps 32 survivor bits v[s][k], the bit of time n-k on its path,
k = 0 to 31, all 0 at f_i. At each step, with P = p1 if q[s] else p0::

    v'[s][0] = floor(s/4)
    v'[s][k] = v[P][k-1]           for k = 1 to 31

The decision of time n is v'[best][31], the bit of time n-31.

Reliability
~~~~~~~~~~~

Each state keeps 16 reliabilities r[s][k], 4 bits each, for the bits of
times n-k, k = 0 to 15, all 15 at f_i. With Q the other predecessor and
delta = min(D[s] >> 1, 15)::

    r'[s][0] = 15
    r'[s][k] = min(r[P][k-1], delta)   if v[P][k-1] != v[Q][k-1]
    r'[s][k] = r[P][k-1]               otherwise, for k = 1 to 15

The bit of time n-15 leaves the window at time n with the magnitude
r'[best][15], taken from that time's best state. It is delayed 16 steps, so
that it meets the decision of the same bit at time n+16.

LLR
~~~

The LLR of bit t is taken at time t+31. With the decision b (v'[best][31]
then) and the magnitude m (r'[best][15] at time t+15)::

    LLR = +m if b = 0, -m if b = 1          (5-bit two's complement)

A positive LLR favours bit 0. The LLR of a padding bit is 0.

Residual and group energy
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the decisions of its last four bits, 0 before bit f_i. For
every sample t of its own segment with t < L, once the decisions of bits
t-3 to t are known::

    res_t = x_t - e_j      with j from the decided bits t, t-1, t-2, t-3

x_t is the scaled sample that entered the branch metrics. A group's energy is
the sum of its four res_t squared, saturated at 65,535. The word's energy sum
is the sum of its nine group energies, saturated at 65,535. Padding groups
have energy 0.

New weights and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new weight of a group with energy E is 0 if E < T0, 1 if E < T1, 2 if
E < T2, else 3, with the thresholds of registers ``THRESHOLD_LOW`` and
``THRESHOLD_HIGH``. Padding groups get 3. The lane writes each map word of
its segment once in every pass, with the new weights and the energy sum,
after the word has been read by its owner and by any neighbour.

Counts and gradient
~~~~~~~~~~~~~~~~~~~

The lane counts its non-padding groups by new weight (four counts). For each
region it adds res_t s_t over its own non-padding samples, where s_t is the
raw 7-bit sample. The counts and gradients of all lanes are summed exactly.

Map order
~~~~~~~~~

In one pass a map word is read by its owner and by at most one neighbour,
and written once, by its owner, after both reads. The lane before an owner
reads the owner's first word as its trailing overlap when the pass starts and
holds it. So every pass uses the weights written by the pass before, or by
capture for the first pass after a capture.

Between passes
--------------

When every lane has finished a pass the update unit:

#. sums the gradient of each region r over the lanes, G_r (signed, exact),
   and steps its gain::

       g'_r = sat(g_r - (G_r >> MU_SHIFT), 0, 1023)

   The shift is arithmetic, so a negative sum rounds towards minus
   infinity.

#. sums the erased count c3 over the lanes, and builds the remap table for
   the next pass: identity if c3 <= ``ERASE_BUDGET``, else weight 3 maps to
   2 and the others to themselves.

The remap table is applied to every stored weight that the next pass reads,
so the erasure budget acts in the very next pass. The update runs after every
pass, the last one too, so a further job continues from the stepped gains.

Pass budget
-----------

A pass must end within 36,864/LANES + 200 cycles for a full sector (9,416 at
four lanes), counted with ``llr_ready`` held high from the cycle the
sequencer starts the pass to the cycle the next pass could start. A shorter
sector's pass ends within 72 ceil(U/LANES) + 200 cycles. The
register ``PASS_CYCLES`` holds the longest pass of the last job in that
count.

=========================================================  ============
Item                                                       Cycles
=========================================================  ============
rounding of the longest segment (4 lanes)                  0
leading and trailing overlap                               64
fetch, select, scale and branch-metric latency             12
last beats and output drain                                16
last region sums, gain step and remap table                32
start and end handshakes                                   8
spare                                                      24
=========================================================  ============

At three lanes the rounding adds 24 cycles to a limit of 12,488, and at five
43 cycles to a limit of 7,572.

LLR stream
----------

A beat carries LLR i of bit A+i at bits 5i+4:5i, the bit address A (a
multiple of 8) at bits 55:40, the pass number within the job (0 for the
job's first pass) at bits 58:56, the last-pass flag at bit 59 and zeros at bits 63:60. Every pass
sends the beats of all Lp bits. Beats of one lane come in address order.
The output unit serves the lanes that have a beat waiting in round-robin
order, and chooses up to two beats ahead of the stream, so after a stall the
order at the pins is not a plain rotation. The decoder must not rely on any
order between lanes.

When a lane's output FIFO is nearly full, its datapath clock gate closes,
with room left for every LLR still in the pipeline. The lane's front end
(requests, word buffers, held trailing word, write-back queue) runs on the
free clock, so a stall loses no word or write-back.

Clocks and resets
-----------------

=========  ==========  ========================  ===========================
Clock      Period      Setup / hold uncertainty  Logic
=========  ==========  ========================  ===========================
clk_ch     909 ps      25 / 8 ps                 capture, banks, lanes,
                                                 update, output, sequencer
clk_fab    2.5 ns      75 / 8 ps                 AHB-Lite slave, registers
=========  ==========  ========================  ===========================

The clocks are asynchronous to each other.

The block must keep at least 5 ps of hold slack at the fast corner, in both
the functional and the scan shift mode, beyond the hold uncertainty above.
The SoC places two copies and times them flat from its own clock tree, where
a block's inner hold paths read a few ps worse than in the block alone,
because the SoC's tree and its parasitics at the clock ports differ from the
ones the block was closed with.

``rst_ch_n`` is asserted asynchronously and released through a 2-flop reset
synchronizer, so the channel logic acts normally from the third rising edge
of ``clk_ch`` after ``rst_ch_n`` rises. ``rst_fab_n`` is the bus's HRESETn,
released synchronously to ``clk_fab``, and the fabric logic uses it directly
as a synchronous reset. It accepts a transfer in the first cycle after
``rst_fab_n`` rises.

Each reset is also synchronized into the other domain, and either reset
clears both sides of every crossing handshake.

A ``clk_ch`` reset alone stops capture and replay, drops ``llr_valid`` at the
next edge of ``clk_ch``, invalidates the stored sector and sets the gains to
1.0 and the remap table to identity. Every AHB access that needs the core
gets an error response until the fabric side sees the core out of reset
(``STATUS.CORE_READY``).

A ``clk_fab`` reset alone returns the registers to their defaults and aborts
the running job, and any armed capture or capture in progress. The output
unit then finishes the beat that it is presenting and stops. An abort, by
reset or by command, invalidates the stored sector, because its map may hold
words of the aborted pass, and sets the gains to 1.0 and the remap table to
identity. A core-busy level (armed, capturing, job running or beat
presented) crosses to ``clk_fab`` through a synchronizer that the fabric
reset does not clear, and a command while it is high gets an error
response.

During a ``clk_ch`` reset and during an abort, the lane and update clock
gates are forced open for at least two cycles, and every valid bit of the
datapaths is cleared, so that no stale LLR or write-back survives behind a
closed gate.

Configuration registers are copied into ``clk_ch`` when a command crosses
through a toggle synchronizer, and are held stable until the job ends.
Status is copied back the same way.

Modes
-----

``func`` is the functional mode. ``shift`` is scan shift at 100 MHz, with
both clocks at 10 ns and ``scan_en`` and ``test_mode`` high. Scan is full,
with 16 chains (15 on ``clk_ch``, one on ``clk_fab``), stitched by location
from west to east. Clock gates (``srd_clock_gate``) sit on each lane's
datapath and on the update unit. Their test enable is ``scan_en``. In
``test_mode`` the reset synchronizers pass their input through, so that
the resets are controlled from the pins.

Floorplan
---------

The block is a rectangle 1.6 times as wide as it is tall. The core is sized
for 46% utilization, (cell area + macro area) / core area, from the area of
the scan netlist, and the die adds a margin of 2.16 um on every side. The
eight macros take 12,672 um2. The outline fixed at RTL freeze, at three
lanes, is a die of 297.216 x 185.760 um (55,210.8 um2) and a core of
292.896 x 181.440 um.

A sample bank is 33.25 x 84 um, too tall to stack two in the core, so the
eight macros stand in one row along the south edge, where no ports are. All
macro pins are on the west edge, on M4, so the banks face each other in
mirrored pairs across three channels of about 55 um:

=========================  ==================================================
Region (west to east)      Content
=========================  ==================================================
South row                  B0 (MY), channel A, B1 (R0), M0 over M1 (MY),
                           channel C, M2 over M3 (R0), B2 (MY), channel B,
                           B3 (R0)
Channels A, B and C        read-data registers at the macro pins, address and
                           write drivers
Band above the row         the crossbar selects and the lanes' front ends
Lane band                  lane datapaths from west to east
North                      AHB-Lite registers and crossings in the west, the
                           update unit in the centre
South-east corner          output unit, next to the east pins
=========================  ==================================================

The crossbar's trunk (3 x 286 read wires, the 252-bit write bus and the
write-backs) runs east and west on M6 over the macro row, whose macros block
only M1 to M4, and the M6 power straps are at half density there. ``clk_ch``
enters on the west edge just above the macro row, so that the macro clock
pins and the lane flops are both near its trunk.

Signals route on M1 to M7. The power grid has M1 rails, straps on M5 to M7
and M8 and M9 for power only, with the block's supply pins on M9. The static
drop budget is 3% of each rail, with 4 mW for each sample bank and 1 mW for
each map bank.

Size
----

A lane synthesizes to about 17,400 cells and places at about 16,500, twice
the plan's estimate. Its reliability update, branch metrics and residual
each take about 3,000 cells at the speed that 909 ps needs. At three lanes
the synthesized netlist holds 87,291 cells and the placed design 84,333
(runs ``P3`` and ``lanes.rst`` in ``runs/``). Three lanes is the value whose
placed count lies nearest the requirements' 50,000, and the locked limits
allow 100,000.

Units
-----

===================  =======================================================
Module               Function
===================  =======================================================
srd                  top: instances, reset synchronizers, scan ports
srd_pkg              parameters and shared types
srd_capture          input registers, packing, bank and map writes
srd_sample_bank      ``fakeram7_256x256`` wrapper, registered read data
srd_map_bank         ``fakeram7_256x34`` wrapper, registered read data
srd_crossbar         per-bank arbiters, bank-to-lane data select, write-back
srd_lane             front end and datapath of one lane
srd_update           gain tables, region sums, weight remap
srd_llr_out          per-lane beat FIFOs, round-robin arbiter, output register
srd_sequencer        capture and replay states, pass counter, abort
srd_ahb_regs         AHB-Lite slave and register file on clk_fab
srd_cdc              command and status handshakes, reset crossings
srd_clock_gate       ICG wrapper
srd_sync             2-flop synchronizer
srd_reset_sync       reset synchronizer
===================  =======================================================
