=================================
Queich-RRD integration rules
=================================

The tile keeps its own guarantees only if its neighbours keep the rules below. Each
rule gives its reason, so that a change on either side can be judged against it. The
ports and their behaviour are in the interface document (*Queich-RRD interface*).


Reset
=====

- ``rst_n`` must be asserted together with the reset of the four pseudo-channel
  schedulers. A reset of the tile alone loses the window, the deferred queues and the
  refresh state, while the schedulers still hold commands and owe completions and
  refreshes. An old completion arriving after the reset would be taken as an unknown
  tag, and if its tag had been reused it could release a new request early.
- Each reset, alone or together with the other, must be asserted for at least
  8 ``csr_clk`` periods (80 ns) with both clocks running. The length is derived in the
  specification. The synchronizers assert the reset synchronously, so a reset with a
  stopped clock does nothing.
- After ``rst_n`` the tile raises ``reqN_ready`` only once the configuration is loaded.
  The network must wait for ready, not for a fixed time.
- After either reset, the register master must wait for ``csr_ack``, which follows the
  reload (within 32 ``csr_clk`` periods).
- Where the configuration must survive a reset of one domain, the other reset must not
  be asserted until 32 ``csr_clk`` periods after it ends. Otherwise the registers and
  the active configuration can return to reset values.


Schedulers
==========

- Each scheduler must take one command a cycle from its lane without a ready, and its
  queue must hold at least ``WINDOW_DEPTH`` + 1 commands (49, with ``WINDOW_DEPTH`` 48).
  Every non-refresh command holds a window entry from before it leaves until its
  completion returns, so at most ``WINDOW_DEPTH`` of them can be in the scheduler. At
  most one REFpb per lane is outstanding, because the next one waits for
  ``cplN_refresh``.
- A REFpb (``cmdN_refresh`` 1) must be issued to its bank once the bank can be closed,
  and ``cplN_refresh`` must pulse for one cycle when it is issued. The tile counts the
  refresh duration from that pulse, so the pulse must not come early.
- A scheduler must read only the bank of a REFpb, and the command fields only while
  ``cmdN_valid`` is high.
- Commands of one bank arrive in acceptance order and a REFpb arrives after every
  command the tile sent to its bank before it. The scheduler may reorder across banks,
  and within a bank it may reorder only commands that do not share an address, since
  the tile never sends two commands to one address with a write while either is in
  flight.
- The scheduler must issue a bank's commands and that bank's REFpb in lane order, and
  must leave at least ``REFRESH_LEAD`` cycles (4) with no command to the bank before its
  REFpb, or the refresh erratum's own figure where that is larger. The lane already
  keeps this spacing (the last command to the bank is on the lane at least 5 cycles
  before its REFpb), but the redirector sees only the lane. A command can wait in the
  scheduler's queue (49 entries) and would undo the lead if it were issued to the bank
  just before the REFpb. The command timing at the bank is the scheduler's.


Completion contract
===================

- Each non-refresh command's tag returns exactly once, on ``cplN_valid`` and
  ``cplN_tag`` of the lane that sent it, in any order and at any time after the command.
- ``cplN_refresh`` pulses exactly once per REFpb issued, and never otherwise.
- A broken contract has these outcomes, none of which the tile can repair:

  - A tag that never returns holds its window entry and stalls its AXI ID's releases
    for good. A hash commit then never applies.
  - A tag returned on another lane or returned twice is dropped and sets ``STATUS``.
    If the tag was reused meanwhile on the same lane, the second return completes the
    new request early, and no check can see it.
  - A missing ``cplN_refresh`` stops refresh on that lane and leaves the bank closed.


Release consumer
================

The read data buffer must take up to two releases a cycle, since the release ports have
no ready. The write flag and ``wbuf`` of each release come back as they were in the
request.


Register master
===============

- The master keeps the four-phase handshake and holds ``csr_write``, ``csr_addr`` and
  ``csr_wdata`` from raising ``csr_req`` until ``csr_ack`` rises.
- Masks are written first, then ``HASH_COMMIT``. The master must not write a mask while
  ``HASH_COMMIT`` reads 1, because whether the write joins the pending commit depends on
  when it reaches the ``clk`` side. A commit stops both request ports until every
  outstanding tag has been released, so it belongs in a quiet period.
- Staged masks that were never committed become active after ``rst_n``, because the
  ``clk`` side reloads the staged values. Software that leaves staged masks different
  from the committed ones across ``rst_n`` remaps memory.
- ``REFRESH_INTERVAL``, ``REFRESH_DURATION`` and ``POSTPONE_LIMIT`` must be set to the
  memory's per-bank refresh interval, per-bank refresh time and allowed postponement,
  counted in ``clk`` cycles. The reset values (207, 136, 8) suit 850 MHz. The 1 GHz grade
  keeps them, so its software must program the interval and the refresh time in 1 ns
  cycles before traffic starts (243 and 160 for the same 243 ns and 160 ns). Its refresh
  lead of 4 cycles lasts 4.0 ns.
  ``REFRESH_DURATION`` must be at least the scheduler's own per-bank refresh time,
  because the tile reopens a bank when its own count ends and sends it commands again.


Clocks and scan
===============

- ``clk`` is 850 MHz (1.176 ns) and ``csr_clk`` 100 MHz (10 ns), with no phase relation
  between them.
- In shift mode both clocks run at 10 ns, ``scan_en`` is 1 and both resets are held
  inactive. In functional mode ``scan_en`` must be 0.
- The tile has 9 chains. Chains 0 to 7 run through the top's ``clk`` flops, the four
  redirectors and the ordering partition. Chain 8 holds the ``csr_clk`` flops. The chip's
  scan controller must shift chain 8 on ``csr_clk``.


Port budgets
============

The tile is timed with these external delays from the rising edge of the port's clock.
Every port is driven by a BUFx2 (RVT) and loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
   * - Request inputs and ``reqN_ready``
     - 530 ps
   * - Command outputs and completion inputs
     - 470 ps
   * - Release outputs
     - 590 ps
   * - Register port
     - 40% of 10 ns (4.0 ns)
   * - Scan ports in shift mode
     - 40% of 10 ns (4.0 ns)


Clock insertion
===============

The tile's ``clk`` port feeds one tree. Its register insertion is set in three parts, all
read at the slow corner with the 5% derate from ``runs/clock_tree/queich_rrd_slow.txt``
(late arrivals, the release 1.1 record run of commit 3c67ee9):

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
     - What sets it
   * - Port to the partitions' ``clk`` pins
     - 204 to 214 ps, 4 levels
     - The top's tree crosses the 468 um die from the north port to five pins, the
       redirectors' spread over 420 um along the south edge.
   * - Partition pin to its registers
     - 240 to 261 ps (SRAM clock pins 215 to 289 ps)
     - Each partition's own tree, delayed to the common 240 ps target so that one view
       serves all four redirectors and the ordering partition alike.
   * - Top registers
     - 473 to 494 ps, mean 487 ps, 10 to 11 levels
     - The top's 1,840 registers talk to the partitions' registers across the boundary,
       with port budgets that assume no skew, so the tree balances them to the sum of the
       two parts above. They carry no logic of their own that sets this figure.

At the fast corner the same tree gives a mean of 292 ps, so the tile's insertion moves by
about 200 ps between corners.

For the chip's tree the tile is one clock sink, placed 48 times. Each tile port should get
its clock with the tile's own insertion (about 490 ps at SS, 290 ps at FF) taken as a
delay already inside the sink, so that the chip balances the tiles against the PHY and
scheduler registers that they talk to. The tile's Liberty view (``make handoff``) gives that insertion as its
clock tree path. Paths between a tile and a neighbour share only the chip's tree, so the
tile's 490 ps is uncommon path for on-chip variation: at 5% it costs about 25 ps of each
interface path's cycle at SS, which the chip's budgets for the tile ports must allow.
Across the 48 tiles the chip's tree needs only to match the tiles' port arrivals to the
skew that its own inter-tile paths allow, since no path runs from one tile to another
inside the tile.

Hand-off views
==============

``make handoff`` gathers the tile as released, with the refresh lead ECO, in
``build/handoff/``. It needs the layouts and the sign-off runs of ``make signoff``, whose
SPEF files it takes. The 1 GHz grade's views (GDS, LEF, Liberty per corner, netlist, SPEF
per corner and SDC by mode) go to ``build/handoff/g1000/`` in the same way, after ``make
signoff-g1000``; ``make handoff-product`` and ``make handoff-g1000`` gather either alone.
Release 1.2 was gathered from the builds of its release runs (clean checkouts of commit
a6d036d), and ``runs/2026-12-26_grade_1ghz.rst`` lists every file with its SHA-256. The
flat timing files were gathered again with the SRAM derate at commit 530f472, and
``runs/2026-12-27_flat_timing_check.rst`` lists those that changed. The product's views
are those of release 1.1 (``runs/2026-12-26_release_1_1.rst``) but for the SPEF files'
``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - Folder
     - Views
     - Made by
   * - ``rrd_redirector``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, functional and
       shift SDC
     - the ECO stage (``make eco-route``, ``eco-gds``, ``eco-views``) on the frozen routed
       database, SPEF from the ``rrd_redirector_eco`` sign-off run
   * - ``rrd_ordering``
     - the same
     - the frozen flow, SPEF from the ``rrd_ordering`` sign-off run
   * - ``queich_rrd``
     - the same, for the whole tile
     - the frozen top's database, its GDS merged again with the ECO'd redirector
       (``eco-top-gds``) and its views written with the ECO'd redirector's views below it
       (``eco-top-views``), SPEF from the ``queich_rrd_eco`` sign-off run
   * - ``eco``
     - the ECO database (``7_eco.odb`` and its DEF) and the ECO's measure
     - ``make eco-route``, ``make eco-share``
   * - ``flat_timing``
     - summaries and worst paths of the ECO'd tile, both modes, SS and FF
     - ``make flat-timing-eco``
   * - ``signoff``
     - the sign-off reports of the three runs above
     - ``make signoff``

Every Liberty view is written in a session with only its corner loaded and without the
input drivers, so that a level above does not count a driver's delay twice. The
partitions' views come from the flow's constraints, and the tile's from its functional
constraints. ASAP7 has one extraction rule set, so the three SPEF files of a level differ
only where sign-off's extraction does. The per-partition budgets are the partitions'
functional SDC files in their folders (their port delays), which sign-off holds with the
``[[timing.port]]`` entries of ``signoff/rrd_redirector.toml`` and
``signoff/rrd_ordering.toml``.

The SRAMs have a typical timing view only, which every corner reads with a 10% derate.
Every slack, view and flat timing figure on a path through an SRAM, and the SRAMs' power
and drop, are therefore estimates, and so are the Liberty views of both partitions and of
the tile on their SRAM-bound arcs.

- The partitions are built to a common mean register insertion of 240 ps at the slow
  corner (236.5 ps and 237.7 ps at the tree stage, 253 ps each on the routed layouts with
  the 5% derate), which the views give as their clock tree path. The next section gives
  what this makes of the tile's insertion.
- The top is fed from bumps above its M9 mesh. Sign-off assumes rows of bumps 50 um apart,
  alternating between VDD and VSS every 25 um along a row, with 16 um pads
  (``signoff/queich_rrd.power.toml``, generated from the routed DEF by
  ``scripts/power_sources.py``). A different bump plan needs a new drop analysis.
- The die is 467.856 x 168.480 um. Signals stay on M2 to M7, and M8 and M9 carry only the
  supply mesh.
