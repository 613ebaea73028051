CI run time
===========

A clean ``bash .ci/run`` used to take about 35 minutes on the build
machine (2,118 s in the last CI log before the change), because ``make ci``
ran its seven steps one after another. The flow through placement sets the
length of the run. Synthesis runs on one thread for about 4 minutes, and
the report, the three placed-design checks and the early sign-off only read
the placed database. The bench, the lane runs and the x-reset check don't
need the flow at all.

``make ci`` now runs ``tests/run_ci.sh``. It starts the flow through
placement with its own NUM_CORES (8), unchanged, and beside it the model
test and the bench (``-j 6``) in one group and the lane runs and the x-reset
check in another, both at nice 5. Once the placed database is written, the
report (NUM_CORES), the floorplan, functional and shift checks (one thread
each) and the early sign-off (``-j 3``) run side by side, so about 14 threads
are busy at most. Each step writes its own log under ``build/ci/``, and the
logs are printed in a fixed order as the steps end. The last line counts
the ten steps, and a failed step fails the run without stopping the others.

Both trials below are clean clones under an empty HOME, with
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set as on the build
machine. Trial 1 is 7f125e4, with other work taking 3 to 4 cores. Trial 2
is ad09bb7 (the benches at nice 5), and a detailed router with 12 threads
started on the machine 2 minutes into it. The before column times each step
of 9f0b0ed on its own (the flow's steps one after another, the benches
beside them, other work taking up to 12 threads), except the early
sign-off, whose timing groups took 135 s in the last CI log. The whole run
is that log's time.

=================================  ===============  ========  ========
Step                               Before (s)       Trial 1   Trial 2
=================================  ===============  ========  ========
model test                         1                1         1
bench, coverage, mutants           262              326       295
lane runs                          75               105       87
x-reset                            2                2         2
flow through placement             971              1001      990
  of which synthesis (yosys)       258              336       282
report                             360              254       314
check-floorplan                    70               52        58
check-func                         234              209       238
check-shift                        232              208       238
early sign-off                     about 160        255       330
whole run                          2118             1262      1322
=================================  ===============  ========  ========

The placed databases of trial 1, trial 2 and the before run are the same
file for every stage from ``2_1_scan`` to ``3_3_repair``, and the bench
reports the same two surviving mutants. Synthesis is slower beside the
benches (282 to 336 s in the trials against 222 s in the last CI log). The tail after
placement is set by the report and the early sign-off, which end within a
few seconds of each other in trial 1.

Outside the repository's own folder, the sign-off's lock group finds no
lock file, so both trials show it as N/A where CI passes it. With
``PYTHON_EXE`` unset, the report fails, because ``python3`` on the
machine's path prints a Qt warning that Tcl's ``exec`` takes as an error.
An early sign-off with ``-j 4`` was not tried.

After the change was merged with the hand-off views, the integration notes
and the mutant checks, a clean clone of b642ca6 under an empty HOME passed
``bash .ci/run`` with ``ci: 10 passed, 0 failed`` in 1,261 s, with an ECO
trial and its 12-thread router on the machine throughout.

A clean clone of 5bfbfed under an empty HOME passed ``bash .ci/run`` with
``ci: 10 passed, 0 failed`` in 521 s, at nice 10 beside the first stages
of run R8 (synthesis to global route, 8 threads). Its steps took: bench,
coverage and mutants 166 s, lane runs 42 s, flow through placement 390 s,
report 119 s, check-floorplan 16 s, check-func and check-shift 98 s each,
early sign-off 127 s. The build machine of this run is faster than the one
of the trials above: R8's synthesis took 2 minutes against R6's 3.6.

A clean clone of 4b2fe79 under an empty HOME, with ``PATH`` cut to the
system's own folders, passed ``bash .ci/run`` with ``ci: 10 passed, 0
failed`` in 559 s on an otherwise idle machine. With that path,
``python3`` is Debian's, which refuses ``pip install`` (PEP 668), and the
commit before it stopped at once on that error. ``.ci/run`` now installs
the Debian package ``python3-pytest`` in that case. Its steps took: bench,
coverage and mutants 161 s, lane runs 42 s, flow through placement 417 s,
report 126 s, check-floorplan 18 s, check-func 105 s, check-shift 102 s,
early sign-off 135 s.
