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
| D0 | 925 MHz | ECO on the routed C0 layouts adding `ECC_ERROR` and spare gates |
| D1 | 925 MHz | metal-only ECO on the D0 top: `STATUS[2]` reads `ECC_ERROR.valid`, `ID` 0x5352_4D03 |
| T0 | 925 MHz | D1's function, its top laid out again for a 200 x 372 um slot around D0's partitions |
| E0 | 925 MHz | D1's function for both chips, every SRAM clock gated by its chip enable, and the lane's write queue; translation by ECO on D0's, the lane laid out again in D0's lane abstract |

RTL and bench changes after A0 are patches in `eco/` that make applies to
copies of the frozen files. D1 and T0 have top configurations only; E0 has
`srm_lane_e0`, `srm_xlate_e0`, `srm_top_e0` (D1's top) and `srm_top_t0_e0`.

Only E0 carries the lane's write queue, which keeps a lane at one range a
cycle when its ranges alternate between its two banks. The lanes of A0 to T0
write each line exactly four cycles after issue and run such traffic at 0.80
ranges a cycle (Derwent-SRM interface, section Throughput and latency). The
lane's gate ECO of release 1.5 stays in `eco/e0.mk` and runs at commit
a92078c; the build and CI no longer run it.

![srm_top routed, 370 x 200 um](runs/pictures/r7_srm_top_routed.png)

## Status

The current release is 1.5, commit a92078c (tag v1.5), run V7
([runs/v7_release.rst](runs/v7_release.rst)): the whole `make -j2 -k signoff`
with the release bars from a clean clone, 4 h 2 min. It adds E0, which meets
its power goal in both chips: 103.51 mW on D1's top and 103.61 mW on T0's,
against at most 121.2 mW and D1's 142.58 mW.

Since release 1.5, E0's lane takes a write queue, so that a lane whose
ranges alternate between its two banks merges one range a cycle (runs H1 and
H2, [runs/h1_e0_lane_queue.rst](runs/h1_e0_lane_queue.rst)). The lane is laid
out again inside D0's lane abstract, and E0's four configurations are signed
off again on it in run H2, on the build of commit 74a8e66. E0 still meets its
power goal: 103.94 mW on D1's top and 104.03 mW on T0's. E0's own checks
passed in H2 but the released-DEF comparison, since that build had no B0 top
(14 of the 15 released DEFs equal release 1.4's). That is not a release: no
whole `make signoff` from a clean clone has run since 1.5. CI (`.ci/run`)
from a clean clone of 84d3cd3, alone on the machine, passed in 1,371 s, over
its 20-minute aim (1,015 s at release 1.5).

Signed off, SIGNOFF PASS with every own check passing: A0 at all three
levels, C0's lane and translation, D0 at all three levels, D1 and T0 (tops),
all in run V7, and E0's four configurations in run H2.

Not signed off: B0 at all three levels and the C0 top. Their rounds changed
nothing, and the sign-off command's frozen check stops on such a round
("frozen.start is the final layout itself", signoff 1.6d, tried again in
V7). `signoff/pending`
lists them on `tool:` rows; the instance diff and the equivalence proof stand
in.

Releases 1.0 to 1.5 are runs V1 to V5 and V7 (V6 was stopped), listed in [runs/index.rst](runs/index.rst).

## Targets

| target | specification | A0 | B0 | C0 | D0 | D1 | T0 | E0 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| setup at SS | met | +97.8 / +123.5 / +134.9 ps | +75.0 / +80.5 / +119.9 ps | +8.2 / +4.5 / +54.9 ps | +8.2 / +4.5 / +29.1 ps | top +29.1 ps | top +23.7 ps | +73.3 / +5.4 ps, tops +29.1 / +23.7 ps |
| hold at FF | met, 8 ps uncertainty | +9.6 / +9.8 / +8.1 ps | as A0 | as A0 | +9.6 / +9.8 / +7.9 ps | top +7.8 ps | top +5.8 ps | +10.4 / +9.8 ps, tops +7.8 / +5.8 ps |
| flat setup (SS) / hold (FF), both modes | met | +114.7 / +8.1 ps | +71.7 / +8.1 ps | +3.2 / +8.1 ps | +3.2 / +7.9 ps | +3.2 / +7.8 ps | +3.2 / +5.5 ps | +3.1 / +7.8 ps (D1's chip), +3.1 / +5.5 ps (T0's) |
| partitions' views at the top | minimum period within the period | met | met | 1,073.0 / 1,077.9 ps | met | D0's | D0's | met |
| power at the workload | E0: at most 121.2 mW | 134.12 mW | 136.58 mW | 142.51 mW | 142.58 mW | 142.58 mW | 142.68 mW | 103.94 mW (D1's top), 104.03 mW (T0's) |
| port registers from the mean clock arrival | at most 30 ps | 24.9 ps | as A0 | as A0 | 25.3 ps | 25.3 ps | 25.5 ps | 26.9 ps, 27.2 ps |
| SACK blocks lost / idle latency | 0 / at most 18 cycles | 0 / 15 | same RTL | 0 / 15 | 0 / 15 | 0 / 15 | 0 / 15 | 0 / 15 |
| lane rate, ranges alternating between its banks: A B / A A B B / split blocks | 1 / 1 range a cycle / 0.5 blocks a cycle | 0.810 / 0.679 / 0.419 | same RTL | same RTL | same lane RTL | D0's | D0's | 1.000 / 1.000 / 0.512 |
| utilization, lane / translation | 52% / 54% | 51.2% / 54.3% | frozen | no cell added | 51.6% / 54.8% | D0's | D0's | 62.2% / 54.8% |
| top outline, channels | about 2:1 (T0: 200 x 372 um), at most 12 um | 370 x 200 um, 11.7 to 11.9 um | frozen | frozen | frozen | frozen | 200 x 372 um, 6.0 to 8.2 um | D1's and T0's |
| SLVT share of cells | at most 32% per level | 11.1% / 16.3% / 4.4% | as A0 | 11.7% / 16.2% / 4.4% | 11.6% / 16.0% / 4.4% | top 4.4% | top 5.7% | 15.8% / 16.0%, tops as D1, T0 |
| static IR drop (sums) | 3% per rail; 1.0% a partition, 2.0% the top | 1.84%, 1.92% | 1.89%, 1.97% | 2.00%, 2.08% | as C0 | as D0 | 1.96%, 2.04% | 1.68%, 1.52% (T0's 1.64%, 1.49%) |
| instances changed | at most 4% per level | base layout | 0 | 226 / 20 / 0 | spares 1.45% / 1.47% / 1.46%, top patch 128 cells | 0 cells, 5 rewired | new top | lane laid out again, translation 0.16%, tops 0 |
| sign-off verdict | SIGNOFF PASS | PASS (V7) | frozen row open | PASS, PASS, top frozen row open | PASS (V7) | PASS (V7) | PASS (V7) | PASS (H2) |

Two or three figures in a cell are lane / translation / top; IR sums are top
plus translation or lane. Columns come from runs A0 (9ae9b21), E1 (8e46d06),
C1 (11042a2), D1, X1 and T2 (7e815ba); run V7 gave the same setup, hold and
power figures at every configuration. E0's column comes from runs H1 and H2
(build of 74a8e66), with translation's layout and figures as run G2's. The
A0 to T0 lane-rate figures are the bench case on release 1.5's E0 RTL, whose
lane is A0's but for the SRAM gates. SRAM timing and
power are estimates, since the kit's SRAM views are typical only (10% derate).

## Known weaknesses

- Lane mutants 21, 24, 90 and 98 survive the lane's bench; run M1 proves 24,
  90 and 98 under an unproved window property, so `make mutant_proofs` fails.
- Hold at FF is thin everywhere (+5.5 to +9.8 ps); E0's translation keeps
  D0's +9.77 ps by 0.001 ps. C0 and D0 setup is thin at the partitions and
  flat (+3.2 ps).
- E0's saving rests on the kit's SRAM clock energy and the workload's duty.
  E0's function equal to D1's rests on the bench and the gate-level runs,
  since the SRAMs are black boxes in the proofs.
- The sign-off's mutant draw missed D1's new logic; hand-made mutants were
  caught (run X1). D0's patch costs the top 25.8 ps of setup by coupling. T0's `scan_in` path
  takes 58.4 ps of its 54.1 ps share, and T0's IR drop assumes the second
  chip's bumps at A0's pitch.
- DRC covers sampled windows at the top. The kit has no LVS deck: the
  sign-off's `lvs` holds each cell's layout to the library's and traces metal
  and vias to every pin, supplies included, but extracts no device.
- The Murphi lane model omits single-bit errors, appends and merge sums, and
  holds at most four ranges, so it never runs a lane at one range a cycle;
  the lane's rate rests on the queue-depth search and the bench. The own
  checks across the hierarchy run in `make signoff`, not in CI.
- E0's lane fills 62.2% of its free core area against the plan's 52%, since
  its die is held for the released tops. The sign-off's `rtl` check of it
  leaves 56 of 8,595 compare points, one macro's write-data inputs, to
  random cycles instead of a proof.

## Tools

The project needs the machine's `signoff` command, its sign-off. Only
`SIGNOFF PASS` signs a level off. Synthesis, place and route, simulation and
equivalence checking run through the tools listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD (pictures), KLayout
(GDS) and rumur (Murphi) are used as installed. Specification and plan are in
`doc/`.

## Commands

    make check                   # the CI set
    make -j2 -k signoff          # A0 to E0 built and signed off, own checks
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make eco-srm_lane            # a B0 round (also srm_xlate, srm_top); STEPPING=c0 ROUND=N for C0
    make d0_partition-srm_lane   # a partition's D0 (also srm_xlate); d0_top-srm_top the top's
    make d1_top-srm_top          # D1's metal-only patch and sign-off
    make t0_top                  # T0's top laid out and signed off
    make e0_partition-srm_lane   # a partition's E0: the lane by the flow, srm_xlate by ECO; e0_top and e0_t0 the tops
    make own_checks_e0           # E0's own checks (also own_checks_d0, _d1, _t0)
    make flow-srm_lane           # one level through the flow (also srm_lane_e0, E0's lane)
    make write_queue_depth       # the lane's write queue against every alternating order
    make model                   # Murphi models, outside CI

Results go to `build/`, which is never committed.
