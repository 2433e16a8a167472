V1: release 1.0 run
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
c8c04cb with an empty ``build/``. It rebuilt A0 at every level from the RTL
to GDS, signed it off, ran the three B0 rounds on the A0 databases, signed B0
off and ran the own checks of both steppings, every sign-off run with the
release bars, which also compare each run's main figures with
``signoff.csv``. The command does not take ``--release`` and ``--record``
in one run ("CI and releases compare figures with the record; write it in a
run of your own"), so ``signoff.csv`` keeps the figures recorded by the A0
run (clean checkout of 9ae9b21) and by run E1, whose layouts are the same as
this run's, and every ``record`` check passed against them.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with the release bars
     - checks
   * - ``srm_lane``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``srm_xlate``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``srm_top``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``srm_lane_b0``
     - SIGNOFF FAIL
     - 29 passed; failed: frozen (open item, a fault of the command)
   * - ``srm_xlate_b0``
     - SIGNOFF FAIL
     - 29 passed; failed: frozen (open item, a fault of the command)
   * - ``srm_top_b0``
     - SIGNOFF FAIL
     - 29 passed; failed: frozen (open item, a fault of the command), levels
       (the B0 partitions' runs failed on frozen)

A0 is signed off for release: each level passed every check, ``lock`` and
``record`` included. B0 is not signed off. Its rounds changed nothing, since
no level fails at 1176.5 ps, and the frozen check refuses to compare a layout
with itself; a release fails on any open item, so each B0 level fails on
that row alone. Every other check of B0 passed with the release bars.

The run took 87 minutes. The own checks of both steppings, on the netlists
and parasitics of this run's sign-off runs, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - flat setup, func, SS, at the stepping's period
     - +114.7 ps (1219.5 ps)
     - +71.7 ps (1176.5 ps)
   * - flat hold, func and shift, SS / FF
     - +28.0 / +8.1 ps
     - +28.0 / +8.1 ps
   * - port registers from the flat mean arrival, SS / FF
     - at most 24.9 / 17.0 ps
     - at most 24.9 / 17.0 ps
   * - IR drop, top plus partition
     - 1.917% and 1.840%
     - 1.966% and 1.887%
   * - floorplan figures, SLVT share, scan shift, four-state run
     - pass
     - same layouts

The A0 column's flat setup at 1176.5 ps (+71.7 ps) is the start of B0. The
hand-off (``make handoff``) was built in the working tree from layouts equal
to this run's.

Release 1.0 is commit c8c04cb. A0 is signed off at 820 MHz. B0 meets every
figure at 850 MHz with no instance changed, but is not signed off, for the
reason above.
