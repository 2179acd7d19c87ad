Ordering partition: area rework
===============================

Release 1.0 synthesized the ordering partition to 53,884 cells, three times the plan,
and the partition sets the height of the tile's north strip. We measured where its cells
go, reworked the costly groups without changing the partition's behaviour at its ports,
and derived its outline again. The aim was 36,000 cells. The best design has 47,972,
11% fewer, and the aim is missed.

Measurement
-----------

``make cell-groups`` (``scripts/cell_groups.py``) attributes the cells of the flat
synthesized netlist to groups by the registers that each cell feeds and the arrays in its
fan-in. It fails on a cell that the libraries do not hold, an unparsed statement, a
register that no group names or a cell that feeds nothing (``make cell-groups-bad``).
The partition's RTL has no module per group, so a synthesis with the hierarchy kept
would have split only the head pickers and the free supply from the rest. The table is
in the specification (*Ordering partition size*). For release 1.0 (``a26922c``)::

   Group                                Flops   Other   Total
   link array and its writes             5120   11776   16896
   tail table and its writes             2560    5270    7830
   link reads for the chain                 0    6172    6172
   blocking and unblocking                512    3454    3966
   head pickers                            72    3653    3725
   shared control                           0    3563    3563
   link reads for the head pickers          0    3016    3016
   free supply                            556    2317    2873
   completion marking                     512    2001    2513
   tail reads, shared                       0    2462    2462

The link array's writes stood out: 4,608 write multiplexers, each followed by an
inverter (4,825 ``INVx1`` in the group). The flops give only QN, and the array was
stored inverted so that its reads need no inverter. Synthesis built each write as a
true-polarity AO32 and inverted it, because the inverting forms of that cell are among
the barred sizes.

Attempts
--------

Each attempt was synthesized with the project's recipe (``tools/synth.tcl``, the
functional constraints, 5 threads) in a scratch copy. Synthesis is exact from run to
run, but a change moves the timing-driven choices elsewhere by a few hundred cells, so
only changes of a larger size were kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Kept
   * - Release 1.0
     - 53,884
     -
   * - 1. Link array stored true, every read taken from the QN side and its 9-bit result
       inverted
     - 49,684
     - yes
   * - 1b. ``done``, ``link_valid`` or ``tail_valid`` stored true as well, alone and
       together
     - 50,381 to 52,251
     - no
   * - 2. ``link_valid`` replaced by a self link (the free pick writes the tag's own
       number, and a link is valid when it names another tag)
     - 53,659
     - no
   * - 3. Tag decoders split 16 x 32 instead of 8 x 64 (4 x 128: 55,041; 8 x 8 x 8:
       50,207; 32 x 16: 49,439)
     - 48,955
     - yes
   * - 4. Tail clear from a successor flag taken at the release and the late link behind
       the released tag, in place of two 512-entry reads of ``link_valid``
     - 47,972
     - yes
   * - 4b. Link and tail writes as AND-OR of the two ports' enables instead of a select
     - 48,098
     - no
   * - Attempt 1 at a 3.0 ns clock, to see how much the period costs
     - 50,239
     - (check)

Attempt 2 failed because the per-entry constant split the array into bits that
synthesis stored true and bits it stored inverted, which brought the inverters back,
and every read of a link then needed a 9-bit compare. The check at 3.0 ns shows that the
cell count is set by the structure and not by the clock. The design of attempt 4 is
commit abe5b9a. Its table::

   Group                                Flops   Other   Total
   link array and its writes             5120    7356   12476
   tail table and its writes             2560    4678    7238
   link reads for the chain                 0    5990    5990
   head pickers                            72    3585    3657
   blocking and unblocking                512    3141    3653
   shared control                           0    3626    3626
   link reads for the head pickers          0    3016    3016
   free supply                            556    2164    2720
   tail reads, shared                       0    2418    2418
   completion marking                     512    1800    2312

What limits the aim: the flops are the state of the rules (13 bits per tag, 10 per ID),
each array needs a multiplexer per bit for its two write ports, and one ID's two
releases a cycle need the chain's two link reads in series. These are about two thirds
of the partition. The bench's one-ID phase needs two releases a cycle to reach 1,900
releases per 1,000 cycles, and the SRAMs' single write ports are taken by the record
writes, so neither the chain's second read nor the flop arrays can go without a change
the ports would show.

Function
--------

- The bench passes at the ordering level and at the top with the same figures as
  release 1.0 (``requests_per_kcycle`` 1,950, ``releases_per_kcycle`` 1,907,
  ``pass_latency_cycles`` 6), coverage 100% of lines and branches, mutants 29 of 30 and
  17 of 20 in control logic (``make bench-rrd_ordering``). The survivors are listed in
  ``runs/signoff/rrd_ordering.txt``.
- ``make ordering-lockstep`` runs the rework and release 1.0's RTL side by side on the
  same stimulus and compares every output in every cycle: 26,357 cycles, 42,310
  allocations and releases, 11,559 cycles with two releases of one ID, 388 links behind
  a tag in its release cycle and 344 allocations in the cycle after, all identical.
  Seeds 2 to 40 were run by hand with the same result. ``make ordering-lockstep-bad``
  drops the late link from the tail clear and fails at cycle 1,982. These figures are from the bench
  before its pairs phase was added (``runs/2026-12-26_ordering_mutant_survivors.rst``).
- Sign-off's mutant draws left survivors in the reworked partition's RTL. At the
  ordering level, 19 (the head window's ``!head_valid`` stuck at 1), 93 (``rotate[0]``
  stuck at 1) and 94 (``c_valid`` taking the inverted ``link_valid``) in both the work
  tree's bench run and the record run, and 106 (the head's ``grant_link_valid`` stuck
  at 0) in the bench run only. At the top, 3 (``grant_link_valid`` stuck at 1) and 29 (bit
  3 of the index constant inverted in the head window's compare). Sign-off applies a
  head mutant to one head instance. The locked bench cannot take a new test, so each
  was made by hand in a copy (``build/lockstep/mutants/``, the head mutants in every
  head instance) and run through the lockstep bench at seed 1: all six failed, 93 at the
  port compare in cycle 30, 19, 29 and 94 on ``chain_allocated``, 3 on
  ``chain_b_decode`` and 106 on ``retire_successor``. They stay survivors of sign-off's
  count. This result was read again later and does not stand: five of the six failed
  only on the partition's assertions, which sign-off's mutants do not carry, and the
  copies were not the mutants as drawn. ``runs/2026-12-26_ordering_mutant_survivors.rst``
  gives the mutants as drawn, the bench's pairs phase that now catches them at the
  ports, and ``make ordering-lockstep-mutants``.
- The ordering Murphi model carries the successor flag and asserts that it decides the
  tail clear as the tail compare did (4,127 states, as before); a copy without the late
  link fails.
- The review of the changed rules found three places where the specification did not
  apply a late link (O1 to O3 in ``doc/design_review.rst``). The design already applied
  them, as it is the release 1.0 design at its ports; the text was fixed.

Layout
------

The outline comes from the new netlist by the specification's method: 171.936 x
88.560 um (15,226.6 um²) against 177.552 x 90.720 um (16,107.5 um²). The first layout
of the new outline closed without a change to the flow or its settings:

.. list-table::
   :header-rows: 1

   * - Figure (``make layouts``)
     - Release 1.0
     - Rework
   * - Placed utilization
     - 63.2%
     - 64.6%
   * - Setup WNS after placement (slow, ideal clocks)
     - +23.8 ps
     - +23.8 ps
   * - Global route overflow (edges)
     - 3
     - 3
   * - Detailed route violations
     - 0
     - 0
   * - Design area after routing
     - 10,002 um², 64%
     - 9,620 um², 66%
   * - Setup, hold after routing (the flow's own report, before sign-off)
     - +42.8 ps, +15.3 ps
     - +47.3 ps, +12.0 ps

The redirector is untouched. A fresh clone of commit 95aaef2 with an empty ``build/``
rebuilt the frozen redirector and its ECO (``make eco-route eco-gds eco-views
gds-rrd_redirector abstract-rrd_redirector``, 1.5 min) to files whose SHA-256 equal
release 1.0's list for ``eco/7_eco.odb``, ``eco/7_eco.def`` and the redirector's GDS,
LEF, netlist, three Liberty views and two SDC files. Its SPEF is written only by
sign-off's extraction and was not part of that check, and all 32 intermediate files of
the redirector's stages equal those of release 1.0's release run.

The tile is derived from it: 467.856 x 168.480 um, 2.16 um lower (78,824.4 um² against
79,835.0 um², 1.3% less). The top placed at +56.3 ps and routed with no violation, with
+56.2 ps setup and +10.9 ps hold after its routed repair (+44.7 ps and +12.7 ps in the
same report at release 1.0).
