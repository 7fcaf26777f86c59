Run 17: a cascade tick under the unlimited load
===============================================

``make sweep-load`` measures tick 4 of ``test=distinct_load``, a walk of
four lists and a scan. Review row R37 asks for the tick that the bound on a
tick's work is derived for, in which a full level-1 slot, one list of up to
1,024 keys, is cascaded before the walk and the scan. The slice bench's new
case ``cascade_load`` produces that tick under the same load, and
``make cascade-load`` runs it and judges it with the sweep-load check.

The case
--------

The load is ``distinct_load``'s own, 0.99 fragments a cycle on distinct
contexts from framers that never run short of buffers. It starts in tick 1
under a timeout of 511, so every frame opened in ticks 1 to 3 files in
level-1 slot 2, which tick 512 cascades. The load meets each of its 248
contexts a port at least twice in those ticks. Contexts 248 to 254 of each
port open a frame that is never continued, besides the abandoned one on
context 255, so the slot lists all 1,024 keys. The timebase then jumps from
tick 3 to tick 511, and the timeout lowered to 2 makes tick 512 end with a
scan. Tick 513 comes 65,536 cycles after tick 512, the shortest interval of
the specification.

The load alternates a first and a last fragment on each context, so only
about half of the listed contexts have a frame open when the cascade
reaches them. A scratch copy of the bench (not kept) counted the cascade's
visits by outcome in the base policy:

.. list-table::
   :header-rows: 1

   * - entries
     - expired
     - refiled
     - idle, unfiled
     - cascade cycles
   * - 24
     - 32
     - 537
     - 455
     - 7,533
   * - 80
     - 32
     - 500
     - 492
     - 6,519

A slot in which all 1,024 frames are open cannot be had under this load,
which would close half of them before their visits. In the visit report a
cascade visit that did not wait took 4.0 cycles, the cursor's 3 and its
claim, both where it refiled its context and where it did not, so such a
slot is expected to cost about the same. That slot was not run.

Results
-------

``make -j2 GATE_THREADS=2 cascade-load`` at commit bc56c00, and
``make -j4 GATE_THREADS=2 sweep-load`` at the same commit for tick 4:

.. code-block:: text

    policy  entries  interval  tick   work  walk  scan  cycles/scan visit  late  lost  loss/visit  bound  verdict
      base       24     65536   512  11926  1024  1024                4.3     0     0       0.937  1.005     pass
      base       80     65536   512  10133  1024  1024                3.5     0     0       0.917  1.005     pass
   revised       24     65536   512  11926  1024  1024                4.3     0     0       0.937  1.005     pass
   revised       80     65536   512   9541  1024  1024                3.1     0     0       0.920  1.005     pass
   4 of 4 runs pass, 0 miss, 0 without figures

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - tick 4 work (walk and scan)
     - tick 512 work (cascade, walk and scan)
     - share of 32,768
     - share of 65,536
   * - base
     - 24
     - 8,673
     - 11,926
     - 36%
     - 18%
   * - base
     - 80
     - 7,494
     - 10,133
     - 31%
     - 15%
   * - revised
     - 24
     - 8,685
     - 11,926
     - 36%
     - 18%
   * - revised
     - 80
     - 7,494
     - 9,541
     - 29%
     - 15%

No tick came late or was lost, every frame expired in the tick of its
deadline, and the fragments lost over tick 512's work stayed within the
sweep-load bound of one a visit plus 10. The framers offered 0.990 a cycle
through the work and the slice accepted 0.79 to 0.83, which left a backlog
of 1,878 to 1,919 fragments at its end and 1,324 to 1,382 at tick 513.

The bench's refactoring kept ``distinct_load``'s output. All 20 points of
``make sweep-load`` passed with the tick 4 work above, the same as at the
release 1.1 RTL, and ``make sweep-load-fault`` caught every edited log. The
sweep-load table now has a column for the measured tick, which the check
reads from a ``LOAD work_tick`` line of the run's visit report.
``signoff run`` with ``--only lock,design,bench`` passed ``design`` and
``bench`` on ``rts_slice`` and ``rts_slice_eco`` at commit bc56c00.

Not run
-------

The cascade tick ran at 24 and 80 entries in the project's simulator only,
not at 32, 48 or 64 entries, not in Verilator, and not with tick 513 at
146,875 cycles. ``cascade_load`` is in no sign-off run list. The derived
worst case of 40,036 cycles in the slice chapter, section Minimum tick
interval, was not produced. The design review's row R37 still reads as open
for the cascade.

Commands
--------

From the repository's root::

   make -j2 GATE_THREADS=2 cascade-load
   make -j4 GATE_THREADS=2 sweep-load
   make sweep-load-fault
