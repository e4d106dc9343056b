Elastic-buffer read timing
==========================

The first plan registered the read address in the top and let the partition
sample the entry one edge later. The cycle model of the read control
(``model/eb_cycle_model.py``) found that this leaves a module-skew tolerance of
EB_DEPTH - 4.94 words with each Gray bus at 200 ps, and EB_DEPTH - 5.5 at the
800 ps that the requirements allow. The review's first finding asks for
EB_DEPTH - 4.

The read control now decides from the second synchronizer stage and drives
``eb_rd_*`` in the same cycle, and each partition samples the entry into its
registered outputs at the end of that cycle. One cycle of read latency goes.
The rule of reading only what the synchronized pointer shows written is kept.

.. list-table::
   :header-rows: 1

   * - read timing
     - Gray bus
     - tolerance (words)
     - depth 6 / 8 / 12, whole words
   * - address registered (first plan)
     - 200 ps
     - EB_DEPTH - 4.94
     - 1 / 3 / 7
   * - decided and sampled in one cycle
     - 200 ps
     - EB_DEPTH - 3.94
     - 2 / 4 / 8
   * - decided and sampled in one cycle
     - 0 ps
     - EB_DEPTH - 3.75
     - 2 / 4 / 8

Figures from ``python3 model/eb_cycle_model.py --gray-delay 0.2`` (with and
without ``--registered-address``) and ``--gray-delay 0.0``.

The unit test ``tests/eb`` with the same rule then passed 90 of 90 runs at
module skew EB_DEPTH - 4 (depths 6, 8 and 12, at +300, 0 and -300 ppm, ten
phases each). With the registered address it had failed every +300 ppm run (30
of 90) with a largest fill of EB_DEPTH + 1. It still fails at EB_DEPTH - 3 (30
of 90) and with a read rule that follows the earliest module (90 of 90), which
shows that it can fail.

The cost is a deeper path from the synchronizers in the top to the partition's
output register: the read decision must reach the partition pins within
400 ps of the clock edge. Synthesis alone put it at about 387 ps at the edge of
the read control, so the read control is placed next to the partitions.

The depth was then set to 12 by cell count (14,034 cells at depth 6, 14,435 at
8 and 15,063 at 12 against the planned 24,000), which gives 8 words of module
skew.
