Runs
====

Every run that decided something is listed here, with the commit of its
RTL and scripts. Timing is at the slow corner for setup and at the fast
corner for hold, with 5% OCV and the clock uncertainty. The placement runs
P1 to P4 had ideal clocks and no parasitics, and their overflow is from a
global route of the placed design.

Flow runs
---------

=====  ========================  =======  ========  ======  =====  ========  =====  ===========  ============
Run    RTL                       Lanes    Stage     WNS     TNS    Hold      Over-  Cells        Cell area
                                                    (ps)    (ps)             flow   (placed)     (um2)
=====  ========================  =======  ========  ======  =====  ========  =====  ===========  ============
P1     working tree before       4        repair    -146.7  -3707  not run   0      about        about 19,400
       a5d565f                                                                      147,000
P2     working tree between      4        repair    +0.9    0      not run   0      108,983      15,017
       a5d565f and 3e6c652
P3     3e6c652                   3        repair    +40.3   0      not run   0      84,333       11,659
P4     b7a3157                   3        repair    +25.2   0      not run   0      84,395       11,666
=====  ========================  =======  ========  ======  =====  ========  =====  ===========  ============

P1 and P2 ran on RTL that was still being written, so they cannot be
rebuilt. They are kept because they decided the lane count. P3 rebuilds
with ``make place report`` from the commit that adds this table.

Routed runs
-----------

R1 and R2 start from the same RTL as P4. R1 built the first clock tree and
was stopped in detailed routing. R2 reached GDS and the whole sign-off in
groups. R3 ran R2's synthesized netlist with the map-bank gap and was
stopped at the start of detailed routing when the RTL change of 5bc00ee
made that netlist stale. R4 is built from 5bc00ee with the scripts of
7216747, and the whole sign-off judged it in one run. R5 is ``make
signoff`` in a fresh clone of e2935a9 (the register-name RTL, wires held
to 100 um); its ECO stage stopped with DRT-1231, and the run went on at
a07679e with ``ECO_SKIP=1``, which passes the routed database through that
stage unchanged. R6 is ``make signoff`` in a fresh clone of b5ff981 (the
macro slivers closed to routing); its ECO stage stopped twice and went on,
in the same clone, at 98c5693 and then at 88080f8, which changed only the
ECO script, and its sign-off ran at e98323c, which changed only
``signoff/pending``. R8 is ``make signoff`` in a fresh clone of 5bfbfed, which
ran without a stop through the flow and the project's own checks; the
sign-off refused its options (``--release`` with ``--record``) before it
judged anything, and a separate ``signoff run`` later judged R8's final
database. R9 is ``make signoff`` with ``--record`` in another fresh clone
of 5bfbfed, uninterrupted: the first run that gave SIGNOFF PASS in one
piece (``route_r9.rst``). R10 is the release 1.0: ``make signoff`` with
``--release`` in a fresh clone of fba9837, which holds R9's record,
uninterrupted, SIGNOFF PASS (``release_r10.rst``). Its final database is
R9's, byte for byte. T1 is a trial of 1.1's tree and global route from
R10's placed database, routed. R11 is ``make signoff`` with ``--record`` in
a fresh clone of 82cc769, the first candidate of release 1.1; three
earlier starts of it on other commits were stopped (``route_r11.rst``).
R12 is ``make signoff`` with ``--record`` in a fresh clone of d9f592c,
uninterrupted, SIGNOFF PASS (``route_r12.rst``), and 27fc425 holds its
record. R13 is ``make signoff`` with ``--release`` in a fresh clone of
27fc425, uninterrupted, SIGNOFF FAIL with two open nets after the ECO's
Vt swap (``release_r13.rst``). R14 is ``make signoff`` with ``--record`` in
a fresh clone of fac730c, uninterrupted, SIGNOFF PASS (``route_r14.rst``),
and f555b68 holds its record. R15 is release 1.1: ``make signoff`` with
``--release`` in a fresh clone of f555b68, uninterrupted, SIGNOFF PASS
(``release_r15.rst``); its database is not R14's, byte for byte.
T1's, R11's, R12's, R14's, R15's, R16's, R17's, R18's, R20's, R21's and R22's routed hold is at the fast corner alone with the sign-off's
constraints, in func mode (R20's, R21's and R22's with the wires read before the constraints, as the sign-off reads them), where the earlier runs' routed figures are the
flow's own with both corners loaded (about 1 ps lower).

=====  ===========  ===============  ======  ======  ======  =====  ========  ==========  =========
Run    Commit       Stage            WNS     TNS     Hold    Over-  Router    Cells       Cell area
                                     (ps)    (ps)    (ps)    flow   markers               (um2)
=====  ===========  ===============  ======  ======  ======  =====  ========  ==========  =========
R1     97c771c      tree             +17.2   0       +11.5                    96,479      12,801
R1                  global route     +10.3   0       +9.6    0
R1                  route stopped
R2     c3a3962,     tree             +20.6   0       +10.1
R2     eb4e4b6      global route     +6.4    0       +10.2   0
R2                  detailed route   +8.4    0       -12.6           2
R2                  final, no ECO    +8.4    0       -12.6   0      2         94,205      12,543
R3     294bae8      tree             +13.7   0       +9.2
R3                  global route     +6.8    0       +10.0   0
R3                  route stopped
R4     5bc00ee,     tree             +14.3   0       +6.6                     93,844
R4     7216747      global route     +7.3    0       +10.0   0
R4                  detailed route   +13.3   0       -0.6            0
R4                  ECO, final       +15.0   0       +5.1    0      0         93,949      12,549
R5     e2935a9,     tree             +15.8   0       +8.5                     93,312
R5     a07679e      global route     +5.1    0       +10.1   0
R5                  detailed route   -0.9    -0.9    +3.3            2
R5                  ECO stopped
R5                  final, no ECO    -0.9    -0.9    +3.3    0      2         94,384      12,725
R6     b5ff981,     tree             +15.8   0       +8.5                     93,312
R6     98c5693,     global route     +5.1    0       +10.1   0
R6     88080f8      detailed route   +11.9   0       +2.0            0
R6                  ECO, final       +11.9   0       +2.0    0      0         94,399      12,728
R7     ee9a26d      tree             +15.8   0       +8.5                     93,312
R7                  global route     +5.0    0       +15.6   0
R7                  detailed route   +15.1   0       +7.0            0
R7                  ECO stopped
R8     5bfbfed      tree             +15.8   0       +8.5                     93,312
R8                  global route     +5.0    0       +14.5   0
R8                  detailed route   +10.6   0       +6.5            0
R8                  ECO, final       +13.6   0       +7.1    0      0         96,746      12,945
R9     5bfbfed      tree             +15.8   0       +8.5                     93,312
R9                  global route     +5.0    0       +14.5   0
R9                  detailed route   +10.6   0       +6.5            0
R9                  ECO, final       +13.6   0       +7.1    0      0         96,746      12,945
R9                  sign-off         +13.62  0       +7.09   0      0         96,746      12,945
R10    fba9837      detailed route   +10.6   0       +6.5            0
R10                 sign-off         +13.62  0       +7.09   0      0         96,746      12,945
T1     0075481      tree             +15.7   0       +8.3
T1                  global route     +14.2   0       +12.1   0
T1                  detailed route   -24.5   -47.5   +5.42           0
R11    82cc769      tree             +15.7   0       +10.0
R11                 global route     +13.26  0       +13.05  0
R11                 detailed route   +4.10   0       +7.09           0
R11                 ECO, final       -0.43   -0.43   +6.6    0      0         88,943      12,398
R11                 sign-off         -0.425  -0.425  +6.77   0      0         88,943      12,403
R12    d9f592c      tree             +15.7   0       +9.95
R12                 global route     +12.99  0       +13.16  0
R12                 detailed route   +14.03  0       +7.14           0
R12                 ECO, final       +14.03  0       +5.9    0      0         89,056      12,398
R12                 sign-off         +14.03  0       +5.59   0      0         89,056      12,398
R13    27fc425      tree             +15.7   0       +9.95
R13                 global route     +13.26  0       +13.05  0
R13                 detailed route   +4.10   0       +7.09           0
R13                 sign-off         +14.82  0       +4.82   0      0         89,064      12,403
R14    fac730c      tree             +15.7   0       +9.95
R14                 global route     +12.99  0       +13.16  0
R14                 detailed route   +14.03  0       +7.14           0
R14                 ECO, final       +12.68  0       +6.73   0      0         89,058      12,399
R14                 sign-off         +12.68  0       +6.73   0      0         89,058      12,399
R15    f555b68      tree             +15.7   0       +9.95
R15                 global route     +13.26  0       +13.05  0
R15                 detailed route   +4.10   0       +7.09           0
R15                 ECO, final       +14.06  0       +7.09   0      0         89,066      12,403
R15                 sign-off         +14.06  0       +7.09   0      0         89,066      12,403
R16    654a13e      tree             +8.84   0       +13.34
R16    (srd4)       global route     +10.15  0       +8.79   0
R16                 detailed route   +19.91  0       -3.70           0
R16                 ECO, final       +19.91  0       +7.02   0      0
R17    584651f      tree             +10.30  0       +13.56
R17    (srd4)       global route     +10.37  0       +13.05  0
R17                 detailed route   +10.2   0       +1.82           0
R17                 ECO, final       +10.25  0       +6.48   0      0         110,817     15,559
R18    f88b4af      tree             +11.30  0       +13.17
R18    (srd)        global route     +10.93  0       +7.19   0
R18                 detailed route   +20.6   0       +4.43           0
R18                 ECO, final       +20.59  0       +6.40   0      0
R18                 sign-off         +20.59  0       +4.76   0      0         89,714      12,466
R19    f88b4af      global route     +10.68  0       +13.21  0
R19    (srd4)       stopped
R20    b0d97e2      tree             +28.88  0       +13.39
R20    (srd4)       global route     +10.68  0       +13.21  0
R20                 detailed route   +17.8   0       -6.02           0
R20                 ECO, final       +17.93  0       +6.93   0      0
R20                 stopped before
                    sign-off
R21    1e3da5b      tree             +11.30  0       +13.17
R21    (srd)        global route     +10.93  0       +7.19   0
R21                 detailed route   +20.58  0       +3.02           0
R21                 ECO, final       +20.59  0       +7.26   0      0
R21                 sign-off         +20.59  0       +7.27   0      0         89,716      12,466
R22    1e3da5b,     tree             +28.88  0       +13.39
R22    cd14eab      global route     +10.68  0       +13.21  0
R22    (srd4)       detailed route   +17.8   0       -6.02           0
R22                 ECO, final       +17.93  0       +6.93   0      0
R22                 sign-off         +17.93  0       +6.93   0      0         111,486     15,579
=====  ===========  ===============  ======  ======  ======  =====  ========  ==========  =========

Figures at the tree and global route are on estimated wires, those after
detailed route on extracted ones. R1's cell count and area are at the tree
(project's target script). ``route_r2.rst`` records R2, ``route_r4.rst``
R4, ``route_r5.rst`` R5, ``route_r6.rst`` R6, ``route_r7.rst`` R7 and
the ECO trials T1 and T2 on R6's and R7's routed databases,
``route_r9.rst`` R8 and R9, ``release_r10.rst`` R10, ``correlation.rst``
the wire estimates against extraction and trial T1 (R10's placement with
1.1's tree and global route, the fitted layers included), ``route_r11.rst``
R11 and the three starts of it that were stopped, ``route_r12.rst`` R12,
``release_r13.rst`` R13, ``route_r14.rst`` R14, ``release_r15.rst`` R15,
``record_r17.rst`` R17 (srd4's second record run, on its second tree
plan, with the ECO in rounds), ``record_r18.rst`` R18 (srd's record run on
the mended sequencer of f88b4af) and R19 (srd4's, stopped after global
route), ``record_r20.rst`` R20 (srd4's record run on b0d97e2, stopped before
its sign-off), ``record_r21.rst`` R21 (srd's record run on 1e3da5b, the mended
sequencer with the wires read before the constraints) and R22's first
part, ``record_r22.rst`` R22 (srd4's record run on the same flow: global
route at 1e3da5b, then ``make signoff`` in the same checkout at cd14eab,
which changes only documents and records), ``hold_reference.rst`` probe H1 (the order of wires and constraints
in the flow's hold reading, on R18's final database), ``abort_end.rst`` the sequencer's ABORT defect and its bench runs, ``record_r16.rst`` R16 (srd4's record run; its own checks failed on
``clk_ch`` insertion and func hold), ``repeat.rst`` the repeatability of
placement repair and the tree, ``tree_srd4.rst`` srd4's tree trials T0 to
T8, ``srd4_floorplan.rst`` srd4's floorplan at global route, ``place_fences.rst``
trial L1, ``slew_fanout.rst`` the fanout bound and ``eco_kept_wires.rst``
the kept-wire ECO trial, and
``clock_tree.rst`` the change of the tree between R1 and R2. R7 is ``make
signoff`` in a fresh clone of ee9a26d (global-route margins of 16 ps for
hold and 10 ps for setup). It was stopped in its ECO stage, whose router
keeps the other wires, before any sign-off.

RTL freeze
----------

The RTL is frozen as it stands at commit f10db26, on which P4, R1 and R2
were built. No layout run has called for
an RTL change so far: the worst setup path after the tree, into a lane's
clock gate enable, was repaired by the flow (R2, +20.6 ps), and the fetch
grant of the crossbar is no longer among the worst paths. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test.

Changes since the freeze:

- 5bc00ee: the registered unpacked arrays ``held_sample`` (srd_capture),
  ``scaled_line``, ``sample_line`` and ``count`` (srd_residual) and
  ``magnitude_line`` (srd_lane_output) are declared packed. Reason: the
  sign-off's rtl check on R2 (439 of 11,716 registers' next states differ,
  1,421 RTL registers without a partner). Synthesis had merged the words of
  these arrays into wider words, so a netlist register and an RTL register
  of the same name held different bits. The function is unchanged: bench
  run B6 and the four-state reset check pass on it, and the synthesized
  ``srd_capture`` of R2 matched the RTL at every output over 199,142 random
  cycles in Icarus before the change (a probe outside the sign-off).
- 03fdab1 to 8797099: the three newest survivor bits are shared by the
  states, the sequencer keeps one flop each for the pass number and the
  gain reset, the LLR output FIFOs and the held sums of the update unit are
  packed arrays, the lanes count only erased groups, and one flop holds the
  remap choice. Reason: the sign-off's rtl
  check on R4 (46 of 13,085 registers' next states differ, 19 points
  undecided). Synthesis had removed, merged or renamed these registers, so
  the check found no partner for them. The function is unchanged: the
  proofs of ``tests/rtl_equiv/run.sh`` show each changed module equal to
  its version at 0ca608c, and the bench, coverage and mutants pass
  (``rtl_names.rst``).
- f88b4af: the sequencer clears the stored-sector flag while an abort's
  flush is high and raises ``CAPTURED`` only outside an abort and its
  flush. Reason: the testbench's run ``abort_end`` failed (an ABORT that
  met a capture's last beat left the sector valid with its last word
  dropped, and set ``CAPTURED`` beside ``ABORTED``). Runs B7 and M6 and
  ``abort_end.rst``.

Bench runs
----------

=====  ==============================================  =========================================
Run    Command                                         Result
=====  ==============================================  =========================================
B3     ``signoff run --only lock,design,bench``        pass, 9 runs, pass cycles 12,413 at 3 lanes
M1     ``signoff run --only mutants,coverage``         coverage pass; mutants could not read the
                                                       macro models (fixed in the next commit)
M2     ``signoff run --only bench,mutants``            pass, 6 survivors
M3     ``signoff run --only bench,mutants``            pass, 28 of 30 and 18 of 20 caught, 4
                                                       survivors
M4     ``signoff run --only lock,design,bench,``       pass on 8d7c055, 3 survivors, coverage pass
       ``coverage,mutants``
L1     ``bash tests/run_lanes.sh``                     short cases pass at LANES 3, 4 and 5
B5     ``signoff run --only lock,design,bench,``       pass on d7ec8b1 (pins driven from copies),
       ``coverage,mutants``                            3 survivors, the same as M4
G1     ``signoff run --only gatesim -D variant=r2``    18 of 18 runs pass on R2's synthesized and
                                                       final netlists with the bench of d7ec8b1
B6     ``signoff run --only lock,design,bench,``       pass on 5bc00ee (packed arrays), pass cycles
       ``coverage``                                    12,413
M5     ``make bench`` (lock, design, bench,            pass on f8f3277 (BUSY reads counted by their
       coverage, mutants)                              data phase), 29 of 30 and 19 of 20 caught,
                                                       2 survivors
F1     ``bash tests/rtl_equiv/mutants.sh CHECK``       on 9f0b0ed, mutant 3 proved equivalent,
                                                       mutant 98 undecided, controls fail as
                                                       required
F2     ``bash tests/rtl_equiv/mutants.sh CHECK``       on fba9837, mutant 98 proved equivalent in
                                                       three lemmas, controls fail as required
B7     ``signoff run --only lock,design,bench``        the run ``abort_end`` fails with the
                                                       sequencer of 51eefd4 (EVENTS 0000000a,
                                                       STATUS 00000011); on f88b4af all ten runs
                                                       pass for srd and srd4, and
                                                       ``tests/run_lanes.sh`` passes the short
                                                       cases and ``abort_end`` at LANES 3, 4, 5
M6     ``signoff run --only lock,design,bench,``       pass on f88b4af, 29 of 30 and 19 of 20
       ``coverage,mutants``                            caught, survivors 3 and 98 as in M5
M7     the locked bench's ten runs and the reset       reset values of the fabric status copy:
       status bench's two (Verilator, 3 lanes) on      the locked bench catches none of 9, the
       copies of the RTL, each with one reset value    reset status bench 7 of 9, and no
       of ``srd_cdc``'s fabric status copy changed     output shows the other 2
B8     ``make bench`` in CI, for ``srd`` and           pass on fedda45, 14 of 14 bench items,
       ``srd4``                                        29 of 30 and 19 of 20 caught at each
                                                       level, survivors as before
B9     ``make bench`` for ``srd`` and ``srd4``, with   pass on aef7ded, 14 of 14 bench items,
       the reset status bench as the extra bench;      29 of 30 and 19 of 20 caught at each
       ``make bench-lanes``                            level, survivors as before; bench-lanes
                                                       passes 12 runs, and fails the 6 reset
                                                       status runs with ``RUNNING``'s reset
                                                       value at 1
G2     ``signoff run --only gatesim`` with a copy of   both runs of the reset status bench pass
       ``signoff/srd.toml`` whose design file names    on the netlist that CI synthesized from
       the reset status bench as its bench             337ce56, from three random starts and
                                                       from all ones; the final-netlist item
                                                       fails, as no routed database was built
=====  ==============================================  =========================================

Before d7ec8b1 every gate-level run failed: writes to the even register
offsets answered ERROR. The bench's classes wrote the design's pins through
the interface, and Verilator does not wake a netlist's combinational logic
on such a write. A probe of all 990 nets of the register block, in the full
netlist and in the block alone fed with the same pin values, found the
first difference at an OR3 of HADDR[5], [4] and [2], whose output disagreed
with its inputs in the full netlist only. The bench now drives the design
from copies that the clock processes take 1 ps before each rising edge.

Records
-------

- ``lanes.rst``: the cell counts by module and the choice of three lanes.
- ``placement_p3.rst``: the placed design at three lanes, with the P4
  figures.
- ``mutants.rst``: the surviving mutants, what was done about each, the
  formal checks of runs F1 to F3, and the faults of the fabric status
  copy (run M7).
- ``clock_tree.rst``: the trials that shortened and balanced the clock tree.
- ``route_r2.rst``: the first routed run, its ECO and its sign-off.
- ``route_r4.rst``: the run on the packed arrays, with the ECO and the
  whole sign-off run.
- ``rtl_names.rst``: the RTL changes for the rtl check's register pairing,
  and the check on a synthesized netlist of them.
- ``route_r5.rst``: the first clean-checkout ``make signoff`` run, on the
  register-name RTL, without an ECO.
- ``route_r6.rst``: the run whose ECO and sign-off went on at later
  commits, and the macro slivers.
- ``route_r7.rst``: the stopped run R7, where R6 lost its hold margin, the
  tree stage's hold buffers by class, and the ECO trial T2.
- ``route_r9.rst``: runs R8 and R9 of one commit, the ECO's full reroute,
  and the sign-off of R9 in one piece.
- ``ci_time.rst``: the CI steps run side by side, with the time of each
  step before and after.
