X1: D1 stepping, a metal-only change on the D0 top
===================================================

X1 built stepping D1 (Derwent-SRM plan, section D1 stepping) on the routed D0
top at D0's clocks (``clk`` 1081.1 ps, ``axi_clk`` 2162.2 ps, setup
uncertainty 36.6 and 73.2 ps, hold 8 ps), with D0's partitions unchanged.
``STATUS[2]`` now reads ``ECC_ERROR.valid`` and ``ID`` reads 0x5352_4D03.
The run is named X1 so that it is not read as a stepping: run D1 is D0's ECO.
Layout of commit 47b80cc at 6 threads, sign-off run ``build/signoff/srm_top_d1``
at 8.

The change
----------

The RTL change is ``eco/d1/rtl.patch`` on D0's patched register file, and make
writes it to a second copy (``build/d1/src``, D0's patches and then D1's). Its
synthesis with the A0 script (9,397 cells) is the reference of ``equiv``.

``eco/d1_top_patch.tcl`` made the change on ``build/srm_top_d0/4_final`` by
rewiring alone:

- Bit 2. Synthesis kept the read decode as nets: ``_05769_``
  (``read_word[9:2] == 0``) and ``_05785_`` (``read_word[1:0] == 2``). The
  NAND2 of spare group ``spare_g18``, the group nearest
  ``u_axi.s_axi_rdata[2]`` (18.7 um), inverts their product, its NOR2
  qualifies it with ``u_axi.read_full`` (the load of the read-data
  registers, from its QN), and its AO22 adds ``valid`` (``d0_050``, the
  output of D0's inverter of the flop's QN) to D0's next state of bit 2. The
  AO22's second product takes that next state on both inputs. The register's
  D pin moves to the AO22. With ``read_full`` low the new term is 0, so the
  held response and the register's behaviour stay as in D0 (MR2).
- Bit 0. D0's join for bit 0 (``d0__123_``, an AO32) cleared C0's bit 0 for a
  read of ``ID`` through the input B2 of its second product. D1's ``ID`` has
  bit 0 set, as C0's read mux already gives it, so B2 was joined to B1. The
  NAND that drove B2 (``d0__122_``) stays in place with no load. No spare is
  needed.
- The AOI21, INV and BUF of ``spare_g18`` stay on its tie net.

No net of the clk setup paths within 40 ps of the worst one (12 paths, 80
nets, ``reports/critical_nets_d0.txt``) is among the changed nets; the patch
script stops otherwise. The eight changed nets and three new nets were routed
in the scratch session with every other wire held (``eco/route_held.tcl``, as
D0's), and spliced into the patched DEF. There is no fill stage, since no site
changed. The netlist of the final layout was proved equal to the D1 RTL (the
equivalence checker of tools/, 8 s).

A first try put obstructions one track wide beside the wires of those 80 nets
into the scratch route's DEF, to keep the new wires away from them. The router
then reported 3,489 markers, nearly all between held wires of other nets and
the obstructions (shorts, spacing and end-of-line rules). Without the
obstructions the route closed with no marker, and the worst path came out
unchanged (below), so the layout was made without them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - D1 top
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (``scripts/instance_diff --metal-only``; sign-off
       ``frozen`` with ``base_layers`` and ``clock_tree`` passes)
   * - existing cells rewired
     - 5 of 13,635: ``spare_g18_nand2``, ``spare_g18_nor2``,
       ``spare_g18_ao22``, ``d0__123_``, ``u_axi.s_axi_rdata[2]``
   * - spares used
     - 3 of group ``spare_g18`` (x 166.0, y 180.4 um): NAND2, NOR2, AO22
   * - spares left at the top
     - 193 of 196: 27 NAND2, 27 NOR2, 28 AOI21, 27 AO22, 28 INV, 28 BUF and
       28 TIELO in 28 groups
   * - nets routed
     - 11 (sign-off ``nets_rerouted`` 11): 3 new, 8 existing that gained or
       lost a pin (``d0_035`` only lost its load and has no wire)
   * - existing signal nets with changed wires
     - 8 of 13,604: ``_04490_``, ``_05769_``, ``_05785_``, ``_05973_``,
       ``d0_035``, ``d0_050``, ``d0_rdata_d_new_2``, ``spare_g18_low``
   * - clock nets with changed wiring
     - 0 of 615 (``scripts/clock_wiring`` against D0: equal)
   * - longest new wire
     - ``d1_rdata_d_2``, 16.7 um; longest rerouted net ``d0_050``
       (``valid``), 67.6 um
   * - spare to sink
     - NAND2 to NOR2 0.3 um, NOR2 to AO22 0.9 um, AO22 to
       ``u_axi.s_axi_rdata[2]`` 16.9 um (cell origins)
   * - setup WNS / TNS at SS, func, D0 then D1
     - +25.4 / 0, +25.4 / 0 ps
   * - hold at FF, func, D0 then D1
     - +7.9, +7.8 ps
   * - setup / hold, shift, D0 then D1
     - +5201.5 / +7.9, +5201.5 / +7.8 ps
   * - sign-off setup / hold slack
     - +29.1 / +7.8 ps (D0: +29.1 / +7.9)
   * - equivalence
     - to the D1 RTL: equivalent; sign-off ``equiv`` (against the synthesis
       of the D1 RTL) and ``rtl`` pass
   * - sign-off
     - see below

Timing rows come from ``make d1_timing-srm_top``: D0 on its sign-off
parasitics against D1 on the parasitics of its own sign-off run, both modes,
both corners in one session. The flow's own extraction reads the same +25.9 ps
and +6.3 ps for D0 and D1.

The worst setup path is ``g_lane[2].u_queue.count[2]`` to
``u_output.upd_data[73]`` before and after, +25.4 ps on the sign-off
parasitics (``reports/worst_path_d0.rpt``, ``worst_path_d1.rpt``). It passes
``_13811_`` to ``_13813_`` at x 201 um, beside D0's read-data join, and the
only differences between the two reports are two stages 0.1 ps apart:

.. code-block:: text

    d0:  24   27.9   64.5   49.0  770.3 ^ rebuffer870/Y (BUFx6f_ASAP7_75t_L)
    d1:  24   27.9   64.6   49.0  770.4 ^ rebuffer870/Y (BUFx6f_ASAP7_75t_L)
    d0 and d1:                   25.4   slack (MET)

Hold at FF fell by 0.1 ps on ``g_lane[1].u_queue.g_entry[3].word[47]/SI``,
a path that the patch does not touch; the clock wiring is D0's.

Bench
-----

D0's bench patch gained two cases that both benches run. ``reset_around``
(reset_core run) lets a held poisoned update transfer at edge E and samples
``rst_n`` low first at E, E+1 or E+2, with ``ECC_ERROR`` empty and already
set. ``clear_cut_short`` (reset_axi run) cuts a clearing write short 0 to 9
cycles in, with the data on time or two ``axi_clk`` cycles late, and accepts
``ECC_ERROR`` only as cleared or as untouched, going on from the one read. In
every such run the clear acted exactly when both of the write's transfers
were taken at edges that sampled ``axi_rst_n`` high (4 of 4), and never when
the reset came at or before the later transfer (4 of 4): the slave drops an
untaken transfer, and the core takes the clear from the slave's registers at
the edge at which ``s_axi_bvalid`` would rise. The specification allows
either outcome; its sentence of reason does not describe this mechanism.

D1's bench patch expects ``ID`` 0x5352_4D03, reads ``STATUS`` before every
expected ``ECC_ERROR`` (captures, clears, ``clear_around`` at -2 to +2,
resets) and requires ``STATUS[2]`` to equal the following read's bit 31,
compares every ``STATUS`` bit wherever the bench reads it, and adds
``status_cases`` (ecc run): the read timing of ``STATUS[2]`` against a
transfer at and one edge after the read's address edge, reads beside a clear,
and a response held by ``s_axi_rready`` low for six ``axi_clk`` cycles while
a capture sets ``valid`` and while a clear drops it. Both benches pass
(16 of 16 items each); the twelve runs take 1.2 and 1.4 s, the longest 21,735
cycles.

The sign-off's mutant draw placed no mutant in the new ``STATUS[2]`` or
``ID`` terms. Mutants made by hand on copies of the RTL were all caught:
``STATUS[2]`` taken from ``other``, moved to bit 3, stuck at 0 or 1, ORed with
``inject_arm`` or registered on ``axi_clk`` (this one only by the read-timing
case), ``ID`` at D0's value, a slave that reloads ``s_axi_rdata`` while the
response waits, a capture that wins over the core reset, and a cut-short clear
that leaves ``conn``. One more (``STATUS[2]`` inverted) was not run: its
compile was stopped after 14 minutes. Weaknesses: D0's bench reads
``STATUS[2]`` as 0 only while ``valid`` is clear, a reset-against-capture
priority error shows only at offset 0, and D1's mixed run follows another
random path than D0's because the extra reads shift the draws.

Sign-off
--------

The first sign-off ran with the D1 RTL and D0's bench: every layout and timing
check passed, among them ``frozen`` (7 of 7), ``equiv``, ``rtl``, ``drc``
(28 minutes), ``lvs`` and ``levels``, and the function group failed as it
must, with ``BENCH FAIL register 000 ID reads 53524d03, expected 53524d02``
on the final netlist.

With D1's bench patch (commit ecb34b8), ``signoff run --record`` on every
check but ``drc`` and ``lvs`` (``build/signoff/srm_top_d1_record``, 12 cores,
7 minutes) passed all 28 that it ran and wrote D1's rows into
``runs/signoff.csv``:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 101 s
    PASS  bench        16 of 16 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  ir           2 of 2 items passed, 388 s
    SIGNOFF PARTIAL srm_top_d1 (not signed off): 28 passed; not applicable:
      antenna, rebuilt, faults, record; not run: drc, lvs

The layout is the one that the first run's ``drc`` and ``lvs`` passed. The
whole sign-off with the release bars is run V4.

Pictures
--------

``make d1_pictures-srm_top`` (``eco/d1_picture.tcl``): the three spares that
D1 used in green, the spares left in yellow, wires hidden.

.. image:: pictures/x1_srm_top_d1.png

The patch's part of the north strip, x 150 to 230 um, with D1's three new nets:

.. image:: pictures/x1_srm_top_d1_patch.png
