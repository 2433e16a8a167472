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
fails when more than 4% of the level's instances were added, removed, resized, moved or rewired (a pin on a
net of another driver), or when a flop was added. It also proves the round's netlist equal to the frozen A0 netlist, register by register and with the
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

D0 spare gates
--------------

D0 gives every level spare gates, so that a fix after tapeout can be made in metal alone. They are added by ECO
on C0's last layouts (lane round 2, translation round 3, the top after its functional patch) at C0's clocks.
The partitions change in nothing else.

A group is seven cells in one row, all RVT and in sizes that ``DONT_USE_CELLS`` leaves free:

.. list-table::
   :header-rows: 1

   * - cell
     - instance
     - master
   * - NAND
     - ``spare_gNN_nand2``
     - ``NAND2x1_ASAP7_75t_R``
   * - NOR
     - ``spare_gNN_nor2``
     - ``NOR2x1_ASAP7_75t_R``
   * - AOI
     - ``spare_gNN_aoi21``
     - ``AOI21x1_ASAP7_75t_R``
   * - tie
     - ``spare_gNN_tielo``
     - ``TIELOx1_ASAP7_75t_R``
   * - mux
     - ``spare_gNN_ao22``
     - ``AO22x1_ASAP7_75t_R``
   * - inverter
     - ``spare_gNN_inv``
     - ``INVx1_ASAP7_75t_R``
   * - buffer
     - ``spare_gNN_buf``
     - ``BUFx2_ASAP7_75t_R``

ASAP7 has no 2:1 mux cell. An AO22 with the group's inverter on the select serves as one. The tie cell stands in
the middle of the group and holds every input of the group low through the net ``spare_gNN_low``, and the
outputs stay open. A group is 40 sites (2.16 um) wide. The spares and their tie nets are dont_touch, so no later
step sizes or removes them.

D0 has no spare flops. A flop with its clock tied is an unclocked register in the timing check, and a clocked
one adds sinks to a clock tree that the partitions freeze.

We aim the groups at 1.5% of the level's instances, fillers and taps aside, and the stage stops above 2%. The
lane takes 28 groups (196 cells, 1.45% of 13,530) and translation 30 (210 cells, 1.47% of 14,334).

Sites
~~~~~

Every free site of the start layout holds a filler, so a run of abutting fillers at least a group wide is a
candidate. A window is left out if any signal wire or via of the pin layer (M1) or the cut above it (V1) lies
over it, since a spare pin could touch it. On M2 we count the tracks inside the row (six on ASAP7) that no
shape comes within a spacing of over the window, and keep windows with three or more. One group goes into each
cell of a grid over the rows, at the window with the most free tracks nearest the cell's centre. Grid cells
over macros hold no window, so the grid is refined until enough cells hold one and then thinned evenly. Every
group that the lane and translation took has all six tracks free but one translation group, which has three.
``reports/spares.txt`` lists the groups.

Routing without moving a wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reroutes nets that it was not asked to route, clock nets too (the lane's first C0 round moved 9 of
its 117 clock nets), and neither dont_touch nor fixed wiring holds them. The D0 stages therefore hold every
existing wire as a special net and route only nets that have no wires:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``1_spares``
     - ``eco/spares.tcl``
     - removes the fillers under each group, places and ties the spares and writes the patched database and
       DEF, with the supply connection rules and dont_touch marks that the DEF does not carry
   * - ``2_held_route``
     - ``eco/route_held.tcl``
     - a scratch session from the LEFs and the patched DEF: every net that has wires becomes special, with its
       segments and vias as special wires of the same extents, and the nets without wires are routed with
       the flow's layers, adjustments and iterations. Only its DEF is kept.
   * - splice
     - ``eco/splice_nets``
     - copies the routed nets' statements from the scratch DEF into the patched DEF. It fails if any other
       statement would change, if a routed net has other pins than in the patched DEF or if the router
       defined a via of its own.
   * - ``2_route``
     - ``eco/read_routed.tcl``
     - reads the spliced DEF as the design, restores the supply rules and dont_touch marks, and checks that
       every net has wires and no antenna rule is broken
   * - ``3_fill``, ``4_final``
     - ``eco/fill.tcl``, ``eco/final.tcl``
     - fill and final layout, as in the timing ECO rounds

The scratch session routes whatever net lacks wires, so the same stages serve the top, where the functional
patch destroys the wires of the nets whose pins it changes. ``D0_PATCHED_LEVEL`` names the patched database
that the spares go onto, and ``D0_PATCHED_NETS_LEVEL`` a file of the nets that the patch changed.

Checks
~~~~~~

- ``scripts/net_wiring`` compares every net of C0's DEF that has wires with the D0 DEF. It fails on any net
  whose wiring changed unless the patch changed it, and on a new net left without wires. Changed and new nets
  are listed in ``reports/net_wiring_nets.txt``.
- ``scripts/clock_wiring`` compares the clock nets' wiring with C0's, and the build fails on any difference.
- ``scripts/instance_diff`` counts the instances changed against C0's DEF, within 2% at the partitions.
- The D0 netlist is proved equal to the frozen A0 netlist, as in the timing ECO rounds.
- The sign-off runs ``signoff/LEVEL_d0.toml``, whose frozen table starts from C0's last layout and keeps ports,
  pins, pin order, outline, placement, logic and clock tree. The spares drive nothing, so no kept item counts
  them as a change, and the table has no except entry for them. The views are written from that run's
  parasitics, as C0's.
- ``make test_d0_checks`` runs the wiring check on C0's first lane round against A0, the splice on a scratch
  route with a changed pin and the spares stage at a 3% share, each of which must fail.

D0 change request at the top
----------------------------

The ``ECC_ERROR`` change (Derwent-SRM plan, RTL freeze) is made on the routed C0 top by a patch, not a new
layout. The frozen RTL and bench stay as they are: ``eco/d0/rtl.patch`` and ``eco/d0/tb.patch`` are applied by
``make d0_sources`` to copies in ``build/d0/src``, which ``designs/*_d0.json`` name.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``d0_synth``
     - the synthesis script
     - the patched top whole, at A0's settings: ``files.synth`` of ``srm_top_d0``
   * - ``d0_patch_synth``
     - the synthesis script
     - ``eco/d0/srm_top_patch.sv`` alone: the new ``srm_top_ecc_error``, the address decoding and the
       read-data and response terms, with ports that meet existing nets (127 cells, 25 flops)
   * - ``1_patch``
     - ``eco/d0_top_patch.tcl``, with ``scripts/patch_netlist``
     - binds each patch port to an existing pin's net or, for a register's new next state, to its D pin,
       places the cells in free sites with free pin access near the mean of the pins they reach, swaps the
       flops for scan flops on a new ungated leaf buffer, stitches them after
       ``u_counters.event_seen[13]``, and destroys the wires of every net that gained or lost a pin
   * - ``1_spares`` to ``4_final``
     - as at the partitions
     - the spares on the patched layout, the held route of the new and changed nets, fill and final layout

The patch is checked against the patched RTL after ``1_patch`` and after ``4_final``
(``make d0_patch_equivalence``), and the sign-off's ``equiv`` and ``rtl`` checks judge the final netlist
against ``d0_synth``'s netlist and the patched RTL. The patch takes the core reset from ``rebuffer214``, a
buffer of ``u_reset.core_reset_n`` with 662 ps of slack: on the register's own net the extra load and wire
cost the counters' clock-gate enables 43 ps. A cell goes only where no held wire covers M1 or V1 over it, at
least four M2 tracks are free, and, for the scan flops, whose pins lie on M2, no M2 wire crosses it; without
that the held route found no access point for two pins and then left 14 shorts on M2 (run D1).

``scripts/instance_diff --flops`` admits the patch's 25 flops at the top, whose share of changed instances
(spares, patch cells and rewired registers) is held to 3%; ``scripts/clock_wiring --allow`` admits the one
clock net that feeds the new leaf, ``clknet_leaf_26_clk``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make d0_top-srm_top``
     - the top's D0: patch, spares, held route, checks against C0, proof against the patched RTL, sign-off
       and timing before and after
   * - ``make own_checks_d0``
     - D0's own checks across the levels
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
   * - ``make d0_partition-LEVEL``
     - the D0 layout of ``srm_lane`` or ``srm_xlate`` with its checks, GDS, sign-off, views and timing before
       and after; ``d0_spares``, ``d0_route``, ``d0_final``, ``d0_wiring`` and the other ``d0_*`` stages run
       alone, at the top too
   * - ``make test_d0_checks``
     - the D0 checks on failing inputs: moved wires, a routed net with other pins and spares over their share
   * - ``make test_eco_checks``
     - the round's own checks on failing inputs: stale sign-off parasitics, a layout over the instance share and
       a netlist with one gate changed

E0 gates
--------

E0 (``eco/e0.mk``) adds one integrated clock gate in front of each SRAM of the routed D0 translation, enabled by
the SRAM's chip enable and with ``scan_en`` as its test enable (Derwent-SRM plan, E0 outline). The stage
``1_gates`` (``eco/e0_gates.tcl``) finds the SRAMs, their clock leaves, chip-enable nets and the nearest net of
the scan enable's tree by query, places each gate in a run of fillers near its macro whose pin and cut layers
are free and whose lowest routing layer has no wire over it, and names it after the wrapper's gate
(``u_gate.u_icg``). The same stage adds the hold buffers and the threshold swap that the level lists. Routing
then follows D0's spares: every wire held, only the changed nets routed, their wiring spliced in. The E0 build
fails unless the only changed clock nets are each gate's input net and its SRAM's old clock net, and the only
new ones the gated nets.

E0's lane takes a write queue, which adds registers, so it is laid out again by the flow
(``flow/srm_lane_e0.mk``) and not gated by ECO. The lane's gate-ECO settings (``E0_GATE_BUFFER_TAPS_srm_lane``,
``E0_HOLD_PADS_srm_lane``, ``E0_TRIAL_MACRO_srm_lane``) stay in ``eco/e0.mk`` and run as ``make
e0_partition-srm_lane`` at commit a92078c (release 1.5), whose lane has no write queue. The build and CI no
longer run them.
