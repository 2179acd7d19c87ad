========================
Queich-RRD specification
========================

Queich-RRD is one tile of the HBM3 memory controller. It serves four pseudo-channels
(two channels), takes up to two requests a cycle from the network, hashes each address
to a pseudo-channel and bank, and hands the request to that pseudo-channel's command
scheduler. Requests that would meet a bank under per-bank refresh, or an earlier
request to the same address with a write on either side, are held back in deferred
queues. Completions come back from the schedulers, and the tile releases them to the
read data buffer in per-ID order. The tile runs at 850 MHz (1.176 ns) in ASAP7 and is
repeated 48 times, so we plan it dense.

This document is the plan of record. The port and register behaviour that a testbench
checks is in *Queich-RRD interface*, and the rules the tile puts on its neighbours are
in *Queich-RRD integration rules*. The sizes below come from the first synthesis and
the outlines are derived from them by the flow.

The RTL is frozen at commit d9408ff, after the first full pass to GDS and sign-off at every
level. The outlines below are fixed with it. A later RTL change needs a reason from a
sign-off report, a review or a failing test, and is recorded in ``runs/``.

Release 1.1 reworks the ordering partition for area (commit abe5b9a) and keeps everything
else of release 1.0. The partition's behaviour at its ports is unchanged cycle for cycle,
and its outline and the tile's height are derived again from its new netlist. The
redirector's RTL, constraints, layout and ECO are those of release 1.0.

This document describes the redirector as it is after the refresh lead ECO. The frozen
database (RTL commit d9408ff) does not divert requests during the refresh lead, and the
ECO'd redirector does. The change and how it is built are in *Refresh lead ECO* below,
and the ECO's run record is in ``runs/``.

.. list-table:: Outlines (die, from 56% utilization in the partitions)
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um²)
     - Release 1.0
   * - ``rrd_redirector``
     - 108.864
     - 54.000
     - 5,878.7
     - the same
   * - ``rrd_ordering``
     - 171.936
     - 88.560
     - 15,226.6
     - 177.552 x 90.720, 16,107.5
   * - ``queich_rrd``
     - 467.856
     - 168.480
     - 78,824.4
     - 467.856 x 170.640, 79,835.0

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Logic cells (flops)
     - Macros
   * - Top
     - ``queich_rrd``
     - 1
     - 9,169 (2,000)
     - none of its own
   * - Redirector partition
     - ``rrd_redirector``
     - 4 (``u_redirector_0`` to ``u_redirector_3``, lane N)
     - 15,915 (2,585) each
     - 4 x ``fakeregfile_64x64`` (deferred queues)
   * - Ordering partition
     - ``rrd_ordering``
     - 1 (``u_ordering``)
     - 47,853 (9,497)
     - 4 x ``fakeregfile_128x64`` (tag records)

All figures are from ``make cells`` at commit abe5b9a, the top's against the partitions'
routed views. Logic cells are the standard cells without buffers and tie cells. At
release 1.0 (RTL d9408ff) the top had 9,224 and the ordering partition 53,746 (9,495).

The first plan had 23,000 cells per redirector and 18,000 for the ordering partition,
and the ordering partition was later expected near 30,000. Both ordering figures were
low. The partition's 9,495 flops are close to the 9,700 planned. The excess is the
logic around them. *Ordering partition size* gives the measured share of each group:
the link and tail arrays with their writes and reads are about two thirds of the
partition.

The sizing parameter is ``WINDOW_DEPTH`` of the redirector. It was set once, from the
first synthesis (``runs/2026-12-25_first_synthesis.rst``), to the depth within 16 to 48
that brings the redirector nearest the first plan's 23,000 cells.
``make synth-rrd_redirector`` gave 11,638 cells at depth 32 and 15,925 at depth 48, so
``WINDOW_DEPTH`` is 48. Each pseudo-channel still takes and issues one request a cycle
at any depth. The depth only sets how much is in flight before backpressure.


Request word and address map
============================

A request is one 64-bit word on ``req0_data`` or ``req1_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:0
     - byte address
   * - 46
     - write (1) or read (0)
   * - 55:47
     - write-buffer pointer (``wbuf``), carried to the command and to the release
   * - 63:56
     - AXI ID

The address is decoded in 32-byte units.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - 4:0
     - not read (byte inside one access)
   * - 9:5
     - column
   * - 13:10
     - bank (bank group = bank[3:2], bank in group = bank[1:0])
   * - 15:14
     - pseudo-channel
   * - 31:16
     - row
   * - 45:32
     - not read (the tile is selected upstream)

The hash uses six 16-bit masks. ``HASH_MASK_0`` to ``HASH_MASK_3`` belong to bank bits
0 to 3 and ``HASH_MASK_4`` and ``HASH_MASK_5`` to pseudo-channel bits 0 and 1. Each
hashed bit is the address bit XORed with the parity of the row ANDed with its mask::

   bank[j] = addr[10 + j] ^ ^(row & HASH_MASK_j)        j = 0..3
   pc[k]   = addr[14 + k] ^ ^(row & HASH_MASK_(4 + k))  k = 0..1

Row and column pass unchanged. Because the row travels with the request, the mapping
is a bijection for any masks. The hashed pseudo-channel selects the lane, and the
hashed bank is the bank on the command lane. With all masks zero (the reset value) the
hash is the identity.


Pipeline
========

Cycles count from acceptance in cycle 0. The table gives an uncontended request to an
idle bank with credits and a free tag on hand.

.. list-table:: Request path
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 0
     - top, port registers
     - ``reqN_valid`` and ``reqN_ready`` high, word registered beside its port
   * - 1
     - top, port queue
     - word hashed and written into the port queue
   * - 2
     - top, front end
     - tag attach, allocation registered toward ``u_ordering``, write into the lane's
       dispatch buffer
   * - 3
     - top to redirector
     - dispatch head drives the redirector's request inputs and spends a credit, written
       into the redirector's input buffer at the end of the cycle
   * - 4
     - redirector, check
     - check against refresh, bank queue and window, slot grant, window entry allocated,
       issue register loaded
   * - 5
     - redirector, issue
     - command register loaded at the end of the cycle
   * - 6
     - command lane
     - ``cmdN_valid`` high with the command

An uncontended request therefore reaches its lane 6 cycles after acceptance, three
partition cycles after it reaches the redirector's inputs. The specification's bound is
7. It holds for a bank that is not closed when the request is checked, which means
neither under refresh nor in its refresh lead (*Closed banks*). The hash sits behind the
port registers because the request inputs carry a 530 ps budget, and the hash with the
queue's write logic did not fit in the rest of the cycle at placement
(``runs/2026-12-25_queich_rrd_port_register.rst``). One cycle of the bound is left for a
repeater stage on the dispatch wires if the floorplan needs one.

.. list-table:: Completion path
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - k
     - lane
     - ``cplN_valid`` high, tag registered on entry to the redirector
   * - k+1
     - redirector
     - tag compared with the window, a matching entry freed at the end of the cycle
   * - k+2
     - redirector outputs
     - ``done_valid`` and ``done_tag``, or ``unknown_tag``, high. The freed entry can be
       granted.
   * - k+3
     - ordering inputs
     - done tag through the top's repeater register

The release ports are registered. In this design an unblocked tag with no contention
reaches ``relN_valid`` about 5 cycles after its ``done_valid``. That figure is not part
of the contract, which is the per-ID order and the throughput.

.. list-table:: Targets the testbench measures
   :header-rows: 1

   * - Figure
     - Target
     - Measured over
   * - ``requests_per_kcycle``
     - at least 1,900
     - the sustained workload, refresh running
   * - ``releases_per_kcycle``
     - at least 1,900
     - the whole sustained run, including its one-ID phase
   * - ``pass_latency_cycles``
     - at most 7
     - largest port-to-lane latency of an uncontended request to an idle bank that is
       neither under refresh nor in its refresh lead


Front end
=========

The front end is the top level's own logic. It holds the port queue, the hash, tag
attach and allocation, the dispatch buffers, the refresh timers, the register block and
its crossings, the reset synchronizers and the repeater registers.

Port queue and ready
--------------------

- Each port has a register that takes an accepted word in cycle 0. In cycle 1 both
  registered words are hashed and written into one shared 6-entry queue in acceptance
  order, port 0 before port 1 of the same cycle.
- ``req0_ready`` and ``req1_ready`` are one flop ANDed with the synchronized ``rst_n``,
  so they are always equal and both ports stall together. Ready falls within 3 ``clk``
  cycles of ``rst_n``. Otherwise ready is high in cycle t+1 if and only if, in cycle t,
  the configuration was loaded, no hash commit was pending, and the queue's entries at
  the end of the cycle plus the words accepted in that cycle were at most 4, which
  leaves room in the queue for a pair accepted in t+1.

Tag attach and allocation
-------------------------

- In cycle 2 the two oldest queue entries are taken. The younger goes only with the
  older, and an entry waits when it has no usable free tag or its lane's dispatch buffer
  has no room. This keeps tags, allocations and lanes in acceptance order, so a full lane
  can never reorder two requests of one ID.
- Free tags come from a 4-entry buffer per tag SRAM k (tags with ``tag[8:7] == k``),
  filled by the ordering partition's free supply. Tags leave each buffer in the order
  they were offered.
- The older entry's tag comes from an SRAM other than ``last_sram[id]``, a per-ID table
  of the SRAM of that ID's last tag. The table is 256 x 2 flops with no valid bit and
  resets to SRAM 0, so the first tag of an ID after reset avoids SRAM 0. The younger
  entry's tag also avoids the older one's SRAM, and avoids its own ``last_sram[id]`` when
  the two IDs differ.
- Both picks are lowest-set-bit picks over the four buffers with a rotating start just
  after the SRAM taken last, so the SRAMs are used evenly.
- The allocation (``allocN_valid``, tag, ID, write flag, ``wbuf``) is registered toward
  ``u_ordering``. ``alloc0`` is the older of two. An allocation reaches the ordering
  partition in cycle 3, before its request reaches the check in cycle 4, so no done tag
  can arrive for a tag that is not yet allocated.

Dispatch and credits
--------------------

- Each lane has a two-entry dispatch buffer. Its head drives the redirector's request
  inputs, and ``req_valid`` is high when the head is valid and the lane holds a credit.
  Two requests for one pseudo-channel in a cycle therefore go one a cycle.
- The front end holds 4 credits per lane, spends one per request sent, and regains one
  per ``req_credit`` pulse from the redirector. The 4 credits match the redirector's
  4-entry input buffer and cover the credit loop at one request a cycle.

Refresh timers
--------------

There is one timer per pseudo-channel, and each due is a registered one-cycle pulse on
the lane's ``refresh_due``. The timers restart on the first load after ``rst_n`` and on
every write that changes ``REFRESH_INTERVAL``. A write of the same value does not
restart them. With the ``clk`` side taking the transfer in cycle L and
I = ``REFRESH_INTERVAL``, timer i first pulses in cycle L + floor((i + 1) x I / 4) + 2
and then every I cycles. The quarter-interval stagger keeps the four lanes from
refreshing together. A quarter that rounds to 0 counts as 1, and an interval of 0 stops
the timers.

Outstanding tags and hash commit
--------------------------------

- The outstanding count is allocations minus releases.
- A write of 1 to ``HASH_COMMIT`` sets commit pending when the ``clk`` side takes it in
  cycle L, and ready is low from cycle L+2.
- The new masks apply in the cycle after the front end has seen commit pending, ready
  low, the port registers, the port queue, the dispatch buffers and the allocation
  registers empty, and no outstanding tag. Ready rises 2 cycles after the masks apply. Requests accepted before
  ready fell use the old hash, those accepted after use the new one.
- A mask write that the ``clk`` side takes while the commit is pending joins it.
  ``csr_rst_n`` cancels a pending commit.

Repeaters and status
--------------------

- Each redirector's ``done_valid`` and ``done_tag`` are registered once in the top on
  their way to ``u_ordering``, because the four redirectors span the tile's width.
- The redirectors' ``unknown_tag`` pulses set the sticky ``STATUS`` bits on the ``clk``
  side, which only ``rst_n`` resets. A ``STATUS`` write clears the bits written with 1
  when the ``clk`` side takes it, and an unknown tag in the same cycle wins over the
  clear. Every register transfer carries the bits back to the register side.


Redirector partition
====================

The redirector holds one lane. It checks each request against the banks under refresh,
its bank's deferred queue and the in-flight window, and either grants it the lane or
defers it into the bank's queue. It drains the queues, picks the banks to refresh, and
turns completions into outgoing tags.

.. list-table:: ``rrd_redirector`` ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock, synchronous active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan (``scan_out`` tied 0 in RTL, chains stitched in layout)
   * - ``req_valid``, ``req_bank``, ``req_row``, ``req_column``, ``req_write``,
       ``req_wbuf``, ``req_tag``
     - 1, 4, 16, 5, 1, 9, 9
     - in
     - request from the dispatch head
   * - ``req_credit``
     - 1
     - out
     - registered pulse per entry leaving the input buffer
   * - ``refresh_due``
     - 1
     - in
     - one-cycle pulse from the lane's timer
   * - ``cfg_refresh_duration``, ``cfg_postpone_limit``
     - 8, 4
     - in
     - quasi-static, registered on entry
   * - ``done_valid``, ``done_tag``
     - 1, 9
     - out
     - tag of a completion that freed a window entry, registered
   * - ``unknown_tag``
     - 1
     - out
     - registered pulse, a completion hit no window entry
   * - ``cmd_valid``, ``cmd_refresh``, ``cmd_bank``, ``cmd_row``, ``cmd_column``,
       ``cmd_write``, ``cmd_wbuf``, ``cmd_tag``
     - 1, 1, 4, 16, 5, 1, 9, 9
     - out
     - command register, fields meaningful only while ``cmd_valid`` is high
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_refresh``
     - 1, 9, 1
     - in
     - completion and REFpb issue pulse, registered on entry

.. list-table:: ``rrd_redirector`` parameters
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WINDOW_DEPTH``
     - 48 (16 to 48)
     - in-flight window entries
   * - ``REFRESH_LEAD``
     - 4
     - cycles from the start of a chosen bank's lead, with the bank closed, to the grant
       of its REFpb (*Refresh lead*)
   * - ``DRAIN_STARVE_LIMIT``
     - 8
     - slots a waiting drain can lose before it outranks the checked request

Input buffer and credits
------------------------

The input buffer has 4 entries, and its head is the check stage's request. A request at
the partition's inputs in cycle 3 is checked in cycle 4 at the earliest. An entry leaves
when it is granted or deferred, and ``req_credit`` pulses in the next cycle. A head that
stalls (window full, queue full, slot lost) stays and is checked again in the next cycle,
and nothing younger overtakes it.

Lane slot
---------

The lane carries one command a cycle and has no ready. The slot that loads the command
register at the end of cycle t+1 is granted in cycle t to exactly one of:

1. a REFpb,
2. the checked request,
3. a drain.

Priority is in that order, except under the starvation rule. A checked request and a
drain also need a free window entry, because the entry is allocated at the grant. A
REFpb needs none.

Check
-----

In cycle t the head of the input buffer is deferred if any of these holds:

- its bank is closed (see *Closed banks*),
- its bank queue is not empty,
- a drain of its bank is in flight (picked in t-1 and being compared in t, or cancelled
  in t),
- it hits a window entry, which means same bank, row and column, an entry whose address
  is known, and a write on either side.

A deferred request is written into its bank queue at head plus count and sets the
blocking flag on every window entry it hits. If the bank queue is full, the head stalls
instead. A bank queue counts as full at 16 entries, or at 15 while a drain of that bank
is in flight, because the drained entry keeps a claim on its slot until it has passed
its compare. Without the second condition a rewind takes the queue over 16 entries, and
the deferred request overwrites the slot that the rewind returns to (design review M1).
A cancelled drain counts as in flight as well (``inflight_valid`` follows every drain
grant). Its pick took nothing from the count, so in the cycle after the cancelled pick
a request of that bank meets a full queue at 15 entries and stalls for that one cycle,
which costs a cycle and loses nothing.

Otherwise the request asks for the slot. If granted, it is given a window entry with its
address known at the end of t, moves to the issue register, and loads the command
register at the end of t+1. If not granted, it stays.

Because a request passes only with an empty queue and no drain of its bank in flight,
and queues drain in order, the lane carries the commands of one bank in acceptance
order.

In-flight window
----------------

- ``WINDOW_DEPTH`` entries of {valid, address known, bank, row, column, write, tag,
  blocking}.
- An entry is allocated at the grant, taking the lowest free entry. No separate
  in-flight count is needed.
- Grants, window hits and the completion compare read the registered window, so an
  entry freed in a cycle can be allocated again in the next cycle at the earliest.
- Only entries whose address is known take part in hits and completion compares. A
  drain's entry has no address until its compare passes, so until then it hits nothing.
- An entry is freed when a completion's tag matches it, or when its drain fails the
  compare or is cancelled. A blocking flag set on an entry that is freed in the same
  cycle is dropped.
- A full window stalls the check and the drain. It never drops a command.
- The entry fields sit behind clock gates, which are open during reset. Only valid,
  address known and blocking are reset.

Deferred queues
---------------

- One SRAM per bank group, 16 entries per bank, at address {bank[1:0], slot}.
- An entry holds row, column, write flag, ``wbuf`` and tag.
- Head and count per bank are reset flops, and the tail is head plus count. SRAM
  contents have no reset.
- The SRAM read data is registered inside the macro and valid in the cycle after the
  read. A read and a write of one address in one cycle return the old data. The
  queue rules here never read and write one slot in one cycle.

Drain pick, compare and rewind
------------------------------

Eligible banks have a count above 0, are not closed, and have no blocking window entry.
The pick is a lowest-set-bit pick with a rotating start just after the last picked bank
(mask the vector above the start and pick, and pick the whole vector when that is
empty), so every eligible bank is picked within 16 drains. A drain is picked only in a
cycle whose slot is granted to it, and it reads the SRAM at the registered head of its
bank, so one bank drains back to back.

The blocking test reads a per-bank summary of the window registered from the previous
cycle, together with the blocks set in the previous cycle. A bank blocked in cycle t
therefore stops draining in t+1. When a completion at the pin in cycle k frees its last
blocking entry, the bank can drain again from k+3.

.. list-table:: Drain of bank b picked in cycle t
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - SRAM read at {b[1:0], head}, head + 1, count - 1, window entry allocated with
       its address unknown
   * - t+1
     - SRAM data compared with every window entry whose address is known. Pass: the
       entry takes its address and tag, and the command register loads at the end of
       t+1. Hit: see below.
   * - t+2
     - the command is on the lane

On a hit in t+1 (the rewind, C1) no command is loaded and the drained entry's own slot
is lost. Its window entry is freed, every hit entry gets its blocking flag, the bank's
head is set back to the drained entry's slot and its count gets the entry back.

If the slot of t+1 went to a drain of the same bank, the rewind wins over that pick's
head and count step and cancels it. The cancelled drain loads nothing at t+2, its window
entry is freed then, and two slots are lost. A slot of t+1 given to a checked request or
to another bank's drain is used as granted.

A request of the same bank deferred in t+1 is written at head plus count, and the
rewind does not move that tail, so both entries keep their places and the bank's order
is kept. The bank stops draining from t+2 until the hit entries complete. There is no
hold register.

Starvation rule
---------------

A counter counts only the slots that an eligible drain lost to a checked request. A drain
of a closed bank, including the bank in its refresh lead, is not eligible, so its waiting
does not count. When the counter reaches ``DRAIN_STARVE_LIMIT`` (8), the drain outranks
the checked request for one slot (a REFpb still goes first). The counter clears whenever
a drain takes a slot.

The bound on a deferred request's wait follows from three properties of the RTL:

- In a slot with a free window entry, no REFpb and an eligible drain, either a drain is
  granted or the counter counts up. A drain is therefore granted in at least one of
  every 9 such slots.
- The drain pick starts just after the last picked bank, so a bank that stays eligible
  is picked within 16 drain grants (at most 15 other banks go first).
- REFpb grants are at least 10 cycles apart. The next REFpb waits for ``cpl_refresh``,
  which comes in the cycle after its REFpb is on the lane at the earliest, and then for
  its lead of 5 cycles (*Refresh lead*).

An entry that is n-th in its bank queue (n = 1 at the head) is therefore picked within
144n slots that have a free window entry and no REFpb, counted while its bank stays
eligible. When the window also has a free entry throughout, that is within 160n
cycles, and a pick that passes its compare is on ``cmd_*`` two cycles later. The bound
excludes:

- cycles in which the bank is closed (its own refresh, from r-6 to
  k + ``REFRESH_DURATION`` + 1 in the terms of *Refresh lead*), after which the count
  starts again, because other banks' drains move the rotating start meanwhile,
- a rewind or a deferred hit, which blocks the bank until the hit entries complete,
  after which the count also starts again,
- cycles with the window full, which only the scheduler's completions end.

The bound is derived from the RTL. A directed bench (``make redirector-starvation``) measures
it on the redirector with the refresh lead. The slot bound is reached exactly at every
position, and the cycle bound came within one cycle at n = 1
(``runs/2026-12-26_drain_starvation.rst``).

Refresh picker
--------------

- ``refresh_due`` is registered on entry and adds one to the pending count, which
  saturates at 15.
- ``round_mask`` marks the banks refreshed in this round. The grant that would set its
  last bit clears it instead, so the mask is empty from the cycle after that grant.
- When pending is above 0 and no next bank is held, the candidates are the banks not in
  ``round_mask`` and not closed. An idle candidate (queue count 0 and no window entry of
  that bank) is taken first, with a rotating lowest-set-bit pick. If none is idle, the
  refresh is postponed unless pending has reached ``cfg_postpone_limit``, in which case
  the candidate with the smallest queue count is taken (ties go to the lowest bank).
- The window part of the idle test reads the per-bank summary registered from the
  previous cycle's window. It sees an entry from the second cycle after its grant until
  the cycle after it is freed, so a drain's entry never counts while its address is
  unknown.
- The smallest-queue search runs over two register stages, so its result in cycle c
  comes from the candidates of c-2. It is taken only if that bank is still a candidate.
  Over an empty candidate set the search returns no bank (``smallest_valid`` low), and
  no forced choice is made.
- The chosen bank is held in the next-bank register (``next_valid``, ``next_bank``)
  until its REFpb is granted, and no other bank is chosen meanwhile. The lead counter
  loads ``REFRESH_LEAD`` in the choice cycle and counts down. In every cycle in which an
  earlier REFpb of the lane waits for ``cpl_refresh``, it loads ``REFRESH_LEAD`` + 1
  instead, so the lead starts only once none waits.
- A REFpb is granted in the cycle in which the lead counter is 0 and no earlier REFpb of
  this lane is still waiting for ``cpl_refresh``. It goes first in the slot, so it is
  never granted later than that. At the grant, pending drops by one, the bank's
  ``round_mask`` bit is set, the REFpb starts to wait for ``cpl_refresh`` and the next
  bank is released.
- A REFpb carries only its bank. It has ``cmd_refresh`` 1, ``cmd_bank`` the bank, and
  every other field 0.
- ``cpl_refresh`` is registered on entry. With a REFpb waiting, the registered pulse
  loads the bank's duration counter with ``cfg_refresh_duration``, the counter counts
  down, and the bank reopens when it reaches 0. With ``cpl_refresh`` at the pin in
  cycle k, the bank is closed up to cycle k + ``REFRESH_DURATION`` + 1, and the first
  command to it reaches ``cmd_*`` in cycle k + ``REFRESH_DURATION`` + 4 or later. Each
  bank has its own counter, and several banks may be in their duration at once.
- A ``cpl_refresh`` with no REFpb waiting is ignored and not flagged.
- The bank reopens when its own count ends, so ``REFRESH_DURATION`` must be at least
  the scheduler's own per-bank refresh time (integration rule).
- Commands granted before a REFpb leave before it on the lane, and nothing checked or
  drained after the first cycle of its bank's lead reaches the bank before it reopens.

Closed banks
------------

A bank is closed in every cycle in which one of these holds:

- its REFpb has been granted and ``cpl_refresh`` has not yet been registered
  (``wait_valid``, ``wait_bank``),
- its duration counter is above 0.

The duration counter of the next bank loads 1 in the cycle of its choice and in every
cycle after it while the bank is held (``next_valid`` high and ``next_bank`` equal to
it), up to the cycle of its REFpb's grant, but only in cycles in which no earlier REFpb
of the lane waits (``wait_valid`` low). The bank is therefore closed from the cycle
after the first cycle of its lead (*Refresh lead*). The counter runs down to 0 two
cycles after the grant, when ``wait_valid`` already holds the bank closed, and the
registered ``cpl_refresh`` loads it with the duration as it clears ``wait_valid`` (for
a duration of at least 1), so the bank stays closed without a gap until the duration
ends. While a bank is closed, a
checked request of that bank is deferred into its queue, or stalls when the queue is
full, its drains are not eligible, and it is no refresh candidate.

Refresh lead
------------

A refresh erratum of the memory vendor requires that requests to the bank scheduled for
refresh next are diverted a few cycles before its refresh starts. The erratum as we have
it gives no figure, so the lead is the frozen design's ``REFRESH_LEAD``, 4 lane cycles
(4.7 ns). A larger figure from the vendor needs a new change of that parameter.

The redirector closes the next bank for its lead and diverts the requests to that bank
into its deferred queue. The lead of bank b starts in cycle s:

- s = t, the cycle of b's choice, when no earlier REFpb of the lane waits in t,
- s = k' + 2 when b is chosen while the lane's previous REFpb waits, with that REFpb's
  ``cpl_refresh`` at the pin in k'. Until s the lead counter stays at 5 and b's duration
  counter is not held, so b is open, and its requests and drains go on as for any open
  bank.

From s on both cases run alike.

.. list-table:: Refresh lead of bank b starting in cycle s
   :header-rows: 1

   * - Cycle
     - ``lead``
     - Work
   * - s
     - 5 after a wait
     - b chosen in s, or held since its choice behind the waiting REFpb. A checked request
       of b can still be granted and a drain of b can still be picked, for the last time.
   * - s+1 = r-6
     - 4
     - b's duration counter at 1, b closed. A checked request of b is deferred and no
       drain of b is picked. A drain of b picked in s is compared and passes or rewinds.
   * - s+2 = r-5
     - 3
     - the last cycle in which a command to b can be on ``cmd_*`` (granted or picked in s)
   * - s+3, s+4
     - 2, 1
     - b closed, no command to b on the lane
   * - s+5 = r-2
     - 0
     - REFpb granted, b still closed as the next bank
   * - s+6 = r-1
     - 
     - REFpb in the issue register, ``wait_valid`` high with ``wait_bank`` b
   * - s+7 = r
     - 
     - ``cmd_refresh`` high with ``cmd_bank`` b

.. list-table:: Choice of b in cycle t while the previous REFpb waits
   :header-rows: 1

   * - Cycle
     - ``lead``
     - Work
   * - t
     - 
     - b chosen. The lead counter loads 5 instead of 4, and b's duration counter is not
       held.
   * - t+1 to k'+1
     - 5
     - b open as the next bank, its checked requests granted and its drains picked as for
       any open bank
   * - k'
     - 5
     - ``cpl_refresh`` of the previous REFpb at the pin
   * - k'+1
     - 5
     - registered ``cpl_refresh``. The previous bank's duration counter loads, and
       ``wait_valid`` clears at the end of the cycle.
   * - k'+2 = s
     - 5
     - first cycle of b's lead, first row of the table above
   * - k'+9 = r
     - 
     - ``cmd_refresh`` high with ``cmd_bank`` b

A choice in k'+1 still falls in the wait, and its lead starts in k'+2. A choice in k'+2
or later starts its lead at once.

The rules that follow from it:

- In every case the next bank is closed from r-6 until it reopens, and the REFpb is on
  ``cmd_*`` exactly 7 cycles after the first cycle of the lead. Seen at the lane, with
  the REFpb of b on ``cmd_*`` in cycle r and its ``cpl_refresh`` at the pin in cycle k,
  no command to b is on ``cmd_*`` from cycle r-4 to cycle k + ``REFRESH_DURATION`` + 3.
  The last command to b before its REFpb is on the lane in r-5 at the latest.
- The redirector keeps this spacing on the lane only. A command to b can wait in the
  scheduler's queue, so the scheduler must keep the spacing up to the bank
  (*Integration rules*).
- A request is checked 4 cycles after its acceptance at the earliest, so every request
  of b accepted from r-10 on is diverted, and so is an older one still waiting for its
  check in r-6. An uncontended request of b accepted in r-11 or earlier passes.
- The REFpb of a bank chosen while the previous REFpb waits is on ``cmd_*`` in k'+9,
  five cycles later than in the frozen design. Every REFpb reaches the lane at least 9
  cycles after the previous REFpb's ``cpl_refresh``. This is small against the refresh
  interval (``REFRESH_INTERVAL``, 207 cycles at reset).
- The next bank does not change once it is chosen. Due pulses during the lead raise
  pending, and pending reaching ``cfg_postpone_limit`` has no effect until the REFpb is
  granted.
- A request of b checked from s+1 on is written into b's queue at head plus count,
  behind what the queue already holds, so the bank keeps acceptance order. The diverted
  requests issue after b reopens, as drains.
- When b's queue is full (16 entries, or 15 with a drain of b in its compare cycle), the
  head of the input buffer stalls as for any closed bank, and the input buffer, the
  dispatch buffer and the ports fill behind it until b reopens and drains.
- A drain of b picked in s is compared in s+1 as before. If it passes, its command is on
  ``cmd_*`` in s+2. If it hits, it rewinds to the head of b's queue and b drains again
  only after it reopens and the hit entries have completed. A drain of b picked in s
  while an earlier drain of b rewinds in s is cancelled as before and loads nothing.
- A forced choice (pending at ``cfg_postpone_limit``, no idle candidate) takes the
  candidate with the smallest queue, and that queue stops draining from s+1 for the
  lead, the REFpb's wait and its duration. Because the next bank is no candidate from
  s+1, the two-stage smallest-queue search no longer returns the bank just granted in
  the two cycles after its grant in g, so within a round the next forced choice can come
  in g+1.
- After the grant in g that ends a round, no bank was a candidate in g-1 and g (every
  other bank in ``round_mask``, the last one closed in its lead). The search returns no
  bank in g+1 and g+2, ``round_mask`` is empty from g+1, and the next forced choice
  comes in g+3 at the earliest. An idle choice can still come in g+1.
- No REFpb can be granted in s. With the starvation count at ``DRAIN_STARVE_LIMIT`` in
  s and a free window entry, a drain therefore takes the slot of s (b's drain, where b is
  the only bank that can drain) and the count clears. From s+1 the drains of b are not
  eligible, so they neither count toward ``DRAIN_STARVE_LIMIT`` nor outrank a checked
  request. A count that reaches the limit in s+1 (a checked request took the slot of s
  from an eligible drain) stays there until a drain takes a slot again.
- A request of b checked from s+1 on waits for b to reopen, so the 7-cycle bound does
  not apply to it.

Pickers
-------

Every lowest-set-bit pick uses ``rrd_lsb_pick``. It exists in two forms, the
two's-complement isolate (``request & -request``) and a gate cascade, and either may
serve the refresh and drain pickers. A formal proof compares the two. Both forms and the
idea of proving them equal follow *introductory formal verification tutorial using the
PriorityPicker* (Libre-SOC bug tracker, comments 3 to 8).

Completions
-----------

A completion tag, registered on entry, is compared with every window entry whose address
is known. With ``cpl_valid`` at the pin in cycle k, a match frees the entry, which can
be granted again in k+2, and ``done_valid`` and ``done_tag`` are high in k+2, at most
one a cycle. A completion that matches nothing is dropped, and ``unknown_tag`` pulses
in k+2. ``cpl_valid`` and ``cpl_refresh`` may be high in the same cycle.

Command register and reset
--------------------------

The command fields are meaningful only while ``cmd_valid`` is high. After a rewind or a
cancel they can still carry the dropped entry. Every control bit of the partition has a
synchronous reset. SRAM contents and data fields (input buffer, issue register, window
entry fields) have none, because nothing reads them before they are written.


Ordering partition
==================

The ordering partition owns the 512 tags. It records each allocation, links tags of one
ID in allocation order, collects done tags from the four lanes and releases two tags a
cycle in per-ID order. Order is kept per AXI ID across both directions, which is
stricter than AXI needs and keeps one list per ID.

.. list-table:: ``rrd_ordering`` ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 1, 8, 8
     - in, in, in, in, out
     - as in the redirector
   * - ``alloc0_valid``, ``alloc0_tag``, ``alloc0_id``, ``alloc0_write``,
       ``alloc0_wbuf``, and ``alloc1_*``
     - 1, 9, 8, 1, 9
     - in
     - allocations, ``alloc0`` older
   * - ``free_valid``, ``free_tag0`` to ``free_tag3``
     - 4, 7 each
     - out
     - one offered free tag per SRAM k, tag = {k, ``free_tagk``}
   * - ``done_valid``, ``done_tag0`` to ``done_tag3``
     - 4, 9 each
     - in
     - done tags of the four lanes, through the top's repeaters
   * - ``rel0_valid``, ``rel0_tag``, ``rel0_id``, ``rel0_write``, ``rel0_wbuf``, and
       ``rel1_*``
     - 1, 9, 8, 1, 9
     - out
     - releases, registered

State
-----

- Tag bits 8:7 select one of the four ``rrd_sram_128x64``. Each tag's record {ID, write,
  ``wbuf``} is written once, at allocation. ``alloc0`` and ``alloc1`` always take tags
  of different SRAMs (the front end's tag pick), so each SRAM takes at most one write a
  cycle.
- Everything that changes later is in flops.

.. list-table:: Ordering state
   :header-rows: 1

   * - Name
     - Per
     - Bits
     - Reset
     - Meaning
   * - ``in_use``
     - tag
     - 1
     - 0
     - offered or allocated, set at the offer and cleared at the release
   * - ``done``
     - tag
     - 1
     - none
     - the tag's completion has arrived
   * - ``blocked``
     - tag
     - 1
     - none
     - linked behind an older tag of its ID, or held in the chain register
   * - ``link``, ``link_valid``
     - tag
     - 9, 1
     - none
     - next tag of the same ID
   * - ``tail``, ``tail_valid``
     - ID
     - 9, 1
     - ``tail_valid`` 0
     - youngest tag of the ID

That is 9,216 flops, and 9,495 with the head, chain, free supply and release registers.

- ``done``, ``blocked`` and ``link_valid`` are not reset. They are cleared in every
  cycle in which the tag is its SRAM's free pick (its lowest tag not in use), which every
  tag is in the cycle it is offered, so they are known before the tag can be allocated. A free tag takes no
  completion, link or unblock.
- ``link`` and ``tail`` are read only behind their valid bits.
- The ASAP7 scan flops have only an inverted output. The link array is stored true, so
  that its writes need no inverter per bit, and every read of it selects from the
  inverted outputs and inverts the 9-bit result. The tail array, ``done``,
  ``link_valid`` and ``tail_valid`` are stored inverted, which synthesized smaller for
  them (see *Ordering partition size* below). The reset values in the table are
  logical values.

Allocation and links
--------------------

- An allocation whose ID has a live tail is blocked and linked behind it, and becomes
  the new tail. Otherwise it starts a new list and is not blocked.
- Two allocations of one ID in one cycle link in port order (``alloc1`` behind
  ``alloc0``, ``alloc1`` the tail).
- An allocation never takes a tag in the SRAM of its ID's last tag, so consecutive
  tags of one ID sit in different SRAMs.
- A link written at the end of a cycle was missed by the head and chain registers and
  by the releases of that cycle. Each link is therefore kept for one cycle and applied
  late, in the next cycle t:

  - A head register's link in t is its copy, or the late link of t that names its
    head. Slot 1, the chain load and the tail clear's successor flag all take this
    merged link, and the copy takes it at the end of t.
  - When the chain holds a lone a and a late link of t names a, the new tag is handled
    as b that is not released: it is unblocked at the end of t when a is released, and
    stays blocked behind a (whose link the array now holds) when a is not.
  - When the tail it was linked behind was released in the cycle of the allocation,
    the new tag is unblocked at the end of t.

The tail table is cleared one cycle after a release, once the record read has given the
released tag's ID (design review R10). For a tag released in cycle r:

- The ID's ``tail_valid`` is cleared at the end of r+1, and only when nothing is linked
  behind the released tag. This flag alone decides, and the tail itself is not
  compared. An allocation of that ID in r+1 wins over the clear.
- Whether something is linked behind the released tag is known in r and travels with
  it: for the chain's a it is b's valid bit or a late link behind a lone a, for the
  chain's b the link read behind b, and for a head in slot 1 the head register's
  merged link. A link written behind
  the tag at the end of r is a late link in r+1 that names the released tag, and counts
  as well. Together they equal the tag's ``link_valid`` in r+1, which the design
  asserts, so no 512-entry read of ``link_valid`` is needed at the clear.
- An allocation in r+1 still reads the released tag as its tail. It compares the tail
  with the tags released in r and starts a new list when one matches.
- An allocation in r links behind the released tag, and the late link unblocks it at
  the end of r+1.

So an allocation that reads a tail released in this cycle or the previous one is never
left blocked.

Done
----

Up to four done tags a cycle set their done bits.

Head pickers
------------

There is one head picker per SRAM. Its register holds one releasable head (in use, done
and not blocked) with a copy of the head's link. When the head is taken, or the register
is empty, the picker takes the lowest releasable tag above the held head's index. When
there is none above, the register stays empty for one cycle and the next pick starts
from tag 0. Picking upward keeps a high tag from waiting behind low tags, which the free
supply hands out again first.

Release with chaining
---------------------

The chain register holds a list tag a and, when its link is known, the tag b linked
behind it. Each cycle has two release slots.

- Slot 0 releases a when a is done.
- Slot 1 releases b when a is released, b is done and b is in another SRAM than a. The
  chain then moves on to the tag after b and the tag after that, which takes two link
  reads in series. This lets one ID release two tags a cycle.
- Otherwise slot 1 takes a waiting head from an SRAM other than a's and other than the
  head being loaded into the chain, and that head's successor is unblocked.
- The first chain tag that is not released (a when it is not done, else b) is unblocked
  and goes back to its head picker.
- When the chain does not move on, it is loaded from a head, picked with a rotating start
  over the SRAMs, and that tag is released in slot 0 from the next cycle.
- When both releases carry one ID, ``rel0`` is the older.
- A release clears ``in_use``, so the tag is free from the next cycle.

.. list-table:: Release of a tag in cycle r
   :header-rows: 1

   * - Cycle
     - Work
   * - r
     - slot taken, record read from the tag's SRAM, ``in_use`` cleared at the end of the
       cycle
   * - r+1
     - record data registered into the release outputs, ``tail_valid`` cleared at the end
       of the cycle when the tag was its ID's tail
   * - r+2
     - ``relN_valid`` high with the tag and its record

The chain may hold both slots for at most 4 cycles in a row (``CHAIN_LIMIT``) while
another head waits. The count runs across chain reloads, because a tag dropped from the
chain goes back to its head picker and can start a new chain of the same ID. After 4
such cycles, in the first cycle in which any head waits, slot 1 is taken off the chain
for one cycle. Then b goes back to its head picker, the chain is loaded from a waiting
head, and slot 1 takes a second waiting head if one is ready in an SRAM other than
those of a and of the loaded head. The count
then starts again.

Free supply
-----------

Each SRAM offers its lowest tag that is not in use, one a cycle, while it holds a credit.
The ordering partition holds 4 credits per SRAM, matching the front end's 4-entry
buffer, spends one per offer and regains one per allocation of a tag of that SRAM. The
offered tag is in use from the end of the cycle in which it is picked, and
``free_valid`` and ``free_tagk`` are registered, so they show it in the next cycle.

Ordering partition size
-----------------------

``make cell-groups`` attributes every cell of the synthesized netlist to a group of the
design. A register belongs to the group its name gives, and a clock gate to that of the
registers it clocks. Another cell belongs to the one group whose registers it feeds, and
is counted as that group's read of the link or tail array when the array is in its
fan-in. A cell that feeds several groups is a shared read when an array is in its fan-in,
and shared control otherwise. The groups share decoders and read trees, so the
partition was not synthesized with its hierarchy kept: its RTL has no module per group,
and the synthesis recipe stays the same at every level. The table compares release 1.0
(commit a26922c) with the rework (commit abe5b9a), both synthesized by
``make synth-rrd_ordering``.

.. list-table:: Cells of ``rrd_ordering`` by group (flops, other cells)
   :header-rows: 1

   * - Group
     - Flops
     - Other, 1.0
     - Other, rework
   * - Link array (links and valid bits) and its writes
     - 5,120
     - 11,776
     - 7,356
   * - Tail table and its writes
     - 2,560
     - 5,270
     - 4,678
   * - Link reads of the chain (two in series)
     - 0
     - 6,172
     - 5,990
   * - Link copies of the head pickers
     - 0
     - 3,016
     - 3,016
   * - Tail reads of both allocations
     - 0
     - 2,483
     - 2,439
   * - Other shared link reads
     - 0
     - 305
     - 306
   * - Head pickers (window, pick, registers)
     - 72
     - 3,653
     - 3,585
   * - Blocking and unblocking
     - 512
     - 3,454
     - 3,141
   * - Free supply (``in_use``, pickers, credits)
     - 556
     - 2,317
     - 2,164
   * - Completion marking
     - 512
     - 2,001
     - 1,800
   * - Chain, late links and record path registers, output ports
     - 163 and 165
     - 383 with the 4 SRAMs
     - 378 with the 4 SRAMs
   * - Shared control
     - 0
     - 3,563
     - 3,626
   * - All
     - 9,495 and 9,497
     - 44,393
     - 38,479

The rework keeps the partition's behaviour at its ports cycle for cycle
(``make ordering-lockstep`` compares it with release 1.0). It changed three things. The
link array is stored true, which removed an inverter behind each of its 4,608 write
multiplexers. The tag decoders are split 16 x 32 instead of 8 x 64. The tail clear
takes the successor flag described above, which removed the two 512-entry reads of
``link_valid``. That is 47,972 cells, 11% fewer than 53,884, against an aim of 36,000.

The aim is missed, and the table shows what limits it. The flops are the state that
the rules need (13 bits a tag and 10 an ID), and each of the two arrays needs one
multiplexer per bit for its two write ports. One ID releases two tags a cycle only
because the chain reads two links in series, and the workload's one-ID phase needs that
rate for ``releases_per_kcycle``. Together the arrays, their writes and these reads are
about two thirds of the partition. The remaining groups are per-tag state with up to
eight decoded terms each, and four pickers of 128. A third fewer cells would take out
one of the arrays, one link read or the second release of an ID, and each of those is
a function the ports show. Moving the links into the SRAMs' spare bits was not taken
either: each SRAM has one write port, which the record writes already use, and a link
is written into the SRAM of the older tag.

Assertions
----------

``rrd_ordering`` carries these assertions.

.. list-table::
   :header-rows: 1

   * - Property
     - Holds that
     - Because
   * - ``alloc_sram_apart``
     - two allocations in one cycle take tags of different SRAMs
     - each SRAM has one write port, and the front end guarantees it
   * - ``link_ports_apart``, ``tail_ports_apart``
     - the two link write ports, and the two tail write ports, never write one entry in
       a cycle
     - each write selects its data by the second port's enable alone
   * - ``alloc_offered``, ``alloc_offered_second``
     - an allocated tag is in use and not done
     - only offered tags may be allocated
   * - ``distinct_slots``
     - the two releases of a cycle read different SRAMs
     - each SRAM has one read port
   * - ``chain_allocated``
     - chain tag a is in use and blocked
     - a tag in the chain must not be picked again as a head
   * - ``chain_b_decode``
     - the registered decode of b equals b
     - the link read behind b starts from that decode
   * - ``retire_successor``, ``retire_successor_second``
     - the successor flag of a released tag, or a late link behind it, equals its
       ``link_valid`` one cycle after the release
     - the tail clear reads the flag in place of ``link_valid``


Register map
============

The register port runs on ``csr_clk`` with byte addresses and 32-bit words. The port
handshake and the read and write outcomes are in *Queich-RRD interface* (Registers).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Use on the ``clk`` side
   * - 0x000
     - ``REFRESH_INTERVAL``
     - 15:0
     - 207
     - ``clk`` cycles between due pulses of one pseudo-channel
   * - 0x004
     - ``REFRESH_DURATION``
     - 7:0
     - 136
     - ``clk`` cycles a bank stays closed after its REFpb is issued
   * - 0x008
     - ``POSTPONE_LIMIT``
     - 3:0
     - 8
     - pending count at which a busy bank is refreshed
   * - 0x010, 0x014, 0x018, 0x01C
     - ``HASH_MASK_0`` to ``HASH_MASK_3``
     - 15:0
     - 0
     - row masks of bank bits 0 to 3, staged until a commit
   * - 0x020, 0x024
     - ``HASH_MASK_4``, ``HASH_MASK_5``
     - 15:0
     - 0
     - row masks of pseudo-channel bits 0 and 1, staged until a commit
   * - 0x028
     - ``HASH_COMMIT``
     - 0
     - 0
     - applies the staged masks once no tag is outstanding
   * - 0x02C
     - ``STATUS``
     - 3:0
     - 0
     - bit N: an unknown completion tag was seen on lane N, sticky

At 1.176 ns the reset interval is 243 ns and the reset duration 160 ns.

Crossings
---------

- The ``csr_clk`` side holds the register values, including the staged masks, and only
  ``csr_rst_n`` resets them. The ``clk`` side holds the active configuration (interval,
  duration, limit and the six active masks) and a staged copy of the masks. These have
  no reset. Only the ``clk`` side's configured flag is reset, by ``rst_n``.
- Every access is one transfer, a four-phase level request and acknowledge between the
  domains through ``rrd_sync``. The held data settles one ``csr_clk`` cycle before the
  request rises. We use levels and not a toggle, because a reset can only drive a level
  to its idle value, while it could fake an edge on a toggle.
- The ``clk`` side serves a transfer in the cycle it sees the request. A write loads
  interval, duration, limit and the staged masks together. A write of 1 to
  ``HASH_COMMIT`` also sets commit pending, which clears when the masks apply. A
  ``STATUS`` write clears the bits written with 1.
- The acknowledge carries ``STATUS`` and commit pending back as they were when the
  transfer was served. The register side acknowledges the access only after that, so
  ``csr_ack`` rises on the 5th ``csr_clk`` rising edge after ``csr_req`` rises, at rest
  and back to back.


Resets
======

``rst_n`` and ``csr_rst_n`` are raw inputs. Each passes a two-stage ``rrd_sync`` in its
own domain, because the ASAP7 scan flops have no asynchronous reset, so assertion is
synchronized too. The synchronizer output is sent to the other domain, where it passes
another ``rrd_sync``, and reaches its own domain's logic through 2 more flops. For
``csr_rst_n`` the far end of every crossing is therefore held before the near end
changes. For ``rst_n`` the ``clk`` side's crossing ends are reset first, within 5
``clk`` cycles of ``rst_n`` falling, and the register side's within 4 ``csr_clk`` cycles
after that, so a transfer can be served on the ``clk`` side and then cut. The interface
allows either outcome of such an access. The last flop has one copy per destination,
six in the ``clk`` domain (four redirectors, the ordering partition and the front end).
The partitions take it as an ordinary synchronous input.

The ends of every crossing are reset while either domain is. The register values are
reset only by ``csr_rst_n``. On the ``clk`` side ``rst_n`` resets every control bit and
the configured flag, and the active configuration keeps its value but is not used until
it is loaded again.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - ``clk`` domain
     - ``csr_clk`` domain
     - Afterwards
   * - ``rst_n`` alone
     - every tag is free, windows and queues are empty, pending refreshes and
       ``STATUS`` bits are 0, not configured
     - register values kept, crossing ends reset
     - the first transfer loads everything from the register side, and the masks apply
       at once (no tag is outstanding). The refresh timers restart from it and ready
       rises 2 ``clk`` cycles after it.
   * - ``csr_rst_n`` alone
     - active configuration, ``STATUS`` bits and traffic kept, crossing ends reset. A
       pending hash commit is cancelled and the active hash stays.
     - registers return to reset values
     - the first transfer reloads the registers from the active configuration before
       any access is acknowledged, so the staged masks become the active masks. Traffic
       runs on throughout with the unchanged hash.
   * - both
     - as for ``rst_n``
     - registers return to reset values
     - the first transfer loads the reset values, as after ``rst_n`` alone

``csr_ack`` falls within 3 ``csr_clk`` cycles of ``csr_rst_n``, and within 3 ``clk`` and
3 ``csr_clk`` cycles of ``rst_n``. It stays low until the first transfer after the
later reset is done, which is within 32 ``csr_clk`` periods after that reset ends. An
access cut by either reset is served again after the reload if the master keeps
``csr_req`` high, so a write may be performed twice.

Minimum length
--------------

A reset must last until the other domain's crossing ends have taken it. The longest
chain is ``rst_n``, which passes the ``clk`` synchronizer, then the ``csr_clk``
synchronizer and the crossing flop. With the uncertainty of both synchronizers the
logic needs ``rst_n`` for 6 ``csr_clk`` periods, alone or with ``csr_rst_n``, and
``csr_rst_n`` alone for 2. We keep the requirement at
**8 csr_clk periods (80 ns) with both clocks running**, for either reset, alone or
together, which leaves 2 periods of margin.


Clocks, modes, scan and clock gating
====================================

.. list-table::
   :header-rows: 1

   * - Name
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - every partition and the front end
   * - ``csr_clk``
     - 10 ns
     - 10 ns
     - register port, asynchronous to ``clk``, top only
   * - ``rst_n``, ``csr_rst_n``
     - asynchronous inputs
     - held inactive
     - synchronized as above
   * - ``scan_en``
     - 0
     - 1
     - shift enable of every scan flop and the test pin of every clock gate

- Setup is timed at SS, 0.63 V, 100 C and hold also at FF. Uncertainty is 35 ps setup
  and 10 ps hold on every clock in both modes, with 5% OCV on cells and nets and 10%
  on the SRAMs. The SRAM Liberty is a single typical view, so every slack through an
  SRAM is an estimate.
- A cycle is 1,176 ps less 35 ps uncertainty and the 5% derate. At 20 to 30 ps per
  simple gate at the slow corner, every register-to-register path stays under about 25
  gate levels. SRAM clock-to-data is 218 ps (plus 10%) and SRAM input setup 50 ps. We
  expect the drain compare, which starts from SRAM data, to be the redirector's tightest
  path.
- Crossings between ``clk`` and ``csr_clk`` carry held data qualified by a
  synchronized level request or acknowledge. The data paths are bounded by a maximum
  delay of one ``clk`` period without clock latency and are false paths for hold. The
  reason is that the data is stable for at least two ``clk`` cycles before the level
  is seen, so only the spread between its bits matters.
- Every register has a synchronous active-low reset. Data fields (window payload,
  links, tails, dispatch and buffer payloads, the active configuration) have none where
  nothing reads them before they are written. Every control bit (valid, count, pointer,
  state) is reset, except the ordering partition's per-tag done, blocked and link valid
  bits, which are cleared at the free pick before the tag can be allocated.
- Clock gates are the kit's ICG behind ``rrd_clock_gate``. The wrapper ORs the local
  reset into the enable, so the gates are open during reset and a gated register still
  resets, and its test pin is on ``scan_en``.
- Each partition has 8 scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) of ``clk``
  flops. At the top, chain i (0 to 7) runs through the top's own ``clk`` segment, then
  redirectors 0 to 3 and the ordering partition. Chain 8 holds the ``csr_clk`` flops.
  In RTL the partitions tie ``scan_out`` to 0 and leave ``scan_in`` unread. Flops are
  swapped for scan flops after the floorplan and stitched by location after global
  placement. ASAP7 scan flops give QN only, so chains invert.
- Each partition builds its own tree from one ``clk`` pin to a common insertion target.
  The top builds one tree for its own registers and the five partition clock pins,
  balanced with the latency the partition views give. SRAM clock pins hang on the
  register tree.


Floorplan
=========

Sizing method
-------------

``flow/floorplan.tcl`` sizes each partition from the cells of its netlist and its macros,
at 56% utilization and about 2:1 width to height. A flop takes 0.3645 um² (SDFHx1, after
the scan swap), every other cell 0.07 um², and the cell area grows 15% from the scan
netlist to routing (tree, repair, hold buffers). Other cells are every instance that is
not a flop or a macro, so buffers, ties and clock gates count here. A
``fakeregfile_64x64`` is 8.36 x 28.0 um (234 um²) and a ``fakeregfile_128x64``
8.36 x 33.6 um (281 um²). The core height is rounded to the 2.16 um row grid and the
width up to the 0.432 um site grid, where rows, sites and the M4 and M5 tracks repeat,
and the core has a 1.08 um margin on every side.

.. list-table:: Outlines (``make layouts``, commit abe5b9a for the ordering partition and the top, 423febf for the redirector, ``build/<level>/logs/1_floorplan.log``)
   :header-rows: 1

   * - Level
     - Flops, other cells
     - Cells + macros
     - Core at 56%
     - Core (w x h)
     - Die (w x h)
   * - Redirector
     - 2,585, 13,340
     - 2,157 + 936 um²
     - 5,525 um²
     - 106.704 x 51.840 um (2.06:1)
     - 108.864 x 54.000 um
   * - Ordering
     - 9,497, 38,475
     - 7,078 + 1,124 um²
     - 14,646 um²
     - 169.776 x 86.400 um (1.97:1)
     - 171.936 x 88.560 um
   * - Top
     - 2,000, 7,188
     - 1,417 um² and the five partitions
     - from the partitions
     - 465.696 x 166.320 um
     - 467.856 x 168.480 um

At release 1.0 the ordering partition had 9,495 flops and 44,389 other cells, 7,553 um²
with growth, a core of 15,495 um² and a die of 177.552 x 90.720 um. The rework's
netlist gives 2.16 um less height and 5.616 um less width. Its placed cells fill 64.6% of
the core after placement and 66% after routing (65% and 63% at 1.0), within the
floorplan check's 65% at placement and the layout check's 70%. Sizing from the placed
cell area at 56%, rather than from the netlist with the 15% growth, would give a core of
16,900 um², larger than release 1.0's, because the cells that the rework removed are
mostly small ones (inverters and decoder gates) and the flops, which it keeps, hold 41%
of the placed cell area. The specification's method is kept.

The top is sized from its partitions. Four redirectors in a row with three 8 um channels
and 4 um margins give 4 x 108.864 + 3 x 8 + 2 x 4 = 467.456 um, rounded up to
467.856 um. The redirector row, an 8 um channel, the ordering partition, a 4 um south
margin and a 13 um north margin give 4 + 54.000 + 8 + 88.560 + 13 = 167.560 um, rounded up
to 168.480 um (170.640 um at release 1.0). The
partitions are then placed on the grid of their own outlines, so that their pins stay on
the top's tracks, which moves the channels and margins slightly.

.. list-table:: Top arrangement (same run)
   :header-rows: 1

   * - Item
     - Figure
   * - ``u_redirector_N``
     - lower left at x = 3.888 + 117.072 N, y = 4.320 um
   * - ``u_ordering``
     - 147.744, 66.960 to 319.680, 155.520 um (centred)
   * - Channels between redirectors
     - 8.208 um
   * - Channel under the ordering partition
     - 8.640 um
   * - Margins
     - 3.888 um west and east, 4.320 um south, 12.960 um north

Channels stay within the specification's 10 um. The three channels between the
redirectors carry wires and repeaters only, which soft blockages keep free of other
logic. The channel under the ordering partition stays open, because with the strip above that
partition it is the only way between the two halves of the front end. The top's own cells (1,417 um² after growth)
fill 3.7% of the 38,714 um² of core outside the partitions. The white space follows from the
redirector row setting the width and the ordering partition the height.

These outlines are fixed at the RTL freeze, and the ordering partition's and the top's
were derived again for release 1.1. The top's north margin was widened to 13 um
in the first full pass (die height 162.000 to 170.640 um), because the ordering partition closes
M2 to M6 across the middle of the tile and the front end's east-west wires need the strip
above it as well as the channel under it (``runs/2026-12-25_first_full_pass.rst``). That strip
lies between a partition and the die edge and is not a channel between partitions.

Macros and hold room
--------------------

- Every macro has a 0.54 um halo (two rows).
- Beside each macro's pin edge a soft blockage keeps room for hold buffers, sized for
  5 BUFx2 per signal input at 50% fill. The count includes the write mask, which is tied
  high, so the room is larger than the 78 (redirector) or 80 (ordering) logic-driven
  inputs need.

.. list-table:: Hold room (same run)
   :header-rows: 1

   * - Level
     - Signal inputs per macro
     - Strip beside the pin edge
   * - Redirector
     - 142
     - 3.726 um
   * - Ordering
     - 144
     - 3.132 um

Redirector
----------

- The four SRAMs stand flush with the south core edge, in bank-group order west to east.
  The two corner SRAMs face their pins inward (bank group 0 mirrored at x = 1.080, bank
  group 3 unmirrored at x = 99.424). The two centre SRAMs stand back to back at
  x = 46.072 (bank group 1, unmirrored) and x = 54.432 (bank group 2, mirrored). Each
  pair of facing pin edges has a 36.632 um channel of standard cells between them.
- The north half holds the window and the check under the request pins.
- ``clk``, ``rst_n``, the scan ports, request, credit, refresh due, configuration, done
  tag and unknown-tag pins are on the north edge. The command lane and completion pins
  are on the south edge between the SRAMs.

Ordering
--------

- The four SRAMs stand flush with the north core edge in the same pattern, at
  x = 1.080 (pins east), 77.608 (pins west), 85.968 (pins east) and 162.496 (pins
  west), so the record reads feed the release registers beside the release pins. The
  facing pin edges are 68.168 um apart in both pairs.
- Releases leave on the north edge.
- Both allocation ports, the done tags, ``clk``, ``rst_n`` and the scan ports are on the
  south edge, facing the channel that the front end and the done repeaters use.
- The free tags of SRAMs 0 and 1 leave on the west edge and those of SRAMs 2 and 3 on
  the east edge.

Top
---

- The request, release and register pins are on the north edge, and lane N's command
  and completion pins on the south edge under redirector N.
- The north edge is split in three spans. The west 30% holds the register port
  (``csr_clk`` and ``csr_rst_n`` included), ``scan_in``, ``scan_out`` and port 0. The
  east 30% holds port 1. The middle, over the ordering partition, holds ``clk``,
  ``rst_n``, ``scan_en`` and both release ports.
- ``scan_en`` sits over the ordering partition (x = 155.7 um in this run) and not at the
  north-west with the other scan pins, to shorten its way to the five partitions.
- The pins are placed a second time beside the cells of a first global placement,
  within the same spans.
- The front end is held to no region. Every west-east top wire passes the channel under
  the ordering partition, since M7, the only free layer over a partition, runs
  north-south.
- The longest top paths are the cycle 2 path from the port queue to the dispatch
  buffers, and the done tags from the outer redirectors to the ordering partition
  (about 200 um in this run), which is why the done tags have a repeater register.
- With the port registers ahead of the hash, the top places at +71.6 ps setup slack
  (slow corner, ideal clocks), and global routing leaves 59 gcell edges one track short
  (``make place``, commit 01550d9). The run before it, with the hash at the pins, placed
  at -109.1 ps with 1,029 edges short, which is why the port registers were added.

Partition budgets
-----------------

Every partition port is registered on its own side, except the ordering partition's
allocation inputs, which feed the tail lookup and the link, tail and record writes in
the same cycle. The budgets are set in ``constraints/<level>.func.sdc``. On a port
between a partition and a top register, the top's side takes about 170 ps when it
launches (clock to output 70, one repeater and wire 60, derate 10, skew between the two
trees 30) and about 220 ps when it captures (wire 60, two gates 50, setup 50, derate 10,
skew 30).

For release 1.1 the budgets were derived again from the new outline and are unchanged.
The ordering partition is 2.8 um narrower on each side and 2.16 um lower, and its pins
keep their edges, so the top registers beside it move with its edges and the 60 ps of
wire in the derivation still holds. The pins of the top keep their spans, since the
die keeps its width, and the bump rows stay centred on the die (``scripts/power_sources.py``
places them from the die's outline). Flat timing checks the budgets across the levels.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Partition
     - Ports
     - External delay
     - Reason
   * - Redirector
     - ``req_*``, ``refresh_due``, ``cfg_*``, ``rst_n`` in, ``req_credit``, ``done_*``,
       ``unknown_tag`` out
     - 250 ps
     - top registers across the 8 um channel, with room over the 170 or 220 ps
   * - Redirector
     - ``cmd_*`` out, ``cpl_*`` in
     - 580 ps
     - the top's 470 ps port budget, 75 ps for the top's port buffer and wire, 30 ps skew
   * - Ordering
     - ``alloc*``, ``done_*``, ``rst_n`` in, ``free_*`` out
     - 250 ps
     - top registers beside the south, west and east edges
   * - Ordering
     - ``rel*`` out
     - 700 ps
     - the top's 590 ps port budget, 75 ps for the top's port buffer and wire, 30 ps skew
   * - Both
     - ``scan_in``, ``scan_out``
     - 470 ps
     - functional mode, the shift constraints give 4.0 ns
   * - Both
     - ``scan_en`` (layout constraints only)
     - 450 ps
     - timed against ``clk``, its cycle is shared between the top's distribution from the
       north edge (200 ps) and the partition's own tree


Power grid, IR drop, layers and Vt
==================================

- The partition grid has M1 and M2 rails and M5 and M6 straps, with M5 straps across
  the SRAMs' M4 supply pins. Supply pins are on M6.
- The top grid has rails and M5/M6 straps in its own rows, M7 straps over the
  partitions to reach their M6 pins, and an M8/M9 mesh fed at supply bumps on a 50 um
  pitch per rail. Each bump is given to sign-off as source points on the straps under
  its pad.
- Static IR drop is at most 3% per rail, shared as 2.5% for the top and 0.5% for each
  partition, since the drops add and the top's bump-fed mesh carries the whole tile's
  current the farthest. The SRAMs are assumed at 2 mW per ``fakeregfile_64x64`` and
  3 mW per ``fakeregfile_128x64``.
- Signals route up to M6 in the partitions and M7 at the top. M8 and M9 carry power.
- Flops, the clock tree and most logic use RVT. LVT and SLVT go only on paths that need
  them, and SLVT stays at most 25% of cells at every level.


Integration rules
=================

In short (details and reasons in *Queich-RRD integration rules*):

- ``rst_n`` is asserted together with the schedulers' reset.
- Each scheduler queue holds at least ``WINDOW_DEPTH`` + 1 commands (49).
- ``REFRESH_DURATION`` is at least the scheduler's own per-bank refresh time.
- The scheduler issues a bank's commands and its REFpb in lane order, with at least
  ``REFRESH_LEAD`` cycles without a command to the bank before its REFpb, or the
  erratum's own figure where that is larger.
- Every non-refresh command's tag returns exactly once on its own lane's ``cplN``, and
  ``cplN_refresh`` pulses once per REFpb issued.
- Each reset lasts at least the minimum length above, with both clocks running.
- Neighbours meet the port budgets, driver and load of *Queich-RRD interface*.


Refresh lead ECO
================

The refresh lead (*Refresh lead* above) came after the freeze and is taken as an ECO on
the routed redirector database. The frozen RTL, testbench, constraints and flow scripts
stay as they are, so that make still rebuilds the frozen database.

RTL change
----------

The change has two parts in ``rrd_redirector_refresh.sv``, both at register inputs.
The next bank's duration counter loads 1 in the cycle of its choice and in every cycle
while the bank is held, as long as no earlier REFpb waits::

   if (((choose & (choice == BANK_BITS'(b))) | (next_valid & (next_bank == BANK_BITS'(b)))) & ~wait_valid)
     duration[b] <= DURATION_BITS'(1);

While a REFpb waits, the lead counter loads ``REFRESH_LEAD`` + 1, after the choice and
count-down terms, so that it wins over both::

   if (wait_valid)
     lead <= LEAD_BITS'(REFRESH_LEAD + 1);

Without the ``~wait_valid`` term, a bank chosen behind a waiting REFpb is closed for
the whole wait, which has no bound (case L6). Without the second part, its lead counts
down during the wait, and the REFpb can be granted as the wait ends, one cycle after a
command to the bank on the lane (case L10). ``LEAD_BITS`` already holds
``REFRESH_LEAD`` + 1.

``closed`` (``wait_valid`` with ``wait_bank``, or a counter above 0) is unchanged, and
it already makes a checked request of the bank defer (``defer`` in
``rrd_redirector.sv``) and its drains ineligible (``eligible`` in
``rrd_redirector_queue.sv``), so nothing else changes. The bank is closed from the cycle
after the first cycle of its lead, as *Closed banks* gives. It is also no refresh
candidate then. No choice is made while ``next_valid`` is high, and the smallest-queue
result is taken only if it is still a candidate, so its one effect there is the earlier
forced choice after a grant (*Refresh lead*).

The change sits in the counters, which are registers, so that the layout ECO touches
the frozen netlist only at the counters' data pins and clock-gate enables. The same
behaviour written as a term in ``closed`` would reach the defer, drain-pick and
candidate logic, where synthesis has merged ``closed`` into larger gates, and the
netlist would have no single point to change. At the ports the two forms are the same.

The change is kept as ``eco/refresh_lead_rtl.patch``, and ``eco/eco.mk`` builds from it:

- ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and the model cases to
  ``build/eco/src/`` and applies every ``eco/*.patch`` there in name order, testbench
  patches included. A patch that does not apply exactly (no fuzz) stops it. The copy is
  redone when the content of an input or a patch changes, or a file comes or goes.
- ``designs/rrd_redirector_eco.json`` and ``design_eco.json`` are the frozen
  descriptions with their RTL, testbench and model read from ``build/eco/src/``. They are
  generated by ``eco/design_copy.py`` and committed.
- ``make synth-eco`` synthesizes the patched redirector into
  ``build/eco/rrd_redirector/synth.v`` with the frozen recipe (script, options and
  functional constraints), for the equivalence proof of the ECO'd layout.
- ``make bench-eco`` runs the bench, coverage and mutants of
  ``signoff/rrd_redirector_eco.toml`` on the patched RTL.

The testbench reads the model cases from ``tests/cases/`` at the project root, not from
the copy. The reference model gains the lead rule (``REFRESH_LEAD`` and
``lead_violations`` in ``model/rrd_model.py``) in place and not in the patch, because its
order predictions are unchanged and ``model/make_cases.py`` writes byte-identical cases
with it.

Results on the patched RTL
--------------------------

.. list-table:: Frozen and patched redirector
   :header-rows: 1

   * - Figure
     - Frozen (d9408ff)
     - Patched
   * - Cells after synthesis (flops, clock gates)
     - 15,925 (2,585, 105)
     - 15,784 (2,585, 105)
   * - Synthesis area estimate
     - 3,035.4 um²
     - 3,028.7 um²
   * - Bench runs passing
     - 12 of 12
     - 12 of 12, the refresh run with ``refresh_lead``
   * - Lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``requests_per_kcycle``, ``releases_per_kcycle``, ``pass_latency_cycles``
     - 1,950, 1,907, 6
     - 1,955, 1,913, 6

The frozen figures are from the whole sign-off run of the frozen database, and the
patched ones from ``make synth-eco`` and ``make bench-eco`` on the final patches (RTL and
testbench). The register records of the frozen and the patched synthesis are identical,
and so are the counts of clock gates, buffers and ties, so the 141 fewer cells are all in
the combinational logic. An earlier ``make bench-eco`` on a busy machine, on an earlier
form of the change, counted one control mutant (the reset term of a window entry's
clock-gate enable) as a survivor because its proof did not finish in time.

The redirector pipeline model follows the final change. A bank chosen behind a waiting
REFpb stays open with its lead held, and the next bank is closed from the cycle after
the first cycle of its lead. It passes (``make model``, 8,685,658 states, and 259,670 at
queue depth 1, where a request in the lead meets a full queue). Copies without the
closure, without the wait term of the counter hold, and without the held lead fail, and
their counterexamples are cases L1, L6 and L10 below.

The frozen bench does not test the lead: it passed on the frozen and the patched RTL
alike. The lead's tests are the testbench patch ``eco/refresh_lead_tb.patch``. Every run
checks that no command reaches a bank in the 4 cycles before its REFpb and that a REFpb
follows the previous ``cpl_refresh`` by 9 cycles or more, and the run ``refresh_lead``,
joined to the refresh run because the bench holds at most 12 runs, covers cases L1 to
L10. On the frozen RTL, 10 of the 12 runs and every lead case fail. The new runs also
catch the two mutants that the frozen bench left alive.

Cases for the testbench
-----------------------

L1, L6 and L10 are counterexamples that the redirector pipeline model gives for the
frozen form and for two incomplete forms of the change (``formal/murphi/README.rst``).
Cycle t is the choice of bank b, s the first cycle of its lead, r the cycle of its REFpb
on ``cmd_*`` and k' the pin cycle of the previous REFpb's ``cpl_refresh``. The cycles
are partition cycles as in *Refresh lead* (a request at the check in cycle c was
accepted at the port in c-4 or earlier).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Case
     - Set-up
     - Outcome
   * - L1
     - b idle and chosen in t with no REFpb waiting, a request of b at the check in t+1
     - deferred in t+1, on ``cmd_*`` only after b reopens (k + ``REFRESH_DURATION`` + 4
       or later). The frozen design grants it in t+1 and puts it on the lane in t+3,
       four cycles before the REFpb.
   * - L2
     - b idle and chosen in t with no REFpb waiting, a request of b at the check in t
     - granted in t, on ``cmd_*`` in t+2, REFpb of b in t+7
   * - L3
     - forced choice of b in t while a drain of b is picked in t, once passing and once
       hitting a window entry
     - a pass is on ``cmd_*`` in t+2. A hit rewinds in t+1 and the entry issues after b
       reopens and the hit entry completes, in order.
   * - L4
     - b's queue full (16, and 15 with a drain of b in its compare cycle) when a request
       of b reaches the check in the lead
     - the head stalls and ``req_credit`` stops, so with traffic behind it both ports'
       ready fall. After b reopens it drains, the head is deferred once the queue has
       room, and traffic resumes. Nothing is lost or reordered.
   * - L5
     - a write and then a read of one address of b, both checked in the lead
     - both deferred in acceptance order. After b reopens the write issues first, and
       the read issues only after the write's completion (it rewinds if it is drained
       while the write is in flight). They are never in flight together.
   * - L6
     - b chosen in t while the previous REFpb of the lane waits, a request of b at the
       check in every cycle from t+1 to k'+3
     - b stays open until k'+2, so the requests checked up to k'+2 are granted (the last
       on ``cmd_*`` in k'+4 = r-5), and the one checked in k'+3 is deferred. REFpb of b on
       ``cmd_*`` in k'+9, b closed from k'+3 = r-6. A counter hold without the
       ``~wait_valid`` term closes b from t+1 for the whole wait.
   * - L7
     - refreshes postponed to ``cfg_postpone_limit``, further due pulses in the lead, no
       idle bank
     - the next bank does not change. After its grant in g, the next forced choice can
       come in g+1 within a round, and in g+3 at the earliest after the grant that ends
       a round.
   * - L8
     - b the only bank that can drain, chosen in t with no REFpb waiting, once with the
       starvation count at ``DRAIN_STARVE_LIMIT`` in t and once one below it with a
       checked request in t
     - at the limit, b's drain takes the slot of t (on ``cmd_*`` in t+2 if its compare
       passes) and the count clears. One below, the checked request takes the slot, the
       count reaches the limit in t+1 and stays there while b is closed, and b's drains
       resume after it reopens.
   * - L9
     - uncontended requests to banks neither closed nor next, and to b checked from r-6
       on
     - the first reach the lane 6 cycles after acceptance (at most 7). The second wait
       for b to reopen and do not count toward the bound.
   * - L10
     - b chosen in t, at least 4 cycles before the previous REFpb's wait ends, a request
       of b at the check in k'+1
     - granted, on ``cmd_*`` in k'+3 = r-6. REFpb of b in k'+9. A lead counter that
       counts down during the wait grants the REFpb in k'+2 and puts it on ``cmd_*`` in
       k'+4, one cycle after the command.


1 GHz speed grade
=================

The grade is the same tile closed with the main clock at 1.000 ns at SS, 0.63 V, 100 C,
for stacks run at 8 Gbps. It keeps release 1.1's function, outlines and pins at every level,
so that it replaces 1.1 in the chip floorplan. The redirector is built from the ECO's patched
sources, so the refresh lead is in its RTL and the grade has no ECO stage. The ordering
partition and the top use the 1.1 RTL with one grade parameter set (*Grade parameter*).

Every other target holds as written: hold at FF, uncertainty of 35 ps (setup) and 10 ps
(hold), the constraints' derates, the tile's port delays in picoseconds as at 850 MHz, the
register port at 40% of 10 ns, scan shift at 100 MHz, full scan and clock gating, SLVT at
most 25% of cells at every level, the layers and channels, a latency of at most 7 cycles,
two requests and two releases a cycle, back-to-back drain, flat timing across both levels,
and static IR drop of at most 3% per rail, shared as 2.5% for the top and 0.5% for each
partition. The SRAMs' assumed power scales with the clock, to 2.353 mW per
``fakeregfile_64x64`` and 3.529 mW per ``fakeregfile_128x64``. Logic power comes from the
bench's workload run at 1 GHz. A partition's placed utilization must lie within 53 to 70%
(``make check-layout``). The 56% of *Sizing method* is the design point that sized the
outlines, which the grade keeps.

``REFRESH_DURATION`` and ``REFRESH_INTERVAL`` count ``clk`` cycles, so their reset values
(136 and 207) are 850 MHz figures. The grade's software programs both in 1 ns cycles before
traffic (*Integration rules*). The refresh lead of ``REFRESH_LEAD`` = 4 cycles lasts 4.0 ns
(4.7 ns at 850 MHz).

Levels and build
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Design file
     - Outline (um)
     - Drop-in for
   * - ``rrd_redirector_g1000``
     - ``designs/rrd_redirector_g1000.json`` (patched sources)
     - 108.864 x 54.000
     - the ECO'd redirector of release 1.1
   * - ``rrd_ordering_g1000``
     - ``designs/rrd_ordering_g1000.json``
     - 171.936 x 88.560
     - the ordering partition of release 1.1
   * - ``queich_rrd_g1000``
     - ``designs/queich_rrd_g1000.json`` (patched redirector)
     - 467.856 x 168.480
     - the tile of release 1.1

``make GRADE=g1000`` builds the grade under ``build/g1000`` from ``constraints/g1000``,
``flow/settings/g1000`` and the grade's design files, which ``scripts/grade_design.py``
writes from the released ones with the main clock, the constraints and the grade package
changed. The partitions' floorplans take the released outline from their settings, and
every level places each signal pin with the layer and shape that it has in the released
layout's DEF, so the drop-in does not depend on the placer. Sign-off's ``[frozen]`` check
holds pins, pin order and outline against the released final layouts.

Grade parameter
---------------

``rrd_grade_pkg::PREFIX_PICK`` selects the form of the ordering partition's 128-entry
lowest-set-bit picks (the head pickers and the free supply). At its released setting (0,
``rtl/rrd_grade_pkg.sv``) they keep the cascade form, and the released netlists synthesize
byte for byte as at 1.1. The grade's design files take ``rtl/g1000/rrd_grade_pkg.sv`` (1),
which selects ``rrd_lsb_pick_prefix``: a Sklansky prefix OR, seven levels of 64 OR2 gates
for 128 entries. A Kogge-Stone form of the same depth took twice the gates and 2,429 more
cells in the partition (51,299 against 48,870 synthesized), which the fixed outline could
not spare. Both forms give the same grant for every request, which ``make picker`` proves
at widths 16, 48 and 128. The change moves no register and no cycle, so the pipeline
models, the bench's figures and the latency are those of 1.1.

Budgets at 1 GHz
----------------

The top's side of a partition port is the same in picoseconds as at 850 MHz, since the top
registers, repeaters and wires beside the partitions do not change, and the tile's port
delays are not scaled. The period that is lost comes out of each partition's own share.
External delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival``), so the partition's own insertion is inside the budget.

The allocation inputs are the one class of partition ports that is not registered on its
own side (*Partition budgets*). In release 1.1 the top's side of that path
(``u_front_end.alloc0_id`` to ``u_ordering/alloc0_id``) took 211 ps after its register's
clock (clock to output 94 ps, three repeaters 117 ps), with room to spare. For the grade the
allocation inputs get 200 ps: the top's 170 ps of the derivation and 30 ps of room. The top
must launch them from registers beside the partition's edge.

.. list-table:: Partition port budgets of the grade
   :header-rows: 1

   * - Partition
     - Ports
     - External delay
     - Left inside at 1.000 ns
   * - Redirector
     - ``req_*``, ``refresh_due``, ``cfg_*``, ``rst_n`` in, ``req_credit``, ``done_*``,
       ``unknown_tag`` out
     - 250 ps
     - 715 ps (891 ps at 850 MHz)
   * - Redirector
     - ``cmd_*`` out, ``cpl_*`` in
     - 580 ps
     - 385 ps (561 ps)
   * - Ordering
     - ``alloc*`` in
     - 200 ps
     - 765 ps (891 ps at 250 ps)
   * - Ordering
     - ``done_*``, ``rst_n`` in, ``free_*`` out
     - 250 ps
     - 715 ps (891 ps)
   * - Ordering
     - ``rel*`` out
     - 700 ps
     - 265 ps (441 ps)
   * - Both
     - ``scan_in``, ``scan_out``
     - 400 ps in functional mode, 4.0 ns in shift mode
     - 565 ps in functional mode

The raw resets and the crossings between ``clk`` and ``csr_clk`` are bounded to one main
period, 1,000 ps. A held word is loaded only while the synchronized request is high, which is
the second ``clk`` edge after the level, so one period bounds its skew against the level.
The minimum reset length is given in ``csr_clk`` periods and does not change.

Worst paths by class
--------------------

Each level was first synthesized at 1.000 ns with the product's recipe, only the clock
changed, and placed on the 1.1 floorplan (placement, estimated wires, ideal clocks). The
classes are those of ``scripts/path_classes.json``, and ``make path-classes-LEVEL`` prints
them.

.. list-table:: Worst setup slack by class at placement, product recipe (ps; failing ends)
   :header-rows: 1

   * - Level
     - Class
     - Worst slack
     - Worst path
   * - Redirector
     - SRAM read to window compare
     - +62.0 (0)
     - ``rdata_out`` to ``u_window.blocking``
   * - Redirector
     - window compare
     - +46.6 (0)
     - ``entry_bank`` to ``u_queue.count``
   * - Redirector
     - drain pick and pointer loop
     - +46.4 (0)
     - ``u_refresh.duration`` to ``u_queue.drain_above_q``
   * - Redirector
     - dispatch
     - +59.9 (0)
     - ``issue`` to ``u_queue.count``
   * - Redirector
     - SRAM address and data
     - +67.0 (0)
     - ``buffer`` to ``waddr_in``
   * - Redirector
     - partition ports
     - over +100 (0)
     - none within 100 ps
   * - Ordering
     - free supply pick
     - -164.1 (10)
     - ``in_use`` to ``u_offer.offer_index``
   * - Ordering
     - head pickers
     - -152.0 (64)
     - ``blocked`` to ``u_head.head_link``
   * - Ordering
     - ordering chain
     - -133.0 (46)
     - ``chain_b_decoded`` to ``chain_b_decoded``
   * - Ordering
     - allocation inputs (link, tail and record writes)
     - -85.8 (3,492)
     - ``alloc0_id`` to ``blocked``
   * - Ordering
     - SRAM address and data
     - +10.0 (0)
     - ``alloc0_tag`` to ``waddr_in``
   * - Ordering
     - release outputs
     - +46.9 (0)
     - ``rel0_tag`` register to its port

The free supply pick and the head pickers are 128-entry lowest-set-bit picks and their
encoders. Synthesis maps the cascade form (``rrd_lsb_pick_cascade``) to chains of up to 16
wide AND gates, which take about 0.9 ns alone. The chain is a one-hot read of b's link
among 512 tags, then a read of the link behind that, about 27 gates in one cycle. The
allocation inputs feed the 512-entry decode of the link, tail and ``blocked`` writes in
the cycle they arrive.

Closing the ordering partition
------------------------------

The redirector closes at 1 GHz with the product's flow and settings, on the released outline
and pins. The ordering partition did not close by physical means on the 1.1 RTL. Each attempt
below was judged at placement, and every row gives its SLVT share, because the 25% limit is
not traded for frequency.

.. list-table:: Ordering partition at placement, 1.000 ns
   :header-rows: 1

   * - Run
     - Worst slack
     - SLVT
     - Utilization
   * - product recipe, clock only
     - -164.1 ps
     - 16.9%
     - 66.3%
   * - 1: repair at high effort, up to 20% of area for 1% of period
     - -56.6 ps
     - 30.6%
     - 66.6%
   * - 1 with synthesis at effort 3
     - -56.1 ps
     - 22.4%
     - 65.6%
   * - 1 with synthesis for speed
     - -71.0 ps
     - 29.7%
     - 66.9%
   * - 2: as 1, LVT and SLVT scan flops
     - -69.8 ps
     - 26.2%
     - 66.5%
   * - 2 without SLVT cells in the layout
     - -120.3 ps
     - 1.5%
     - 68.3%
   * - 3: as 1, SLVT only in a second repair of the paths that still fail
     - -53.9 ps
     - 28.3%
     - 66.8%
   * - 3 with SLVT barred in synthesis too
     - -52.3 ps
     - 15.4%
     - 66.9%

After run 3 the classes stood at -53.9 ps (head pickers), -51.8 ps (chain), -46.6 ps (free
supply pick) and -34.3 ps (allocation inputs, 2,821 failing ends). No physical means closed
the pickers, so the grade takes the prefix form (*Grade parameter*). With it, the chain and
the allocation inputs were the classes left:

.. list-table:: Ordering partition at placement with the prefix form, 1.000 ns
   :header-rows: 1

   * - Run
     - Worst slack
     - SLVT
     - Utilization
   * - as 3, prefix form
     - -53.5 ps (chain -51.8, allocation inputs -53.5, head pickers -21.4, free supply +38.1)
     - 14.6%
     - 67.5%
   * - as above, allocation inputs at 200 ps
     - -81.5 ps (chain)
     - not measured
     - not measured
   * - as above, scan flops of every threshold
     - +6.9 ps (every class met)
     - 26.4%
     - 67.5%
   * - as above, SLVT cells with 15 ps or more taken back to LVT to a 24% share
     - +6.5 ps
     - 23.9%
     - 67.5%

The chain's worst path starts and ends at ``chain_b_decoded`` flops, so a faster flop at both
ends is worth twice its gain, and the last row keeps the SLVT limit with every class met at
placement. The flow (``flow/vt_share.tcl``) takes the share back after the repairs at
placement, after the clock tree and at global routing.

The runs above used repair at high effort with 20% of area for 1% of period. The closing
recipe keeps high effort at the tool's default price, which gave the same placed slack,
keeps every port's own buffer (sign-off's ``port_buffers`` found one taken into rebuilt
logic), and takes the Sklansky form:

.. list-table:: Closing recipe of the grade's ordering partition, routed (flow figures)
   :header-rows: 1

   * - Figure
     - 1 GHz grade
     - Release 1.1 at 850 MHz
   * - Synthesized cells
     - 48,870
     - 47,972
   * - Standard cells after routing
     - 56,870
     - 53,474
   * - Setup at SS, hold at FF
     - +14.3 ps, +13.9 ps
     - +58.0 ps, +11.1 ps (sign-off)
   * - SLVT, LVT
     - 23.6%, 27.5%
     - 8.7%, not listed
   * - Utilization
     - 67.6%
     - 65.2%
   * - Detailed-route violations
     - 0
     - 0

Closing the tile
----------------

At placement with ideal clocks, every class of the grade's tile met its clock:

.. list-table:: Worst setup slack by class at the tile's placement, ideal clocks (ps; failing ends)
   :header-rows: 1

   * - Class
     - Worst slack
     - Worst path
   * - into the partitions
     - +67.2 (0)
     - ``u_front_end.alloc1_id`` to ``u_ordering/alloc1_id``
   * - out of the partitions
     - +162.2 (0)
     - ``u_ordering/rel0_valid`` to ``rel0_valid``
   * - tile inputs
     - +170.1 (0)
     - ``req0_data`` to ``u_front_end.u_queue.port_word``
   * - tile outputs
     - +94.8 (0)
     - ``ready_register`` to ``req1_ready``
   * - front end dispatch
     - +78.3 (0)
     - ``head_key`` to ``u_lane.tail``
   * - crossings
     - over +200 (0)
     - none within 200 ps

With the tree built, the tile missed by 54 ps at global routing on the allocation class.
The tree balances the top's registers to the partitions' latest clock sinks, which the
partition views give as the clock's latest path (the ordering partition's SRAM clock pins,
about 60 ps after its registers' mean), so the front end's allocation registers are clocked
later than the mean arrival from which the budget counts. Their path also took 209 ps of
clock to output and repeaters to reach the ordering partition. After routing, hold buffers
at FF on the release outputs took 35 ps of their setup as well.

Three runs were made at the tile:

- high repair effort at the tile: timing met at global routing, but its placement left
  526 congested routing edges in the channel under the ordering partition, and detailed
  routing stopped (GRT-0116),
- no hold margin: the release outputs still missed by 35.5 ps after the routed repair,
- the register that alone drives each of the ordering partition's unregistered inputs
  moved beside its pin after global placement (``partition_input_registers``): 54 of the
  56 allocation inputs are driven so, and the long wire falls before the register, in the
  front end's own cycle. The tile met setup after the tree (+16.4 ps). After detailed
  routing the release outputs missed by up to 136.7 ps behind the hold buffers of global
  routing, and the routed repair closed the tile at +12.3 ps setup and +9.8 ps hold (flow
  figures).

That last run kept the product's step that places the tile's pins again beside the cells
of a first placement (``pins_follow_cells``), which moved 104 of the released pins, so its
sign-off run failed ``[frozen]`` on pins and pin order. With the released pins held
through placement, the timing at placement was the same (+62.8 ps), but global routing
left 1,289 overflowing tracks in the channel under the ordering partition, near
(184.7, 62.7) um, and stopped (GRT-0116).

The channel is 8.64 um high between the redirector row and the ordering partition. Over
both partitions only M7 is open, so every east-west wire of the front end runs in it or in
the margins. The nets over the worst spot were short nets of the front end's own logic
(452 of 473 crossing x = 187 um had no partition pin), placed at up to 56% density beside
the second redirector's ``req_tag`` pins (x 180 to 188 um). Placement's own estimate showed
the same spot at 148% of what detailed routing can fill. Without the input registers the
spot stayed at 146%, so the registers were not its cause.

The grade's tile therefore caps the cell density in that channel (``density_limits``, x
112.8 to 355.1 um, y 58.32 to 66.96 um, 40%) during global placement. The cap is a
placement blockage with a density limit that is removed again before legalization, which
keeps the taps under it. Global routing then ended with no overflow (tightest spot 96%),
detailed routing with no violation, and the routed repair met setup at +10.5 ps and hold
at +12.1 ps (flow figures), with every pin at its released place.

Mutants at the tile
-------------------

Sign-off's draw at the tile moved with the grade parameter: the pick mutants now fall on
other instances and bits (21 was ``u_pick0.u_whole.u_pick.request[3]`` at 1.1 and is
``u_pick1.u_upper.g_cascade.u_pick.request[0]`` now), and the locked bench misses some of
the new draw. At the product tile it misses 3, 21 and 29. Two more, 8 and 10, were proved
to change no output in two runs but left undecided in a CI run that shared the machine. At the grade's tile it misses 9, 15, 22, 30 and
31 of the 30 and 91, 98, 102 and 107 of the control 20, which gives 25 of 30 (at least 26
needed).

The directed tile bench (``tb/queich_rrd_directed_tb.sv``) answers them. It drives the tile
only through its ports and checks the rules of this specification:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Mutants caught (product / grade)
   * - ``first_pair``
     - the first allocation after reset is two requests of one ID, so the younger takes
       SRAM 0 (tag 0) and the older SRAM 1 (tag 128)
     - 21 / 22
   * - ``drain_pick``
     - two banks of one lane drain in turn from the rotating start
     - - / 15
   * - ``drain_pass``
     - a request to an idle bank reaches its lane in 6 cycles during another bank's drain
     - 103 / 107
   * - ``head_low``, ``head_high``
     - with up to about 120 tags of one SRAM held, two tags made releasable together leave
       lowest first, and an ID's lone tag releases the ID's next request
     - 3, 29 / 9, 30, 31, 91
   * - ``reset_refresh``
     - a reset that reaches a lane while a REFpb is on its way leaves no ``cmd_refresh``
       without ``cmd_valid``
     - 98 / 102

With it, the product's tile catches 30 of 30 and 20 of 20, and the grade's 30 of 30 and
19 of 20 (``--only`` runs of commit c77c5c2's files). The one left, 98 at the grade
(``late_tag[0]`` held at its reset value), changes no output: ``late_tag[0]`` is read only
while ``late_valid[0]`` is set, and the cycle that sets it also loads ``late_tag[0]``. One
``--only`` run at the product proved the same mutant (94 there) equivalent, and other runs
left it a survivor.

Sign-off counts an extra bench for coverage and mutants but not under the release bars, and
the locked bench takes no new test. Under the release bars the grade's tile rested on the
locked bench alone at 25 of 30. Its run ``+test=refresh,refresh_lead`` therefore runs the
locked bench's ``order`` test after the two it lists (``+test=refresh,refresh_lead,order``,
set by ``GRADE_BENCH_EXTEND_queich_rrd_g1000`` in the Makefile and written into
``designs/queich_rrd_g1000.json`` by ``scripts/grade_design.py``). A run that lists tests
starts each with a phase of its own, so the run's own part is cycle for cycle as before. The
order test there meets queues and tag SRAMs in another state than in its own run, and
catches 15 (the third redirector's upper bank pick) and 22 (the first tag picker's lowest
request), from all ones and from three random starts; the run passes unmutated in 4.4 s.
The choice came from runs of sign-off's mutated bench of the grade's record run against
the five mutants: ten tests at seeds 1 to 20 as runs of their own (970 runs) and one or two
tests appended to the listed run (405 runs). Runs of their own at ``limits`` with seed 4
and ``order`` with seeds 12 and 17 caught 9 or 22, but sign-off allows twelve runs and the
tile has twelve. Appending ``drain,limits,order`` catches 9 and 22 instead; no appended list
tried caught 9 and 15 together, and none caught 30 or 31. With the extended run the locked
bench catches 27 of the grade tile's 30 (``--only`` run and release run of a6d036d), and the
product's configuration is unchanged. The
product's tile reaches 27 of 30 there when the proofs of 8 and 10 finish, as they did in
release 1.1's runs.

Some checks of the directed bench are tighter than ``doc/interface.rst``: ``drain_pass``
asks for exactly the pipeline's 6 cycles rather than the bound of 7, the head runs fix the
release order across IDs of one SRAM, ``first_pair`` takes the tag pick to start at SRAM 0
after reset, and ``reset_refresh`` assumes the reset pipeline's depth (rst_n 4 to 6 cycles
ahead of the REFpb). A change of these details needs the bench changed with it.
