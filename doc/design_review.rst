=========================
Derwent-SRM design review
=========================

Derwent-SRM's plan was reviewed before any design work against the
specification and the plan alone. Concrete cases were worked through it, its
budgets were recomputed, and only faults that a failing case shows are
listed. The findings DR1 to DR12 come from that first review. A second review
of the revised plan gave the cases R2-1 to R2-5. The fix of R2-2 changed the
architecture, so the change itself was reviewed against the same cases (row
CH1). Rows MC1, SY1 and TS1 are faults that the Murphi models, the first
synthesis and the top's global route found in the plan. Rows FT1 and CL1 are
faults that our own checks across the hierarchy found in A0, RV1 to RV6
come from a reading of the repository after the first sign-off, RV7 and
RV8 from a reading of release 1.0, and RV9 to RV11 from a reading of release
1.1. D1 to D4 come from a reading of the plan for stepping D0 (the
``ECC_ERROR`` change and spare gates) before its first script. The rows of
stepping D1 and of release 1.2 are in section Stepping D1, those of the T0
derivative and of release 1.3 in section T0 derivative, those of stepping
E0 and of release 1.4 in section Stepping E0, and those of the write queue
in every stepping in section Write queue in A0 to T0.

Short names in the last column (workload, append and so on) are runs of the
top testbench ``srm_tb``. The other entries are runs of the flow, of sign-off,
of the four-state simulation or of the Murphi models (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR1
     - The path word was read in one cycle and written two cycles later.
       With one append every two cycles, the next append's read met that
       write on the single-port path macro and one access was lost. Spacing
       the appends to avoid it gave only 273 M words a second.
     - serious
     - The path word and the segment are written in the cycle after the
       read. Path reads then fall on alternate cycles and the next append to
       a path reads the word just written.
     - append
   * - DR2
     - A reversed block (begin 0x130, end 0x110, segments at 0x100 and
       0x11F) has a serial length of 2^24 - 32, and taking its first and last
       PSN acknowledged 30 CSNs that were never received. An empty block at a
       segment boundary acknowledged 62.
     - serious
     - A block whose serial length is 0 or at least 2^15 is dropped before
       lookup and counted.
     - blocks (empty, reversed and boundary cases, counter read back)
   * - DR3
     - The reset reached the ready flops through the reset pipeline a cycle
       late, so a block transferred in the first reset cycle was taken and
       lost. ``seg_ready`` and the AXI ready outputs had the same fault.
     - serious
     - Ready outputs and their input registers take the reset from the pin,
       and a transfer at the first edge that samples reset is discarded.
     - reset_core, reset_axi, reset_both, with an assertion that no port
       accepts while its logic is in reset
   * - DR4
     - The period falls by 43 ps from A0 to B0 while the setup uncertainty
       stays at 36.6 ps, so a path repaired to the planned 40 ps at 820 MHz
       fails at 850 MHz. Repair leaves endpoints bunched at its margin, so the
       whole cluster would need the ECO.
     - serious
     - A0 repairs to about 60 ps at 820 MHz. Before A0 is frozen its routed
       database is timed at 1.1765 ns and the cells that the misses touch are
       counted against the 4% ECO limit.
     - placement timing at 1.1765 ns (run P1, +28.8 ps at the partitions and
       +3.4 ps at the top), then routed A0 timing at 1.1765 ns with the cell
       count (run E1: no failing path at any level, 0 cells to change)
   * - DR5
     - A double error that flipped ``cum_seq`` bit 20 was merged,
       re-encoded and written back clean. The scheduler got a ``cum_seq``
       2^20 too high and later reads raised no flag.
     - serious
     - An uncorrectable line is poisoned. It is neither merged nor written,
       the poison travels with forwarding, and every access reports it until
       open connection rewrites the line.
     - ecc (single and double injection, back-to-back ranges to the poisoned
       connection, reopen)
   * - DR6
     - With 16-bit PSN compares, a block 65,536 PSNs older than the ring
       matched an entry with the same low 16 bits and was merged into a live
       connection.
     - serious
     - Entries hold the full 24-bit PSN and the low 24 bits of the CSN, and
       the lane restores the upper CSN bits from ``cum_seq``.
     - blocks (a block 65,536 PSNs behind the ring misses and is counted),
       merge (CSN wrap across 2^24 and 2^32)
   * - DR7
     - The stage table undercounted translation by one and left out the
       bank's even and odd read slots. An idle split block with both ranges
       in bank 0 of lane 0 gave its second update after 19 to 20 cycles, and
       the fixed slots stalled ranges while bank 0 was idle.
     - serious
     - The west words are registered at translation's pins, the crossbar
       queue is one register, a bank reads in any cycle without a write, and
       latency is counted to a block's last update. That gives 14 register
       stages and 4 to spare.
     - workload (``idle_latency_cycles``, at most 18), latency
   * - DR8
     - A split is known only at the compare stage, about five cycles after
       the block was taken, so a run of split blocks left up to seven ranges
       with no place in translation's output.
     - serious
     - A range queue at translation's output has room for two ranges of
       every block in flight, and the SACK input is held by credits.
     - backpressure (runs of split blocks with ``upd_ready`` low at times)
   * - DR9
     - A 12-bit exclusive end offset cannot hold 4,096, so a range ending at
       ``cum_seq`` + 4096 wrapped to 0.
     - minor
     - Offsets hold each range's inclusive last CSN, and the window is
       ``cum_seq`` + 1 to ``cum_seq`` + 4095.
     - merge (ranges ending at the window's edge and one past it)
   * - DR10
     - The kit's SRAM models OR each write into the old word. Lines stayed
       unknown after reset in simulation, and an update from ``cum_seq`` 5 to
       10 stored 15.
     - minor
     - Our simulations use overwrite models of our own behind the wrappers.
       Sign-off corrects the kit's models itself.
     - four-state simulation after reset, and every ``srm_tb`` run on the
       overwrite models
   * - DR11
     - A 12 um north strip has 437 horizontal tracks on M4 and M6 for about
       386 nets between lanes 2 and 3, since the top has only M7 over a
       partition.
     - serious
     - The strip is about 20 um high with about 730 tracks, and the top is
       about 370 x 198 um.
     - top global route congestion map (first full pass)
   * - DR12
     - If ``upd_ready`` acted only through a register, every update would be
       sent twice.
     - minor
     - ``upd_ready`` pops the output stage in the cycle it is high.
     - backpressure (random ``upd_ready``, every update checked once)
   * - R2-1
     - A connection id is reopened while ring entries from its earlier use
       remain. A late SACK block that hits those entries acknowledges CSNs
       of the new connection that were never sent.
     - serious
     - A transmit-side rule makes an open connection's CSN follow the highest
       CSN sent under that id. The old entries then fall below ``cum_seq`` and
       merge as duplicates.
     - blocks
   * - R2-2
     - A block over several one-packet segments kept only its first and
       last segment, so the acknowledgements of the middle segments were
       lost.
     - serious
     - Neighbouring entries of one connection with consecutive PSN and CSN
       are joined into chains, each chain giving one range of up to 248
       CSNs. ``newly_covered`` is widened to 8 bits, and ``hole_end`` is sent
       as its low 29 bits to keep the update at 96 bits.
     - blocks, merge
   * - R2-3
     - An entry stays in a quiet path's ring while its connection advances
       on other paths. After 2^23 CSNs the entry's 24-bit CSN is restored
       2^24 too high, and a late block acknowledges unsent data.
     - serious
     - A transmit-side rule has a path reopened before any connection of its
       entries advances 2^23 CSNs past that entry.
     - blocks (entries at the rule's edge)
   * - R2-4
     - The pin skew between ``clk`` and ``axi_clk`` was in no constraint,
       although the paths between them have no synchronizer.
     - serious
     - The skew is limited to 20 ps at the pins, and the SDC adds it to the
       setup and hold uncertainty between the two clocks.
     - sign-off timing runs
   * - R2-5
     - The update port's 65% outputs leave 35% of the period inside the
       block. Counted from the clock pin, the clock insertion delay would
       take most of it.
     - serious
     - Port budgets count from the mean clock arrival, so the insertion that
       the port registers share cancels. Sign-off's clock check holds the
       port registers within 30 ps of the mean.
     - clock tree run (not built yet)
   * - CH1
     - The architecture change for R2-2 (chain joining in translation and
       the new split of the 96-bit update) was reviewed against the cases
       above.
     - none
     - No fix needed. The update stays 96 bits wide, so the port widths, the
       strip's net count and the port budgets are unchanged.
     - blocks, merge, workload
   * - MC1
     - A write buffer held until the bank's next write kept the clean copy of
       a line whose write stored an injected double error. The connection's
       next range, after a pause, took that copy over the bad codeword, so
       the error went unreported and the write-back removed it.
     - serious
     - The write buffer forwards only in the cycle after its write.
     - ``make model`` (variant ``write_buffer_held``), ecc (one range, 20
       idle cycles with no other write, then a second range; it fails on a
       lane with the held buffer and a merge that leaves the forwarded copy
       unmarked, as the model has it. The RTL also marks an injected error
       on the forwarded copy, so there a held buffer would hide only an
       error arising in the SRAM after the write, which the bench cannot
       cause.)
   * - SY1
     - The top's own ``clk`` flops came to 4,392 at first synthesis (run
       S1), which the four chains of at most 800 flops planned for them
       cannot carry.
     - serious
     - The top has six ``clk`` chains, and ``scan_in`` and ``scan_out`` are
       37 bits wide.
     - floorplan check (every chain at most 800 flops)
   * - TS1
     - With the planned 20 um strip (a 198 um die), the top's global route
       (run R5) left five gcell edges one track over capacity above the west
       end of lane 2, where the update queues and the arbiter share M2 to M4
       with the buses.
     - minor
     - The die is 200 um high and the strip 23.7 um; channels stay under
       12 um and the outline at 1.85 to 1.
     - top global route of run R6, no overflow, congestion map in the run
       records
   * - FT1
     - Flat timing across the levels showed shift-mode hold misses of
       -65.2 ps (SS) and -64.6 ps (FF) that the top's own sign-off did not
       show. The flat session read the parasitics before it made its scenes,
       so the shift scene was timed with pin loads alone (clock input 1.6 fF
       against 14.5 fF in func) and its clk tree arrived about 150 ps early.
     - serious (for the check)
     - The scenes are made first and the parasitics read into all of them;
       every scene is checked for parasitics. The design was not at fault.
     - flat timing (run R7), its resistive-top case now failing shift setup
       too
   * - CL1
     - Translation's port registers arrived 39.3 ps from the flat mean clock
       arrival at SS (limit 30 ps), since the top's tree clocked each
       partition pin by the longest path of its view's tree.
     - moderate
     - Each partition pin is delayed until its arrival plus the partition's
       mean register latency meets the top's register mean.
     - clock arrival across the levels (run R7: 24.3 ps)
   * - RV1
     - The Makefile named the equivalence checker's build folder and read
       its difference message.
     - minor
     - The equivalence targets stand in the tool layer's make include.
     - ``make check`` (equivalence and its bad-gate case)
   * - RV2
     - The lane's bench left four mutants alive, and no document named them.
     - moderate
     - None of the four can be seen at a port in a legal sequence; each is
       named with its reason in the plan (Verification, Lane mutants) and
       listed in the README as a weakness.
     - lane sign-off, mutants (28 of 30 and 18 of 20)
   * - RV3
     - The floorplan figures accepted utilization within 3 points of 52% and
       54%, which would pass a lane at 49%.
     - minor
     - The final utilization is held to 1 point.
     - floorplan figures and its thinned-lane case (49.9% fails)
   * - RV4
     - The README read the cell count as a miss against 112,000 cells,
       though the plan's size had been corrected to the trial synthesis.
     - minor
     - The plan states the corrected size with the measured counts, and the
       README shows the estimate, the corrected plan and the measured figure.
     - plan, Corrected size
   * - RV5
     - About 23 um of the top's width stood empty east of lane 3, and the
       update buses crossed it to their pins.
     - minor
     - The row ends one channel from the east edge, with the spare width at
       the west; of three arrangements compared at global route it alone
       had no overflow, with the best setup.
     - top global route, run R7 (plan, Top outline)
   * - RV6
     - The run table's size column mixed synthesized cells, instances and
       placed cells.
     - minor
     - The table gives synthesized cells and final-netlist cells (fillers
       and taps left out) in columns of their own.
     - run table
   * - RV8
     - The integration notes said that B0 is A0 after rounds that resize
       and buffer logic cells, though B0's round changed nothing.
     - minor
     - The notes state that B0's layout is A0's, which cells C0 changes,
       and that every stepping places in the same floorplan.
     - integration notes; runs E1 and C1
   * - RV7
     - The reasons for the lane's four surviving mutants rested on SAT
       comparisons outside the repository, and the window property that
       they assume was not proved.
     - major
     - ``make mutant_proofs`` runs every comparison with and without its
       property; 24, 90 and 98 are proved under the window property, 21 is
       undecided, and the window property is not proved, so the target
       fails and the item stays open. The two-error case of mutant 21 does
       not stack errors; a poisoned line's open-connection word differs at
       the lane's port only, which the top drops.
     - ``make mutant_proofs``, run M1 (plan, Lane mutants)
   * - RV9
     - The ECO instance count took in added, removed, resized and moved
       instances but not a rewired one: translation's C0 round 3 moved one
       pin to another buffer's net and the count stayed at 19.
     - minor
     - ``scripts/instance_diff`` compares each pin's driver from the DEF's
       nets and counts rewired instances in the share; C0 translation is 20
       of 14,334 (0.14%).
     - ``make test_instance_diff`` (a pin moved to another driver's net);
       runs C1, D1
   * - RV10
     - The C0 configurations of the lane and translation defaulted to round
       1, which was set aside, under a comment calling it the last round.
     - minor
     - Both default to their last rounds (2 and 3); make passes every
       round's number.
     - ``signoff/srm_lane_c0.toml``, ``signoff/srm_xlate_c0.toml``
   * - RV11
     - Release 1.1's tag came before commits whose records its README cites.
     - minor
     - Release 1.2 is tagged at a commit after which no layout, script or
       configuration that its release section claims changes, and
       ``make handoff`` ran at that commit.
     - run V3
   * - D1
     - The first capture plan registered only the event bit: with a
       poisoned update followed by another, the connection read one cycle
       later belonged to the second update.
     - serious
     - ``srm_top_ecc_error`` registers ``upd_data[95:85]`` at the same edge
       as the counters' event register; a capture at a clear's edge wins.
     - ecc (back-to-back pairs in both orders, a clear at -2 to +2 core
       edges); sign-off ``equiv`` and ``rtl`` of ``srm_top_d0``, run D1
   * - D2
     - A new register on the nearest ``clk`` leaf, which is gated, would
       capture only with that gate's enable, and 25 sinks more on a leaf
       would move the clock at every sink on it.
     - serious
     - The 25 registers take a new ungated leaf buffer beside the counters'
       event registers' leaf; hold at FF is +7.9 ps in both modes (C0
       +8.1).
     - run D1 (timing before and after); sign-off ``equiv``
   * - D3
     - The router moves wires of nets that it does not route, clock nets
       included, so spare ties could shift clock wires.
     - serious
     - Every wired net is held as a special net while only new and changed
       nets are routed; the build fails on any clock wiring change but the
       net that feeds the new leaf, and lists the changed signal nets.
     - ``scripts/net_wiring`` and ``scripts/clock_wiring`` at every level,
       ``make test_d0_checks``; run D1
   * - D4
     - A spare flop with its clock tied is an unclocked register, and a
       clocked one adds sinks to a frozen tree.
     - serious
     - D0's spares are gates only (plan, D0 ECO).
     - sign-off ``constrained`` at every D0 level, run D1

Stepping D1
===========

Rows MR1 to MR3 come from a review of the plan for stepping D1, the
metal-only change on the routed D0 top that makes ``STATUS[2]`` read
``ECC_ERROR.valid``. Rows RV12 to RV14 come from a reading of release 1.2.
D1's ECO run is named X1, because run D1 is D0's ECO, and the release run of
release 1.3 is V4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - MR1
     - If D1's patches went into the copy that D0 is built from, D0's bench
       would read ``ID`` 0x5352_4D03 where it expects 0x5352_4D02,
       ``srm_top_d0`` would be proved against D1's RTL, and a rebuilt D0
       top could differ from release 1.2's.
     - serious
     - Make writes two patched copies. D0's holds D0's patches alone and is
       the one that the D0 configurations and D0's CI groups name. D1's
       holds D0's patches and then D1's, and only ``srm_top_d1`` names it.
       D1's bench cases are in D1's bench patch alone.
     - CI's D0 and D1 function groups; release run V4 (``srm_top_d0``
       ``equiv`` and ``rtl``, D0 DEFs equal release 1.2's)
   * - MR2
     - A term added behind the read-data registers, or one not qualified by
       their load, would change a ``STATUS`` response that a low
       ``s_axi_rready`` holds as soon as ``valid`` sets.
     - serious
     - The term joins where the read mux's output meets the registers' load
       logic, through a spare NOR2 that qualifies the decode of word 2 with
       the load. The hold and the reset stay in front of the registers.
     - D1 bench cases "held STATUS read, capture" and "held STATUS read,
       clear" (ecc run); ``srm_top_d1`` ``equiv`` and ``rtl`` in run X1
   * - MR3
     - A capture one core edge before a clear's edge is erased, because
       D0's clear acts at the second core edge of the write (the
       ``s_axi_bvalid`` edge). A poll of ``STATUS.ecc_error`` then shows no
       report for that update.
     - none
     - No change. This is D0's specified behaviour (Derwent-SRM interface,
       section Registers and core traffic). The line stays poisoned and
       reports again on its connection's next range.
     - D0 bench ``clear_around`` cases at -2 to +2, and D1's ``STATUS[2]``
       cases at the same offsets (ecc run)
   * - RV12
     - Release 1.2's README ran to about 15,000 characters, with a
       paragraph for every release and stepping in its status section.
     - minor
     - The README keeps the steppings, the current release's status, one
       table of targets and the known weaknesses, and points to the run
       records for the rest.
     - README shortened to under 8,000 characters
   * - RV13
     - Release 1.2's whole clean run was made at e719481, one commit before
       the tag at 2e0e6a5. At the tag only the top's D0 sign-off, D0's own
       checks and the hand-off ran again.
     - minor
     - The release run of release 1.3 is made from a clean clone at the
       tagged commit itself.
     - release 1.3 run V4 from a clean clone of 0cd9b7c, the commit tagged
       v1.3
   * - RV14
     - The D0 bench left two cases undirected. No case aimed a core reset
       at the edge of a capture, and after a clearing write that
       ``axi_rst_n`` cut short the bench skipped its ``ECC_ERROR`` check.
     - moderate
     - The D0 bench patch aims a core reset at a capture edge. After a
       cut-short clear it accepts ``ECC_ERROR`` only as if the clear acted
       or as if the write was never made, the two outcomes that the
       specification allows (Derwent-SRM interface, section Resets).
     - D0 bench patch: ``reset_around`` (reset_core run) and
       ``clear_cut_short`` (reset_axi run), in D0's and D1's benches

T0 derivative
=============

Rows TR1 to TR4 and TL1 to TL4 come from a review of the plan for the T0
derivative, D1's top laid out again for a 200 x 372 um slot around D0's
partitions. Rows RV15 to RV17 come from a reading of release 1.3. T0's runs
are T1 (floorplan and path table) and T2 (closure and sign-off), and the
release run of release 1.4 is V5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - TR1
     - In the first draft the north-west slot was empty and the strip held
       the crossbar, the update queues, the arbiter and the output stage,
       about 36% of its rows before any repair, against A0's 20%.
     - serious
     - The north-east slot holds the output side: update queues, arbiter,
       output stage, counters and the register interface. The strip keeps
       the crossbar and the buses within a budget at A0's density. The draft
       stays as the comparison at global route.
     - run T1: comparison at global route (same overflow, strip at 60.4%
       in the draft and 8.5% kept); T0's global route and detailed route
       in run T2
   * - TR2
     - With the counters away from the update pins, the counters' event
       register, which ``ECC_ERROR`` also reads, would be over 130 um from
       ``upd_ready``, whose path also drives the output stage's select.
     - serious
     - The output stage and the event register are held to a square at the
       output slot's south-east corner, beside the update pins on the east
       edge.
     - run T1 path table: every ``upd_ready`` load within 8.7 to 39.7 um of
       the pin; port-register arrival in T0's own checks (run T2)
   * - TR3
     - With ``rst_n`` on the north edge the farthest partition reset pin is
       at least 255 um away, and mirrored north-row lanes have their scan pins
       about 370 um from scan ports on the south edge, against shares of
       108.1 ps (reset) and 54.1 ps (scan).
     - serious
     - ``clk`` and ``rst_n`` enter on the west edge at the strip's height, and
       each chain's ports sit on the edge over its partition's scan pins. A
       path table from the D0 views replaces the plan's estimate, and the
       layout holds the lanes' reset paths to the share.
     - run T1 path table: reset 51.9 to 84.5 ps routed against 108.1 ps.
       Open: a ``scan_in`` path takes 58.4 ps against 54.1 ps, since its hold
       buffers are slow at SS. Flat timing in both modes passes (run T2)
   * - TR4
     - The floorplan checks held every top to a 2:1 outline, a north strip of
       23.7 um and R0 partitions, and walked channels by x, so T0 fails them.
     - serious
     - Both floorplan checks take a target set by level. T0's holds the
       outline within 200 x 372 um, two rows with the north row MX and the
       south row R0, channels within each row, and each port group on its
       edge. A0 to D1 keep their targets.
     - ``check_floorplan-srm_top_t0``, ``own_floorplan_t0`` and
       ``test_floorplan_t0`` (an R0 north row, a 201 um outline, pins on the
       wrong edges, a wide channel, one row), in T0's own checks
   * - TL1
     - The east and west margins left about 0.24 um of rows after the core
       margin and keep-out.
     - minor
     - The channels and margins beside the partitions hold no rows and carry
       no signal pin. The north and south bands keep four rows for the scan
       nets' repair (Derwent-SRM plan, section T0 outline).
     - ``own_floorplan_t0``; band densities in run T2
   * - TL2
     - Spares spread evenly would sit in the empty rows of the output slot.
     - minor
     - Spare groups follow the top's cell area after global placement, in
       20 um bins.
     - run T2: 21 groups, 2 in the strip and 19 in the output slot
   * - TL3
     - The shift mode could be timed at the functional period.
     - minor
     - Shift is timed at its own 10 ns period, as in the other steppings.
     - T0's sign-off and flat timing in the shift mode (run T2)
   * - TL4
     - The second chip's bump array is not known.
     - minor
     - T0's sign-off takes bumps at A0's pitch over its outline, and the
       integration notes say so.
     - ``signoff/srm_top_t0.toml`` power sources (``scripts/bump_sources``);
       Derwent-SRM integration notes, section T0 derivative
   * - RV15
     - Release 1.3's D0 top views read no partition view, and neither did
       B0's and C0's. A0's TT and FF top views read the partitions' SS views,
       so A0's FF clock-to-output at ``sack_ready`` was 446.7 ps where the FF
       views give 277.7 ps. Only D1's views were right.
     - serious
     - Every view session takes the partitions' views of its own corner, and
       the view scripts stop when a partition is timed by another corner's
       view or by none. Release 1.4 writes the views again; no layout
       changes.
     - ``test_view_corners`` (the FF session on SS views and on none must
       stop), in T0's own checks; hand-off of release 1.4 (run V5)
   * - RV16
     - Run X1's hand-made mutant with ``STATUS[2]`` inverted was stopped
       after 14 minutes of compiling and never run.
     - moderate
     - The mutant is a committed patch, run in the simulator against D1's
       bench. All 12 runs fail on it (``STATUS 00000085 after reset``), and
       the unchanged copy passes. The long compile did not recur, and its
       cause was not found, since its command and log were not kept.
     - ``test_d1_bench_mutant``
   * - RV17
     - The specification's reason for what a clearing write cut short by
       ``axi_rst_n`` does was loose.
     - minor
     - Derwent-SRM interface, section Resets, now gives the mechanism that
       run X1 found: the clear acts exactly when both of the write's
       transfers were taken at edges that sampled ``axi_rst_n`` high. Both
       outcomes stay allowed.
     - D0 bench patch ``clear_cut_short`` (reset_axi run)

Stepping E0
===========

Rows ER1 to ER3 and EL1 to EL5 come from a review of the plan for stepping
E0, every SRAM clock gated by its chip enable by ECO on the D0 partitions.
Rows RV18 and RV19 come from a reading of release 1.4. E0's runs are G1 (power
breakdown and trial), G2 (the ECO rounds) and G3 (sign-off of the four
configurations); V7 is release 1.5's run. E0's lane has since taken the write
queue and been laid out again (runs H1 and H2). Its gates come from the RTL,
each ahead of a leaf buffer at its macro's pin, so for the lane the rows'
fixes that name ECO cells are superseded, while its path tables, clock-slew
check and pulse check run as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - ER1
     - An ICGx1 at a macro's clock pin (about 27 fF) takes about 195 ps at SS
       with a 385 ps output slew, beyond the macro's characterised range, and
       its enable setup would need about 200 ps more slack than D0's chip
       enable had.
     - serious
     - Each gate is either an ICGx5 at the macro's pin, behind the macro's
       own leaf buffer, or an ICGx2 ahead of that buffer, chosen from the
       path table. The enable paths are tabulated at SS and FF in both
       modes, and the clock-slew check holds every SRAM clock pin at every
       corner.
     - run G1 (trial: gate delay, pin slew, enable slack); ``e0_timing``
       path tables; ``own_clock_slew``
   * - ER2
     - A 5 ps arrival rule at the macro pins needs changes to the frozen
       clock tree, so a frozen table that keeps ``clock_tree`` would fail,
       and it exceeds translation's +4.5 ps.
     - serious
     - No arrival rule. No level's setup at SS or hold at FF may fall below
       D0's. The partitions' frozen tables leave ``clock_tree`` out, and the
       clock-wiring comparison against D0 allows exactly each gate's input
       net and its macro's old clock net, and only the gated nets as new
       clock nets.
     - runs G2 and G3; ``e0_wiring``; ``test_e0_checks``
   * - ER3
     - A gate whose enable is stuck high changes no function, so no bench
       can kill it, and a test enable stuck low shows only in shift.
     - serious
     - Such a mutant, if drawn, is listed as equivalent. The pulse check
       counts each macro's clock pulses in the workload run of the final
       netlist against its enabled cycles, and checks that a shift run
       pulses every macro in every cycle.
     - ``own_sram_pulse``; ``test_e0_pulse`` (enable tied high, test enable
       tied low, both D0 netlists)
   * - EL1
     - Translation can save at most 4.5 mW, so the expected block figure is
       108 to 110 mW.
     - minor
     - Measured instead. The workload run holds translation's segment
       macros enabled in about 70% of its cycles, not 90%, since preload and
       drain are in it, so translation saves about 7.7 mW and the block is
       predicted at about 103.5 mW.
     - run G1
   * - EL2
     - The target must hold against both baselines, D1's 142.58 mW and T0's
       142.68 mW.
     - minor
     - Both tops carry a goal of ``power_mw`` at most 121.2.
     - ``srm_top_e0`` and ``srm_top_t0_e0`` goals; run G3
   * - EL3
     - The gated clock might not be priced at the enable's duty.
     - minor
     - A trial gated one lane macro and one translation macro before the
       others, and the sign-off's power check priced each at its duty.
     - run G1 (``make e0_trial-srm_lane``, ``e0_trial-srm_xlate``)
   * - EL4
     - The SRAMs are black boxes in the equivalence proofs and their clock
       input changes, so the proofs cannot show E0's function equal to D1's.
     - minor
     - That rests on the bench and the gate-level runs, and on the wrapper's
       argument: with its chip enable low a macro changes nothing. The
       integration notes say so.
     - sign-off ``bench``, ``gatesim``, ``equiv`` and ``rtl`` (against the
       E0 RTL); Derwent-SRM integration notes, section E0 stepping
   * - EL5
     - The ID stays 0x5352_4D03, so software cannot tell E0 from D1.
     - minor
     - No change. E0 changes no register, port behaviour or latency.
     - Derwent-SRM interface, section Power
   * - RV18
     - The README said the kit has no LVS deck, yet the sign-off's ``lvs``
       check runs and passes at every level.
     - minor
     - The README and the plan now say what it does on ASAP7: it holds each
       cell's layout to the library's, traces the GDS's metal and vias to
       every pin, supplies included, and checks that each n-well reaches a
       tap. It extracts no device.
     - README, Known weaknesses; Derwent-SRM plan, section Verification
   * - RV19
     - ``make signoff`` was one shell chain of about 45 lines with background
       jobs and a failure list kept by hand, and the release run took
       3 h 7 min before E0.
     - moderate
     - One make target a step with its real prerequisites, run as ``make -j2
       -k signoff``. Every run takes 7 cores, so at most two sign-off runs
       and about 15 threads run at once. A failing step stops only the steps
       that read its files, and the end lists every step that did not pass.
     - run V6 (not a release: stopped, and over the time target at the
       rate measured); run V7, release 1.5: the whole run in 4 h 2 min,
       within the target; make's order gives the chain of tops priority only
       in part (D1's top waited 37 minutes for a job)

Write queue in A0 to T0
=======================

Rows WQ1 to WQ5 come from a review of the plan to put the lane's write queue
into every stepping from A0 to T0 (Derwent-SRM plan, section Write queue in
A0 to T0), made against the specification, the plan and the first layout
and sign-off run of the write-queue lane. The runs are recorded as run Q1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - WQ1
     - The first write-queue lane put its update registers, behind the
       output clock gate, 18 to 24 ps after its registers' mean at SS
       (``lupd_data[17]`` at 197.7 ps against 174.2 ps). In A0's chip they
       reached 32.8 ps from the block's flat mean, over the 30 ps limit on
       port registers (A0's lane: 9.9 ps inside the lane).
     - serious
     - The lane's flow hangs every clock gate whose port registers' mean is
       more than 8 ps from the registers' mean on the ungated tree net that
       brings it nearest. The output gate's 97 registers moved from 190.5 to
       163.7 ps against 172.0 ps at the placed stage.
     - own clock-arrival check of every chip (``own_chip_queue``)
   * - WQ2
     - Mutants 2 and 93 in the queue's order bit survived the bench: no case
       queued one line twice while the bank's port was held by reads.
       Mutant 2 then reverses the entries, so a read of the line takes the
       older word and the bank keeps the older line.
     - serious
     - Bench case ``queued_line_cases`` in the latency run; it fails on
       mutant 2 with an update mismatch at cycle 3711, and on mutant 93.
     - latency run; the lane's mutant check in run Q1 lists no survivor in
       the write queue
   * - WQ3
     - The interface's opening named the lane rate as a feature of E0 alone.
     - minor
     - The opening now names only E0's SRAM clock gating; the rate holds for
       every stepping.
     - Derwent-SRM interface, opening and section Throughput and latency
   * - WQ4
     - B0's top configuration reads A0's translation run, timed at
       1219.5 ps, for its levels check, so no run of its own judges B0's
       translation at 1176.5 ps with the write-queue lane.
     - minor
     - B0's translation is A0's layout byte for byte, and its own B0 run
       (run E1) met 1176.5 ps; that run stands on the frozen check's known
       fault. Its timing at 1176.5 ps inside the chip is judged by the B0
       top's run on its views and by flat timing. Listed in the README.
     - ``srm_top_b0_queue``; own flat timing of chip B0
   * - WQ5
     - The integration notes gave the lane 28 spare groups spread over the
       rows, D0's figure, while the write-queue lane has 30 groups placed in
       20 um bins of its logic column.
     - minor
     - The notes now give the write-queue lane's spares for every stepping.
     - Derwent-SRM integration notes, section Spare gates
