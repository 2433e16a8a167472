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
| E0 | 925 MHz | D1's function for both chips, every SRAM clock gated by its chip enable; translation by ECO on D0's, the lane laid out again in D0's lane abstract |

RTL and bench changes after A0 are patches in `eco/` that make applies to
copies of the frozen files. D1 and T0 have top configurations only; E0 has
`srm_lane_e0`, `srm_xlate_e0`, `srm_top_e0` (D1's top) and `srm_top_t0_e0`.

Every stepping carries the lane's write queue, which keeps a lane at one
range a cycle when its ranges alternate between its two banks
(`eco/queue`, one patch for the lane RTL of A0 to T0). The queue adds
registers, so A0 to T0 take one lane laid out again by the flow inside A0's
lane abstract and signed off at 925 MHz (`srm_lane_queue`), and each of
their tops is signed off again on it as released, with its own stepping's
translation (`srm_top_queue`, `srm_top_b0_queue`, `srm_top_c0_queue`,
`srm_top_d0_queue`, `srm_top_d1_queue`, `srm_top_t0_queue`). The
configurations of the lane without the queue (`srm_lane`, `srm_lane_b0`,
`srm_lane_c0`, `srm_lane_d0` and the tops without `_queue`) no longer
describe a stepping, but stay in `make signoff`: the released tops and
translation layouts are rebuilt through their runs and views. The lane's
gate ECO of release 1.5 stays in `eco/e0.mk` and runs at commit a92078c;
the build and CI no longer run it.

![srm_top routed, 370 x 200 um](runs/pictures/r7_srm_top_routed.png)

## Status

The current release is 1.5, commit a92078c (tag v1.5), run V7
([runs/v7_release.rst](runs/v7_release.rst)): the whole `make -j2 -k signoff`
with the release bars from a clean clone, 4 h 2 min. It adds E0, which meets
its power goal in both chips: 103.51 mW on D1's top and 103.61 mW on T0's,
against at most 121.2 mW and D1's 142.58 mW.

Since release 1.5, every stepping carries the lane's write queue. E0 took it
first (runs H1 and H2, [runs/h1_e0_lane_queue.rst](runs/h1_e0_lane_queue.rst)).
Run Q1 ([runs/q1_queue_a0_t0.rst](runs/q1_queue_a0_t0.rst)) lays out the
write-queue lane for A0 to T0 in A0's lane abstract, with the update
registers' clock gate hung at the registers' mean, signs it off at 925 MHz
and signs off the tops of A0 to T0 again on it, each with its own stepping's
translation. In every top's bench the lane-rate case gives 1.000 / 1.000 /
0.512, and the frozen RTL and D0's and D1's sources without the queue fail
it (0.810 / 0.679 / 0.419). That is not a release: no whole `make signoff`
from a clean clone has run since 1.5, and E0's configurations were last
signed off (H2) before the bench gained its queued-line case. CI (`.ci/run`)
from a clean clone of 3eb55f8, alone on the machine, passed in 1,315 s, over
its 20-minute aim.

Signed off, SIGNOFF PASS with every own check passing: the tops of A0, D0,
D1 and T0 on the write-queue lane (run Q1), with translation as released
(A0's and D0's, run V7). E0's translation and tops give SIGNOFF PASS (run
H2, before the queued-line case), with E0's own checks passing there but the
released-DEF comparison. The write-queue lane (run Q1) and E0's lane (run
H2) give SIGNOFF PASS, but fill 62.2% of their free core area against the
specification's 52%, which both floorplan checks hold them to (listed in
`signoff/pending`).

Not signed off: B0's and C0's tops on the write-queue lane (run Q1), and
B0's partition configurations. Their rounds changed nothing, and the
sign-off command's frozen check stops on such a round ("frozen.start is the
final layout itself", signoff 1.6d, tried again for both tops in Q1, whose
every other check passed: SIGNOFF OPEN). `signoff/pending` lists them on
`tool:` rows; the rounds' instance diff and equivalence proof stand in.

Releases 1.0 to 1.5 are runs V1 to V5 and V7 (V6 was stopped), listed in [runs/index.rst](runs/index.rst).

## Targets

| target | specification | A0 | B0 | C0 | D0 | D1 | T0 | E0 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| setup at SS | met | +73.7 / +123.5 / +134.9 ps | +73.7 / +80.5 / +119.9 ps | +73.7 / +4.5 / +54.9 ps | +73.7 / +4.5 / +29.1 ps | top +29.1 ps | top +23.7 ps | +73.3 / +5.4 ps, tops +29.1 / +23.7 ps |
| hold at FF | met, 8 ps uncertainty | +8.3 / +9.8 / +8.1 ps | +8.3 / +9.8 / +8.1 ps | +8.3 / +9.8 / +8.1 ps | +8.3 / +9.8 / +7.9 ps | top +7.8 ps | top +5.8 ps | +10.4 / +9.8 ps, tops +7.8 / +5.8 ps |
| flat setup (SS) / hold (FF), both modes | met | +123.3 / +8.1 ps | +80.4 / +8.1 ps | +3.2 / +8.1 ps | +3.2 / +7.9 ps | +3.2 / +7.8 ps | +3.2 / +5.5 ps | +3.1 / +7.8 ps (D1's chip), +3.1 / +5.5 ps (T0's) |
| partitions' views at the top | minimum period within the period | met | met | met | met | met | met | met |
| power at the workload | E0: at most 121.2 mW | 139.51 mW | 140.50 mW | 142.74 mW | 142.81 mW | 142.81 mW | 142.91 mW | 103.94 mW (D1's top), 104.03 mW (T0's) |
| port registers from the mean clock arrival | at most 30 ps | 28.4 ps | 28.4 ps | 28.4 ps | 28.7 ps | 28.7 ps | 29.0 ps | 26.9 ps, 27.2 ps |
| SACK blocks lost / idle latency | 0 / at most 18 cycles | 0 / 15 | 0 / 15 | 0 / 15 | 0 / 15 | 0 / 15 | 0 / 15 | 0 / 15 |
| lane rate, ranges alternating between its banks: A B / A A B B / split blocks | 1 / 1 range a cycle / 0.5 blocks a cycle | 1.000 / 1.000 / 0.512 | as A0 | as A0 | as A0 | as A0 | as A0 | 1.000 / 1.000 / 0.512 |
| utilization, lane / translation | 52% / 54% | 62.2% (listed) / 54.3% | 62.2% / as A0 | 62.2% / no cell added | 62.2% / 54.8% | as D0 | as D0 | 62.2% (listed) / 54.8% |
| top outline, channels | about 2:1 (T0: 200 x 372 um), at most 12 um | 370 x 200 um, 11.7 to 11.9 um | frozen | frozen | frozen | frozen | 200 x 372 um, 6.0 to 8.2 um | D1's and T0's |
| SLVT share of cells | at most 32% per level | 10.9% / 16.3% / 4.4% | as A0 | 10.9% / 16.2% / 4.4% | 10.9% / 16.0% / 4.4% | top 4.4% | top 5.7% | 15.8% / 16.0%, tops as D1, T0 |
| static IR drop (sums) | 3% per rail; 1.0% a partition, 2.0% the top | 1.92%, 1.91% | 1.95%, 1.94% | 2.08%, 2.01% | 2.08%, 2.01% | 2.08%, 2.01% | 2.04%, 1.97% | 1.68%, 1.52% (T0's 1.64%, 1.49%) |
| instances changed | at most 4% per level | lane laid out again; A0 base layout | lane laid out again; 0 | lane laid out again; 20 / 0 | lane laid out again; spares 1.47% / 1.46%, top patch 128 cells | lane laid out again; top 0 cells, 5 rewired | lane laid out again; new top | lane laid out again, translation 0.16%, tops 0 |
| sign-off verdict | SIGNOFF PASS | PASS (Q1) | top OPEN: frozen row (Q1) | top OPEN: frozen row (Q1) | PASS (Q1) | PASS (Q1) | PASS (Q1) | PASS (H2) |

Two or three figures in a cell are lane / translation / top; IR sums are top
plus translation or lane. A0 to T0 take the write-queue lane, signed off once
at 1081.1 ps for every column; its figures, the tops' runs and each chip's
own checks are run Q1, on the build of commit 83efb79 (the layouts and
configurations that they judge are unchanged since). Translation's figures
come from runs A0 (9ae9b21), E1 (8e46d06), C1 (11042a2) and D1, as release
1.5's run V7 gave them again. E0's column comes from runs H1 and H2 (build of
74a8e66), with translation's layout and figures as run G2's. The lane-rate
figures are the bench's lane-rate case, run in every top's sign-off. SRAM
timing and power are estimates, since the kit's SRAM views are typical only
(10% derate).

## Known weaknesses

- Lane mutants 21, 24, 90 and 98 survive the lane's bench (22, 25, 91 and 105
  in the write-queue lane's draw); run M1 proves 24, 90 and 98 under an
  unproved window property, so `make mutant_proofs` fails.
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
- The write-queue lane and E0's lane fill 62.2% of their free core area
  against the specification's 52%, since their die is held for the released
  tops; both floorplan checks fail on them, and `signoff/pending` lists them.
  The sign-off's `rtl` check of each leaves 56 compare points (of 8,591 and
  8,595), one macro's write-data inputs, to random cycles instead of a proof.
- The write-queue lane's registers arrive about 4 ps later than A0's lane's,
  which moves the block's flat mean, so translation's port registers now sit
  28.4 to 29.0 ps from it, against the 30 ps limit (24.9 to 25.5 ps before).
- One write-queue lane serves every stepping, so it is signed off at 925 MHz
  alone. Its port budgets inside the lane are shorter there than at 820 and
  850 MHz, but A0's and B0's tops also take its power at 925 MHz
  (24.12 mW), which overstates it at their clocks.
- B0's top configuration reads A0's translation run (1219.5 ps) for its
  levels check. B0's own translation run met 1176.5 ps (run E1) but stops on
  the frozen check's known fault, so translation at 1176.5 ps with the
  write-queue lane is judged only through the B0 top's run and flat timing.
- E0's four configurations were signed off (run H2) before the bench's
  queued-line case; CI runs E0's design and bench groups with it.
- Run Q1 ran the own checks chip by chip (`own_chip_queue`) and the lane's
  clock slew, floorplan checks, four-state runs, lane-rate case and
  queue-depth search on their own, not as one `make own_checks_queue`. The
  write-queue hand-off ran as `handoff_queue_lane` and `handoff_queue_top`
  for each of the six tops, with its manifest, not inside a whole
  `make handoff`.
- The configurations of the lane without the queue still run in
  `make signoff`, since the released tops and translation are rebuilt
  through their runs and views, although no stepping ships that lane.

## Tools

The project needs the machine's `signoff` command, its sign-off. Only
`SIGNOFF PASS` signs a level off. Synthesis, place and route, simulation and
equivalence checking run through the tools listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD (pictures), KLayout
(GDS) and rumur (Murphi) are used as installed. Specification and plan are in
`doc/`.

## Commands

    make check                   # the CI set
    make -j2 -k signoff          # A0 to E0 built and signed off, the write-queue configurations, own checks
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make eco-srm_lane            # a B0 round (also srm_xlate, srm_top); STEPPING=c0 ROUND=N for C0
    make d0_partition-srm_lane   # a partition's D0 (also srm_xlate); d0_top-srm_top the top's
    make d1_top-srm_top          # D1's metal-only patch and sign-off
    make t0_top                  # T0's top laid out and signed off
    make e0_partition-srm_lane   # a partition's E0: the lane by the flow, srm_xlate by ECO; e0_top and e0_t0 the tops
    make own_checks_e0           # E0's own checks (also own_checks_d0, _d1, _t0)
    make flow-srm_lane           # one level through the flow (also srm_lane_queue and srm_lane_e0)
    make queue_lane              # the write-queue lane of A0 to T0: layout, sign-off, floorplan check
    make queue_top QUEUE_TOP=srm_top_d1_queue   # one top of A0 to T0 signed off again on it
    make own_checks_queue        # own checks of A0 to T0 with the write-queue lane
    make lane_rate_unmended      # the lane-rate case on each copy, with and without the queue
    make write_queue_depth       # the lane's write queue against every alternating order
    make model                   # Murphi models, outside CI

Results go to `build/`, which is never committed.
