Runs
====

One row per level and run. Timing is at the slow corner; WNS is given at the
A0 period (1219.5 ps) and, after the slash, at the B0 period (1176.5 ps).
Figures before routing use estimated parasitics and ideal clocks. The two
size columns count standard cells with ``scripts/cell_counts``: in the
synthesized netlist, and in the final layout's netlist with fillers and tap
cells left out (buffers, clock tree and hold cells included). Runs whose
netlists were not kept have no size figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, synthesized
     - cells, final netlist
   * - S1
     - all
     - synthesis
     -
     -
     -
     -
     -
     - lane 11,240, translation 11,637, top 9,367
     -
   * - P1
     - ``srm_lane``
     - detailed placement
     - +71.8 / +28.8
     - 0 / 0
     - about -9 (not repaired)
     - not routed
     - not routed
     - 11,240
     -
   * - P1
     - ``srm_xlate``
     - detailed placement
     - +71.8 / +28.8
     - 0 / 0
     - about -9 (not repaired)
     - not routed
     - not routed
     - 11,637
     -
   * - P1
     - ``srm_top``
     - detailed placement
     - +46.4 / +3.4
     - 0 / 0
     - about -9 (not repaired)
     - not routed
     - not routed
     - 9,367
     -
   * - R1
     - ``srm_lane``
     - GDS, whole sign-off
     - +94.8 / +43.0
     - 0 / 0
     - +28.6 SS, +8.5 FF
     - 0
     - 0
     - not kept
     - not kept
   * - R1
     - ``srm_xlate``
     - GDS, whole sign-off
     - +105.3 / +51.0
     - 0 / 0
     - +27.7 SS, +9.7 FF
     - 0
     - 0
     - not kept
     - not kept
   * - R2
     - ``srm_lane``
     - GDS, whole sign-off (PASS)
     - +88.1 / +57.2
     - 0 / 0
     - +27.7 SS, +8.8 FF
     - 0
     - 0
     - not kept
     - not kept
   * - R2
     - ``srm_xlate``
     - GDS, whole sign-off (electrical fails)
     - +116.5 / +73.5
     - 0 / 0
     - +28.3 SS, +10.2 FF
     - 0
     - 0
     - not kept
     - not kept
   * - R3
     - ``srm_lane``
     - GDS
     - +112.6 / +75.0
     - 0 / 0
     - +28.7 SS, +10.0 FF
     - 0
     - 0
     - not kept
     - not kept
   * - R3
     - ``srm_xlate``
     - GDS
     - +83.7 / +40.7
     - 0 / 0
     - +29.1 SS, +10.2 FF
     - 0
     - 0
     - not kept
     - not kept
   * - R4
     - ``srm_lane``
     - GDS, whole sign-off: PASS
     - +97.8 / +62.0
     - 0 / 0
     - +30.5 SS, +9.6 FF
     - 0
     - 0
     - 11,296
     - 13,526
   * - R4
     - ``srm_xlate``
     - GDS, whole sign-off: PASS
     - +123.5 / +73.9
     - 0 / 0
     - +28.0 SS, +9.8 FF
     - 0
     - 0
     - 11,637
     - 14,325
   * - R5
     - ``srm_top``
     - GDS (198 um die)
     - +129.3 / +91.2
     - 0 / 0
     - +30.4 SS, +4.9 FF
     - 5 edges
     - 0
     - 9,361
     - not kept
   * - R6
     - ``srm_top``
     - GDS, whole sign-off: PASS
     - +87.9 / +70.2
     - 0 / 0
     - +37.4 SS (flow), +7.3 FF
     - 0
     - 0
     - 9,361
     - 13,323
   * - R7
     - ``srm_top``
     - GDS (row moved east, partition pins balanced)
     - +120.3 / +98.8 (flow)
     - 0 / 0
     - +34.8 SS, +6.5 FF (flow)
     - 0
     - 0
     - 9,361
     - 13,306

   * - A0
     - ``srm_lane``
     - clean checkout of 9ae9b21, whole sign-off: PASS
     - +97.8 / +62.0
     - 0 / 0
     - +30.5 SS, +9.6 FF
     - 0
     - 0
     - 11,296
     - 13,526
   * - A0
     - ``srm_xlate``
     - clean checkout of 9ae9b21, whole sign-off: PASS
     - +123.5 / +73.9
     - 0 / 0
     - +28.0 SS, +9.8 FF
     - 0
     - 0
     - 11,637
     - 14,325
   * - A0
     - ``srm_top``
     - clean checkout of 9ae9b21, whole sign-off: PASS
     - +134.9 / +98.8
     - 0 / 0
     - +35.1 SS, +8.1 FF
     - 0
     - 0
     - 9,361
     - 13,306

   * - E1
     - ``srm_lane``
     - B0 round (no change), whole sign-off: OPEN (frozen)
     - +75.0 at 1176.5
     - 0
     - +30.5 SS, +9.6 FF
     - 0
     - 0
     - 11,296
     - 13,526
   * - E1
     - ``srm_xlate``
     - B0 round (no change), whole sign-off: OPEN (frozen)
     - +80.5 at 1176.5
     - 0
     - +28.0 SS, +9.8 FF
     - 0
     - 0
     - 11,637
     - 14,325
   * - E1
     - ``srm_top``
     - B0 round (no change), whole sign-off: OPEN (frozen)
     - +119.9 at 1176.5
     - 0
     - +35.1 SS, +8.1 FF
     - 0
     - 0
     - 9,361
     - 13,306

   * - C1
     - ``srm_lane``
     - C0 round 1 (set aside, clock wires moved), whole sign-off: FAIL (slack)
     - -2.8 at 1081.1
     - 3 endpoints failing
     - +9.5 FF
     - 0
     - 0
     - 11,296
     - 13,526
   * - C1
     - ``srm_lane``
     - C0 round 2 (threshold voltage swaps), whole sign-off: PASS
     - +8.2 at 1081.1
     - 0
     - +9.6 FF
     - 0
     - 0
     - 11,296
     - 13,526
   * - C1
     - ``srm_xlate``
     - C0 round 1, whole sign-off: FAIL (slack)
     - -3.1 at 1081.1
     - 1 endpoint failing
     - +9.8 FF
     - 0
     - 0
     - 11,637
     - 14,325
   * - C1
     - ``srm_xlate``
     - C0 round 2, stopped at the instance check (7.19%)
     - +8.6 at 1081.1 (flow)
     - 0
     - +10.2 FF (flow)
     - 0
     - 0
     - 11,637
     - not kept
   * - C1
     - ``srm_xlate``
     - C0 round 3 (one edit), whole sign-off: PASS
     - +4.5 at 1081.1
     - 0
     - +9.8 FF
     - 0
     - 0
     - 11,637
     - 14,325
   * - C1
     - ``srm_top``
     - C0 round 1 (no change), whole sign-off: frozen open (tool), levels failed on partition runs made before their record; levels PASS on the recorded runs
     - +54.9 at 1081.1
     - 0
     - +8.1 FF
     - 0
     - 0
     - 9,361
     - 13,306
   * - D1
     - ``srm_lane``
     - D0: spares on C0 round 2, held route, whole sign-off (PASS with its recorded row)
     - +8.2 at 1081.1
     - 0
     - +9.6 FF
     - 0
     - 0
     - 11,296
     - 13,722
   * - D1
     - ``srm_xlate``
     - D0: spares on C0 round 3, held route, whole sign-off (PASS with its recorded row)
     - +4.5 at 1081.1
     - 0
     - +9.8 FF
     - 0
     - 0
     - 11,637
     - 14,535
   * - D1
     - ``srm_top``
     - D0: the ECC_ERROR patch and spares on C0's layout, held route, whole sign-off
     - +29.1 at 1081.1
     - 0
     - +7.9 FF
     - 0
     - 0
     - 9,414 (patched RTL)
     - 13,630
   * - V3
     - all
     - release 1.2: clean clone of e719481, make signoff with the release bars, 2 h 24 min; srm_top_d0 signed off again at 2e0e6a5
     - as D1 and C1
     -
     -
     - 0
     - 0
     - as D1
     - as D1
   * - X1
     - ``srm_top``
     - D1: metal-only patch of D0's top with three spares, held route, whole sign-off with D0's bench
       (function group failing as it must), then every check but drc and lvs with D1's bench, recorded
     - +29.1 at 1081.1
     - 0
     - +7.8 FF
     - 0
     - 0
     - 9,397 (D1 RTL)
     - 13,630
   * - V4
     - all
     - release 1.3: clean clone of 0cd9b7c, make signoff with the release bars, 2 h 41 min, after a first
       run stopped on a full disk
     - as X1, D1 and C1
     -
     -
     - 0
     - 0
     - as X1
     - as X1
   * - T1
     - ``srm_top_t0``
     - global route of the two T0 arrangements, path table
     - +13.4 at 1081.1 (kept), -0.4 (draft)
     - 0 (kept), -0.8 (draft)
     - +10.4 FF (kept)
     - 4 (kept), 3 (draft)
     - not routed
     - 9,397 (D1 RTL)
     -
   * - T2
     - ``srm_top_t0``
     - GDS, whole sign-off, eight rounds
     - +23.7 at 1081.1
     - 0
     - +5.8 FF
     - 4
     - 0
     - 9,397 (D1 RTL)
     - 14,712
   * - V5
     - all
     - release 1.4: clean clone of a7cf4f3, make signoff with the release bars, 3 h 7 min
     - as X1, T2, D1 and C1
     -
     -
     - 0
     - 0
     - as T2
     - as T2
   * - G1
     - ``srm_lane``, ``srm_xlate``
     - power breakdown of release 1.4's runs, duty, one gate a partition routed, power check alone
     - not signed off
     -
     -
     -
     - not run
     - as D0
     -
   * - G2
     - ``srm_lane``, ``srm_xlate``
     - E0: five ECO rounds on the D0 partitions, whole sign-off of each, recorded
     - +8.4 (lane), +5.4 (translation) at 1081.1
     - 0
     - +9.6, +9.8 FF
     - held route
     - 0
     - as D0
     - D0's plus 7 (lane), 11 (translation)
   * - G3
     - ``srm_top_e0``, ``srm_top_t0_e0``
     - D1's and T0's tops signed off on the E0 partitions, recorded
     - +29.1 (D1's top), +23.7 (T0's) at 1081.1
     - 0
     - +7.8, +5.8 FF
     - released layouts
     - 0
     - 9,397 (D1 RTL)
     - as X1 and T2
   * - H1
     - ``srm_lane`` (E0)
     - E0 lane with the write queue laid out again in D0's lane abstract, trial sign-off in a working build
     - +73.3 at 1081.1
     - 0
     - +10.4 FF
     - 1 gcell edge at global route
     - 0
     - 13,531
     - 16,658
   * - H2
     - ``srm_lane_e0``, ``srm_xlate_e0``, ``srm_top_e0``, ``srm_top_t0_e0``
     - E0's four configurations signed off again on H1's layout, recorded, and E0's own checks
     - as H1 (lane), +5.4 (translation), tops +29.1 / +23.7 at 1081.1
     - 0
     - +10.4, +9.8 FF, tops +7.8 / +5.8
     - released tops
     - 0
     - as H1 and G2
     - as H1 and G2
   * - V6
     - all
     - first whole run with E0, clean clone of 27621f0, make -j2 -k signoff with the release bars; A0 top
       failed on levels (schedule order), E0 partitions passed, stopped at 07:40 before D1's and E0's tops; not a release
     - as earlier runs where reached
     -
     -
     - 0
     - 0
     - as earlier runs
     - as earlier runs

   * - V7
     - all
     - release 1.5: clean clone of a92078c, make -j2 -k signoff with the release bars, 4 h 2 min
     - as X1, T2, D1, C1, G2 and G3
     -
     -
     - 0
     - 0
     - as earlier runs
     - as earlier runs
   * - Q1
     - ``srm_lane_queue``
     - write-queue lane for A0 to T0, laid out twice in A0's lane abstract (the second with the output gate
       hung at the registers' mean) and signed off, recorded
     - +73.7 at 1081.1 (first layout +73.5)
     - 0
     - +8.3 FF (first layout +9.9)
     - 5 gcell edges at global route
     - 0
     - 13,514
     - 16,855

R1 to R3 and R7 rows give the flow's own routed timing; R4, R6 and A0 setup
at 1219.5 ps and hold come from the whole sign-off runs, setup at 1176.5 ps
from the flow. Records: ``s1_first_synthesis.rst``, ``p1_first_placement.rst``,
``r1_partitions_routed.rst`` (R1 and R2), ``r4_partitions_signoff.rst`` (R3
and R4), ``r5_top_routed.rst`` (R5 and R6), ``f1_flat_timing.rst`` (own checks across the
hierarchy on R4 and R6), ``r7_a0_closure.rst`` (R7 and the A0 run), ``e1_b0_round.rst`` (the
first B0 round; its WNS is at the B0 period only), ``v1_release.rst`` (the
release run of commit c8c04cb, every configuration with the release bars),
``c1_c0_rounds.rst`` (the C0 rounds; WNS at the C0 period only),
``v2_release.rst`` (the release run of commit 66bfbc5, every configuration of
the three steppings with the release bars),
``m1_lane_mutants.rst`` (the proofs of the lane's surviving mutants, no
layout), ``d1_d0_eco.rst`` (the D0 stepping; WNS at the C0 period only),
``v3_release.rst`` (the release run of release 1.2, every configuration of the
four steppings with the release bars), ``x1_d1_metal_eco.rst`` (the D1
stepping; its name keeps it apart from run D1, which built D0),
``v4_release.rst`` (the release run of release 1.3, every configuration of the
five steppings with the release bars), ``t1_t0_floorplan.rst`` (the T0
arrangements at global route and the path table; flow timing on the layout's
constraints), ``t2_t0_closure.rst`` (the T0 top's rounds and sign-off),
``v5_release.rst`` (the release run of release 1.4, every configuration of the
six steppings with the release bars), ``g1_e0_breakdown_trial.rst`` (E0's power
breakdown, duties and trial gates), ``g2_e0_rounds.rst`` (E0's rounds on the
partitions), ``g3_e0_signoff.rst`` (E0's four configurations signed off),
``v6_release_attempt.rst`` (the first whole run with E0, stopped, not a release),
``v7_release.rst`` (the release run of release 1.5, every configuration of the
seven steppings with the release bars), ``h1_e0_lane_queue.rst`` (H1 and H2:
the lane's write queue, its layout and E0 signed off again),
``q1_queue_a0_t0.rst`` (Q1: the write queue in A0 to T0, its lane layout
and the tops signed off again).
``signoff.csv`` holds the figures of the whole runs, written by
``signoff run --record``.
