Ordering partition: a better test for the mutant survivors
==========================================================

Sign-off's mutant draws left survivors in the reworked ordering partition's RTL, within
the bars, in the record run of release 1.1 (commit 3c67ee9, ``runs/signoff/``): 19, 93
and 94 at the ordering level, 3 and 29 at the top. The locked bench takes no new test,
so the answer is a test of our own, in the lockstep bench
(``tb/rrd_ordering_lockstep_tb.sv``), which compares the reworked partition with release
1.0's RTL output by output in every cycle. Sign-off's count is taken from the locked bench
and does not change.

What was wrong with the earlier result
--------------------------------------

``runs/2026-12-25_rrd_ordering_area.rst`` reported that each survivor, made by hand in a
copy, failed the lockstep bench at seed 1. Read again, that result does not stand:

- Five of the six failed only on the partition's own assertions (``chain_allocated``,
  ``chain_b_decode``, ``retire_successor``). Sign-off's mutants run without assertions,
  so a catch has to come from the bench.
- The head mutants were put in all four head instances and at every index of the
  unrolled loops, where sign-off puts each in one instance at one index. Survivor 94 was
  written as an inversion of ``link_valid[t]``; sign-off inverts the value after one
  index's ``if (b_select[t])`` where the next index reads it.

The index of each survivor was read from sign-off's mutated netlist of the record run
(``build/signoff/LEVEL/mutants/mutated.v``): 19 sits at index 107 of ``g_head[0]``'s
window, 94 between tags 364 and 365 of the ``c_valid`` chain, 3 at index 73 of
``g_head[2]``'s ``grant_link_valid``, 29 at index 60 of ``g_head[0]``'s window (the
constant 60 read as 52). With the ordering level's mutated netlist in place of the RTL,
the lockstep bench as committed at 4410534 caught 93 at seeds 1 to 3, 19 at seeds 1 and 3,
and neither 94 nor 106 at any of the three. Copies written as above, without assertions,
gave the same: at seed 1, 19 and 93 were caught, 94, 3 and 29 were not.

Why they survived
-----------------

A probe in a copy of the bench counted, at seed 1, the tags that the chain released in its
second slot as the tail of their ID: 191 of the 512. Tag 365 was never one, so 94, which
makes a tail at tag 365 look linked, never met its case. The free supply hands out the
lowest free tags, so tags high in an SRAM are used only when most tags are allocated, and
the bench's phases with many allocated tags seldom released an ID's last two tags
together.

The better test
---------------

A pairs phase now runs after the tail phase for 12,000 cycles: each ID takes two tags with
their completions held back, and once both are allocated they complete together after 1 to
600 cycles, so that the chain releases the first as a and the second, the ID's tail, as b.
New pairs start while fewer than 504 tags are allocated, over all 256 IDs, so the tags in
use spread over every SRAM. The bench counts the cycles that release an ID's last two tags
with the tail on ``rel1`` and fails unless every one of the 512 tags was such a tail.

``make ordering-lockstep`` at seed 1: 38,907 cycles, 61,912 allocations and releases, all
identical to release 1.0; 19,116 cycles with two releases of one ID, 388 late links, 350
tail clears, and 8,942 tail-second cycles covering 512 of 512 tags. Seeds 1 to 40 pass.

``make ordering-lockstep-mutants`` writes a copy of the partition's RTL for each survivor
with the mutant as sign-off drew it, in one head instance through a parameter, and the
partition's assertions left out (``scripts/lockstep_mutants.py``), and runs the lockstep
bench on each. It fails if a copy passes or the bench does not finish.
``make ordering-lockstep-mutants-bad`` runs a copy with no mutant, which must pass the
bench and so survive; it does.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Seed 1
     - Seeds 1 to 10
   * - ordering 19
     - cycle 19,980 (tail phase)
     - 10 of 10 caught
   * - ordering 93
     - cycle 30 (random phase)
     - 10 of 10
   * - ordering 94
     - cycle 27,191 (pairs phase)
     - 10 of 10
   * - top 3
     - cycle 29,110 (pairs phase)
     - 10 of 10
   * - top 29
     - cycle 27,096 (pairs phase)
     - 7 of 10 (passes at seeds 4, 5 and 6)

Every catch is a port compare against release 1.0. For 19, 93 and 94 the copies fail in the
same cycles as sign-off's mutated netlist does at seeds 1 to 3 with the new bench, which
supports the reading of the indices above. Mutant 106 of the ordering level survived in a
bench run of the work tree, and sign-off proved it equivalent in the record run; no test
can catch it, and it is not in the list.

Not done
--------

- The top's survivors 3 and 29 were run only as copies; the top's mutated netlist was read
  for their index and not simulated.
- Survivor 29 is caught at 7 of 10 seeds: it delays tag 60's pick only while the head
  index lies between 52 and 59.
- The lockstep bench is not a sign-off bench and not in CI, because it takes release 1.0's
  RTL from the repository's history.
- Sign-off's mutant figures in ``runs/signoff.csv`` are unchanged: the release 1.1 record
  and release runs judge the locked bench.
