Surviving mutants
=================

``signoff run signoff/srd.toml --only bench,mutants`` (run M2) passed the
bars with six survivors. Two got new tests, and run M3 then caught 28 of 30
mutants over all modules and 18 of 20 in control logic. Run M4, on commit
8d7c055, where BUSY also covers the link-down time after a reset, left
three survivors, and the sign-off of R4 left the same three: the output
drain check (3), the fabric reset hold (95) and the last lane's padding
flag (97). Run M5, on commit f8f3277, catches the hold and leaves the other
two, which no input sequence can tell apart from the design. Run F1 proves
mutant 3 equivalent to the design and leaves the padding flag undecided,
and run F2, on commit fba9837, proves the padding flag equivalent too.
The sign-off of run R5, on the register-name RTL of eefa6b7 with the bench
of f8f3277, passed the mutants group with the same two survivors, 3
(``rtl/srd_llr_out.sv`` line 169) and 97 (``rtl/srd_lane_front.sv`` line
323). The sign-off of run R6 numbers the second one 98, with the same
change at the same line, and passed with 29 of 30 and 19 of 20 caught.
On the four-lane derivative ``srd4``, run F3 proves the two survivors of
run R16's sign-off (3 and 109) equivalent too.
Run M7 answers a fault from outside the sign-off's draw, the fabric copy
of ``RUNNING`` loaded with 1 at reset, and eight like it in the same copy.
The reset status bench (``srd_tb_reset``) catches seven of the nine. For
the other two, no output can show the change against the interface.

Run M7, the fabric status copy
------------------------------

``srd_cdc`` keeps a fabric-side copy of the channel logic's status. The
copy is loaded with its reset values while ``rst_fab_n`` is low and while
the fabric side sees the link down or the channel logic in reset, and it
keeps them until the first status snapshot crosses after the link comes
up, about 12 ``clk_fab`` cycles after an idle fabric reset. The fault
changes one of those values (``rtl/srd_cdc.sv`` line 440)::

    old: fabric_status_running <= 1'b0;
    new: fabric_status_running <= 1'b1;

It passes every run of the locked bench, because in those windows that
bench reads only ``CORE_READY`` and ``BUSY``. The interface fixes more.
``BUSY`` is high while ``CORE_READY`` is low, a channel reset stops
capture and replay, invalidates the sector and sets ``STATUS.PASS`` and
``PASS_CYCLES`` to 0 and ``REMAP`` to 0xE4, and after a fabric reset
alone ``PASS_CYCLES``, ``STATUS.PASS`` and ``REMAP`` read their reset
values until the status has crossed back. The locked bench can't change,
so the reset status bench (``tb/srd_tb_reset.sv``) reuses its classes and
checks these in two runs:

- ``reset_status_ch`` runs the ``budget`` case into its second pass and
  reads STATUS, ``REMAP`` and ``PASS_CYCLES`` there, so that each checked
  field differs from its reset value. It then holds a beat, asserts
  ``rst_ch_n`` and, from 12 ``clk_fab`` cycles on, reads the three
  registers four times: STATUS must show ``BUSY`` alone under the mask of
  ``CORE_READY``, ``BUSY``, ``ARMED``, ``CAPTURING``, ``SECTOR_VALID``,
  ``RUNNING`` and ``PASS``, with ``REMAP`` 0xE4 and ``PASS_CYCLES`` 0. After a
  channel reset in mid-capture it reads STATUS 24 times across the release,
  from 10 ``clk_fab`` cycles after the assertion (the most that status may
  lag), with ``ARMED``, ``CAPTURING``, ``SECTOR_VALID`` and ``RUNNING`` low
  in every read. After each reset it waits for the core and checks the
  channel logic's own values and that no ``CAPTURED`` was set.
- ``reset_status_fab`` pulses ``rst_fab_n`` 21 times with no job since
  power-up, each pulse 1 to 4 cycles long and shifted against
  ``clk_ch``. It reads ``PASSES`` (2 after a write of 5), ``REMAP`` (0xE4)
  and ``PASS_CYCLES`` (0) in the first three cycles after the release, then
  STATUS in the next 30, with ``CORE_READY`` high and ``ARMED``,
  ``CAPTURING``, ``SECTOR_VALID``, ``RUNNING`` and ``PASS`` low in each.
  Both sides of the crossing hold the reset values here, so no read depends
  on when the status crosses. It then runs ``budget`` and repeats six
  resets. The first of these leaves ``SECTOR_VALID`` unchecked, because
  that reset invalidates a sector that status may still show. Once ``BUSY``
  has fallen, ``STATUS.PASS`` and ``PASS_CYCLES`` show the job's figures
  again.

Each fault was applied to a copy of the RTL, one at a time, and both runs
were built with Verilator at three lanes and run with
``+period_ns=0.909``:

======================================  ===========================  ==================================
Reset value changed (line)              Runs that fail               Outcome
======================================  ===========================  ==================================
``fabric_status_running`` 1 (440)       both                         caught
``fabric_status_armed`` 1 (437)         both                         caught
``fabric_status_capturing`` 1 (438)     both                         caught
``fabric_status_sector_valid`` 1 (439)  both                         caught
``fabric_status_pass`` 1 (441)          both                         caught
``fabric_status_pass_cycles`` 1 (442)   both                         caught
``fabric_status_remap`` 0xE5 (443)      both                         caught
``busy_copy`` 1 (444)                   none                         no port shows it
``acknowledge_copy`` 1 (445)            none                         no limit of the interface shows it
======================================  ===========================  ==================================

The locked bench's ten runs pass with each of the nine. With the faulty
``RUNNING`` copy, ``reset_status_ch`` fails first with::

    STATUS read 0 in channel reset: OKAY, 00000022, expected 00000002 under mask 0000073f

and ``reset_status_fab`` with::

    fabric reset 0, cycle 4: STATUS 00000023, expected 0 under mask 0000073c

The ``REMAP`` and ``PASS_CYCLES`` faults fail the reads in the first cycles
after the fabric reset (``REMAP 000000e5``, ``PASS_CYCLES 00000001``) and
the reads in channel reset. Dropping ``fabric_clear`` from the copy's reset
condition fails ``reset_status_ch`` too (STATUS 00000132 in reset).

``busy_copy`` feeds only ``BUSY``, and holds its reset value exactly when
``status_fresh`` does, which holds ``BUSY`` high by itself, so no port can
show it. ``acknowledge_copy`` at 1 makes a command look outstanding until
the first status crosses. ARM and START are refused then anyway, since
``BUSY`` is high, so only an ABORT in that window is held. A probe that
sent an ABORT in each of the first four cycles after an idle fabric reset
(not kept in the bench) saw ``BUSY`` fall up to four cycles later with the
fault than without it, and no event differ. The interface bounds ``BUSY``
after an idle fabric reset only, not after a command, so no check is
added.

Both runs pass on the RTL at three, four and five lanes, in 0.03 to 0.13 s
each (``make bench-lanes``, which fails all six of them with the faulty
``RUNNING`` copy). ``make bench`` on commit aef7ded, with the reset
status bench as the extra bench, passed for ``srd`` and ``srd4`` (run B9):
14 of 14 bench items, line coverage 99.06% and branch coverage 98.04%,
and 29 of 30 and 19 of 20 mutants caught at each level, with the same two
survivors as before (3 and 98 for ``srd``, 3 and 109 for ``srd4``). The
sign-off's gate-level runs take the locked bench alone. Run G2 gave the
reset status bench to the sign-off's ``gatesim`` check in place of the
locked one, through a copy of the configuration, and both runs pass on the
netlist that CI synthesized from 337ce56 from three random starts and from
all ones. No final netlist was built for it.

Run M5
------

``SIGNOFF_CORES=4 make bench`` runs lock, design, bench, coverage and
mutants. Every group passed::

    PASS  coverage     3 of 3 items passed, 74 s
    PASS  bench        13 of 13 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 526 s
    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

=======  =====  ========================  ========================
Draw     Bar    R4 sign-off               M5
=======  =====  ========================  ========================
all      85%    29 of 30, 3 equivalent    29 of 30, 3 equivalent
control  70%    18 of 20, 1 equivalent    19 of 20, 1 equivalent
=======  =====  ========================  ========================

Coverage stayed at 99.1% of lines and 98.0% of branches, and all nine runs
pass. The mutants check names ``reset_fab`` as the run that catches 95.

Fabric reset hold (95)
~~~~~~~~~~~~~~~~~~~~~~

The mutant loads the fabric reset hold in ``srd_cdc`` (line 164) with 12
cycles instead of 8, so BUSY after an idle fabric reset lasts four cycles
longer. The interface allows at most 20 ``clk_fab`` cycles there. The
``reset_fab`` run reads STATUS in every cycle after 21 idle fabric resets
at shifted clock phases, but it counted each read in its address phase. A
read returns STATUS as it stands in its data phase, one cycle later, as the
interface states for a read that follows a write. So a BUSY that was still
high in cycle 21 passed. The check now counts the data phase.

=========  ==========================  ==========================
Design     BUSY high until, counted    BUSY high until, counted
           by address phase (before)   by data phase (now)
=========  ==========================  ==========================
RTL        cycle 16                    cycle 17, pass
mutant 95  cycle 20                    cycle 21, fails
=========  ==========================  ==========================

With the mutation applied by hand to a copy of the RTL, ``reset_fab``
fails in 4 of its 21 trials with ``BUSY high in cycle 21 after an idle
fabric reset, limit 20``. The design keeps three cycles of margin, and the
run gives the same 17 cycles on R4's synthesized netlist. A second idle
fabric reset sent 0 to 24 cycles after the first one ends gave the same
BUSY lengths for the design and the mutant, so the bench does not add that
case.

Output drain check (3)
~~~~~~~~~~~~~~~~~~~~~~

The mutant leaves lane 0's FIFO out of the drain check in ``srd_llr_out``
(line 165). It stays, because no port can show it. The sequencer reads the
check only after every lane has raised its pass-done flag and the update
unit has stepped the gains. A lane raises that flag a cycle or more after
its last beat of the pass has entered its FIFO and sends nothing more
until the next pass starts, so the check is first read at least two cycles
after lane 0's last beat arrived. The output unit moves a beat from a FIFO
to its output or skid register in every cycle in which the skid register
is empty and no abort is being flushed, and an abort returns the sequencer
to idle, where the check is not read. So a beat can wait in a FIFO behind
an empty output register only in the cycle after it arrived, and at any
later time a beat in lane 0's FIFO holds ``llr_valid`` high, which already
blocks the check.

Last lane's padding flag (97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant lets the last lane (lane 2 at three lanes) update its padding
and tail flags in ``srd_lane_front`` (line 323) in a cycle in which its
step is not taken. The flags compare the next step with the sector length
L and the padded length Lp, so the change shows only if the lane stalls
while it presents step L - 1 or Lp - 1. That sample would then be treated
as padding. Both steps are the last sample of a group, a step of 3 modulo 4.
It stays, because a running lane cannot stall there:

- A word that has not yet arrived stalls the first sample of a word, a step
  of 0 modulo 4.
- A nearly full output FIFO stalls the lane two steps after the push that
  filled it. Beats are pushed every eight steps at a fixed depth behind the
  front end, so this stall always falls on the same step modulo 8, which is
  1 at three lanes. It begins a step earlier only when a missing word holds
  that step, which is then the first sample of a word.
- A write-back still queued when the next word's write-back is ready would
  need its bank to be taken for 36 cycles. During a job only fetches and
  the write-backs of lower lanes come before it, one cycle each, and each
  lane fetches and writes back at most one word every 36 steps after the
  first two fetches of a pass.

Checks of the two survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant was simulated beside the design, both from a start of zeros,
with the same inputs and every output compared in every cycle. The nine
runs and, at eight seeds, eight cases replayed with random ``llr_ready``
gave no difference in any cycle. In the ``backpressure`` run and four of
the random runs, all 1,139 stalls of the last lane began on a step of 1
modulo 8, and no write-back waited more than one cycle for its bank. These
simulations were instrumented copies outside the repository. The formal
checks of run F1 below prove mutant 3 equivalent and leave mutant 98
undecided, and those of run F2 prove mutant 98 equivalent.

Run F1, formal checks
---------------------

``bash tests/rtl_equiv/mutants.sh`` checks the two survivors with Yosys,
SymbiYosys and ABC on a formal model of the whole detector at three lanes,
which ``tests/rtl_equiv/mutant_model.tcl`` builds from the RTL. Run F1 is
on the RTL of commit 9f0b0ed. The model has one clock, ``clk_ch``, and
differs from the RTL in these points:

- Every flip-flop behind a lane's or the update unit's clock gate takes
  ``clk_ch`` with the gate's enable as a clock enable, which is how the gate
  acts while ``scan_en`` is low.
- Every ``clk_fab`` flip-flop is cut. Its output becomes a free input, so the
  fabric side can take any value in any ``clk_ch`` cycle.
- The eight macros are cut the same way, so their read data are free.
- ``test_mode`` and ``scan_en`` are held low, and ``rst_ch_n`` is low in the
  first cycle. Every other input is free in every cycle.

The model has every behaviour of the design in functional mode, and more,
so a property proved on it holds for the design. Scan and metastability
are not modelled. Each mutant is made by a patch
in ``tests/rtl_equiv/mutants/`` applied to a copy of the RTL, with the
change that the sign-off's ``mutants.csv`` gives for it.

Two kinds of check are run. A miter holds the design and the mutant, each
with its own registers, both starting from zeros at the reset, with the
same inputs and the same free values of the cut flip-flops and macros. It
compares every output, every macro input and the next state of every cut
flip-flop in every cycle. A one-copy check (``mutant_check.sv``) holds the
design alone, with its registers starting from any value, and computes the
mutant's changed signal beside it. If the two agree wherever the design
reads the signal, in every state that the design reaches, the mutant takes
the same step as the design from every such state, so its outputs are the
design's in every cycle.

You can run one check by naming it (``bash tests/rtl_equiv/mutants.sh
drain``). Each check prints PASS, FAIL or UNDECIDED, and the script exits
with 1 unless every check passes. A proof still open after its limit of
1,200 s is UNDECIDED and counts as a failure. A control passes only when
it is not proved. Run F1 ran ``mutants.sh drain_miter``, ``mutants.sh
padding_miter``, ``mutants.sh padding control_miter`` and ``mutants.sh
drain drain_control padding_control``, at most two at a time.

================  ===========================  ==================  ========  ==========================
Check             Property                     Engine              Time      Outcome
================  ===========================  ==================  ========  ==========================
drain             one copy, mutant 3           k-induction,        10 s      proved
                                               depth 3 (yices)
drain_miter       miter, mutant 3              PDR (ABC)           1,201 s   UNDECIDED (frame 48)
padding           one copy, mutant 98          PDR (ABC)           1,202 s   UNDECIDED (frame 17)
padding_miter     miter, mutant 98             PDR (ABC)           1,202 s   UNDECIDED (frame 46)
control_miter     miter, bit 0 of the          PDR (ABC)           245 s     counterexample in cycle 29
                  captured samples inverted
drain_control     one copy, drain flag         k-induction,        14 s      induction fails
                  without the output           depth 3 (yices)
                  register
padding_control   one copy, flags compared     PDR (ABC)           18 s      counterexample in cycle 4
                  in every cycle
================  ===========================  ==================  ========  ==========================

The miters hold 25,363 latches in ABC, and the one-copy checks about 800,
because their cones leave out the data paths. Every run used one thread.
PDR alone did not decide ``drain`` either: an earlier run of the same
comparison without the supporting facts below was stopped at frame 23
after 21 minutes.

Mutant 3 is equivalent to the design. The drain flag has one reader, the
sequencer in JOB_STEP once the gain step is done, outside a reset or an
abort, and ``drain`` proves that the design's flag and the mutant's agree
there. The induction rests on four facts, which the same run proves.
Outside a reset or flush, lane 0 is in exactly one of its states running,
draining, finishing and done. It is done in every job state but
JOB_LANES, and at every pass start. A pass start comes only in JOB_LANES.
The output unit's turn names one of the three lanes, so every filled FIFO
is found. Lane 0 therefore pushes no beat in the cycle before the flag is
read, and a beat that it pushed earlier keeps ``llr_valid`` or the skid
register high, as the section on the drain check argues. The miter was
not decided, but it is not needed, because the two versions differ only
in a signal without a register, so their registers stay equal for as long
as the one-copy check holds.

Mutant 98 stays a survivor, UNDECIDED. ``padding`` keeps the mutant's two
flags beside the last lane's own. It compares the tail flag while the lane
runs and the padding flag wherever the datapath gate opens for an advance,
which is the claim of the section on the padding flag that a running lane
never stalls on step L - 1 or Lp - 1. PDR did not decide it within 20
minutes. That claim would not settle the mutant in any case.
``padding_control`` shows that the flags do differ while the lane is idle,
because the step counter has no reset and,
after a reset, an abort or a new capture, can stand one below the sector or
padded length, where the mutant sets its flag. The difference reaches the
datapath only when the next pass start opens the gate and loads the
padding flag into the first scaling stage with an invalid step. That
changes the branch metrics of the invalid step, and through its decision
which of the path bits present at the pass start move to which state. The
survivor unit is built on the rule that only the three newest of those
bits ever reach a decision in use, and those return to zero on an invalid
step. If the rule holds, mutant 98 is equivalent, but neither check
decides it, and the simulations above remain its only evidence.

Each kind of check was seen to fail on a bad input. ``control_miter``
inverts bit 0 of the captured samples (``mutants/control.patch``). Its
counterexample arms a capture and, in cycle 29, writes a sample word that
differs in ``wd_in`` of every sample bank. ``padding_control`` fails in
cycle 4 with the idle lane's step counter one below the sector length.
``drain_control`` compares the
flag with one that leaves the output register out, which differs whenever
the decoder holds a beat at the end of a pass. Its induction fails on such
a state, so the same facts and depth that prove ``drain`` do not prove a
flag that differs where it is read. A bounded search for a full
counterexample of that control, one pass long, reached 88 cycles in 414 s
and was stopped.

Run F2, formal checks
---------------------

Run F2, on the RTL of commit fba9837, proves mutant 98 equivalent to the
design from the first channel reset on. The claim is split into three
lemmas, and each is proved by k-induction with supporting assertions that
the same check proves. A check assumes only facts that an earlier one
proves, and ``mutants.sh`` runs them in that order.

``padding_segments`` checks the sequencer alone, with every input free.
In JOB_LANES and JOB_STEP the last lane's segment ends at the padded length,
the segment start and the padded length are multiples of 8, and the sector
length that the job started with is never the padded length plus 32.

``padding_running`` checks the detector model of run F1 with the mutant's
two flags kept beside the last lane's own, and assumes the facts of
``padding_segments``. It proves that the flags are equal whenever the lane
runs, drains or finishes. A running lane that does not take its step stands
on a step of 0 or 1 modulo 4, while both lengths are multiples of 4. A
missing word holds the first sample of a word. A write-back still queued
when the next word is done holds a step of 0 modulo 4, whatever the bank
arbiter does, so the check needs no claim about arbitration. A nearly full
FIFO holds a step of 0 or 1 modulo 8, because every beat of the lane is
pushed on a step of 7 modulo 8. A draining lane holds the step 31 past its
segment's end, and neither length is the step after it. The supporting
assertions tie the step to the word position, to the bit address and lead
count of the output stage, to the valid bits of the datapath stages and to
the FIFO count. The same check proves the facts about the front end that
the datapath pair assumes: the pad flags differ at an open gate only on an
invalid step at a lane reset or a pass start, the gate opens for nothing
else between a lane reset and the next pass start, and the datapath is
empty at every pass start.

The model leaves the fabric side's command kind free, which would let ARM
and START arrive in one cycle and a capture run during a job. The fabric
side loads exactly one kind before every command, so ``padding_running``
assumes one kind at a time. The kind register has no reset, but the
channel side takes a command only while the link is up, and the link comes
up only after a fabric clear of the command toggle, so every command that
it takes follows a launch. This part of the argument is read from the RTL
and is not checked by a tool.

``padding_datapath`` runs two copies of the lane datapath, from the scaling
stage to the residual unit, on the same inputs except the pad flag, and
assumes the front-end facts above. It proves that the copies agree on every
output, on every register that the pad flag cannot reach, and on each
register that it can reach once enough gated edges have passed since the
flags last differed. Depth d of the survivors agrees after d + 2 edges,
depth k of the reliabilities after k + 2, the LLR register after 36 and the
residual sums after 42. No bit is own until 39 edges after a pass
start, so a difference is gone before any decision in use reads it. This
is the survivor unit's rule, proved for any lane and either lead count.

Together the three show that the mutant's state differs from the design's
only in the last lane's two flags while it is idle, where the front end
reads neither, and in datapath registers that never reach a port.

========================  ==================================  ===========================  =======  ===========================
Check                     Property                            Engine                       Time     Outcome
========================  ==================================  ===========================  =======  ===========================
padding_segments          sequencer alone, last lane's        k-induction, depth 40        3 s      proved
                          segment and lengths                 (yices)
segments_control          start length differs from the       BMC, depth 40 (yices)        1 s      counterexample in cycle 36
                          padded length
padding_running           one copy, mutant 98's flags         k-induction, depth 3         7 s      proved
                          outside idle, front-end facts       (yices)
running_control           one copy, no stall on a step of     k-induction, depth 3         6 s      induction fails
                          0 modulo 4                          (yices)
padding_datapath          two datapath copies, outputs and    k-induction, depth 2         43 s     proved
                          bounded registers                   (yices)
datapath_control          pad flags may also differ on a      BMC, depth 12 (yices)        245 s    counterexample in cycle 7
                          valid step
datapath_cover            own bit within 63 gated edges of    cover, depth 44 (yices)      55 s     reached in cycle 42
                          a difference
========================  ==================================  ===========================  =======  ===========================

The log of ``mutants.sh padding_segments segments_control padding_running
running_control padding_datapath datapath_control datapath_cover drain
drain_control padding_control`` ends with these lines::

    PASS padding_datapath in 43 s: proved for every input sequence from reset
    PASS datapath_control in 245 s: counterexample found, as the control must give
    PASS datapath_cover in 55 s: every cover statement reached
    PASS drain in 5 s: proved for every input sequence from reset
    PASS drain_control in 6 s: induction fails, as the control must give
    PASS padding_control in 7 s: counterexample found, as the control must give
    mutants: 10 passed, 0 failed or undecided

The first build of the datapath pair cut the front end at the lane's port
names, but the scaling stage reads the front end's nets directly, so its
valid bit was left undriven and tied low. ``padding_datapath`` then passed
with no valid step at all. The cover found no valid step within 48 cycles,
which showed the fault. ``tests/rtl_equiv/mutant_unit.tcl`` now cuts the
driving nets, and its ``check -assert`` fails on any other undriven net.
``datapath_control`` and ``datapath_cover`` both fail on such a model.

The times are those of the run of the committed scripts, one check at a
time on one solver thread, beside the sign-off of run R10. The model
approximations of run F1 hold here too, and scan and metastability
are not modelled. The proofs are at three lanes, the count that the
mutant's patch uses. The combination of the three lemmas is argued above by
hand, not checked by a tool. ``padding``, ``padding_miter`` and
``drain_miter`` were not rerun and stay undecided, and ``padding_running``
replaces ``padding``.

Run F3, four lanes
------------------

The sign-off of run R16 ran the mutants group on ``srd4``, the frozen RTL
with ``SRD_LANES`` = 4. It caught 29 of 30 mutants over all modules (3 more
proved equivalent by the sign-off) and 19 of 20 in control logic, with two
survivors:

======  ======================================  ====================================
Mutant  Change (``mutants.csv`` of R16)         Difference from srd's survivor
======  ======================================  ====================================
3       ``u_llr_out.fifo_filled[3]`` stuck at   lane 3's FIFO, the last lane's, is
        0 in the drain check                    left out, where srd leaves out lane 0
        (``rtl/srd_llr_out.sv`` line 169)
109     ``gen_lane[2].u_lane.u_front``:         lane 2 is not the last lane at four
        ``step_taken`` stuck at 1 as the        lanes, and only the padding flag
        condition of the flag update, in        takes the change
        the logic of ``pad``
        (``rtl/srd_lane_front.sv`` line 323)
======  ======================================  ====================================

Run F3 checks both at four lanes with the scripts of commit d797c12, on
the frozen RTL. Both are equivalent to the design, with the model
approximations of run F1 and, for 109, the same hand-argued steps as run
F2.

Running the checks at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LEVEL=srd4 bash tests/rtl_equiv/mutants.sh [CHECK ...]`` runs the checks
on ``srd4``. The level selects the design file (``designs/srd4.json``),
whose defines reach every model, and the work folder
``build/srd4/mutants``. The lane count comes from the define, and the
model clocks every lane's gated flip-flops. The lane left out of the drain
check and the lane of the padding mutant are settings, 0 and 2 at ``srd``
and 3 and 2 at ``srd4``, and ``DRAIN_LANE`` and ``PADDING_LANE`` override
them. The patches take the lane from the define ``SRD_MUTANT_LANE``. Without
``LEVEL`` the script runs ``srd`` as before.

When the padding mutant is not on the last lane, the three padding lemmas
take an inner-lane form, and three checks are added: ``segments_cover``,
``draining_control`` and ``draining_cover``.

Drain check at four lanes (3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The argument of run F1 does not depend on which lane is left out, and
``drain`` proves it for lane 3 in 6 s with the same four facts. Every lane
is done outside JOB_LANES and at every pass start, so lane 3 pushes no beat
in the cycle before the sequencer reads the flag, and a beat that it pushed
earlier holds ``llr_valid`` or the skid register high. Mutant 3 is
equivalent to the design.

Padding flag of an inner lane (109)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes the claim of run F2 that the flags agree whenever the lane
is out of idle is false for lane 2. A draining lane stands on the step 31
past its segment's end, and an inner lane's segment end plus 32 can be the
sector length. This happens whenever lane 3 holds exactly one unit, at 62,
80, 98 and 116 groups. ``segments_cover`` reaches it in the sequencer at
98 groups (392 samples, 6 units), where lane 2's segment is samples 288 to
359. The mutant then sets its padding flag in the first draining cycle,
and the flag stays set until the next pass start or lane reset.
``draining_control``, which compares the flags while draining too, fails
its induction on such a state.

The difference reaches the datapath only through the padding flag of
invalid steps, which the draining advances push in after the last valid
step of the pass. The three lemmas therefore take this form for an inner
lane:

- ``padding_segments`` proves on the sequencer that the lane's segment
  starts and ends on multiples of 72, that its end plus 32 is never the
  padded length, and that the padded length is a multiple of 8. The
  sequencer takes any sector length there, and above 16,380 groups the
  padded length wraps, so the padded length is not held to a multiple
  of 72.
- ``padding_running`` proves that the padding flags agree while the lane
  runs and the tail flags agree while it is out of idle. A flag difference
  at an open gate comes only with a lane reset, a pass start, or a
  draining advance at least 63 gated edges after the pass start (a pass
  has at least 103 steps), and no valid step follows it before the next
  pass start or lane reset.
- ``padding_datapath`` also lets the flags differ on those draining
  advances. It proves the outputs equal, and that such a difference trails
  the pass's last valid step. It reaches each stage only after that stage
  has become invalid, and no own bit is left by then. The earlier
  differences of the pass have aged out when it enters.

The sign-off's mutant changes the padding flag alone. The checks keep both
flags beside the lane's own, as run F2 does, and prove the tail flags
equal wherever the lane reads them, so they cover the mutant as it stands.

Results
~~~~~~~

=================  ==================================  =======================  =======  ==============================
Check              Property                            Engine                   Time     Outcome
=================  ==================================  =======================  =======  ==============================
drain              one copy, lane 3 left out           k-induction, depth 3     6 s      proved
drain_control      drain flag without the output       k-induction, depth 3     7 s      induction fails
                   register
padding_segments   sequencer alone, inner lane's       k-induction, depth 40    6 s      proved
                   segment and lengths
segments_control   start length differs from the       BMC, depth 40            1 s      counterexample at step 37
                   padded length
segments_cover     segment end plus 32 equals the      cover, depth 40          2 s      reached at step 37
                   sector length
padding_running    one copy, inner form, front-end     k-induction, depth 3     8 s      proved
                   facts
running_control    no stall on a step of 0 modulo 4    k-induction, depth 3     6 s      induction fails
draining_control   padding flags compared while        k-induction, depth 3     8 s      induction fails
                   draining
padding_control    flags compared in every cycle       PDR (ABC)                11 s     counterexample at step 4
padding_datapath   two datapath copies, differences    k-induction, depth 2     70 s     proved
                   also while draining
datapath_control   padding flags may also differ on a  BMC, depth 12            288 s    counterexample at step 7
                   valid step
datapath_cover     own bit within 63 gated edges of a  cover, depth 44          57 s     reached at step 42
                   difference
draining_cover     own bit in the LLR register while   cover, depth 80          614 s    reached at step 66
                   a draining difference is on its
                   way
control_miter      miter, bit 0 of the captured        PDR (ABC)                180 s    counterexample at step 29
                   samples inverted
=================  ==================================  =======================  =======  ==============================

The smtbmc checks used yices. Every check ran on one solver thread, at
most two at a time, while a layout run held most of the machine.
``control_miter`` shows that the four-lane miter finds a difference that
reaches a port, as at three lanes.

``padding``, ``drain_miter`` and ``padding_miter`` were not run at four
lanes. ``padding_running`` replaces ``padding``, and the miters were
undecided at three lanes. The proofs cover functional mode from the first
channel reset, with the fabric side and the macros free. Scan and
metastability are not modelled, the lemmas are combined by hand, and the
assumption about the fabric side's command kind is read from the RTL, as
in run F2.

The three-lane checks give the results of run F2 with the changed scripts:
``padding_segments`` 3 s, ``padding_running`` 7 s and
``padding_datapath`` 39 s proved, ``datapath_control`` a counterexample in
278 s, ``datapath_cover`` reached in 54 s, ``drain`` 7 s proved,
``drain_control`` 5 s induction fails and ``padding_control`` a
counterexample in 10 s. ``segments_control`` and ``running_control`` fail
as they must, and the log ends with ``mutants: 10 passed, 0 failed or
undecided``.

Run M2
------

The numbers in this table are those of run M2.

=======  ====================================================  =================================================
Mutant   Change                                                Outcome
=======  ====================================================  =================================================
20       reset synchronizer's second stage never reset         caught: ``reset_ch`` holds a beat when
                                                               ``rst_ch_n`` falls, and ``llr_valid`` must fall
                                                               at the next edge
95       a window write during a window read is forgotten      caught: ``commands`` writes WINDOW_ADDR twice
                                                               back to back and checks the second address
3        lane 0's FIFO left out of the output drain check      survivor: the drain check is read only after every
                                                               lane has ended its pass, when no lane can push a
                                                               beat, so no port shows the change
5        ARM or START pending while the fabric link is down    survivor: BUSY covers the link-down time at every
                                                               accepted command that the bench could reach
96       fabric reset hold of 12 cycles instead of 8           survivor: BUSY after an idle fabric reset lasts
                                                               16 cycles, and 19 with the mutant, both within
                                                               the 20 cycles that the interface allows
98       the last lane's padding flag updated on a stalled     survivor: stalls were only seen on the first
         step                                                  sample of a group, and the flag changes on the last
=======  ====================================================  =================================================

The hold (96 there) is caught since M5, where BUSY is counted in the data
phase of each read.
