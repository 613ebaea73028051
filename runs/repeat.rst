Repeatable placement repair and clock tree
==========================================

Release 1.0's record and release runs (R9, R10) wrote the same final
database byte for byte. Release 1.1's runs R12 to R15 did not: from one
placed design they mirrored 29,992 to 29,994 cells in the tree stage, and
their routed setup read +14.03 or +4.10 ps before the ECO closed both.

Method
------

``step_check`` (``flow/scripts/settings.tcl``) writes the database after
each step of a stage when ``SRD_STEP_DIR`` names a folder. Two clones of
commit 27e81b6 with the step writes added built srd through placement
repair (``make place``, NUM_CORES 8) once, copied the build folder, and
ran the tree stage in both at once from the same ``3_3_repair.odb``
(``openroad -no_init -exit flow/scripts/cts.tcl``, NUM_CORES 8). The
databases were compared by MD5.

Result
------

=============================  ================  ===============
Step of the tree stage         Run 1             Run 2
=============================  ================  ===============
SRAM clock pins off            78df10c3a431      equal
west subtree                   bf01cc6b8270      equal
tree built                     6f745d17450b      equal
branch buffers                 83161ac3d886      equal
SRAMs on the tree              87b053bc330e      equal
chains reordered               7c40cb41af83      equal
hop buffers removed            7c40cb41af83      equal
tree legalized                 4f3be465b428      equal
repair_design                  0a1e4c52a1d3      equal
repair_timing -setup           7c36e21ba0bc      equal
hold repair by class           121dafbe13f2      equal
detailed_placement             5f3e1d08e4c4      equal
optimize_mirroring             9ccaef511917      62db833e3257
=============================  ================  ===============

Both runs mirrored 29,993 cells, but not the same ones. The first command
whose result differs is ``optimize_mirroring``. It gathers the nets into a
hash table keyed by the nets' addresses in memory (an
``std::unordered_map`` of ``dbNet*`` in OpenROAD's detailed placer), copies
them out in the table's order and sorts them by half perimeter, so nets of
equal length keep the table's order, and the greedy pass that follows
mirrors other cells. The addresses follow the session's allocations: the
tree builder and repair create thousands of cells and nets in the session
before mirroring.

Placement repair, which also ends with ``optimize_mirroring``, showed the
same. Five runs of its stage from one ``3_2_stitch.odb`` wrote three
different databases (27,902 or 27,903 cells mirrored): the first ``make
place``, two direct runs, and two runs under ``make`` started together.

Read afresh from a written database, the same nets come in the same
order. ``optimize_mirroring`` alone on the tree stage's legalized database
(step 12 above) gave one database (a44fb7c669c4) in eight sessions: three
side by side, two with address randomization off (``setarch -R``), and
three with another environment (a 5 kB variable, an empty environment,
another folder).

Change
------

Placement repair and the tree stage now write their legalized database
as ``NAME_unmirrored.odb`` and mirror it in a session of their own
(``save_stage_mirrored`` in ``settings.tcl``, ``mirror.tcl``), which
writes the stage's database. The stage's reports come before mirroring.

Check
-----

Two clones of the change (working tree of commit 3393005) ran ``make
cts`` side by side from the same placed design (NUM_CORES 8 each): both
wrote ``3_3_repair.odb`` 84e12ef8dbb6 and ``4_1_cts.odb`` 38018b00e32c,
with 27,902 and 29,993 cells mirrored. The later stages were not run twice
here; the record and release runs of release 1.2 compare the final
databases.

A third clone, of commit 76bd148 (which changes srd4's tree settings and
the ECO, and leaves srd's settings as they were), ran ``make grt
LEVEL=srd`` from an empty ``build/`` beside srd4's record run R17 (run
S12). It wrote the same ``3_3_repair.odb`` (84e12ef8dbb6) and
``4_1_cts.odb`` (38018b00e32c), and its global route read setup +12.99
ps, hold +13.16 ps and 824,841 um of wire, with no overflow. These are
the global-route slacks of 1.1's record run R14 (and R12), while 1.1's
release run R15 read +13.26 and +13.05 ps there (``route_r14.rst``,
``release_r15.rst``). S12 was not routed: srd's detailed route and ECO
need most of the machine's memory and could not run beside R17's.
