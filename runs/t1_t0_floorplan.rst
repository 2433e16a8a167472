T1: T0 floorplan, two arrangements and the path table
=====================================================

T1 chose the floorplan of the T0 top (Derwent-SRM plan, section T0 outline):
D1's top in a 200 x 372 um slot, around D0's partitions, at D1's clocks. The
two arrangements were built from the same scripts and settings to global
route at 8 threads, and only ``MACRO_ARRANGEMENT`` differs:

- ``output_northeast`` (kept). Lanes 0 and 1 at the north-west and
  north-middle, mirrored; translation, lane 2 and lane 3 in the south row.
  The north-east slot holds the output side: the update queues, arbiter and
  counters in its south 90 um, the output stage and the counters' event
  register in a 30 um square at its south-east corner beside the update
  pins, and the register interface free above them under its pins.
- ``output_northwest``, the first draft. The north-west slot is left empty
  and the output side is placed in the strip with the crossbar.

Both have the update pins on the east edge, the ingress pins, ``clk``,
``rst_n`` and ``scan_en`` on the west edge at the strip's height, and each
partition's chains on the edge over its scan pins.

Comparison at global route
--------------------------

Figures after the repair on global routes, with the layout's constraints (the
top's, plus the reset share that the T0 layout holds, run T2), at SS for setup
and FF for hold. Overflow is the final congestion report's total of gcell
edges over capacity. Densities are cell area over the rows of each region
(``make t0_figures``).

.. list-table::
   :header-rows: 1

   * - figure
     - north-east output slot (kept)
     - north-west empty slot (draft)
   * - overflow
     - 4 edges
     - 3 edges
   * - setup WNS / TNS at SS
     - +13.4 / 0 ps
     - -0.4 / -0.8 ps (reset paths to ``u_lane1`` and ``u_lane3``)
   * - hold WNS at FF
     - +10.4 ps
     - +7.5 ps
   * - wire length (global route)
     - 205,402 um
     - 213,722 um
   * - tightest gcell area
     - 107% of capacity
     - 106%
   * - strip density
     - 8.6% (363 um² over 4,202 um² of rows)
     - 60.9% (2,546 um²)
   * - output slot density
     - 19.5% (2,259 um² over 11,590 um²)
     - no rows
   * - scan bands (south / north)
     - 1.5% / 1.0%
     - 42.8% / 21.8%

We keep the north-east arrangement. Its setup is 13.8 ps better and its wire
4% shorter, and both routes are within a few gcell edges of capacity. The
draft fills its strip to three times the cell budget that A0's density allows
(760 um², plan T0 outline), and its cells spill into the north and south bands
that the scan repair needs, which leaves no room for later repair buffers
there. The draft's global route did not overflow much more than the kept one,
as the review expected (TR1); it is the strip's budget and the reset paths'
setup that rule it out. The same comparison before the reset share was held
(run T2, round 7) gave 0 against 1 edge of overflow and +49.5 against
+53.7 ps of setup.

.. image:: pictures/t1_srm_top_t0_congestion.png

The kept arrangement's congestion map at global route: the output side fills
the south 90 um of the output slot, the register interface stands under its
pins, and the tightest gcells lie along the strip's north edge, where the
lanes' update buses turn toward the output slot.

Path table
----------

``make t0_path_table-srm_top_t0`` (``scripts/t0_path_table.tcl``) gives the
longest top path of each category at SS on the D0 partitions' views: on the
placed top (``T0_PATH_CHECKPOINT=6_detail_place``, placement estimate, ideal
clocks) and on the routed top (``12_final`` with its extracted SPEF,
propagated clocks). The top's delay counts from the input delay at a port,
with its driving cell, or from the clock-to-output at a partition pin or top
flop. Reset and scan are held to the plan's shares of the period (10% and
5%). The other rows use the room that the timer leaves, so their margin is
the slack. The figures are the kept layout's (run T2, round 8).

.. list-table::
   :header-rows: 1

   * - category
     - longest routed path
     - distance
     - top delay placed / routed
     - share
     - margin placed / routed
   * - reset
     - ``rst_n`` to ``u_xlate/rst_n`` (lanes: 51.9 to 64.8 ps)
     - 49.4 um
     - 114.4 / 84.5 ps
     - 108.1 ps
     - -6.2 / +23.6 ps
   * - scan
     - ``scan_in[1]`` to ``u_xlate/scan_in[1]``
     - 3.3 um
     - 26.8 / 58.4 ps
     - 54.1 ps
     - +27.3 / -4.3 ps
   * - register interface to the partitions
     - ``u_crossing.inj_bit[1]`` to ``u_lane0/inj_bit[1]``
     - 215.1 um
     - 367.8 / 362.0 ps
     - the slack
     - +414.5 / +372.8 ps
   * - range buses
     - ``u_xlate/rng_valid`` to the crossbar's count
     - 123.5 um
     - 715.5 / 574.7 ps
     - the slack
     - +176.0 / +306.8 ps
   * - update buses
     - ``u_lane0/lupd_cmd`` to lane 0's queue
     - 152.6 um
     - 563.7 / 589.4 ps
     - the slack
     - +301.2 / +237.4 ps
   * - ``upd_ready``
     - to the output stage (98 flops) and the event register (7)
     - 5.1 to 40.1 um
     - 269.6 / 250.2 ps
     - the slack
     - +42.2 / +24.5 ps

The placed column's worst reset path is to ``u_lane3`` (189 um), whose net is
still one wire there. The ``upd_ready`` loads lie within about 40 um of the
pin (TR2): the output stage's flops 5.1 to 39.0 um and the event register's
30.9 to 40.1 um. With the output stage left among the queues (run T2, round
4) the event register was 81.6 to 90.4 um away.

The reset share is met at every partition once the layout holds it (run T2,
round 8). Before that, repair buffered the net only for slew, since the
partitions' views leave over 100 ps of slack at their reset pins, and the path
to ``u_lane3`` took 144 to 168 ps. Measured the same way on D0's views, A0's
routed top has 167.1 ps from ``rst_n`` to ``u_lane3/rst_n`` and 71.4 ps on a
``scan_in`` path, over its shares of 122.0 and 61.0 ps at A0's period.

The scan share is missed by 4.3 ps, and is listed as open. The routed
``scan_in`` paths carry hold buffers: the partitions' ``scan_in`` pins need
them at FF, since the scan inputs have a minimum input delay of 0, and at SS
the same buffers are about twice as slow. ``scan_out`` meets its share by
25.0 ps.

The timer's slack on the sign-off's constraints is positive on every row, and
the flat timing of T0 with its partitions (run T2) passes in both modes. Hold
at FF, the shift mode and the ``axi_clk`` paths were not tabulated, nor the top
paths between the ingress ports and translation, the lanes' ``init_done`` and
``inj_done``, and translation's event outputs. The slack column of the script's
own output is on the layout's constraints, which hold the lanes' reset paths
to the share, so it reads 26.6 to 43.8 ps there.
