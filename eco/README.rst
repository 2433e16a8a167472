B0 timing ECO
=============

The B0 stepping runs the core clock at 1176.5 ps (850 MHz) and ``axi_clk`` at twice that period. It is built
by a timing ECO round on a copy of each level's routed A0 database (``build/LEVEL/12_final.odb``), with the A0
RTL, constraints and flow scripts unchanged. The SDC files are the A0 ones, read with ``CLOCK_PERIOD`` set to
1176.5, so every port budget keeps its share of the period and the uncertainty stays at 36.6 ps for setup and
8 ps for hold. The results of a round go to ``build/LEVEL_b0`` and the A0 folders are only read.

The partitions go first, since the top's round and its sign-off take their B0 views and layouts.

Round
-----

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``1_repair``
     - ``eco/repair.tcl``
     - reads the A0 database and the sign-off's own parasitics (SS and FF), holds the clock tree, removes the
       fillers, repairs setup and hold, places new and resized cells with the others locked, and destroys the
       wires of every net whose pins changed or moved, inside an incremental global route
   * - ``2_route``
     - ``eco/route.tcl``
     - detailed route from the remaining wires, antenna check and repair by metal bridges
   * - ``3_fill``
     - ``eco/fill.tcl``
     - fillers and supply connections
   * - ``4_final``
     - ``eco/final.tcl``
     - final checks, database, DEF, netlist and one extracted SPEF a corner, then the GDS by the A0 merge
   * - ``views_SS``, ``views_TT``, ``views_FF``
     - ``flow/views.tcl``
     - LEF and Liberty of the round's layout, one session a corner
   * - ``timing_a0_*``, ``timing_b0_*``
     - ``eco/timing.tcl``
     - both modes at SS and FF, before (A0 layout, sign-off parasitics) and after (B0 layout, own extraction)

A round then compares the A0 and B0 DEF files (``scripts/instance_diff``) and fails when more than 4% of the
level's instances were added, removed, resized or moved, or when a flop was added. It also proves the B0
netlist equal to the frozen A0 netlist, register by register and with the scan enable free (see ``tools/``).

Each stage runs through the stage runner, so a round whose inputs hash as before is kept. The top's round
starts the partitions' rounds first unless ``ECO_BUILD_PARTITIONS=0``.

Repair settings
---------------

Setup repair only sizes cells, adds or removes buffers and copies gates. It rebuilds no logic, moves no placed
cell and leaves the clock tree alone: every clock net and every cell on one, sinks included, is marked
dont_touch for the repair.

We keep a setup margin of 10 ps. The round times the A0 layout with the sign-off's own parasitics, and on the
lane that read 71.7 ps of setup slack at SS where the sign-off measured 75.0 ps, so the two timers agree to a
few picoseconds on unchanged nets. The nets that the round changes keep their A0 parasitics, or none, until
they are routed again, and the margin is for their new wires. In a trial at 1070 ps the lane's repair read
+10.1 ps on those parasitics and the flow's extraction of the routed result -6.4 ps, where the flow's
extraction of the unchanged A0 lane reads about 10 ps under the sign-off's parasitics.

We keep a hold margin of 3 ps and pad only ends that miss it. Hold does not move with the period, and the A0
layouts passed hold at FF with 7 to 10 ps, so a larger margin would change cells that need no change.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-LEVEL``
     - one round of LEVEL (``srm_lane``, ``srm_xlate`` or ``srm_top``)
   * - ``make signoff_b0``
     - every level's round, then the sign-off of ``srm_lane_b0``, ``srm_xlate_b0`` and ``srm_top_b0``
   * - ``make handoff_b0``
     - GDS, LEF, Liberty, netlist, SPEF and SDC of every B0 level in ``build/handoff/LEVEL_b0``
   * - ``make test_eco_checks``
     - the round's own checks on failing inputs: stale sign-off parasitics, a layout over the instance share and
       a netlist with one gate changed
