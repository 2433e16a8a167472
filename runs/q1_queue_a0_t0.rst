Q1: the write queue in A0 to T0
===============================

The lanes of A0 to T0 wrote each range's line exactly four cycles after
issue and read only in cycles without a write, and issue is in order, so a
lane whose ranges alternate between its two banks merged 0.80 ranges a cycle
(run H1 has the cause). E0 alone had the write queue that mends it. The lane
RTL of A0 to T0 is one, so the queue now comes as one patch,
``eco/queue/rtl.patch``, which make applies to copies of A0's, D0's and D1's
sources after their own patches. E0's patch keeps only the SRAM gates and
goes on after it, and E0's copy is unchanged byte for byte. The bench's
lane-rate case moves with the queue to ``eco/queue/tb.patch``.

Bench
-----

``make lane_rate_unmended`` runs the latency run on the A0 copy and on the
frozen RTL with the queue's bench (``tools/bench_sim.sh``):

.. code-block:: text

   with the queue: lane_rate_single 1.000
   with the queue: lane_rate_pairs 1.000
   with the queue: lane_rate_split 0.512
   frozen RTL: lane_rate_single 0.810
   frozen RTL: lane_rate_pairs 0.679
   frozen RTL: lane_rate_split 0.419
   BENCH FAIL lane rate A B A B: 0.810 blocks a cycle, 116 cycles not taken for 496 blocks, at most 2 allowed

The four-state runs of the three copies pass (8 control outputs known over
344 cycles).

Lane layout
-----------

The queue adds registers, so no ECO carries it. The lane is laid out once
more by the flow (``flow/srm_lane_queue.mk``) in A0's lane abstract, whose
die, pins and pin order every later stepping kept, with D0's spare groups
(30 groups, 210 cells, 1.36%) and E0's repair margins (setup 30 ps, hold
12 ps). It runs at C0's 1081.1 ps, the shortest period of the steppings that
take it. The views come from the flow's extraction, as A0's lane's did.

The first layout (build of commit e8f6a82) signed off: +73.5 ps at SS,
+9.9 ps at FF, 24.12 mW. The sign-off's ``slack`` check alone on A0's and
T0's tops with its views gave the released +134.9 / +8.1 ps and +23.7 /
+5.8 ps. But the own clock-arrival check of A0's chip on the sign-off
parasitics failed:

.. code-block:: text

   NOTE  clk/SS: 17595 flops, flat mean arrival 332.6 ps in the functional mode
   FAIL  u_lane0 clk/SS: insertion 341.9 ps mean, 331.6 to 365.4, skew 33.8 ps over 2645 flops; port flops at most 32.8 ps from the flat mean, limit 30 (205 flops)
   PASS  u_xlate clk/SS: insertion 313.5 ps mean, 303.5 to 341.5, skew 38.0 ps over 2623 flops; port flops at most 28.9 ps from the flat mean, limit 30 (223 flops)

The lane's update registers (``lupd_data``) sit behind the output clock gate,
which the tree builder balances as if it were a register. They came out
190 to 198 ps at SS against the lane's mean of 174.2 ps; in A0's lane the
port registers span 161.0 to 179.5 ps around 169.5 ps. The two top runs
then under way were stopped.

The second layout (build of commit 83efb79) adds ``flow/port_gate_tree.tcl``
after the tree: every clock gate whose port registers' mean lies more than
8 ps from the registers' mean is hung on the ungated tree net, of the eight
nearest buffers, that brings it nearest. Only the output gate qualified:

.. code-block:: text

   Clock tree: u_output_gate.u_icg with 97 port registers, 190.5 ps before and 163.7 ps after under clkbuf_1_0__f_clk, registers' mean 172.0

On the routed lane the port registers span 159.4 to 180.9 ps around
173.8 ps, and A0's chip passes:

.. code-block:: text

   PASS  u_lane0 clk/SS: insertion 341.1 ps mean, 327.9 to 350.0, skew 22.2 ps over 2645 flops; port flops at most 16.4 ps from the flat mean, limit 30 (205 flops)
   PASS  u_xlate clk/SS: insertion 313.5 ps mean, 303.5 to 341.5, skew 38.0 ps over 2623 flops; port flops at most 28.4 ps from the flat mean, limit 30 (223 flops)

Global route overflowed by 5 tracks on 5 gcell edges and read -55.0 ps at SS
on estimated wires, +39.5 ps after its repair; detailed route left no
violation and +60.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - A0's lane
     - write-queue lane, second layout
   * - cells, synthesized / final netlist
     - 11,296 / A0's
     - 13,514 / 16,855
   * - flops
     - 2,110
     - 2,645
   * - setup WNS at SS / hold WNS at FF (sign-off)
     - +97.8 ps at 1219.5 ps / +9.6 ps
     - +73.7 ps at 1081.1 ps / +8.3 ps
   * - mean clock latency of the views, SS / FF
     - 169.8 / 106.1 ps
     - 173.8 / 109.2 ps
   * - power at the workload, TT
     - 22.77 mW at 820 MHz
     - 24.12 mW at 925 MHz
   * - utilization of the free core area, final layout
     - 51.2%
     - 62.2%
   * - SLVT share of cells
     - 11.1%
     - 10.9%

The lane's sign-off run of the second layout (``signoff/srm_lane_queue.toml``,
with the queued-line bench case) passed, recorded:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed, 920 s
   figures: ... bench_lane_rate_single=1 bench_lane_rate_pairs=1 bench_lane_rate_split=0.512 synth_cells=13514 ...
     power_mw=24.119 period_ns=1.0811 setup_slack_ns=0.073668 hold_slack_ns=0.008344 ...
   SIGNOFF PASS srm_lane_queue: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its mutant check scored 93.3% (control 90%). The first run had also left
survivors 2 and 93 in the queue's order bit, since no case queued one line
twice while reads held the bank's port. The latency run now has that case
(``queued_line_cases``), which fails on mutant 2 with an update mismatch at
cycle 3711; the second run's survivors are the four of earlier lanes (22,
25, 91 and 105).

Tops
----

Every released top is signed off again as it is, its GDS merged with the
write-queue lane, on the lane's run and views and its own stepping's
translation (``make queue_top``), two runs at a time on 7 cores each. B0's
rounds changed no instance, so B0 names A0's top and translation layouts, and
C0's top is A0's with C0's translation. The top RTL, synthesis and DEFs are
the released ones.

.. list-table::
   :header-rows: 1

   * - configuration
     - period
     - setup / hold (released)
     - setup / hold (Q1)
     - power (released / Q1)
     - verdict
   * - ``srm_top_queue`` (A0)
     - 1219.5 ps
     - +134.9 / +8.1 ps
     - +134.9 / +8.1 ps
     - 134.12 / 139.51 mW
     - PASS
   * - ``srm_top_b0_queue``
     - 1176.5 ps
     - +119.9 / +8.1 ps
     - +119.9 / +8.1 ps
     - 136.58 / 140.50 mW
     - OPEN (frozen)
   * - ``srm_top_c0_queue``
     - 1081.1 ps
     - +54.9 / +8.1 ps
     - +54.9 / +8.1 ps
     - 142.51 / 142.74 mW
     - OPEN (frozen)
   * - ``srm_top_d0_queue``
     - 1081.1 ps
     - +29.1 / +7.9 ps
     - +29.1 / +7.9 ps
     - 142.58 / 142.81 mW
     - PASS
   * - ``srm_top_d1_queue``
     - 1081.1 ps
     - +29.1 / +7.8 ps
     - +29.1 / +7.8 ps
     - 142.58 / 142.81 mW
     - PASS
   * - ``srm_top_t0_queue``
     - 1081.1 ps
     - +23.7 / +5.8 ps
     - +23.7 / +5.8 ps
     - 142.68 / 142.91 mW
     - PASS

.. code-block:: text

   SIGNOFF PASS srm_top_queue: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF OPEN srm_top_b0_queue (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN srm_top_c0_queue (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS srm_top_d0_queue: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS srm_top_d1_queue: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS srm_top_t0_queue: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

B0's and C0's tops stop only on the frozen check, which refuses a start
equal to the final layout (signoff 1.6d); this was the first try of those
``tool:`` rows since release 1.5.

The tops' worst paths are their own, so setup and hold stay as released.
Power rises by four times the lane's difference: 24.12 mW against 22.77 mW
(A0, at 820 MHz) and 24.06 mW (C0's lane at 925 MHz). Every bench gives the
lane-rate case 1.000 / 1.000 / 0.512 with no lost SACK cycle and an idle
latency of 15 cycles.

Own checks of each chip (``make own_chip_queue``), on the sign-off runs'
netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - chip
     - flat setup SS / hold FF
     - port registers from the flat mean (limit 30 ps)
     - IR sums, top + translation / lane
   * - A0
     - +123.3 / +8.1 ps
     - 28.4 ps (translation)
     - 1.92% / 1.91%
   * - B0
     - +80.4 / +8.1 ps
     - 28.4 ps (translation)
     - 1.95% / 1.94%
   * - C0
     - +3.2 / +8.1 ps
     - 28.4 ps (translation)
     - 2.08% / 2.01%
   * - D0
     - +3.2 / +7.9 ps
     - 28.7 ps (translation)
     - 2.08% / 2.01%
   * - D1
     - +3.2 / +7.8 ps
     - 28.7 ps (translation)
     - 2.08% / 2.01%
   * - T0
     - +3.2 / +5.5 ps
     - 29.0 ps (translation)
     - 2.04% / 1.97%

SLVT (lane 10.9%, translation and top as released), scan shift through every
chain and the clock slew at every clock pin passed for every chip. The
lane's registers now arrive about 4 ps later than A0's lane's (173.8 against
169.8 ps in the views at SS), which moves the block's flat mean; translation's
port registers, unchanged, sit 28.4 to 29.0 ps from it against 24.9 to
25.5 ps before.

Left open
---------

- The lane fills 62.2% of its free core area against the specification's
  52%, as E0's does, since the die is held for the released tops. Both
  floorplan checks fail on it, and ``signoff/pending`` lists it.
- Translation's port registers have 1.0 to 1.6 ps left of the 30 ps limit.
- The own checks ran chip by chip (``own_chip_queue``), with the lane's
  clock slew, floorplan checks, four-state runs, lane-rate case and
  queue-depth search run on their own; ``make own_checks_queue``, which runs
  them all, did not run as one.
- E0's configurations were not signed off again with the queued-line case.
