Release 1.1
===========

Release 1.1 carries the ordering partition's area rework
(``runs/2026-12-25_rrd_ordering_area.rst``) and keeps every other design file of
release 1.0 (commit a26922c). It was signed off in two clean runs, each on a fresh clone
with an empty ``build/`` under ``/var/cache`` and an empty ``HOME``: the record run, which
renewed ``runs/signoff.csv``, and then the release run under the release bars, which
compared every figure with it.

Record run
----------

The record run is ``make -j3 signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 3c67ee9, with an empty ``build/`` and
an empty ``HOME``. It rebuilt every level from RTL to GDS, applied the refresh lead ECO,
ran the five whole sign-off runs one after another and then the project's own checks,
and wrote ``runs/signoff.csv``.

It finished with exit 0 in 152 minutes. Sign-off gave SIGNOFF PASS at all five runs:
``rrd_redirector`` (+58.5 / +10.7 ps), ``rrd_ordering`` (+58.0 / +11.1 ps), ``queich_rrd``
(+69.1 / +10.9 ps), ``rrd_redirector_eco`` (+56.6 / +12.5 ps, 282 changed cells) and
``queich_rrd_eco`` (+69.1 / +10.9 ps, ``[frozen]`` with no change against the frozen
top, ``levels`` accepting ``rrd_redirector_eco`` and ``rrd_ordering``). The pending list
was empty. ``check-layout``, ``clock-report``, ``check-ir``, ``scan-flush``, ``xstate``
(frozen and ECO'd netlists), ``eco-share`` (453 of 18,942 instances, 2.39%, 4 of 4
macros unchanged) and flat timing passed. The redirector's and the ECO's figures equal
release 1.0's, and the final DEF and GDS of the ordering partition and the top equal
those of the work tree byte for byte.

The ordering partition's figures equal those of the work tree's whole run of the same
layout, and its synthesized netlist, layout and views were rebuilt from the clean clone.
Sign-off's ``exceptions`` check took 66 minutes at the ordering partition in both runs,
against 31 minutes at release 1.0, which makes the run about 35 minutes longer.

Release run
-----------

The release run is ``make -j3 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
4410534, the commit that holds the record run's ``runs/signoff.csv``. Its design files are
those of 3c67ee9; the commits between change documents, run records, sign-off excerpts,
clock tables, flat timing summaries and ``runs/signoff.csv``.
Synthesis and layout ran at their pinned 5 threads, and ``signoff`` at its default.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - layouts (partitions, then the top)
     - 9
     - every level to GDS and views
   * - ``signoff --release`` ``rrd_redirector``
     - 7
     - SIGNOFF PASS, setup +58.5 ps, hold +10.7 ps, ``record`` 18 of 18
   * - ``signoff --release`` ``rrd_ordering``
     - 70
     - SIGNOFF PASS, setup +58.0 ps, hold +11.1 ps, ``record`` 18 of 18; the
       ``exceptions`` check ended at 4,156 s (``constrained``, ``clocks`` and ``sdc`` a second
       later), 51 minutes after ``ir``, the last of the others
   * - ``signoff --release`` ``queich_rrd``
     - 25
     - SIGNOFF PASS, setup +69.1 ps, hold +10.9 ps, ``levels`` accepts both partitions,
       ``record`` 19 of 19
   * - ``check-layout``, ``clock-report``, ``check-ir``, ``scan-flush``, ``xstate``,
       ``flat-timing``, then the ECO layouts
     - 6
     - PASS; flat setup +57.9 ps and hold +10.7 ps
   * - ``signoff --release`` ``rrd_redirector_eco``
     - 11
     - SIGNOFF PASS, setup +56.6 ps, hold +12.5 ps, ``[frozen]`` 4 of 4, ``record`` 19 of
       19
   * - ``signoff --release`` ``queich_rrd_eco``, then ``eco-share``, ``scan-flush-eco``,
       ``xstate-eco``, ``flat-timing-eco``
     - 29
     - SIGNOFF PASS, setup +69.1 ps, hold +10.9 ps, ``[frozen]`` 4 of 4, ``levels``
       accepts ``rrd_redirector_eco``, ``record`` 19 of 19; ``eco-share`` 453 of 18,942
       instances (2.39%); flat setup +55.6 ps and hold +10.9 ps

``make signoff`` ended with exit status 0 after 156 minutes (03:56 to 06:32 UTC on
2026-12-26). Every ``signoff`` run printed SIGNOFF PASS, with ``lock``, ``antenna``,
``rebuilt`` and ``faults`` not applicable (and ``frozen`` and ``levels`` where the level
has none). The pending list was empty. The mutant survivors were those of the record run
(``runs/signoff/``). Each run's ``figures`` line equals the record run's, and the flat
timing summaries equal ``runs/flat/`` and ``runs/flat_eco/``. The sign-off excerpts in
``runs/signoff/`` now come from this run: each run's log without its title line and its
``lock`` line, with the notes left out but for the mutant survivors.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures from ``runs/signoff.csv`` at commit a26922c (release 1.0's record run)
and from this run. Setup is the worst slack at the slow corner, hold at the fast corner,
both in functional mode. Power is sign-off's estimate from the bench's activity, with the
SRAMs at the specification's assumed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``rrd_ordering`` synthesized cells
     - 53,884
     - 47,972
   * - ``rrd_ordering`` placed cells
     - 59,956
     - 53,474
   * - ``rrd_ordering`` die
     - 177.552 x 90.720 um, 16,107.5 um²
     - 171.936 x 88.560 um, 15,226.6 um²
   * - ``rrd_ordering`` cell area, utilization
     - 8,823.6 um², 64.0%
     - 8,446.1 um², 65.2%
   * - ``rrd_ordering`` setup, hold
     - +59.7 ps, +15.0 ps
     - +58.0 ps, +11.1 ps
   * - ``rrd_ordering`` power
     - 42.8 mW
     - 42.3 mW
   * - ``rrd_redirector`` (each of four)
     - 15,925 synthesized, 18,060 placed, +58.5 ps, +10.7 ps, 29.8 mW
     - the same files, the same figures
   * - ``queich_rrd`` synthesized cells (own)
     - 9,243
     - 9,188
   * - ``queich_rrd`` placed cells (own)
     - 16,116
     - 15,673
   * - Tile placed cells
     - 148,312
     - 141,387
   * - Tile die
     - 467.856 x 170.640 um, 79,834.9 um²
     - 467.856 x 168.480 um, 78,824.4 um²
   * - ``queich_rrd`` setup, hold
     - +78.1 ps, +12.0 ps
     - +69.1 ps, +10.9 ps
   * - Flat timing of the frozen tile, setup and hold
     - +59.5 ps, +10.7 ps
     - +57.9 ps, +10.7 ps
   * - Tile power (sign-off's estimate)
     - 167.8 mW
     - 167.2 mW
   * - Static IR drop, top plus worst partition
     - VDD 2.068% + 0.357%, VSS 1.953% + 0.340%
     - VDD 2.070% + 0.357%, VSS 1.877% + 0.340%
   * - Bench: requests and releases per 1,000 cycles, pass latency
     - 1,950, 1,907, 6 cycles
     - 1,950, 1,907, 6 cycles
   * - ``rrd_redirector_eco`` setup, hold, changed cells
     - +56.6 ps, +12.5 ps, 282
     - the same
   * - ``queich_rrd_eco`` setup, hold, VDD drop
     - +78.1 ps, +12.0 ps, 2.065%
     - +69.1 ps, +10.9 ps, 2.067%
   * - Flat timing of the ECO'd tile, setup and hold
     - +55.6 ps, +12.0 ps
     - +55.6 ps, +10.9 ps

The tile's area falls by 1,010.5 um² (1.3%), which is the 2.16 um of height that the
ordering partition gave up, across the tile's full width. The partition itself lost
880.9 um² (5.5%). The top's setup slack is 9 ps lower and still the largest of the three
levels. The ordering partition's hold slack is 3.9 ps lower, with the same 10 ps repair
margin. The drops stay inside the 2.5% and 0.5% shares.

Repeatability and hand-off
--------------------------

The layout pictures drawn from the release run's build (``make layout-images
eco-image``) have the same pixels as those committed from the work tree; only the PNG
files' compression differs. ``make handoff`` then gathered the release from this build,
and also ran in the record run's build: the two equal each other but for the SPEF files'
``*DATE`` line and the sign-off reports, which carry their run's times and paths. The
redirector's files, the ECO database, the ECO's measure and the SDC files equal release
1.0's (``runs/2026-12-25_release_1_0.rst``), the redirector's SPEF files but for their
``*DATE`` line. The release's files and their SHA-256::

   6e6928fc2929be1f477a464f9f810777bdc2069307817cdba39adde4c33d345f  eco/7_eco.def
   b7fe03ddd95414e79a44cc4eebd972fce9873b762e9fb0e0165ab9622858e84c  eco/7_eco.odb
   0ac6447d8f23a0088b4657505bab3426988a77153e172460ae7466223ab1bac6  eco/eco_share.txt
   bc72a56d843337b1bee9bf5001759cf6622728a7a67725d9aff50ca9d9970376  flat_timing/func_fast_hold.rpt
   074e13bb950c28aa4512b1c405e06a81edb22b7a257bc16716cd738cb8f61571  flat_timing/func_fast_setup.rpt
   baae7d6dfb6737a62a814d3ba4ead30659eafc25a311825f326d1a961ef5384b  flat_timing/func_fast_summary.txt
   477c3aa5a7fcabf716b975748868f485338a30a9e51b8d41fa3f37c61f470d02  flat_timing/func_slow_hold.rpt
   030f0c8ed2f6f53307606c038070cf7cde5502fc78ba28bf18a9457ba0011e38  flat_timing/func_slow_setup.rpt
   f1b00b31414f4525b242460a9b5bfec2aa4e0dcdbdc249a7c536ab566c5aa833  flat_timing/func_slow_summary.txt
   bc72a56d843337b1bee9bf5001759cf6622728a7a67725d9aff50ca9d9970376  flat_timing/shift_fast_hold.rpt
   dd130ae6ebddae40039f48a990f1fde11b7dce48a17ce0409681510b3c47f83b  flat_timing/shift_fast_setup.rpt
   ec415ec3d72b448de07635151b57d6f6db03f2570e599ca809dca47f4b744042  flat_timing/shift_fast_summary.txt
   477c3aa5a7fcabf716b975748868f485338a30a9e51b8d41fa3f37c61f470d02  flat_timing/shift_slow_hold.rpt
   0817c644b720a806aa3984c3109c24380b5d5909db87bae940d46074071c430e  flat_timing/shift_slow_setup.rpt
   e5cbba18346bd58ff11ab7373bcfcc9d5ad942d57e0178740d5590f26d276998  flat_timing/shift_slow_summary.txt
   7f625ca22d6889a4d83138b95acae4c7b2bd4d2f9ccf24dd10041d842b02f03f  queich_rrd/queich_rrd.func.sdc
   c164157741f1d30d6e4c75b4332701b6d9461945f65c5731e3e804b7f42d92be  queich_rrd/queich_rrd.gds
   7fe4d330c04df9043dde9629535d40cd6f640055b028f018f861c36658326466  queich_rrd/queich_rrd.lef
   39274b215212f2d7a5a132047a4d75375ecb61e60e0799137cff743deb8ea10b  queich_rrd/queich_rrd.shift.sdc
   64f10cc51945552bb098341c501b1c05b013a3ac54f4131a922b8178cffdb96d  queich_rrd/queich_rrd.v
   b7a21619f52777e03c67bc7bf15b6651ef31b1b7f5c8fb8de72a2b00e4ab24f5  queich_rrd/queich_rrd_FF.spef
   b7a21619f52777e03c67bc7bf15b6651ef31b1b7f5c8fb8de72a2b00e4ab24f5  queich_rrd/queich_rrd_SS.spef
   b7a21619f52777e03c67bc7bf15b6651ef31b1b7f5c8fb8de72a2b00e4ab24f5  queich_rrd/queich_rrd_TT.spef
   95da6b61d5e46198c3a13a1e61035edd5750f335c76cd9eed412b9a7824e10b2  queich_rrd/queich_rrd_fast.lib
   598860757034fa0e8400b1ca31a17423824ed395cd1b68522a3f74e200fc0979  queich_rrd/queich_rrd_slow.lib
   8385e7787b8ebc6d69a89fba1629267f0f890d66c09ea2a5ddae54e896a1bbdf  queich_rrd/queich_rrd_typical.lib
   8e9ef83b03bfcb123bfa7ab59f2296eaf0983607c72984ca05d06ce13e33fe61  rrd_ordering/rrd_ordering.func.sdc
   46315c0d94bb7638446c2edca3c0de337badadba22570109bf9f7ada75eb9cc8  rrd_ordering/rrd_ordering.gds
   cde3328068b7baf8d57b0efe2db78ddd1bed4351fcadeb975968ec5132193bbc  rrd_ordering/rrd_ordering.lef
   0bda54a18dbd1f56d087ffc01caeab8c09a65e61dc5e89593f88fa25ebdecdfd  rrd_ordering/rrd_ordering.shift.sdc
   5aa5f34a9ee20d61851bbf7b9b4b59b775b096dd881fee9e94e69b6ce59a066c  rrd_ordering/rrd_ordering.v
   d906593b0aa8acadb56d0adf3a6d11efe0116daf1f409f312ba4f93b69d5152c  rrd_ordering/rrd_ordering_FF.spef
   d906593b0aa8acadb56d0adf3a6d11efe0116daf1f409f312ba4f93b69d5152c  rrd_ordering/rrd_ordering_SS.spef
   d906593b0aa8acadb56d0adf3a6d11efe0116daf1f409f312ba4f93b69d5152c  rrd_ordering/rrd_ordering_TT.spef
   f4c51be92c32e96e31c875964bd98e9f3cde869788b787a45ba8b2c6d6c10975  rrd_ordering/rrd_ordering_fast.lib
   a1517c528468a43dcb2f63c1caaaf601444a15e3e7a0e343196235a55530fba4  rrd_ordering/rrd_ordering_slow.lib
   0646c8f4dbd0d76a23181293a3172311f2a9d34ed0b5408a7bad258fba822176  rrd_ordering/rrd_ordering_typical.lib
   4ed2f4949c2660fabda2ae4353fb68a29b424ca906b8a906f98b3a6e1f8a4546  rrd_redirector/rrd_redirector.func.sdc
   369a8455d414446340b4f9d49dfa8f0f54ced46145c4401499954b0e8ef1a8fe  rrd_redirector/rrd_redirector.gds
   b491d2438074eb8d756b742537873a9b4e57a544de2417c39d1965fae23ef099  rrd_redirector/rrd_redirector.lef
   eda62688869800abf8b6d888affb14f9ce48c93db1621b7316f48a7ef477f209  rrd_redirector/rrd_redirector.shift.sdc
   cd625a5dcb025c90d0f102729caa3e23985431c7df58899ff69ee4eeb6b8dd54  rrd_redirector/rrd_redirector.v
   dfe904ba98739dcc05aa7720c10e97f21f9e873dbf8c45de65c92bcd198bfe64  rrd_redirector/rrd_redirector_FF.spef
   dfe904ba98739dcc05aa7720c10e97f21f9e873dbf8c45de65c92bcd198bfe64  rrd_redirector/rrd_redirector_SS.spef
   dfe904ba98739dcc05aa7720c10e97f21f9e873dbf8c45de65c92bcd198bfe64  rrd_redirector/rrd_redirector_TT.spef
   625e32cab3f9d3d805df1aa68259f045fe65ec08bf3247fafc4d9f91134dd3ba  rrd_redirector/rrd_redirector_fast.lib
   d9d6ec17493c72835a2803aae0b53a9df070d969ce3d685ace9e20cf30fcc582  rrd_redirector/rrd_redirector_slow.lib
   9ebbd718ad4911b025b88c3b1048f13668426925ca10e593fe69ceb7ce9f9f24  rrd_redirector/rrd_redirector_typical.lib
   f8e6b25bcc38a6d3da9998d40e37856e1b866a61dd8de90292de910b391b1390  signoff/queich_rrd_eco.json
   700713d624a3f74539aa9d8ed7f8cfa6b12799b464f3d1fd286a23b18a791cc2  signoff/rrd_ordering.json
   790fdd992037386f7be1ab83bbd459f9d61fb9829fc8468dc9b1f5955ade42cf  signoff/rrd_redirector_eco.json

The three SPEF files of a level are equal, since ASAP7 has one set of extraction rules.

Not run
-------

- ``lock`` is not applicable in a clone; ``signoff lock`` passes in the project's own
  place.
- ``make handoff`` is not a step of ``make signoff``; it ran after it in the same build.
