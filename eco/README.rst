Timing ECO steppings
====================

The faster steppings are built by timing ECO rounds on the routed A0 databases (``build/LEVEL/12_final.odb``),
with the A0 RTL, constraints and flow scripts unchanged. B0 runs the core clock at 1176.5 ps (850 MHz) and C0
at 1081.1 ps (925 MHz), each with ``axi_clk`` at twice the period. The SDC files are the A0 ones, read with
``CLOCK_PERIOD`` set to the stepping's period, so every port budget keeps its share of the period and the
uncertainty stays at 36.6 ps for setup and 8 ps for hold. B0 took one round, in ``build/LEVEL_b0``. C0 takes
numbered rounds, in ``build/LEVEL_c0/rN``. The A0 folders are only read.

The partitions go first, since the top's round and its sign-off take their views and layouts.

Round
-----

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``1_repair``
     - ``eco/repair.tcl``
     - reads the start database and its sign-off run's own parasitics (SS and FF), holds the clock tree,
       removes the fillers, applies the round's own edits, repairs setup and hold, places new and resized
       cells with the others locked, and destroys the wires of every net whose pins changed or moved, inside
       an incremental global route
   * - ``2_route``
     - ``eco/route.tcl``
     - detailed route from the remaining wires, only where a net lacks wires, antenna check and repair by
       metal bridges
   * - ``3_fill``
     - ``eco/fill.tcl``
     - fillers and supply connections
   * - ``4_final``
     - ``eco/final.tcl``
     - final checks, database, DEF, netlist and one extracted SPEF a corner, then the GDS by the A0 merge
   * - ``views_SS``, ``views_TT``, ``views_FF``
     - ``flow/views.tcl`` (B0), ``eco/views.tcl`` (C0)
     - LEF and Liberty of the round's layout, one session a corner; C0's from its sign-off run's parasitics
   * - ``timing_BEFORE_*``, ``timing_AFTER_*``
     - ``eco/timing.tcl``
     - both modes at SS and FF, before (start layout, its sign-off parasitics) and after (the round's layout,
       own extraction)

A round then compares the A0 DEF with its own (``scripts/instance_diff``), so C0's rounds count together, and
fails when more than 4% of the level's instances were added, removed, resized or moved, or when a flop was
added. It also proves the round's netlist equal to the frozen A0 netlist, register by register and with the
scan enable free (see ``tools/``).

Each stage runs through the stage runner, so a round whose inputs hash as before is kept. The top's round
starts the partitions' rounds first unless ``ECO_BUILD_PARTITIONS=0``.

B0 repair settings
------------------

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

C0 rounds
---------

A C0 round starts from the database of the round before it and the parasitics of that round's whole sign-off
run, which must have judged that round's DEF as it is now (its SHA-256 in the run's report). The first round
starts from A0. A round may name another start where the round before it cannot serve (``C0_FROM_*`` in
``eco/eco.mk``), its own setup moves (``C0_MOVES_*``), margin (``C0_MARGIN_*``) and edits (``C0_EDITS_*``, a
script of ``eco/`` sourced ahead of the repair). ``C0_PATH_*`` lists the rounds that lead to a level's last
round, which ``make signoff`` runs in order, each with its sign-off.

Rounds are planned from the paths of their start layout (``make eco_paths-LEVEL STEPPING=c0 ROUND=N``: every
endpoint within the margin with its depth, its slowest stages and the cells on its worst path).

The views of a C0 partition are written from the parasitics of its last round's sign-off run, not from the
flow's own extraction. The top's sign-off judges each partition by its view's minimum period, and the flow's
extraction reads the lane 13 ps and translation 6.6 ps slower than the partition's own sign-off does. Views from
the flow would make the top fail a partition that its own sign-off passes, or force a repair margin that
changes more cells than the 4% allow. From the sign-off's parasitics, the view times what the partition was
signed off on, within about 3 ps, which is how far the sign-off's timer and ours differ on the same parasitics
(A0 lane at 1081.1 ps: -20.4 ps at sign-off, -23.7 ps here; the lane's last round: +8.2 ps at sign-off, a
minimum period of 1,073.0 ps in its view).

The margin comes from the 1070 ps trial of the first B0 scripts: the repair read +10.1 ps on the lane, the
flow's extraction of the routed result -6.4 ps, and that extraction reads about 10 ps under the sign-off's
parasitics. The routed result therefore lay about 6.5 ps under the repair's figure on the parasitics that the
views now use. We aim 12 ps, which leaves about 5 ps in the view. A round of threshold voltage swaps changes
no wire, so its repair's figure is the routed result, and 8 ps serves it. Note that the repair aims about 1% of the
period beyond any margin on its own, so it brings every endpoint within about 23 ps into the repair.

Two hazards of the round were met at full size and are handled in the scripts:

- The router, once it runs, reroutes nets around the ones that lost their wires, clock nets included: the
  lane's first C0 round moved wires of 9 of its 117 clock nets. A round of threshold voltage swaps alone
  (``vt_swap``) therefore runs without the incremental global route, which strips the wires of every net that
  the repair touches, and keeps every wire, since ASAP7's flavours of a cell share its outline and pin shapes.
  The detailed route runs only where a net lacks wires.
- The repair's whole-path work reaches far: with all moves, translation's second round changed 1,030 cells for
  one failing endpoint. A round that needs a few changes gives them as its own edits instead.

Every round's wiring of clock nets is compared with A0's (``scripts/clock_wiring``), since hold at FF is only
8 to 10 ps. The rounds run and their results are in the run record of C0 (runs, C1).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-LEVEL``
     - one B0 round of LEVEL (``srm_lane``, ``srm_xlate`` or ``srm_top``); ``STEPPING=c0 ROUND=N`` for C0
   * - ``make c0_partition-LEVEL``
     - a partition's C0 rounds of ``C0_PATH_*`` in order, each signed off, and the last round's views
   * - ``make eco_paths-LEVEL STEPPING=c0 ROUND=N``
     - the endpoints within the margin on a round's start layout
   * - ``make signoff_b0``
     - every level's round, then the sign-off of ``srm_lane_b0``, ``srm_xlate_b0`` and ``srm_top_b0``
   * - ``make handoff``
     - GDS, LEF, Liberty, netlist, SPEF and SDC of every level and stepping in ``build/handoff/STEPPING``
   * - ``make test_eco_checks``
     - the round's own checks on failing inputs: stale sign-off parasitics, a layout over the instance share and
       a netlist with one gate changed
