V3: release 1.2 run
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
e719481, beside the locked limits and with an empty ``build/``, on 8 threads
for the flow and 4 to 10 cores for each sign-off run, in 2 hours 24 minutes.
It rebuilt A0 at every level from the RTL to GDS and signed it off, ran the B0
rounds and their sign-off, the C0 rounds on the path to each partition's last
round, each signed off before the next, the C0 top's round and sign-off, D0
at every level, and the own checks of all four steppings. The C0 top's
sign-off ran beside D0's partitions and D0's top.

That run failed ``srm_top_d0`` on four checks that read its
``files.synth``, the synthesis of the patched top: ``make d0_top`` did not
build it in a clean folder (run D1 had built it by hand). Commit 2e0e6a5
adds that step and changes nothing else. In the same clone, brought to
2e0e6a5, ``make d0_top-srm_top SIGNOFF_FLAGS=--release`` synthesized the
patched top, kept every D0 layout stage (their inputs hashed as before) and
ran the top's D0 sign-off again with the release bars, at 10 cores, in
20 minutes (setup +29.1 ps at SS, hold +7.9 ps at FF, as run D1). A whole
clean run at 2e0e6a5 was not made.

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
   * - ``srm_top_d0``, run of e719481
     - SIGNOFF FAIL
     - 27 passed; failed: size, equiv, gatesim ("there is no file
       build/srm_top_d0/synth.v") and record (``synth_cells`` not measured)
   * - ``srm_top_d0``, again at 2e0e6a5
     - SIGNOFF PASS
     - 31 passed, ``levels`` and ``record`` included; not applicable:
       antenna, rebuilt, faults

Translation's first C0 round, which leads only to round 3, ran without the
release bars and failed on slack, as in run C1.

Every A0, B0 and C0 DEF of the clone equals release 1.1's
(``scripts/released_defs``: "all 10 equal release 1.1 byte for byte"), and
the three D0 DEFs equal run D1's byte for byte.

Own checks
----------

On the netlists and parasitics of this run's sign-off runs, every own check
of A0, B0, C0 and D0 passed; A0 to C0 gave release 1.1's figures.

.. list-table::
   :header-rows: 1

   * - check
     - C0
     - D0
   * - flat setup at 1081.1 ps, func, SS
     - +3.2 ps
     - +3.2 ps
   * - flat hold, func and shift, SS / FF
     - +28.0 / +8.1 ps
     - +28.0 / +7.9 ps
   * - port registers from the flat mean arrival, SS
     - at most 24.9 ps (translation)
     - at most 25.3 ps (translation)
   * - IR drop, top plus partition
     - 2.081% and 1.995% (2.083% and 1.997% at 925 MHz)
     - 2.081% and 1.995% (2.083% and 1.997% at 925 MHz)
   * - SLVT share
     - 11.7%, 16.2%, 4.4%
     - 11.6%, 16.0%, 4.4%
   * - instance changes
     - from A0: 226 (1.67%), 20 (0.14%), 0
     - from C0: 196 (1.45%), 210 (1.47%), 340 (2.55%, 25 flops)
   * - wires and clock wiring
     - clock wiring equal to A0 at every level
     - every C0 wire kept at the partitions; at the top 54 signal nets and
       ``clknet_leaf_26_clk`` changed by the patch, none otherwise
   * - scan shift, four-state run
     - (A0's chains)
     - all 37 chains, 15,590 flops; the patched top's four-state run passes

After the top's second D0 run, the clone at 2e0e6a5 ran ``make own_checks_d0``
again (every check passed with the same figures) and ``make handoff``, which
wrote A0, B0, C0 and D0 with their manifests (D0: 39 files, "from the build of
commit 2e0e6a5").

Commits after 2e0e6a5 add this record, the README's release section, the
run table's row and the closing figures; they change no RTL, patch,
constraint, flow, ECO script or sign-off configuration.
