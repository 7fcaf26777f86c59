Run 16: release 1.0.1, make signoff from a clean clone
======================================================

Commit ac4100c was cloned into an empty folder on this machine, with no
``build/``, and ``make -j3 signoff SIGNOFF_JOBS=8`` ran there from 18:44 to
20:38. Once its run of ``rts_bufmgr`` had ended, ``make signoff-release
SIGNOFF_JOBS=6`` started in the same clone (19:11 to 21:19), so that the
tops' runs under the release bars read the partitions' finished runs. ``make handoff`` followed
``make signoff`` in the same clone. Every figure of the README comes from
these runs. The commits after ac4100c change documents, run records and
``runs/signoff.csv`` only.

The clone had no lock beside it, so the lock check of every run reads N/A
(nothing to compare). ``signoff lock`` in the project's own checkout at the
same commit gave ``LOCK PASS`` (0 of 5 locked files missing or changed).

What changed since run 15
-------------------------

Four changes reach the layout or the checks. Each top now names its
partitions' GDS, so the partitions are hardened blocks of the top and the
``levels`` check judges them. The revised top's frozen check starts from
the base top's routed netlist. The top's power grid has M7 straps at a
quarter of the core's pitch over the buffer manager. The top bench has the
``refile_load`` case and the slice bench two new plusargs whose defaults
leave its runs as they were.

Verdicts
--------

``make signoff`` gave 220 rows passed and none failed:

.. code-block:: text

   SIGNOFF PASS rts_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rts_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   frozen_layout                            linth_rts_eco    pass
   220 passed, 0 failed; logs in build/signoff

Under the release bars:

.. code-block:: text

   SIGNOFF PASS rts_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linth_rts: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS linth_rts_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check, which runs only there, passed in each against the
figures that ``make signoff`` had just recorded.

The partitions as hardened blocks
---------------------------------

Up to run 15 each top's ``[[macro]]`` entries for ``rts_slice`` and
``rts_bufmgr`` gave only a LEF and Liberty, so the ``levels`` check of both
tops read N/A and the top's layout checks saw the partitions as abstracts.
The entries now give the GDS that each partition's own configuration signs,
and the revised top names the revised slice's run as its report. Both tops'
``levels`` checks pass:

.. code-block:: text

   PASS  levels       2 of 2 items passed
   PASS  lvs          7 of 7 items passed
           note: traced to their pins, and not checked inside: rts_bufmgr, rts_slice
   PASS  power        4 of 4 items passed
           note: each rts_slice counts with the 34.24 mW of its own run
           note: each rts_bufmgr counts with the 54.96 mW of its own run

The top's power therefore rose from 6.5 mW, its own logic alone, to
198.7 mW (198.8 mW in the revised revision), and its drop analysis now
draws each partition's power through its supply pins. On the run-15 layout
that failed the drop limit at the buffer manager:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.864 % (at most 2), 20 mV at u_bufmgr (233.052, 73.797)
           fail drop/VSS: 3.2161 % (at most 2), 22.5 mV at u_bufmgr (233.046, 76.113)

The buffer manager draws 55 mW in 29 x 142 um, about eight times a slice's
density, and took it through the core's M7 straps, whose 10.8 um pitch
gives it about three straps of each rail. Its M6 pins and the M7 and M8
straps above them carried the largest currents of the grid near it (up to
3.2 mA in an M6 pin and 5.3 mA in an M8 strap). A macro grid over
``rts_bufmgr`` now puts M7 straps at 2.7 um, joined to its M6 pins and to
the M8 mesh (``flow/linth_rts.tcl``, power grid settings). The top was
rebuilt from its power-grid stage, and the whole runs of this release give:

.. list-table::
   :header-rows: 1

   * - top layout
     - drop, VDD
     - drop, VSS
     - worst place
   * - run 15's, with the partitions hardened (whole run of the base top)
     - 2.86%
     - 3.22%
     - centre of ``u_bufmgr``
   * - this release's (both tops)
     - 1.58%
     - 1.52%
     - centre of ``u_bufmgr`` (VDD), ``u_slice1`` (VSS)

The commit of the grid change quoted 0.45% and 0.42%. Those came from a run
of the drop check alone, which did not count the partitions' power, and are
wrong. The whole runs above give the figures of record. The worst VDD drop
(11.0 mV) leaves 0.42 points of the top's 2% limit.

The revised top's frozen check
------------------------------

Run 15 tried the base top's DEF and .odb as the start, and neither served.
The start is now the base top's routed netlist, written from its last
database by ``flow/netlist.tcl`` (``make netlist-linth_rts``), and the check
keeps ports, netlist, clock tree and logic:

.. code-block:: text

   PASS  frozen       4 of 4 items passed

Placement, pins, pin order and outline are shown by ``make
frozen-linth_rts_eco``, which compares the revised top's database with the
base top's byte for byte and is now the row ``frozen_layout`` of ``make
signoff``. On a scratch copy of the build in which one filler of the revised
top's DEF was moved by one site, the same target failed:

.. code-block:: text

   .../linth_rts_eco/12_eco.def .../linth_rts/12_eco.def differ: byte 293157, line 4523
   make: *** [eco/revision.mk:58: frozen-linth_rts_eco] Error 1

That scratch build was made from the RTL by the same make and gave a DEF
byte-identical to the project's build. The pending row is gone, and the
revised top passes its whole run.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - drop, worse rail
     - mutants (all, control)
     - coverage (lines, branches)
     - bench runs, simulator time
   * - ``rts_slice``
     - +18.5 ps
     - +9.5 ps
     - 0.38%
     - 93.3%, 100%
     - 100%, 100%
     - 12 runs, 17.0 s
   * - ``rts_bufmgr``
     - +61.5 ps
     - +16.2 ps
     - 0.65%
     - 96.7%, 100%
     - 100%, 100%
     - 9 runs, 0.3 s
   * - ``linth_rts``
     - +8.4 ps
     - +15.2 ps
     - 1.58%
     - 93.3%, 100%
     - 99.8%, 99.8%
     - 11 runs, 37.0 s
   * - ``rts_slice_eco``
     - +16.7 ps
     - +9.5 ps
     - 0.38%
     - 93.3%, 100%
     - 99.7%, 99.7%
     - 12 runs, 21.3 s
   * - ``linth_rts_eco``
     - +8.4 ps
     - +15.2 ps
     - 1.58%
     - 93.3%, 95%
     - 99.8%, 99.8%
     - 12 runs, 37.7 s

The simulator times are the sums of the ``walltime`` lines of each bench
folder. They ran while the release bars' runs loaded the same machine, and
the tops' lists came within 3 s of the 40 s that sign-off allows.

Mutant 100 is caught at both tops by ``test=sweep,refile_load`` (run 16,
mutant 100 of both tops). The tops' remaining survivors are 13 and 14, and
110 at the revised top, which runs 12 and 15 show equivalent.

Flat timing across the hierarchy, from the sign-off runs' netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revised
   * - chip setup at SS, hold at FF
     - +5.0 ps, +9.5 ps
     - +12.0 ps, +9.4 ps
   * - lock claim loop of ``u_slice0``, setup at SS and FF
     - +50.0 ps, +386.6 ps
     - +49.2 ps, +386.1 ps
   * - lock claim loop of ``u_slice0``, hold at SS and FF
     - +26.2 ps, +9.8 ps
     - +26.2 ps, +9.8 ps
   * - mean clock offset of the partitions at SS
     - -4.6 to +1.3 ps
     - -4.1 to +1.7 ps
   * - mean clock offset of the partitions at FF
     - 0.0 to +4.7 ps
     - 0.0 to +5.0 ps
   * - SLVT share of the chip's cells
     - 11.08% of 254,957
     - 11.15% of 255,557
   * - SRAM power (typical-only views)
     - 132.40 mW against 72.0 mW assumed
     - 132.40 mW

Scan shift through every chain and the four-state run from reset passed at
all five levels, as did the clock reports and the floorplan check.

Hand-off views
--------------

``make handoff`` ran in the same clone after ``make signoff``, from 20:52 to
20:55, and exited 0. It wrote the views of all five levels into
``build/handoff/``, with sign-off's extraction of each level as its SPEF,
and its 40 checks of the written SDC, each read back alone, passed.

Not run
-------

The sweep-load table of review row R22 comes from ``make sweep-load`` (run
16, the sweep under a load on distinct contexts at three table sizes), not
from sign-off, and its runs at 24 entries fail as listed misses. ``make
eco-entries`` was not run again.

CI
--

A clean clone of commit ac4100c, with the lock beside it and an empty HOME,
ran ``.ci/run`` in 1,299 s beside the release bars' runs, and ended ``101
passed, 0 failed`` with exit 0.
