Release 1.0
===========

Release 1.0 is the tile with the refresh lead ECO. One ``make signoff`` on a clean
checkout of commit 3b3d6d8 signed it off, with the release bars at every level:

.. code-block:: sh

   make -j3 signoff SIGNOFF_FLAGS=--release

The checkout was a fresh clone with ``build/`` linked to a new, empty folder under
``/var/cache`` and an empty ``HOME``. Synthesis and layout ran at their pinned 5 threads,
and ``signoff`` at its default. The run built every level to GDS, applied the ECO stage
to the routed redirector, ran ``signoff run --release`` whole at each of the five runs
one after another, and the project's own checks after each design.

First attempt: refused
----------------------

The first attempt, on another fresh clone of the same commit, asked for the release bars
and the record in one run (``SIGNOFF_FLAGS="--release --record"``). ``signoff`` refused
at every level before it checked anything::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layouts built in it, and the steps that need no sign-off report passed; ``check-ir``
and both flat timing steps failed because the reports they read were never written. The
release run above then dropped ``--record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - layouts (partitions, then the top)
     - 11
     - every level to GDS and views; the same checksums as the earlier clean runs
   * - ``signoff --release`` ``rrd_redirector``
     - 8
     - SIGNOFF PASS, setup +58.5 ps, hold +10.7 ps, ``record`` 18 of 18 within 2%
   * - ``signoff --release`` ``rrd_ordering``
     - 32
     - SIGNOFF PASS, setup +59.7 ps, hold +15.0 ps
   * - ``signoff --release`` ``queich_rrd``
     - 30
     - SIGNOFF PASS, setup +78.1 ps, hold +12.0 ps, ``levels`` accepts both partitions
   * - ``check-layout``, ``clock-report``, ``check-ir``, ``scan-flush``, ``xstate``,
       ``flat-timing``
     - 6, with the ECO layouts
     - PASS; utilization 62.4% and 64.0%, SLVT 1.9%, 9.9% and 6.3%, drop VDD 2.425%
       and VSS 2.293% of 3%, flat setup +59.5 ps and hold +10.7 ps
   * - ECO layouts (patched copy, its synthesis, ``eco-route``, the redirector's GDS and
       views, the top's GDS)
     - in the 6 above
     - 209 ECO cells, the ECO'd layout in all four places of the top's GDS
   * - ``signoff --release`` ``rrd_redirector_eco``
     - 9
     - SIGNOFF PASS, setup +56.6 ps, hold +12.5 ps, ``[frozen]`` pins, pin order,
       outline and clock tree unchanged, 282 changed cells of at most 568
   * - ``signoff --release`` ``queich_rrd_eco``
     - 27
     - SIGNOFF PASS, setup +78.1 ps, hold +12.0 ps, ``[frozen]`` ports, netlist, clock
       tree and logic against the frozen top, ``levels`` accepts ``rrd_redirector_eco``
   * - ``eco-share``, ``scan-flush-eco``, ``xstate-eco``, ``flat-timing-eco``
     - 7
     - PASS; 453 of 18,942 instances changed (2.39%), 4 of 4 macros unchanged, the top's
       view of the redirector is the ECO layout; scan flush and four-state run pass; flat
       setup +55.6 ps and hold +12.0 ps

``make signoff`` ended with exit status 0 after 126 minutes. Every ``signoff`` run printed
SIGNOFF PASS, with ``lock``, ``antenna``, ``rebuilt`` and ``faults`` not applicable. The clone has no lock beside it, so ``lock`` compared nothing
there; ``signoff lock`` in the project's own place passed at the same commit. ASAP7 has
no antenna rules, no committed view is listed under ``[[rebuilt]]``, and the project
lists no ``[[fault]]`` of its own. The pending list was empty.

Record
------

``runs/signoff.csv`` was not written by the release run, because ``signoff`` refuses that.
The release run's ``record`` check compared every recorded figure of each run with the
file as committed and passed at all five runs.

The record was then renewed in a run of its own, ``make -j3 signoff SIGNOFF_FLAGS=--record``
on another fresh clone of 3b3d6d8 with an empty ``build/`` and ``HOME``. It ended with
exit status 0 after 118 minutes, with SIGNOFF PASS at all five runs (``record`` is not
applicable while it writes) and every own check, ``eco-share`` and flat timing passing.
It wrote ``runs/signoff.csv`` byte for byte as committed, so the release run was compared
with the figures of a clean run of the same commit.

Repeatability and hand-off
--------------------------

The run repeated the work tree's results. Flat timing summaries equal ``runs/flat/`` and
``runs/flat_eco/``, the clock tree tables equal ``runs/clock_tree/`` but for the SPEF
path in their title line, and the layout
pictures drawn from its build (``make layout-images eco-image``) are the same pixel for
pixel. ``make handoff`` then gathered the release from this build. Every file equals the
one gathered in the work tree from the earlier runs, except the SPEF files, whose
``*DATE`` line differs, and the sign-off reports, which carry their run's times and
paths. The release's files and their SHA-256::

   6e6928fc2929be1f477a464f9f810777bdc2069307817cdba39adde4c33d345f  eco/7_eco.def
   b7fe03ddd95414e79a44cc4eebd972fce9873b762e9fb0e0165ab9622858e84c  eco/7_eco.odb
   0ac6447d8f23a0088b4657505bab3426988a77153e172460ae7466223ab1bac6  eco/eco_share.txt
   a258d83895612bfa7e47891de84e863590a21175fad1b509c31607fb6a9a83c9  flat_timing/func_fast_hold.rpt
   f0bc05a0663d6721375352c6206836dcf956c1a6dce493f643d53f8dcbc11d06  flat_timing/func_fast_setup.rpt
   78a9142175f455fb808af5a33ace293c4921b089bd4e2f429e53759100ffb53d  flat_timing/func_fast_summary.txt
   67cd5d91424a2222abd7cae7320ec245b106903cfff7a7d3931cc3e7e85c2f2d  flat_timing/func_slow_hold.rpt
   d552d06e2c7d95f4f9b39b3901d64022e0630f33554ff302238a1c9e205477ad  flat_timing/func_slow_setup.rpt
   ed38b850728a2ebb32d0f9a423c82160861c16add7b38569abfbd807f9bbfbb1  flat_timing/func_slow_summary.txt
   a258d83895612bfa7e47891de84e863590a21175fad1b509c31607fb6a9a83c9  flat_timing/shift_fast_hold.rpt
   66d459407ce947007de4a09b425aaf4dc54c10e3124e965354282bc0f9e4d529  flat_timing/shift_fast_setup.rpt
   8573500814e0e59a513d781167dbadc4c64f5c6e261c6765437f2eb23079b4ac  flat_timing/shift_fast_summary.txt
   67cd5d91424a2222abd7cae7320ec245b106903cfff7a7d3931cc3e7e85c2f2d  flat_timing/shift_slow_hold.rpt
   007a396ce5528469b967f112a6ee01628a0edc44cf0857beb6c565303f73c681  flat_timing/shift_slow_setup.rpt
   e4e11321f6f82232cce631fb5a0ef414bd9f33e16c404da68498165271033083  flat_timing/shift_slow_summary.txt
   7f625ca22d6889a4d83138b95acae4c7b2bd4d2f9ccf24dd10041d842b02f03f  queich_rrd/queich_rrd.func.sdc
   f69fa954c7354374dbd54aca818cec30495d91df8f79ad09834915041ec2aefe  queich_rrd/queich_rrd.gds
   f262122f3154b9c39215a3630f7b08d3e65756191ef766ef22890e5a61d5bf66  queich_rrd/queich_rrd.lef
   39274b215212f2d7a5a132047a4d75375ecb61e60e0799137cff743deb8ea10b  queich_rrd/queich_rrd.shift.sdc
   b56173845a329dcbffee6840dab935fda8b9690cff7fb24dd2ebdf91fa37f8ef  queich_rrd/queich_rrd.v
   a9dba5bc0db05233b85fbdb7060de01a7997bd13313a7838181b825698123df9  queich_rrd/queich_rrd_FF.spef
   a9dba5bc0db05233b85fbdb7060de01a7997bd13313a7838181b825698123df9  queich_rrd/queich_rrd_SS.spef
   a9dba5bc0db05233b85fbdb7060de01a7997bd13313a7838181b825698123df9  queich_rrd/queich_rrd_TT.spef
   3ae860ef00edc0e077864555d55a159cc5cc662123aca6e5837bb97e9751c2b3  queich_rrd/queich_rrd_fast.lib
   56c7440add692668e0627140e2c0aa87bcb54912568aa90756814136e2d0eaa6  queich_rrd/queich_rrd_slow.lib
   e6bbdd1f98228502f85ce5f96d4d4ca09c6b3f117d422b62e45d7cca8bc48992  queich_rrd/queich_rrd_typical.lib
   8e9ef83b03bfcb123bfa7ab59f2296eaf0983607c72984ca05d06ce13e33fe61  rrd_ordering/rrd_ordering.func.sdc
   f6f05b517de8bdc3284c4b15232350f4229a73a36365145c6319f53d814dc294  rrd_ordering/rrd_ordering.gds
   b9444e4cbe8632da185c5f91064fe73aa2bb5843829f2e89c529fc6279f38989  rrd_ordering/rrd_ordering.lef
   0bda54a18dbd1f56d087ffc01caeab8c09a65e61dc5e89593f88fa25ebdecdfd  rrd_ordering/rrd_ordering.shift.sdc
   b5a5016b9ad27b6eeed0f5c4ccc47dd5d51f75570c678006e987f8601f9eb6df  rrd_ordering/rrd_ordering.v
   a5daf560a8dfea997cd279f295a243469baf8d58f1a76b268bec8790840c757d  rrd_ordering/rrd_ordering_FF.spef
   a5daf560a8dfea997cd279f295a243469baf8d58f1a76b268bec8790840c757d  rrd_ordering/rrd_ordering_SS.spef
   a5daf560a8dfea997cd279f295a243469baf8d58f1a76b268bec8790840c757d  rrd_ordering/rrd_ordering_TT.spef
   4ee75cb07241bb15fc467a53e163894f307afb21714065e1cf0974b4d4d8bb07  rrd_ordering/rrd_ordering_fast.lib
   0e27a8739eef0d9faeef2eebb2a5eb88888400e36d7f0c019324258c9ec57f73  rrd_ordering/rrd_ordering_slow.lib
   59afe40ded6ea5289199ea0a7c86b0a4bbafa7c68e9cdb9bf1fbbb46e33aa1df  rrd_ordering/rrd_ordering_typical.lib
   4ed2f4949c2660fabda2ae4353fb68a29b424ca906b8a906f98b3a6e1f8a4546  rrd_redirector/rrd_redirector.func.sdc
   369a8455d414446340b4f9d49dfa8f0f54ced46145c4401499954b0e8ef1a8fe  rrd_redirector/rrd_redirector.gds
   b491d2438074eb8d756b742537873a9b4e57a544de2417c39d1965fae23ef099  rrd_redirector/rrd_redirector.lef
   eda62688869800abf8b6d888affb14f9ce48c93db1621b7316f48a7ef477f209  rrd_redirector/rrd_redirector.shift.sdc
   cd625a5dcb025c90d0f102729caa3e23985431c7df58899ff69ee4eeb6b8dd54  rrd_redirector/rrd_redirector.v
   b60a146a80c47e6347010082136e3d841579d7a422c2004cf5f357cca756322e  rrd_redirector/rrd_redirector_FF.spef
   b60a146a80c47e6347010082136e3d841579d7a422c2004cf5f357cca756322e  rrd_redirector/rrd_redirector_SS.spef
   b60a146a80c47e6347010082136e3d841579d7a422c2004cf5f357cca756322e  rrd_redirector/rrd_redirector_TT.spef
   625e32cab3f9d3d805df1aa68259f045fe65ec08bf3247fafc4d9f91134dd3ba  rrd_redirector/rrd_redirector_fast.lib
   d9d6ec17493c72835a2803aae0b53a9df070d969ce3d685ace9e20cf30fcc582  rrd_redirector/rrd_redirector_slow.lib
   9ebbd718ad4911b025b88c3b1048f13668426925ca10e593fe69ceb7ce9f9f24  rrd_redirector/rrd_redirector_typical.lib
   4a8397ea518e4444715727412242f5110a5fa6bc8a6f9e624064c47fad707cdf  signoff/queich_rrd_eco.json
   5c1859a6ce3bb48dda5fe1d2286694f880c4221ac2f316c9d06f140640bc6518  signoff/rrd_ordering.json
   ce5b26aaba34326b911b531e0e5d4daecbc485a2e07e162382e468a5dc4f797d  signoff/rrd_redirector_eco.json

The three SPEF files of a level are equal, since ASAP7 has one set of extraction rules.

Not run
-------

- The hand-off folder was gathered from this run's build after it (``make handoff``,
  which also writes the tile's own LEF and Liberty); ``make handoff`` is not a step of
  ``make signoff``.
- Review findings E1 (the scheduler keeps the lead at the bank) and E7 (the starvation
  bound) have no test of ours.
