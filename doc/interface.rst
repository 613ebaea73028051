Interface
=========

This is what you see at the ports and registers of ``srd``. The algorithm
behind them is in the specification (``doc/specification.rst``).

Ports
-----

West edge, pins on M4:

================== ====== ========= ======== ===================================
Port               Width  Direction Clock    Function
================== ====== ========= ======== ===================================
clk_ch             1      in                 channel clock, 1.1 GHz
clk_fab            1      in                 fabric clock, 400 MHz
rst_ch_n           1      in                 channel reset, asserted
                                             asynchronously
rst_fab_n          1      in        clk_fab  fabric reset (HRESETn), synchronous
cap_valid          1      in        clk_ch   beat valid
cap_sector_start   1      in        clk_ch   first beat of a sector
cap_sample         28     in        clk_ch   sample i at bits 7i+6:7i, i = 0
                                             first in time
cap_dropout        4      in        clk_ch   dropout flag of sample i at bit i
scan_in            16     in                 scan chain inputs
scan_en            1      in                 scan shift enable
test_mode          1      in                 test mode
================== ====== ========= ======== ===================================

East edge, pins on M4:

================== ====== ========= ======== ===================================
Port               Width  Direction Clock    Function
================== ====== ========= ======== ===================================
llr_valid          1      out       clk_ch   beat valid
llr_data           64     out       clk_ch   beat
llr_ready          1      in        clk_ch   decoder takes the beat
scan_out           16     out                scan chain outputs
================== ====== ========= ======== ===================================

North edge, pins on M5 (all on ``clk_fab``):

================== ====== ========= ===================================
Port               Width  Direction Function
================== ====== ========= ===================================
ahb_hsel           1      in        slave select
ahb_haddr          12     in        byte address
ahb_htrans         2      in        transfer type
ahb_hwrite         1      in        write
ahb_hsize          3      in        transfer size
ahb_hwdata         32     in        write data
ahb_hready         1      in        bus ready
ahb_hrdata         32     out       read data
ahb_hreadyout      1      out       slave ready
ahb_hresp          1      out       error response
irq                1      out       interrupt, active high
================== ====== ========= ===================================

Capture port
~~~~~~~~~~~~

There is no backpressure. A beat is taken at a rising edge of ``clk_ch``
with ``cap_valid`` high. ``cap_sector_start`` counts only with
``cap_valid``. While capture is neither armed nor in progress every beat is
ignored. A sector start while armed begins a capture of ``SECTOR_GROUPS``
beats, the start beat included. A sector start during a capture restarts it.
A sector start during a job is dropped with its sector and sets the
``OVERRUN`` event. While the channel logic is in reset every beat is ignored.

LLR stream
~~~~~~~~~~

A beat moves at a rising edge of ``clk_ch`` with ``llr_valid`` and
``llr_ready`` both high. Once ``llr_valid`` is high, it stays high and
``llr_data`` stays unchanged until the beat moves, except that a
``clk_ch`` reset drops ``llr_valid`` at the next edge.

================ ==================================================
Bits             Field
================ ==================================================
5i+4:5i, i=0..7  LLR of bit A+i, 5-bit two's complement
55:40            bit address A, a multiple of 8
58:56            pass number within the job, 0 for its first pass
59               set in every beat of the job's last pass
63:60            zero
================ ==================================================

Each pass sends the beats of every bit of the padded sector, each once.
Beats of one lane come in address order. The output unit serves the lanes
that have a beat waiting in round-robin order, and chooses up to two beats
ahead of the stream, so after a stall the order at the pins is not a plain
rotation. The decoder must not rely on any order between lanes. All beats
of pass p come before any beat of pass p+1.

AHB-Lite slave
--------------

The slave takes a transfer in the address phase when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. A write to ``COMMAND`` or
``WINDOW_ADDR`` takes one wait state, because its refusal depends on the
write data. Every other transfer has zero wait states. A transfer completes
as an OKAY response, or as a two-cycle ERROR response (``ahb_hresp`` high
with ``ahb_hreadyout`` low, then high). A write to ``COMMAND`` or
``WINDOW_ADDR`` that is refused for its data takes the wait state and then
the ERROR. A transfer refused for its size, its alignment, its address or a
write to a read-only register gets the ERROR at once. A write takes
effect at the end of its data phase, so a read of the same register in the
next transfer returns the new value. The slave accepts a transfer in the
first cycle after ``rst_fab_n`` rises.

An ERROR response, with no effect, is given to:

- a transfer whose ``ahb_hsize`` is not 2 (32 bits) or whose address is not
  a multiple of 4,
- an address not in the register table,
- a write to a read-only register,
- a command or window access that needs the core while ``STATUS.CORE_READY``
  is low (reads of ``WINDOW_DATA0`` and ``WINDOW_DATA1`` never need the core),
- a command that the table below refuses.

Registers
~~~~~~~~~

=======  ==============  ======  =========== ========================================
Offset   Name            Access  Reset       Fields
=======  ==============  ======  =========== ========================================
0x000    ID              RO      0x53524400  31:4 0x5352440, 3:0 ``LANES``
                                 + LANES
0x004    COMMAND         WO      (reads 0)   0 ARM, 1 START, 2 ABORT
0x008    STATUS          RO                  see below
0x00C    EVENTS          RW1C    0           0 JOB_DONE, 1 CAPTURED, 2 OVERRUN,
                                             3 ABORTED
0x010    IRQ_ENABLE      RW      0           3:0, one bit for each event
0x014    SECTOR_GROUPS   RW      9216        13:0 sector length in groups of four
0x018    PASSES          RW      2           3:0 passes of a job, 1 to 8
0x01C    TARGET          RW      0x08101008  5:0 h0, 13:8 h1, 21:16 h2, 29:24 h3,
                                             signed
0x020    THRESHOLD_LOW   RW      0x08000200  15:0 T0, 31:16 T1
0x024    THRESHOLD_HIGH  RW      0x00002000  15:0 T2
0x028    ERASE_BUDGET    RW      1024        13:0 erased groups allowed
0x02C    MU_SHIFT        RW      12          4:0 LMS step shift
0x030    PASS_CYCLES     RO      0           15:0 longest pass of the last job,
                                             saturating at 65,535
0x034    REMAP           RO      0xE4        2i+1:2i the weight that stored
                                             weight i maps to
0x038    WINDOW_ADDR     RW      0           12 target (0 gain, 1 map), 9:0 index
0x03C    WINDOW_DATA0    RO      0           gain in 9:0, or map bits 31:0
0x040    WINDOW_DATA1    RO      0           map bits 33:32 in 1:0
=======  ==============  ======  =========== ========================================

Unused bits read as 0 and ignore writes. Writes to ``IRQ_ENABLE`` and the
configuration registers (``SECTOR_GROUPS`` to ``MU_SHIFT``) are always
accepted. The core uses the copy taken by the last command, so a write
during a capture or a job takes effect at the next command.

STATUS fields:

=====  ============  ===========================================================
Bit    Name          Meaning
=====  ============  ===========================================================
0      CORE_READY    the channel logic is out of reset, as seen on clk_fab
1      BUSY          core-busy level: armed, capturing, job running or beat
                     presented, and high while ``CORE_READY`` is low
2      ARMED         capture armed, waiting for a sector start
3      CAPTURING     capture in progress
4      SECTOR_VALID  a complete sector is stored. It stays set while capture
                     is armed and falls when a capture begins with its
                     sector start.
5      RUNNING       a job runs
6      WINDOW_READY  the window data is valid for ``WINDOW_ADDR``
10:8   PASS          the pass running, or the last pass of the last job
=====  ============  ===========================================================

The status fields follow the core through a handshake, so they lag it by
at most 10 ``clk_fab`` cycles: a change that just misses a snapshot waits
for that snapshot's round trip (up to four ``clk_fab`` and four ``clk_ch``
cycles) and then crosses with the next one (up to four ``clk_fab``
cycles). An event is set one ``clk_fab`` cycle after the status that goes
with it. After a command is accepted, ``BUSY`` reads high from the next
transfer on, until the core has finished.

Commands
~~~~~~~~

A write to ``COMMAND`` with exactly one of bits 2:0 set issues that
command. Bits 31:3 are ignored, so 0x9 issues ARM and 0x8 does nothing. A
write of 0 does nothing and is answered OKAY, also while ``CORE_READY`` is
low. A write with more than one of bits 2:0 set gets an ERROR.

=======  ======================================================  ==============
Command  Accepted when                                           Effect
=======  ======================================================  ==============
ARM      ``CORE_READY``, not ``BUSY``, ``SECTOR_GROUPS`` 1 to    arms capture
         9,216
START    ``CORE_READY``, not ``BUSY``, ``SECTOR_VALID``,         starts a job
         ``PASSES`` 1 to 8
ABORT    ``CORE_READY``                                          stops capture
                                                                 and job
=======  ======================================================  ==============

Every other case gets an ERROR and has no effect. ARM and START copy the
configuration registers into the core. ABORT disarms capture, stops a
capture in progress and a running job, invalidates the sector, sets the gains
to 1.0 and the remap table to identity, and sets the ``ABORTED`` event if it
disarmed or stopped anything. The output unit finishes the beat that it
presents and then drops the rest.

Events
~~~~~~

``JOB_DONE`` is set once the last beat of the job's last pass has moved,
``CAPTURED`` when a capture completes, ``OVERRUN`` when a sector start
arrives during a job, and ``ABORTED`` when an abort disarms or stops
anything. Writing 1 to a bit clears it. An event can be set a few cycles
before ``BUSY`` falls, so wait for ``BUSY`` low before the next command.
``irq`` is high while any event bit and its ``IRQ_ENABLE`` bit are both set.
An event and a clear in the same cycle leave the bit set.

Window
~~~~~~

A write to ``WINDOW_ADDR`` starts a read of gain ``index`` (0 to 63) or map
word ``index`` (0 to 1,023) and clears ``WINDOW_READY``. The write gets an
ERROR while ``BUSY`` is high or ``CORE_READY`` is low, or with a gain index
above 63. When the value has crossed, ``WINDOW_READY`` is set and
``WINDOW_DATA0`` and ``WINDOW_DATA1`` hold it. A gain is the one the next
pass will use.

Resets
~~~~~~

======================  ======================================================
Event                   Outcome
======================  ======================================================
rst_ch_n alone          capture and job stop, ``llr_valid`` falls at the next
                        edge, the sector is invalid, gains are 1.0 and the
                        remap table is identity. ``CORE_READY`` reads 0 until
                        the channel logic is out of reset and that has
                        crossed. The fabric registers keep their values.
                        ``WINDOW_READY`` is cleared, and ``WINDOW_DATA0``
                        and ``WINDOW_DATA1`` keep their values.
rst_fab_n alone         the fabric registers return to their reset values,
                        the job and capture are aborted, the sector is
                        invalid, gains are 1.0 and the remap table is
                        identity. A presented beat is finished. Transfers are
                        accepted from the first cycle after ``rst_fab_n``
                        rises.
                        ``BUSY`` stays high while the reset crosses to the
                        channel logic and back (at most 20 ``clk_fab``
                        cycles when the core is idle) and while the core
                        drains, and commands are refused meanwhile.
first cycle after       the channel logic acts from the third rising edge of
rst_ch_n rises          ``clk_ch`` after ``rst_ch_n`` rises.
======================  ======================================================

The fabric registers are ``EVENTS``, ``IRQ_ENABLE``, the configuration
registers (``SECTOR_GROUPS`` to ``MU_SHIFT``), ``WINDOW_ADDR``,
``WINDOW_DATA0`` and ``WINDOW_DATA1``. ``PASS_CYCLES``, ``STATUS.PASS``
and ``REMAP`` show the channel logic. After ``rst_fab_n`` alone they read
their reset values until its status has crossed back, and its figures once
``BUSY`` has fallen.
``rst_ch_n`` alone sets ``PASS_CYCLES`` and ``STATUS.PASS`` to 0 and
``REMAP`` to 0xE4. Neither reset sets an event.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================  =======================================
Case                                    Outcome
======================================  =======================================
lanes and capture on one bank           never together: capture and replay
                                        never overlap
two lanes on one bank in one cycle      one request per cycle, the lowest
                                        lane first, the other waits. Order is
                                        free and invisible at the ports.
map read and write-back on one word     the owner writes after every read of
                                        the word in the pass (map order)
command while busy                      ERROR, no effect
window read, then a command             they reach the channel logic in the
                                        order of their transfers, so a
                                        ``WINDOW_ADDR`` write followed at once
                                        by START returns the value from
                                        before the job
ABORT as a capture ends                 the sector is invalid, and
                                        ``CAPTURED`` alone (the capture
                                        completed first) or ``ABORTED`` alone
                                        (the capture was stopped) is set
window access during a job              ERROR, no effect
sector start during a job               dropped, ``OVERRUN``
beats of several lanes                  round-robin, order otherwise free
======================================  =======================================
