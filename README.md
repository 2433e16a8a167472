# Derwent-SRM

Derwent-SRM is the SACK range merger of a 400G transport NIC's transmit path.
It takes SACK blocks in path sequence space, translates each into one or two
ranges of connection sequence space through per-path rings of sent segments,
merges every range into the acknowledgement state of its connection and sends
the transmit scheduler one update per range. It is implemented in ASAP7 as a
top level (`srm_top`), a translation partition (`srm_xlate`) and a merge lane
partition (`srm_lane`) placed four times, with 25 SRAM macros. The base
stepping A0 closes at 820 MHz. Steppings B0 (850 MHz) and C0 (925 MHz) are
built by timing ECO rounds on the routed A0 databases, with no RTL change.
Stepping D0 (925 MHz) is an ECO on the routed C0 databases that adds the
`ECC_ERROR` register (a change request, applied as a patch to copies of the
frozen RTL and bench) and spare gates at every level.

![srm_top routed, 370 x 200 um](runs/pictures/r7_srm_top_routed.png)

## Status

Release 1.2 is commit 2e0e6a5 (tag v1.2). `make signoff` with the release
bars, from a clean checkout of e719481, gave SIGNOFF PASS at the three A0
levels, at `srm_lane_c0` and `srm_xlate_c0`, and at `srm_lane_d0` and
`srm_xlate_d0`; B0 and `srm_top_c0` failed on the frozen check alone, as
released; every own check of the four steppings passed, and every A0, B0
and C0 DEF equals release 1.1's byte for byte (run V3,
`runs/v3_release.rst`). `srm_top_d0` failed there only on the checks that
read the patched top's synthesis, which `make d0_top` did not build; commit
2e0e6a5 adds that step, and the top's D0 sign-off with the release bars,
run again in the same clone at that commit, gave SIGNOFF PASS. A whole
clean run at 2e0e6a5 was not made. The design is therefore signed off as A0
at 820 MHz, as C0 at 925 MHz for both partitions, and as D0 at 925 MHz at
all three levels; B0 and the C0 top are not signed off, for the reason below.

D0 (run D1, `runs/d1_d0_eco.rst`, layouts of commit 69cba1c, rebuilt byte
for byte in run V3) is an ECO on the routed C0 layouts at C0's clocks. The
top's patch adds 128 cells (25 scan flops on a new ungated clock leaf) in
free sites, moves or removes no cell, reroutes the 55 nets that gained or
lost a pin and holds every other wire; every level gains spare gates
(1.45% to 1.47% of its instances), and the partitions change in nothing
else. The top's netlist is proved equal to the patched RTL and to its
synthesis. Setup at the top falls from +54.9 to +29.1 ps at SS and hold
from +8.1 to +7.9 ps at FF; the partitions keep C0's slack.

Release 1.1 was commit 66bfbc5 (tag v1.1, run V2): A0 at every level and
C0's partitions signed off, B0 and the C0 top open on the frozen check.

A0 is closed and frozen at commit 9ae9b21. `make signoff` from a clean
checkout of that commit rebuilt every level to GDS and gave SIGNOFF PASS at
all three levels, and every own check across the hierarchy passed (run A0,
`runs/r7_a0_closure.rst`).

B0 meets every figure at 850 MHz but is not signed off. No level has a
failing path at 1176.5 ps, so the first ECO round (run E1,
`runs/e1_b0_round.rst`) changed no instance at any level, and each B0 layout
equals its A0 layout. The sign-off command's frozen check stops on such a
round ("frozen.start is the final layout itself"), so each B0 level ends
SIGNOFF OPEN with that check listed in `signoff/pending` as a fault of the
command. Our instance diff (0 of every level's instances changed or moved)
and the equivalence proof of each B0 netlist against the frozen A0 netlist
stand in for it; every other check of the B0 runs passed. Run again with
signoff 1.6d, the frozen check stops in the same way at all three levels.

Release 1.0 was commit c8c04cb. `make signoff` with the release bars, from a
clean checkout of it, gave SIGNOFF PASS at the three A0 levels and SIGNOFF
FAIL at the three B0 levels on the frozen check alone (the release bars fail
any open item), and every own check of both steppings passed (run V1,
`runs/v1_release.rst`). The design is therefore signed off as A0 at 820 MHz,
and B0 at 850 MHz is not signed off. `make handoff` writes the GDS, LEF,
Liberty, netlist, SPEF, SDC and routed database of every level for every
stepping, with a manifest; the ECO scripts are in `eco/` and the per-round
figures in `runs/e1_b0_round.rst`.

C0 runs at 925 MHz (1081.1 ps) and is built by ECO rounds on the A0
databases under B0's rules (run C1). The lane closed in its second round, 226
threshold voltage swaps from A0 that change no wire; translation closed in its
third round, one load of a buffer tree moved on top of the 19 cells of its
first round. `srm_lane_c0` and `srm_xlate_c0` give SIGNOFF PASS. The top had
no failing path with the C0 partition views, so its round changed nothing and
`srm_top_c0` is open on the frozen check alone, as B0 is, with every other
check passing, `levels` and the partitions' minimum periods included (run
V2). C0's margins are thin: +8.2 ps (lane) and +4.5 ps
(translation) of setup at sign-off, and the top's minimum-period check of
translation's view holds 3.2 ps.

| target | specification | A0 (820 MHz) | B0 (850 MHz) | C0 (925 MHz) | D0 (925 MHz) |
| --- | --- | --- | --- | --- | --- |
| core clock | 1219.5 ps (A0), 1176.5 ps (B0), 1081.1 ps (C0) | setup +97.8 (lane), +123.5 (translation), +134.9 (top) ps at SS; run A0, 9ae9b21 | setup +75.0, +80.5, +119.9 ps at SS; run E1, 8e46d06 | setup +8.2, +4.5, +54.9 ps at SS; run C1, 11042a2 | setup +8.2, +4.5, +29.1 ps at SS; run D1, 69cba1c |
| hold, SS and FF | 8 ps uncertainty | FF +9.6, +9.8, +8.1 ps; run A0, 9ae9b21 | FF +9.6, +9.8, +8.1 ps; run E1 | FF +9.6, +9.8, +8.1 ps; run C1 | FF +9.6, +9.8, +7.9 ps; run D1 |
| flat timing across the levels | setup and hold met in both modes | setup +114.7 ps (SS), hold +8.1 ps (FF); at 1176.5 ps setup +71.7 ps; run A0 | setup +71.7 ps (SS), hold +8.1 ps (FF), both modes at 1176.5 ps; run E1 | setup +3.2 ps (SS), hold +8.1 ps (FF), both modes at 1081.1 ps; run C1 | setup +3.2 ps (SS), hold +7.9 ps (FF), both modes at 1081.1 ps; run V3 |
| partitions' views at the top | minimum period within the period | met; run A0 | met; run E1 | 1,073.0 ps (lane), 1,077.9 ps (translation); run C1 | met (`levels` and the top's minimum-period items); run D1 |
| port registers from the mean clock arrival | at most 30 ps | at most 24.9 ps flat (translation, SS); run A0 | at most 24.9 ps flat (translation, SS); run E1 | at most 24.9 ps flat (translation, SS); run C1 | at most 25.3 ps flat (translation, SS); run V3 |
| SACK blocks lost beyond appends and splits | 0 | 0; `srm_tb` workload, run A0 | same RTL | 0; run C1 | 0; run D1 (patched bench) |
| idle latency, block to last update | at most 18 cycles | 15; run A0 | same RTL | 15; run C1 | 15; run D1 |
| utilization, lane / translation | 52% / 54% | 51.2% / 54.3%; run A0 | unchanged (frozen layout) | unchanged (no cell added) | 51.6% / 54.8% with the spares; run D1 |
| top outline | about 2:1, channels at most 12 um | 370 x 200 um (1.85:1), channels 11.68 to 11.92 um; run A0 | frozen | frozen | frozen |
| die area goals | lane 10,250, translation 10,650, top 74,500 um2 | 10,103, 10,482, 74,000 um2; run A0 | frozen | frozen | frozen |
| SLVT share of cells | at most 32% per level | 11.1%, 16.3%, 4.4%; run A0 | unchanged | 11.7%, 16.2%, 4.4%; run C1 | 11.6%, 16.0%, 4.4%; run D1 |
| static IR drop | 3% per rail: 1.0% per partition, 2.0% top | 0.38%, 0.46%, 1.46% (sums 1.84% and 1.92%); run A0 | 0.40%, 0.47%, 1.49% (sums 1.89% and 1.97%); run E1 | 0.43%, 0.52%, 1.57% (sums 2.00% and 2.08%; 2.00% and 2.08% with every current at 925 MHz); run C1 | 0.43%, 0.52%, 1.57% (sums 2.00% and 2.08%, also at 925 MHz); run D1 |
| cells | 112,000 first estimated; 65,964 in the corrected plan | 66,182 synthesized (4 x 11,296 + 11,637 + 9,361); run A0 | the A0 netlists, unchanged by the ECO | the A0 netlists; no cell added | 9,414 synthesized at the top (patched RTL), partitions as A0; run D1 |
| sign-off verdict | SIGNOFF PASS | PASS at all three levels; runs A0 and V2 (release bars) | OPEN at all three levels (frozen check, see above); run E1; FAIL on frozen alone with the release bars, run V2 | PASS (lane, translation), OPEN (top, frozen check); run C1; with the release bars PASS (lane, translation) and FAIL on frozen alone (top), run V2 | PASS (lane, translation) with the release bars, run V3; top PASS at 2e0e6a5, run V3 |
| ECO change | at most 4% of instances per level, counted from A0 | | 0 of 13,530, 14,334 and 13,311 instances (0.00%), no flop added, netlists proved equal to A0; run E1 | 226 (1.67%), 20 (0.14%: 19 resized or swapped, 1 rewired) and 0 instances changed, none moved, no flop added, clock wiring equal to A0, netlists proved equal to A0; run C1 | spares 196 (1.45%), 210 (1.47%), 196 (1.46%); top patch 128 cells, 16 rewired, 0 moved or removed; 0, 0 and 54 signal nets rewired, 1 clock net (the new leaf's); run D1 |

Figures through an SRAM rest on the kit's typical-only SRAM views with a 10%
derate, and SRAM power on the specification's figure per macro; both are
estimates. The table of all runs is `runs/index.rst`, and the sign-off figures
of the last recorded whole runs are in `runs/signoff.csv`. The RTL is frozen
at commit 5b25e62 (Derwent-SRM plan, section RTL freeze). The planned size was
corrected to the trial synthesis (Derwent-SRM plan, section Corrected size);
no logic was added to reach the first estimate.

### Known weaknesses

- Four mutants of the lane survive its bench: 21, 24, 90 and 98. Each is
  named with its reason in the plan (Verification, Lane mutants).
  `make mutant_proofs` (outside CI, run M1) proves 24, 90 and 98 under the
  window property, but the property itself is not proved and mutant 21's
  comparison is undecided, so the target fails. Mutant 21 does show at the
  lane's port, in the update word of an open connection after a double
  error, which the top drops.
- Fast-corner hold margins are thin: +8.1 to +9.8 ps at each level.
- C0's setup margins are thin: +8.2 ps (lane) and +4.5 ps (translation) at
  sign-off, +3.2 ps flat, and the top's minimum-period check of
  translation's view holds 3.2 ps. The C0 views are written from the
  partitions' sign-off parasitics; the flow's own extraction reads them 6 to
  12 ps slower.
- The top's C0 round, like every B0 round, changed nothing, so the sign-off
  command's frozen check stops on it (`signoff/pending`); the instance diff,
  the clock-wiring comparison and the equivalence proof stand in.
- The lane's first C0 round and translation's second were set aside (clock
  wires moved; 10.85% of instances changed, counting rewired ones); only their records remain, and
  `make signoff` runs the rounds on the path to each last round.
- D0 costs the top 25.8 ps of setup (+54.9 to +29.1 ps at sign-off): the
  patch's new wires run beside the output stage's slowest path and add
  coupling to it. Hold at FF moves from +8.1 to +7.9 ps. The partitions keep
  C0's slack, whose thin margins stand as above.
- The D0 bench leaves two cases undirected: a core reset at the edge of a
  capture (the bench's expectation gives the reset the win, as specified,
  but no case aims at it), and a write that `axi_rst_n` cuts short while it
  may clear `ECC_ERROR` (the bench then skips its check with a note; no run
  does it).
- The plan asked for `except = ["spare_*"]` in the partitions' D0 frozen
  tables. The spares drive nothing, so no kept item counts them as a
  change, and the sign-off fails an except entry that matches no change;
  the tables keep `logic` and `clock_tree` without one. The top's table
  keeps ports, pins, pin order, outline and placement; its logic and clock
  tree are judged by the equivalence proofs and the clock-wiring
  comparison.
- Release 1.2's whole clean run was made at e719481, one commit before the
  tag; at the tag (2e0e6a5, which adds the top's missing synthesis step to
  `make d0_top`) only the top's D0 sign-off, D0's own checks and the
  hand-off ran again, in the same clone.
- DRC runs on sampled windows at the top; the kit has no LVS deck, so the
  metal is traced to the cells' pins only.
- The Murphi lane model leaves out single-bit errors, appends and the merge
  arithmetic.
- The own checks across the hierarchy and the IR-drop sum run in
  `make signoff`, not in CI, since they need every level routed.

## Layout of the repository

| folder | contents |
| --- | --- | --- |
| `doc/` | specification: interface, plan, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the top testbench `srm_tb` |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `murphi/` | protocol and lane-pipeline models (`make model`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout flow, one Tcl script per stage |
| `tools/` | the tool layer: which tool runs each step, and everything that names one |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | own checks and small generators |
| `designs/` | design descriptions for sign-off, written by `scripts/design_json` |
| `eco/` | the B0 and C0 timing ECO rounds, D0's patches (`eco/d0`), spares and held route, and their make rules |
| `runs/` | run table, run records, pictures and the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. Synthesis, place and route, simulation
and equivalence run through the tools that `tools/README.rst` lists, together
with their versions. Verilator, OpenROAD (pictures) and KLayout (GDS) are used
as installed; rumur (Debian) runs the Murphi models.

## Commands

    make check                 # the CI set (the test command): sign-off function groups, lane flow
                               # to global placement, equivalence, four-state run, early checks of
                               # every level, and the own checks' failing inputs
    make signoff               # A0 of every level to GDS, its whole sign-off, the B0 and C0 ECO
                               # rounds, D0's ECO and every sign-off, the own checks of every
                               # stepping and the comparison of the released DEFs
    make handoff               # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of each level
                               # and stepping, with a manifest
    make eco-srm_lane          # one B0 round (also srm_xlate, srm_top); STEPPING=c0 ROUND=N for C0
    make d0_partition-srm_lane # a partition's D0 (also srm_xlate); make d0_top-srm_top for the top
    make own_checks_d0         # D0's own checks across the levels
    make flow-srm_lane         # one level through the flow (also srm_xlate, srm_top)
    make model                 # Murphi models, outside CI

`build/` holds every result and is never committed; every figure can be
rebuilt from a clean checkout.
