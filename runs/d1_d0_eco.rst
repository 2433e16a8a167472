D1: D0 stepping, the ECC_ERROR change and spare gates by ECO on C0
=====================================================================

D1 built stepping D0 (Derwent-SRM plan, section D0 ECO; ``eco/``, section D0
spare gates) on the routed C0 layouts at C0's clocks (``clk`` 1081.1 ps,
``axi_clk`` 2162.2 ps, setup uncertainty 36.6 ps, hold 8 ps): lane round 2,
translation round 3 and the top's layout, which is A0's. Layouts of commit
69cba1c, at 6 threads (partitions) and 8 (top); sign-off runs
``build/signoff/LEVEL_d0``.

The top's change
----------------

The change request's RTL (``eco/d0/rtl.patch``) was synthesized twice with
the A0 synthesis script: whole, as the reference of the ``equiv`` check
(9,414 cells against A0's 9,361), and alone as a patch module
(``eco/d0/srm_top_patch.sv``: the new ``srm_top_ecc_error`` with the
decoding and read-data terms whose ports meet existing nets), 127 cells with
25 flops. ``eco/d0_top_patch.tcl`` placed the patch's cells in free sites of
the routed top, every existing cell held, hung its 25 registers as scan flops
on a new ungated leaf (``clkbuf_leaf_d0_clk``, a BUFx4 as its neighbours, on
``clknet_leaf_26_clk``, which also feeds the leaf of
``u_counters.event_seen[13]``), and joined them to the chain after
``u_counters.event_seen[13]`` (chain 34, 732 to 757 flops). The patched
netlist was proved equal to the patched RTL before routing and again on the
final layout (the equivalence checker of tools/, 7 to 10 s each).

Three attempts at the top's layout:

1. The first placement took the nearest free sites. The held route stopped on
   ``DRT-0073``: two pins (an AO221's ``Y``, an OAI22's ``A1``) had no access
   point under held wires.
2. With the patch cells kept off sites whose M1 or V1 a held wire covers, the
   route ended with 14 ``Short`` markers on M2 (``DRT-9910``): the scan
   flops' own M2 pin shapes met held M2 wires, and the scan enable's rerouted
   net could not reach its pins among them. The patch now takes only sites
   with at least four free M2 tracks and, for the scan flops, no M2 wire
   across the cell; the route then closed with no marker.
3. That layout lost 43 ps of setup (own extraction, 51.3 to 7.8 ps) on the
   counters' clock-gate enables, whose paths start at
   ``u_reset.core_reset_n``: the patch had taken its reset from that register's
   own net, whose slew rose from about 50 ps to 181 ps under the new load and
   wire. The patch now takes the same reset from ``rebuffer214``, a buffer of
   that register on the north strip, whose net has 662 ps of slack; the
   enables returned to +132.5 ps.

The worst setup path is then ``g_lane[2].u_queue.count[2]`` to
``u_output.upd_data[73]``, +25.9 ps on the flow's extraction (C0: +51.3):
new wires beside it raise the coupling of two of its nets (an AND3 output by
2 fF), and the path is 28.6 ps slower. Sign-off reads +29.1 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - ``srm_lane``
     - ``srm_xlate``
     - ``srm_top``
   * - start layout
     - C0 round 2
     - C0 round 3
     - C0 (A0's layout)
   * - cells added by the change
     - 0
     - 0
     - 128: 102 gates, 25 scan flops, 1 clock buffer
   * - spare gates, tie cells
     - 168, 28 (28 groups)
     - 180, 30 (30 groups)
     - 168, 28 (28 groups)
   * - spares' share of instances
     - 1.45% of 13,530
     - 1.47% of 14,334
     - 1.46% of 13,439
   * - superseded cells
     - 0
     - 0
     - 0
   * - existing cells moved or removed
     - 0
     - 0
     - 0
   * - existing cells rewired
     - 0
     - 0
     - 16: 13 ``s_axi_rdata`` registers, both response error registers and
       ``u_counters.event_seen[7]`` (scan input)
   * - instance changes (``scripts/instance_diff``)
     - 196 of 13,530 (1.45%)
     - 210 of 14,334 (1.47%)
     - 340 of 13,311 (2.55%), 25 flops added
   * - nets routed
     - 28 tie nets
     - 30 tie nets
     - 211: 156 new, 55 that gained or lost a pin
   * - existing signal nets with changed wires
     - 0 of 14,457
     - 0 of 15,249
     - 54 of 13,449, all of them nets that the patch changed
       (``reports/net_wiring_nets.txt``)
   * - clock nets with changed wiring
     - 0 of 117
     - 0 of 150
     - 1 of 614, ``clknet_leaf_26_clk`` (new sink ``clkbuf_leaf_d0_clk``), and
       one new clock net, ``clknet_leaf_d0_clk`` (26 pins)
   * - setup WNS / TNS at SS, func, C0 then D0
     - +8.1 / 0, +8.1 / 0 ps
     - +3.2 / 0, +3.2 / 0 ps
     - +51.2 / 0, +25.4 / 0 ps
   * - hold at FF, func, C0 then D0
     - +9.6, +9.6 ps
     - +9.8, +9.8 ps
     - +8.1, +7.9 ps
   * - setup / hold, shift, C0 then D0
     - +5302.5 / +9.6, +5302.5 / +9.6 ps
     - +5385.0 / +9.8, +5385.0 / +9.8 ps
     - +5203.6 / +8.1, +5201.5 / +7.9 ps
   * - sign-off setup / hold slack
     - +8.2 / +9.6 ps
     - +4.5 / +9.8 ps
     - +29.1 / +7.9 ps (C0: +54.9 / +8.1)
   * - utilization
     - 51.6% (C0 51.2%)
     - 54.8% (C0 54.3%)
     - cell area 2,541.8 um2 (C0 2,508.0)
   * - SLVT share
     - 11.6%
     - 16.0%
     - 4.4%
   * - static IR drop
     - 0.43%
     - 0.52%
     - 1.57%; sums 2.08% and 2.00% (2.08% and 2.00% with every current at
       925 MHz)
   * - equivalence
     - to the frozen A0 netlist: equivalent
     - to the frozen A0 netlist: equivalent
     - to the patched RTL: equivalent; sign-off ``equiv`` (against the
       synthesis of the patched RTL) and ``rtl`` pass
   * - sign-off
     - every check but ``record`` (no row yet)
     - every check but ``record``
     - every check but ``record`` and ``levels`` (partition runs without
       their rows)

Timing rows come from ``make d0_timing-LEVEL``: C0 on its sign-off parasitics
against D0 on the parasitics of its own sign-off run, both modes, the flow's
two corners in one session. The flow's own extraction of the D0 partitions
reads -4.3 ps (lane) and -3.0 ps (translation) of setup, exactly as it read
C0's; the sign-off parasitics are the ones judged. Hold at the top moved from
+8.1 to +7.9 ps at FF; the new leaf adds one load to ``clknet_leaf_26_clk``,
whose wires were routed again.

The spares' frozen table keeps ``logic`` and ``clock_tree`` with no except
entry: the spares drive nothing, so no kept item counts them as a change, and
an except entry that matches no change fails the check ("frozen.except names
that match no change: spare_*"). The top's frozen table keeps ports, pins,
pin order, outline and placement; its logic and clock tree are judged by the
equivalence proofs and the clock-wiring comparison.

Checks on failing inputs
------------------------

``make test_d0_checks``: the wiring check stops on C0's first lane round
against A0 ("9 changed unexpectedly"), the splice on a routed net with a
changed pin, and the spares stage at a 3% share. ``make test_patch_netlist``:
the patch conversion stops on a patch with an assignment.
``make test_instance_diff``: a pin moved to another driver's net counts as
rewired. ``make test_clock_wiring``: an allowed clock net passes, another
changed net still fails.

Pictures
--------

``make d0_pictures-srm_top`` (``eco/d0_picture.tcl``): the patch's cells and
clock leaf in green, the spare groups in yellow, wires hidden.

.. image:: pictures/d1_srm_top_d0.png

The patch's part of the north strip, x 140 to 260 um:

.. image:: pictures/d1_srm_top_d0_patch.png
