ABORT at a capture's end
========================

An ABORT whose pulse reached the sequencer one cycle before the capture
unit raised ``captured`` for the last beat left the sector valid, with its
last map word never written, and set ``CAPTURED`` beside ``ABORTED``. The
abort raises ``flush``, and ``unit_rst`` resets the capture unit and the
crossbar at the end of each flush cycle. The crossbar registers its bank
enables under that reset, so the last word's write was dropped, while the
sequencer still took the capture unit's ``captured`` in the first flush
cycle and set ``sector_valid`` and ``event_captured`` from it. A START was
then accepted and replayed the earlier sector's last word.

Bench runs
----------

The locked testbench's run ``abort_end`` makes 96 captures of 19 to 54
groups and steps an ABORT one ``clk_ch`` cycle at a time across each
capture's end. It requires exactly one of ``CAPTURED`` and ``ABORTED`` and
the sector invalid after every ABORT, and both outcomes over the sweep.

With the sequencer of commit 51eefd4 and the rest of f88b4af (``signoff
run signoff/srd.toml --only lock,design,bench``) the run failed, and it
stopped after ten errors::

    ERROR at 1966.620 ns: ABORT at the end of a capture of 30 groups: EVENTS 0000000a, expected one of CAPTURED and ABORTED
    ERROR at 4161.620 ns: ABORT at the end of a capture of 41 groups: STATUS 00000011, sector still valid
    FAIL  bench        13 of 14 items passed, 68 s

Commit f88b4af clears ``sector_valid`` while ``flush`` is high and raises
``event_captured`` only while neither ``abort`` nor ``flush`` is high.
The capture unit's other outputs reach the sequencer's decisions during a
flush only through terms that the flush already blocks (ARM and START are
refused while ``flush`` is high, and the job is idle after the abort). The
window read's ``map_valid`` can still be taken in the first flush cycle.
It then carries a word that was read before the abort, so it was left as
it is.

=============================  =================  =================
Check                          Sequencer of       f88b4af
                               51eefd4
=============================  =================  =================
``abort_end``, srd             FAIL (10 errors)   PASS, 18 captured,
                                                  78 aborted
``abort_end``, srd4            not run            PASS, 18 captured,
                                                  78 aborted
other nine runs, srd and srd4  PASS               PASS
``make bench-lanes``           short cases only   short cases and
                                                  ``abort_end`` at
                                                  LANES 3, 4 and 5:
                                                  6 passed
mutants, srd (run M6)          29 of 30, 19 of    29 of 30, 19 of 20,
                               20 (R15)           survivors 3 and 98
=============================  =================  =================

Run M6 is ``signoff run signoff/srd.toml --only
lock,design,bench,coverage,mutants -j 2`` on f88b4af: coverage 99.06% of
lines and 98.04% of branches, and the two survivors are the ones that runs
F1 and F2 prove equivalent (``mutants.rst``).
