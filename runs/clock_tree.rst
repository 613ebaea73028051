Clock tree
==========

The first tree (run R1, commit 97c771c) missed both clock targets. The
project's clock report on its database, at the slow corner with estimated
wires and the 5% late derate, read:

.. code-block:: text

   clk_ch
   sinks       count   min ps   max ps  mean ps  skew ps
   registers   12774    342.4    442.4    375.9    100.0
   SRAMs           8    384.7    450.0    399.0     65.4
   all         12782    342.4    450.0    375.9    107.7

   latest pins
        450.0  SRAM      gen_bank[0].u_sample_bank/u_ram/clk
        442.4  register  u_capture/beat_dropout[0]$_DFF_P_/CLK

The latest registers were the capture registers and the reset synchronizer
at the west edge, next to the clock entry. The H-tree's taps lie over the
middle of the core, so these leaves hung on long wires that the tree
builder buffered again (a ``max_length`` buffer of 62 ps and a leaf of
58 ps). The SRAM clock pins, hung straight on a register leaf, loaded it
and came latest of all. About 35 ps sat ahead of the tree in the BUFx2 that
the constraints put at the clock port.

Trials
------

Each trial built the tree on the placed database of the same commit,
hung the SRAMs on it and measured the arrivals, without timing repair.
The trial script was a scratch copy of the tree stage and is not kept.
The arrivals are at the slow corner, estimated wires, 5% late derate.

=====  ====================================================  ======  ======  ======  =====
Trial  Change                                                min     max     mean    skew
                                                             (ps)    (ps)    (ps)    (ps)
=====  ====================================================  ======  ======  ======  =====
a      R1's tree, SRAMs on buffers of their own              343.8   446.6   378.2   102.7
b      clusters of 40 in 60 um, BUFx16f root                 317.6   420.0   355.6   102.4
c      clusters of 30 in 40 um, BUFx16f root                 313.6   408.4   353.3   94.8
d      c, with the registers within 40 um of the west edge   322.5   401.0   349.9   78.5
       on a subtree of their own (25 registers)
f      c, with a west subtree of 80 um (1,122 registers)     324.7   378.1   350.0   53.3
g      f, with the clock ports driven by a BUFx8             292.8   342.1   317.7   49.3
=====  ====================================================  ======  ======  ======  =====

The tree stage now builds trial g. The subtree behind ``clock_west_buffer``
is balanced against the others by the tree builder's latency balancing. The
BUFx8 at the clock ports is an assumption about the SoC's tree, stated in
the integration notes, and the port entry of the sign-off configuration
names the same driver.
