Top: where the front end sits
=============================

The ordering partition (177.6 um wide with the 53,746-cell RTL) fills the middle of the
north strip. Requests enter on the north edge, while the front end's outputs leave low: the
allocations at the ordering partition's south edge, the free tags at its west and east
edges, and the four lanes at the redirectors' north edges. Every top wire from west to east
must pass through the 8.64 um channel under the ordering partition, since M7 is the only
free layer over a partition and it runs north-south. The channel cannot grow, because the
next row-grid step (10.8 um) is over the 10 um limit.

We followed the data flow as the specification draws it: port 0's request pins on the north
edge west of the ordering partition, port 1's east of it, and the register block with its
pins and the scan chain ports at the north-west. The two spans stop at the partition's edges
(``north_west_span`` and ``north_east_span`` of 0.3). ``scan_en`` moved from the north-west
corner into the span over the ordering partition. With ``pins_follow_cells`` the global
placement runs once without the pins, places them again beside the cells within the same
spans, and places again, as the stock flow does. This brought the request pins from the die
corners to the ordering partition's edges.

The shared four-entry queue then sits in the north-east beside port 1's pins, the tags along
the channel, the four lanes in its east half and the register block north-west. Lanes 0 and
1 sit east of their redirectors, so their outputs run west along the channel, where the
router's tightest area lies (x = 211 um). We tried two ways of pushing the
front end further, and both made it worse:

- A soft blockage over the 3.2 um strip between the ordering partition and the north edge
  moved the queue down the east side, away from the pins. With the re-synthesized top it
  gave -225.6 ps and 1,058 overflowing edges in the channel, against -59.7 ps and none
  without it. It was taken out.
- Regions that held each lane's flops above its own redirector split the placement into
  separate regions. The remaining front end spread over the die (-350.9 ps, 822 edges).
- ``scan_en`` held to the middle 2% of the north edge gave -72.8 ps and 131 edges, against
  -59.7 ps where the pin placer puts it (x = 155.7 um).

The remaining misses are of two kinds. ``scan_en`` reaches every partition at 470 ps and
each partition's view asks for it 477 ps before the edge, which leaves the top 194 ps to
cross up to 360 um. The request paths are the hash and the queue's acceptance logic in one
cycle behind a 530 ps input delay (11 to 21 cells). Both are left to the constraints and the
RTL.

Report lines::

   -59.7   scan_en -> u_redirector_3/scan_en        7 cells, library setup time -477.4
   -30.0   req1_data[30] -> u_front_end.u_queue.head_key[11]   21 cells
   -11.3   req0_data[19] -> u_front_end.u_queue.entry[145]     11 cells
   Tightest area (210.9, 61.6) (213.2, 63.8) um: 141% of what detailed routing can fill; 1.8% of the die is above 100%.

==========================  ==========  ==========  ========  ======  ========  =======
Run                         WNS (ps)    TNS (ps)    hold      over-   netlist,  made by
                                                    (ps)      flow    views
==========================  ==========  ==========  ========  ======  ========  =======
pins by the old spans       -124.4      -1,192.9    +21.6     245     A         copy
``scan_en`` over ordering   -90.4       -695.7      +21.6     272     A         copy
pins placed again, strip    -87.6       -571.2      +21.6     354     A         copy
blocked
lane regions                -350.9      -145,782    +21.6     822     A         copy
pins placed again, strip    -225.6      -5,088.5    +21.6     1,058   B         make
blocked
pins placed again           -59.7       -333.9      +21.6     0       B         make
``scan_en`` in the middle   -72.8       -349.0      +21.6     131     B         copy
==========================  ==========  ==========  ========  ======  ========  =======

Netlist and views A are the top synthesized against the 55,768-cell ordering partition's
slow view, B the top synthesized again against the 53,746-cell one. "Copy" runs ran the
stage scripts from a scratch copy of ``flow/`` with the one change named; the first four
also had the unconstrained-endpoint check relaxed, before it was mended. The lane-region
run started from the floorplan of the run before it, and the ordering partition's view
files were replaced while it ran, so its figures are indicative only. The run with the
strip blocked on B also differs from A in the top netlist. Its synthesis ended 301 ps short
on ``req0_valid`` (fanout 95, then 162) and mapped the request hash into full-adder chains,
which the repair at placement did not undo. Overflow counts gcell edges short of a track
at the end of global routing. The kept placement is the row made by ``make`` without the
blockage, and ``doc/images/queich_rrd_placed.png`` shows it.

Not checked: detailed routing, the clock tree and hold with real clocks, and any corner but
the slow one.
