Flat timing: a check against zero and the SRAM derate
=====================================================

Flat timing times the whole tile from every level's final netlist and extracted
parasitics (``scripts/flat_timing.tcl``), for the frozen tile, the ECO'd tile and the
1 GHz grade. Up to commit 43b0d2b it had two faults:

- ``make flat-timing`` printed the four summaries and compared no slack with zero. A
  negative slack at any level, mode or corner passed, and so did ``make signoff``,
  ``flat-timing-eco`` and the grade's flat run.
- The runs read only the top's constraints of the mode, which set 5% on cells and nets
  and hold no SRAM. The SRAM arcs inside the partitions therefore got 5%, not the 10% of
  the partitions' own constraints.

Fix
---

Commit 530f472:

- ``scripts/check_flat_timing.py`` reads the summaries and fails with exit code 1 when a
  level's worst setup or hold slack is below zero (a rounded -0.0 included), and with 2
  on a missing file, header, level or figure or an unparsed line. ``make flat-timing``
  runs it, and with it ``flat-timing-eco`` and ``make GRADE=g1000 flat-timing``.
- ``constraints/queich_rrd.flat.sdc`` sets 0.90 early and 1.10 late on
  ``fakeregfile_64x64`` and ``fakeregfile_128x64``. The flat runs read it after the
  mode's constraints, at every grade. The top's own sign-off does not read it.
- ``make flat-timing-bad`` (in ``make ci``) runs the check on
  ``tests/cases/flat_negative_summary.txt`` (one hold slack of -20.0 ps), which must
  fail with exit code 1, and on ``tests/cases/flat_missing_summary.txt`` (no figures for
  ``u_ordering``), which must fail with 2. Both fail as required. The target before the
  fix printed both summaries and passed.

Runs
----

This machine held no build, so the released databases were made again from the
committed files. ``make -j3 signoff`` and ``make -j3 signoff-g1000`` ran side by side on
fresh clones of 0bffac7 (release 1.2's design files), each with an empty ``build/`` and
``HOME`` and without ``SIGNOFF_FLAGS``. Both finished with no failed step (about 129 and
112 min). ``signoff`` gave SIGNOFF PASS at ``rrd_redirector``, ``rrd_ordering``,
``queich_rrd``, ``rrd_redirector_eco``, ``queich_rrd_eco``, ``rrd_redirector_g1000``,
``rrd_ordering_g1000`` and ``queich_rrd_g1000``. The flat summaries and reports that
these runs wrote with the old script equal release 1.2's (``runs/flat/``,
``runs/flat_eco/`` and the SHA-256 of the grade's hand-off in
``runs/2026-12-26_grade_1ghz.rst``).

Each clone was then brought to 530f472, and ``make flat-timing``, ``make
flat-timing-eco`` and ``make GRADE=g1000 flat-timing`` ran there on the same databases.
All three printed ``PASS flat timing``. Only the lines below changed; the worst slack of
each target did not go below zero.

.. list-table:: Flat summaries that changed (ps, before and after)
   :header-rows: 1

   * - Target
     - Level
     - Mode, corner
     - Setup before
     - Setup after
   * - frozen tile
     - each redirector
     - func, SS
     - +65.1
     - +56.6
   * - frozen tile
     - each redirector
     - func, FF
     - +441.9
     - +431.0
   * - ECO'd tile
     - each redirector
     - func, FF
     - +442.0
     - +431.1
   * - 1 GHz grade
     - each redirector
     - func, SS
     - +52.4
     - +44.1
   * - 1 GHz grade
     - redirectors 0 to 3
     - func, FF
     - +340.1, +331.0, +336.7, +333.1
     - +329.2 each
   * - 1 GHz grade
     - ordering
     - func, FF
     - +392.5
     - +381.6
   * - 1 GHz grade
     - ordering
     - shift, FF
     - +9392.5
     - +9381.6

No hold figure changed. The worst figures over every level, mode and corner:

.. list-table:: Worst flat slack (ps)
   :header-rows: 1

   * - Target
     - Setup before
     - Setup after
     - Hold before and after
   * - frozen tile
     - +57.9 (ordering)
     - +56.6 (redirectors, through an SRAM)
     - +10.7
   * - ECO'd tile
     - +55.6
     - +55.6
     - +10.9
   * - 1 GHz grade
     - +13.4 (top)
     - +13.4 (top)
     - +11.2

The redirectors' flat setup at SS now sits near their own sign-off figures (+58.5 ps
frozen, +44.5 ps at the grade), which carry the same derate. The ECO'd redirector's worst
flat path at SS does not pass through an SRAM, so its summary did not move. The new
summaries are in ``runs/flat/``, ``runs/flat_eco/`` and ``runs/flat_g1000/``.

Hand-off
--------

``make handoff-product`` and ``make handoff-g1000`` gathered 51 and 48 files again from
these builds. Against release 1.2's lists, the GDS, LEF, Liberty, netlist and SDC files
and the ECO database are equal by SHA-256. The flat timing files that changed are the
ECO'd tile's ``func_fast_summary.txt`` and ``func_slow_setup.rpt``, and the grade's
``func_fast_summary.txt``, ``func_slow_summary.txt`` and ``shift_fast_summary.txt``. The
SPEF files and the sign-off reports differ by SHA-256 too. The SPEF files of release 1.2
are not on this machine, so they were not compared line by line.

New SHA-256 of the changed flat timing files:

::

    8c9c092ef7efc0e0359afc7f40f615af81291885839a33ed8130bd930e46e2fe  build/handoff/flat_timing/func_fast_summary.txt
    a9537ef798a9f4ece14d317187983d09cf1243e0206dcac279f84e75c1ccabef  build/handoff/flat_timing/func_slow_setup.rpt
    301dc4a83f9e0b39637dc223c63223351ac667fa8c729ce91659681c04a35ede  build/handoff/g1000/flat_timing/func_fast_summary.txt
    275a34253f8621c23d84544c6a23a80910ca7044ed8308b285996d735fa914e6  build/handoff/g1000/flat_timing/func_slow_summary.txt
    095b4a5aea89034157cdf0814811497c2ff2189cb1e585c1623e43752d0691a2  build/handoff/g1000/flat_timing/shift_fast_summary.txt

Not checked
-----------

- These runs were ordinary ones, without ``--record`` or ``--release``, so sign-off's
  ``record`` check did not compare their figures with ``runs/signoff.csv``.
- The flat reports list the 20 worst paths of each group. Of the reports, only the
  func SS setup reports of the frozen and the ECO'd tile changed, where SRAM paths now
  appear among the 20 worst ``clk`` paths. The grade's reports hold no SRAM path and did
  not change.
