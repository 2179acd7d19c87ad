Refresh lead ECO
================

The refresh erratum came after the freeze and is taken as an ECO on the frozen routed
redirector (``build/rrd_redirector/6_final.odb``). The RTL change is
``eco/refresh_lead_rtl.patch``, the layout change is the stage
``flow/refresh_lead_eco.tcl`` (``make eco-route``), and its results stand in
``build/eco/``. The change is described in the specification (*Closed banks*, *Refresh
lead*, *Refresh lead ECO*).

What changed
------------

The duration counter of the next bank loads 1 from its choice until its REFpb is granted,
while no earlier REFpb waits, and the lead counter loads ``REFRESH_LEAD`` + 1 while one
waits. In the netlist this is a decode of the next-bank register (its clock gate's enable
and data pins in the choice cycle, its outputs after it) and of the wait register, put in
front of the 128 duration flops' data pins, the 16 duration clock gates' enables and the
3 lead flops' data pins. Every point is found by register name in the database, and the
script stops if one is missing or is clocked differently from what it expects.

New cells are placed at the mean position of the pins they join, legalized with every
other cell locked, and the touched nets are rerouted. The router's routed repair then runs
with a setup margin of 45 ps (the frozen flow's is 10 ps) and a hold margin of 5 ps.

Attempts
--------

.. list-table:: ECO attempts on the frozen redirector (flow figures, SS setup and FF hold)
   :header-rows: 1

   * - Form
     - Cells added
     - Changed, share of 18,942
     - Setup, hold
     - Outcome
   * - counter held from ``next_valid`` (bank closed from t+2)
     - 182
     - 326, 1.72%
     - +51.5, +11.0 ps
     - proved equal to its RTL, but the bank closed a cycle late: 21 of 667 REFpbs broke
       the specification's lane rule in a gate-level run, so the form was dropped
   * - counter also loaded in the choice cycle, repair margins 10 and 10 ps
     - 203
     - 
     - +10.6 ps
     - the choice decode sits behind the refresh picker's late choice; the repair stops at
       its margin
   * - same, margins 45 and 10 ps
     - 426
     - 900, 4.75%
     - +49.7, +15.1 ps
     - 223 hold buffers on frozen paths that sign-off passes with 10.7 ps: over the 3% limit
   * - same, margins 45 and 5 ps
     - 221
     - 435, 2.30%
     - +50.3, +12.6 ps
     - proved equal; the review then showed the closure unbounded behind a waiting REFpb
   * - final: lead starts once no earlier REFpb waits
     - 228
     - 453, 2.39%
     - +46.2, +12.6 ps
     - proved equal to the patched RTL (``equiv``) and to its resynthesis (``rtl``)

A first attempt to put the change into ``closed`` itself, as the first draft of the RTL
change had it, found no single net to change: a search of the routed netlist by
simulated signatures found ``closed`` as one net for 15 of the 16 banks, and not at all for
bank 1, where synthesis had merged it into larger gates. The change was therefore moved to
the counters, which are registers.

Measures
--------

``make eco-share`` counts the changes against the frozen database
(``build/eco/checks/eco_share.txt``)::

   start instances (without fill): 18942
   added: 228
   removed: 0
   resized: 50
   moved: 4
   reconnected: 177
   changed in all: 453 (2.39% of the start, limit 3.0%)
   macros unchanged: 4 of 4
   top view of rrd_redirector: the ECO layout

``make eco-share-bad`` moves one SRAM and gives the top's frozen GDS: the measure fails on
both, as it must.

Sign-off
--------

The ECO's sign-off configurations (``signoff/rrd_redirector_eco.toml``,
``signoff/queich_rrd_eco.toml``) include the same locked limits, a ``[frozen]`` table
against the frozen database and their own goals. They ran whole in the work tree, beside
the frozen design's clean run (``runs/2026-12-25_clean_signoff.rst``), so for part of the
time two whole runs shared the machine; that changed their run times only.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS, hold at FF
     - Notes
   * - ``rrd_redirector_eco``, first (commit bc119c0)
     - FAIL: ``record`` only
     - +56.6 ps, +12.5 ps
     - no row in ``runs/signoff.csv`` yet; the bench then lacked the lead's runs
   * - ``rrd_redirector_eco``, with ``--record``
     - SIGNOFF PASS
     - +56.6 ps, +12.5 ps
     - 18,288 placed cells, drop 0.357%, DRC and LVS clean, bench 12 of 12 with
       ``refresh_lead``, mutants 30 of 30
   * - ``queich_rrd_eco``, first (commit f5d8974)
     - FAIL: ``frozen`` only
     - +78.1 ps, +12.0 ps
     - "frozen.start is the final layout itself": the top's layout is the frozen DEF,
       which the command will not compare with itself
   * - ``queich_rrd_eco``, with ``--record`` (commit cafe053)
     - SIGNOFF PASS
     - +78.1 ps, +12.0 ps
     - ``[frozen]`` held against the frozen top's netlist (ports, netlist, clock tree,
       logic); ``levels`` accepts ``rrd_redirector_eco``; drop 2.065%; bench with
       ``refresh_lead``, mutants 29 of 30 and 17 of 20

Against the frozen redirector's run, setup lost 1.9 ps (+58.5 to +56.6 ps), and hold gained
1.8 ps (+10.7 to +12.5 ps), since the routed repair ran with its own margins. The
redirector's Liberty views after the ECO carry the same port timing as the frozen views
(their tables are identical), so the top's timing does not move.

Flat timing of the ECO'd tile (``make flat-timing-eco``, ``runs/flat_eco/``): setup
+55.6 ps (redirector 0, functional, SS), hold +12.0 ps (top, FF), against +59.5 ps and
+10.7 ps for the frozen tile. The scan flush through every chain and the four-state run
pass on the ECO'd netlists.

Not run here: ``make signoff`` with the ECO's steps from a clean checkout, and ``signoff
run --release``. Both ran later, in the release run (``runs/2026-12-25_release_1_0.rst``),
and gave the same figures.
