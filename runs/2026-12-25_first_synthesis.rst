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

What was not checked here: layout, hold, and any corner but the slow one.
