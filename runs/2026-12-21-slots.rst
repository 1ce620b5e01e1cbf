Packet slots, trial
===================

Design review S3, second part, is open. Behind a 750-byte job the 16 packet
slots of the job's slice fill, ingress stops on that slice's packet credits,
and the second phase of ``hold`` gives 15.38 bytes a cycle against 44.5. We
tried more slots on a trial copy of the RTL of 5829867, in which the slot
count is one package constant that sizes the slot table, the slot ids and
pointers of the slice, and the packet credit counters at the top. The trial
was not landed, because the slice then breaks its size limit.

Bench
-----

Each figure comes from ``signoff run signoff/chemung_rex.toml --only bench``
on the trial RTL. At 16 slots every run log matched that of 5829867 line for
line.

.. list-table::
   :header-rows: 1

   * - slots
     - ``hold_short_bytes_per_cycle``
     - ``hold_bytes_per_cycle``
     - ``payload_bytes_per_cycle``
     - runs passed
   * - 16
     - 15.38
     - 62.5
     - 44.75
     - 12 of 12
   * - 32
     - 28.40
     - 62.5
     - 60.97
     - 12 of 12
   * - 64
     - 48.13
     - 62.5
     - 60.97
     - 11 of 12 (``backpressure``)

Slot pointers carry a wrap bit, so the count is a power of two, and 64 is the
smallest that reaches 44.5. At 64 slots ``backpressure`` failed its own check
that ingress backs up while ``m_evt_ready`` is low, because its 44 and 46
packets to two slices no longer ran them out of credits. With three times as
many packets the run passed again with the check unchanged. The twelve runs
took 50 to 59 s at 64 slots, against 41 s at 16 and the bench's 40 s. Coverage
and mutants met their bars at both levels at 64 slots; the slice gained one
survivor (bit 12 of a held match start in slot 23, which needs a match at
offset 4,096 or later in that slot).

Synthesis
---------

``make rex_slice-synth``, ENGINES = 4, cell area without the macros:

.. list-table::
   :header-rows: 1

   * - slots
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - area (um2)
   * - 16
     - 77,438
     - 70,896
     - 14,135
     - 255
     - 10,317.1
   * - 64
     - 94,938
     - 86,464
     - 17,865
     - 351
     - 12,655.8

``signoff run signoff/rex_slice.toml --only size`` counts 86,455 cells
without buffers and ties at 64 slots, against at most 78,000; the 16-slot
netlist has 70,887. The 3,730 new flops are the slot table (39 bits a slot),
the reporter's held matches (37 bits a slot) and the wider ids, and most of
the other 11,800 cells are 64-to-1 reads of those tables in the prefilter, the
reporter and each engine.

What follows
------------

More slots in flops cannot meet the size limit. The next try keeps the held
matches and the slot table in a memory, read one slot at a time, so that the
slot count no longer multiplies logic. Until then S3 stays open and RTL freeze
is not declared.
