G2: E0 gates by ECO on the D0 partitions
========================================

G2 put one clock gate in front of each SRAM of the routed D0 lane (4) and
translation (9), found by query, in free sites near each macro's clock leaf,
with only the changed nets routed and every other wire held (``make
e0_partition-srm_lane``, ``e0_partition-srm_xlate``; Derwent-SRM plan, E0
outline). Five rounds, each signed off on the level's whole sign-off.

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - round
     - change
     - result at sign-off (setup at SS / hold at FF)
   * - 1
     - ICGx2 ahead of the leaf buffer for every macro, but translation's
       slots 0, 1 and 3 (ICGx5 at the pin)
     - lane +8.23 / +9.50 ps, translation +2.43 / +8.65 ps. The path and
       slot 2 macros' leaf buffers hang on trunk nets (``clknet_1_0_0_clk``,
       ``clknet_2_0__f_clk``), whose reroute moved translation's worst setup
       path. The frozen tables named the gates, not the changed SRAMs.
   * - 2
     - ICGx5 at the pin for every macro but the lane's second bank and
       translation's slots 6 and 7; frozen tables name the SRAMs
     - the held route shorted a gate's pin to a held M2 wire (one marker):
       windows now need every M2 track over them free. Then lane +8.4 /
       +9.50 ps (a scan input captured under ``clknet_leaf_6_clk``, which the
       second bank's gates load with 1.1 fF each more than the buffers
       did), translation +4.5 / +7.4 ps (slot 5's ``wd_in``: the pin gate
       cost 27 ps of hold, not 21)
   * - 3
     - buffer taps for translation's slots 4 to 7 too; a hold buffer on
       ``in_word[15]/D``
     - lane +8.4 / +9.1 ps, translation +4.5 / +8.8 ps. The failing lane
       path ends at ``in_word[15]/SI``, not ``D``, and translation's at
       ``u_compare.compare_command_csn[29]/SI``, launched 1.5 ps earlier
       from ``clknet_leaf_2_clk``, whose reroute is shorter than D0's
   * - 4
     - hold buffers on every scan input under D0's worst hold in the
       round-3 layout (lane 3, translation 2), found on round 3's sign-off
       parasitics; the pad on ``D`` removed
     - SIGNOFF PASS at both. Lane +8.38 / +9.61 ps. Translation +4.45 /
       +9.77 ps, setup 0.07 ps under D0's on the path of round 1
   * - 5
     - translation only: ``_15160_`` (AOI211x1) on that path from LVT to
       SLVT, same footprint and pins, so no wire changes
     - SIGNOFF PASS, translation +5.41 / +9.77 ps

An ICGx8DC at every pin (flow's extraction only, between rounds 2 and 3)
left the lane's ``addr_in`` hold at +5.3 ps and the enables at -0.4 and
-1.9 ps, so it was dropped.

Against D0
----------

From the sign-off runs of D0 (release 1.4) and of rounds 4 (lane) and 5
(translation), ``build/signoff/srm_*_e0``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane D0
     - lane E0
     - translation D0
     - translation E0
   * - setup WNS at SS
     - +8.23 ps
     - +8.38 ps
     - +4.52 ps
     - +5.41 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at FF
     - +9.58 ps
     - +9.61 ps
     - +9.77 ps
     - +9.77 ps
   * - ``power_mw``
     - 24.06
     - 16.21
     - 44.32
     - 36.65
   * - ``macro_power_mw``
     - 22.48
     - 14.66
     - 40.59
     - 32.95
   * - ``clock_power_mw``
     - 0.50
     - 0.46
     - 0.96
     - 0.93
   * - instances added, resized, moved
     - 
     - 4 gates, 3 hold buffers; 0; 0
     - 
     - 9 gates, 2 hold buffers; 1 threshold swap; 0
   * - rewired (a pin on another driver's net)
     - 
     - 7 of 13,726
     - 
     - 11 of 14,544
   * - clock nets changed / new
     - 
     - 3 of 117 / 4
     - 
     - 7 of 150 / 9

Translation's hold sits 0.001 ps over D0's. The lane's gates: ICGx5 at the
pin for the first bank, ICGx2 ahead of the leaf buffer for the second.
Translation's: ICGx5 at the pin for the path macro and slots 0 to 3, ICGx2
ahead of the leaf buffer for slots 4 to 7.

Path table
----------

Worst slack over each macro's pins by kind, on each layout and the
parasitics of its sign-off run (``make e0_timing``; project's timer, which
reads a level's WNS 1 to 2 ps under the sign-off's). Arrival and slew are at
the macro's clock pin. Full tables: ``build/srm_*_e0/reports/paths_*.tsv``.

.. list-table::
   :header-rows: 1

   * - macro
     - tap
     - ``ce_in`` setup SS, D0 → E0
     - gate enable setup SS
     - input hold FF, D0 → E0
     - clock arrival SS, D0 → E0
     - pin slew SS
   * - lane bank 0, two macros
     - pin
     - +122.9 → +144.8 ps
     - +83.9 ps
     - +46.9 → +26.5 ps
     - 200.4 → 239.4 ps
     - 52.9 ps
   * - lane bank 1, two macros
     - buffer
     - +105.2 → +118.0 ps
     - +47.3 ps
     - +25.3 → +12.3 ps
     - 193.9 → 220.6 ps
     - 42.9 ps
   * - translation path macro
     - pin
     - +393.6 → +416.6 ps
     - +355.7 ps
     - +54.8 → +33.4 ps
     - 189.8 → 230.4 ps
     - 54.3 ps
   * - translation slots 0 to 3
     - pin
     - +60.9 → +93.0 ps
     - +41.5 ps
     - +53.3 → +31.7 ps
     - 186 to 208 → 225 to 250 ps
     - 53.5 ps
   * - translation slots 4 to 7
     - buffer
     - +63.6 → +80.0 ps
     - +18.4 ps
     - +26.2 → +11.9 ps
     - 185 to 191 → 206 to 210 ps
     - 25.5 ps

Read data out of the macros loses the gate's delay and keeps +571.8 ps (lane)
and +188.1 ps (translation) at SS. At FF every enable path holds by at least
+133 ps. In shift mode all these paths pass with nanoseconds to spare.

Clock slew
----------

``make own_clock_slew`` on both E0 layouts and their sign-off parasitics:
every SRAM clock pin within 60 ps at SS, TT and FF in both modes, and every
register clock pin at TT. The SRAM pins' worst is 54.3 ps at SS (a pin gate).
At SS the registers reach 52.1 ps in the lane, as in D0. The clock gates'
inputs are reported, not held: the E0 gates ahead of translation's leaf
buffers see up to 87.4 ps at SS, beside D0's own gates on the same nets at
84 ps.

Not checked: the rounds before the last were not signed off on their own
with the final scripts; their figures are as recorded above.
