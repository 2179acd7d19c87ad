=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. R1 to R15
are the faults that review showed, and C1 to C5 the cases of a second review, each of
which held for the plan. M1 is a fault that the Murphi pipeline models
(``formal/murphi``, ``make model``) found in the design rules. The fixes are in the
specification. A run marked planned does not exist yet. The bench runs are
``workload``, ``order``, ``hazard``, ``refresh``, ``drain``, ``limits``, ``reset``,
``reset_transfer`` and ``model_case`` (``make bench``). Every bench run carries the
scoreboard (each accepted request issues and releases exactly once, per-ID order) and
the lane assertions (no two commands to one address with a write in flight together, no
command to a closed bank, scheduler queue never above ``WINDOW_DEPTH`` + 1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The window was written when a command left. A write then a read of one address
       on an idle bank, one cycle apart, let the read pass while the write sat in the
       issue register.
     - serious
     - The window entry is allocated when the slot is granted.
     - ``hazard`` (0 to 3 cycles apart)
   * - R2
     - Drained entries were not compared with the window. A write and a read of one
       address deferred behind a refresh drained back to back and were in flight
       together.
     - serious
     - Every drained entry is compared with the window. On a hit it goes back to its
       queue (the rewind of C1, which replaced the first fix's hold register).
     - ``hazard``
   * - R3
     - A drain advanced its queue before its slot was known. A REFpb or a filling
       window took the slot and the entry was lost, so its ID never released again.
     - serious
     - The slot is granted one cycle ahead, and a drain is picked only with the slot and
       a free window entry.
     - ``redirector_pipeline`` (``make model``), ``drain``
   * - R4
     - A request checked in cycle c left at c+2, after its bank's REFpb took the slot at
       c+1, into a bank under refresh.
     - serious
     - Slots leave in grant order, and the bank is closed for the check and the drain
       from the REFpb's grant.
     - ``drain`` (a request in each cycle around the REFpb)
   * - R5
     - Links in the tag SRAMs needed up to four writes a cycle on one write port when
       two tails sat in one SRAM.
     - serious
     - Links and the tail table are flops. Each record is written once, at allocation.
     - ``order``, first synthesis cell count
   * - R6
     - One ID released at most every other cycle, because its successor came from the
       record read, so a one-ID stream ran at half rate.
     - serious
     - Links in flops, the second release may take the first's successor, and
       consecutive tags of one ID sit in different SRAMs.
     - ``workload``, one-ID phase of ``workload``
   * - R7
     - Ports took transfers while their logic was in reset, and after ``rst_n`` alone
       the register port acknowledged a write that was never loaded.
     - serious
     - Ready and ``csr_ack`` are low while either reset is asserted. Each reset is
       synchronized into the other domain, and crossing ends are reset while either is.
     - ``reset``, ``reset_transfer``
   * - R8
     - Gated registers missed the synchronous reset, so window valid bits survived reset
       as phantom entries, and were X from power-up.
     - serious
     - The clock-gate wrapper ORs the reset into the enable.
     - ``reset``, planned: four-state simulation
   * - R9
     - The ordering partition did not fit its first outline. Its flops alone needed
       almost all of the cell area planned.
     - serious
     - Sizing from flops, other cells and 15% growth, derived again from the first
       synthesis: ordering 177.6 x 90.7 um, top 467.9 x 162.0 um (``make place``,
       commit 37e3d81).
     - first synthesis area report (``runs/2026-12-25_first_synthesis.rst``), floorplan check (``make check-floorplan``)
   * - R10
     - The tail clear lands a cycle after the release, so an allocation in between
       linked behind a released tag and stayed blocked.
     - minor
     - A tail counts as live only if it was not released in this cycle or the previous
       one. The tail clear lands at the end of r+2 for a release picked in r, and an
       allocation in that cycle wins over it.
     - ``ordering_pipeline`` (``make model``), ``order``
   * - R11
     - Two requests of one ID on different ports could be allocated out of order when
       the older one's lane was full.
     - minor
     - Allocation in acceptance order, and both ports stall together.
     - ``order``
   * - R12
     - ``rst_n`` alone left refresh debt and old completions outside the tile, and an old
       completion could release a reused tag early.
     - minor
     - Integration rule that ``rst_n`` goes with the schedulers' reset. An unknown
       completion is dropped and sets ``STATUS``.
     - ``limits``
   * - R13
     - The scheduler queue did not count a REFpb, so a forced refresh with a full window
       needed one entry more.
     - minor
     - Integration rule of a queue of ``WINDOW_DEPTH`` + 1, with one REFpb outstanding
       per lane (C3).
     - scheduler model assertion in every run, ``refresh``
   * - R14
     - ``csr_rst_n`` alone sent the reset hash across while requests of the old hash were
       in flight.
     - minor
     - ``csr_rst_n`` alone no longer changes the active configuration (C5).
     - ``reset``
   * - R15
     - The IR split gave the top too small a share, while the bump-fed top mesh carries
       most of the drop.
     - minor
     - 2.5% for the top and 0.5% for each partition, with the bumps given to sign-off as
       source points.
     - planned: static IR in sign-off at every level
   * - C1
     - A read, a write and a read of one address drain back to back from one bank. The
       write hits the first read and is held, but the second read was already picked,
       meets only the first read and overtakes the write. With a busy hold register the
       second read, or another bank's drain, was lost.
     - serious
     - No hold register. A drained entry that hits goes back to its slot (head and
       count rewound), a same-bank drain picked behind it is cancelled, and its window
       entry is freed.
     - ``redirector_pipeline_tags3`` (``make model``), ``hazard``
   * - C2
     - A bank's only entry, a write, is picked, and in the next cycle a read of the same
       address is checked. The queue is empty and the write's address is not yet in the
       window, so the read passes.
     - serious
     - The check defers a request while a drain of its bank is in flight, and the queue
       counts the drained slot as used until the compare.
     - ``hazard``
   * - C3
     - REFpb commands were not tracked. A forced REFpb waiting on a busy bank, followed
       by more REFpbs a few cycles apart, overflowed a scheduler queue sized for the
       window plus one, and the duration counted from the grant could reopen the bank
       early.
     - serious
     - ``cplN_refresh`` marks each REFpb's issue. No REFpb is granted while the previous
       one waits, and the duration counts from the pulse, with the bank closed from the
       grant.
     - ``refresh``, scheduler model assertion
   * - C4
     - A deferred request waited without bound while a steady stream of passing requests
       took every slot and every freed window entry, blocking its AXI ID.
     - serious
     - After ``DRAIN_STARVE_LIMIT`` (8) slots lost by a waiting drain, the drain
       outranks the checked request for one slot. The rotating pick covers every bank.
     - ``drain``
   * - C5
     - ``csr_rst_n`` alone in mid-traffic brought back the reset masks, which then
       became active and remapped live addresses, with no error.
     - serious
     - The active configuration lives in the ``clk`` domain and survives ``csr_rst_n``.
       The register side reloads from it, and the hash changes only on a commit.
     - ``reset`` (reads after the reset return the written data)
   * - M1
     - A bank queue's full test did not count a drain in flight. A request checked in the
       compare cycle of a drain of its bank saw the count after the pick and was
       deferred, and the drain then hit the window and rewound. The queue went over its
       depth, and at depth 16 the deferred request overwrote the slot the rewind
       returned to, so the drained request was lost. Found by the redirector pipeline
       model at queue depth 1.
     - serious
     - A bank queue counts as full at 16 entries, or at 15 while a drain of that bank is
       in flight.
     - ``redirector_pipeline_queue1`` (``make model``), which passes with the rule.
       ``limits`` fills a bank queue, planned: a rewind at a full queue in the bench.


Refresh lead
============

The refresh lead, taken as an ECO after the freeze, got the same kind of review from the
requirements, the specification and the interface alone. E1 to E11 are its findings.
The fixes are in the specification, the interface, the integration rules and the final
RTL change (``eco/refresh_lead_rtl.patch``). The lead's own bench runs are the
testbench patch ``eco/refresh_lead_tb.patch``, run as ``refresh_lead`` together with the
refresh run on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - A command to b granted in the cycle of b's choice waits in the scheduler's queue
       (49 deep), and the scheduler may issue it to the bank just before the REFpb. The
       lead held on the lane does not reach the bank.
     - high
     - Integration rule: the scheduler issues a bank's commands and its REFpb in lane
       order, with at least ``REFRESH_LEAD`` cycles without a command to the bank before
       its REFpb, or the erratum's figure where larger. The redirector sees only the
       lane, and the command timing at the bank is the scheduler's. Granting the REFpb
       only after the bank's commands complete was not taken, because it changes the
       REFpb timing and the refresh budget and moves the change out of the counters'
       inputs.
     - open: the rule binds the scheduler, and no test of ours checks it
   * - E2
     - b chosen while the previous REFpb waits (L6) was closed from the choice for the
       whole wait, 62 cycles in the worked case, so the exclusion from the 7-cycle bound
       had no limit.
     - high
     - RTL: the counter hold waits until no REFpb waits, and the lead counter loads
       ``REFRESH_LEAD`` + 1 while one waits. The lead starts once none waits, and the bank
       is closed from r-6 in every case (cases L6 and L10).
     - ``redirector_pipeline`` (``make model``), whose copies without either part fail
       (L6, L10); bench ``refresh_lead`` (``lead_forced``: L6, L7, L10)
   * - E3
     - ``REFRESH_LEAD`` = 4 had no stated source, while the erratum asks for "a few
       cycles".
     - medium
     - The specification states that the erratum as we have it gives no figure, that the
       lead is the frozen design's ``REFRESH_LEAD`` (4 cycles, 4.7 ns), and that a larger
       figure from the vendor needs a new change of the parameter.
     - none needed, a statement of source
   * - E4
     - The start of the closure depended on the choice cycle, which the ports do not
       show.
     - medium
     - Resolved with E2. The interface gives the closure from r-6, the lane rule from
       r-4, and the acceptance cycles (r-11 can pass, r-10 on is held back).
     - bench: the lead-window and REFpb-spacing monitors in every run, and
       ``lead_divert`` (arrival offsets -6 to +1 on all four lanes)
   * - E5
     - The ECO's evidence did not exercise the change (the frozen bench passes on both
       RTLs), and the interface did not say which design it describes.
     - medium
     - The interface describes the ECO'd tile and gives the frozen tile's difference in
       one sentence. The testbench patch checks the r-4 rule on every REFpb and runs L1
       to L9, and its results go into the specification's results table once run.
     - bench ``refresh_lead`` (L1 to L10) and the monitors in every run, which fail on the
       frozen RTL in every lead case
   * - E6
     - L8 with the starvation count at the limit in t: b's drain is still eligible in t
       and outranks the checked request, which contradicted L8's outcome.
     - medium
     - L8 now has both cases. At the limit in t, b's drain takes the slot of t and the
       count clears. One below, the count reaches the limit in t+1 and waits there while
       b is closed.
     - bench ``refresh_lead`` (``lead_starve``, both cases)
   * - E7
     - The starvation rule gave no figure for the wait of a deferred request.
     - medium
     - Bound derived from the RTL: an entry n-th in its bank queue is picked within
       144n slots that have a free window entry and no REFpb, and within 160n cycles
       with a free window entry throughout, while its bank stays eligible. The
       exclusions are listed in *Starvation rule*.
     - ``make redirector-starvation`` on the patched redirector, seeds 1 to 3: worst clean
       waits of 144n slots at every n from 1 to 16 and 159 cycles at n = 1, none over the
       bound. The pipeline model still has no liveness check, and the excluded cases are
       reported, not judged (``runs/2026-12-26_drain_starvation.rst``).
   * - E8
     - The smallest-queue search over an empty candidate set at a round's end, and L7's
       outcome at a round boundary, were not given.
     - medium
     - The search returns no bank over an empty set (``smallest_valid`` low).
       ``round_mask`` is empty from the cycle after the grant that ends a round, and the
       next forced choice comes in g+3 at the earliest (g+1 within a round, and for an
       idle choice).
     - bench ``refresh_lead`` (``lead_forced``). The g+1 and g+3 choices cannot be told
       apart at the ports, because a choice after a grant falls in that REFpb's wait; the
       run checks the k'+9 spacing and that the next bank does not change.
   * - E9
     - Interface: the row for a same-address pair on both ports assumed that port 0's
       request is granted, and left out a closed bank or a non-empty queue.
     - low
     - Row extended: both are deferred in port order, and port 1's request issues after
       port 0's completion.
     - lane assertion of every bench run (no two commands to one address with a write
       in flight). The pair at a closed bank is not a directed case.
   * - E10
     - Interface: "closed until ``REFRESH_DURATION`` cycles after ``cplN_refresh``" was
       off by up to two cycles.
     - low
     - Given in lane terms: closed up to k + ``REFRESH_DURATION`` + 1, first command on
       the lane in k + ``REFRESH_DURATION`` + 4 at the earliest.
     - ``refresh``, whose scheduler model fails a command before
       k + ``REFRESH_DURATION`` + 4
   * - E11
     - It was not said whether a cancelled drain counts as in flight for the 15-entry
       full rule.
     - low
     - It does, since ``inflight_valid`` follows every drain grant. The queue counts as
       full at 15 in the cycle after a cancelled pick, which costs one cycle and loses
       nothing. Stated in *Check*.
     - ``redirector_pipeline_queue1`` (``make model``), whose full test counts a
       cancelled drain in the same way

Ordering partition rework
=========================

The ordering partition was reworked for area after release 1.0, keeping its behaviour at
the ports. The changed rules (state storage and the tail clear's successor flag) got a
review from the requirements, the specification and the interface alone, working
concrete cases cycle by cycle. O1 to O7 are its findings. The design already behaved as
the fixes say, since it is cycle for cycle the release 1.0 design at its ports; the
faults were in the specification's wording, which is fixed. The rework's own runs are
``make ordering-lockstep`` (every output compared with release 1.0 in every cycle, with
its own per-ID order check) and the design's assertions ``retire_successor`` and
``retire_successor_second``, which the bench and the lockstep bench carry.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - O1
     - Head 0x085 (ID 0x21, done, its copy empty) is released by slot 1 in the cycle in
       which the late link 0x085 to 0x103 arrives. Read literally, the successor flag and
       the unblock take the empty copy, so 0x103 stays blocked and the ID's tail is
       cleared behind a live tag.
     - high (text)
     - A head register's link in a cycle is its copy or that cycle's late link naming the
       head, and slot 1, the chain load and the flag take this merged link. The design's
       head registers already merge it.
     - ``ordering-lockstep`` (388 late-link and 350 tail-clear cases at seed 1, kinds not
       counted apart); ``retire_successor_second``
   * - O2
     - The chain is loaded from head 0x085 in the cycle in which the late link naming it
       arrives, and takes b from the empty copy.
     - high (text)
     - As O1: the chain load takes the merged link.
     - as O1
   * - O3
     - A lone a is released in the cycle in which a late link names it. The flag keeps
       the tail, but no written rule unblocks the new tag, so its ID never releases
       again.
     - high (text)
     - The new tag is handled as a b that is not released: unblocked at the end of the
       cycle when a is released, and left blocked behind a when a is not. The design's
       chain already does this.
     - as O1; ``retire_successor``
   * - O4
     - The release table says the tail is cleared when the tag was its ID's tail, the
       rule list when nothing is linked behind it.
     - low
     - The flag alone decides, and no tail is compared. Stated.
     - none needed
   * - O5
     - "(R10)" and "see Size below" pointed to nothing in the text read.
     - low
     - They point to design review R10 and to *Ordering partition size*.
     - none needed
   * - O6
     - ``tail_valid`` is stored inverted and its reset is given as 0.
     - low
     - The table's reset values are logical values. Stated.
     - none needed
   * - O7
     - In the ``CHAIN_LIMIT`` cycle, slot 1's second head was "in another SRAM" without
       saying other than which.
     - low
     - Other than the SRAMs of a and of the loaded head, as in the general slot-1 rule.
     - ``distinct_slots`` assertion in every run


1 GHz speed grade
=================

The 1 GHz grade got a review from the requirements and the grade's section of the
specification alone, working cases at the limits. G1 to G16 are its findings. Where the
fix is in a run, the run is named. The grade's whole sign-off runs and flat timing are
the ``make signoff-g1000`` steps.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - Static IR drop at the grade's power was not given. The SRAMs alone draw 14.9 mA a
       redirector and 22.4 mA in the ordering partition at 0.63 V, and logic power rises
       with the clock and the repair's area, against 3.15 mV a partition and 15.75 mV at
       the top.
     - high
     - The section states the split and the power source: the locked SRAM power of the
       grade, and logic power from the bench's workload at 1 GHz. Sign-off's ``ir`` runs
       at every grade level, and ``make check-ir`` adds the top's and the worst
       partition's drop per rail.
     - ``rrd_redirector_g1000`` sign-off (ir passes); the ordering and top runs of
       ``make signoff-g1000``
   * - G2
     - Hold at FF with faster cells: LVT and SLVT scan flops on shift paths, faster logic
       behind partition inputs, and hold buffers in an ordering partition at 66%.
     - medium
     - Every port keeps a minimum delay of 0, so hold at a partition pin is timed from the
       pin. The flow repairs hold at SS and FF together after the tree with a 10 ps margin,
       sign-off times hold at FF in both modes, and flat timing crosses the levels.
       Utilization counts the hold buffers, since it is measured on the final layout.
     - grade sign-off runs, ``make flat-timing`` of the grade
   * - G3
     - A synchronizer's first stage has 176 ps less to settle at 1 GHz, and no MTBF is
       given.
     - medium
     - No fix here: the kit's Liberty has no metastability data, so no MTBF can be
       computed. The two-stage synchronizers and their crossing bounds stay as released,
       and the settling window is one ``clk`` period less the first stage's clock to
       output and the second's setup. Listed as open in the README.
     - none
   * - G4
     - The 1,000 ps bound on held words and raw resets names no capture edge, a crossing
       between 1,000 and 1,176 ps would now fail, and the minimum reset length was not
       restated.
     - medium
     - A held word is loaded only while the synchronized request is high, so it is taken
       at the second ``clk`` edge after the level, and one period bounds its skew against
       the level. Sign-off's ``crossings`` and ``slack`` checks time the bound at the
       grade's top. The minimum reset length is in ``csr_clk`` periods (80 ns) and does
       not change.
     - ``queich_rrd_g1000`` sign-off
   * - G5
     - The ordering partition's ``rel*`` outputs have 265 ps inside, shown at +46.9 ps
       with ideal clocks. It was not said whether the clock's insertion is counted.
     - high
     - External delays count from the mean clock arrival at the partition's registers
       (``at_mean_arrival``), so the insertion is in the budget. Sign-off times the
       ports with the built tree and extracted parasitics.
     - ``rrd_ordering_g1000`` sign-off
   * - G6
     - The top had no row in the table of path classes, with 435 ps left for request
       inputs and 375 ps for release outputs.
     - medium
     - The top's classes were measured on its placement with the grade's partition views
       and are in the specification, with the tile's runs after the tree.
     - ``make GRADE=g1000 path-classes-queich_rrd``; ``runs/2026-12-26_grade_1ghz.rst``
   * - G7
     - ``done_*`` leaves a redirector with a 250 ps budget and enters the ordering
       partition with another 250 ps, which two inside shares could overrun if no top
       register stands between them.
     - medium
     - The top registers ``done_*`` between the partitions (*Repeaters and status*), so
       each budget meets a top register.
     - flat timing of the grade
   * - G8
     - The top's side of the allocation path took 211 of its 250 ps at 1.1, so the
       claim that the budget cannot move was not shown.
     - low
     - The allocation inputs now have 200 ps, 170 ps of the derivation and 30 ps of
       room. The top's placement moves the register that alone drives each of them beside
       its pin (54 of 56), and its own run and flat timing hold it to that.
     - ``queich_rrd_g1000`` sign-off, flat timing
   * - G9
     - SRAM paths are timed on the typical-only view, with +10.0 ps on ``alloc0_tag`` to
       ``waddr_in`` and about +60 ps on the SRAM reads.
     - high
     - The constraints already derate the SRAMs' cells by 10% late and early, and
       sign-off marks these paths as estimates. The README lists them as estimates.
     - sign-off notes at each grade level
   * - G10
     - That the redirector closes rested on placement with ideal clocks.
     - medium
     - The redirector was routed and signed off whole in the work tree: setup +44.5 ps,
       hold +14.2 ps, SLVT 4.8%, utilization 63.5%.
     - ``rrd_redirector_g1000`` sign-off (every check but ``record``, which needs a
       ``--record`` run, passed)
   * - G11
     - The ordering partition had no plan to close, and a picker change contradicts
       "the ordering partition uses the 1.1 RTL".
     - high
     - The picks change form behind the grade parameter ``PREFIX_PICK``, whose released
       setting gives the 1.1 netlists byte for byte. The chain closes with faster scan
       flops at its ends and the SLVT share held to 24%, the allocation inputs with the
       200 ps budget and the registers beside the pins. The section says so.
     - grade ordering layout (+14.3 ps, flow); picker proof
   * - G12
     - The ordering partition places at 65.6 to 68.3%, against the 56% target.
     - high
     - 56% is the design point that sizes a partition's outline. The routed utilization
       must lie within 53 to 70% (``make check-layout``). The first closing runs routed
       the ordering partition at 72.2%, and the Sklansky form of the picks brought it to
       67.6%. The section says so.
     - ``make GRADE=g1000 check-layout``
   * - G13
     - Attempts were numbered twice, quoted from a run over the SLVT limit, and judged at
       placement only.
     - medium
     - The table numbers each attempt once and gives every run's SLVT share. The closing
       run is carried through routing and sign-off.
     - grade ordering layout
   * - G14
     - ``REFRESH_DURATION`` and ``REFRESH_INTERVAL`` count ``clk`` cycles, and their reset
       values (136 and 207) are 850 MHz figures, so at 1 GHz a bank would reopen after
       136 ns.
     - high
     - The RTL keeps the registers and their reset values. The integration rules say that
       the grade's software must program both in 1 ns cycles before traffic, and that the
       refresh lead of 4 cycles is 4.0 ns at 1 GHz (4.7 ns at 850 MHz).
     - integration rule only (``doc/integration.rst``), since the scheduler and the
       memory's timing are outside the tile
   * - G15
     - The picker change needs a proof against the cascade at 128 entries.
     - medium
     - The picker proof compares the prefix form with the cascade and the isolate forms
       at widths 16, 48 and 128 on smtbmc with z3, and fails on a prefix with one level
       too few.
     - ``make picker``, ``make picker-bad``
   * - G16
     - The scan row mixed a scaled and an unscaled figure.
     - low
     - The row gives 400 ps in functional mode and 4.0 ns in shift mode.
     - none needed
