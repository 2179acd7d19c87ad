Ordering: placement of the reworked RTL
=======================================

The ordering partition was placed twice while its RTL was reworked for area: first the
version of commit 1e0ec1e (55,768 logic cells, 10,007 flops), then that of commit cbf9070
(53,746 logic cells, 9,495 flops). Both runs used ``make place-rrd_ordering`` with 4 threads,
ideal clocks and the slow corner, and both had ``repair_timing -setup`` at placement. The
earlier 74,106-cell version had placed at -436 ps with 18% of the die over capacity.

Both versions now meet setup at placement. Before the setup repair they miss by 97 ps and
81 ps, and the repair closes them by sizing, threshold swaps and rebuilt logic. The worst
path in both is the head picker's loop from ``g_head[N].u_head.head_index`` back to itself:
the window compare against the held index, the 128-bit lowest-set-bit pick and the one-hot
encode (23 to 27 cells). It meets by 23 ps and is the path that the RTL would have to
shorten if the period or the derates tighten.

The first version filled 65.5% of the core with placed cells, over the 65% that the
floorplan check allows for the tree and hold buffers. Timing-driven global placement adds
about 5.5% of cell area in buffers on the per-tag decoders, so the sizing method's 56%
does not leave the room it plans. The second version places at 63.0% and passes the
check. Its die is 2% smaller for the same wire length, and the router's estimate puts 18%
of the die above what detailed routing can fill (tightest 119%, by the centre SRAM pair),
against 7.3% before. Global routing itself ends without overflow. Whether detailed routing
closes there was not checked.

Report lines::

   1e0ec1e  [INFO RSZ-0094] Found 86 endpoints with setup violations.
   1e0ec1e  worst slack max 21.9
   1e0ec1e  FAIL placed utilization 65.5% over 65%
   cbf9070  [INFO RSZ-0094] Found 58 endpoints with setup violations.
   cbf9070  worst slack max 23.3
   cbf9070  Tightest area (92.3, 78.7) (94.6, 80.9) um: 119% of what detailed routing can fill; 18.0% of the die is above 100%.

====================================  ================  ================
Figure                                1e0ec1e           cbf9070
====================================  ================  ================
Die (um)                              179.712 x 92.880  177.552 x 90.720
WNS before setup repair (ps)          -96.7             -80.6
WNS (ps)                              +21.9             +23.3
TNS (ps)                              0                 0
Hold WNS, ideal clocks (ps)           -11.0             -11.2
Global-route overflow (edges)         0                 0
Die above detailed-route fill         7.3%              18.0%
Standard cells (no taps)              62,649            58,736
Design area (um2)                     10,558            9,779
Placed utilization (check)            65.5%, fails      63.0%, passes
====================================  ================  ================

The hold figures are scan inputs against ideal clocks and are left to the tree stage.

The placement of cbf9070 is the one in ``doc/images/rrd_ordering_placed.png``.
