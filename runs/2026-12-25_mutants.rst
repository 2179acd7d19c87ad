Mutants at every level
======================

The first mutant run, once every bench run passed, caught 16 of the 30 mutants drawn over
the redirector's modules, where 26 are needed. Most survivors sat in rules that the bench
never reached from the ports: the bank queue's full rule with a drain in flight (no rewind
at a full queue), the window's blocking flag, the drain compare on column bit 0 (the hazard
tests used even columns only), the forced refresh's smallest-queue choice and the round
mask. The other levels started at 24 (ordering) and 21 (top).

We added tests from the specification, reading only the ports: the refresh order on an idle
lane and the smallest-queue choice at the postponement limit, a rewind at a full bank
queue, back-to-back drains and slot use past blocked banks, hazards on odd columns and at
every window index, the drain order between banks, one ID releasing two tags a cycle, and a
waiting head of another ID getting a slot while a chain releases. The redirector tests run
on every lane.

.. list-table:: Mutants caught of 30 drawn over all modules (26 needed)
   :header-rows: 1

   * - Level
     - first run
     - after the tests
   * - ``rrd_redirector``
     - 16
     - 28
   * - ``rrd_ordering``
     - 24
     - 26
   * - ``queich_rrd``
     - 21
     - 22

The figures after the tests come from ``make ci`` at commit 604ac20; every control draw
passes there. The top still misses: its survivors are in the front end's drain and tag-pick
logic, in the ordering partition's head pickers (fairness between heads), at window entries
of lanes 2 and 3, and in the reset of ``cmd_refresh``, which the ports cannot show while
``cmd_valid`` is low. The count moves by one or two between runs because the draw and the
bench's random traffic interact. The twelve runs take 21.5 s together against the limit of
40 s.
