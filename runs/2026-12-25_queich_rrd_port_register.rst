Top: port registers ahead of the hash
=====================================

After the flow constraints split the scan enable's cycle, the top was placed again
(``make -j3 place``, commit 37e3d81). The scan enable paths were gone, but the request
inputs failed by more than before:

.. code-block:: text

   The worst path runs from req1_data[19] to u_front_end.u_queue.head_key[10]/D,
   with slack -201.545.
   worst slack max -109.1

The request ports carry a 530 ps input delay. Behind it, the front end hashed both words
(a 16-input parity per hashed bit) and wrote them into the port queue together with the
register copies of the head keys, about 21 cells. That is more than the 550 ps left at
the slow corner, and placement could only move the miss between runs (-30 ps in one run,
-201 ps in the next, with the same logic).

We registered each port's word beside its port in the cycle of acceptance and moved the
hash and the queue write to the next cycle. A pair accepted in cycle t now enters the queue
in t+1, so ready counts the words in the port registers as well as the queue, and the
queue grew from 4 to 6 entries to keep two requests a cycle. The request path is one cycle
longer: an uncontended request reaches its lane 6 cycles after acceptance, within the
bound of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top cells (``make cells``)
     - 8,754
     - 9,172
   * - ``pass_latency_cycles``
     - 5
     - 6
   * - ``requests_per_kcycle``
     - 1,952
     - 1,956
   * - ``releases_per_kcycle``
     - 1,911
     - 1,913

The bench figures come from ``signoff run signoff/queich_rrd.toml --only design,bench`` on
the changed RTL. The placement figures after the change are in the table of runs.
