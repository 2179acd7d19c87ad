Redirector: setup repair at placement
=====================================

The placement stage ran ``repair_design`` only, so the redirector left placement with the
cell sizes and thresholds that synthesis chose for its own wire estimates. We added
``repair_timing -setup`` after ``repair_design`` in ``flow/detail_place.tcl``, as the stock
flow repairs once cells are placed, and placed the redirector again
(``make place-rrd_redirector``, 4 threads, ideal clocks, slow corner).

The repair spends the spare slack on area and leakage as well as on the late paths. It
resized 9,396 cells, 7,067 of them to another threshold, and took SLVT from 13.4% to 0.8%
of the standard cells, so WNS fell from +138 ps to +58 ps while no endpoint fails. It also
rebuilt 294 cones of logic. ``make equiv`` proved the placed netlist equal to the RTL
afterwards (the equivalence checker exited 0).

The repair moves scan inputs behind inverter pairs where a flop output also feeds logic.
``scripts/check_floorplan.py`` followed buffers only and reported four broken chains, so it
now follows buffers and inverters and accepts a link only with an even number of
inversions. A copy of the placed DEF with one scan input moved behind a single inverter
failed the check (chain 2 breaks, 122 flops on no chain). ``make check-floorplan-bad`` now
holds the same fault, a chain entered through one inverter, next to one entered through an
inverter pair, which must pass.

Report lines::

   before   worst slack max 138.2
   after    final | 203 | 9396 | 87 | 0 | 88 | +0.2% | 58.762 | 0.0 | 0 | u_queue.drain_above_q[15]
   after    worst slack max 58.2
   after    Tightest area (57.0, 3.4) (59.3, 5.7) um: 118% of what detailed routing can fill; 2.7% of the die is above 100%.

================================  ==============  ==============
Figure                            repair_design   + repair_timing
================================  ==============  ==============
WNS (ps)                          +138.2          +58.2
TNS (ps)                          0               0
Hold WNS, ideal clocks (ps)       not kept        -4.9
Global-route overflow (edges)     0               0
Die above detailed-route fill     3.7%            2.7%
Standard cells (no taps)          not kept        17,157
SLVT share                        13.4% (global)  0.8%
Design area (um2)                 3,384           3,390
================================  ==============  ==============

The hold figure is for ideal clocks and is left to the tree stage. The check of the
floorplan passes on the new placement.

The placement with the setup repair is the one in ``doc/images/rrd_redirector_placed.png``.
