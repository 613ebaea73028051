Hold reading of port paths (probe H1)
=====================================

Run R18's sign-off reads +4.756 ps of hold at the fast corner on one port
path, in both modes, where the project's own hold check read +6.40 ps in
func mode. The ECO takes its hold trigger from that check, so it did not
run a hold repair, and the block ended 0.24 ps under its 5 ps target.

The sign-off's worst path (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by clk_ch)
   Endpoint: gen_lane[0].u_lane/u_residual/scaled_line[213]$_DFF_P_
                       0.0024    0.1762 ^ gen_bank[2].u_sample_bank/read_data[152]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1762 v input external delay
                                           0.2119   data arrival time
                                           0.2071   data required time
                                           0.0048   slack (MET)

Cause
-----

A port's budget counts from the register nearest the mean clock arrival.
That register is chosen when the constraints are read, and it is fixed
from then on. The sign-off reads the SPEF first and the constraints after
it. ``hold_margin.tcl`` read the constraints first and the SPEF after, so
its register was chosen from unloaded wires. The hand-off SDC
(``mode_sdc.tcl``), the timing views (``views.tcl``), the final report
(``final.tcl``) and the ECO's repair session did the same.

Probe H1 ran ``hold_margin.tcl`` on R18's final database in both orders,
once with the flow's SPEF and once with the sign-off's, each at the fast
corner alone, with scripts of f88b4af apart from the order:

=======================  ============  =============  ============
Order                    SPEF          func (ps)      shift (ps)
=======================  ============  =============  ============
constraints, then SPEF   flow          +6.40          +7.26
constraints, then SPEF   sign-off      +6.40          +7.26
SPEF, then constraints   flow          +4.76          +7.26
SPEF, then constraints   sign-off      +4.76          +7.26
sign-off                                +4.756         +4.756
=======================  ============  =============  ============

The order alone accounts for the difference, and the two extractions give
the same reading. The own check's shift figure stays +7.26 ps because
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in the shift mode the registers behind the lane and update gates
are untimed in the flow's sessions, while the sign-off times them. Their
scan-in paths are read in func mode, where the ``SI`` arc is timed (+4.76 ps
here).

Fix
---

Commit b0d97e2 reads the extracted wires before the constraints in
``hold_margin.tcl``, ``mode_sdc.tcl``, ``views.tcl``, ``final.tcl`` and the
ECO (``open_stage_corners`` with a SPEF). On R18's final database, with the
scripts of b0d97e2:

================================  =================  =================
Reading                           f88b4af            b0d97e2
================================  =================  =================
``hold_margin.tcl``, func         +6.40 ps, pass     +4.76 ps, FAIL
``hold_margin.tcl``, shift        +7.26 ps, pass     +7.26 ps, pass
hand-off SDC, ``scan_in[4]``      -min 177.89 ps     -min 176.24 ps
at the fast corner
``final.tcl``, worst hold with    +7.26 ps           +4.67 ps
both corners loaded
================================  =================  =================

The sign-off's register for ``scan_in[4]`` at the fast corner arrives at
176.24 ps, so the hand-off SDC now carries the sign-off's budget. At the
slow corner the old order was further off: every ``clk_ch`` budget of the
func-mode hand-off SDC moves by 16.73 ps (-min, now 256.63 ps, the
sign-off's register ``u_capture/write_samples[216]``) and 20.45 ps (-max),
and the ``clk_fab`` budgets by 1.17 and 1.59 ps. At the fast corner they
move by 1.15 to 1.80 ps. With the
reading equal to the sign-off's, the ECO's hold trigger is the 5 ps target
itself, in place of the target plus 1.5 ps that covered the difference.

R18 was built before the fix, so its record and views keep the old
reading. The fix is first used by run R20.

Not checked
-----------

The same cause probably explains R13's 1.07 ps difference on
``scan_in[1]``, but R13's database is no longer on hand and this was not
run. The stages up to global route still read the constraints before
estimating wires, so their port paths keep a register chosen from unloaded
wires.
