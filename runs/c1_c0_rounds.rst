C1: C0 timing ECO rounds at 925 MHz
====================================

C1 ran the C0 rounds (``eco/``, section C0 rounds) on the routed A0
databases at 1081.1 ps, with the A0 uncertainty (36.6 ps setup, 8 ps hold)
and ``axi_clk`` at 2162.2 ps. The partitions' rounds ran at 3 to 6 threads
and their whole sign-off runs at 4 or 6 cores. Translation's first round and
both last rounds were run again at 6 threads, as ``make signoff`` runs them,
and gave the same DEF byte for byte. The lane's first round was not run again
with the final scripts, since no later round starts from it.

Paths before the first round
----------------------------

At 1081.1 ps on the A0 layouts and their sign-off parasitics
(``make eco_paths-LEVEL STEPPING=c0 ROUND=1``, margin 12 ps):

.. list-table::
   :header-rows: 1

   * - level
     - worst setup (ps)
     - failing endpoints
     - endpoints within 12 ps
     - cells on their worst paths
     - 4% of instances
   * - ``srm_lane``
     - -23.7 (sign-off -20.4)
     - 60 (sign-off 51)
     - 137
     - 990
     - 541
   * - ``srm_xlate``
     - -15.0 (sign-off -14.9)
     - 1
     - 12
     - 149
     - 573
   * - ``srm_top``, C0 partition views
     - +51.2
     - 0
     - 0
     - 0
     - 532

The lane's failing paths all lie in the merge loop: from ``m_cum`` (41),
``m_stop`` (9), ``w_held``, ``m_range_stop`` and ``captured`` into
``m_start`` (21), ``m_stop`` (20), ``w_stop`` (8), ``w_start`` (4),
``m_cum`` and ``lupd_data``, 19 to 30 cells deep (26 on average). No stage
dominates: the slowest stages are single AO/OA complex gates of 50 to 95 ps,
and 115 of the 180 slowest three stages of these paths are RVT cells, 27 LVT
and 38 SLVT. Translation's one failing path runs from
``u_lookup.capture_psn_begin[1]`` to ``u_compare.compare_low[191]`` through
32 cells, a carry chain of full adders (``FAx1``, the kit's only size) and an
OR tree, every cell already SLVT; its capture register is clocked 60 ps
before its launch register by the frozen tree. Flat timing of the A0 levels at
1081.1 ps showed the same paths (setup -23.7 ps, TNS -1,983.6 ps over the four
lanes at SS, hold +8.1 ps at FF, both modes; shift setup +5,203.9 ps).

The plan was therefore one round of the repair with all of its moves and a
12 ps margin at both partitions, and no round at the top, whose paths hold
51 ps.

Rounds
------

- Lane, round 1 (from A0, all moves, 12 ps): 224 cells resized, 707 nets
  routed again. Sign-off -2.8 ps, 3 of 4,785 endpoints failing. The detailed
  route moved wires of 9 of the 117 clock nets, which the clock-wiring check
  fails and no later round can undo, so this layout was set aside.
- Lane, round 2 (from A0 again, threshold voltage swaps alone, 8 ps): 226
  cells swapped to SLVT or LVT flavours, no net routed again, no wire changed.
  Sign-off +8.2 ps; SIGNOFF PASS.
- Translation, round 1 (from A0, all moves, 12 ps): 10 cells resized and 9
  swapped, 18 nets routed again, clock wiring equal to A0. The repair could
  not get past -3.8 ps; sign-off -3.1 ps on the same path.
- Translation, round 2 (from round 1, all moves, 12 ps): the repair reached
  +13.5 ps but changed 1,030 instances in all (7.19%, 267 buffers added) and
  moved wires of 2 clock nets. The round stopped at its instance check, and
  was not signed off.
- Translation, round 3 (from round 1, one edit, no repair): the worst path's
  first adder (``_18495_``) sat behind two buffers of
  ``capture_psn_begin[1]``; it moved to the first buffer's net, 2 um from it
  (``eco/c0_srm_xlate_r3.tcl``), which took 8.4 ps off that path and changed
  no cell. Two nets routed again, clock wiring equal to A0. Sign-off +4.5 ps
  on another path (``capture_psn_last[1]`` to ``compare_high[15]``); SIGNOFF
  PASS.
- Top, round 1 (from A0, all moves, 12 ps, on the partitions' last C0
  views): no change, its DEF equals A0's byte for byte.

Each round's netlist was proved equal to the frozen A0 netlist of its level.

.. list-table::
   :header-rows: 1

   * - figure
     - lane r1
     - lane r2
     - translation r1
     - translation r2
     - translation r3
     - top r1
   * - start
     - A0
     - A0
     - A0
     - r1
     - r1
     - A0
   * - instances changed / moved, from A0
     - 224 / 0 (1.66%)
     - 226 / 0 (1.67%)
     - 19 / 0 (0.13%)
     - 1,016 / 14 (7.19%)
     - 19 / 0 (0.13%)
     - 0 / 0 (0.00%)
   * - the same with rewired instances counted (restated after the count
       took them in)
     - 224 (1.66%)
     - 226 (1.67%)
     - 19 (0.13%)
     - 1,555 (10.85%: 525 rewired)
     - 20 (0.14%: 1 rewired)
     - 0 (0.00%)
   * - flops added
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - func setup WNS / TNS at SS, before (ps)
     - -23.7 / -496.5
     - -23.7 / -496.5
     - -15.0 / -15.0
     - -3.2 / -3.2
     - -3.2 / -3.2
     - +51.2 / 0
   * - func setup WNS / TNS at SS, after (ps)
     - -15.1 / -105.0
     - -4.3 / -21.6
     - -10.2 / -15.9
     - +8.6 / 0
     - -3.0 / -9.0
     - +51.3 / 0
   * - func hold WNS at FF, before / after (ps)
     - +9.6 / +10.2
     - +9.6 / +9.8
     - +9.8 / +10.2
     - +9.8 / +10.2
     - +9.8 / +10.2
     - +8.1 / +6.5
   * - shift setup at SS, before / after (ps)
     - +5,302.5 / +5,296.2
     - +5,302.5 / +5,296.3
     - +5,385.1 / +5,376.9
     - +5,385.0 / +5,377.9
     - +5,385.0 / +5,376.9
     - +5,203.6 / +5,185.2
   * - shift hold at FF, before / after (ps)
     - +9.6 / +10.2
     - +9.6 / +9.8
     - +9.8 / +10.2
     - +9.8 / +10.2
     - +9.8 / +10.2
     - +8.1 / +6.5
   * - clock nets with changed wiring
     - 9 of 117
     - 0 of 117
     - 0 of 150
     - 2 of 150
     - 0 of 150
     - 0 of 614
   * - view minimum period, SS (ps)
     - not written
     - 1,073.0
     - not written
     - not written
     - 1,077.9
     -
   * - equivalence to frozen A0
     - equivalent
     - equivalent
     - equivalent
     - not run (stopped)
     - equivalent
     - equivalent
   * - sign-off setup SS / hold FF (ps)
     - -2.8 / +9.5
     - +8.2 / +9.6
     - -3.1 / +9.8
     - not run
     - +4.5 / +9.8
     - +54.9 / +8.1
   * - sign-off static IR drop
     - 0.43%
     - 0.43%
     - 0.52%
     - not run
     - 0.52%
     - 1.57%
   * - sign-off verdict
     - FAIL (slack)
     - PASS
     - FAIL (slack)
     - not run
     - PASS
     - OPEN (frozen), see below

"Before" is the start layout on its sign-off run's parasitics, "after" the
round's layout on the flow's own extraction, which reads the lane about 12 ps
and translation about 6 ps slower than the sign-off's parasitics (lane
round 2 changed no wire, yet reads -4.3 ps there against +8.1 ps before). The
sign-off figures come from the whole runs of each round; the verdicts of the
last rounds are those of their runs with ``--record``, the earlier runs
failed ``record`` as well, since ``runs/signoff.csv`` had no C0 row yet.

The lane's first round lost 27 ps between the repair's figure (+11.9 ps) and
the flow's extraction of its routed result (-15.1 ps), against 16.5 ps in the
1070 ps trial of B0's scripts: 707 nets were routed again, and in this kit a
resized or swapped cell's nets lose their wires to the incremental global
route even when the cell keeps its pin shapes. The second round kept every
wire, so its repair's figure stood.

Translation's round 2 is the case that the repair's reach makes costly: it
aims about 1% of the period beyond the margin on its own and took on every
endpoint within about 23 ps. Restricted to sizes and swaps with a 6 ps
margin, a trial on the round 1 database changed 4 cells and gained nothing,
and upsizing the OR tree and the final XNOR by hand made the path slower
(trials, not rounds; their layouts were not kept).

The top
-------

The top's round changed nothing, as planned, and its sign-off run with
``--record`` (commit 11042a2 layouts) passed every check but two: ``frozen``
stopped with "frozen.start is the final layout itself", the command's fault
on an unchanged layout that B0 met too, listed in ``signoff/pending``; and
``levels`` read the partitions' round runs, which had been made before
``runs/signoff.csv`` held C0 rows and therefore failed ``record``. Run again
with ``--only levels`` on the partitions' recorded runs, ``levels`` passed.
The top's ``min_period/func/SS`` item, the partitions judged by their views,
passed with 3.2 ps to spare, on translation::

    PASS  slack  min_period/func/SS 0.003172 ns (at least 0), u_xlate/clk
    OPEN  frozen error run: frozen.start is the final layout itself [open: tool: ...]

Own checks on C0
----------------

``make own_checks_c0`` on the recorded C0 runs (all passed):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing at 1081.1 ps, SS
     - setup +3.2 ps (func), +5,203.9 ps (shift); hold +28.0 ps
   * - flat timing at 1081.1 ps, FF
     - setup +182.3 ps (func); hold +8.1 ps in both modes
   * - port registers from the flat mean arrival
     - at most 24.9 ps (translation, SS), limit 30
   * - static IR drop sums
     - top 1.566% + translation 0.516% = 2.081%, + lane 0.429% = 1.995%
   * - the same with every current scaled to 925 MHz
     - 2.083% and 1.997% (the workload ran ``clk`` at 1.082 ns, factor 1.0009)
   * - SLVT share
     - lane 11.7%, translation 16.2%, top 4.4%
   * - instance changes from A0
     - 226 of 13,530 (1.67%), 19 of 14,334 (0.13%; 20, 0.14%, with the rewired instance counted), 0 of 13,311, no flop added
   * - clock wiring against A0
     - equal on all 117, 150 and 614 clock nets

The sign-off's power counts each SRAM (``fakeram_256x128`` and the
translation macros) as its Liberty power at the workload's clock plus the
locked per-macro figure (3.0 mW for ``fakeram_256x128``, 2.0 mW for
``fakeram_256x64`` and 1.0 mW for ``fakeram7_256x32``), which it adds
unchanged at any period. The 925 MHz bound scales that fixed figure and the
leakage too, so it lies above the true figure.
