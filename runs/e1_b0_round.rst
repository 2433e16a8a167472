E1: B0, the first timing ECO round
==================================

E1 (commit 895eb41, flow of the A0 commit 9ae9b21) ran one B0 round on a copy
of each level's routed A0 database, partitions first, then the top on the
partitions' B0 views (``make eco-srm_top``, 4 threads for the partitions'
development runs and 8 for these). Each round read the A0 sign-off run's own
parasitics of that layout, timed it at 1176.5 ps with the locked uncertainty
(36.6 ps setup, 8 ps hold), and repaired setup with a 10 ps margin and hold
with a 3 ps margin, with the clock tree held.

No level has a failing path at 1176.5 ps, so no round changed anything: the
repair found nothing to do, no net was routed again, and each B0 DEF equals
its A0 DEF byte for byte. The round still wrote the B0 database, netlist,
SPEF, GDS and views, proved the netlist equal to the frozen A0 netlist and
ran the sign-off of its level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``srm_lane``
     - ``srm_xlate``
     - ``srm_top``
   * - instances changed / moved
     - 0 / 0 of 13,530 (0.00%)
     - 0 / 0 of 14,334 (0.00%)
     - 0 / 0 of 13,311 (0.00%)
   * - flops added
     - 0
     - 0
     - 0
   * - func setup WNS at SS, before / after (ps)
     - +71.7 / +62.0
     - +80.4 / +73.9
     - +104.7 / +105.7
   * - func setup TNS at SS, before / after (ps)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - func hold WNS at FF, before / after (ps)
     - +9.6 / +9.8
     - +9.8 / +10.2
     - +8.1 / +6.5
   * - shift setup WNS at SS, before / after (ps)
     - +5,302.5 / +5,296.3
     - +5,385.1 / +5,376.9
     - +5,203.6 / +5,185.2
   * - shift hold WNS at FF, before / after (ps)
     - +9.6 / +9.8
     - +9.8 / +10.2
     - +8.1 / +6.5
   * - equivalence to the frozen A0 netlist
     - equivalent
     - equivalent
     - equivalent
   * - B0 sign-off, setup at SS / hold at FF (ps)
     - +75.0 / +9.6
     - +80.5 / +9.8
     - +119.9 / +8.1
   * - B0 sign-off, static IR drop
     - 0.40%
     - 0.47%
     - 1.49%
   * - B0 sign-off verdict
     - OPEN (frozen)
     - OPEN (frozen)
     - OPEN (frozen, levels)

"Before" is the A0 layout on the sign-off's parasitics, "after" the B0
layout on the flow's own extraction; the two layouts are the same, so the
differences (up to 10 ps of setup on the lane and 1.6 ps of hold on the top)
are those between the two extractions. The sign-off figures come from the
whole runs of ``srm_lane_b0``, ``srm_xlate_b0`` and ``srm_top_b0``, each made
with ``--record``. The top's ``levels`` check is open only because the
partitions' B0 runs are open for the same reason.

The sign-off's ``frozen`` check did not compare the layouts::

    OPEN  frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself

It refuses a start that equals the final layout, which is what a round with
nothing to repair leaves. The pending list carries it as a fault of the
command, and the round's instance diff (``scripts/instance_diff`` on the A0
and B0 DEF files, which also fails on an added flop) and its equivalence
proof stand in. Every other check of the B0 runs passed, including timing at
the 1.1765 ns target in both modes and at every corner, DRC, the power grid
and IR drop, the bench, coverage and mutants.

The own checks across the hierarchy on the B0 runs' netlists and parasitics
(``make own_checks_b0``) passed: flat setup +71.7 ps at SS and +215.6 ps at FF
at 1176.5 ps, flat hold +28.0 ps at SS and +8.1 ps at FF in both modes, port
registers at most 24.9 ps from the flat mean (translation at SS), and IR drop
sums of 1.89% (lane) and 1.97% (translation) against 3%.
