First full pass to GDS and sign-off
===================================

We carried every level from placement through the clock tree, global and detailed
routing, a routed repair stage, fill and GDS, wrote the partitions' LEF and per-corner
views from the routed databases, and ran ``signoff`` whole on each level, partitions
first. The flow stages are ``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/detail_route.tcl`` and ``flow/eco.tcl``, with ``scripts/def_to_gds.py`` for the
GDS. All layout runs use five threads, at which a stage repeats exactly (the redirector's
clock tree stage gave the same DEF twice).

Clock trees
-----------

The SRAM clock pins are taken off the net before the tree is built. Joined afterwards to
the nearest register leaf, they loaded it so much that the SRAMs were clocked 405 ps
against 164 to 187 ps at the registers, and hold repair put in 1,508 buffers. Each SRAM now
gets a BUFx8 leaf of its own beside its clock pins, fed from the branch of the nearest
register leaf: the SRAMs came to 231 ps and hold repair added 3 buffers at the tree stage.

Both partitions are brought to a common mean register insertion of 240 ps at the slow
corner by delay buffers at the root. The redirector needed two (236.5 ps), the ordering
partition none (237.7 ps). The top's tree balances its registers against the latency that
the partitions' views give (``max_clock_tree_path`` about 240 ps).

Redirector sign-off
-------------------

The first whole run (``build/signoff/rrd_redirector``, commit b2fee45) failed five checks:

- ``structure:drivers``: the scan outputs had two drivers each. The stitcher disconnected
  the port but left the tie cell and the buffers that synthesis had put behind it on a net
  of the port's name. The stitcher now removes every cell that only fed the port.
- ``electrical:port_buffers``: 23 ports met logic directly. ``buffer_ports`` now runs at
  detailed placement at every level.
- ``gatesim``: every run failed at 3 ns from a random start, on the front-end lane's credit
  check. The random reset pipeline shifted a short low pulse to the lane, which armed the
  check on random state. The RTL's checks now start cleared and count a reset after eight
  low cycles (commit d9408ff, simulation code only).
- ``ir``: 0.533% (VDD) and 0.540% (VSS) at the SRAMs, against the partition's 0.5% share.
  The partition is fed at its M6 pins, so the drop lies in the rails and M5. The M5 straps
  now stand 2.7 um apart in the core and 1.08 um over the SRAMs.
- ``record``: no row yet; the later runs were made with ``--record``.

The second run gave SIGNOFF PASS. A third run, after the north pins were spread for the
top (below), gave SIGNOFF PASS again on the final GDS.

Top routing
-----------

The top's first global route overflowed at the corner of the channel under the ordering
partition (165% of capacity at 222, 57 um), and with lower layer adjustments the detailed
route stalled near 15,000 markers in two bands: that channel and the 4 um strip above the
ordering partition. The ordering partition closes M2 to M6 across the middle of the tile and
M7 runs north-south, so every east-west wire between the two halves of the front end runs in
one of the two bands (737 nets cross the line x = 229 um). The redirector also had 63 of its
89 north pins in the east 28 um of its edge, right at the channel corner.

The redirector's pins now keep 1 um apart along the edge, and the north strip is 13 um
(die height 162.000 to 170.640 um). Global routing then had no overflow, and detailed
routing ended with no marker after three iterations. The channel under the ordering
partition could not be widened, since the next step on the 2.16 um row grid is 10.8 um,
over the 10 um limit.

Top sign-off
------------

The top's first whole run (layout of commit 423febf) failed four checks:

- ``equiv:macros`` and ``rtl:macros``: the redirectors' scan inputs differed from the
  synthesized netlist, since the stitcher put the top's own segment between ``scan_in`` and
  the first redirector. ``[[inserted]]`` takes only ports, so the segment now runs between
  the ordering partition's scan outputs and ``scan_out``, and the partitions' inputs stay
  as synthesized. ``rtl:registers`` (103 undecided registers "with differences elsewhere")
  cleared with it.
- ``structure``: 54 unread input bits and 16 constant outputs, all as the specification
  has them (byte offset and tile select of the request address, the upper halves of the
  register port's words). They are listed under ``[[allow]]`` with their reasons.
- ``ir``: 6.20% (VDD) and 8.30% (VSS) against the top's 2.5%, worst at the redirectors'
  centres and along the south edge. M8 and M9 are thin and capped in width, so the mesh
  was made dense (M7 every 5.4 um, M8 and M9 every 5.2 um), and the bump rows now hold
  both rails, which also puts VSS bumps over the redirector row.

The next run found four scan outputs with two drivers: the ordering partition's net kept
the name ``scan_out[i]`` after the port left it, and the written netlist joined the two.
The stitcher now renames it. The run after that (layout of commit f8dea9e) gave SIGNOFF
PASS, with its ``levels`` check accepting both partitions' runs.

Flat timing
-----------

``make flat-timing`` reads the three levels' final netlists and sign-off's parasitics
(each partition instance's SPEF by path) and times the tile in both modes at SS and FF.
Every slack is positive: setup +59.5 ps (ordering, functional, SS), hold +10.7 ps
(redirector, FF) and +12.0 ps at the top. The redirector's hold is 10.7 ps flat and alone,
and the ordering partition's 15.0 ps both ways, so the partitions lose under 0.1 ps of
hold in flat timing. A first flat run on the earlier top, whose own scan segment lay ahead
of the partitions, missed setup by 7.8 ps on ``scan_out[5]`` in functional mode; the new
chain order removed that path.

Figures
-------

.. list-table:: Whole sign-off runs (figures from each run's report.json)
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR (%)
     - Utilization (%)
     - DRC
   * - rrd_redirector
     - 1, commit b2fee45
     - FAIL (5 checks)
     - +41.2
     - +15.0
     - 0.540
     - 63.6
     - 0
   * - rrd_redirector
     - 3, commit 423febf
     - PASS
     - +58.5
     - +10.7
     - 0.357
     - 62.9
     - 0
   * - rrd_ordering
     - 2, commit 423febf
     - PASS
     - +59.7
     - +15.0
     - 0.316
     - 64.4
     - 0
   * - queich_rrd
     - 1, commit 423febf
     - FAIL (4 checks)
     - +76.4
     - +10.8
     - 8.301
     - 53.5
     - 0
   * - queich_rrd
     - 3, commit f8dea9e
     - PASS
     - +78.1
     - +12.0
     - 2.068
     - 53.4
     - 0

Coverage is 100% of lines and branches at every level, and the mutant bars are met
(redirector 28, ordering 29 and top 27 of 30). Short excerpts of the passing runs are in
``runs/signoff/``, the flat timing summaries in ``runs/flat/`` and the clock tree tables of
every level and corner in ``runs/clock_tree/``. ASAP7's technology LEF has no antenna rules,
so the flow runs no antenna repair; fill means filler cells, and no metal density fill is
inserted (sign-off's DRC passes with the deck's stock markers set aside). Not run in this pass: ``make signoff`` in one go from a clean checkout
(its steps were run one at a time), and the ECO.
