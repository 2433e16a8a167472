V7: release 1.5 run
====================

``make -j2 -k signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of
commit a92078c with an empty ``build/``, from 08:06:39 to 12:08:48, in
4 hours 2 minutes, with two make jobs and 7 cores for each sign-off run
(``SIGNOFF_TOP_CORES`` and ``SIGNOFF_PARTITION_CORES`` at their default of
7). It rebuilt A0 at every level from the RTL to GDS, ran the B0 rounds, the
C0 rounds on the path to each partition's last round, the C0 top's round, D0
at every level, D1 at the top, T0's top and E0's partitions, signed off all
eighteen configurations with the release bars, and ran the own checks of all
seven steppings. The tag v1.5 was placed on a92078c after the run. ``make
handoff`` in the same clone then wrote A0 to E0 with their manifests
(4.5 minutes; A0 to D0 39 files each, D1 and T0 13 each, E0 52: both
partitions and both tops).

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
     - 30 passed, ``levels`` included; not applicable: frozen, antenna,
       rebuilt, faults
   * - ``srm_lane_b0``, ``srm_xlate_b0``
     - SIGNOFF FAIL, as released
     - 29 passed; failed: frozen (open item, a fault of the command)
   * - ``srm_top_b0``
     - SIGNOFF FAIL, as released
     - 29 passed; failed: frozen (open item), levels (the B0 partitions'
       runs failed on frozen)
   * - ``srm_lane_c0`` (round 2), ``srm_xlate_c0`` (round 3)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``srm_top_c0``
     - SIGNOFF FAIL, as released
     - 30 passed, ``levels`` included; failed: frozen (open item)
   * - ``srm_lane_d0``, ``srm_xlate_d0``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``srm_top_d0``, ``srm_top_d1``
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, rebuilt, faults
   * - ``srm_top_t0``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``srm_lane_e0``, ``srm_xlate_e0``
     - SIGNOFF PASS
     - 30 passed, ``frozen`` and ``record`` included; not applicable:
       antenna, rebuilt, levels, faults
   * - ``srm_top_e0``, ``srm_top_t0_e0``
     - SIGNOFF PASS
     - 30 passed, ``goals`` (power at most 121.2 mW) and ``record`` included; not applicable: frozen, antenna, rebuilt, faults

Translation's first C0 round, which leads only to round 3, ran without the
release bars and failed on slack, as in runs C1 and V3 to V6.

Every A0 to T0 DEF of the clone equals release 1.4's (``scripts/released_defs
--build``: "all 15 equal release 1.4 byte for byte", at 11:18). The E0
partitions' DEFs equal run G2's byte for byte (SHA-256 8e9ae5ca... for the
lane, aea1fc01... for translation), and their runs give G2's figures. Setup
WNS, hold WNS and power of every A0 to T0 run equal release 1.4's run V5
report for report.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup WNS at SS
     - hold WNS at FF
     - ``power_mw``
   * - ``srm_top`` (A0, 1219.5 ps)
     - +134.9 ps
     - +8.13 ps
     - 134.12
   * - ``srm_top_d0``
     - +29.1 ps
     - +7.92 ps
     - 142.58
   * - ``srm_top_d1``
     - +29.1 ps
     - +7.83 ps
     - 142.58
   * - ``srm_top_t0``
     - +23.7 ps
     - +5.81 ps
     - 142.68
   * - ``srm_lane_e0``
     - +8.38 ps
     - +9.61 ps
     - 16.21
   * - ``srm_xlate_e0``
     - +5.41 ps
     - +9.77 ps
     - 36.65
   * - ``srm_top_e0``
     - +29.1 ps
     - +7.83 ps
     - 103.51
   * - ``srm_top_t0_e0``
     - +23.7 ps
     - +5.81 ps
     - 103.61

Own checks
----------

Every own check of A0 to E0 passed; ``make signoff`` failed only on the four
configurations above that stop on ``frozen``. E0's, with the E0 partitions in
both chips, give run G3's figures:

.. list-table::
   :header-rows: 1

   * - check
     - D1's chip
     - T0's chip
   * - flat setup at SS / hold at FF, both modes
     - +3.1 / +7.8 ps
     - +3.1 / +5.5 ps
   * - port registers from the mean clock arrival (at most 30 ps)
     - 25.4 ps (translation, SS)
     - 25.7 ps (translation, SS)
   * - IR sums, top plus translation / lane (at most 3%)
     - 1.676% / 1.471%
     - 1.644% / 1.439%
   * - SLVT, lane / translation / top (at most 32%)
     - 11.6% / 16.0% / 4.4%
     - 11.6% / 16.0% / 5.7%
   * - scan shift
     - 37 chains, 15,590 flops
     - 37 chains, 15,590 flops
   * - SRAM clock pulses against enabled cycles
     - lane 4 macros, translation 9: every count equal in the workload run,
       every macro pulsed in each of 400 shift cycles
     - as D1's chip (same partitions)

The four-state run, the instance and wiring comparisons against D0, the
clock-slew check and the failing inputs of the pulse, clock-wiring and
clock-slew checks ran too, each as in run G3.

Hand-off views
--------------

Each Liberty view is written in a timer session of its own corner, with the
partitions' views of that corner (design review RV15). In E0's D1 top view,
the first entry of ``sack_ready``'s rising clock-to-output table is 465.6 ps
at SS and 263.6 ps at FF, as D0's in release 1.4. The handoff of E0's tops
failed before commit a92078c: a line break inside a make call's argument
reached the shell, which ran the SPEF's path as a command. It was found by
running ``make handoff_e0`` on run G3's build while a first start of this
run at 457971a was in its A0 layouts; that start was stopped after four
minutes, and the run began again at a92078c.

The frozen rows, tried again
----------------------------

The four ``tool:`` rows of ``signoff/pending`` (``srm_lane_b0``,
``srm_xlate_b0``, ``srm_top_b0`` and ``srm_top_c0`` on ``frozen``) were run
again with signoff 1.6d before this run, with ``--only frozen`` and an
``--out`` of their own, on run V6's layouts. Each stopped as before, in 3 to
12 s:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 4 s
           error run: frozen.start is the final layout itself [open: tool: ...]

and in this run, with the release bars, the same check fails for the same
reason. The rows stay.

Schedule and time
-----------------

Each step of ``make signoff`` is a target; make starts ready steps in the
order of the goal's prerequisites, and commit 457971a put the chain of tops
(A0, C0's round, D0, D1, E0) and the steps that feed it first. make takes
the next ready step in that order and waits for a free job for it, so a
later step that became ready while both jobs ran can still come first:
D0's top waited 6 minutes (09:13 to 09:19) while T0's layout and then the
C0 top's run took the job that came free first, and D1's top waited 37
minutes (10:00 to 10:37) behind B0's top run, with T0's top run in the other
job. Start times follow from the order of the log's "started" lines and the
state files' times; end times are the state files'.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - A0 layouts and D1's synthesis
     - 08:06
     - 08:12
   * - ``srm_lane``, ``srm_xlate``
     - 08:12
     - 08:21
   * - ``srm_top``
     - 08:22
     - 08:59
   * - C0 and D0 partitions
     - 08:20
     - 09:11
   * - B0's rounds, ``srm_lane_b0``, ``srm_xlate_b0``
     - 08:21
     - 09:19
   * - C0 top round, then ``srm_top_c0``
     - 09:12
     - 09:52
   * - T0's layout
     - 09:13
     - 09:15
   * - D0's top
     - 09:19
     - 10:00
   * - ``srm_top_t0``
     - 09:52
     - 10:35
   * - ``srm_top_b0``
     - 10:00
     - 10:37
   * - D1's top
     - 10:37
     - 11:18
   * - E0's partitions
     - 10:38
     - 11:04
   * - E0's tops
     - 11:20
     - 12:05
   * - E0's own checks
     - 12:05
     - 12:08

The whole run took 4 hours 2 minutes, within the target of about 4 h 30 min
(design review RV19), where run V6 pointed to about 5 hours. The A0 top's
run took 36 minutes here against 57 in V6, beside lighter steps.

CI
--

``.ci/run`` from a clean clone of a92078c with an empty ``HOME``, alone on
the machine after this run: passed in 1,024 s (17 min), under the
20-minute limit. Release 1.4's run and run V6 gave CI times only beside a
release run.
