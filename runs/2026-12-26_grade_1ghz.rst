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

- No ``--release`` run of either target was made, and the grade's hand-off was not
  gathered from one. ``make handoff-g1000`` was tried on the grade's record build: it
  stopped when copying the sign-off reports, because the shell read ``$level_g1000`` as
  one variable. With the name braced it gathered the views of all three levels (GDS, LEF,
  Liberty per corner, netlist, SPEF per corner, SDC by mode), the flat timing reports and
  the sign-off reports. The grade's tile will fail ``mutants`` under the release bars, where sign-off
  counts the locked bench alone (25 of 30).
