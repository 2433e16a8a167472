R7: A0 closed across the hierarchy
==================================

After R4 and R6 every level passed its own sign-off, but two of our checks
across the hierarchy failed (record F1): flat shift-mode hold at -65 ps, and
translation's port registers 39.3 ps from the flat mean clock arrival at SS.
R7 finds the cause of each, rebuilds the top with a new clock balance and a
new position of the row of partitions, and repeats the whole sign-off of
every level with the current testbench.

Flat shift-mode hold
--------------------

A miss that is the same at SS and FF points at a clock arrival, not a delay.
We reported the clock paths of the worst endpoints in both scenes of the flat
session. The same register, with the same tree, arrived about 150 ps earlier
in the shift scene, and every load on its clock path was smaller::

    func_SS   1   15.1   69.9   24.3   24.3 ^ clk (in)
              3   33.0   38.3   54.6   78.9 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
                                   365.8 ^ u_crossing.inject_done$_DFF_P_/CLK
    shift_SS  1    2.3   18.9    4.9    4.9 ^ clk (in)
              3    3.9   10.4   23.2   28.0 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
                                   202.1 ^ u_crossing.inject_done$_DFF_P_/CLK

The capacitances (second column, fF) show that the shift scene had no
parasitics. The flat script read the SPEF files before it defined its scenes,
so the parasitics stayed with the default scene, and the first scene (func)
replaced it and kept them. The shift scene was timed with pin loads alone.
Its early ``clk`` tree met a normal ``axi_clk`` tree in the clk to axi_clk
crossings (-65.2 ps at ``u_registers.inject_arm``) and against input budgets
counted from the wrong mean arrival (``axi_rst_n``, -66.7 ps). The design was
not at fault, and the top's own sign-off, which times each mode with its
parasitics, had it right.

The script now defines every scene first, reads the parasitics into all of
them, reads the constraints last (so that the budgets count from the
extracted tree's mean arrival), and checks every scene for parasitics. Its
failing input, the top's SPEF with every resistance a thousand times larger,
must now fail setup in both modes. The script as it was passed shift setup on
that input (``flat_timing missed: setup/shift/SS``), and the corrected one
fails it at -76.6 ns.

Partition clock arrival
-----------------------

The tree builder clocks a partition pin by the longest path of the view's
tree (``max_clock_tree_path``, 199 to 237 ps at SS for translation) rather
than by its registers' mean (163.5 ps). Translation's tree spreads 38 ps, the
lanes' 19 ps, so translation's pin was clocked the earliest and its port
registers were 39.3 ps from the flat mean. Each view now records its
registers' mean latency, and the top's tree delays each partition pin until
the pin's arrival plus that mean comes within half a buffer of the top's
register mean at SS. R7's tree added one buffer ahead of each lane and two
ahead of translation.

Position of the row
-------------------

The row of partitions was tried in three positions, each with the new tree,
to global route at four threads:

.. list-table::
   :header-rows: 1

   * - arrangement
     - overflowing edges
     - setup at SS, repaired (ps)
     - hold SS / FF (ps)
     - wire length (um)
   * - row at the west, east column empty (as R6)
     - 2
     - +109.0
     - +33.1 / +8.7
     - 186,073
   * - row at the west, rows in the east column
     - 1
     - +88.5
     - +35.2 / +8.1
     - 180,958
   * - row one channel from the east edge, rows at both ends
     - 0
     - +114.9
     - +34.2 / +9.9
     - 182,992

With rows east of lane 3, the output stage spread into that column, away
from the arbiter in the strip, and its select paths lost 20 ps. The row
moved east has no overflow and the best setup and hold, so R7 builds it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R6 / F1
     - R7
   * - flat hold, shift, SS / FF (ps)
     - -65.2 / -64.6 (shift scene without parasitics)
     - +28.0 / +6.5
   * - flat setup, func, SS, at 1219.5 / 1176.5 ps
     - +98.2 / not run
     - +114.7 / +71.7
   * - translation's port registers from the flat mean, SS / FF (ps)
     - 39.3 / 22.2
     - 24.3 / 11.9
   * - lanes' and top's port registers, SS (ps)
     - 13.7, 21.9
     - 18.2, 20.0
   * - top global route overflow
     - 0
     - 0
   * - top setup / hold at FF, sign-off (ps)
     - +87.9 / +7.3
     - +134.9 / +8.1
   * - top wire length, sign-off (um)
     - 153,500
     - 148,271

The top's sign-off of the R7 layout (run folder ``top_r7``, commit 534e0ee)
passed every check but ``record``, whose wire length stood 3.4% under the
figure recorded from R6; the A0 run below records the new figures. The flat
figures in this table come from the partitions' R4 sign-off runs (whose
layouts R7 rebuilt unchanged, the DEF files being equal) and the R7 top's
own extraction.

A0 sign-off from a clean checkout
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
9ae9b21 with an empty ``build/`` (41 minutes on 8 threads, flows pinned at
8). Every level was built from the RTL to GDS, and each layout's DEF equals
the one built in the working tree byte for byte. The three whole runs passed
and recorded their figures in ``signoff.csv``::

    SIGNOFF PASS srm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srm_xlate: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no copy of the locked files beside it, so ``lock`` had nothing
to compare there. The working tree's runs of the same layouts (lane and
translation) and of the R7 top passed ``lock``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``srm_lane``
     - ``srm_xlate``
     - ``srm_top``
   * - setup WNS at 1219.5 ps, SS (ps)
     - +97.8
     - +123.5
     - +134.9
   * - hold WNS, SS / FF (ps)
     - +30.5 / +9.6
     - +28.0 / +9.8
     - +35.1 / +8.1
   * - port registers from the mean arrival (ps)
     - 9.9
     - 25.1
     - 11.2
   * - static IR drop, worse rail
     - 0.38%
     - 0.46%
     - 1.46%
   * - final-netlist cells
     - 13,526
     - 14,325
     - 13,306
   * - DRC violations
     - 0
     - 0
     - 0
   * - mutants caught, all / control
     - 93.3% / 90.0%
     - 100% / 100%
     - 100% / 100%
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%

The own checks of the same run, on the sign-off runs' netlists and
parasitics, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat setup, func, SS / FF, at 1219.5 ps
     - +114.7 / +230.7 ps
   * - flat setup, func, SS / FF, at 1176.5 ps
     - +71.7 / +215.6 ps
   * - flat hold, func and shift, SS / FF
     - +28.0 / +8.1 ps
   * - flat setup, shift, SS / FF
     - +5,203.9 / +5,435.0 ps
   * - port registers from the flat mean arrival, SS
     - top 17.3, lanes 17.3 to 18.3, translation 24.9 ps (limit 30)
   * - port registers from the flat mean arrival, FF
     - at most 17.0 ps
   * - IR drop, top plus partition
     - 1.917% (translation), 1.840% (lane), limit 3%
   * - utilization, channels, aspect, strip
     - 51.2% and 54.3% within 1 point; 11.68 to 11.92 um; 1.85 to 1; 23.66 um
   * - SLVT share
     - lane 11.1%, translation 16.3%, top 4.4%
   * - scan shift through every chain
     - 37 chains, 15,565 of 15,565 flops
   * - four-state reset run
     - 8 control outputs known over 344 ``clk`` cycles

Commit 9ae9b21 is A0: its RTL, constraints and scripts stay as they are, and
``make`` rebuilds from them the databases that B0 starts from.

Not run: the mutants and coverage of the lane and translation ran on each
level's own bench configuration only, as in every whole run.
