Throughput across the lock-table range
======================================

``make throughput`` runs the slice bench's workload on copies of the RTL and
the reference model whose ``LOCK_ENTRIES`` default is set to each end of the
accepted range, since the bench overrides no parameter. The workload loads
all four ports with back-to-back fragments of one frame on each port, in
frames of 4 to 8 buffers. Both runs pass and give the same rate::

    LOCK_ENTRIES 24: FIGURE frags_per_cycle 0.9930
    LOCK_ENTRIES 80: FIGURE frags_per_cycle 0.9930

The specification's goal is 0.99. The rate does not depend on the table's
size in this range, because an entry is held for at most six cycles and
both claim lanes together need about twelve entries (specification, section
Lock-table size). Only the workload run was made at 24 entries; the other
eleven bench runs were made at 80, the built value.
