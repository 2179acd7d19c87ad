Release 1.1: record run
=======================

Release 1.1 carries the ordering partition's area rework
(``runs/2026-12-25_rrd_ordering_area.rst``) and keeps every other design file of
release 1.0 (commit a26922c). The record run is ``make -j3 signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 3c67ee9, with an empty ``build/`` and
an empty ``HOME``. It rebuilt every level from RTL to GDS, applied the refresh lead ECO,
ran the five whole sign-off runs one after another and then the project's own checks,
and wrote ``runs/signoff.csv``.

It finished with exit 0 in 152 minutes. Sign-off gave SIGNOFF PASS at all five runs:
``rrd_redirector`` (+58.5 / +10.7 ps), ``rrd_ordering`` (+58.0 / +11.1 ps), ``queich_rrd``
(+69.1 / +10.9 ps), ``rrd_redirector_eco`` (+56.6 / +12.5 ps, 282 changed cells) and
``queich_rrd_eco`` (+69.1 / +10.9 ps, ``[frozen]`` with no change against the frozen
top, ``levels`` accepting ``rrd_redirector_eco`` and ``rrd_ordering``). The pending list
was empty. ``check-layout``, ``clock-report``, ``check-ir``, ``scan-flush``, ``xstate``
(frozen and ECO'd netlists), ``eco-share`` (453 of 18,942 instances, 2.39%, 4 of 4
macros unchanged) and flat timing passed. The redirector's and the ECO's figures equal
release 1.0's, and the final DEF and GDS of the ordering partition and the top equal
those of the work tree byte for byte.

The ordering partition's figures equal those of the work tree's whole run of the same
layout, and its synthesized netlist, layout and views were rebuilt from the clean clone.
Sign-off's ``exceptions`` check took 66 minutes at the ordering partition in both runs,
against 31 minutes at release 1.0, which makes the run about 35 minutes longer.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures from ``runs/signoff.csv`` at commit a26922c (release 1.0's record run)
and from this run. Setup is the worst slack at the slow corner, hold at the fast corner,
both in functional mode. Power is sign-off's estimate from the bench's activity, with the
SRAMs at the specification's assumed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``rrd_ordering`` synthesized cells
     - 53,884
     - 47,972
   * - ``rrd_ordering`` placed cells
     - 59,956
     - 53,474
   * - ``rrd_ordering`` die
     - 177.552 x 90.720 um, 16,107.5 um²
     - 171.936 x 88.560 um, 15,226.6 um²
   * - ``rrd_ordering`` cell area, utilization
     - 8,823.6 um², 64.0%
     - 8,446.1 um², 65.2%
   * - ``rrd_ordering`` setup, hold
     - +59.7 ps, +15.0 ps
     - +58.0 ps, +11.1 ps
   * - ``rrd_ordering`` power
     - 42.8 mW
     - 42.3 mW
   * - ``rrd_redirector`` (each of four)
     - 15,925 synthesized, 18,060 placed, +58.5 ps, +10.7 ps, 29.8 mW
     - the same files, the same figures
   * - ``queich_rrd`` synthesized cells (own)
     - 9,243
     - 9,188
   * - ``queich_rrd`` placed cells (own)
     - 16,116
     - 15,673
   * - Tile placed cells
     - 148,312
     - 141,387
   * - Tile die
     - 467.856 x 170.640 um, 79,834.9 um²
     - 467.856 x 168.480 um, 78,824.4 um²
   * - ``queich_rrd`` setup, hold
     - +78.1 ps, +12.0 ps
     - +69.1 ps, +10.9 ps
   * - Flat timing of the frozen tile, setup and hold
     - +59.5 ps, +10.7 ps
     - +57.9 ps, +10.7 ps
   * - Tile power (sign-off's estimate)
     - 167.8 mW
     - 167.2 mW
   * - Static IR drop, top plus worst partition
     - VDD 2.068% + 0.357%, VSS 1.953% + 0.340%
     - VDD 2.070% + 0.357%, VSS 1.877% + 0.340%
   * - Bench: requests and releases per 1,000 cycles, pass latency
     - 1,950, 1,907, 6 cycles
     - 1,950, 1,907, 6 cycles
   * - ``rrd_redirector_eco`` setup, hold, changed cells
     - +56.6 ps, +12.5 ps, 282
     - the same
   * - ``queich_rrd_eco`` setup, hold, VDD drop
     - +78.1 ps, +12.0 ps, 2.065%
     - +69.1 ps, +10.9 ps, 2.067%
   * - Flat timing of the ECO'd tile, setup and hold
     - +55.6 ps, +12.0 ps
     - +55.6 ps, +10.9 ps

The tile's area falls by 1,010.5 um² (1.3%), which is the 2.16 um of height that the
ordering partition gave up, across the tile's full width. The partition itself lost
880.9 um² (5.5%). The top's setup slack is 9 ps lower and still the largest of the three
levels. The ordering partition's hold slack is 3.9 ps lower, with the same 10 ps repair
margin. The drops stay inside the 2.5% and 0.5% shares.

Not run
-------

- The release run of 1.1 (``SIGNOFF_FLAGS=--release`` on a fresh clone) has not run, and
  the hand-off views were not gathered for 1.1.
- ``lock`` is not applicable in a clone; ``signoff lock`` passes in the project's own
  place.
