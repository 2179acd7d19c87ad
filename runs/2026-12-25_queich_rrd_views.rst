Top: partition views by corner
==============================

An earlier top placement missed by 164 ps on ``u_front_end.alloc0_tag`` into the ordering
partition's pins (that figure is from the earlier run's report, which is no longer in
``build/``). It rested on a partition view written before ``flow/abstract.tcl`` set
``TIMING_VIEW``, so the view carried the BUFx2 port driver in every input arc. Sign-off also
expects a typical and a fast view of each partition, and views written with several corners
loaded take the slow clock-to-output for the fast view.

We made the corner a variable of the stage scripts. ``flow/load.tcl`` reads the SS, TT or FF
libraries after ``FLOW_CORNER`` (slow unless set), and every placement stage keeps the slow
corner. ``flow/abstract.tcl`` runs once a corner, each in a session of its own, with
``TIMING_VIEW`` set so that the partition constraints leave out ``set_driving_cell``. The
slow session also writes the LEF. ``make abstract-<partition>`` builds
``<partition>.lef`` and ``<partition>_{slow,typical,fast}.lib``, and the top's floorplan
depends on all of them. In the redirector's views the clock to ``cmd_valid`` at the
smallest load is 105.8 ps (slow), 68.8 ps (typical) and 48.1 ps (fast).

With the new views the allocation paths no longer appear among the failing ones. The first
top run then stopped after global placement at the flow's check for unconstrained
endpoints. The two flagged pins are the first stages of the reset synchronizers, whose raw
resets have a ``set_max_delay`` in the constraints but no input delay, so the endpoints have
no clocked arrival although the path is bounded. The check in ``flow/global_place.tcl`` now
asks the timer for a path to each listed endpoint and stops only on endpoints that no path
reaches, or on a listing that it cannot read. With the ``set_max_delay`` taken off in a test
session it fails on both pins.

We finished that first run from a copy of the stage scripts with the check relaxed, to read
its timing. The worst paths were ``scan_en`` into the partitions, with the ``scan_en`` pin at
the north-west corner.

Report lines::

   Warning: There are 2 unconstrained endpoints.
     u_reset_clk.u_own.first_stage$_DFF_P_/D
     u_reset_csr.u_own.first_stage$_DFF_P_/D
   Bounded by a path delay alone: u_reset_clk.u_own.first_stage$_DFF_P_/D
   -124.4 slack  scan_en -> u_redirector_3/scan_en, 10 cells, library setup time -475.6

=============================  ===================  ============================
Figure                         earlier placement    first run with the new views
=============================  ===================  ============================
Ordering view from             an earlier RTL       55,768-cell RTL
WNS (ps)                       -164                 -124.4
Worst path                     alloc0_tag -> u_     scan_en -> u_redirector_3
                               ordering
TNS (ps)                       not kept             -1,192.9
Hold WNS, ideal clocks (ps)    not kept             +21.6
Global-route overflow (edges)  not kept             245
=============================  ===================  ============================

The first run's placement was made outside ``build/`` and is not kept.
