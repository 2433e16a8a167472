V6: first release run with E0 (not a release)
=============================================

``make -j2 -k signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of
commit 27621f0 with an empty ``build/``, from 04:29, the first whole run of
the new one-target-a-step ``make signoff`` (design review RV19). It is not
release 1.5: the A0 top's run failed, for a fault of the new schedule, and
the run was stopped at 07:40, before D1's top and E0's tops had finished.
No tag was placed.

Cause
-----

The B0 partitions' layouts equal A0's byte for byte, and so do their GDS
files. The A0 top's ``levels`` check takes, for each partition, the run that
it finds for that GDS. Release 1.4 ran the A0 top before any B0 run. With two
jobs, ``srm_xlate_b0`` finished at 04:56 and the A0 top's run at 05:43, so the
check took the B0 run, which fails on ``frozen``:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail srm_xlate: build/signoff/srm_xlate_b0/report.json says FAIL
   SIGNOFF FAIL srm_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Commit 9ce38f7 makes the B0 partitions' runs wait for the A0 top's, as in
release 1.4. That order was not tested in a whole run.

Steps reached
-------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - A0 layouts, D1 synthesis
     - 04:32 to 04:35
     - passed
   * - ``srm_lane``, ``srm_xlate``
     - 04:45, 04:46
     - SIGNOFF PASS
   * - B0 rounds; ``srm_lane_b0``, ``srm_xlate_b0``, ``srm_top_b0``
     - 04:46 to 05:47
     - rounds passed; SIGNOFF FAIL on frozen, as released (the top also on
       levels)
   * - C0 rounds; ``srm_lane_c0``, ``srm_xlate_c0``
     - 05:05, 05:07
     - SIGNOFF PASS
   * - D0 partitions
     - 05:20, 05:31
     - SIGNOFF PASS at both
   * - T0 layout and ``srm_top_t0``
     - 05:42
     - SIGNOFF PASS
   * - ``srm_top``
     - 05:43
     - SIGNOFF FAIL on levels (above)
   * - own checks of A0, B0, C0
     - 05:45 to 07:09
     - passed
   * - C0 top round and ``srm_top_c0``
     - 05:47, 07:07
     - round passed; SIGNOFF FAIL on frozen, as released
   * - D0 top and ``srm_top_d0``, D0 timing, D0 own checks
     - 07:12, 07:13
     - SIGNOFF PASS; passed
   * - ``srm_lane_e0``, ``srm_xlate_e0`` (E0 rounds)
     - 07:33, 07:40
     - SIGNOFF PASS at both, 30 passed, ``record`` included. Each DEF equals
       run G2's byte for byte, with the same figures (setup +8.38 / +5.41 ps,
       hold +9.61 / +9.77 ps, 16.21 / 36.65 mW)
   * - D1 top's sign-off, then E0's tops and own checks
     - not reached
     - stopped while ``srm_top_d1`` ran

Every A0 to T0 DEF of the clone equals release 1.4's (``scripts/released_defs
--build``: "all 15 equal release 1.4 byte for byte", at 07:25).

Time
----

The D0 top's step took 85 minutes beside the C0 top's run, against about 40
in the schedule's model (release 1.4's file dates), and the D0 top was done
2 h 43 min after the start. The D0, D1 and E0 tops form one chain of top runs
at 7 cores each, which two jobs cannot shorten, so the whole run with E0 would
take about 5 hours, over the target of about 4 h 30 min. Not measured to the end.

CI
--

``.ci/run`` from a clean clone with an empty HOME passed at 27621f0 in 1,281 s
and at 9ce38f7 in 1,400 s, each beside this run. Neither time is the CI's
alone, which was not measured.
