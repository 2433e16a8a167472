================
Derwent-SRM plan
================

Derwent-SRM is the SACK range merger of the transport NIC's transmit path,
one per 400G port. It translates SACK blocks from path sequence space into
ranges of connection sequence space, merges each range into the
acknowledgement state of its connection and sends the transmit scheduler one
update per range. We close it in ASAP7 at 820 MHz as stepping A0 and raise it
to 850 MHz as stepping B0 by timing ECO on the routed A0 databases, with no
RTL change.

The design has three hardened levels. ``srm_xlate`` holds translation,
``srm_lane`` is one merge lane and is placed four times (``u_lane0`` to
``u_lane3``), and ``srm_top`` holds the crossbar, the output arbiter, the
register interface and the five partitions. What is seen at the ports and
registers is specified in Derwent-SRM interface.

Data flow
=========

A SACK block enters translation at the west edge. Translation reads the eight
ring slots of the block's path from eight segment macros at once, compares
them with the block and builds one or two ranges with 24-bit CSNs. The top's
crossbar steers each range by ``conn[1:0]`` to a lane. The lane reads the
connection's line from one of its two banks, corrects it, merges the range
and writes the line back, through a write queue while the bank is being read.
Each range gives one
update, which waits in the lane's update queue in the top until the round
robin arbiter moves it to the output stage at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - level
     - function
   * - ring and segment lookup
     - ``srm_xlate``
     - input registers at the partition's pins, append-port commands, read of
       the eight segment macros at the block's path, compare of the block with
       the eight entries
   * - range builder
     - ``srm_xlate``
     - chains, first and last chain, CSN ranges, event pulses for bad
       lengths, misses, splits and clipped blocks, range queue
   * - range crossbar
     - ``srm_top``
     - input FIFO under credits, one lane queue register per lane
   * - bank pipeline
     - ``srm_lane``
     - two banks, read, SEC-DED decode and correction, forwarding, encode and
       write
   * - merge array
     - ``srm_lane``
     - compare with the held ranges, insert, coalesce, trim, cumulative
       advance
   * - update builder
     - ``srm_lane``
     - ``hole_end``, ``newly_covered`` and status
   * - update queues and output arbiter
     - ``srm_top``
     - one 8-entry queue per lane, round robin into a two-entry output stage
   * - registers
     - ``srm_top``
     - control, status, event counters, ECC error injection, identification
   * - wrappers
     - all
     - SRAM macros (``srm_sram_256x128``, ``srm_sram_256x64``,
       ``srm_sram_256x32``) and clock gates (``srm_clock_gate``)

Back-pressure acts only where work enters a unit. A lane takes a range only
while its update queue has room for every range in flight, so the bank
pipeline and the merge loop never stall. The crossbar and translation work the
same way on credits. ``upd_ready`` drives only the output stage, and the stall
reaches the lanes as registered queue credits, so no combinational path
crosses the top.

Translation
===========

A SACK block takes five register stages in translation: the input registers
at its pins, the read of the segment macros, the capture of the eight
entries, the compare and the range build. The compare stage finds the hit
slots, the joins between neighbouring slots and the first and last chain,
which it picks by each entry's serial offset from ``psn_begin``. No sequence
of append-port commands leaves two entries of a ring holding the same PSN, so
the pick is never ambiguous. The range build stage turns the chosen chains
into range words and writes them into the range queue. A block of bad length
is not looked up and leaves the pipeline at once.

The 256x32 path macro belongs to the append side. An append reads the path
word in the cycle after its transfer and writes the path word and one segment
macro in the next cycle. The segment write takes the SACK read slot of that
cycle, which is why ``sack_ready`` is low in the cycle after every append-port
transfer. ``seg_ready`` is low in the same cycle, so path macro reads fall on
alternate cycles and the next append to a path reads the word that the last
one wrote. No forwarding is needed between appends.

Open path writes the path word and all eight segment macros in the same slot.
An open connection takes the SACK slot that is empty in the cycle after its
own transfer, so it follows the blocks transferred at its own edge and
precedes later ones. It takes 6 stages to ``rng_data``, one more than a
block, and reaches its lane as a command range word.

Range queue
-----------

A split block needs two output cycles, so translation ends in a range queue
of 14 entries. Every block or command between the input registers and the
compare stage reserves two entries. Two more are reserved for the transfer
that a high ``sack_ready`` or an open connection already decoded can still
add. Both ready flops are set only while the queued and reserved entries come
to at most 10, which leaves room for an open connection that enters together
with a block on the last free entries. A split block then costs the SACK port
at most one cycle, and often none.

Translation starts with 4 crossbar credits after reset (``XBAR_CREDITS``).
Each credit pulse from the top is registered at translation's pin, and the
credit can be spent in the next cycle. ``rng_data`` holds its last word while
``rng_valid`` is low.

Events and initialisation
-------------------------

The event pulses come from flops. ``ev_bad_length`` and ``ev_bad_command``
are high in the second cycle after the transfer edge of their block or word,
and ``ev_miss``, ``ev_split`` and ``ev_clipped`` in the fifth. The top
registers each pulse once more before its counter, which gives the counter
delays in Derwent-SRM interface, section Ordering.

After its registered reset is released, translation writes every path word
and segment entry, and its ``init_done`` rises 256 edges later. Its ready
flops rise once ``init_done`` and the registered ``lanes_ready`` are both
high.

Lane pipeline
=============

Each lane owns two banks of 256 lines, 512 connections. A bank line is 256
bits in two 256x128 macros. The lane issues at most one range a cycle, in
order, and every issued range, open connection included, writes its line
once, unless the line is poisoned.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - L0
     - input register at the lane's pin, then an input FIFO of 8 entries,
       bypassed when empty
   * - I
     - issue of the FIFO head with a read of bank ``conn[2]``, or without a
       read when the range has the same connection as the range issued in the
       previous cycle
   * - R
     - SRAM read data, or the line's word from the write queue, captured at
       the end of the cycle
   * - D
     - SEC-DED decode and correction, forward select, registered
   * - M
     - merge, from the M output of the previous cycle when the previous range
       had the same connection, else from the D register, and the choice of
       an injected error
   * - W
     - offset coding, SEC-DED encode and inversion of the injected bits, bank
       write or write-queue entry, update register at the lane's output pin

A read takes its bank's port ahead of any write. W writes its line straight
to the bank when the bank is not being read and holds nothing queued.
Otherwise the line enters the write queue, two entries shared by both banks,
and each bank writes its queued lines in order in cycles without a read. Both
banks can write in the same cycle. A read waits only while both entries and
W's write are for its bank. A range to a bank thus takes one read and one
write of it. When a lane's ranges alternate between its two banks, singly or
in runs to one connection, the queue never needs more than its two entries
(an exhaustive search of the issue orders), so the lane issues every cycle.
Ranges that stay on one bank across connections run at one every two cycles.

An open connection issues under the same rule as a range, ignores its read
data and builds the fresh line in M. A range right behind it gets that line through the loop,
with the poison cleared. Ranges that arrive before the lane's ``init_done``
wait in the input FIFO. ``init_done`` rises 257 edges after the lane's
registered reset is released, one edge after the last line has been
written.

Forwarding
----------

The merge stage feeding its own input is the one single-cycle loop. It works
on the decoded line, and offset coding and encoding are done in W, outside the
loop. Every other forwarding source is selected in D, one cycle ahead of its
use. D takes the youngest older line of the same connection from the W stage,
then the lane's write buffer, then the word captured in R. Matches compare
``conn[10:2]``, the bank and line. The loop is taken only when the range in
M in the previous cycle had the same connection, and such a range never
reads, even when its bank is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - issue distance to the older range of the same connection
     - source of the line
   * - 1 cycle
     - merge loop, and no read is issued
   * - 2 cycles
     - W-stage line
   * - 3 cycles
     - write buffer, since the read came before the older range's W stage
   * - 4 cycles or more
     - the write queue's word when the line is queued at the read, else SRAM
       data

The write buffer holds the line of the last W stage and forwards it only in
the next cycle, the one cycle in which a read can miss that line while it is
neither queued nor written. A read that finds its line in the write queue
takes the newest queued word of it, which holds any injected error as the
bank would. Held longer, the write buffer would be preferred to a captured
word of the same version and would hide an uncorrectable codeword stored by
that write.

ECC and poisoning
-----------------

A line with a single-bit error in a codeword is corrected in D and written
back corrected by W. A line with a double-bit error is poisoned. The poison
flag travels with the line through forwarding, the merge leaves the line
unchanged, and W does not write it. Every access therefore reads the same
double error until open connection writes a fresh line. An update takes its
ECC flags from the line it merged, never from a decode of SRAM data that
forwarding superseded.

Error injection is chosen in M, for the first range or open connection of the
armed connection whose line will be written, and W inverts the chosen stored
bits. The merged line carries a matching flag into the loop, the W stage and
the write buffer. The flag is the poison for a double error and a corrected
error for a single one. A range that takes the line from the pipeline
therefore sees the error as a read of the stored codewords would.
``inj_done`` rises in the cycle after the injected write and falls in the
cycle after the registered ``inj_arm`` falls.

Top
===

The crossbar has an input FIFO of 4 entries. A range word that leaves it,
bypassed or popped, returns a registered pulse on ``rng_credit`` in the next
cycle. The FIFO head is steered by ``conn[1:0]`` into a one-register lane
queue per lane, bypassed when empty, and sent when the lane has fewer than 8
ranges outstanding. A range is outstanding from the cycle it is sent until its
update leaves the top's update queue. An open-connection completion
(``lupd_cmd``) is not queued and returns its credit at once. A credit freed
in a cycle can be spent in the same cycle, so around its 8-cycle credit loop
a lane takes a range every cycle. Since the top never has more than 8 ranges
outstanding in a lane, the lane's 8-entry FIFO cannot overflow.

The output arbiter takes the four update queues in round robin into the
two-entry output stage at the east edge. ``upd_valid`` and ``upd_data`` come
from the stage's head flops.

The registers live in the ``axi_clk`` domain and the event counters in the
``clk`` domain. The clocks are synchronous, so AXI reads sample the counters
directly. Only levels cross between the domains. ``clear_counters`` reaches
the core as a request held for one ``axi_clk`` cycle and registered once in
the ``clk`` domain. The injection arm and the selected lane's done signal
form a four-phase handshake. A new arm reaches the lanes only while that done
signal is low, and done seen while armed clears the arm. The ``clk`` copies
of the injection fields and of the clear request have no reset, so an armed
injection survives a core reset. ``STATUS.RANGES`` is a constant of the top,
8, equal to the default of ``srm_lane``, and is not taken from the lanes.

Storage and internal formats
============================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - word
     - fields, most significant first
   * - segment entry, 64 bits, one 256x64 macro per ring slot, address path
     - ``psn_start`` [63:40], ``conn`` [39:29], ``csn_start`` [28:5] (low 24
       bits), ``run_len`` [4:0] (0 for an empty slot)
   * - path word, 32 bits, 256x32 macro, address path
     - ``next_psn`` [31:8], ``head`` [7:5], spare [4:0] held at 0
   * - range word, 70 bits
     - ``cmd`` [69] (0 range, 1 open connection), ``conn`` [68:58],
       ``csn_first`` [57:34], ``csn_last`` [33:10] (inclusive), ``ack_tag``
       [9:2], ``split`` [1], ``clipped`` [0]
   * - open-connection range word
     - ``cmd`` 1, ``conn`` [68:58], ``csn`` [41:10], bits [57:42] and [9:0]
       at 0
   * - bank line, 256 bits, address ``conn[10:3]``
     - two 128-bit SEC-DED codewords, word 0 in macro 0 (stored bits
       [127:0]) and word 1 in macro 1 (stored bits [255:128])

The line holds 240 data bits D[239:0]. Word 0 carries D[119:0] and word 1
carries D[239:120]. D[31:0] is ``cum_seq``, D[35:32] is the count of held
ranges, and held range i is D[36+24i +: 24] = {``last_off``, ``first_off``},
each a 12-bit offset from ``cum_seq``. Unused bits are 0. With R = 8 the line
uses 228 of its 240 bits.

R is the lane parameter ``RANGES``, allowed from 6 to 8. The first synthesis
(run S1) gave the lane 8,747 cells at R = 6, 9,661 at R = 7 and 10,681 at
R = 8. All three are far under the estimate of 20,000 cells, so R is 8, the
value nearest the estimate.

Each codeword is an extended Hamming (128,120) code, and codeword bit n holds
Hamming position n.

* Check bit j (j = 0 to 6) sits at position 2^j and makes the parity of all
  positions from 1 to 127 that have bit j set even.
* Bit 0 makes the parity of all 128 bits even.
* Data bit i fills the i-th position that is neither 0 nor a power of two, in
  ascending order. Data bit 0 is at position 3, followed by 5, 6, 7 and 9.

The decoder forms the 7-bit syndrome and the overall parity. Odd parity is a
single error, which is corrected by inverting the bit that the syndrome names
(bit 0 for syndrome 0) and reported as corrected. Even parity with a nonzero
syndrome is uncorrectable. The all-zero line encodes to all zeros.

Partition ports
===============

Every partition input is registered at its pin and every output is driven by
a flop at its pin. Clocks and resets describes how ``rst_n`` reaches them.

.. list-table:: ``srm_xlate``
   :header-rows: 1
   :widths: 40 10 10 40

   * - port
     - dir
     - width
     - notes
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - ``scan_out`` tied low in RTL
   * - ``sack_valid``, ``sack_ready``, ``sack_data``
     - in, out, in
     - 1, 1, 64
     - straight to the top pins
   * - ``seg_valid``, ``seg_ready``, ``seg_data``
     - in, out, in
     - 1, 1, 64
     - straight to the top pins
   * - ``lanes_ready``
     - in
     - 1
     - all lanes initialised, registered in the top
   * - ``rng_valid``, ``rng_data``
     - out
     - 1, 70
     - at most one range word a cycle, ``rng_data`` held while ``rng_valid``
       is low
   * - ``rng_credit``
     - in
     - 1
     - one pulse per crossbar slot freed
   * - ``ev_bad_command``, ``ev_bad_length``, ``ev_miss``, ``ev_split``,
       ``ev_clipped``
     - out
     - 1 each
     - one-cycle event pulses, timed as in Translation
   * - ``init_done``
     - out
     - 1
     - rings and path words written

.. list-table:: ``srm_lane``
   :header-rows: 1
   :widths: 40 10 10 40

   * - port
     - dir
     - width
     - notes
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - ``scan_out`` tied low in RTL
   * - ``rng_valid``, ``rng_data``
     - in
     - 1, 70
     - from the top's lane queue register
   * - ``lupd_valid``, ``lupd_cmd``, ``lupd_data``
     - out
     - 1, 1, 96
     - ``lupd_cmd`` marks an open-connection completion, whose ``lupd_data``
       is undefined
   * - ``inj_arm``, ``inj_double``, ``inj_bit``, ``inj_conn``
     - in
     - 1, 1, 8, 11
     - levels from the registers
   * - ``inj_done``
     - out
     - 1
     - timed as in ECC and poisoning
   * - ``init_done``
     - out
     - 1
     - every line of both banks written

Throughput
==========

* Each append-port word costs the SACK port one cycle, its segment write. A
  split block costs at most one, its second output cycle, and the range queue
  often absorbs it.
* The path macro needs two accesses for each append, so the append port takes
  one word every two cycles, 410 M words a second at 820 MHz. At 400 Gb/s this
  is one segment a packet for frames of 102 bytes and longer (122 bytes on the
  wire with preamble and inter-frame gap).
* A lane merges one range a cycle, consecutive ranges to one connection
  included. A bank takes one range every two cycles across different
  connections, so the eight banks have room for four ranges a cycle.

The workload run of the top testbench measures the SACK rate as
``sack_lost_cycles``, the cycles in which a block was offered and not taken
beyond one for each append word and each split block. Since a split often
costs nothing, the count can fall below zero, and it is reported as 0 then.
Measured figures are in the run records.

Latency
=======

Latency runs from the transfer of a SACK block to the transfer of its last
update, with ``upd_ready`` high, for a block offered while Derwent-SRM is idle
(Derwent-SRM interface, section Throughput and latency).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - section
     - register stages
   * - translation (input at its pins, SRAM read, capture, compare, range
       build)
     - 5
   * - crossbar (lane queue register, bypassed when empty)
     - 1
   * - lane (input, SRAM read, capture, ECC and forward select, merge,
       update)
     - 6
   * - arbiter and output stage
     - 2
   * - total
     - 14

The specification allows 18 cycles. The 4 to spare cover a bank wait and the
second range of a split block, including a split block whose two ranges go to
one bank of one lane. The workload run reports ``idle_latency_cycles`` and the
latency run drives that split case. Measured figures are in the run records.

Clocks and resets
=================

``clk`` has a period of 1.2195 ns for A0 and 1.1765 ns for B0. ``axi_clk``
comes in on its own pin at twice that period, from the same source and with
aligned rising edges, so paths between the domains are timed as synchronous
paths without synchronizers. The clock tree balances both clocks.

Resets are synchronous, because ASAP7's scan flops have no reset pin. There is
no asynchronous reset anywhere. Every partition registers ``rst_n`` at its
pin. Ready outputs and their input registers take the reset straight from the
pin, so a port stops accepting at the first edge that samples the reset, and
a transfer at that edge is discarded. The valid flags of the output stage
take the pin reset too.

The minimum reset lengths (8 ``clk`` cycles for ``rst_n``, 4 ``axi_clk``
cycles for ``axi_rst_n``) cover the pin register, the reset distribution
inside each partition and the four-phase injection handshake with margin.
After ``rst_n`` the lanes and translation initialise their memories in
parallel, as Translation and Lane pipeline describe.

Scan and clock gating
=====================

Full scan uses SDFH flops, which the flow swaps in after synthesis. Chains are
stitched by location after the first global placement. Each chain holds flops
of one clock and at most 800 flops.

* Each partition has 6 chains on ``scan_in[5:0]`` and ``scan_out[5:0]``,
  tied low in RTL and stitched in the flow.
* The top has 37 chains at its pins. Chains 0 to 29 are the partitions',
  chains 30 to 35 hold the top's ``clk`` flops and chain 36 its ``axi_clk``
  flops.

The top's own ``clk`` flops number 4,392 at the first synthesis (run S1),
most of them in the four update queues of eight 97-bit entries. Four chains
of 800 flops could not carry them, so the top has six, with about 8% to
spare.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R``) behind ``srm_clock_gate``,
with SE tied to ``scan_en``. They are used on wide register groups that load
under an enable, such as line registers and capture registers.

Partitions and floorplan
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - level
     - planned size (um)
     - macros
     - arrangement
   * - ``srm_lane``
     - 64 x 170
     - four 256x128 (16.72 x 84)
     - two rows, one bank a row, the west macro of each bank mirrored so that
       both face a central logic column of about 26 um, signal pins on the
       north edge over that column, scan on the south edge
   * - ``srm_xlate``
     - 60 x 170
     - eight 256x64 (16.72 x 42), one 256x32 (8.36 x 42)
     - two columns of four segment macros facing a central column with the
       comparator array, the path macro at that column's south end, pins on
       the north edge
   * - ``srm_top``
     - 370 x 200
     - the five partitions
     - one row with ``srm_xlate`` at the west and lanes 0 to 3 eastward, plain
       channels of at most 12 um, the row ending one channel from the east
       edge, the top's own logic in a strip about 24 um high along the north
       edge and in the columns at both ends of the row, the arbiter at the
       north-east corner

No macro is rotated, since their pins are M4 stubs on one vertical edge.
Utilization is standard-cell area, taps included, over the core area that the
macros leave free.

Lane outline
------------

The two macros of a bank and the logic column give 2 x 16.72 + 26 = 59.4 um,
and we add about 2.3 um on each side for the halos and the edge, giving 64 um.
Two banks of 84 um macros give 168 um, and 1 um at each end gives 170 um.

The lane is 10,880 um² and its macros take 5,618 um², which leaves
5,262 um². At the specification's 52% utilization that is 2,736 um² of
cells, or 0.137 um² a cell at the estimate of 20,000 cells. The measured
counts that replace this estimate are in Measured sizes below.

Translation outline
-------------------

Four 42 um segment macros give a 168 um column, so translation has the lanes'
height of 170 um. Two macro columns of 16.72 um and a central column of about
24 um with a margin on each side give 60 um.

Translation is 10,200 um² and its macros take 5,618 + 351 = 5,969 um², which
leaves 4,231 um². At the specification's 54% utilization that is 2,285 um² of
cells, or 0.120 um² a cell at the estimate of 19,000 cells.

Top outline
-----------

The partitions in a row are 60 + 4 x 64 = 316 um wide. Four channels of
12 um bring that to 364 um, and 3 um at each side gives 370 um. The height was
planned as 170 um of partitions, a 20 um strip and about 8 um of edge margins,
198 um. At that height the top's global route (run R5) left five gcell edges
one track over capacity above the west end of lane 2, where the update queues
and the arbiter take the same M2 to M4 tracks as the buses. The die is
therefore 200 um high and the strip 23.7 um, which routes with no overflow.
The outline is 1.85 to 1, close to the specification's 2 to 1.

The built partitions are narrower than planned (59.02 and 61.24 um), so the
row of five with 11.8 um channels leaves 23.3 um of the core's width. With
the row against the west edge, that width stood empty east of lane 3 and the
update buses crossed it to their pins. We compared three arrangements at
global route with the same clock tree: the row at the west with the east
column empty (two gcell edges over capacity, setup +109.0 ps at SS), the row
at the west with rows in the east column for the output stage (one edge,
+88.5 ps, since the output stage then spread away from the arbiter), and the
row ending one channel from the east edge with the spare 11.5 um at the west
(no overflow, +114.9 ps). The last is built: the update buses turn to their
pins through one channel, and the ingress logic can use the west column next
to its pins. Both end columns carry rows, and the channels between partitions
carry wires alone.

Partitions route on M1 to M6 and the top on M1 to M7, so over a partition only
M7 is free to the top. Every horizontal top net therefore runs in the north
strip or a channel. Between lanes 2 and 3 the strip carries the update buses
of lanes 0 to 2 (3 x 98 nets with valid and completion), the range bus of
lane 3 (71 nets) and its injection controls (21 nets), 386 nets in all. A
20 um strip has 416 M4 tracks at 48 nm pitch and 312 M6 tracks at 64 nm
pitch, about 730 tracks, so the buses take about half of them. M2 is left to
the strip's own cells. A 12 um strip would have had 437 tracks. Partitions
have their signal pins on the north edge, so the channels carry few signals.

Measured sizes
--------------

The first synthesis (run S1) counted the cells of each level, and the first
placement (run P1) fixed the dies. The top was placed with the partitions as
macros.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 26 24

   * - level
     - cells (S1)
     - registers (S1)
     - die at placement (P1, um)
     - utilization (P1)
   * - ``srm_lane``
     - 11,240
     - 2,110
     - 57.2 x 170.4
     - 53.2%
   * - ``srm_xlate``
     - 11,637
     - 2,623
     - 59.8 x 170.4
     - 56.2%
   * - ``srm_top``, own logic
     - 9,367
     - 4,502
     - 370 x 198
     -

The whole design is about 66,000 standard cells and 25 SRAMs (four lanes,
translation and the top's own logic), against the estimate of 112,000 cells.
Nothing was added to reach a size.

Corrected size
--------------

The planned size is corrected to the trial synthesis. R stays at 8, its
largest value and the one nearest the estimate, and the plan counts the
cells that synthesis gives at that value. The dies built at RTL freeze hold
these counts at the specification's utilization, and their areas, with about
1% for rounding to rows and tracks, bound each level's die from above.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - level
     - first estimate
     - corrected plan (S1)
     - synthesized (A0)
     - die (um)
   * - ``srm_lane``, each of four
     - 20,000
     - 11,240
     - 11,296
     - 59.02 x 171.18
   * - ``srm_xlate``
     - 19,000
     - 11,637
     - 11,637
     - 61.24 x 171.18
   * - ``srm_top``, own logic
     - 13,000
     - 9,367
     - 9,361
     - 370 x 200
   * - whole design
     - 112,000
     - 65,964
     - 66,182
     -

The A0 figures are the cell counts of the synthesized netlists that the A0
layouts start from (``scripts/cell_counts``, buffers included). Their
difference from S1 comes from the RTL changes up to the freeze.

Power and IR drop
=================

Partitions keep their supply pins on M6. At the top, M8 and M9 carry power,
fed from a bump array that sign-off models as power sources. Static IR drop
adds through the levels, so we share the specification's 3% as 1.0% inside
each partition and 2.0% at the top.

SRAM power is taken as 3 mW per 256x128, 2 mW per 256x64 and 1 mW per 256x32
at full activity. That is 12 mW per lane, 17 mW for translation and 65 mW in
all. Cell power comes from the workload run's activity. Measured figures are
in the run records.

Timing plan
===========

All delays scale with the period. The RTL is written for 850 MHz, because B0
allows no RTL change.

* The specification's setup uncertainty is 3% of the A0 period, 36.6 ps, and
  B0 keeps it since the limits are the same. Hold uncertainty is 8 ps. Paths
  between ``clk`` and ``axi_clk`` carry the 20 ps pin skew on top of both.
* OCV is the specification's 5%, early and late, on cells and nets. The SRAM
  macros have typical views only, so they carry a 10% derate, and every figure
  through a macro is an estimate.
* Setup is checked at the slow corner, hold at the slow and fast corners, and
  power and IR at the typical corner.
* SLVT is held to the specification's 32% of the cells of each level. LVT is
  free, and the merge loop needs it.

The step from 820 to 850 MHz takes 43 ps off the period. Since the setup
uncertainty stays at 36.6 ps, a path inside the core loses the whole 43 ps
(42 ps had the uncertainty scaled with the period). The A0 flow therefore
repairs to a setup margin of about 60 ps at 820 MHz, which leaves about 17 ps
at 850 MHz.

Before RTL freeze, placed slack at the slow corner at 1.1765 ns, with scan
flops, clock gates, OCV and uncertainty in, must be no worse than about
-59 ps (5% of the period). Before A0 is frozen, its routed database is timed
at 1.1765 ns and the cells that the misses touch are counted against the B0
instance limit.

The longest paths we expect are the SRAM read into its capture register
(about 330 ps of macro clock-to-output, an estimate from the typical view
with its derate) and the merge loop (about 950 ps of logic).

At first placement (run P1), with ideal clocks, estimated parasitics and
hold not yet repaired, every level met the bar set for RTL freeze. Every
path through a macro in these figures rests on the typical views, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - WNS at 1219.5 ps
     - WNS at 1176.5 ps
     - worst endpoint
   * - ``srm_lane``
     - +71.8 ps
     - +28.8 ps
     - merge loop
   * - ``srm_xlate``
     - +71.8 ps
     - +28.8 ps
     - comparator array
   * - ``srm_top``
     - +46.4 ps
     - +3.4 ps
     - update output multiplexer

Both partitions stop at the same slack because repair stops at its margin, so
their figure shows the repair target rather than the limit of the RTL.

Port budgets
------------

The top ports' budgets are listed with their delays in Derwent-SRM
integration notes, section Port budgets. The table below gives the share left
inside the block for the port logic.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - port
     - outside
     - inside, A0 (ps)
     - inside, B0 (ps)
   * - update (outputs and ``upd_ready``)
     - 65%
     - 426.8
     - 411.8
   * - SACK
     - 45%
     - 670.7
     - 647.1
   * - append
     - 40%
     - 731.7
     - 705.9
   * - AXI (of ``axi_clk``)
     - 50%
     - 1219.5
     - 1176.5

Ports between partitions are budgeted at 70% outside, which leaves 30% inside
each partition for its pin flop and buffers. A top net between two partitions
then has 40% of the period (487.8 ps for A0, 470.6 ps for B0), enough for the
top's longest nets of about 300 um.

Budgets count from the mean clock arrival at the port registers, so the
insertion delay that the port registers share cancels. The clock tree is
built to keep the port registers within the spread around that mean that
sign-off allows (Derwent-SRM integration notes, section Port budgets).

B0 ECO
======

B0 reaches 850 MHz in timing ECO rounds on the routed A0 databases. The
floorplan, macros, pins, partition port budgets as shares of the period and
the clock tree stay frozen.

* Each round changes or moves at most the specification's 4% of the
  instances of any level, counted from a database diff, and adds no flops.
  We use resizing, threshold swaps within the SLVT limit and buffering.
* Each round is proved equivalent to the frozen netlist and signed off again
  at the same limits.
* B0 is a variant of the three sign-off configurations with its own frozen
  table, design description and 850 MHz target.

The per-round instance counts and slacks are in the run records. The
routed A0 layouts already met 1176.5 ps at every level (setup +75.0 ps on
the lane, +80.5 ps on translation and +119.9 ps on the top at SS), so the
first round found nothing to repair and B0's layouts are A0's. Because the
ECO then changes nothing, the sign-off's frozen check cannot compare the two
layouts (it refuses a start equal to the final layout), and the round's own
instance diff and equivalence proof stand in for it.

C0 ECO
======

C0 reaches 925 MHz (1081.1 ps) by the same kind of rounds under B0's rules,
with the 4% counted from A0 over all of a level's rounds. At 1081.1 ps the
A0 lane misses by 20.4 ps on 51 endpoints of the merge loop, translation by
14.9 ps on one adder path, and the top holds about 50 ps. The lane closes by
threshold voltage swaps alone (226 cells, 1.67%), which keep every wire and
so every clock wire; translation closes with 19 cells resized or swapped and
one load of a buffer tree moved to an earlier buffer. The top's own logic is
unchanged. The rounds, including two set aside, are in the run records
(``eco/`` for the scripts).

D0 ECO
======

D0 runs at C0's clocks and is made by ECO on the routed C0 layouts (lane
round 2, translation round 3, the top's A0 layout). It carries the
``ECC_ERROR`` change at the top (see RTL freeze) and spare gates at every
level, and nothing else.

* The change is synthesized alone with the same script, and its 127 cells
  are placed into free sites of the routed top with every existing cell
  locked. Its 25 registers are scan flops on a new ungated ``clk`` leaf, a
  buffer of the leaves' size on the net that feeds the counters' event
  registers, and join the chain of ``u_counters.event_seen[13]``. Most of the
  top's ``clk`` leaves are gated, and a register on a gated leaf would
  capture only with that gate's enable.
* Only new nets and nets that gained or lost a pin are routed. Every other
  wire is held: the router sees it as a fixed shape. The D0 build fails if
  the clock wiring differs from C0's on any net but the one that feeds the
  new leaf.
* Spare gates (NAND, NOR, inverter, buffer, AOI and mux forms, with their tie
  cells, all named ``spare_*``) take at most 2% of each level's instances,
  inputs tied and outputs open, so that a later fix can be made in metal
  alone. D0 has no spare flops: a flop with its clock tied is an unclocked
  register for the timing check, and a clocked one adds sinks to trees that
  the partitions freeze.

Write queue in A0 to T0
=======================

The lane RTL of A0 to T0 is one, and its write queue (see Lane pipeline) is
a change to it after the freeze. It goes on a copy of each stepping's
sources as one patch, after that stepping's own, so the frozen RTL and
scripts stay as they are.

* The queue adds registers, so no ECO can carry it. The lane is laid out once
  more by the flow, inside A0's lane abstract: the die, pins, pin order, grid
  and macro places that every later stepping kept. The released tops then
  take it with no change of their own, and their sign-off configurations are
  run again on its views and GDS with each stepping's own translation.
* One layout serves every stepping, so it is closed and signed off at the
  shortest period of them, C0's 1081.1 ps. The lane's port budgets are shares
  of the period, so each budget inside the lane is shorter there than at
  820 or 850 MHz. It carries D0's spare groups, since D0 to T0 keep spares
  at every level.
* The die is held, so the lane fills its free core area above the
  specification's 52%: the queue's two 256-bit entries, their line and bank
  registers and muxes add 535 flops and about 2,200 cells to the synthesized
  lane (11,296 in A0). The floorplan check holds it to 52% and fails, and
  the miss is listed with its figure.
* B0's rounds changed no instance at any level, so B0's top and translation
  are A0's layouts, and C0's top is A0's too.

T0 outline
==========

T0 is D1's top laid out again for a second chip's slot of at most 200 x
372 um, around D0's partitions as they are. The partitions stand in two rows
of three slots with a strip between the rows. The north row is mirrored about
the x axis (MX), so that every partition's signal pins face the strip and its
scan pins face the nearer die edge. The partitions' abstracts allow MX
(``SYMMETRY X Y R90``), so T0 needs no abstract of its own.

.. list-table::
   :header-rows: 1

   * - slot
     - west
     - middle
     - east
   * - north row (MX)
     - ``u_lane0``
     - ``u_lane1``
     - output side
   * - south row (R0)
     - ``u_xlate``
     - ``u_lane2``
     - ``u_lane3``

The output side is the four update queues, the arbiter, the output stage,
the counters with the event register that they and ``ECC_ERROR`` read, and
the AXI4-Lite slave and registers. The update pins sit on the east edge
beside the output stage.

Widths
------

The die is 200 um wide and the core 197.84 um after the 1.08 um core margin.
The three columns are 61.24 + 59.02 + 59.02 = 179.28 um wide, which leaves
18.56 um for two channels and two margins.

* Channels. No partition has a signal pin on its west or east edge, and every
  top net between partitions runs in the strip, so the channels need no rows
  and carry the top's M7 straps under the M8 and M9 mesh. Between the two
  1 um keep-outs we leave 4 um of tracks (about 110 on M3 and 80 on M5) for a
  reset, scan or clock net that must pass between the rows below M7, which
  makes a channel 6.0 um, well under the 12 um limit. In the north row the
  west column is translation's width, so the channel between the two lanes is
  8.2 um.
* Margins. What is left is 3.26 um on each side. No port or scan logic needs
  rows beside the partitions (the ingress pins enter the strip directly), so
  the margins hold no rows either.

Heights
-------

Two rows of partitions are 2 x 171.18 = 342.36 um, and the core is 369.63 um
high (1,369 rows of 0.27 um), which leaves 27.27 um.

* North and south bands. The partitions' scan pins and scan enable face the
  die edges, and the chains' ports sit on those edges over each partition.
  Hold and slew repair on these nets needs a few cells within reach of the
  pins, so each band keeps 2.24 um between the core edge and the partitions:
  the 1 um keep-out and four rows (about 210 um² of rows a band).
* Strip. The remaining 22.79 um lies between the rows, about 20.8 um of rows
  after the keep-outs, or 4,202 um² across the core.

Strip budget
------------

A0's top logic filled its rows to 18.1% after detailed placement and 19.8% in
the final layout. At no more than A0's placement density, the strip holds
about 760 um² of cells. That is the range crossbar and its buffers, but not
the update queues alone (3,072 flops, about 1,120 um²), which is why the
output side takes the north-east slot (11,590 um² of rows) and the strip
keeps the buses. The measured figures are in the T0 run records.

E0 outline
==========

E0 has D1's function, clocks, registers and ``ID``, and D1's and T0's tops as
released. Only the partitions change: each SRAM's clock is gated by its chip
enable (Derwent-SRM interface, section Power). Translation is an ECO on its
routed D0 layout. E0's lane RTL is the write-queue lane of A0 to T0 with the
gates, and it is laid out as that lane is, inside D0's lane abstract: the
same die, pins, grid and macro places, so that the released tops take it
unchanged.

Power
-----

The kit's SRAM Liberty charges 1.345 pJ a clock edge whatever ``ce_in``, so
each macro takes 2.49 mW at 925 MHz, on top of the specification's fixed
figure per macro. Gating saves 2.49 mW times the share of cycles in which the
macro is idle. The duties come from the sign-off's workload run of the D0
partitions, which is also the run that prices E0:

.. list-table::
   :header-rows: 1

   * - macros
     - chip enable high
     - saving
   * - lane, four 256x128
     - 21.3 to 21.5% of the cycles
     - 7.83 mW a lane, 31.3 mW for four
   * - translation, eight 256x64
     - 68.7 to 72.5%
     - 6.16 mW
   * - translation, the 256x32 path macro
     - 30.4%
     - 1.73 mW

The prediction is 142.58 - 31.3 - 7.9 = 103.4 mW for D1's top, against the
target of 121.2 mW. The first estimate of 108 to 110 mW took translation's
segment macros at about 90%, their duty in the measured stream alone. The
power check averages the whole run, preload and drain included, where they
are idle more often.

Gates
-----

In the lane each SRAM's gate comes from the wrapper in the RTL. The clock
tree is built as in A0, and each gate is then hung on the ungated tree net
that, with a leaf buffer at the macro's pin, brings the macro nearest the
registers' mean latency at SS, as A0's macros are. A gate cannot drive the
macro's 27 fF pin within the 60 ps slew limit itself, so the buffer stays.

In translation, a gate at the macro's pin, behind the macro's own leaf buffer, changes no
clock net that another sink shares. Its delay at the pin's 27 fF moves the
macro's clock later, which costs the hold of the macro's inputs 21 to 27 ps
at FF (an ICGx5) and helps their setup. Its enable sees the edge up to 14 ps
before the macro's ``ce_in`` did in D0 and needs a longer setup, so the
enable path loses 17 to 39 ps. A gate ahead of the leaf buffer drives only
that buffer and costs the hold about 14 ps, but it sees the edge before the
buffer, so the enable loses 45 to 58 ps, and it loads the buffer's input net,
which clocks registers too. On translation that moved a hold path by 1.5 ps,
below D0's worst.

So every gate sits at its pin (ICGx5) except where the macro's input hold at
FF in D0 is under D0's worst hold plus the pin gate's cost: translation's
slots 4 to 7 take an ICGx2 ahead of the leaf buffer. The scan inputs that
those leaf loads moved below D0's hold get a buffer each (two), and one
translation cell whose setup
path the new wires' coupling moved 0.07 ps below D0's takes SLVT, with the
same footprint. Every new cell takes free sites, no cell moves, and only the
changed nets are routed, every other wire held.
The path tables, before and after, are in the run records (G1, G2).

Checks
------

* The pulse check counts, in the workload run of each partition's netlist,
  each macro's clock pulses against the cycles with its chip enable high,
  and in a shift run that every macro is pulsed every cycle.
* The clock-wiring comparison of translation against D0 allows exactly each
  gate's input net and its macro's old clock net, and only the gated nets as
  new clock nets. The lane, a new layout, takes the floorplan check instead,
  and its sign-off holds its ports, pins, pin order and outline to D0's.
* The clock-slew check holds every SRAM clock pin to the sign-off's 60 ps at
  every corner and in both modes, and every register's at TT, where the
  sign-off holds it.
* The SRAMs are black boxes in the equivalence proofs, and their clock input
  differs from D1's. That E0's function equals D1's rests on the bench, the
  gate-level runs and the wrapper's argument: with its chip enable low, a
  macro changes nothing, clocked or not.

Verification
============

Derwent-SRM interface and a reference model in SystemVerilog come before
the RTL. Our simulations use overwrite SRAM models behind the wrappers,
because the kit's models OR each write into the old word. The lane pipeline
and the message flow are model-checked in Murphi (``make model``) at the
reduced sizes given in Murphi models.

The top testbench ``srm_tb`` checks every update against the model. Its runs
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic
   * - workload
     - ``sack_valid`` and ``upd_ready`` held high, connections drawn
       uniformly, appends, splits and same-connection runs mixed, figures
       ``sack_lost_cycles`` and ``idle_latency_cycles``, activity for power
   * - backpressure
     - random ``upd_ready`` and runs of split blocks
   * - append
     - appends at the full rate, to alternating paths and back to back to one
       path, each segment then hit by a SACK block
   * - blocks
     - directed translation cases (lengths, misses, chains, splits, clipped
       blocks, aliasing, reopened connections and paths)
   * - merge
     - directed merge cases (window edges, wrap across 2^24 and 2^32,
       coalescing, trimming, no room)
   * - ecc
     - single and double error injection, back-to-back ranges to a poisoned
       line, reopen
   * - reset_core, reset_axi, reset_both
     - each reset at its minimum length in mid-traffic at every phase of a
       transfer, and an access in the first cycle after it
   * - axi
     - register accesses, byte strobes, unmapped and read-only addresses,
       counter clear
   * - latency
     - idle blocks, including a split block with both ranges in one bank
   * - mixed
     - all ports and the registers together

Physical verification
---------------------

The kit has no sign-off decks of its own, so the sign-off's checks stand in.
Its ``drc`` runs the flow's KLayout deck, on every window of a partition and
on sampled windows at the top. Its ``lvs`` first holds the GDS to the
database (the same cells in the same places, every wire and via), then holds
each cell's layout to the library's and traces the GDS's metal and vias to
every pin, supplies included, for opens, shorts and port labels, and checks
that each n-well reaches a tap. It extracts no device, so the cells'
transistors are taken as the library draws them, and the SRAMs are black
boxes compared at their pins.

Lane mutants
------------

The lane's sign-off catches 28 of its 30 mutants and 18 of its 20 control
mutants. The four that survive change logic whose effect the top's bench
cannot bring to a port of the block. ``make mutant_proofs`` (outside CI)
compares the lane with each mutated copy in one miter by a one-step
induction under the stated property, and runs each comparison once without
the property, where it must fail. The target fails as a whole while the
window property that all four rest on stays unproved: its merge lemma and the
lane's induction did not finish within 600 s, and mutant 21's comparison is
undecided. Results and times are in the run records (M1).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutant
     - change
     - why no port of the block shows it
   * - 21 (all)
     - ``arm_bit[2]`` stuck at 1 in ``srm_lane``: an injected error lands on
       bit p | 4 instead of p
     - Both bits lie in the same codeword, and a single error is corrected
       to the same line with the same flags whichever bit it hits (proved
       for all inputs). Two injections into one line at p and p | 4, the
       second before any read corrects the first, do not stack: the second
       range takes the line from the write stage and its write stores the
       whole encoded line again (simulated, run M1). A double error differs only
       in the update word of a later open connection, which carries
       ``newly_covered`` from the poisoned line's ``cum_seq`` (``lupd_data``
       with ``lupd_cmd`` high); the top drops command words, so the block's
       ports and the bench cannot see it. The comparison under the window
       property is undecided.
   * - 24 (all), 90 (control)
     - ``!last_beyond`` forced in ``u_merge.right`` and
       ``u_merge.stops_higher``
     - They differ only when the range ends 4,096 or more beyond
       ``cum_seq``. A range is at most 248 CSNs long (interface,
       Translation), and every held range lies in the window (interface,
       Merge). Proved under that property, which is not itself proved.
   * - 98 (control)
     - the first operand of ``range_wraps`` inverted when ``last_beyond`` is
       set
     - ``range_wraps`` reaches ``cum_seq`` only for a range that covers
       ``cum_seq``, and such a range cannot also end 4,096 beyond it when it
       is at most 248 CSNs long. Proved under the same property.

RTL freeze
==========

The RTL is frozen at commit 5b25e62, the last commit that changed ``rtl/``.
From there every level was routed and signed off without an RTL change, and
placed and routed slack at the B0 period is positive at every level. A later
RTL change needs a reason from a report, a review finding or a failing test,
and B0 allows none. Coverage of lines and branches joined the CI checks at
the freeze.

D0 is the first change after the freeze, and its reason is a change request:
NIC firmware must learn which connection holds a poisoned line, so that it
can reopen that connection without the transmit scheduler's help, and until
D0 only the scheduler sees the poison, in the update word. The frozen files
stay as they are. The change is a patch to copies (``eco/d0``), made as an
ECO on the routed C0 layouts (see D0 ECO), so that A0, B0 and C0 still
rebuild from the frozen RTL byte for byte:

* ``srm_top_ecc_error`` keeps ``ECC_ERROR``. It takes the counters'
  registered ECC_UNCORRECTABLE event and registers the update's connection at
  the same edge, since the output stage loads its next entry at the transfer
  edge and ``upd_data`` one cycle later belongs to the next update. Nothing
  new hangs on ``upd_ready``.
* The clear comes from the ``CONTROL`` write itself and acts at the second
  core edge of the write's ``axi_clk`` cycle, the edge at which
  ``s_axi_bvalid`` rises. A capture at that edge wins over the clear.
* ``ID`` becomes 0x5352_4D02, and 0x010 becomes a listed read-only address.
