# Derwent-SRM

Derwent-SRM is the SACK range merger of a 400G transport NIC's transmit path.
It translates SACK blocks from path to connection sequence space, merges each
range into its connection's acknowledgement state and sends the transmit
scheduler one update per range. It is implemented in ASAP7 as a
top level (`srm_top`), a translation partition (`srm_xlate`) and a merge lane
partition (`srm_lane`) placed four times, with 25 SRAM macros.

| stepping | core clock | built as |
| --- | --- | --- |
| A0 | 820 MHz (1219.5 ps) | base layout, RTL frozen at 5b25e62 (Derwent-SRM plan, RTL freeze) |
| B0 | 850 MHz (1176.5 ps) | timing ECO on the routed A0 layouts |
| C0 | 925 MHz (1081.1 ps) | as B0 |
| D0 | 925 MHz | ECO on the routed C0 layouts adding `ECC_ERROR` (Derwent-SRM interface, Poisoned-line report) and spare gates |
| D1 | 925 MHz | metal-only ECO on the D0 top with its spares, `STATUS[2]` reading `ECC_ERROR.valid` and `ID` 0x5352_4D03 |

D0's and D1's RTL and bench changes are patches in `eco/` that make applies to
copies of the frozen files. D1 has only a top configuration, `srm_top_d1`.

![srm_top routed, 370 x 200 um](runs/pictures/r7_srm_top_routed.png)

## Status

The current release is 1.3, commit 0cd9b7c (tag v1.3), recorded as run V4
([runs/v4_release.rst](runs/v4_release.rst)): one whole `make signoff` with
the release bars from a clean clone of that commit. The A0 to D0 DEFs equal
release 1.2's byte for byte, and D1's equals run X1's.

Signed off, with SIGNOFF PASS under the release bars:

- A0 at all three levels
- C0's lane and translation
- D0 at all three levels
- D1 (the top; its partitions are D0's)

Not signed off:

- B0 at all three levels and the C0 top. Their rounds found no failing path
  and changed nothing, and the sign-off command's frozen check stops on such
  a round ("frozen.start is the final layout itself", for B0 also with
  signoff 1.6d). `signoff/pending` lists this on `tool:` rows. Every other
  check passes, and the instance diff and the equivalence proof stand in.

Releases 1.0 (c8c04cb), 1.1 (66bfbc5) and 1.2 (2e0e6a5) are runs V1 to V3. Every run is
listed in [runs/index.rst](runs/index.rst).

## Targets

| target | specification | A0 | B0 | C0 | D0 | D1 |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS | met | +97.8 / +123.5 / +134.9 ps | +75.0 / +80.5 / +119.9 ps | +8.2 / +4.5 / +54.9 ps | +8.2 / +4.5 / +29.1 ps | top +29.1 ps |
| hold at FF | met at SS and FF, 8 ps uncertainty | +9.6 / +9.8 / +8.1 ps | as A0 | as A0 | +9.6 / +9.8 / +7.9 ps | top +7.8 ps |
| flat setup (SS) / hold (FF), both modes | met | +114.7 / +8.1 ps, setup +71.7 ps at 1176.5 ps | +71.7 / +8.1 ps | +3.2 / +8.1 ps | +3.2 / +7.9 ps (run V3) | +3.2 / +7.8 ps |
| partitions' views at the top | minimum period within the period | met | met | 1,073.0 ps (lane), 1,077.9 ps (translation) | met | D0's views, met |
| port registers from the mean clock arrival | at most 30 ps | at most 24.9 ps flat (translation, SS) | as A0 | as A0 | at most 25.3 ps (run V3) | at most 25.3 ps |
| SACK blocks lost beyond appends and splits | 0 | 0 (`srm_tb` workload) | same RTL | 0 | 0 (patched bench) | 0 (D1 bench) |
| idle latency, block to last update | at most 18 cycles | 15 | same RTL | 15 | 15 | 15 |
| utilization, lane / translation | 52% / 54% | 51.2% / 54.3% | frozen layout | no cell added | 51.6% / 54.8% with the spares | D0's partitions |
| top outline | about 2:1, channels at most 12 um | 370 x 200 um (1.85:1), channels 11.68 to 11.92 um | frozen | frozen | frozen | frozen |
| die area | goals 10,250 / 10,650 / 74,500 um2 | 10,103 / 10,482 / 74,000 um2 | frozen | frozen | frozen | frozen |
| SLVT share of cells | at most 32% per level | 11.1% / 16.3% / 4.4% | as A0 | 11.7% / 16.2% / 4.4% | 11.6% / 16.0% / 4.4% | D0's partitions, top 4.4% |
| static IR drop (sums) | 3% per rail, split as 1.0% per partition and 2.0% at the top | 0.38% / 0.46% / 1.46% (1.84%, 1.92%) | 0.40% / 0.47% / 1.49% (1.89%, 1.97%) | 0.43% / 0.52% / 1.57% (2.00%, 2.08%, also at 925 MHz) | as C0 | as D0 (V4) |
| cells | 112,000 first estimated, 65,964 in the corrected plan | 66,182 synthesized (4 x 11,296 + 11,637 + 9,361) | A0's netlists | A0's netlists | top 9,414 synthesized (patched RTL), partitions as A0 | top 9,397 synthesized (D1 RTL) |
| instances changed | at most 4% per level | base layout | 0 of 13,530 / 14,334 / 13,311 (0.00%), no flop added | 226 (1.67%) / 20 (0.14%, 19 resized or swapped, 1 rewired) / 0, none moved, no flop added | spares 196 (1.45%) / 210 (1.47%) / 196 (1.46%), top patch 128 cells, 16 rewired, 0 moved or removed, 0 / 0 / 54 signal nets and 1 clock net rewired | 0 cells changed, 5 rewired, 3 spares used (193 left), 8 signal and 0 clock nets rewired |
| sign-off verdict | SIGNOFF PASS | PASS (also V2 to V4) | OPEN on frozen, FAIL with the release bars (V2 to V4) | PASS, PASS, OPEN on frozen, FAIL at the top with the release bars (V2 to V4) | PASS (V3, V4) | PASS (V4) |

Three figures in a cell are lane / translation / top. Unless a cell names
another run, the columns come from runs A0 (commit 9ae9b21), E1 (8e46d06), C1
(11042a2), D1, the D0 ECO (layouts of 69cba1c, rebuilt in V3), and X1, the D1
ECO ([runs/x1_d1_metal_eco.rst](runs/x1_d1_metal_eco.rst), layout of 47b80cc). Timing
through an SRAM and SRAM power are estimates, since the kit's SRAM views are
typical only (10% derate) and power uses the specification's figure per macro.

## Known weaknesses

- Lane mutants 21, 24, 90 and 98 survive the lane's bench (Derwent-SRM plan,
  Lane mutants). Run M1 proves 24, 90 and 98 under an unproved window
  property and leaves 21 undecided, so `make mutant_proofs` fails.
- Hold at FF is thin at every level, +7.8 to +9.8 ps.
- C0 and D0 setup is thin at the partitions and flat. Their views come from
  sign-off parasitics, which the flow's extraction reads 6 to 12 ps slower.
- D0's patch costs the top 25.8 ps of setup by coupling onto the output
  stage's slowest path. D1 leaves that path as D0 had it.
- The sign-off's mutant draw missed D1's new logic; hand-made mutants were
  caught (run X1). D0's bench reads `STATUS[2]` as 0 only while `valid` is 0.
- The specification's reason for a clear cut short by `axi_rst_n` is loose
  (run X1 gives the mechanism).
- The partitions' D0 frozen tables omit `except = ["spare_*"]`, which the
  sign-off fails when it matches no change.
- DRC samples windows at the top, and the kit has no LVS deck.
- The Murphi lane model omits single-bit errors, appends and merge sums.
- The own checks across the hierarchy run in `make signoff`, not in CI.

## Tools

The project needs the machine's `signoff` command, its sign-off. Only
`SIGNOFF PASS` signs a level off. Synthesis, place and route, simulation and
equivalence checking run through the tools listed in
[tools/README.rst](tools/README.rst). Verilator,
OpenROAD (pictures), KLayout (GDS) and rumur (Murphi) are used as installed.
The specification and plan are in `doc/`.

## Commands

    make check                   # the CI set
    make signoff                 # A0 to D1 built and signed off, own checks
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make eco-srm_lane            # a B0 round (also srm_xlate, srm_top); STEPPING=c0 ROUND=N for C0
    make d0_partition-srm_lane   # a partition's D0 (also srm_xlate)
    make d0_top-srm_top          # the top's D0 patch and sign-off
    make own_checks_d0           # D0's own checks
    make d1_top-srm_top          # D1's metal-only patch and sign-off
    make own_checks_d1           # D1's own checks
    make flow-srm_lane           # one level through the flow
    make model                   # Murphi models, outside CI

Results go to `build/`, which is never committed.
