Run 19: make signoff of the release 1.2 spin
============================================

Commit a7fecfe, the spin of every level with spare cells and the revised
slice as the change order on the spin's base slice, was cloned into an
empty folder with the locked limits beside it, and ``make -j3 signoff
SIGNOFF_JOBS=8`` ran there from 09:02 to 10:56. Its build step made every
level of both revisions from RTL to GDS. The sign-off configurations of that
commit judge the spin itself; the metal-only change came in later commits.
The release bars and the hand-off were not run on the spin.

.. code-block:: text

   SIGNOFF PASS rts_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   235 passed, 0 failed; logs in build/signoff

All five configurations gave SIGNOFF PASS with the lock check run, and every
row of the project's own checks passed, the floorplan check's spare items at
every level among them. ``runs/signoff.csv`` was recorded by this run.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (release 1.1)
     - run 19 (spin)
   * - setup, slice / revised slice / buffer manager / top / revised top
     - +11.0 / +17.4 / +61.5 / +8.4 / +8.4 ps
     - +25.5 / +8.7 / +99.8 / +5.5 / +3.9 ps
   * - hold, same order
     - +9.5 / +9.5 / +16.2 / +15.2 / +15.2 ps
     - +11.4 / +11.3 / +14.2 / +14.1 / +14.1 ps
   * - static IR drop, slice / buffer manager / top
     - 0.38 / 0.65 / 1.58%
     - 0.39 / 0.59 / 1.58%
   * - power at TT, slice / buffer manager / top with partitions
     - 34.2 / 55.0 / 198.8 mW
     - 34.9 / 55.1 / 202.6 mW
   * - flat setup at SS / hold at FF, base and revised chip
     - +11.0 / +9.5, +5.4 / +9.4 ps
     - +5.1 / +11.4, +4.2 / +11.3 ps
   * - lock claim loop at SS / FF (``u_slice0``), base and revised
     - +17.6 / +370.9, +21.2 / +371.0 ps
     - +57.0 / +396.5, +50.8 / +396.6 ps
   * - mean clock offsets of the partitions, SS and FF
     - -4.5 to +1.3, 0.0 to +4.8 ps
     - -5.9 to -1.0, -1.2 to +8.0 ps
   * - SLVT share of the chip, base and revised
     - 11.07%, 11.26%
     - 11.31%, 11.38%
   * - SRAM power
     - 132.4 mW
     - 132.4 mW
   * - longest scan chain, slice / buffer manager / top
     - not recorded
     - 796 / 129 / 866 flops
   * - revised slice's change order, cells added / removed / moved
     - 104 / 3 / 0 against the released slice (release 1.1's)
     - 147 / 13 / 0 against the spin's base slice

The spare cells cost the top's setup 3 ps of the 8 it had, and the revised
slice's change order, now made on the spin's base, leaves 8.7 ps where
release 1.1's patch on the released slice left 17.4. The top's power grew
by the spare flops' clock buffers. The revised top's bench took 34.2 s of
simulator time, within the 40 s but not the 32 s aimed at.
