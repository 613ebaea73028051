Design review
=============

The plan was reviewed by reading it against the requirements, with concrete
cases worked through it. Every fault below was shown with a failing case.
The fix is in the specification, and the last column names the bench run or
flow run that covers it. A row stays open until that test or run exists and
passes. R9 is closed by the routed run R2 of ``runs/``: the global route
after the clock tree has no overflow on any layer, with M4 at 19% and M6 at
15% of their resources, and detailed routing reached two markers, neither
on the trunk. S3 is closed by the timing checks of run R2 (sdc, constrained and slack's
setup in both modes pass with ``rst_fab_n`` timed to ``clk_fab``).

========  ======================================  ========  ===================================  =========================================  =======
Item      Failing case                            Severity  Fix                                  Test or run                                Status
========  ======================================  ========  ===================================  =========================================  =======
R1        3 lanes and a full sector cut map word  high      segments cut at multiples of 72      bench ``short`` at LANES 3, 4, 5           closed
          341 between two lanes, and the second             samples, so each map word has one    (``make bench-lanes``), map-order checker
          write overwrites the first lane's                 owner                                in the map model
          weights (no write mask)
R2        all 64 overlap samples led the          high      32 leading and 32 trailing samples,  bench ``workload`` bit-exact at every      closed
          segment, so a segment's last 31 bits              the trailing map word read at pass   segment boundary, map-order checker
          had no look-ahead                                 start and held
R3        a closed clock gate lost a fetched      high      front end on the free clock, gate    bench ``backpressure``                     closed
          word and issued a write-back twice                on the datapath only, FIFO margin
                                                            for LLRs in flight
R4        the erasure budget acted two passes     medium    remap table built between passes,    bench ``budget``                           closed
          late                                              applied by the next pass
R5        an LLR's sign and magnitude came from   medium    magnitude taken when the bit leaves  bench ``workload``, with best-state        closed
          different bits                                    the 16-step window, delayed 16       changes between depth 16 and 32 counted
                                                            cycles                               by the model
R6        AHB transfers in the first cycles       medium    ``rst_fab_n`` used directly as a     bench ``reset_fab``                        closed
          after the fabric reset were dropped               synchronous reset
R7        a fabric reset during a held beat let   medium    core-busy level not cleared by the   bench ``reset_fab``                        closed
          a new job in                                      fabric reset, commands refused
                                                            while it is high
R8        the word's energy sum could wrap        medium    group and word energies saturate     bench ``eight``                            closed
R9        the crossbar trunk did not fit in the   high      trunk on M6 over the macro row,      first global route, congestion map in      closed
          band above the macro row                          band of about 20 um above it         ``runs/``
R10       cell count and area underestimated      medium    58,000 cells estimated, LANES set    first synthesis and placement counts in    closed
                                                            from the first placed run            ``runs/``
S1        a sector arriving during a replay       high      capture only when armed, ARM and     bench ``capture``                          closed
          mixed two sectors, and START during a             START refused while busy, a sector
          capture replayed a half-new sector                start during a job dropped with
                                                            ``OVERRUN``
S2        a lane gate closed at reset kept stale  high      gates forced open during reset and   bench ``reset_ch`` and ``reset_fab``       closed
          valid bits behind it                              abort, valid bits cleared            with ``llr_ready`` low
S3        ``rst_fab_n`` had no timing budget      medium    ``rst_fab_n`` timed to ``clk_fab``   ``signoff`` timing, ``func`` mode          closed
                                                            with the AHB input budget
S4        a new sector started with the old       medium    a completed capture sets gains to    bench ``short`` (several captures)         closed
          gains and remap table                             1.0 and the remap to identity
S5        a length not a multiple of 72 samples   high      length in groups of four, padding    bench ``short``                            closed
          lost its end or read stale words                  written by capture, padding
                                                            excluded
S6        the last 32 bits of a sector had no     medium    32 tail steps with zero branch       bench ``workload`` and ``short``           closed
          defined decision                                  metrics after the sector
========  ======================================  ========  ===================================  =========================================  =======

Findings of the plan for release 1.2 (the four-lane derivative ``srd4``,
with ``srd`` kept buildable) are below, each with the run or test that
settles it. Runs are those of ``runs/README.rst``.

========  ======================================  ========  ===================================  =========================================  =======
Item      Failing case                            Severity  Fix                                  Test or run                                Status
========  ======================================  ========  ===================================  =========================================  =======
L1        the flow's synthesis did not read       high      ``SRD_LANES`` passed to synthesis    ``tests/levels/run.sh`` in CI: four        closed
          ``SRD_LANES``, so ``srd_pkg`` fell                by level (``VERILOG_DEFINES``), and  ``gen_lane`` instances in srd4's
          back to three lanes in a four-lane                the level and lane count in every    synthesis report, three in srd's, from
          build                                             stage hash                           one checkout; refuses swapped counts
L2        the outline computed from each          medium    srd4's die and core given as         floorplan stage (rule and given            open
          synthesis moves by a row (about                   numbers (713 rows of 5752 sites),    outline equal); sign-off goal
          170 um2), against a locked goal                   checked against the rule's result    ``die_area_um2`` of R16, not yet read
L3        a release run reads the committed       medium    record run of commit A, release      R16 (``--record`` of srd4, commit          open
          record, so the record and the                     runs of commit B, which adds the     654a13e); release runs of commit B
          release cannot be one commit                      record rows                          not yet run
L4        srd's clock figures could move with     medium    srd rebuilt with the final flow and  srd's record and release runs of           open
          the flow's changes, and the SoC is                its clock figures, views and         1.2 not yet run; srd's tree settings
          balanced to srd's insertion delay                 abstract compared with 1.1's         unchanged (``far_sink_limit`` 0)
L5        two runs of one commit gave two         medium    mirroring in a fresh session after   ``runs/repeat.rst``: placement             open
          final databases (mirroring ties                   placement repair and the tree        repair and tree stage repeat from
          ordered by memory addresses)                      stage                                one placed design; the final
                                                                                                 databases of a record and a release
                                                                                                 run not yet compared
========  ======================================  ========  ===================================  =========================================  =======
