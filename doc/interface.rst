=====================
Derwent-SRM interface
=====================

Derwent-SRM keeps the acknowledgement state of 2048 connections for one 400G
port of the transport NIC. The ACK parser sends it SACK blocks in path
sequence space, and the transmit pipeline sends it the segments it appends to
each path. The block translates every SACK block into one or two ranges of
connection sequence space, merges each range into the line of its connection
and sends the transmit scheduler one update per range.

Steppings A0, B0 and C0 share one function. Stepping D0 adds the
``ECC_ERROR`` register, the ``clear_ecc_error`` bit of ``CONTROL`` and a new
``ID`` value, so that NIC firmware can learn which connection holds a
poisoned line and reopen it without the scheduler's help. Stepping D1 adds
``STATUS.ecc_error`` and a new ``ID`` value, so that one poll of ``STATUS``
shows a poisoned-line report. Stepping E0 has D1's function, registers and
``ID``, and stops each SRAM's clock in cycles that do not access it (see
Power). Where this document gives no stepping, a statement holds for all
six.
A feature marked D0 is also in D1 and E0.

Conventions
===========

* A transfer happens at a rising edge of the interface's clock at which valid
  and ready are both high. In this document "edge" means such a rising edge.
* Path sequence numbers (PSN) are 24 bits and connection sequence numbers
  (CSN) are 32 bits. Sums and differences are taken modulo 2^24 or 2^32, and
  the serial offset of b from a is (b - a) modulo 2^24.
* Bit numbers are given most significant first.
* A connection id conn[10:0] selects the lane by conn[1:0], the bank within
  the lane by conn[2] and the line by conn[10:3]. Eight consecutive ids
  therefore fall in eight different banks.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, half the frequency of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - register interface reset, active low
   * - ``sack_valid``
     - in
     - 1
     - ``clk``
     - SACK block offered
   * - ``sack_ready``
     - out
     - 1
     - ``clk``
     - SACK block taken at this edge when ``sack_valid`` is high
   * - ``sack_data``
     - in
     - 64
     - ``clk``
     - SACK block
   * - ``seg_valid``
     - in
     - 1
     - ``clk``
     - append-port word offered
   * - ``seg_ready``
     - out
     - 1
     - ``clk``
     - append-port word taken at this edge when ``seg_valid`` is high
   * - ``seg_data``
     - in
     - 64
     - ``clk``
     - append-port word
   * - ``upd_valid``
     - out
     - 1
     - ``clk``
     - update offered to the scheduler
   * - ``upd_ready``
     - in
     - 1
     - ``clk``
     - scheduler takes the update at this edge
   * - ``upd_data``
     - out
     - 96
     - ``clk``
     - update
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write address (byte address)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte enables of the write data
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response (OKAY or SLVERR)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read address (byte address)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - read response (OKAY or SLVERR)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 37
     -
     - scan chain inputs, ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 37
     -
     - scan chain outputs

Every ready output and ``upd_valid`` is driven from a flop, so none of them
depends on an input in the same cycle. The scan chains are listed in
Derwent-SRM integration notes, section Scan.

Clocks
------

``axi_clk`` comes from the same source as ``clk`` at half its frequency. The
rising edges of the two clocks must be aligned at the block's pins within
20 ps in either direction. Paths between the two domains are timed as
synchronous paths and have no synchronizer.

Handshakes
==========

SACK and append ports
---------------------

A SACK block or an append-port word is taken at the edge at which its valid
and ready are both high. ``sack_ready`` and ``seg_ready`` are computed by one
rule, so they are always equal. Both are low:

* in the cycle after every append-port transfer,
* while translation's range queue has no room for the ranges of one more
  block or command (Derwent-SRM plan, section Translation), which happens
  after split blocks and while ``upd_ready`` holds back updates,
* during a core reset and the initialisation after it (see Resets).

Update port
-----------

``upd_valid`` and ``upd_data`` come from the head of a two-entry output stage.
Once ``upd_valid`` is high, it stays high and ``upd_data`` stays unchanged
until the update is transferred or a core reset starts. ``upd_ready`` pops the
output stage in the cycle it is high, so an update is transferred at the first
edge with both signals high and is never offered twice. ``upd_ready`` may be
high while ``upd_valid`` is low, and then has no effect. ``upd_ready`` may be
computed from ``upd_valid`` and ``upd_data`` of the same cycle.

AXI4-Lite port
--------------

The register port is AXI4-Lite with 12-bit byte addresses, 32-bit data and no
PROT signals. It takes one write and one read at a time. The write address
and data may arrive in either order, and ``s_axi_bvalid`` rises one
``axi_clk`` cycle after the later of the two transfers. ``s_axi_rvalid``
rises one cycle after the read address transfer. A second write address or
data word is not accepted before the first write's response has been
transferred, and likewise for reads. ``s_axi_wstrb`` enables each byte of a
write separately. Responses are OKAY (2'b00) or SLVERR (2'b10) as listed in
Registers.

Word formats
============

SACK block
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``path``
     - [63:56]
     - path of the block, 0 to 255
   * - ``psn_begin``
     - [55:32]
     - first PSN of the block
   * - ``psn_end``
     - [31:8]
     - PSN after the last one of the block (exclusive end)
   * - ``ack_tag``
     - [7:0]
     - copied into every update of the block

Append-port word
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``opcode``
     - [63:56]
     - command, see Append commands
   * - ``path``
     - [55:48]
     - path of an append or open path
   * - ``conn``
     - [47:37]
     - connection of an append or open connection
   * - ``csn``
     - [36:5]
     - CSN of the segment's first packet (append), new next PSN in bits [23:0]
       (open path), or new cumulative sequence (open connection)
   * - ``run_len``
     - [4:0]
     - packets in the segment, 1 to 31 (append only)

Update
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``conn``
     - [95:85]
     - connection of the range
   * - ``cum_seq``
     - [84:53]
     - cumulative sequence after the merge, the lowest CSN not yet
       acknowledged
   * - ``hole_end``
     - [52:24]
     - low 29 bits of the end of the first hole (see Merge)
   * - ``newly_covered``
     - [23:16]
     - number of CSNs that this range acknowledged for the first time
   * - ``ack_tag``
     - [15:8]
     - ``ack_tag`` of the SACK block
   * - ``status``
     - [7:0]
     - flags of this update, see Status bits

The receiver restores the full hole end as
``cum_seq + ((hole_end - cum_seq[28:0]) mod 2^29)``. This is exact because the
hole end is never more than 4095 above ``cum_seq``.

Status bits
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - bit
     - name
     - set when
   * - 0
     - ``duplicate``
     - ``newly_covered`` is 0 and neither ``no_room`` nor ``ecc_uncorrectable``
       is set
   * - 1
     - ``cum_advance``
     - ``cum_seq`` moved up in this merge
   * - 2
     - ``trimmed``
     - part of the range lay at ``cum_seq`` + 4096 or beyond and was cut off
   * - 3
     - ``no_room``
     - the range was dropped because the line would need more than R held
       ranges
   * - 4
     - ``ecc_corrected``
     - the line that this range merged had a single-bit error, now corrected
   * - 5
     - ``ecc_uncorrectable``
     - the line is poisoned (see ECC)
   * - 6
     - ``split``
     - the SACK block gave two ranges
   * - 7
     - ``clipped``
     - middle chains of the SACK block were dropped

R, the number of held ranges a line can keep, is 8. It reads back in
``STATUS.RANGES``.

Translation
===========

Each path has a ring of eight slots, each holding one segment entry (first
PSN, connection, low 24 bits of the first CSN, run length), and a path word
with the next PSN and the head slot. A run length of 0 marks an empty slot.
Appends fill the ring as described in Append commands.

A SACK block on path p with begin B and end E has the serial length
len = (E - B) mod 2^24. It is translated as follows.

#. A block with len 0 or len of at least 2^15 (empty or reversed) is dropped
   before lookup and counted in ``BAD_LENGTH``.
#. The eight slots of path p are compared with the block on all 24 PSN bits.
   Slot i is valid when its run length r_i is not 0, and then holds the PSNs
   s_i to s_i + r_i - 1. Slot i is hit when it holds a PSN of B to E - 1.
#. A block that hits no slot is dropped and counted in ``MISS``.
#. Valid slots i and j = (i + 1) mod 8 are joined into one chain when they
   have the same connection, s_j = s_i + r_i and csn_j = csn_i + r_i
   (modulo 2^24). A chain of hit slots gives one range, from the CSN of its
   first hit PSN to the CSN of its last hit PSN (inclusive). The CSN of a PSN
   p in slot i is csn_i + (p - s_i), modulo 2^24.
#. The first chain holds the hit PSN with the least serial offset from B,
   and the last chain holds the hit PSN with the greatest. When they are the
   same chain the block gives one range.
#. When they differ the block gives two ranges, the first chain's range
   first. Both carry ``split`` and the block is counted once in ``SPLIT``.
#. When more than two chains are hit, the ranges of the middle chains are
   dropped. Both remaining ranges carry ``split`` and ``clipped``, and the
   block is counted once in ``SPLIT`` and once in ``CLIPPED``.
#. PSNs of the block that no slot holds are ignored.

.. list-table:: Translation results
   :header-rows: 1
   :widths: 40 20 20 20

   * - block
     - ranges
     - status
     - counters
   * - serial length 0 or at least 2^15
     - none
     -
     - ``BAD_LENGTH``
   * - no valid slot hit
     - none
     -
     - ``MISS``
   * - hits in one chain
     - one
     -
     -
   * - hits in two chains
     - two
     - ``split``
     - ``SPLIT``
   * - hits in more than two chains
     - two
     - ``split``, ``clipped``
     - ``SPLIT``, ``CLIPPED``

Every range carries the connection of its chain, its 24-bit first and last
CSNs and the block's ``ack_tag``. A range is at most 248 CSNs long, because a
chain holds at most eight segments of 31 packets, and this keeps
``newly_covered`` within 8 bits.

Append commands
===============

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - opcode
     - command
     - effect
   * - 8'h01
     - append
     - Writes the entry {PSN = next PSN, ``conn``, CSN = ``csn[23:0]``,
       ``run_len``} into the head slot of ``path``. The next PSN advances by
       ``run_len`` and the head by one slot (modulo 8). When all eight slots
       are full, the oldest entry is overwritten.
   * - 8'h02
     - open path
     - Sets the next PSN of ``path`` to ``csn[23:0]`` and the head to slot 0,
       and empties all eight slots.
   * - 8'h03
     - open connection
     - Sets ``cum_seq`` of ``conn`` to ``csn``, removes its held ranges and
       clears its poison. It produces no update.
   * - any other
     - none
     - Dropped and counted in ``BAD_COMMAND``. An append with ``run_len`` 0
       is dropped and counted in the same way.

Fields that a command does not list are ignored. Every append-port word is
counted in ``APPEND_WORDS``, dropped words included.

Merge
=====

The line of a connection holds ``cum_seq``, the lowest CSN not yet
acknowledged, and up to R held ranges above it. Held ranges are sorted,
inclusive, lie in the window ``cum_seq`` + 1 to ``cum_seq`` + 4095, and are
separated by at least one CSN that is not acknowledged. After a core reset
every line holds ``cum_seq`` 0 and no held range.

A range with 24-bit CSNs f24 and l24 is merged into the line of its connection
in these steps.

#. The upper CSN bits are restored from ``cum_seq`` (C below), taking the
   value nearest C. The first CSN is
   f = C + sign_extend_24((f24 - C[23:0]) mod 2^24), and the last is
   l = f + ((l24 - f24) mod 2^24).
#. The part of f to l below C is already acknowledged.
#. The part at C + 4096 or beyond is cut off and sets ``trimmed``. The window
   is that of the line before this range.
#. The rest is united with the held ranges, and touching or overlapping
   ranges coalesce. ``cum_seq`` then advances over every CSN that is
   contiguous from it (``cum_advance``), and the held ranges it reaches are
   absorbed.
#. When the result would need more than R held ranges, the range is dropped
   whole. The line is unchanged, ``no_room`` is set and ``newly_covered`` is 0.
   ``trimmed`` and ``ecc_corrected`` are still reported.
#. ``newly_covered`` counts the CSNs that this range acknowledged for the
   first time. Held ranges that ``cum_seq`` absorbs are not counted again.
#. ``hole_end`` is the first CSN of the lowest held range after the merge, or
   ``cum_seq`` when no range is held. Its low 29 bits are sent.

The update then carries the connection, the new ``cum_seq``, ``hole_end``,
``newly_covered``, ``ack_tag`` and the status bits. ``split`` and ``clipped``
come from the translation. A range that is wholly cut off is both
``duplicate`` and ``trimmed``.

.. list-table:: Merge examples (R of at least 2, no ECC error)
   :header-rows: 1
   :widths: 20 18 18 12 12 20

   * - line before
     - range
     - line after
     - newly_covered
     - hole_end
     - status
   * - C 1000, none held
     - 1005 to 1009
     - C 1000, 1005 to 1009
     - 5
     - 1005
     -
   * - C 1000, 1005 to 1009
     - 1000 to 1002
     - C 1003, 1005 to 1009
     - 3
     - 1005
     - ``cum_advance``
   * - C 1003, 1005 to 1009
     - 1003 to 1006
     - C 1010, none held
     - 2
     - 1010
     - ``cum_advance``
   * - C 1010, none held
     - 1000 to 1009
     - unchanged
     - 0
     - 1010
     - ``duplicate``
   * - C 1010, none held
     - 5100 to 5200
     - C 1010, 5100 to 5105
     - 6
     - 5100
     - ``trimmed``

ECC
===

Each line is stored as two (128,120) SEC-DED codewords. A range that reads a
line with a single-bit error in a codeword gets the corrected line, sets
``ecc_corrected`` and writes the line back corrected with its merge.

A double-bit error in a codeword poisons the line. A poisoned line is neither
merged nor written back. Its update has ``cum_seq``, ``hole_end`` and
``newly_covered`` all 0 and keeps ``conn`` and ``ack_tag``. Of the status
bits it sets ``ecc_uncorrectable`` and copies ``split`` and ``clipped``, and
every other bit is 0, ``ecc_corrected`` included. Every later range to the
line gets an update of the same form until an open connection rewrites the
line.

Error injection
---------------

``ECC_INJECT`` arms an error for testing. While ``arm`` is 1, the next line
write of connection ``conn`` stores its codewords with bit ``bit`` of the
256-bit stored line inverted, and bit ``bit ^ 1`` as well when ``double`` is
1. Both bits then fall in the same codeword. Writes by a range and by an open
connection count. The initialisation after reset does not, and neither does
a range to a poisoned line, which writes nothing. The hardware clears ``arm``
once the error has been stored, at the latest at the edge at which the first
update that shows the error is transferred.

The next range of ``conn`` after the one whose write stored the error sees
it, however closely it follows. A single-bit error is then reported once as
``ecc_corrected`` and written back corrected. A double error poisons the line
as described above. An open connection that comes next rewrites the line and
reports nothing.

Poisoned-line report (D0)
-------------------------

``ECC_ERROR`` records the connection of the first update with
``ecc_uncorrectable`` that is transferred on the update port after a core
reset or after the last clear, and sets ``valid``. While ``valid`` is set, a
transferred update with ``ecc_uncorrectable`` for another connection sets
``other``, and ``conn`` keeps the first connection. One for the same
connection changes nothing. Firmware reads the register, reopens ``conn``
(and, when ``other`` is set, finds the other poisoned lines by its own means),
then writes ``CONTROL.clear_ecc_error``. In D1, firmware can poll
``STATUS`` alone and read ``ECC_ERROR`` when ``STATUS.ecc_error`` is set.

An update with ``ecc_uncorrectable`` that ``upd_ready`` held back is
transferred, and reported, only when the scheduler takes it. Such an update
can therefore leave after firmware has reopened the connection and cleared
the register, and then sets ``ECC_ERROR`` again for a line that is no longer
poisoned. Firmware that sees the same connection again after a reopen checks
the line's state before it acts a second time.

Ordering
========

The block gives these outcomes where requests meet on one address or
resource. Where a rule says "may", either outcome is correct.

SACK blocks and the append port
-------------------------------

* An append-port word transferred at edge E is seen by every SACK block
  transferred after E and by no SACK block transferred at E. No SACK block is
  transferred at E + 1, since ``sack_ready`` is low in that cycle. This holds
  for appends, open path and dropped words alike, on the same path or another.
* Append-port words take effect in the order of their transfers, back to back
  on one path included.
* An open connection is ordered after the ranges of every SACK block
  transferred at or before its own edge, and before the ranges of every later
  block. Updates of earlier ranges show the old line, and updates of later
  ranges show the reopened line.

Ranges and updates
------------------

* Ranges of one connection are merged in order. The ranges of earlier blocks
  come first, and the first chain's range of a split block comes before its
  last chain's range.
* Ranges to one bank are merged in their order of arrival at the lane. A range
  that finds the bank busy waits, which changes only the timing. Consecutive
  ranges to one connection are merged in successive cycles.
* Updates of one lane leave in the order of their ranges, so updates of one
  connection leave in merge order.
* Updates of different lanes leave in no fixed order. The two updates of a
  split block whose ranges go to different lanes may leave in either order.

Registers and core traffic
--------------------------

* A write takes effect at the ``axi_clk`` edge at which its
  ``s_axi_bvalid`` rises. A read returns the ``axi_clk`` registers as they
  stand after the edge of its address transfer, and the counters and
  ``STATUS.init_done`` as they stand one ``clk`` edge later. A read therefore
  returns a write's new value exactly when the write's ``s_axi_bvalid`` rose
  at or before the read's address transfer.
* ``ECC_ERROR`` (D0) is a core-domain register and reads like the counters.
  An update transferred at edge E shows in it from edge E + 1 on. The clear
  acts at the ``clk`` edge that coincides with the ``axi_clk`` edge at which
  the write's ``s_axi_bvalid`` rises. An update that shows at that same edge
  is kept: the register then holds its connection with ``valid`` set and
  ``other`` clear. An update that shows before it is cleared, one after it is
  recorded as the first.
* ``STATUS.ecc_error`` (D1) reads the same flop as ``ECC_ERROR.valid``, so a
  ``STATUS`` read returns the ``valid`` that an ``ECC_ERROR`` read with its
  address transfer at the same edge would return. A response that a low
  ``s_axi_rready`` holds keeps the value it was loaded with, even when
  ``valid`` sets meanwhile.
* A counter is incremented at a fixed number of ``clk`` edges after the
  transfer edge of its event. The delay is one edge for ``SACK_BLOCKS``,
  ``APPEND_WORDS``, ``UPDATES`` and the status counters (``DUPLICATE`` to
  ``ECC_UNCORRECTABLE``, counted at the update port's transfer), three edges
  for ``BAD_COMMAND`` and ``BAD_LENGTH``, and six for ``MISS``, ``SPLIT``
  and ``CLIPPED``.
* ``clear_counters`` sets every counter to 0 at the second and third ``clk``
  edges after the edge at which the write's ``s_axi_bvalid`` rises. An
  increment that falls on either edge is lost. Every event before the write's
  data transfer is therefore cleared, and every event after the write's
  response is counted.
* An injection armed by a write lands on the first qualifying line write of
  ``conn`` after the arm reaches the lane. A range of that connection that is
  in the block at the edge at which the write's ``s_axi_bvalid`` rises may or
  may not be the one that gets it. Otherwise the first range or open
  connection of ``conn`` transferred after that edge gets it.
* Writing ``arm`` 0 withdraws an injection that has not been stored. One that
  is being stored at that moment may still be stored. A write that sets
  ``arm`` in the cycle in which the hardware clears it wins, and it arms a
  further injection once the lane has dropped its done signal. Writes to the
  other ``ECC_INJECT`` fields reach the lanes at once, so software changes
  them only while ``arm`` reads 0.

Registers
=========

Registers are 32 bits wide in the ``axi_clk`` domain, apart from the
counters and ``ECC_ERROR``, which the core domain keeps and the AXI port
reads. Addresses are byte addresses, and address bits [1:0] are ignored.
Bits not listed read 0 and ignore writes. The map is stepping D1's. In A0
to D0, ``STATUS`` bit 2 reads 0. A0, B0 and C0 have neither ``ECC_ERROR`` nor
``CONTROL.clear_ecc_error``: there 0x010 is an unlisted address, and
``CONTROL`` bit 1 reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 13 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_4D03
     - identification; 0x5352_4D02 in D0, 0x5352_4D01 in A0, B0 and C0
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``clear_counters``, writing 1 clears every event counter, reads 0;
       [1] ``clear_ecc_error`` (D0), writing 1 clears ``ECC_ERROR``, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``init_done`` (core out of reset and initialised), [1]
       ``inj_armed`` (the same as ``ECC_INJECT.arm``), [2] ``ecc_error``
       (D1), the same as ``ECC_ERROR.valid``, [7:4] ``RANGES`` (R)
   * - 0x00C
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] ``arm`` (cleared by hardware after the injection), [1] ``double``,
       [9:2] ``bit``, [20:10] ``conn``
   * - 0x010
     - ``ECC_ERROR``
     - RO
     - 0
     - (D0) [10:0] ``conn``, connection of the first transferred update with
       ``ecc_uncorrectable``; [30] ``other``, another connection has had one
       since; [31] ``valid``, ``conn`` holds a report (see Poisoned-line
       report). Reset by ``rst_n``, cleared by ``CONTROL.clear_ecc_error``
   * - 0x100
     - ``SACK_BLOCKS``
     - RO
     - 0
     - SACK blocks transferred
   * - 0x104
     - ``APPEND_WORDS``
     - RO
     - 0
     - append-port words transferred
   * - 0x108
     - ``BAD_COMMAND``
     - RO
     - 0
     - append-port words dropped
   * - 0x10C
     - ``BAD_LENGTH``
     - RO
     - 0
     - empty or reversed SACK blocks
   * - 0x110
     - ``MISS``
     - RO
     - 0
     - SACK blocks that hit no slot
   * - 0x114
     - ``SPLIT``
     - RO
     - 0
     - SACK blocks split into two ranges
   * - 0x118
     - ``CLIPPED``
     - RO
     - 0
     - SACK blocks whose middle chains were dropped
   * - 0x11C
     - ``UPDATES``
     - RO
     - 0
     - updates transferred
   * - 0x120
     - ``DUPLICATE``
     - RO
     - 0
     - updates with ``duplicate``
   * - 0x124
     - ``CUM_ADVANCE``
     - RO
     - 0
     - updates with ``cum_advance``
   * - 0x128
     - ``TRIMMED``
     - RO
     - 0
     - updates with ``trimmed``
   * - 0x12C
     - ``NO_ROOM``
     - RO
     - 0
     - updates with ``no_room``
   * - 0x130
     - ``ECC_CORRECTED``
     - RO
     - 0
     - updates with ``ecc_corrected``
   * - 0x134
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - updates with ``ecc_uncorrectable``

.. list-table:: Access results
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - effect
     - response
   * - read of a listed register
     - register value
     - OKAY
   * - write of ``CONTROL`` or ``ECC_INJECT``
     - bytes with their ``s_axi_wstrb`` bit set are written
     - OKAY
   * - write of a read-only register
     - ignored
     - OKAY
   * - read of an unlisted address
     - read data 0
     - SLVERR
   * - write of an unlisted address
     - ignored
     - SLVERR

Event counters are 32 bits, wrap at 2^32 and are kept in the ``clk`` domain.
Resets describes what each reset does to them.

Throughput and latency
======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - SACK port
     - one block a cycle, less one cycle for each append-port word and at most
       one for each split block, while ``upd_ready`` is high and each lane's
       ranges alternate between its two banks, singly or in runs to one
       connection
   * - append port
     - one word every two cycles (410 M words a second at 820 MHz)
   * - update port
     - one update a cycle
   * - lane
     - one range a cycle, consecutive ranges to one connection included
   * - bank
     - one range every two cycles across different connections
   * - latency
     - at most 18 cycles from the transfer of a SACK block offered while
       Derwent-SRM is idle to the transfer of its last update, with
       ``upd_ready`` high

Latency counts the cycles from the SACK block's transfer edge to the update's
transfer edge. Derwent-SRM is idle when no update is outstanding and no SACK
block or append-port word has been transferred in the last 20 cycles. Traffic
that stays on one bank runs at no less than half the SACK rate, and at the
full rate while it stays on one connection.

Power
=====

Each SRAM macro of the kit takes 1.345 pJ on every clock edge, whatever its
chip enable, which is 2.49 mW a macro at 925 MHz and 62 mW for the 25 macros.
In D1 that is over 40% of the block's power at the workload (142.81 mW), and
a lane bank is read or written in only about a fifth of the cycles. From E0
on, each SRAM is clocked only in cycles in which its chip enable is high, and
in every cycle of scan shift. A macro with its chip enable low changes
nothing, clocked or not, so the function, latency and registers are D1's.
The block's power at the workload is at most 121.2 mW in E0.

Resets
======

Both resets are active low and synchronous to their own clocks, and both
clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - reset
     - minimum low
     - effect in its own domain
     - effect on the other domain
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears rings, path words and queues, and loses the updates in
       flight. ``sack_ready``, ``seg_ready`` and ``upd_valid`` fall at the
       first edge that samples ``rst_n`` low. The event counters,
       ``ECC_ERROR`` (D0) and ``STATUS.init_done`` are cleared at the second
       edge that samples ``rst_n`` low. After ``rst_n`` rises, translation
       and the lanes write every ring slot, path word and line in 256
       cycles. ``sack_ready`` and ``seg_ready`` rise at the
       260th ``clk`` edge after the first edge that samples ``rst_n`` high.
     - The AXI port keeps working. Counters and ``STATUS.init_done`` read 0
       until the initialisation has ended. ``STATUS.init_done`` reads 1 from
       the 258th ``clk`` edge after the first edge that samples ``rst_n``
       high. ``CONTROL`` and ``ECC_INJECT`` keep their values, and an armed
       injection stays armed and is made after the initialisation.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Every AXI ready and valid output falls at the first ``axi_clk`` edge
       that samples ``axi_rst_n`` low. A transaction in progress is abandoned
       and may or may not have taken effect. ``CONTROL`` and ``ECC_INJECT``
       return to 0.
     - Core traffic, the counters and ``ECC_ERROR`` go on. An injection armed
       at that moment may or may not be made, and then only on a range or
       open connection of ``conn`` transferred before the first edge that
       samples ``axi_rst_n`` low.
   * - both
     - both minimums
     - as each alone
     - The two may be asserted and released in either order.

A transfer at the first edge that samples a reset low is discarded. The block
takes no SACK block, append-port word or AXI request at that edge, although
ready was high. On the update port, an update offered at that edge is
transferred as usual when ``upd_ready`` is high. It reports a merge made
before the reset, whose line the reset then clears. It is neither counted
nor, from D0 on, recorded in ``ECC_ERROR``.

A write of ``CONTROL.clear_ecc_error`` that ``axi_rst_n`` cuts short leaves
``ECC_ERROR`` exactly as if the clear had acted or as if the write had never
been made, and either outcome is allowed. The clear acts exactly when both of
the write's transfers (address and data) were taken at ``axi_clk`` edges that
sampled ``axi_rst_n`` high. A transfer not yet taken is dropped by the reset,
and the write then has no effect.

An injection that was stored just before a core reset is erased with its line.
``arm`` may then read 0 or 1, and when it reads 1 the injection is made again
after the initialisation.

Transmit-side rules
===================

The transmit pipeline must keep these rules. The hardware does not check
them.

* An open connection's ``csn`` must follow the highest CSN already sent under
  that connection id. Ring entries left from the id's earlier use then merge
  as duplicates.
* A path must be opened again before any connection of its entries advances
  2^23 CSNs past that entry, because restoring the upper CSN bits from
  ``cum_seq`` is exact only within 2^23.
* After a core reset every line holds ``cum_seq`` 0, so every connection in
  use is opened again before its segments are appended.
