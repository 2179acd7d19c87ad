====================
Queich-RRD interface
====================

The tile ``queich_rrd`` has two request ports from the network, two release ports to
the read data buffer, four command lanes with their completion inputs toward the
pseudo-channel schedulers, and a register port. Every port except the register port,
the clocks and the resets is synchronous to the rising edge of ``clk``. The register
port is synchronous to ``csr_clk``, which is asynchronous to ``clk``.

This document describes the tile with the refresh lead ECO in its redirectors. The
frozen tile (RTL commit d9408ff) keeps the bank chosen for the next REFpb open until its
REFpb's grant, so a command to it can reach the lane one cycle before the REFpb, and its
REFpb can follow the previous ``cplN_refresh`` by 4 cycles instead of 9.

Budgets below are the external delays the tile is timed with, from the rising edge of
the port's clock. Every port is driven by a BUFx2 (RVT) and loads 10 fF. Field layouts,
the address decode, the hash and cycle counts are in *Queich-RRD specification*.
The edges are those the layout flow places the pins on (``flow/settings/queich_rrd.tcl``,
make place at commit 37e3d81). Their order along an edge is left to the placer and is
not part of the interface, and the edges can move until the RTL freeze.


Ports
=====

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - north, over the ordering partition
     - 
     - main clock, 1.176 ns (10 ns in shift)
   * - ``csr_clk``
     - 1
     - in
     - north-west
     - 
     - register port clock, 10 ns
   * - ``rst_n``
     - 1
     - in
     - north, over the ordering partition
     - asynchronous
     - active-low reset of the ``clk`` domain
   * - ``csr_rst_n``
     - 1
     - in
     - north-west
     - asynchronous
     - active-low reset of the ``csr_clk`` domain
   * - ``scan_en``
     - 1
     - in
     - north, over the ordering partition
     - 4.0 ns in shift
     - shift enable, 0 in functional mode
   * - ``scan_in``
     - 9
     - in
     - north-west
     - 4.0 ns in shift
     - chains 0 to 7 on ``clk``, chain 8 on ``csr_clk``
   * - ``scan_out``
     - 9
     - out
     - north-west
     - 4.0 ns in shift
     - chain outputs

.. list-table:: Request ports (N = 0, 1)
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``reqN_valid``
     - 1
     - in
     - north-west (port 0), north-east (port 1)
     - 530 ps
     - a request word is offered
   * - ``reqN_data``
     - 64
     - in
     - north-west (port 0), north-east (port 1)
     - 530 ps
     - request word (address, write flag, ``wbuf``, AXI ID)
   * - ``reqN_ready``
     - 1
     - out
     - north-west (port 0), north-east (port 1)
     - 530 ps
     - the port can take a word this cycle (``req0_ready`` always equals ``req1_ready``)

.. list-table:: Release ports (N = 0, 1)
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``relN_valid``
     - 1
     - out
     - north
     - 590 ps
     - a tag is released this cycle (no ready)
   * - ``relN_tag``
     - 9
     - out
     - north
     - 590 ps
     - the released tag
   * - ``relN_id``
     - 8
     - out
     - north
     - 590 ps
     - AXI ID of the request
   * - ``relN_write``
     - 1
     - out
     - north
     - 590 ps
     - write flag of the request
   * - ``relN_wbuf``
     - 9
     - out
     - north
     - 590 ps
     - write-buffer pointer of the request

.. list-table:: Register port
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``csr_req``
     - 1
     - in
     - north-west
     - 4.0 ns (40%)
     - access request, held until ``csr_ack`` rises
   * - ``csr_write``
     - 1
     - in
     - north-west
     - 4.0 ns
     - write (1) or read (0), held with ``csr_req``
   * - ``csr_addr``
     - 12
     - in
     - north-west
     - 4.0 ns
     - byte address; one with bits 1:0 not 0 is an unused address
   * - ``csr_wdata``
     - 32
     - in
     - north-west
     - 4.0 ns
     - write data, held with ``csr_req``
   * - ``csr_ack``
     - 1
     - out
     - north-west
     - 4.0 ns
     - acknowledge
   * - ``csr_rdata``
     - 32
     - out
     - north-west
     - 4.0 ns
     - read data, valid while ``csr_ack`` is high after a read

.. list-table:: Command lanes (N = 0 to 3)
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``cmdN_valid``
     - 1
     - out
     - south, under redirector N
     - 470 ps
     - a command this cycle (no ready)
   * - ``cmdN_refresh``
     - 1
     - out
     - south
     - 470 ps
     - the command is a REFpb
   * - ``cmdN_bank``
     - 4
     - out
     - south
     - 470 ps
     - hashed bank
   * - ``cmdN_row``
     - 16
     - out
     - south
     - 470 ps
     - row (0 for a REFpb)
   * - ``cmdN_column``
     - 5
     - out
     - south
     - 470 ps
     - column (0 for a REFpb)
   * - ``cmdN_write``
     - 1
     - out
     - south
     - 470 ps
     - write flag (0 for a REFpb)
   * - ``cmdN_wbuf``
     - 9
     - out
     - south
     - 470 ps
     - write-buffer pointer (0 for a REFpb)
   * - ``cmdN_tag``
     - 9
     - out
     - south
     - 470 ps
     - tag to return on ``cplN_tag`` (0 for a REFpb)

.. list-table:: Completion inputs (N = 0 to 3)
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``cplN_valid``
     - 1
     - in
     - south, under redirector N
     - 470 ps
     - a command of lane N has completed
   * - ``cplN_tag``
     - 9
     - in
     - south
     - 470 ps
     - its tag
   * - ``cplN_refresh``
     - 1
     - in
     - south
     - 470 ps
     - one-cycle pulse when the scheduler issues the REFpb that lane N sent


Normal operation
================

Requests
--------

- A word is taken in every cycle where ``reqN_valid`` and ``reqN_ready`` are both high.
  Port 0 is older than port 1 in the same cycle.
- ``reqN_ready`` falls within 3 ``clk`` cycles of ``rst_n`` and stays low until the
  configuration is loaded after it. It is also low while a hash commit is pending and
  when the port queue has no room for a pair, and high otherwise. Both ports stall
  together.
- The tag a request receives is the design's choice. The testbench treats tags as
  opaque and checks their ownership, since no tag is given to two requests that are
  outstanding at the same time.

Command lanes
-------------

- Each lane carries at most one command a cycle and has no ready. Its commands are
  those of pseudo-channel N after the hash.
- Within one bank, commands leave in acceptance order. Across banks the order is free.
- The command fields are meaningful only while ``cmdN_valid`` is high. When a drained
  entry is dropped (a rewind or cancel in the specification), they can still carry it.
- A REFpb carries only its bank. It has ``cmdN_refresh`` 1, ``cmdN_bank`` the bank and
  every other field 0. A lane never sends a REFpb while its previous REFpb has not been
  answered by ``cplN_refresh``.
- A command is in flight from the cycle it is on the lane until its completion is on
  ``cplN``. Two commands to one bank, row and column with a write on either side are
  never in flight together.
- With the REFpb of a bank on lane N in cycle r and its ``cplN_refresh`` in cycle k,
  the bank is closed from cycle r-6 to cycle k + ``REFRESH_DURATION`` + 1 (*Refresh
  lead* in the specification), in every case. No command to that bank is on lane N
  from cycle r-4 to cycle k + ``REFRESH_DURATION`` + 3. The last command before the
  REFpb is on the lane in r-5 at the latest, and the first command after it in
  k + ``REFRESH_DURATION`` + 4 at the earliest.
- An uncontended request to that bank accepted in cycle r-11 or earlier can still reach
  the lane before the REFpb. Every request to it accepted from r-10 on is held back
  until it reopens.
- The lane gives this spacing. The scheduler must keep it up to the bank
  (*Queich-RRD integration rules*).
- A REFpb is on lane N at least 9 cycles after the ``cplN_refresh`` of the lane's
  previous REFpb.
- Requests to a closed bank are held back in its queue and issue in acceptance order
  after it reopens. This includes the requests to the bank chosen for the next REFpb,
  which are held back during its lead.
- A deferred request that is n-th in its bank queue reaches the lane within 160n + 2
  cycles, as long as its bank stays open with no blocking entry and the lane has fewer
  than ``WINDOW_DEPTH`` commands granted and not completed throughout (*Starvation
  rule* in the specification).

Completions
-----------

- Each non-refresh command's tag returns exactly once on its own lane's ``cplN``, in any
  order and at any cycle after the command was on the lane.
- ``cplN_refresh`` pulses once per REFpb issued. It may share a cycle with
  ``cplN_valid``.

Releases
--------

- Each accepted request is released exactly once, after its completion. The release
  carries its tag, AXI ID, write flag and ``wbuf``.
- Releases of one AXI ID leave in acceptance order, across both directions and all
  lanes. When ``rel0`` and ``rel1`` carry one ID in a cycle, ``rel0`` is the older.
  Across IDs the order is free.
- The release ports have no ready, so the read data buffer takes two a cycle.

Register port
-------------

The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` held.
The tile raises ``csr_ack``, with ``csr_rdata`` valid while it is high for a read. The
master drops ``csr_req``, then the tile drops ``csr_ack``.

Every access, read or write, is one transfer to the ``clk`` side and is acknowledged
after the ``clk`` side has served it. ``csr_ack`` rises on the 5th ``csr_clk`` rising edge
after ``csr_req`` rises, at rest and back to back. ``csr_rdata`` is 0 during a write's
acknowledge and while ``csr_ack`` is low, except at a reset. ``csr_ack`` falls within 3
``csr_clk`` cycles of ``csr_rst_n``, and within 3 ``clk`` and 3 ``csr_clk`` cycles of
``rst_n``, and ``csr_rdata`` clears up to 3 ``csr_clk`` periods after ``csr_ack`` falls.


Registers
=========

Addresses, widths and reset values are in the specification's register map. Unused bits
read 0. Other addresses read 0, ignore writes and are acknowledged normally.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Read returns
     - Write effect
   * - 0x000
     - ``REFRESH_INTERVAL``
     - RW
     - last written value
     - a changed value restarts the refresh timers, a rewrite of the same value does
       not
   * - 0x004
     - ``REFRESH_DURATION``
     - RW
     - last written value
     - used from the next ``cplN_refresh`` of each lane
   * - 0x008
     - ``POSTPONE_LIMIT``
     - RW
     - last written value
     - used by the refresh pickers once loaded
   * - 0x010 to 0x024
     - ``HASH_MASK_0`` to ``HASH_MASK_5``
     - RW
     - the staged value
     - staged only, no effect on traffic until a commit applies. A write that reaches
       the ``clk`` side while a commit is pending joins that commit.
   * - 0x028
     - ``HASH_COMMIT``
     - RW (bit 0)
     - 1 from the write of 1 until the masks apply, else 0, as seen when the ``clk``
       side serves the read
     - writing 1 requests a commit. Writing 0, or 1 while a commit is pending, has no
       further effect.
   * - 0x02C
     - ``STATUS``
     - W1C (bits 3:0)
     - bit N set once an unknown tag was seen on ``cplN``, as seen when the ``clk``
       side serves the read
     - writing 1 clears the bit. An unknown tag in the same ``clk`` cycle as the clear
       wins.

``REFRESH_INTERVAL`` values below 16 are outside the specification's range.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one address on both ports in one cycle, either a write
     - Both go to one lane in port order. If their bank is open with an empty queue,
       port 0's request is granted first and the other hits its window entry, is
       deferred and issues only after port 0's completion. If the bank is closed or its
       queue is not empty, both are deferred in port order, and port 1's request issues
       only after port 0's completion. They are never in flight together.
   * - Two reads of one address on both ports in one cycle
     - Both pass (or both are deferred), port 0 first on the lane. Their completions and releases may come in
       either order unless they share an AXI ID.
   * - Two requests to one address in different cycles, either a write
     - The younger is deferred while the older is in flight, whatever the spacing
       (the window entry exists from the older one's grant).
   * - Deferred entries of one address draining back to back (for example read, write,
       read)
     - A drained entry that hits the window goes back to the head of its queue, a
       same-bank drain behind it is cancelled, and the bank waits for the hit entry's
       completion. Order is kept and no entry is lost.
   * - A request to a bank under refresh
     - Deferred into the bank's queue. It issues after the bank reopens, in order.
   * - A request to a bank whose queue is non-empty, or whose last entry has just been
       drained and not yet compared
     - Deferred behind the queue. The bank's commands stay in acceptance order.
   * - A request to the bank chosen for the next REFpb (during the lead)
     - Deferred into the bank's queue and issued after the bank reopens, in order. Only a
       request accepted in r-11 or earlier can still pass, within the lane rule above.
   * - A write and then a read of one address, both to the bank in its lead
     - Both deferred in acceptance order. After the bank reopens the write issues first,
       and the read waits for the write's completion.
   * - A request to the bank in its lead when the bank's queue is full
     - The request waits at the head of the redirector's input buffer, as for a bank
       under refresh. The lane's buffers fill behind it and both ports' ready fall
       until the bank reopens and drains.
   * - One ID on both ports in one cycle, with or without a full lane
     - Port 0's request is allocated first and released first. A full lane stalls both
       ports and never reorders them.
   * - Two allocations of one ID, in one cycle or in any two cycles
     - Released in allocation order, up to two a cycle.
   * - A completion of an unknown tag (no window entry of lane N holds it, a repeated
       completion, or another lane's tag)
     - Dropped with no effect on the window, the commands or the releases, and
       ``STATUS`` bit N is set. A tag sent to the wrong lane leaves its own request
       unreleased, which stalls its AXI ID.
   * - ``cplN_refresh`` with no REFpb of lane N waiting
     - Ignored, and not flagged in ``STATUS``.
   * - A hash commit with traffic
     - Both ports' ready fall 2 ``clk`` cycles after the ``clk`` side takes the commit.
       The masks apply once the front end is empty and no tag is outstanding, and ready
       rises 2 cycles after they apply. Requests taken before use the old hash, those
       taken after use the new one. The commit waits for every outstanding completion.
   * - A mask write while ``HASH_COMMIT`` reads 1
     - Joins the pending commit if it reaches the ``clk`` side before the masks apply,
       otherwise it stays staged for the next commit. Software should not rely on
       either.
   * - Full window, full bank queue, or no usable free tag, so with many IDs fewer
       than 512 requests can be outstanding
     - The request waits. The input buffer, then the dispatch buffer, then the ports
       fill, and both ports' ready fall. Nothing is dropped.
   * - A register access during ``rst_n``, ``csr_rst_n`` or both
     - Not acknowledged. ``csr_ack`` falls within 3 ``csr_clk`` cycles of ``csr_rst_n``,
       and within 3 ``clk`` and 3 ``csr_clk`` cycles of ``rst_n``, and stays low while
       either reset is asserted.
   * - A register access in the first cycle after ``rst_n`` alone ends
     - Acknowledged once the ``clk`` side has loaded the registers, within 32
       ``csr_clk`` periods. Reads return the values from before the reset.
   * - A register access in the first cycle after ``csr_rst_n`` alone ends
     - Acknowledged once the register side has reloaded from the ``clk`` side, within 32
       ``csr_clk`` periods. Reads return the active configuration, the staged masks equal
       the active masks, ``HASH_COMMIT`` reads 0 and ``STATUS`` shows the ``clk`` side's
       bits. Traffic never stops and the hash never changes.
   * - A register access in the first cycle after both resets end
     - Acknowledged after the reload, within 32 ``csr_clk`` periods. Reads return reset
       values.
   * - ``csr_req`` still high when a reset ends (an access cut by either reset)
     - Served as a new access after the reload. A write may therefore be performed
       twice, which leaves the same register values.
   * - A register write whose crossing is under way when ``csr_rst_n`` alone is asserted
     - The write takes effect if the ``clk`` side loaded it before the reset reached
       it, otherwise not. Either way the registers reload from the ``clk`` side, so
       register reads and the active configuration agree.
   * - A register write under way or raised when ``rst_n`` alone is asserted
     - Takes effect if the register side took it before the reset reached it, otherwise
       not. Either way register reads and the active configuration agree.
   * - ``rst_n`` or ``csr_rst_n`` asserted less than 32 ``csr_clk`` periods after the
       other reset ends
     - The registers and the active configuration can return to reset values, as after
       both.
   * - A hash commit waiting when ``csr_rst_n`` alone is asserted
     - Cancelled within 3 ``csr_clk`` and 5 ``clk`` cycles of ``csr_rst_n`` falling. The
       active hash stays and ready follows the ready rule again.
   * - Requests, completions or ``cplN_refresh`` during ``rst_n``
     - Ignored. Ready falls within 3 ``clk`` cycles of ``rst_n``, and a word taken before
       it falls is lost with the reset. From 5 ``clk`` cycles after ``rst_n`` falls the
       lanes and release ports are idle. A completion of a tag issued before ``rst_n`` is
       an unknown tag afterwards.
