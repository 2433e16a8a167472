T2: T0 top, closure and sign-off
================================

T2 laid out the T0 top (level ``srm_top_t0``) in the arrangement that run T1
kept, from the synthesis of the D1 RTL (9,397 cells, the reference of
``equiv``), around D0's partitions as they are, at D1's clocks (``clk``
1081.1 ps, ``axi_clk`` 2162.2 ps, setup uncertainty 36.6 and 73.2 ps, hold
8 ps). Every stage runs at 8 threads and repeats byte for byte: the kept
layout was built twice from the same inputs and its DEF and netlist came out
equal. Layout of commit 7e815ba, sign-off run ``build/signoff/srm_top_t0``
with ``--record``.

Rounds
------

All rounds are of the north-east arrangement, judged at global route first
(setup WNS at SS after the repair on global routes) and, from round 3, routed.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup at global route
     - routed setup / hold (flow)
     - result
   * - 1
     - output side free
     - +66.6 ps
     - not routed
     - the queues were pulled into the strip toward the lanes' update pins,
       strip at 32.5%
   * - 2
     - output side held to the whole output slot
     - +9.8 ps
     - not routed
     - the output stage's select became a chain of 20 buffers across 170 um,
       wire 315,790 um
   * - 3
     - held to the slot's south 90 um
     - +42.7 ps
     - +56.2 / +2.7 ps
     - the sign-off's ``check_placement`` stopped with a range error on the
       region that the layout kept
   * - 4
     - region taken off before legalization
     - +66.2 ps
     - +65.7 / +5.3 ps
     - every sign-off check but ``record`` passed; the event register stood
       82 to 90 um from ``upd_ready``
   * - 5
     - output stage and event register held to a 30 um corner square
     - +64.1 ps
     - +60.4 / +4.1 ps
     - ``upd_ready`` loads within 40 um; translation's port registers 32.0 ps
       from the design's mean clock arrival, over the 30 ps limit
   * - 6
     - translation balanced 10 ps ahead of the clock reference
     - +66.0 ps
     - +62.5 / +1.3 ps
     - port registers at most 22.6 ps; the AXI inputs' hold at FF was thin
   * - 7
     - hold repair aimed 15 ps high
     - +49.5 ps
     - +58.9 / +4.4 ps
     - every own check passed; reset paths up to 168 ps, over the 108.1 ps
       share (run T1)
   * - 8 (kept)
     - the layout holds the lanes' reset paths to the share
     - +13.4 ps
     - +24.9 / +7.1 ps
     - reset paths 52 to 85 ps; the output stage's ``upd_ready`` path is now
       the worst setup path

Rounds 1, 2 and 6 were not committed. Round 3 is commit a595800, round 4
commit 64ea145, round 5 983bf20, round 7 557551d (with round 6's change), and
round 8 7e815ba. In round 8 the setup figures of the flow include the reset
share, which only the layout holds; on the sign-off's constraints the routed
top has +24.5 ps.

Translation's port registers arrive up to 28 ps after its own mean latency at
SS. With its pin clocked 6 ps after the reference (round 5) they stood 32 ps
from the design's mean; D0's top clocks it 10 ps early, which gave 25 ps, and
T0 now does the same (``CTS_PARTITION_LEAD``). The reset share is held by
flow-only constraints (``constraints/srm_top_t0.func.sdc``), which time the
paths from ``rst_n`` to the lanes' reset pins against 60% of the period from
the clock edge. Translation's pin, 49 um from the port, is left out, since
its view's 83 ps setup arc at ``rst_n`` would be taken from the share.

Figures by stage
----------------

Kept layout. Setup at SS and hold at FF are the flow's, on the layout's
constraints. Densities are cell area over the rows of the strip (4,202 um²)
and of the output slot (11,590 um²), from ``make t0_figures``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold at FF
     - overflow
     - router markers
     - wire length
     - strip
     - output slot
   * - detailed placement
     - -29.6 / -58.0 ps (ideal clocks)
     - not repaired
     - not routed
     - not routed
     - not routed
     - 303 um², 7.2%
     - 1,997 um², 17.2%
   * - clock tree
     - -25.2 / -72.7 ps
     - -28.2 ps
     - not routed
     - not routed
     - not routed
     - 
     - 
   * - timing repair
     - -26.5 / -38.2 ps
     - +11.0 ps
     - not routed
     - not routed
     - not routed
     - 337 um², 8.0%
     - 2,222 um², 19.2%
   * - global route, repaired
     - +13.4 / 0 ps
     - +10.4 ps
     - 4 gcell edges
     - not routed
     - 205,402 um (guides)
     - 363 um², 8.6%
     - 2,259 um², 19.5%
   * - detailed route, final
     - +24.9 / 0 ps
     - +7.1 ps
     - 
     - 0
     - 173,319 um
     - 363 um², 8.6%
     - 2,259 um², 19.5%

The negative setup before global route is the reset share on estimated wires;
the repair on global routes buffers those nets. The top's own cells take about
2,630 um², and with the partitions the core is 73% full.

Clock tree
----------

``clk`` has 4,417 top registers with insertion delays of 347.5 to 361.9 ps
at SS (mean 356.2 ps, 14.4 ps of skew) and 200.7 to 217.0 ps at FF, and the
119 port registers are within -4.7 to +2.9 ps of the mean at SS. ``axi_clk``
has 110 registers at 356.3 to 357.0 ps behind 11 delay buffers. Each
partition pin has one delay buffer ahead of it; the lanes' pins are clocked at
183.8 to 191.9 ps and translation's at 171.0 ps at SS.

Spares
------

21 groups of NAND2, NOR2, AOI21, AO22, INV and BUF with a TIELO (147 cells,
1.36% of the top's instances) follow the top's cell area in 20 um bins after
global placement: 2 groups in the strip (x 55.7 and 67.7 um) and 19 in the
output slot, in columns at x 136, 150, 170 and 190 um from y 210 to 289 um.
``reports/spares.txt`` lists each group.

Sign-off
--------

``signoff run signoff/srm_top_t0.toml --record`` (8 cores, 39 minutes, most of
it in ``drc`` and ``mutants``) on the kept layout:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 106 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 2314 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srm_top_t0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T0 top
   * - setup WNS, SS / TT / FF (functional mode)
     - +23.7 / +119.4 / +168.0 ps
   * - hold WNS, FF / TT / SS
     - +5.8 / +12.0 / +26.5 ps
   * - worst setup path
     - ``upd_ready`` to ``u_output.upd_data[81]`` (output stage select), +23.7 ps
   * - worst hold path
     - ``s_axi_wdata[12]`` to ``u_axi.write_data[12]``, FF, +5.8 ps
   * - clock skew / latency (top registers)
     - 18.5 ps / 350.3 ps
   * - static IR drop at the top, VDD / VSS
     - 1.529% (10.7 mV) / 1.163% (8.1 mV), at most 2%, both over translation
   * - power at the workload (TT)
     - 142.7 mW, of which the partitions' figures 140.6 mW
   * - cells (placed, taps and fill aside) / cell area
     - 14,712 / 2,626.8 um²
   * - wire length (signal and clock)
     - 173,153 um
   * - die / core / utilisation
     - 74,400 um² / 73,114 um² / 73.3%
   * - router markers / DRC violations
     - 0 / 0 (the deck on 152 of 760 windows)

T0's own checks (``make own_checks_t0``) all passed on this run and the D0
partitions' runs:

- flat timing with all levels' netlists and sign-off parasitics: setup +3.2 ps
  at SS and hold +5.5 ps at FF in the functional mode, and in the shift mode
  at 10 ns +5,263 ps and +5.5 ps; the worst setup path is inside translation,
  as in D0;
- port registers at most 25.5 ps from the design's mean clock arrival
  (translation, SS), limit 30 ps;
- IR-drop sums 1.529% + 0.515% = 2.044% (with translation) and 1.958% (with a
  lane), at most 3%;
- SLVT 11.6% / 16.0% / 5.7% (lane, translation, top), at most 32%;
- scan shift through all 37 chains (15,590 scan flops) and the four-state
  run of the D1 RTL;
- the floorplan checks with T0's targets, and their five bad inputs, each
  failing for its reason;
- the FF view session stopping on the partitions' SS views and on none.

The drop is the static figure from bumps taken at A0's pitch over T0's outline
(integration notes, section T0 derivative). DRC samples windows at the top,
and the kit has no LVS deck, as for the other steppings.

Pictures
--------

The placed top (detailed placement) and the routed top. The congestion map
of the kept arrangement is in run T1.

.. image:: pictures/t2_srm_top_t0_placed.png

.. image:: pictures/t2_srm_top_t0_routed.png
