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
placement, and with them global routing congests in the channel under the ordering
partition. The tile is open.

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

Record run of the grade
-----------------------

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
one-hot read of b's link, and 93 holds the head rotation's low bit at 1, as at 1.1. No
better test was written for them.

What was not run
----------------

- The record run's sign-off of the tile failed ``[frozen]`` (above) and ``mutants``: 25 of
  30 caught, 83.3% against at least 85%. Survivors 9 and 31 hold span bits of the third
  head picker's prefix form at 0, 15 a bit of a redirector's cascade pick, 22 a request
  bit of the front end's tag pick, and 30 a constant bit of a head picker's window
  compare. No better test was written. Its remaining checks, flat timing of the grade and
  the project's own checks at the tile were still running when this record was written,
  and are not reported here.
- No ``--release`` run of either target was made, and the grade's hand-off was not
  gathered.
