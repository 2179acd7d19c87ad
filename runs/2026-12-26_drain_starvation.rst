Drain starvation bound on the patched redirector
================================================

The specification's *Starvation rule* bounds the wait of a deferred request: an entry n-th
in its bank queue is picked within 144n slots that have a free window entry and no REFpb,
and within 160n cycles when the window has a free entry throughout, while its bank stays
eligible. Review finding E7 left this bound derived from the RTL and not measured. We
measured it on the redirector with the refresh lead, from the patched copy that
``make eco-source`` writes to ``build/eco/src`` (the RTL files of
``designs/rrd_redirector_eco.json``), simulated alone with ``sim/fakeregfile_64x64.v`` and
``sim/icg_cell_model.v``. The bench is ``tb/rrd_redirector_starvation_tb.sv`` and its
targets are in ``tb/starvation.mk``.

The bench
---------

Every deferral (``defer_go``) opens a record for the entry's bank and queue slot. Its
position n is counted from the bank's registered head in the cycle after the deferral,
with n = 1 at the head. A drain of the bank in its compare cycle is not counted ahead of
the entry, which is the stricter reading. From then on, every cycle in which the bank is
eligible (the queue's ``eligible``) adds one cycle, and one slot when no REFpb is granted
and the window has a free entry. The wait ends in the cycle whose drain grant takes the
entry's slot. Each such pick is checked on the lane: the entry's tag must be on ``cmd_*``
two cycles later, or the compare must rewind it, which opens a new record.

A cycle in which the bank is not eligible ends the count, with its reason (closed or
blocked). The count starts again at the next eligible cycle from the position the entry
has then, as the exclusions of the specification say. A cycle that is neither closed nor
blocked is an error. Records fall into these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - Checked against
   * - clean
     - bank eligible from the deferral to the pick, window never full
     - 144n slots and 160n cycles
   * - clean, window full
     - bank eligible throughout, window full in some cycle
     - 144n slots (the specification gives no cycle figure)
   * - after a restart
     - bank closed or blocked at some point, or the entry rewound
     - the last count, against 144n slots and 160n cycles (144n only with the window full)
   * - outside
     - the whole wait of a restarted record, by reason
     - nothing, reported only

Both bounds are checked in every cycle, so an entry that is never picked fails too. A
phase also fails if an entry is still waiting when its traffic has stopped and every queue
has emptied, and the run fails if no clean record at n = 1 was measured. ``+slot_bound``
and ``+cycle_bound`` set the figures per position (144 and 160).

Traffic
-------

The worst case needs checked requests at full rate against the drains, so that the
counter gives each drain only the ninth slot, and a measured bank whose entry lands behind
its queue just as the pick start passes it, so that 15 other banks drain before each of its
picks. The ring phases build this with the redirector's own state: the bench reads the
starvation count, the pick start, the queue counts and the refresh and window registers,
and sends each request so that it heads the input buffer in the next cycle.

- In a cycle that the counter gives to a drain, the head is a request that is deferred. It
  is either a request of the bank being picked (a refilled bank, kept at its depth n), or a
  read that hits a granted write of an empty bank and so gives that bank an entry again,
  blocked until the write completes.
- In every other cycle the head is a read of an empty bank, granted against the drains.
  Banks picked empty take these reads until they are given an entry again.
- Deferrals go only into drain cycles because a deferred head hands the slot to a drain
  without counting.
- Completions wait until 45 of the 48 window entries are valid and then go oldest first,
  so the window stays near full. ``cpl_refresh`` comes in the cycle after the REFpb is on
  the lane, the earliest the specification allows.

A bank of depth 16 would meet a full queue at its own pick and stall the head, which gives
the drains free slots, so it is refilled at the next drain cycle instead.

.. list-table:: Phases, each followed by a settle with traffic stopped
   :header-rows: 1

   * - Phase
     - Refilled banks (bank: depth)
     - Conditions
   * - ``ring_a``
     - 3: 1, 8: 2, 13: 4, 5: 16
     - no refresh, window up to 46
   * - ``ring_b``
     - 1: 3, 6: 5, 11: 6, 14: 7
     - the same
   * - ``ring_c``
     - 0: 9, 5: 10, 10: 11, 15: 12
     - the same
   * - ``ring_d``
     - 2: 13, 7: 14, 12: 15, 0: 8
     - the same
   * - ``ring_pressure``
     - 3: 1, 9: 4
     - the same, then 1,000 cycles with checked requests only at the head
   * - ``ring_refresh``
     - 4: 1, 9: 2, 14: 3
     - ``refresh_due`` every 11 cycles, ``cfg_postpone_limit`` 1, duration 2, 6,880 cycles
   * - ``ring_refresh_slow``
     - 4: 1, 9: 2, 14: 3
     - ``refresh_due`` every 33 cycles
   * - ``ring_window_full``
     - 2: 1, 7: 3
     - completions only with the window full (823 full cycles)
   * - ``random``
     - none
     - 6,000 cycles, random banks at full rate, 30% writes, 30% to 8 addresses per bank,
       completions after 1 to 40 cycles, due every 23, duration 12, limit 2
   * - ``random_hot``
     - none
     - 6,000 cycles, 60% to one bank, 50% writes, 60% to the 8 addresses, completions after
       20 to 120 cycles, due every 13, duration 4, limit 1

The ring phases are deterministic, and only the random phases depend on the seed.

Runs
----

The Makefile includes ``tb/starvation.mk``, and CI runs both targets. The runs below were
made with the simulator at 4 threads::

   make redirector-starvation        # seeds 1, 2 and 3
   make redirector-starvation-bad

Each simulation takes about a second (39,309 cycles), and the two targets took 9 s
together. Logs are in ``build/starvation/`` (``seed_N.log`` with one trace line per
measured wait, and ``bad/``). All three seeds passed::

   STARVATION deferrals measured: 5525, and 81 rewound entries again: 1844 clean, 4 clean with the window full, 3758 after a restart
   STARVATION worst n=1: 159 cycles (bound 160), 144 slots (bound 144), up to 16 drains and 15 REFpb in a wait, 103 deferrals
   STARVATION worst n=16: 2295 cycles (bound 2560), 2295 slots (bound 2304), up to 255 drains and 11 REFpb in a wait, 37 deferrals
   STARVATION starvation count peak 8, 1454 REFpb, closest two 10 cycles apart, 823 cycles with the window full
   STARVATION 5525 picks of measured entries followed on the lane by their command
   STARVATION PASS, seed 1

Seeds 2 and 3 measured 4,316 and 4,192 deferrals and gave the same worst wait at every n.
The fields of a ``worst`` line are maxima taken separately, so the REFpb count need not
belong to the longest wait.

Results
-------

.. list-table:: Clean waits, seed 1
   :header-rows: 1

   * - n
     - Worst cycles (160n)
     - Worst slots (144n)
     - Clean records
     - Worst from
   * - 1
     - 159 (160)
     - 144 (144)
     - 103
     - ``ring_refresh``, 15 REFpb in the wait; 144 slots in 144 cycles in ``ring_a``
   * - 2
     - 297 (320)
     - 288 (288)
     - 293
     - ``ring_refresh_slow``, 9 REFpb; 288 in 288 cycles in ``ring_a``
   * - 3
     - 446 (480)
     - 432 (432)
     - 314
     - ``ring_refresh_slow``, 14 REFpb; 432 in 432 cycles in ``ring_b``
   * - 4
     - 576 (640)
     - 576 (576)
     - 304
     - ``ring_a``, ``ring_pressure``
   * - 5, 6, 7
     - 720, 864, 1,008
     - 720, 864, 1,008
     - 197, 130, 92
     - ``ring_b``
   * - 8
     - 1,152 (1,280)
     - 1,152 (1,152)
     - 89
     - ``ring_d``
   * - 9 to 12
     - 1,296, 1,440, 1,584, 1,728
     - 1,296, 1,440, 1,584, 1,728
     - 59, 53, 37, 31
     - ``ring_c``
   * - 13, 14, 15
     - 1,872, 2,016, 2,160
     - 1,872, 2,016, 2,160
     - 33, 33, 39
     - ``ring_d``
   * - 16
     - 2,295 (2,560)
     - 2,295 (2,304)
     - 37
     - ``ring_a``

The slot bound is reached exactly at every n from 1 to 15: the entry waits for 16n drains,
each after 8 slots lost to checked requests. At n = 16 the entry is deferred one drain
after its bank's pick, so its first round has 15 drains and it waits 255 drains (2,295
slots). No wait went past either bound. The cycle bound was reached within one cycle at
n = 1, with 15 REFpbs among the 159 cycles.

.. list-table:: Other classes, seed 1
   :header-rows: 1

   * - Class
     - Worst
     - Records
   * - clean, window full
     - n = 1: 297 cycles, 144 slots (144); n = 3: 243 cycles, 125 slots (432)
     - 4
   * - after a restart
     - n = 1: 149 cycles (160), 135 slots (144); n = 2: 267 and 267 (320, 288); n = 16:
       2,213 and 2,213 (2,560, 2,304); every n within both bounds
     - 3,659
   * - after a restart, window full
     - n = 1: 275 cycles, 134 slots (144); n = 3: 438 cycles, 219 slots (432)
     - 99
   * - outside, closed
     - longest whole wait 891 cycles
     - 1,655
   * - outside, blocked (deferred hit or rewind)
     - longest 2,276 cycles
     - 2,625
   * - outside, rewound
     - longest 127 cycles
     - 81

The random phases stayed far below the bound (in ``random`` at most 29 cycles at n = 1 and
239 at n = 16). They are there for the exclusions: 567 closed, 182 blocked and 8 rewound
records in ``random``, and 419, 576 and 73 in ``random_hot``.

Failing cases
-------------

``make redirector-starvation-bad`` runs three cases, each of which must fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - a copy of the patched ``rrd_redirector.sv`` with ``drain_first`` tied to 0
     - FAIL, 17 errors, all in ``ring_pressure``; the first at cycle 15,500, bank 3 slot
       10, n = 1, 145 slots without a pick
   * - the patched RTL with ``+slot_bound=143``
     - FAIL, 258 errors; the first at cycle 282 in ``ring_a``, n = 1, 144 slots
   * - the patched RTL with ``+cycle_bound=158``
     - FAIL, 2 errors in ``ring_refresh``, n = 1, 159 cycles

Not shown
---------

- Only ``ring_pressure`` catches a missing starvation rule. With ``drain_first`` tied to 0
  every other phase passed with the same figures, because the deferred request placed in
  each drain cycle hands the slot to the drain whatever the rule. The ring phases measure
  the worst wait, and ``ring_pressure`` tests the rule.
- The conditions come from the RTL. Eligibility, ``closed`` and ``bank_blocked`` are the
  redirector's own signals, and the ring traffic reads its internal registers. A fault that
  made a bank wrongly not eligible would move waits into the restarted and outside classes
  instead of failing. The picks are checked on the lane.
- A wait of exactly 160 cycles at n = 1 was not seen. It needs 16 REFpbs in the wait, the
  first in the cycle after the deferral.
- No clean wait at n of 2 or more was long at the highest REFpb rate. A round of REFpbs
  refreshes every bank once, and at one due pulse every 11 cycles a round takes about 176
  cycles, so every longer wait met its own bank closed (``ring_refresh`` has 8 clean
  records against 721 restarted ones). The REFpb figures at n = 2 and 3 come from a third
  of the rate, and from n = 4 on a clean wait held at most 11 REFpbs.
- ``cpl_refresh`` earlier than the cycle after its REFpb is on the lane was not driven. It
  breaks the integration rules, and the 10-cycle spacing behind the cycle bound rests on
  it.
- The window-full class checks slots only, since the specification states no cycle figure
  for it. ``ring_refresh`` had 22 cycles in which the ring found no empty open bank for a
  checked request, and the drain then took the slot early.
- RTL simulation only, not the netlist. The bench is not part of CI or of sign-off.
