V2: release 1.1 run
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
66bfbc5 with an empty ``build/``, on 8 threads for the flow and 6 to 10 cores
for each sign-off run, in 2 hours 30 minutes. It rebuilt A0 at every level from
the RTL to GDS and signed it off, ran the B0 rounds and their sign-off, ran
the C0 rounds on the path to each partition's last round (lane: round 2;
translation: rounds 1 and 3), each signed off before the next, then the top's
C0 round and its sign-off, and the own checks of all three steppings. The
release bars went to every last run; translation's first C0 round, which
only leads to round 3, ran without them and failed on slack as in run C1.
Every DEF of the clone's C0 rounds equals the one of run C1 byte for byte.

``runs/signoff.csv`` was renewed in runs of their own with ``--record`` on
the same layouts: C0's three configurations at commit 11042a2 (run C1), and
A0's and B0's six at commit 66bfbc5, which wrote the same figures as
release 1.0. Every ``record`` check of this run passed against it.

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
   * - ``srm_lane_c0`` (round 2)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``srm_xlate_c0`` (round 3)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``srm_top_c0``
     - SIGNOFF FAIL
     - 30 passed, ``levels`` and ``min_period`` included; failed: frozen
       (open item, a fault of the command)

A0 is signed off for release, and C0 is signed off at both partitions. B0 is
not signed off, and neither is the C0 top: their rounds changed nothing, and
the frozen check refuses to compare a layout with itself. A release fails on
any open item, so those levels fail on that row alone.

The own checks of the three steppings, on the netlists and parasitics of this
run's sign-off runs, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
     - C0
   * - flat setup, func, SS, at the stepping's period
     - +114.7 ps (1219.5 ps)
     - +71.7 ps (1176.5 ps)
     - +3.2 ps (1081.1 ps)
   * - flat hold, func and shift, SS / FF
     - +28.0 / +8.1 ps
     - +28.0 / +8.1 ps
     - +28.0 / +8.1 ps
   * - port registers from the flat mean arrival, SS / FF
     - at most 24.9 / 17.0 ps
     - at most 24.9 / 17.0 ps
     - at most 24.9 / 17.0 ps
   * - IR drop, top plus partition
     - 1.917% and 1.840%
     - 1.966% and 1.887%
     - 2.081% and 1.995% (2.083% and 1.997% at 925 MHz, as a bound)
   * - SLVT share, instance changes, clock wiring
     - SLVT 11.1%, 16.3%, 4.4%
     - same layouts as A0
     - SLVT 11.7%, 16.2%, 4.4%; 226, 19 (20 with the rewired instance counted, 0.14%) and 0 instances from A0; clock
       wiring equal
   * - floorplan figures, scan shift, four-state run
     - pass (scan shift through all 15,565 flops of the top)
     - same layouts as A0
     - not run (same cells and chains as A0)

Commits after 66bfbc5 add the comparisons of the lane's surviving mutants
(``formal/``, ``make mutant_proofs``, outside ``make signoff``), their
simulator script and tool-table rows, documents and records. They change no
RTL, constraint, flow, ECO script or sign-off configuration; the Makefile
gains only the line that includes ``formal/mutants.mk``.

``make handoff`` in the same clone, brought to commit 36614e4 (which makes
the hand-off write the C0 top's views from its sign-off parasitics, the step
at which it had stopped), wrote every level of A0, B0 and C0 with its
manifest; C0 holds 39 files.
