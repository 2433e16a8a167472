H1: the lane's write queue (E0)
===============================

A lane read each range's line at issue and wrote it back exactly four cycles
later. A read was issued only in a cycle in which its bank had no write, and
issue is in order. When a bank is read every second cycle, which is what
ranges alternating between a lane's two banks give, the read at t+4 meets
the write of the read at t, and the held head stops the other bank too. The
lane then merged 0.80 ranges a cycle against the specified one.

E0's lane now has a write queue of two entries shared by its banks. A read
takes its bank's port first, W's line waits in the queue while its bank is
read or still holds a queued line, and each bank writes its queued lines in
order in cycles without a read. A read of a queued line captures the queued
word in R, so forwarding by issue distance is unchanged. Issue holds a read
only while both entries and W's write are for its bank. The RTL change is in
the E0 patch (``srm_lane_write_queue.sv``, ``srm_lane.sv``,
``srm_lane_issue.sv``), and the bench case in the E0 bench patch, in the
latency run.

Rate
----

The bench case opens connections 267 and 271 (lane 3, line 33, banks 0 and
1), appends eight segments of 31 packets of each on paths 10 and 11, and
offers one block a cycle with ``upd_ready`` high. Blocks a cycle, from
``tools/bench_sim.sh`` on the latency run:

.. list-table::
   :header-rows: 1

   * - order into lane 3
     - release 1.5's E0 RTL
     - E0 with the write queue
     - bound
   * - A B A B, 496 blocks
     - 0.810 (116 cycles lost)
     - 1.000 (0 lost)
     - at most 2 lost
   * - A A B B, 496 blocks
     - 0.679 (234 lost)
     - 1.000 (0 lost)
     - at most 2 lost
   * - split blocks to both banks, 124 blocks
     - 0.419 (172 lost)
     - 0.512 (118 lost)
     - one a split block, plus 2

.. code-block:: text

   BENCH FAIL lane rate A B A B: 0.810 blocks a cycle, 116 cycles not taken for 496 blocks, at most 2 allowed
   FIGURE lane_rate_single 1.000
   FIGURE lane_rate_pairs 1.000
   FIGURE lane_rate_split 0.512

The first line is the patched bench on release 1.5's E0 RTL, which fails; the
others are the same run with the write queue. All twelve bench runs pass
with the queue, and the workload run still loses no SACK cycle and keeps the
idle latency at 15 cycles. Nine tests with eight more seeds each (72 runs)
passed too.

``scripts/write_queue_depth`` searches every order in which a lane's ranges
alternate between its banks, singly or in runs to one connection, at one
range a cycle. The queue never holds more than two lines (57 states), so such
traffic never waits; with one entry the search fails. The Murphi lane model
checks the new rule with at most four ranges in the lane (Murphi models).

Layout
------

The queue adds 535 flops and about 1,700 cells, so the lane is laid out
again by the flow (``flow/srm_lane_e0.mk``) inside D0's lane abstract: D0's
die and every signal pin's shape, copied from its DEF, and the same grid,
macros and taps. Each SRAM gate hangs on the tree behind a leaf buffer at
its macro's pin, at 170.6 to 174.9 ps against the registers' mean of
171.9 ps at SS (A0's lane: 171.8 ps). The flow ran at 1081.1 ps with a setup
margin of 30 ps and a hold margin of 12 ps, and 30 spare groups (210 cells,
1.37%) went in after global placement. Global route overflowed on one gcell
edge, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's E0 lane (G2)
     - E0 lane with the queue
   * - cells, synthesized / final netlist
     - 11,614 / D0's plus 7
     - 13,531 / 16,658
   * - utilization of the free core area
     - 51.6%
     - 62.2%
   * - setup WNS at SS / hold WNS at FF (sign-off)
     - +8.4 / +9.6 ps
     - +73.3 / +10.4 ps
   * - power at the workload
     - 16.21 mW
     - 16.32 mW
   * - SLVT share of cells
     - 11.6%
     - 15.8%
   * - static IR drop of the lane alone
     - not recorded
     - 0.23%

.. image:: pictures/h1_srm_lane_e0_routed.png
   :width: 300
   :alt: E0 lane routed, 59.02 x 171.18 um, macros in two columns, logic in the central column

The trial sign-off of this layout ran in a working build whose D0 lane was
stood in for by A0's lane DEF, which has the same pins and outline. Every
check passed but ``record``, since the figures moved (the recorded runs are
H2):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 169 s
   PASS  slack        36 of 36 items passed, 1125 s
   PASS  bench        15 of 15 items passed, 1784 s
   FAIL  record       13 of 19 items passed, 0 s
   SIGNOFF FAIL srm_lane_e0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Left open
---------

- The ``rtl`` proof of the layout against the E0 RTL leaves 56 of 8,595
  compare points, the write-data inputs of one bank-1 macro, to 20,000
  random cycles instead of a proof.
- The lane fills 62.2% of its free core area, over the plan's 52%, because
  the die is held for the released tops.
- The Murphi model does not reach one range a cycle; the rate rests on the
  search and the bench.

H2: E0 signed off again
-----------------------

H2 signed off E0's four configurations with ``--record`` on the build of
commit 74a8e66, in which the lane's layout was built again by ``make
e0_partition-srm_lane`` and its DEF equals H1's byte for byte. Translation's
gate ECO and D1's and T0's tops are release 1.5's layouts, built again in the
same build from A0 on; the tops' DEFs equal release 1.4's
(``own_released_defs``). Each top's GDS merges its DEF with the E0
partitions' GDS.

.. code-block:: text

   SIGNOFF PASS srm_lane_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srm_xlate_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srm_top_e0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS srm_top_t0_e0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - D1's top, G3 / H2
     - T0's top, G3 / H2
   * - ``power_mw`` (goal at most 121.2)
     - 103.51 / 103.94 mW
     - 103.61 / 104.03 mW
   * - partitions' power (``macro_power_mw``)
     - 101.49 / 101.93 mW
     - 101.49 / 101.93 mW
   * - setup WNS at SS
     - +29.1 / +29.1 ps
     - +23.7 / +23.7 ps
   * - hold WNS at FF
     - +7.83 / +7.83 ps
     - +5.81 / +5.81 ps
   * - static IR drop at the top
     - 1.29% / 1.29%
     - 1.26% / 1.26%
   * - clock-pin slew at TT
     - 57.9 / 57.9 ps
     - 31.4 / 31.4 ps

The block's power rises by 0.43 mW in each chip, 0.11 mW in each of the four
lanes. Translation's run gives G2's figures (36.65 mW, +5.4 ps
setup, +9.77 ps hold). The tops' own timing does not move, since their
layouts and the lane's pins and port timing are as before.

Own checks
----------

``make own_checks_e0`` on the same build, with the new lane in both chips,
passed every check but ``own_released_defs``:

.. list-table::
   :header-rows: 1

   * - check
     - D1's chip
     - T0's chip
   * - flat setup at SS / hold at FF, both modes
     - +3.1 / +7.8 ps
     - +3.1 / +5.5 ps
   * - port registers from the mean clock arrival (at most 30 ps)
     - 26.9 ps (translation), lanes 21.4 ps
     - 27.2 ps (translation), lanes 21.9 ps
   * - IR sums, top plus translation / lane
     - 1.676% / 1.523%
     - 1.644% / 1.492%
   * - SLVT, lane / translation / top
     - 15.8% / 16.0% / 4.4%
     - 15.8% / 16.0% / 5.7%

Scan shift passed through every chain of both chips (17,730 flops), and the
four-state run of the E0 copy passed (8 control outputs known over 344
cycles). The lane's floorplan check passed, translation's changes against D0
stayed at 23 of 14,544 instances with its clock wiring as allowed, and the
clock-slew check held every SRAM clock pin within 60 ps at every corner (the
lane's at most 25.9 ps, at SS). The pulse check counted each macro's clock
pulses equal to its enabled cycles in both partitions' netlists, and its
failing inputs, the clock-wiring and clock-slew checks' failing inputs and
``write_queue_depth`` at one entry all failed as they must.

``own_released_defs`` failed on ``build/srm_top_b0/4_final.def``, which this
build does not have: the run built no B0 stepping, and the B0 top's round
needs the B0 partitions' sign-off runs. The B0 partitions' layouts were then
built by their rounds (``make eco_gds``), and 14 of the 15 released DEFs
equal release 1.4's.

Translation's E0 run is G2's layout signed off again, since the bench of
every E0 configuration now holds the new lane. The tops' runs read the
lane's views written from its own run's parasitics.

Not run in this build: the B0 stepping and the C0 top's sign-off, the
sign-offs of D1's and T0's tops (both were laid out and their runs stopped,
to free the machine for E0's), and the own checks of B0 to T0. Their layouts
are release 1.5's. A0's three levels, C0's lane and translation (its
third round; the first fails slack, as in every release) and D0's three
levels were signed off again here, SIGNOFF PASS each, as inputs to E0.
