Run 01: throughput of the cascade and the ingress skid buffer
=============================================================

Commit 6b045c2 (model and RTL), bench run ``+test=workload +seed=1``, and
``python3 model/sjf_queue_model.py``.

The first cycle-exact model, written to the plan as it then stood, accepted
1333 rows per 1000 cycles with uniform random keys and every row surviving
every slice, against the goal of 1800. The queue model gave the same figure at
every CQ_DEPTH from 4 to 12, so the conflict queues were not the limit.

The cause was the ingress skid buffer. With two entries and
``s_axis_tready(t+1) = count(t+1) + v(t+1) <= 1``, a beat spends at least one
cycle in the buffer, so with back-to-back beats the count plus the port
register's valid is already 2 and ready falls every third cycle. We gave the
buffer three entries and a limit of 2, which still leaves room for the beat
that a registered ready lets in late.

.. list-table::
   :header-rows: 1

   * - CQ_DEPTH
     - rows per cycle, skid of 2
     - rows per cycle, skid of 3
   * - 4
     - 1.333
     - 1.448
   * - 6
     - 1.333
     - 1.770
   * - 7
     - 1.333
     - 1.817
   * - 8
     - 1.333
     - 1.841
   * - 12
     - 1.333
     - 1.856

With the fix the testbench's workload run on the RTL prints
``FIGURE rows_per_kcycle 1830`` (CQ_DEPTH 8, all four Bloom filters enabled,
about 360 bank conflicts per slice in 2000 cycles), and the model and the RTL
agree on every cycle of it.

Build rate: the bench's build run prints ``FIGURE build_keys_per_kcycle``
between 968 and 975 depending on the seed. The four-entry insert window gives
0.993 keys per cycle in a slice that is fed without a stall, but the slices
stall each other through the four-entry queues, so the cascade loads about
0.97 keys per cycle per slice, short of the one key per cycle of the
requirement. This stays open.
