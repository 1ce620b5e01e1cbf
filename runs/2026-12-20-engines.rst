ENGINES from the first synthesis
================================

We synthesized the slice at every allowed engine count with the project's
synthesis script (``make rex_slice-synth ENGINES=N``, ASAP7 SS libraries, flops
mapped for scan) on the slice RTL of commit 56758d4, and the top on its own with
``rex_slice`` as a black box (``SYNTH_BLACKBOXES=rex_slice``).

.. list-table::
   :header-rows: 1

   * - ENGINES
     - slice cells
     - without buffers and ties
     - flops
     - SRAMs in the block
     - block total (8 slices and the top's 26,555)
   * - 3
     - 69,336
     - 63,766
     - 13,605
     - 64
     - 581,243
   * - 4
     - 77,290
     - 70,779
     - 14,134
     - 72
     - 644,875
   * - 5
     - 86,790
     - 79,261
     - 14,667
     - 80
     - 720,875
   * - 6
     - 93,699
     - 85,007
     - 15,196
     - 88
     - 776,147

Every count is far above the plan's 224,000, because each slice spends most of
its cells outside the engines: the four class maps (4,096 flops and a 1,024-to-1
read per engine), the first-stage filter (24 reads of 512 bits) and the staging
and slot registers. An engine adds about 8,000 cells.

ENGINES = 3 gives the total nearest 224,000, but it cannot hold the locked
throughput goal. With the default set to 3, the bench's sustained workload ran
at 35.66 bytes a cycle (``signoff run --only bench``, log kept as
``build/engines_trial/bench_engines3.log``) against at least 44.5, and three
engines confirm 3 bytes a cycle, below the 4 that jobs covering half the payload
need. ENGINES = 5 and 6 break the size limit of the slice (52,000 planned cells,
so at most 78,000 without buffers and ties). We therefore set ENGINES = 4, the
nearest total among the counts that meet both the throughput goal and the size
limit. At ENGINES = 4 the same bench gave 44.75 bytes a cycle.

The cell count against the plan stays open: reaching it would need a cheaper
class lookup and filter, which the specification would have to change.
