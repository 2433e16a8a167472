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
| T0 | 925 MHz | D1's function, its top laid out again for a 200 x 372 um slot around D0's partitions |

D0's and D1's RTL and bench changes are patches in `eco/` that make applies to
copies of the frozen files. D1 and T0 have only top configurations,
`srm_top_d1` and `srm_top_t0`.

![srm_top routed, 370 x 200 um](runs/pictures/r7_srm_top_routed.png)

## Status

The current release is 1.4, commit a7cf4f3 (tag v1.4), recorded as run V5
([runs/v5_release.rst](runs/v5_release.rst)): one whole `make signoff` with
the release bars from a clean clone of that commit. The A0 to D1 DEFs equal
release 1.3's byte for byte, and T0's equals run T2's. Release 1.4 adds T0
and rewrites the top views of A0, B0, C0 and D0, whose partition views were
of the wrong corner or missing in release 1.3.

Signed off, with SIGNOFF PASS under the release bars, every own check passing:

- A0 at all three levels
- C0's lane and translation
- D0 at all three levels
- D1 and T0 (tops; their partitions are D0's)

Not signed off:

- B0 at all three levels and the C0 top. Their rounds found no failing path
  and changed nothing, and the sign-off command's frozen check stops on such
  a round ("frozen.start is the final layout itself", again in run V5 with
  signoff 1.6d). `signoff/pending` lists this on `tool:` rows. Every other
  check passes, and the instance diff and the equivalence proof stand in.

Releases 1.0 (c8c04cb), 1.1 (66bfbc5), 1.2 (2e0e6a5) and 1.3 (0cd9b7c) are runs V1 to V4. Every run is
listed in [runs/index.rst](runs/index.rst).

## Targets

| target | specification | A0 | B0 | C0 | D0 | D1 | T0 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| setup at SS | met | +97.8 / +123.5 / +134.9 ps | +75.0 / +80.5 / +119.9 ps | +8.2 / +4.5 / +54.9 ps | +8.2 / +4.5 / +29.1 ps | top +29.1 ps | top +23.7 ps |
| hold at FF | met at SS and FF, 8 ps uncertainty | +9.6 / +9.8 / +8.1 ps | as A0 | as A0 | +9.6 / +9.8 / +7.9 ps | top +7.8 ps | top +5.8 ps |
| flat setup (SS) / hold (FF), both modes | met | +114.7 / +8.1 ps, +71.7 ps at 1176.5 ps | +71.7 / +8.1 ps | +3.2 / +8.1 ps | +3.2 / +7.9 ps | +3.2 / +7.8 ps | +3.2 / +5.5 ps |
| partitions' views at the top | minimum period within the period | met | met | 1,073.0 ps (lane), 1,077.9 ps (translation) | met | D0's | D0's |
| port registers from the mean clock arrival | at most 30 ps | 24.9 ps | as A0 | as A0 | 25.3 ps | 25.3 ps | 25.5 ps |
| SACK blocks lost beyond appends and splits | 0 | 0 | same RTL | 0 | 0 | 0 | 0 (D1 bench) |
| idle latency, block to last update | at most 18 cycles | 15 | same RTL | 15 | 15 | 15 | 15 |
| utilization, lane / translation | 52% / 54% | 51.2% / 54.3% | frozen | no cell added | 51.6% / 54.8% with spares | D0's | D0's |
| top outline | about 2:1 (T0: within 200 x 372 um), channels at most 12 um | 370 x 200 um, channels 11.68 to 11.92 um | frozen | frozen | frozen | frozen | 200 x 372 um, channels 6.01 to 8.23 um |
| die area | goals 10,250 / 10,650 / 74,500 um2 | 10,103 / 10,482 / 74,000 um2 | frozen | frozen | frozen | frozen | top 74,400 um2 |
| SLVT share of cells | at most 32% per level | 11.1% / 16.3% / 4.4% | as A0 | 11.7% / 16.2% / 4.4% | 11.6% / 16.0% / 4.4% | top 4.4% | top 5.7% |
| static IR drop (sums) | 3% per rail, 1.0% per partition and 2.0% at the top | 1.84%, 1.92% | 1.89%, 1.97% | 2.00%, 2.08% | as C0 | as D0 | 1.96%, 2.04% (top 1.53%) |
| cells | 112,000 first estimated, 65,964 in the corrected plan | 66,182 synthesized | A0's | A0's | top 9,414 synthesized | top 9,397 synthesized | as D1 |
| instances changed | at most 4% per level | base layout | 0 | 226 / 20 / 0 | spares 1.45% / 1.47% / 1.46%, top patch 128 cells | 0 cells, 5 rewired | new top, 21 spare groups (1.36%) |
| sign-off verdict | SIGNOFF PASS | PASS (V5) | frozen row open (`tool:`) | PASS, PASS, top frozen row open | PASS (V5) | PASS (V5) | PASS (T2, V5) |
Three figures in a cell are lane / translation / top; IR sums are top plus
translation or lane. The columns come from runs A0 (commit 9ae9b21), E1
(8e46d06), C1 (11042a2), D1 (the D0 ECO, rebuilt in V3), X1 (the D1 ECO,
layout of 47b80cc) and T2 ([runs/t2_t0_closure.rst](runs/t2_t0_closure.rst),
layout of 7e815ba). Timing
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
  caught (run X1, `test_d1_bench_mutant`). D0's bench reads `STATUS[2]` as 0
  only while `valid` is 0.
- T0's hold at FF is +5.5 ps flat, and a `scan_in` path takes 58.4 ps of its
  54.1 ps share, since its hold buffers are slow at SS (run T1).
- T0's IR drop assumes the second chip's bumps at A0's pitch.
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
    make signoff                 # A0 to T0 built and signed off, own checks
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make eco-srm_lane            # a B0 round (also srm_xlate, srm_top); STEPPING=c0 ROUND=N for C0
    make d0_partition-srm_lane   # a partition's D0 (also srm_xlate)
    make d0_top-srm_top          # the top's D0 patch and sign-off
    make own_checks_d0           # D0's own checks
    make d1_top-srm_top          # D1's metal-only patch and sign-off
    make own_checks_d1           # D1's own checks
    make t0_top                  # T0's top laid out and signed off
    make own_checks_t0           # T0's own checks
    make flow-srm_lane           # one level through the flow
    make model                   # Murphi models, outside CI

Results go to `build/`, which is never committed.
