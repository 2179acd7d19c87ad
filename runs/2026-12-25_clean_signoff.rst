Clean sign-off run
==================

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran on fresh clones with an empty ``build/`` (a
link to a new folder under ``/var/cache``) and an empty ``HOME``. Synthesis and layout ran
at their pinned 5 threads. The run builds the layouts first, then runs ``signoff`` whole
at each level, one at a time, then the project's own checks and flat timing.

Run 1, commit 102050b: FAIL
---------------------------

All three levels gave SIGNOFF PASS, and the own checks and flat timing passed, but the
``layouts`` step failed, so ``make signoff`` failed::

   [ERROR RCX-0577] 348 faults of the layout; no parasitics are kept.
   Error: detail_route.tcl, 22 RCX-0577
   make signoff: layouts failed

The top's synthesis reads the partitions' slow views where they exist, and make lists
them with a wildcard when it starts. In a clean checkout they do not exist then, so the
top was synthesized against its partitions' RTL ports alone, and that netlist went to
layout in the same make. Its detailed route left shorts, and the extraction after it
stopped. The next step's make saw the views, synthesized the top again and rebuilt its
layout, which was the committed one.

Fix (commit bc119c0): ``make signoff`` builds the partitions' layouts and views in a make of
its own (``partition-layouts``) before the make that builds the top. CI still synthesizes
the top without the views, as the early checks need no layout.

Run 2, commit bc119c0
---------------------

``make -j3 signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_STEPS=`` on a fresh clone of bc119c0
passed in 133 minutes. The ECO's steps were left out of this run (``ECO_SIGNOFF_STEPS=``)
and ran in the work tree (``runs/2026-12-25_refresh_lead_eco.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff`` ``rrd_redirector``
     - SIGNOFF PASS, setup +58.5 ps, hold +10.7 ps, die 5,878.7 um²
   * - ``signoff`` ``rrd_ordering``
     - SIGNOFF PASS, setup +59.7 ps, hold +15.0 ps, die 16,107.5 um²
   * - ``signoff`` ``queich_rrd``
     - SIGNOFF PASS, setup +78.1 ps, hold +12.0 ps, die 79,834.9 um²
   * - ``check-layout``
     - PASS at every level: utilization 62.4% and 64.0%, SLVT 1.9%, 9.9% and 6.3%
   * - ``clock-report``
     - tables equal to ``runs/clock_tree/``
   * - ``check-ir``
     - PASS, VDD 2.425% and VSS 2.293% of 3%
   * - ``scan-flush``, ``xstate``
     - pass at every level (21,835 flops through the top's 9 chains)
   * - ``flat-timing``
     - setup +59.5 ps (ordering, functional, SS), hold +10.7 ps (redirector, FF), equal
       to ``runs/flat/``

The layout pictures in ``doc/images/`` were drawn from this run's build
(``make layout-images``).

Run 1 put the partitions' and the top's layouts in one make; run 2's first two steps
built the partitions side by side, then the top from a netlist synthesized with their
views, in one pass.

Repeatability
-------------

The rebuilds gave the work tree's results exactly. In run 1, every level's synthesized
netlist, final DEF, SPEF and GDS, and the partitions' LEF and slow views, had the same
checksums as the work tree's, which were built by the steps of the first full pass one
at a time.
``--record`` left ``runs/signoff.csv`` unchanged at every level, so every recorded figure
(slack, die area, cells, drop, power, DRC) repeated exactly.

Before the runs, the locked limits gained the frozen outlines as ``die_area_um2`` goals,
and ``make signoff`` gained its layout steps, which let ``make -j3`` build the redirector
and the ordering partition side by side. Neither changes a built file.
