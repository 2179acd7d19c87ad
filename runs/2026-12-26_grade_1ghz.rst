1 GHz speed grade: measurement and closing
==========================================

The grade is release 1.1's tile closed with the main clock at 1.000 ns, as a drop-in with the
same outlines and pins. ``make GRADE=g1000`` builds its three levels under ``build/g1000``
from ``constraints/g1000``, ``flow/settings/g1000`` and the generated
``designs/*_g1000.json``. The floorplans take the released outlines from the settings and
every signal pin from the released final DEF, and sign-off's ``[frozen]`` holds pins, pin
order and outline against the released layouts. The specification's *1 GHz speed grade*
gives the budgets, the classes and the closing recipes; this record gives the runs.

Measurement
-----------

Each level was synthesized at 1.000 ns with the product's recipe and placed on the 1.1
floorplan. The worst paths were listed per endpoint (slack, startpoint, endpoint) and sorted
by ``scripts/path_classes.py`` into the classes of ``scripts/path_classes.json``. The first
listings were written by an ad hoc copy of ``scripts/worst_paths.tcl`` without the clock
fields, which the partitions do not need, since they have one clock.

.. list-table:: Placement, product recipe, 1.000 ns
   :header-rows: 1

   * - Level
     - Worst slack
     - Classes that fail
   * - ``rrd_redirector``
     - +46.4 ps
     - none (drain pick and window compare are the closest, at +46.4 and +46.6 ps)
   * - ``rrd_ordering``
     - -164.1 ps
     - free supply pick -164.1, head pickers -152.0, chain -133.0, allocation inputs -85.8
       (3,492 ends)
   * - ``queich_rrd``
     - +66.6 ps (ideal clocks)
     - none at placement

Gatesyn's own estimate had the redirector met with 0 ps to spare, the ordering partition
missed by 37 ps and the top met with 4 ps.

Ordering partition
------------------

The runs below were judged at placement. Repair at high effort (layout hook
``tools/hooks/optimization.tcl``) first took the partition from -164.1 to -56.6 ps, but
with 30.6% SLVT. Synthesis at effort 3 and for speed, faster scan flops, no SLVT, and SLVT
held back to a second repair all stayed between -52 and -120 ps
(specification, *Closing the ordering partition*). The 128-entry picks were the worst
classes, and their cascade form came out of synthesis as chains of up to 16 wide AND
gates.

The grade parameter ``rrd_grade_pkg::PREFIX_PICK`` then selects a log-depth prefix form for
those picks. At its released setting the product's netlists were synthesized again and
compared with release 1.1's build by SHA-256: ``rrd_redirector``, ``rrd_ordering``,
``queich_rrd`` (with the 1.1 partition views) and the ECO's patched redirector were
identical. ``make picker`` proves the prefix form equal to the cascade and the isolate forms
at widths 16, 48 and 128, and fails on a prefix with one level too few.

.. list-table:: Ordering partition with the prefix form, placement
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Worst slack
     - SLVT
     - Utilization
   * - Kogge-Stone form, allocation inputs at 250 ps
     - 51,299
     - -53.5 ps (chain -51.8, allocation -53.5, head pickers -21.4)
     - 14.6%
     - 67.5%
   * - as above, allocation inputs at 200 ps
     - 51,299
     - -81.5 ps (chain)
     - not measured
     - not measured
   * - as above, scan flops of every threshold
     - 51,299
     - +6.9 ps
     - 26.4%
     - 67.5%
   * - as above, SLVT with 15 ps or more back to LVT (1,422 cells)
     - 51,299
     - +6.7 ps
     - 23.9%
     - 67.5%
   * - Sklansky form, the same recipe
     - 48,870
     - +6.5 ps
     - 23.9%
     - 65.3%

The Kogge-Stone run went on to route at 72.2%, over the layout check's 70%. The
Sklansky form has half its gates and routed globally at 66.8%. A first sign-off of the
routed partition (``--only slack,electrical,frozen,placement,corners``) gave setup +30.0 ps
and hold +13.1 ps and passed ``frozen``, but failed ``port_buffers``: rebuilt logic had
taken in the buffer of ``alloc0_id[4]``. The hook now keeps every port's own buffer at high
effort, and the partition routed again at +14.3 ps setup and +13.9 ps hold (flow figures),
0 violations, 67.6% utilization and 23.6% SLVT, with the buffer in place.

Its whole sign-off run in the work tree (layout of 7fef181) passed every check but
``record``: setup +21.6 ps, hold +13.8 ps, IR drop 0.375%, power 50.3 mW, ``frozen``
passing, and the bench at 1 ns on the prefix picks at 1,957 requests and 1,915 releases
per 1,000 cycles with a latency of 6 cycles. The ``exceptions`` check ended 68 minutes in.

Redirector
----------

The redirector closed with the product's flow and settings. Its whole sign-off run in the
work tree passed every check but ``record``, which has no row for a new level until a
``--record`` run: setup +44.5 ps, hold +14.2 ps, power 34.97 mW, 16,152 synthesized cells,
``frozen`` (pins, pin order and outline against the ECO'd redirector of 1.1) passing. The
layout check gave 63.5% utilization and 4.8% SLVT.

Tile
----

The tile met its clock at placement with ideal clocks. With the tree built it missed by
54 ps at global routing, all on the allocation inputs of the ordering partition: the top's
registers are clocked about 130 ps after the ordering partition's mean register arrival,
and their data took 209 ps to its pins. After routing, hold buffers on the release outputs
at FF took 35 ps of their setup too.

.. list-table:: Tile runs (flow figures after the routed repair)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Note
   * - product settings
     - -34.8 ps (release outputs), TNS -2,276 ps
     - met
     - allocation class -54.0 ps at global routing
   * - hold margin 0
     - -35.5 ps (release outputs), TNS -1,641 ps
     - met
     -
   * - high repair effort
     - met at global routing
     - met at global routing
     - 526 congested edges under the ordering partition; detailed routing stopped
   * - input registers beside the ordering partition's pins
     - +12.3 ps
     - +9.8 ps
     - 54 registers moved after global placement; the pins were placed again after a first
       placement, as in the product, which moved 104 of the released pins
   * - as above, the released pins held through placement
     - +62.8 ps at placement
     - met at the tree
     - global routing stopped with 1,289 overflowing tracks under the ordering partition

The record run's sign-off of the tile failed ``[frozen]``: 104 pins and 49 places in the
pin order differ from release 1.1's, because the top's flow places its pins again beside
the cells of a first placement (``pins_follow_cells``), which the grade's floorplan had
copied from the released DEF. The grade's tile now holds the released pins through
placement (b729763).

Closing the tile with the released pins
---------------------------------------

With the released pins held, placement's estimate already showed a spot at 148% of what
detailed routing can fill, at (184.7, 63.8) um in the 8.64 um channel between the second
redirector and the ordering partition, and global routing stopped there. Of the 473 nets
whose pins span x = 187 um in that channel, 452 join only the front end's own cells: the
spot is dense local logic beside the second redirector's ``req_tag`` pins, at up to 56%
cell density, where the channel must also carry the front end's east-west wires.

Each run below starts from the grade tile's floorplan with the released pins (top stages
only, four threads):

.. list-table:: Tile runs with the released pins (flow figures)
   :header-rows: 1

   * - Run
     - Placement estimate, tightest spot
     - Global routing
     - Setup at the tree / after the routed repair
   * - input registers (b729763)
     - 148% at (184.7, 63.8) um
     - stopped, 1,289 overflowing tracks
     - +34.8 ps / -
   * - no input registers
     - 148% at (184.7, 57.0) um
     - stopped, 570 congested edges
     - +4.8 ps / -
   * - input registers, channel at 40% cell density
     - 92%
     - no overflow, tightest 96%
     - +18.3 ps / +10.5 ps, hold +12.1 ps
   * - no input registers, channel at 40%
     - 90%
     - no overflow, tightest 102%
     - -1.5 ps / not routed

The input registers were not the cause of the congestion, and without them the tile misses
setup at the tree. The density limit (``density_limits`` in the grade's tile settings, a
placement blockage with a 40% density limit over x 112.8 to 355.1 um, y 58.32 to 66.96 um,
removed again before legalization so that the taps under it stay legal) spreads the
channel's cells, and the tile routes with no violation. Every pin and the outline equal
release 1.1's (DEF compare of the 518 pins), and the work tree's build of 1088dce gave the
same final DEF byte for byte.

The work tree's ``signoff run signoff/queich_rrd_g1000.toml`` of the tile (1088dce's
layout, before the directed bench was added to its configuration) passed 28 checks:
``frozen`` (pins, pin order, outline), ``slack`` (setup +45.2 ps, hold +11.2 ps), ``ir``
(2.430% on VDD), ``drc``, ``lvs``, ``routing`` and the rest. It failed ``mutants`` (25 of
30, see below), ``levels`` (the work tree's partition reports were older runs) and
``record`` (no row yet). The project's checks on the grade passed in the work tree: the
tile's utilization check (SLVT 16.7%), the IR budget (VDD 2.430% + 0.418% = 2.848%), scan
flush, the four-state run and flat timing (setup +13.4 ps, hold +11.2 ps).

Mutants at the tile
-------------------

The locked bench misses 9, 15, 22, 30 and 31 of sign-off's 30 at the grade's tile (25 of
30, at least 26) and 3, 21 and 29 at the product's. The directed tile bench
(``tb/queich_rrd_directed_tb.sv``, ``make directed``) catches each of them in ``--only``
runs: the product's tile 30 of 30 and 20 of 20, the grade's 30 of 30 and 19 of 20. The
remaining control mutant, ``late_tag[0]`` held at its reset value, changes no output; one
``--only`` run at the product proved it so, and other runs left it a survivor. Sign-off does not count an extra bench under the
release bars, where the grade's tile stood at 25 of 30.

The five that the locked bench missed at the grade were then run against more of the
locked bench's own stimulus, with sign-off's mutated bench binary from the record run's
build (``+signoff_mutant=N``, started from all ones as sign-off starts it):

.. list-table:: Locked bench runs against mutants 9, 15, 22, 30 and 31 of the grade's tile
   :header-rows: 1

   * - Runs tried
     - Caught
   * - nine tests, seeds 1 to 6, each a run of its own (270 runs)
     - 9 by ``limits`` with seed 4
   * - ten tests, seeds 7 to 20, each a run of its own (700 runs)
     - 22 by ``order`` with seeds 12 and 17
   * - one or two tests appended to ``+test=refresh,refresh_lead`` (405 runs)
     - 15 and 22 by ``order`` appended; 9 by ``drain,limits`` appended; runs with ``reset``
       followed by another test fail unmutated and were set aside
   * - five orders of ``drain``, ``limits`` and ``order`` appended (30 runs)
     - 9 and 22, or 15 and 22; never 9 and 15 together
   * - none
     - 30 and 31

Commit 8ab9d90 added ``limits`` seed 4 and ``order`` seed 12 as runs of their own. A
``--only design,bench,mutants`` run of it caught 27 of 30 by the locked bench, but failed
``design``: sign-off allows twelve bench runs and the tile then had fourteen. Commit a6d036d
instead appends ``order`` to the run that already lists two tests
(``+test=refresh,refresh_lead,order``), whose own part is then cycle for cycle as before;
that run catches 15 and 22 from all ones and from three random starts and passes unmutated
in 4.4 s. Its ``--only design,bench,mutants`` run passed all three checks: 100% and 100%
with the directed bench (98 was proved equivalent this time), and 90.0% and 85.0% by the
locked bench alone, which binds at a release. ``limits`` seed 4 caught 9 only from all
ones: from random starts the same run passed.

The released product
--------------------

A clean ``make -j3 signoff SIGNOFF_FLAGS=--record`` of commit b25a3f6 (the grade's design
files and flow changes, the product's unchanged) rebuilt every released level and the ECO.
Its synthesized netlists, final DEF, netlists, SPEF, GDS, LEF and Liberty views of
``rrd_redirector``, ``rrd_ordering`` and ``queich_rrd``, and the ECO's netlist, database,
SPEF, GDS, LEF, Liberty views and the tile's merged GDS, equal those of release 1.1's
release build by SHA-256. ``rrd_redirector`` gave SIGNOFF PASS. The run does not count as a
record run: four runs shared the machine, and the ordering partition's ``sdc``,
``exceptions``, ``clocks`` and ``constrained`` checks failed when the audit had not finished
after its 60-minute time-out, so the top's ``levels`` could not pass either. The run was
stopped there. Both ordering partitions' configurations now give the tools twice the time
(``patience = 6``), and the record run is to be made again on a machine of its own.

First record run of the grade (2b5715e)
---------------------------------------

``make -j3 signoff-g1000 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 2b5715e
with an empty ``build/`` and ``HOME``. It built the released layouts that the grade's
floorplans and freeze read, then the grade's. The grade's final DEF files of all three
levels equal the work tree's byte for byte. ``rrd_redirector_g1000`` and
``rrd_ordering_g1000`` gave SIGNOFF PASS, with the work tree's figures, and wrote their rows
to ``runs/signoff.csv``. At the ordering partition the ``exceptions`` audit took 60 minutes
of a loaded machine, about as long as its time-out, which is why both ordering
configurations now have twice the patience.

Mutants 7, 93, 96 and 102 survived at the ordering partition, within the bars: 102 holds
one span bit of the fourth head picker's prefix form at 0, 7 and 96 change the chain's
one-hot read of b's link, and 93 holds the head rotation's low bit at 1, as at 1.1. The
lockstep bench against release 1.0 now runs on the grade's RTL and catches all four at
seeds 1 to 10 (``make ordering-lockstep-mutants LOCKSTEP_GRADE=g1000``, with a heads phase
added for 102, which without it survived seeds 2, 5 and 6). It is not a sign-off bench.

The run's sign-off of the tile failed ``[frozen]`` (above) and ``mutants`` (25 of 30), and
was followed by the closing of the tile with the released pins and the directed tile
bench, above.

Record runs of 1088dce
----------------------

Both targets ran side by side on fresh clones of commit 1088dce, each with an empty
``build/`` under /var/cache and an empty ``HOME``: ``make -j3 signoff-g1000
SIGNOFF_FLAGS=--record`` and ``make -j3 signoff SIGNOFF_FLAGS=--record``. A CI run shared
the machine for the first 45 minutes of each, and another later.

The grade's run finished with exit 0 in 173 min. It built the released layouts that the
grade's floorplans and freeze read, and its product files (synthesized netlists, final DEF,
netlists, SPEF, GDS, LEF and Liberty views of the three levels, the ECO's database, DEF,
netlist, SPEF, GDS, LEF and Liberty views and the ECO'd tile's GDS, 33 files) equal those of
release 1.1's release build by SHA-256. The grade's final DEF files of all three levels
equal the work tree's byte for byte.

.. list-table:: Grade's record run (1088dce)
   :header-rows: 1

   * - Run or check
     - Result
   * - ``rrd_redirector_g1000``
     - SIGNOFF PASS, setup +44.5 ps, hold +14.2 ps, IR 0.418%
   * - ``rrd_ordering_g1000``
     - SIGNOFF PASS, setup +21.6 ps, hold +13.8 ps, IR 0.375%
   * - ``queich_rrd_g1000``
     - SIGNOFF PASS, setup +45.2 ps, hold +11.2 ps, IR 2.430%, ``[frozen]`` and
       ``levels`` pass; mutants 30 of 30 and 19 of 20 with the directed bench (83.3% and
       80.0% by the locked bench alone)
   * - ``check-layout``
     - pass: SLVT 4.8%, 23.6% and 16.7%; utilization 63.5% and 67.6%
   * - ``check-ir``
     - pass: VDD 2.430% + 0.418% = 2.848%, VSS 2.204% + 0.399% = 2.602%
   * - ``scan-flush``, ``xstate``
     - pass at every level
   * - ``flat-timing``
     - setup +13.4 ps (the top's own paths, func at SS), hold +11.2 ps (func at FF)

Every figure of the partitions equals the first record run's, and the run added the
tile's 17 rows to ``runs/signoff.csv``.

The product's run finished with exit 0 in 221 min. ``rrd_redirector``, ``rrd_ordering``,
``queich_rrd``, ``rrd_redirector_eco`` and ``queich_rrd_eco`` gave SIGNOFF PASS with
release 1.1's figures (setup +58.5, +58.0, +69.1, +56.6 and +69.1 ps; hold +10.7, +11.1,
+10.9, +12.5 and +10.9 ps), so the run left ``runs/signoff.csv`` byte for byte as it was.
The project's checks, the ECO's measure (453 instances, 2.39%) and flat timing passed, and
the flat timing summaries of the frozen and the ECO'd tile equal ``runs/flat/`` and
``runs/flat_eco/``. Its 34 built files (synthesized netlists, final DEF, netlists, SPEF,
GDS, LEF and Liberty views of the three levels, the ECO's synthesized netlist, database,
DEF, netlist, SPEF, GDS, LEF and Liberty views and the ECO'd tile's GDS) equal those of
release 1.1's release build by SHA-256. At the tile, the locked bench alone caught 90% of
the 30 and 85% of the control 20 (mutants 8 and 10 were proved to change no output this
time), and with the directed bench every mutant but 94 (``late_tag[0]`` held at its reset value),
which changes no output and stayed a survivor.

Release runs of a6d036d
-----------------------

Both targets ran side by side on fresh clones of commit a6d036d, each with an empty
``build/`` under /var/cache and an empty ``HOME``, with nothing else on the machine: ``make
-j3 signoff-g1000 SIGNOFF_FLAGS=--release`` and ``make -j3 signoff SIGNOFF_FLAGS=--release``.
Between the record runs' commit 1088dce and a6d036d the RTL, the benches that sign-off
runs, constraints and layout scripts are unchanged. What changed: the grade tile's bench run
list gained the appended ``order`` test (above, through ``scripts/grade_design.py`` and the
Makefile), the grade's hand-off copy step was mended, the lockstep bench and its targets
took the grade's RTL, the tile's rows that the record run wrote went into
``runs/signoff.csv``, and documents, excerpts and pictures.

The grade's run finished with exit 0 in 133 min. Under the release bars, with nothing on
the pending list:

.. list-table:: Grade's release run (a6d036d)
   :header-rows: 1

   * - Run or check
     - Result
   * - ``rrd_redirector_g1000``
     - SIGNOFF PASS (29 checks), setup +44.5 ps, hold +14.2 ps; mutants 30 of 30 and 20 of 20
   * - ``rrd_ordering_g1000``
     - SIGNOFF PASS (29 checks), setup +21.6 ps, hold +13.8 ps; mutants 29 of 30 and 17 of 20
   * - ``queich_rrd_g1000``
     - SIGNOFF PASS (30 checks), setup +45.2 ps, hold +11.2 ps, ``[frozen]``, ``levels``
       and ``record`` pass; mutants by the locked bench alone 27 of 30 (90%, 8 and 11 proved
       equivalent) and 16 of 20 (80%), missing 9, 30, 31, 91, 98, 102 and 107
   * - ``check-layout``, ``clock-report``, ``check-ir``, ``scan-flush``, ``xstate``,
       ``flat-timing``
     - pass; every report equals the record run's byte for byte (SLVT 4.8%, 23.6% and
       16.7%; VDD 2.430% + 0.418% = 2.848%; flat setup +13.4 ps, hold +11.2 ps)

Every sign-off figure equals the record run's but the simulation times, the tile's
``bench_max_cycles`` (37,033, from the extended run) and the mutant percentages, which at a
release count the locked bench alone. The grade's final DEF, netlist and GDS of all three
levels equal the record run's and the work tree's byte for byte, and of the 34 product files
that the grade's run builds too, 33 equal release 1.1's by SHA-256 (the grade's target does
not synthesize the ECO's netlist, the 34th). ``make handoff-g1000`` then gathered 48 files
from its build under ``build/handoff/g1000/``; their SHA-256 are listed below.

The product's run finished with exit 0 in 179 min. ``rrd_redirector``, ``rrd_ordering``,
``queich_rrd``, ``rrd_redirector_eco`` and ``queich_rrd_eco`` gave SIGNOFF PASS under the
release bars with nothing pending (28, 28, 29, 29 and 30 checks passed), and their
``record`` checks passed. Every figure equals release 1.1's release run but the simulation
times and the tiles' mutant percentages, whose draw moved with the grade parameter: the
frozen tile 90.0% (93.3% at 1.1) and the ECO'd tile 93.3% (96.7%), by the locked bench
alone. The project's checks, the ECO's measure and flat timing passed, and the flat timing
summaries of the frozen and the ECO'd tile equal ``runs/flat/`` and ``runs/flat_eco/``. Its
34 built files, those named under *Record runs of 1088dce*, equal release 1.1's release
build by SHA-256.

``make handoff-product`` then gathered 51 files from its build under ``build/handoff/``.
Against release 1.1's hand-off, every view, netlist, SDC, the ECO database and DEF, the ECO
measure and the flat timing reports are equal byte for byte. The nine SPEF files differ only
in their ``*DATE`` line, since sign-off extracts them again in each run, and the three
sign-off reports differ in their times and the tile's mutant figures.

.. list-table:: Release 1.2
   :header-rows: 1

   * - Target
     - Release run
     - Commit
     - Result
   * - Product (850 MHz)
     - ``make -j3 signoff SIGNOFF_FLAGS=--release``
     - a6d036d
     - exit 0, SIGNOFF PASS at five runs, 179 min
   * - 1 GHz grade
     - ``make -j3 signoff-g1000 SIGNOFF_FLAGS=--release``
     - a6d036d
     - exit 0, SIGNOFF PASS at three runs, 133 min

SHA-256 of the grade's hand-off (``build/handoff/g1000/``):

.. code-block:: text

    a50934f79dfbcf988a9bc0b0f462a56ba75981301c972ddd0bf2e7eab4032a06  flat_timing/func_fast_hold.rpt
    56761e1f3a7bef94e8bee27c97dac042945fd5fbdf1e49fb36a261512d6ab050  flat_timing/func_fast_setup.rpt
    553d366926a6621813357c070a625b141766d76178dafc65246f67a450bbfe00  flat_timing/func_fast_summary.txt
    9ec8eb8bb39f8613626e1e70843898e6db08dc5c8391eb332176573df47e3fd4  flat_timing/func_slow_hold.rpt
    ebdec176484af5246f3873c77c56bf877b0eed69219011a44776c7d2d00978c7  flat_timing/func_slow_setup.rpt
    619d2c000b896e315fd4bdb8a3690cd4e60c93ad8e16b9b229fba657427682ee  flat_timing/func_slow_summary.txt
    a50934f79dfbcf988a9bc0b0f462a56ba75981301c972ddd0bf2e7eab4032a06  flat_timing/shift_fast_hold.rpt
    a44fbb075b064baa21012757efc0866887b1ddb905dd2796a1801f1c7ba858a3  flat_timing/shift_fast_setup.rpt
    9e5eb46a572e0aca886f0bf565ce4db898cb07b3adbd70b083ac98104c33f1c5  flat_timing/shift_fast_summary.txt
    9ec8eb8bb39f8613626e1e70843898e6db08dc5c8391eb332176573df47e3fd4  flat_timing/shift_slow_hold.rpt
    0328f1d6536c9d484dea86f440021a7238115d9868f75b28b29ecaa02bfeb5f5  flat_timing/shift_slow_setup.rpt
    7760a01927244e3e508be3f29d23494c53827a017e07a155312ef7da28043289  flat_timing/shift_slow_summary.txt
    dee7f9e266ba5b813bf77ec391e0b8be962907ffdd037ddbe07ed1f40fd8e45a  queich_rrd/queich_rrd.func.sdc
    e97ec95e3661ab0db8f5457dd529e53d44e367a0e7889d2ed385b308c97f8a85  queich_rrd/queich_rrd.gds
    7fe4d330c04df9043dde9629535d40cd6f640055b028f018f861c36658326466  queich_rrd/queich_rrd.lef
    2293a8458d71d82cc3b4fbaca3b507ce87ae219eda344c70a85876e2cdf3f78e  queich_rrd/queich_rrd.shift.sdc
    76f6ef3738f91f20f1287c2c61cf61cfc08585bbe9eb83cace6e33b3687aa683  queich_rrd/queich_rrd.v
    c1364470a9161c16671e8e6459b2534b6d5445b65d9fb964c9616b46fece756f  queich_rrd/queich_rrd_FF.spef
    c1364470a9161c16671e8e6459b2534b6d5445b65d9fb964c9616b46fece756f  queich_rrd/queich_rrd_SS.spef
    c1364470a9161c16671e8e6459b2534b6d5445b65d9fb964c9616b46fece756f  queich_rrd/queich_rrd_TT.spef
    26cb4298e883b1d6b0cece875422df71b4c0bea3cca2139f6821ca0826c5db13  queich_rrd/queich_rrd_fast.lib
    febd126f805dfdfdb30f4d9888c7716204c46a656d3582cf0529a38d9603521e  queich_rrd/queich_rrd_slow.lib
    fe624cfcc9b645d937c2946dbed8de5a0d50414f838d681c8c5cf420312754f1  queich_rrd/queich_rrd_typical.lib
    2661158dc48380555d7480010009235840e8b50bcd8157d6eed4cbd996de794a  rrd_ordering/rrd_ordering.func.sdc
    6fbd29e7244bcbe9afebaf855d1899e3af43dc1e5f9490f4dc8445582f6a2aa7  rrd_ordering/rrd_ordering.gds
    cde3328068b7baf8d57b0efe2db78ddd1bed4351fcadeb975968ec5132193bbc  rrd_ordering/rrd_ordering.lef
    0bda54a18dbd1f56d087ffc01caeab8c09a65e61dc5e89593f88fa25ebdecdfd  rrd_ordering/rrd_ordering.shift.sdc
    16d74170cceb4a60755143148c6bf773821c43f42173e7f36f06f83f2e8163ab  rrd_ordering/rrd_ordering.v
    97f6fff3878785f5bf934b51cc6bfe8d664f9b4c302c0411fd768349b5514094  rrd_ordering/rrd_ordering_FF.spef
    97f6fff3878785f5bf934b51cc6bfe8d664f9b4c302c0411fd768349b5514094  rrd_ordering/rrd_ordering_SS.spef
    97f6fff3878785f5bf934b51cc6bfe8d664f9b4c302c0411fd768349b5514094  rrd_ordering/rrd_ordering_TT.spef
    9997caf87faae84fc6510beba635bdafe9b4ec0bc07768bea99c769305e3e059  rrd_ordering/rrd_ordering_fast.lib
    b659cc88a148d287219169a139938f3de360195684744438ba46b6aed7c6c08e  rrd_ordering/rrd_ordering_slow.lib
    a89d30a21ee2146d644ba04296c0760b55671117dc9a3ef28ba4ec3e7054c151  rrd_ordering/rrd_ordering_typical.lib
    edd40e3b165f4fc9457a9aadffbe6a6bea64bc045c8e5d0f5f20700c77239cff  rrd_redirector/rrd_redirector.func.sdc
    16e0ab776dca24fbebe9d60757b2d9f10171ced4a489e48b89ab1ed12b60e364  rrd_redirector/rrd_redirector.gds
    b491d2438074eb8d756b742537873a9b4e57a544de2417c39d1965fae23ef099  rrd_redirector/rrd_redirector.lef
    eda62688869800abf8b6d888affb14f9ce48c93db1621b7316f48a7ef477f209  rrd_redirector/rrd_redirector.shift.sdc
    37141927e16fac9fa003371b85dd879559c7f94b2e316a8640ec409f6338df74  rrd_redirector/rrd_redirector.v
    bdd8e9f356350a944dd00ef8fa7fe0875f0502e0a61878c2b7d8be639981a6e9  rrd_redirector/rrd_redirector_FF.spef
    bdd8e9f356350a944dd00ef8fa7fe0875f0502e0a61878c2b7d8be639981a6e9  rrd_redirector/rrd_redirector_SS.spef
    bdd8e9f356350a944dd00ef8fa7fe0875f0502e0a61878c2b7d8be639981a6e9  rrd_redirector/rrd_redirector_TT.spef
    2cf068e932f449a422de1c3288cf607bab36a37455161ded54815fada9a6bf92  rrd_redirector/rrd_redirector_fast.lib
    46a10c37ee04e7d60465be38ed7b61c67aa42da6bbdd9590ee91bfb9ae072a6b  rrd_redirector/rrd_redirector_slow.lib
    e5c25d6e708d33fd99f29e2053bb937bc0c2bc30f4e38ee09142272065019701  rrd_redirector/rrd_redirector_typical.lib
    7133a65fdc27f88a1d4f657442c287765df156cbedab355470b6d8d4ab6bfcd1  signoff/queich_rrd_g1000.json
    8b50d8289a7e1826605d707bb51654e380c412fd6096623be0bde2b9b3d73d09  signoff/rrd_ordering_g1000.json
    877ac5699fbdeaf37ecf0759498c90bbee9b6c1c7234c0cf54d84e84f353cf4d  signoff/rrd_redirector_g1000.json

SHA-256 of the product's hand-off (``build/handoff/``):

.. code-block:: text

    6e6928fc2929be1f477a464f9f810777bdc2069307817cdba39adde4c33d345f  eco/7_eco.def
    b7fe03ddd95414e79a44cc4eebd972fce9873b762e9fb0e0165ab9622858e84c  eco/7_eco.odb
    0ac6447d8f23a0088b4657505bab3426988a77153e172460ae7466223ab1bac6  eco/eco_share.txt
    bc72a56d843337b1bee9bf5001759cf6622728a7a67725d9aff50ca9d9970376  flat_timing/func_fast_hold.rpt
    074e13bb950c28aa4512b1c405e06a81edb22b7a257bc16716cd738cb8f61571  flat_timing/func_fast_setup.rpt
    baae7d6dfb6737a62a814d3ba4ead30659eafc25a311825f326d1a961ef5384b  flat_timing/func_fast_summary.txt
    477c3aa5a7fcabf716b975748868f485338a30a9e51b8d41fa3f37c61f470d02  flat_timing/func_slow_hold.rpt
    030f0c8ed2f6f53307606c038070cf7cde5502fc78ba28bf18a9457ba0011e38  flat_timing/func_slow_setup.rpt
    f1b00b31414f4525b242460a9b5bfec2aa4e0dcdbdc249a7c536ab566c5aa833  flat_timing/func_slow_summary.txt
    bc72a56d843337b1bee9bf5001759cf6622728a7a67725d9aff50ca9d9970376  flat_timing/shift_fast_hold.rpt
    dd130ae6ebddae40039f48a990f1fde11b7dce48a17ce0409681510b3c47f83b  flat_timing/shift_fast_setup.rpt
    ec415ec3d72b448de07635151b57d6f6db03f2570e599ca809dca47f4b744042  flat_timing/shift_fast_summary.txt
    477c3aa5a7fcabf716b975748868f485338a30a9e51b8d41fa3f37c61f470d02  flat_timing/shift_slow_hold.rpt
    0817c644b720a806aa3984c3109c24380b5d5909db87bae940d46074071c430e  flat_timing/shift_slow_setup.rpt
    e5cbba18346bd58ff11ab7373bcfcc9d5ad942d57e0178740d5590f26d276998  flat_timing/shift_slow_summary.txt
    7f625ca22d6889a4d83138b95acae4c7b2bd4d2f9ccf24dd10041d842b02f03f  queich_rrd/queich_rrd.func.sdc
    c164157741f1d30d6e4c75b4332701b6d9461945f65c5731e3e804b7f42d92be  queich_rrd/queich_rrd.gds
    7fe4d330c04df9043dde9629535d40cd6f640055b028f018f861c36658326466  queich_rrd/queich_rrd.lef
    39274b215212f2d7a5a132047a4d75375ecb61e60e0799137cff743deb8ea10b  queich_rrd/queich_rrd.shift.sdc
    64f10cc51945552bb098341c501b1c05b013a3ac54f4131a922b8178cffdb96d  queich_rrd/queich_rrd.v
    d79fb959055a1011b9fd5d4d2944ab47b65eb3936e7b616f802a88e376509309  queich_rrd/queich_rrd_FF.spef
    d79fb959055a1011b9fd5d4d2944ab47b65eb3936e7b616f802a88e376509309  queich_rrd/queich_rrd_SS.spef
    d79fb959055a1011b9fd5d4d2944ab47b65eb3936e7b616f802a88e376509309  queich_rrd/queich_rrd_TT.spef
    95da6b61d5e46198c3a13a1e61035edd5750f335c76cd9eed412b9a7824e10b2  queich_rrd/queich_rrd_fast.lib
    598860757034fa0e8400b1ca31a17423824ed395cd1b68522a3f74e200fc0979  queich_rrd/queich_rrd_slow.lib
    8385e7787b8ebc6d69a89fba1629267f0f890d66c09ea2a5ddae54e896a1bbdf  queich_rrd/queich_rrd_typical.lib
    8e9ef83b03bfcb123bfa7ab59f2296eaf0983607c72984ca05d06ce13e33fe61  rrd_ordering/rrd_ordering.func.sdc
    46315c0d94bb7638446c2edca3c0de337badadba22570109bf9f7ada75eb9cc8  rrd_ordering/rrd_ordering.gds
    cde3328068b7baf8d57b0efe2db78ddd1bed4351fcadeb975968ec5132193bbc  rrd_ordering/rrd_ordering.lef
    0bda54a18dbd1f56d087ffc01caeab8c09a65e61dc5e89593f88fa25ebdecdfd  rrd_ordering/rrd_ordering.shift.sdc
    5aa5f34a9ee20d61851bbf7b9b4b59b775b096dd881fee9e94e69b6ce59a066c  rrd_ordering/rrd_ordering.v
    b8a207b728353d231f64755777d6fc304f8a5a8d858fd379aadd5039bfbdba11  rrd_ordering/rrd_ordering_FF.spef
    b8a207b728353d231f64755777d6fc304f8a5a8d858fd379aadd5039bfbdba11  rrd_ordering/rrd_ordering_SS.spef
    b8a207b728353d231f64755777d6fc304f8a5a8d858fd379aadd5039bfbdba11  rrd_ordering/rrd_ordering_TT.spef
    f4c51be92c32e96e31c875964bd98e9f3cde869788b787a45ba8b2c6d6c10975  rrd_ordering/rrd_ordering_fast.lib
    a1517c528468a43dcb2f63c1caaaf601444a15e3e7a0e343196235a55530fba4  rrd_ordering/rrd_ordering_slow.lib
    0646c8f4dbd0d76a23181293a3172311f2a9d34ed0b5408a7bad258fba822176  rrd_ordering/rrd_ordering_typical.lib
    4ed2f4949c2660fabda2ae4353fb68a29b424ca906b8a906f98b3a6e1f8a4546  rrd_redirector/rrd_redirector.func.sdc
    369a8455d414446340b4f9d49dfa8f0f54ced46145c4401499954b0e8ef1a8fe  rrd_redirector/rrd_redirector.gds
    b491d2438074eb8d756b742537873a9b4e57a544de2417c39d1965fae23ef099  rrd_redirector/rrd_redirector.lef
    eda62688869800abf8b6d888affb14f9ce48c93db1621b7316f48a7ef477f209  rrd_redirector/rrd_redirector.shift.sdc
    cd625a5dcb025c90d0f102729caa3e23985431c7df58899ff69ee4eeb6b8dd54  rrd_redirector/rrd_redirector.v
    1c23ad90d4859c04cefc9590c5366fe0405df67f337ad41d6bc42647d0c0db48  rrd_redirector/rrd_redirector_FF.spef
    1c23ad90d4859c04cefc9590c5366fe0405df67f337ad41d6bc42647d0c0db48  rrd_redirector/rrd_redirector_SS.spef
    1c23ad90d4859c04cefc9590c5366fe0405df67f337ad41d6bc42647d0c0db48  rrd_redirector/rrd_redirector_TT.spef
    625e32cab3f9d3d805df1aa68259f045fe65ec08bf3247fafc4d9f91134dd3ba  rrd_redirector/rrd_redirector_fast.lib
    d9d6ec17493c72835a2803aae0b53a9df070d969ce3d685ace9e20cf30fcc582  rrd_redirector/rrd_redirector_slow.lib
    9ebbd718ad4911b025b88c3b1048f13668426925ca10e593fe69ceb7ce9f9f24  rrd_redirector/rrd_redirector_typical.lib
    7d3ea6ee850fadd1a85377f7828e57e34df72b1d6755db5d7a93d268410d8fd3  signoff/queich_rrd_eco.json
    879b3928729e1b2a4522b175072759435348c3cacbfb710a184e89def50ef5e2  signoff/rrd_ordering.json
    9851bd270572aa6cb83d9d4ae4d03f7080aad061b5c5041a7bc9aadc16651598  signoff/rrd_redirector_eco.json

850 MHz against 1 GHz
---------------------

The 850 MHz column is release 1.1's release run (4410534), with the ECO'd redirector and
tile, since the grade's redirector is built from the ECO's sources. The 1 GHz column is the
grade's record run of 1088dce. Timing, clock, power, IR and bench figures are sign-off's;
cells, utilization and SLVT share come from ``make check-layout`` (the ECO'd redirector's
at 850 MHz from the same script on release 1.1's ECO DEF).

.. list-table:: 850 MHz (release 1.1) against 1 GHz (record run of 1088dce)
   :header-rows: 1

   * - Figure
     - Redirector 850
     - Redirector 1000
     - Ordering 850
     - Ordering 1000
     - Tile 850
     - Tile 1000
   * - Synthesized cells
     - 15,784
     - 16,152
     - 47,972
     - 48,866
     - 9,188
     - 9,441
   * - Placed standard cells
     - 18,288
     - 18,928
     - 53,474
     - 56,870
     - 15,673
     - 16,412
   * - Utilization
     - 62.9%
     - 63.5%
     - 65.2%
     - 67.6%
     - 52.9%
     - 53.0%
   * - SLVT share
     - 2.1%
     - 4.8%
     - 8.7%
     - 23.6%
     - 11.2%
     - 16.7%
   * - Setup at SS
     - +56.6 ps
     - +44.5 ps
     - +58.0 ps
     - +21.6 ps
     - +69.1 ps
     - +45.2 ps
   * - Hold at FF
     - +12.5 ps
     - +14.2 ps
     - +11.1 ps
     - +13.8 ps
     - +10.9 ps
     - +11.2 ps
   * - Clock insertion at SS
     - 233.2 ps
     - 234.7 ps
     - 230.3 ps
     - 251.2 ps
     - 468.6 ps
     - 490.4 ps
   * - Clock skew at SS
     - 20.2 ps
     - 19.9 ps
     - 16.8 ps
     - 25.8 ps
     - 20.6 ps
     - 17.7 ps
   * - Power (SRAMs included)
     - 29.74 mW
     - 34.97 mW
     - 42.31 mW
     - 50.33 mW
     - 166.99 mW
     - 197.29 mW
   * - Static IR drop (VDD)
     - 0.357%
     - 0.418%
     - 0.316%
     - 0.375%
     - 2.067%
     - 2.430%
   * - Requests, releases per 1,000 cycles
     - 1,955, 1,913
     - 1,952, 1,908
     - 1,950, 1,907
     - 1,957, 1,915
     - 1,955, 1,913
     - 1,952, 1,908
   * - Pass latency
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6

The tile's utilization is sign-off's figure with the partitions counted as cells, and its
SLVT share is of its own cells. The grade's SLVT sits mostly in the ordering partition,
whose chain closes at 1 ns only with it (23.6% of the 25% allowed). Power rises with the
clock and the SRAMs' scaled power; the IR drop follows it and stays within the per-rail
shares.

What was not run
----------------

- The grade's mutants with the extended refresh run were run in one ``--only`` run and the
  release run; the product's configuration keeps release 1.1's runs, and whether the
  extension would also catch the product tile's survivors was not tried.
- The corrected notes of sign-off on partition views (one corner a session, from an SDC
  without ``set_driving_cell``) were read again: the flow already writes each view so
  (``flow/abstract.tcl`` under ``flow/flow.mk``, ``doc/integration.rst``), and nothing was
  changed or run again for them.
