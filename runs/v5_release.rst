V5: release 1.4 run
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
a7cf4f3, beside the locked limits and with an empty ``build/``, with the
flow's own thread counts and 7 to 14 cores for each sign-off run
(``SIGNOFF_CORES=14 SIGNOFF_PARTITION_CORES=7 SIGNOFF_OVERLAP_CORES=7``), in
3 hours 7 minutes. It rebuilt A0 at every level from the RTL to GDS, ran the B0
rounds, the C0 rounds on the path to each partition's last round, the C0
top's round, D0 at every level, D1 at the top and T0's top, signed each off
with the release bars, and ran the own checks of all six steppings. The tag
v1.4 was placed on a7cf4f3 after the run. ``make handoff`` in the same clone
then wrote A0 to T0 with their manifests.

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
     - 31 passed; not applicable: antenna, rebuilt, faults
   * - ``srm_top_d1``
     - SIGNOFF PASS
     - 31 passed, ``frozen`` included; not applicable: antenna, rebuilt,
       faults
   * - ``srm_top_t0``
     - SIGNOFF PASS
     - 30 passed, ``levels`` and ``record`` included; not applicable: frozen,
       antenna, rebuilt, faults

Translation's first C0 round, which leads only to round 3, ran without the
release bars and failed on slack, as in runs C1, V3 and V4.

Every A0, B0, C0, D0 and D1 DEF of the clone equals release 1.3's
(``scripts/released_defs``: "all 14 equal release 1.3 byte for byte"). T0's
top DEF equals run T2's byte for byte, and its sign-off gave the same figures
as T2 (setup +23.7 ps at SS, hold +5.8 ps at FF, wire length 173,153 um).

Own checks
----------

Every own check of A0 to T0 passed (``make signoff`` failed only on the four
configurations above that stop on ``frozen``). T0's, on its top run and D0's
partition runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, functional mode
     - setup +3.2 ps at SS, hold +5.5 ps at FF
   * - port registers from the mean clock arrival
     - at most 25.5 ps (translation, SS), limit 30 ps
   * - IR-drop sums
     - 1.529% + 0.515% = 2.044% (translation), 1.958% (lane), at most 3%
   * - SLVT share
     - 11.6% / 16.0% / 5.7%
   * - scan shift and four-state run
     - 37 chains, 15,590 flops; pass
   * - floorplan checks with T0's targets
     - pass; the five bad inputs each fail for their reason
   * - view sessions
     - the FF session stops on the SS partition views and on none

Hand-off views
--------------

The top views of release 1.4 are written with the partitions' views of each
corner (design review RV15). In release 1.3, A0's FF view gave
``sack_ready`` an early clock-to-output of 415.4 ps (the SS partition views)
and D0's FF view had no arc at that pin. In release 1.4 the first entry of
that table is 262.0 ps for A0, 263.6 ps for D0 and 269.7 ps for T0. A0's to
D1's layouts, and so their DEF and GDS files, are those of release 1.3. The
T0 folder holds the top alone, 13 files.

CI passed from a clean clone of a7cf4f3 with an empty ``HOME`` in 868 s,
T0's early sign-off on the D1 synthesis included, while the release run
shared the machine.
