First synthesis and window depth
================================

We synthesized every level at full size for the first time, with the slow-corner libraries
and the functional constraints, to set ``WINDOW_DEPTH`` of the redirector and to check the
planned sizes.

The redirector came out far below the planned 23,000 cells at every legal depth. The window is
the only structure that scales, at about 250 cells per entry, so the plan's estimate of the
fixed part (queues, refresh, lane) was about twice too high.

.. list-table:: Redirector cells against window depth
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - flops
     - run
   * - 16
     - 8,030
     - 1,358
     - partition alone, RVT only
   * - 32
     - 12,019
     - 1,967
     - partition alone, RVT only
   * - 32
     - 11,638
     - 1,976
     - ``make synth-rrd_redirector``
   * - 48
     - 15,806
     - 2,576
     - partition alone, RVT only
   * - 48
     - 15,925
     - 2,585
     - ``make synth-rrd_redirector``

We set ``WINDOW_DEPTH`` to 48, the depth nearest 23,000 cells. The specification's planned size
for the redirector is corrected to 16,000 cells. Neither padding nor cutting function was
considered. The scheduler queue needed by the integration rule becomes 49 entries.

The other levels at their first synthesis (``make cells``):

.. list-table::
   :header-rows: 1

   * - Level
     - planned cells
     - logic cells
     - flops
   * - top (partitions as black boxes)
     - 8,000
     - 8,698
     - 1,814
   * - ordering partition
     - 18,000 (about 30,000 expected)
     - 74,106
     - 10,004

The top is near its plan. The ordering partition was far over, and over the 54,000 cells
that the size check allows, because of the 512-entry link and tail arrays in flops: their
write multiplexers, their 512-way reads and one inverter per flop output (the scan flops
have only an inverted output). Two rounds of RTL work took it to 53,746 cells
(``runs/2026-12-25_rrd_ordering_rework.rst``), and the specification's planned size was
corrected to that figure. No function was cut.

What was not checked here: layout, hold, and any corner but the slow one.
