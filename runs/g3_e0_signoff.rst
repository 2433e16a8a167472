G3: E0 signed off in both chips
===============================

G3 signed off E0's four configurations, each in a whole run with
``--record``: the partitions of run G2 (``srm_lane_e0``, ``srm_xlate_e0``),
then D1's and T0's tops as released in 1.4 on them (``srm_top_e0``,
``srm_top_t0_e0``; ``make e0_top``, ``make e0_t0``). The tops' DEFs are
release 1.4's (``own_released_defs``: all 15 released DEFs equal), and each
top's GDS merges its DEF with the E0 partitions' GDS. The tops' ``[power]``
tables take each partition's ``power_mw`` from its E0 run, and ``e0_top``
stops unless they agree to 0.01 mW.

.. code-block:: text

   SIGNOFF PASS srm_lane_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srm_xlate_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srm_top_e0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS srm_top_t0_e0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - D1's top, D1 / E0
     - T0's top, T0 / E0
   * - ``power_mw`` (goal at most 121.2)
     - 142.58 / 103.51 mW
     - 142.68 / 103.61 mW
   * - partitions' power (``macro_power_mw``)
     - 140.56 / 101.49 mW
     - 140.56 / 101.49 mW
   * - the top's own cells
     - 2.02 / 2.02 mW
     - 2.12 / 2.12 mW
   * - setup WNS at SS
     - +29.1 / +29.1 ps
     - +23.7 / +23.7 ps
   * - hold WNS at FF
     - +7.83 / +7.83 ps
     - +5.81 / +5.81 ps
   * - static IR drop at the top
     - 1.57% / 1.29%
     - 1.53% / 1.26%
   * - clock-pin slew at TT
     - 57.9 / 57.9 ps
     - 31.4 / 31.4 ps

The block's power falls by 39.07 mW in D1's chip and by 39.07 mW in T0's,
27.4%, against the 39.2 mW predicted from the duties (run G1). 31.4 mW of
it is the lanes' (7.85 mW each) and 7.67 mW translation's. The tops' own
timing does not move, since their layouts and the partitions' pins and
port timing are D1's.

Own checks
----------

``make own_checks_e0``, with the E0 partitions in both chips:

.. list-table::
   :header-rows: 1

   * - check
     - D1's chip
     - T0's chip
   * - flat setup at SS / hold at FF, both modes
     - +3.1 / +7.8 ps
     - +3.1 / +5.5 ps
   * - port registers from the mean clock arrival (at most 30 ps)
     - 25.4 ps (translation)
     - 25.7 ps (translation)
   * - IR sums, top plus translation / lane
     - 1.676% / 1.471%
     - 1.644% / 1.439%
   * - SLVT, lane / translation / top
     - 11.6% / 16.0% / 4.4%
     - 11.6% / 16.0% / 5.7%
   * - scan shift through every chain
     - 15,590 flops, 37 chains
     - 15,590 flops, 37 chains
   * - clock slew (SRAM pins every corner, registers at TT)
     - pass
     - pass

Flat setup reads +3.1 ps in both chips against D1's and T0's +3.2 ps, on a translation path of the
project's timer, which reads translation 1 to 2 ps under the sign-off. Both
partitions' changes against D0 (instance diff, kept wires, clock wiring), the
pulse check (every macro pulsed exactly in its enabled cycles, and every
cycle of a shift run), the four-state run of the E0 RTL and the failing
inputs of the pulse, clock-wiring and clock-slew checks pass too.

Mutants
-------

No mutant of a gate's enable was drawn. The sign-off set three E0-related
mutants aside by its rule for RAM idle pins and scan mode, without proof:

- top mutant 25 (``all``), translation slot 5's chip enable stuck at 1 at the
  SRAM's ``ce_in`` alone. We take it as equivalent: the gate still passes
  the clock only in cycles with the enable high, when ``ce_in`` is high
  anyway, so the macro sees the same pins at every edge. Not proved.
- top mutant 9 and translation mutant 5 (``all``), a gate's test enable
  stuck, which shows only in shift mode. The pulse check's failing input
  with one test enable tied low is the test of that case.
- top mutant 90 (``control``), a lane bank read enable stuck at 1, which
  only adds reads whose data is not used.

The lane's survivors 21, 24, 90 and 98 are D0's (design review RV7).

Not checked: the E0 partitions' equality with D1's function in a formal
sense, since the SRAMs are black boxes in the proofs.
