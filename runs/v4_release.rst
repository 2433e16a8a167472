V4: release 1.3 run
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
0cd9b7c, beside the locked limits and with an empty ``build/``, with the
flow's own thread counts and 7 to 14 cores for each sign-off run
(``SIGNOFF_CORES=14 SIGNOFF_PARTITION_CORES=7 SIGNOFF_OVERLAP_CORES=7``), in
2 hours 41 minutes. It rebuilt A0 at every level from the RTL to GDS, ran the B0
rounds, the C0 rounds on the path to each partition's last round, the C0
top's round, D0 at every level and D1 at the top, signed each off with the
release bars, and ran the own checks of all five steppings.

A first run of the same commit stopped part of the way through C0: the
machine's disk filled up with the build folders of earlier releases, and
translation's third C0 round, the C0 top's round and every own check then
failed on writes ("No space left on device"). Its A0 and B0 verdicts were the
same as below. That run was stopped, the old build folders were removed, and
the whole run started again from a fresh clone. Nothing in the project changed
between the two.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with the release bars
     - checks
   * - ``srm_lane``, ``srm_xlate``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``srm_top``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``srm_lane_b0``, ``srm_xlate_b0``
     - SIGNOFF FAIL
     - 29 passed; failed: frozen (open item, a fault of the command)
   * - ``srm_top_b0``
     - SIGNOFF FAIL
     - 29 passed; failed: frozen (open item), levels (the B0 partitions'
       runs failed on frozen)
   * - ``srm_lane_c0`` (round 2), ``srm_xlate_c0`` (round 3)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``srm_top_c0``
     - SIGNOFF FAIL
     - 30 passed, ``levels`` included; failed: frozen (open item)
   * - ``srm_lane_d0``, ``srm_xlate_d0``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``srm_top_d0``
     - SIGNOFF PASS
     - 31 passed, ``levels`` and ``record`` included; not applicable: antenna, rebuilt, faults
   * - ``srm_top_d1``
     - SIGNOFF PASS
     - 31 passed, ``frozen`` (with ``base_layers`` and ``clock_tree``),
       ``levels`` and ``record`` included; not applicable: antenna, rebuilt,
       faults

Translation's first C0 round, which leads only to round 3, ran without the
release bars and failed on slack, as in runs C1 and V3.

Every A0, B0, C0 and D0 DEF of the clone equals release 1.2's
(``scripts/released_defs``: "all 13 equal release 1.2 byte for byte"), and
the D1 top's DEF equals run X1's byte for byte. In the clone the D1 patch
reported the same figures as X1: 3 spares of ``spare_g18``, 8 existing nets
changed, 10 nets routed with no marker, 5 instances rewired and none added,
removed, resized or moved, the netlist equivalent to the D1 RTL, and the
worst clk path at +25.4 ps before the patch.

Own checks
----------

On the netlists and parasitics of this run's sign-off runs, every own check
of A0, B0, C0, D0 and D1 passed (``make signoff`` failed only on the four
configurations above that stop on ``frozen``). D1's, on its top run and D0's
partition runs:

.. list-table::
   :header-rows: 1

   * - check
     - D1
   * - flat setup at 1081.1 ps, func, SS / hold, FF
     - +3.2 / +7.8 ps
   * - port registers from the flat mean arrival, SS
     - at most 25.3 ps (translation)
   * - IR drop, top plus partition
     - 2.081% and 1.995% (2.083% and 1.997% at 925 MHz)
   * - SLVT share
     - 11.6%, 16.0%, 4.4%
   * - instances, wires and clock wiring against D0
     - 0 added, removed, resized or moved, 5 rewired; 8 signal nets changed by
       the patch, none otherwise; every clock net's wiring equal
   * - scan shift, four-state run
     - all 37 chains, 15,590 flops; 8 control outputs known over 344 cycles
   * - metal-only check on its failing input
     - stops on D0's top against C0's (324 instances added)
   * - timing, D0 then D1 on sign-off parasitics (``d1_timing``)
     - setup +25.4 / +25.4 ps at SS, hold +7.9 / +7.8 ps at FF

``make handoff`` in the same clone then wrote A0, B0, C0, D0 and D1, each
with its manifest (D1: the top alone, 13 files; its partitions are D0's).

Commit 0cd9b7c is tagged v1.3 after this run. Commits after it add records
and documents only: this record, the README's release section, the run
table's row, the design review's and run X1's notes; they change no RTL,
patch, constraint, flow, ECO script or sign-off configuration.
