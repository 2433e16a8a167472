=============================
Derwent-SRM integration notes
=============================

Derwent-SRM is placed once per 400G port, between the ACK parser, the transmit
pipeline and the transmit scheduler. It is delivered as a hard block of
370 x 200 um in five steppings, A0 at 820 MHz, B0 at 850 MHz, and C0, D0 and
D1 at 925 MHz, with the same outline, pins, clock tree and port budgets as
shares of the period. Each faster stepping is built by timing ECO rounds on
the routed A0 layout. B0's round found no failing path and changed nothing, so B0's
layout is A0's. C0 changes logic cells only: 226 cells of each lane swapped to
another threshold voltage, and in translation 19 cells resized or swapped and
one load of a buffer tree moved to an earlier buffer. The top's own logic is
A0's in A0 to C0, so any stepping can be placed in the same floorplan. D0 is
built by ECO on the routed C0 layouts and adds the ``ECC_ERROR`` register
(see Register map by stepping) and spare gates at every level (see Spare
gates); its pins and outline are C0's. D1 changes metal and vias alone on the
routed D0 top, rewiring D0's spare gates so that ``STATUS[2]`` reads
``ECC_ERROR.valid``. It keeps D0's outline, pins, clocks, port budgets and
partitions. The block's ports, word formats and registers are specified in
Derwent-SRM interface, and its internal structure in Derwent-SRM plan.

Every stepping from A0 to T0 takes one lane layout with the lane's write
queue, which keeps a lane at one range a cycle when its ranges alternate
between its two banks. It is laid out inside A0's lane abstract (the same
die, pins and pin order) and signed off at 925 MHz, and every top is signed
off again on it as released. A chip that placed an earlier delivery replaces
the lane's GDS, LEF and Liberty and keeps the top and translation.

Pins and outline
================

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - interface
     - edge
     - ports
   * - SACK ingress
     - west
     - ``sack_valid``, ``sack_ready``, ``sack_data``
   * - append port
     - west
     - ``seg_valid``, ``seg_ready``, ``seg_data``
   * - scheduler update
     - east
     - ``upd_valid``, ``upd_ready``, ``upd_data``
   * - AXI4-Lite
     - north
     - ``s_axi_*``
   * - clocks and resets
     - north
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
   * - scan
     - south
     - ``scan_en``, ``scan_in``, ``scan_out``

Signals route on M1 to M7 inside the block, and M8 and M9 carry its power
grid. Chip-level routes therefore go around the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - clock
     - A0 period (ns)
     - B0 period (ns)
     - C0, D0 and D1 period (ns)
     - shift period (ns)
   * - ``clk``
     - 1.2195
     - 1.1765
     - 1.0811
     - 10
   * - ``axi_clk``
     - 2.439
     - 2.353
     - 2.1622
     - 10

``axi_clk`` must come from the same source as ``clk``, divided by two, with
rising edges aligned at the block's pins within 20 ps in either direction.
The block has no synchronizer between the domains, so that limit is part of
its timing, and the sign-off constraints add 20 ps to the setup and hold
uncertainty of every path between ``clk`` and ``axi_clk``. In shift mode both
clocks run at 100 MHz with ``scan_en`` held at 1.

Inside the block, one tree balances both clocks. The partitions' pins are
clocked so that every level's registers share the same mean arrival within
about 20 ps, and the clock insertion delay from the ``clk`` pin to the
registers' mean is about 320 ps at SS and 185 ps at FF.

Resets
======

Both resets are active low and synchronous, and both clocks must run while
either is low.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum low
     - after release, in its own domain
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The block writes every ring slot, path word and line, and raises
       ``sack_ready`` and ``seg_ready`` at the 260th ``clk`` edge.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - ``CONTROL`` and ``ECC_INJECT`` have returned to 0, and a transaction
       that was in progress may or may not have taken effect.

The effect of each reset on the other domain is specified in Derwent-SRM
interface, section Resets. Both resets are asserted and released on their own
clock's edges, within the port budget below, and each may be used alone. After a
core reset the transmit side opens its paths and connections again, as the
transmit-side rules require.

Port budgets
============

The specification's budgets are shares of the period of the port's clock,
taken outside the block. They count from the mean clock arrival at the block's
registers, not from the clock pin, so the clock insertion delay that the port
registers share cancels. Sign-off holds every register on a port path within
30 ps of that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 31 13 19 19 18

   * - ports
     - budget
     - A0 (ps)
     - B0 (ps)
     - C0 to D1 (ps)
   * - ``upd_*`` in and out
     - 65%
     - 792.7
     - 764.7
     - 702.7
   * - ``sack_*`` in and out
     - 45%
     - 548.8
     - 529.4
     - 486.5
   * - ``seg_*`` in and out
     - 40%
     - 487.8
     - 470.6
     - 432.4
   * - ``s_axi_*`` in and out, of ``axi_clk``
     - 50%
     - 1219.5
     - 1176.5
     - 1081.1
   * - ``rst_n``
     - 50%
     - 609.8
     - 588.3
     - 540.6
   * - ``axi_rst_n``, of ``axi_clk``
     - 50%
     - 1219.5
     - 1176.5
     - 1081.1
   * - scan ports in shift mode, of 10 ns
     - 40%
     - 4000
     - 4000
     - 4000

The block is timed with the specification's port models, a BUFx4_ASAP7_75t_R
driving each input and a 4 fF load on each output. Every input is registered
within about 40 um of its pin, and every output is driven from a flop there.

Scheduler port
==============

The scheduler acts on an update in the cycle it arrives. ``upd_valid`` and
``upd_data`` are valid 35% of the period after the mean clock arrival, and
``upd_ready`` may arrive as late as 65% of the period after it. The
scheduler may raise ``upd_ready`` in any cycle, and it may compute
``upd_ready`` from ``upd_valid`` and ``upd_data`` within that cycle
(Derwent-SRM interface, section Update port).

The scheduler shares the block's clock, so with C0, D0 or D1 it runs at
925 MHz as well, and the update port leaves it 702.7 ps of the 1081.1 ps
period. D0 adds no load to ``upd_ready``: its poisoned-line report takes the
transfer from the counters' event register.

Register map by stepping
========================

The register map is in Derwent-SRM interface, section Registers. Firmware
tells the steppings apart by ``ID``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - stepping
     - ``ID``
     - registers
   * - A0, B0, C0
     - 0x5352_4D01
     - ``ID``, ``CONTROL`` (bit 0), ``STATUS``, ``ECC_INJECT``, the counters;
       0x010 is unlisted (read data 0 and SLVERR, writes SLVERR)
   * - D0
     - 0x5352_4D02
     - as C0, with ``CONTROL.clear_ecc_error`` (bit 1) and ``ECC_ERROR`` at
       0x010 (read-only: [10:0] ``conn``, [30] ``other``, [31] ``valid``)
   * - D1
     - 0x5352_4D03
     - as D0, with ``STATUS.ecc_error`` (bit 2), which reads
       ``ECC_ERROR.valid``; bit 2 reads 0 in the earlier steppings

``ECC_ERROR`` holds the connection of the first update with
``ecc_uncorrectable`` that leaves after core reset or the last clear, so that
firmware can reopen that connection without the scheduler. An update that
``upd_ready`` held back may leave after the reopen and the clear and report
the connection again (Derwent-SRM interface, section Poisoned-line report).
With D1, firmware can poll ``STATUS`` alone and read ``ECC_ERROR`` only when
``ecc_error`` is set. Both bits come from one flop and follow the same read
timing (Derwent-SRM interface, section Registers and core traffic).

Spare gates
===========

D0 holds spare gates at every level for a later fix in metal alone: groups of
a NAND2, a NOR2, an AOI21, an AO22 (with the group's inverter on its select, a
2:1 mux), an inverter and a buffer around a TIELO cell, named ``spare_*``,
inputs tied low and outputs open. Translation has 30 groups and the top 28,
about 1.5% of each level's instances, spread over the standard-cell rows. The
write-queue lane, which every stepping from A0 to T0 takes, has 30 groups
(1.36% of its instances), placed in 20 um bins of its logic column in
proportion to the cells there. There are no spare flops. The spares' places are listed in each level's
``reports/spares.txt`` of the build.

D1 uses three spares of the top, all in group ``spare_g18`` at x 166.0 um,
y 180.4 um, the group nearest the read-data register of bit 2. Its NAND2
decodes a read of word 2 (active low), its NOR2 qualifies that decode with the
read-data load, and its AO22 adds ``ECC_ERROR.valid`` to bit 2's next state.
The new ``ID`` differs from D0's in bit 0 alone, and that bit needs no spare.
D0's gate that cleared bit 0 for a read of ``ID`` has the clearing input of
its second product joined to that product's other input, so C0's read-mux
value, with bit 0 set, passes. The NAND that drove the clearing input
stays in place with no load. The partitions' spares are not touched.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - spares
     - lane (each)
     - translation
     - top
   * - groups
     - 30
     - 30
     - 28
   * - cells
     - 210
     - 210
     - 196
   * - used by D1
     - 0
     - 0
     - 3 (NAND2, NOR2, AO22)
   * - left after D1
     - 210
     - 210
     - 193

The top's 193 cells left are 27 NAND2, 27 NOR2, 28 AOI21, 27 AO22, 28
inverters, 28 buffers and 28 TIELO cells.

Transmit side
=============

The transmit pipeline must keep the rules in Derwent-SRM interface, section
Transmit-side rules. In practice the transmit side keeps, for each connection
id, the highest CSN it has sent, and for each path, how far the connections
of its ring entries have advanced since those entries were appended.

Scan
====

Full scan is stitched in the flow, with the chain lengths of Derwent-SRM
plan, section Scan and clock gating.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``scan_in`` and ``scan_out`` bits
     - chains
   * - [5:0]
     - translation (``u_xlate``)
   * - [11:6]
     - lane 0 (``u_lane0``)
   * - [17:12]
     - lane 1 (``u_lane1``)
   * - [23:18]
     - lane 2 (``u_lane2``)
   * - [29:24]
     - lane 3 (``u_lane3``)
   * - [35:30]
     - the top's ``clk`` flops
   * - [36]
     - the top's ``axi_clk`` flops

Clock gates take ``scan_en`` as their test enable, so every gated clock runs
during shift.

Power
=====

The block's grid is on M8 and M9, fed from the chip's bump array. The
specification's static IR drop limit of 3% per rail is counted from the bumps.

The specification shares the drop out as 2.0% at the top and 1.0% in each
partition. Measured from the bumps, the top's grid drops up to 1.46% and a
partition's own grid up to 0.46% at A0 (run records), so the block takes at
most 1.92% of a rail, and the remaining 1.08% is left to the chip's supply
network ahead of the bumps.

The SRAM macros draw about 65 mW at full activity. That figure is an estimate
from the specification's power per macro (Derwent-SRM plan, section Power and
IR drop), since the kit's SRAM views give no usable power. The block's total
power at the workload's activity is in the run records.

Typical-only SRAM views
=======================

The kit gives the SRAM macros a typical-corner view only. Every path through
a macro is timed at SS and FF with that view and a derate of 10% early and
late, twice the derate of the standard cells, and the SRAM power and its
share of the IR drop rest on the per-macro figures above. These figures are
estimates: the setup and hold slack of the partitions' SRAM paths, the
partitions' and the block's power, and the IR drop near the macros.

Partition views
===============

The top is timed with Liberty views of its partitions, one per corner (SS,
TT and FF), each written from the routed partition in a session of its own,
so that a view holds its own corner's delays, and without a driving cell on
the ports, which the top's own cells drive. Each view also records its
registers' mean clock latency, from which the top's tree clocks the
partition's pin. Every stepping from A0 to T0 times its lanes with the
write-queue lane's views, written from the lane's routed layout by the flow.
Translation's views come from each stepping's own translation layout. C0's
and D0's are written from the parasitics of translation's own sign-off runs,
so that the top times it as its sign-off did, and D1 and T0 take D0's. Flat timing of the whole block (all levels' netlists and
parasitics) agrees with the top's sign-off on the views and is run with
every release.

Hand-off views
==============

Each stepping is handed over with the views below, for every level
(``srm_top``, ``srm_xlate`` and ``srm_lane``). ``make handoff`` builds them
from the routed databases into one folder per stepping, with a manifest that
names each file. D1's and T0's folders hold the top alone, since their partitions
are D0's and are taken from D0's folder. The ``queue`` folder holds the
write-queue lane, which every stepping from A0 to T0 takes in place of the
lane in its own folder, and each of those steppings' tops with views written
again on it. E0's folder holds its two partitions and
both chips' tops (``srm_top_e0``, D1's layout, and ``srm_top_t0_e0``, T0's), whose
views are written again on the E0 partitions' views.

Each top view of a corner is written with the partitions' views of the same
corner, and the view session stops if a partition is timed by another
corner's view or by none. Release 1.3's top views did not all meet this: A0's
TT and FF views were written with the partitions' SS views, and the B0, C0
and D0 top views with no partition view at all, so those files have no arcs
at the 190 partition pins among the top's ports. Release 1.4 writes them
again. The layouts did not change.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of the top with its partitions and macros merged
   * - LEF
     - abstract of the block with pins, obstructions and supply pins
   * - Liberty
     - timing model of the block, one file per corner (SS, TT and FF)
   * - netlist
     - Verilog netlist of every level, scan chains included
   * - SPEF
     - parasitics of every level, one file per corner
   * - SDC
     - constraints of the functional and shift modes

The routed databases of every stepping are handed over as well.

T0 derivative
=============

T0 is D1's function and clocks in a slot 200 um wide and 372 um high, for a
second NIC chip. Its partitions are D0's, unchanged; only the top is laid out
again, with its own floorplan, pins, power grid, clock tree, routing and spare
gates. Its register map, port budgets and resets are D1's.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - interface
     - edge
     - pins
   * - SACK ingress, append port
     - west
     - ``sack_*`` and ``seg_*`` at y = 174.5 to 179.2 um, by translation's
       input pins
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - y = 192.9 to 197.3 um, at the strip's height
   * - scheduler update
     - east
     - ``upd_*`` at y = 178.2 to 239.5 um, beside the output stage
   * - AXI4-Lite, ``axi_clk``, ``axi_rst_n``
     - north
     - x = 131.7 to 198.9 um, over the register interface
   * - scan chains 6 to 11 and 12 to 17
     - north
     - x = 23.1 to 33.7 and 90.3 to 101.0 um, over lanes 0 and 1
   * - scan chain 36
     - north
     - with the AXI4-Lite pins
   * - scan chains 0 to 5, 18 to 23, 24 to 29
     - south
     - x = 23.1 to 29.8, 90.3 to 101.0 and 155.4 to 166.1 um, under
       translation and lanes 2 and 3
   * - scan chains 30 to 35
     - east
     - y = 262.3 to 365.7 um

Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges. The partitions stand in two rows of three slots. The
north row is mirrored about the x axis, so every partition's signal pins face
the 22.8 um strip between the rows and its scan pins face the nearer edge.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - slot
   * - ``u_lane0``
     - 4.32, 197.29
     - MX (DEF ``FS``)
     - north-west
   * - ``u_lane1``
     - 71.568, 197.29
     - MX
     - north-middle
   * - ``u_xlate``
     - 4.32, 3.32
     - R0
     - south-west
   * - ``u_lane2``
     - 71.568, 3.32
     - R0
     - south-middle
   * - ``u_lane3``
     - 136.656, 3.32
     - R0
     - south-east

The north-east slot holds the top's output side: the update queues, arbiter,
output stage, counters and register interface. Every ``upd_ready`` load is
within 40 um of its pin.

Power. The top's M8 and M9 mesh is laid out again for the outline and reaches
each partition's M6 supply pins through M7 in both orientations. The bump
array belongs to the second chip, and T0's drop was computed with bumps at
A0's pitch over T0's outline: one every 40 um along every other M9 strap of
each rail, rows 50 um apart (35 bumps a rail). The chip's team must confirm
that its bump array is at least this dense over the block.

What differs from A0:

- The outline is 200 x 372 um instead of 370 x 200 um. The die-area goal
  stays 74,500 um², and T0 takes 74,400 um².
- ``clk``, ``rst_n`` and ``scan_en`` are on the west edge and the scan chains
  on the north, south and east edges, where A0 has clocks and resets on the
  north edge and scan on the south edge.
- The partitions' layouts are D0's. Lanes 0 and 1 are mirrored, and the
  lanes' reset pins are up to 189 um from ``rst_n`` (A0: about 160 um).
- T0 has its own clock tree and spare gates (21 groups, 147 cells), in
  proportion to the top's logic in the strip and the output slot.

E0 stepping
===========

E0 is D1's function for both chips with less power: every SRAM's clock is
gated by its chip enable inside the partitions. Translation is an ECO on its
D0 layout. E0's lane is the write-queue lane with the gates, laid out inside
D0's lane abstract, with D0's die, pins and pin order. Nothing changes at the
block's pins. Ports, budgets, resets, registers and the ``ID`` are D1's, and
the tops' layouts are D1's and T0's as released in 1.4, byte for byte. Only
the partitions' views and layouts are new, so a chip that takes E0 replaces
the partitions' GDS, LEF and Liberty and keeps its top.

.. list-table::
   :header-rows: 1

   * - power at the workload (TT, 925 MHz)
     - D1 / T0
     - E0
   * - lane
     - 24.12 mW (run Q1)
     - 16.32 mW (runs H1, H2)
   * - translation
     - 44.32 mW
     - 36.65 mW
   * - block, D1's top
     - 142.81 mW (run Q1)
     - 103.94 mW (run H2)
   * - block, T0's top
     - 142.91 mW (run Q1)
     - 104.03 mW (run H2)

These figures are estimates. The SRAM power is the kit's Liberty clock energy
(1.345 pJ an edge, now only at enabled edges) and the specification's fixed
figure per macro, and the SRAM views are typical only (section Typical-only
SRAM views). The saving rests on the workload's duty of each macro's chip
enable: about 21% for a lane bank, 30% for the path macro and 69 to 72% for
translation's segment macros.

The equivalence proofs compare E0's layouts with the synthesis of E0's RTL,
with the SRAMs as black boxes whose clock input now comes through a gate. So
E0's function equal to D1's rests on the bench and the gate-level runs, which
pass with the lane-rate case, and on the wrapper's argument: a macro whose chip enable is
low changes nothing, clocked or not. In scan shift every SRAM is clocked in
every cycle, as in D1.
