G1: E0 power breakdown, chip-enable duty and the trial gates
============================================================

G1 measured where the block's power goes before any gate went in, predicted
E0's saving from each SRAM's chip-enable duty, and gated one lane macro and
one translation macro to see how the sign-off's power check prices a gated
SRAM clock (Derwent-SRM plan, E0 outline).

Power by class
--------------

From the sign-off runs of release 1.4 (run V5), each at the workload, TT and
925 MHz. At a top, ``macro_power_mw`` holds the partitions' figures (four
lanes and translation) beside nothing else, since the top has no SRAM.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - D0 lane
     - D0 translation
     - D1 top
     - T0 top
   * - ``power_mw``
     - 24.06
     - 44.32
     - 142.58
     - 142.68
   * - ``macro_power_mw``
     - 22.48
     - 40.59
     - 140.56
     - 140.56
   * - ``clock_power_mw``
     - 0.50
     - 0.96
     - 0.84
     - 0.97
   * - ``sequential_power_mw``
     - 0.71
     - 1.78
     - 0.82
     - 0.82
   * - ``combinational_power_mw``
     - 0.38
     - 0.99
     - 0.36
     - 0.32
   * - ``leakage_power_mw``
     - 0.54
     - 1.19
     - 0.01
     - 0.02

A lane's 22.48 mW of SRAM power is 12.0 mW of the specification's fixed
figures (3 mW a 256x128) and 10.48 mW from Liberty: 2.491 mW of clock energy
and 0.129 mW of leakage for each of the four macros, whatever their activity
(``power/instances.tsv``). Translation's 40.59 mW is 17 mW of fixed figures
and 23.59 mW from Liberty.

Chip-enable duty and prediction
-------------------------------

Duty is the share of the workload run with ``ce_in`` high, from the same
runs' activity (``activity/activity.tcl``). The pulse check counts the same
run's enabled cycles per macro: 19.3% and 20.4% of the cycles for the lane's
banks, 30.4% for the path macro and 68.5 to 72.3% for the segment macros
(``make own_sram_pulse``). The saving is 2.49 mW times the idle share.

.. list-table::
   :header-rows: 1

   * - macros
     - duty
     - saving
   * - lane bank 0, two 256x128
     - 21.5%
     - 3.91 mW
   * - lane bank 1, two 256x128
     - 21.3%
     - 3.92 mW
   * - translation slots 0 to 7, 256x64
     - 68.7 to 72.5%
     - 6.16 mW
   * - translation path macro, 256x32
     - 30.4%
     - 1.73 mW

That is 7.83 mW a lane and 7.89 mW in translation, 39.2 mW in the block, so
D1's top goes from 142.58 to about 103.4 mW and T0's to about 103.5 mW, both
under the target of 121.2 mW. The plan's first estimate was 108 to 110 mW,
with translation's segment macros enabled in about 90% of the cycles. That is
their duty in the measured stream alone (90.0 to 94.0%, pulse check); the
power check averages the whole run, whose preload and drain leave them idle
more often. The plan now gives the measured figures.

Trial
-----

Scripts of commit 07439ae. ``make e0_trial-srm_lane`` and
``e0_trial-srm_xlate`` gate ``g_bank[1].u_bank.g_macro[1]`` and
``u_store.g_slot[7]`` with an ICGx2 ahead of each macro's leaf buffer, route
the four changed nets each with every other wire held, and run the sign-off's
``power`` check alone (``build/signoff/srm_*_e0_trial``).

.. list-table::
   :header-rows: 1

   * - level
     - D0 ``power_mw``
     - trial ``power_mw``
     - saving
     - predicted
     - macro's Liberty clock power
   * - lane
     - 24.06
     - 22.09
     - 1.97 mW
     - 1.96 mW
     - 0.538 mW (2.491 mW in D0), 21.6%
   * - translation
     - 44.32
     - 43.53
     - 0.79 mW
     - 0.78 mW
     - at the duty of slot 7

The gated clock is priced at the enable's duty, so the prediction stands.

Gate timing of the trial (design review ER1), from the flow's extraction of
the trial layouts (``e0_paths`` with ``E0_PATH_STAGE=trial``). The gate delay
is from the gate's clock pin to the macro's, through the leaf buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - translation
   * - gate and buffer delay, SS / FF
     - 67.4 / 30.9 ps
     - 64.7 / 30.3 ps
   * - slew at the macro's clock pin, SS / FF
     - 42.9 / 21.4 ps
     - 21.5 / 12.5 ps
   * - enable setup slack at SS, func / shift
     - +39.6 / +8,695 ps
     - +7.3 / +8,663 ps
   * - enable hold slack at FF, func / shift
     - +138.4 / +138.4 ps
     - +162.1 / +162.1 ps
   * - the macro's ``ce_in`` setup at SS, D0 / trial
     - +97.0 / +107.1 ps
     - +52.1 / +69.8 ps
   * - the macro's worst input hold at FF, D0 / trial
     - +26.7 / +14.0 ps (``addr_in``)
     - +28.4 / +12.9 ps (``wd_in``)

Ahead of the leaf buffer, the gate sees the edge about 45 ps before D0's macro
did, so translation's tightest chip enable kept only 7.3 ps. Gates at the
macro's pin cost the enable less but the macro's input hold more. On the same
lane macro an ICGx3 left ``addr_in`` at +3.9 ps and an ICGx5 at +6.4 ps, and
on translation's slot 7 an ICGx5 left ``wd_in`` at +6.9 ps, all under D0's
worst hold. An ICGx8DC at every pin of both partitions left ``addr_in`` at
+5.3 ps and the enables at -0.4 and -1.9 ps. The folders of these tries were
not kept. Run G2 takes the choice macro by macro.

Not checked here: the trial's other sign-off checks, and its timing on the
sign-off's parasitics.
