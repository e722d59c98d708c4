Jannu-MBIST design review
=========================

The plan was reviewed before design work by working concrete cases through it
(area and pins against the floorplan, budgets across boundaries and corners,
clocks, power and the design's own hazards). Findings R1 to R11 come from the
review of the first plan. S1 to S5 come from the review of the revised design.
E1 to E5 come from the review of the plan for release 1.1, which holds the
outputs in test mode through an ECO of the released top (level
``jannu_mbist_eco1``). V1 to V5 come from the review of the plan for release
2.0, and W1 to W4 from that of release 2.1, each in its own section below.
Each fix is written into the Jannu-MBIST specification and the
Jannu-MBIST interface, and each row names the run or check that covers it.
Bench runs are named ``test=<name>``, on the top bench (``tb/jannu_mbist_tb.sv``)
and, where they apply, the partition bench (``tb/jannu_chan_tb.sv``).
``test=scan_hold`` is a run of the 1.1 top bench, the patched copy that the
ECO level builds.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With RL 20 and WL 8, a write two cycles after a read on one open row
       drives DQ while read data is still returning, so a correct engine needs
       about 18 cycles between the two and the rate target cannot be measured
       on a read-write element.
     - serious
     - The command generator enforces tCCD_S, tCCD_L, tRTW and tWTR_S/L. The
       rate is measured on a one-direction, bank-fast element with no fails,
       between same-direction column commands with no row command or refresh
       between them.
     - memory model checks on every run, ``test=workload``
       (``column_gap_cycles``), ``test=turnaround``
   * - R2
     - PRBS was refused on descending elements, so no standard March test
       could use it, and mixed orders or a per-beat advance gave false fails
       on a good memory.
     - serious
     - The PRBS state advances once per address, descending elements step
       back from a saved end state, and PRBS on butterfly or on a changed
       order, complement or range is an illegal instruction.
     - ``test=march_prbs``, ``test=illegal``
   * - R3
     - A channel in bypass kept echoing an old tag, so when it rejoined, its
       first element counted as done at once and the sequencer moved on while
       that channel was still running.
     - moderate
     - A partition that skips an element echoes its tag at once from the
       ck_qtr receiver, the echo resets to the sequencer's reset tag, and
       done needs the last read retired and the last record accepted. An
       engine that runs the element copies its tag only when its busy falls.
     - ``test=rejoin``, with its parts ``tag_skip_bypass`` and
       ``tag_skip_disabled``
   * - R4
     - DFI packs the 288 bits by phase, so a lane-major split put engine 0 on
       two beats of all 72 lanes and pseudo-channel 0's ECC lanes with
       pseudo-channel 1.
     - moderate
     - Phase-major packing (bit 72p + l) and one package function for the
       lane map, used by every unit and the model.
     - ``test=lanes``
   * - R5
     - A switch to test with a controller read outstanding gave the engine the
       controller's data as its first return, and a switch to bypass
       mid-element sent engine reads to the controller and left banks open.
     - serious
     - Each read's owner is queued at ``rddata_en``, a mode change waits for a
       quiet point, and a mode write while an engine is busy is refused.
     - ``test=mode_switch``
   * - R6
     - A reset of the core alone cleared the FIFO read pointer while the
       ck_cfg write pointer kept its value, so the endpoint replayed stale
       words, and a 2 ns reset could be missed by the 4 ns clock.
     - serious
     - Either reset clears both FIFOs on both sides, each side synchronizes the
       other's raw reset and waits to see it leave, a reader waits for the
       cleared pointer, and each reset lasts at least three ck_cfg cycles.
     - ``test=resets``, ``test=config``
   * - R7
     - At the PHY outputs about 217 ps remain from the mean clock, and with an
       RVT launch flop and two buffers a register that is 5 ps late fails,
       while FF hold allows only about 8 ps early.
     - serious
     - All DFI port registers within 15 ps of one mean at SS, strong buffers,
       LVT or SLVT on port registers and buffers, and the top's reference
       registers on a padded branch.
     - sign-off's port budgets and clocks check at both levels, and the
       port-register spread of each DFI edge over all four copies in
       ``make clock-targets`` (``flow/checks/clock_targets.tcl``)
   * - R8
     - 4 x 120 + 2 x 10 + 165 is 665 um, not 680, and over the die less the
       partitions the top came to 48 to 54%, so the floorplan check would fail
       at once.
     - serious
     - Die 665 x 136.08 um (504 rows), partitions 120 x 131.76 um (488 rows),
       top utilization taken over the column, 62.5%.
     - floorplan check (``scripts/check_floorplan.py``)
   * - R9
     - With 2 engines at 90,000 cells and 1 at 50,000, the nearest-to-68,000
       rule picks 1 and halves each pseudo-channel's rate. The partition's
       level also had only the top's bench.
     - serious
     - No change to the sizing rule, which the requirements set and whose
       half rate they accept at 1 (the rate target is per engine). The
       partition gets a bench of its own at its ports.
     - first synthesis cell counts at both settings, sign-off's bench check
       at the partition level with ``tb/jannu_chan_tb.sv``
   * - R10
     - About 430 ps of separate clock path per clock at 5% OCV puts 43 ps between a late
       ck_qtr sink and an early ck_dfi sink, leaving 17 ps of the 60 ps rule
       for any real difference.
     - serious
     - Latency is the midpoint of early and late arrival, each ck_half and
       ck_qtr sink is compared with its partition's mean ck_dfi latency, trees
       match within about 20 ps and partition trees are kept to about 250 ps.
     - the 60 ps rule per copy in ``make clock-targets`` on the flat block
   * - R11
     - The divider counter near the root is about 420 ps early against the
       sinks, which breaks the skew target and misses shift-mode hold at FF by
       about 190 ps.
     - moderate
     - The counter and the ck_dfi reset synchronizer sit on a branch padded to
       the common sink latency and still meet the gates' enable setup. No sink
       is excluded.
     - skew and insertion over every sink with no exclusion list in
       ``make clock-targets``, shift hold at FF in sign-off and in
       ``make flat-timing``
   * - S1
     - The quiet point for a mode change ignored controller writes still in
       flight, the controller's open banks and a refresh still running, so the
       engines could start on a busy memory.
     - serious
     - Into test, the data of accepted commands still passes and the engines
       wait for the drain D of the interface (section Mode changes), which
       keeps every bank rule from the controller's last accepted command, and
       start with PREA and tRP. Into bypass, the engines close every bank and
       wait tRP and tRFC.
     - ``test=mode_switch``, with the partition bench's parts
       ``handover_write``, ``handover_read`` and ``handover_rows``
   * - S2
     - Once the log was full, lane analysis had no records left to tell a TSV
       fault from a cell fault on the remaining lanes.
     - moderate
     - Sticky read-0-right and read-1-right bits per lane and stack ID in the
       fail map, which the classing rule uses first.
     - ``test=lanes``
   * - S3
     - An engine could report an element finished before its last write had
       been issued, when a refresh fell in the gap or the element had no
       reads.
     - serious
     - Finished means every command issued, the last write's data sent, the
       last read retired and the last record accepted.
     - ``test=turnaround``
   * - S4
     - The PRBS start rule gave false fails on the second of two descending
       elements, which started from the wrong saved state.
     - serious
     - Two saved states per lane, LOW for ascending and HIGH for descending
       elements, set by the first PRBS element of a sequence.
     - ``test=march_prbs``
   * - S5
     - A reset of one domain left half a packet on the other side of the
       endpoint, so the next header was taken as data.
     - serious
     - Either reset clears all packet and response state on both sides, and
       the first word after a reset is a header.
     - ``test=resets``
   * - E1
     - The holds act only while ``scan_mode`` is high, and when it falls the
       port registers still hold scan data, which clears only through the
       synchronous reset pipelines. With ``col[47:45]`` = 2 (WR) and
       ``wrdata_en[1]`` = 1 in the launch registers of ``u_chan2`` after the
       last shift, the PHY would see a WR with its write enable high as soon
       as ``scan_mode`` fell, and on up to five ck_dfi edges once ck_dfi
       started.
     - serious
     - An exit sequence: with ``scan_mode`` high and ``scan_en`` low, both
       resets are asserted for at least 5 scan_clk pulses, ``scan_mode`` falls
       with the resets still asserted, and only then do ck_dfi and ck_cfg
       start. It is given with its pulse count in the Jannu-MBIST interface,
       section Scan test mode, and in the integration notes.
     - ``test=scan_hold`` in RTL and in gate simulation from random states.
       The same run without the pulses must fail (a fault at
       ``jannu_mbist_eco1``)
   * - E2
     - A gate in series takes the held PHY outputs' setup margin. The released
       timing model put the worst PHY output at 606.3 ps and the held ones at
       592.4 to 593.2 ps, about 21 ps left at SS against the 441 ps budget,
       while an SLVT AND2 in series costs 19 to 24 ps derated and an RVT one
       28 to 36 ps.
     - serious
     - The held ports' slack is measured on the released top first and the
       gate is budgeted from it. It takes the place of a hold buffer where the
       path has one, and is otherwise an SLVT gate with a faster port buffer.
       The partition's budgets are not rewritten, and flat timing is the
       judge.
     - setup and hold of ``jannu_mbist_eco1`` in sign-off, flat timing, the
       timing model check and the die trial on the ECO layout, and the held
       ports' before-and-after table in the run record
   * - E3
     - ``scan_mode`` became a die-wide unbuffered net of about 1,400 um, 210
       to 270 fF with the gate pins, past the port buffer's 184 fF limit and
       past 320 ps of slew. The ECO rounds repair with the case ports held, so
       they would not have seen it.
     - serious
     - A buffered branch of ``scan_mode`` for each partition edge in the edge
       strips (10 branch drivers), and the ECO's electrical repair runs with
       the case lifted.
     - sign-off's electrical check at ``jannu_mbist_eco1``, and the slew and
       capacitance report with the case lifted in the ECO log
   * - E4
     - Narrowing the shift false path to the unheld DFI data and address bits
       left out ``cfg_out_data``, which is neither, is not held, shifts on
       scan_clk and has no shift budget, so sign-off's sdc check would fail.
     - moderate
     - ``cfg_out_data`` keeps its shift false path, with the stream rule as
       its reason (a word is taken only with ``cfg_out_valid``, which is held
       at 0).
     - ``signoff run signoff/jannu_mbist_eco1.toml --only
       sdc,constrained,exceptions``
   * - E5
     - No proof saw the holds. The project's equivalence holds ``scan_mode``
       at 0, where every gate reduces to its data input, so a netlist without
       the gates would pass. ``scan_out`` is an inserted port, which equivalence
       does not compare and the bench never read.
     - moderate
     - The ECO level's equivalence holds only ``scan_en``. The bench checks
       every held value while ``scan_mode`` is high and ``scan_out`` at 0 in
       every func cycle, so gate simulation checks the final netlist.
     - a fault at ``jannu_mbist_eco1`` that leaves one ``scan_out`` gate out
       of the ECO script, which must fail gate simulation

E1's exit count was given in the Jannu-MBIST interface as 4 scan_clk edges on
the ck_cfg side, with the FIFO pointers counted as a stage. The RTL clears
``cfg_in_ready`` and ``cfg_out_valid`` on the third edge, because both are
gated by the endpoint's active flag and not by the pointers. The interface now
gives 3 with the stages edge by edge, and the 5 pulses stand, set by the ck_dfi
side. The ck_cfg count appears in these places:

- the Jannu-MBIST interface, section Scan test mode, in the table of reset
  paths under Leaving test mode (now 3)
- the top bench's reset check (``tb/jannu_mbist_tb.sv``), which wants both
  handshakes low from the fourth falling ck_cfg edge in reset, and so allows
  the three rising edges
- ``make check-scan-exit`` (``tests/scan_exit``), which runs the exit on the
  RTL and wants the ck_cfg side clear on edge 3 and the ck_dfi side on edge 5

The integration notes and E1 give only the 5 pulses.

Release 2.0 plan
----------------

Release 2.0 folds the 1.1 holds into the RTL and the bench, and lays out both
levels again with spare cells. Its plan was reviewed in the same way, against
the 1.1 layouts and sign-off. The rows marked V are its findings, and the last
row is a note on the top's equivalence.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The flat target of +5 ps was set for every check, shift setup included.
       A lockup latch that borrows reads 0 ps of shift setup by construction
       (the 1.1 top signs off at 0 in shift at SS), so no layout could meet
       the target there.
     - serious
     - The +5 ps target applies to hold in both modes, to func setup and to
       shift setup at flop endpoints. At a lockup latch the time borrowed must
       stay at least 5 ps inside what the latch may borrow.
     - flat timing's report, with flop and latch endpoints of shift setup
       listed apart
   * - V2
     - The partition's 20 ps shift hold margin was to be dropped as a cover
       for the top's ck_qtr trunk, which reaches ``u_chan0`` 22.4 ps after its
       ck_dfi trunk at FF. The margin covers more than that: a copy in flat
       timing reads up to 6 ps worse hold than the partition alone, and
       routing takes about 7 ps, so without it flat shift hold at FF goes
       negative. Even with it the 1.1 layout reads +0.1 ps.
     - serious
     - The hold margins stay, sized for routing and the gap between flat and
       partition timing (about 13 ps) plus the 5 ps target. The
       specification derives the margin.
     - flat shift hold at FF of at least +5 ps on the 2.0 layout, and the
       derivation in the Jannu-MBIST specification
   * - V3
     - Spare flops have their clock pins tied, so the project's own checks
       fail on them: flat timing finds unclocked register pins and the layout
       check finds unconstrained endpoints.
     - serious
     - The placing stage writes the list of spares, and both checks exempt
       exactly the flops on it, with the reason. Release 2.1 found that the
       layout check's exemption never applied, because the group's tie holds
       every input of a spare flop at a constant and none is an endpoint, and
       removed it (Jannu-MBIST specification, Spare cells).
     - the spare check, which must fail with one spare group removed and
       with one exemption that names a flop that is not a spare
   * - V4
     - The plan gave the partition three shift clocks, one for each clock pin,
       to carry the offsets between the top's trunks. The partition's locked
       limits name a single clock in shift, ``scan_clk`` at 10 ns, and a
       locked file cannot be changed to fit.
     - serious
     - The partition keeps one ``scan_clk`` on all three pins in shift, and
       ck_dfi, ck_half and ck_qtr in func. The offsets between the pins go on
       the clock ports as source latency of each port
       (``set_clock_latency -source -clock``, early and late).
     - sign-off's sdc, constrained, exceptions and slack checks on the first
       2.0 partition layout
   * - V5
     - A square grid of spare groups at a pitch of 20 um puts the farthest
       point exactly 20 um from a group, which is the whole reach and leaves
       nothing for legalization. Covering 122.15 x 128.52 um that way takes 49
       groups.
     - moderate
     - A checkerboard lattice, at a pitch of 16 um in the partition and 24 um
       at the top, which leaves 4 and 6 um of the reach for legalization.
       That is about 40 groups in a partition.
     - the reach figure of the spare check on the final layouts
   * - note
     - The project's equivalence of the top held ``scan_mode`` at 0, where
       every hold gate reduces to its data input. After the fold its proof
       would not see the 74 outputs held in shift, and a netlist without the
       holds would pass.
     - moderate
     - The top's equivalence holds only ``scan_en``, and must refuse a
       netlist without the holds.
     - the top's equivalence selftest

Release 2.1 recovers the partition's area, which release 2.0.1 left at 69.9%
with hold padding, by stitching the chains by clock tree and putting the top's
trunk offsets on the partition's clocks. Its plan was reviewed in the same way,
against the 2.0.1 layouts and sign-off. The rows marked W are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A source latency on ck_dfi would be added to every input and output
       delay given against ck_dfi, and the budgets' reference register adds
       its whole arrival on top. The partition would see the PHY read data
       some 130 ps late before the tree and about 380 ps late after it, and
       the PHY outputs' setup too kind by as much.
     - serious
     - ck_dfi stays the reference and carries no source latency. Only ck_half
       and ck_qtr carry one, as an offset against ck_dfi at the same copy.
     - ``make port-compare``: one PHY read, one PHY write and one controller
       pin timed in the partition alone and flat, at SS and FF
   * - W2
     - Each round of the budget loop lays out both levels again, and the
       top's hold repair of the DFI port paths moves with it. One BUFx2 there
       is 13 to 15 ps at FF and 24 to 30 ps at SS, wider than the early side
       of a PHY output's window (about 8 ps), and the partition cannot add
       delay between its port register and its pin, so a guard band cannot
       cover the motion.
     - serious
     - The top's DFI port paths, from the port buffer to the partition pin,
       keep their buffer and wire only (``dont_touch`` from placement on),
       and any hold padding they need sits inside the partition. Each
       interface's budget carries a guard band for what extraction still
       moves.
     - ``make chan-budgets`` on the routed top: a round whose measurement lies
       inside the committed budgets and offsets at every pin, mode and corner
   * - W3
     - Taking each clock's least and greatest arrival over the four copies
       before the difference pairs ck_half's earliest arrival at one copy
       with ck_dfi's latest at another. The trunks to the outer copies cross
       the inner ones on unbuffered M6, which drifts about 8 ps from the
       inner trunks' cells at FF, where hold binds, and func hold padding
       grows.
     - moderate
     - Each copy's offset is taken against its own ck_dfi arrival, from the
       last cell that the trunks share, and only then the least and greatest
       over the copies.
     - the per-copy table in ``constraints/jannu_chan/clock_latency.tcl``, and
       flat func hold at FF of at least +5 ps
   * - W4
     - All 3,777 shift hold buffers of 2.0.1 are about 275 um^2 (BUFx2,
       0.0729 um^2), 1.75 points, and the links inside one tree still need
       some padding to reach +5 ps flat. Chains alone are likely to land
       near 68.9%, at the edge of the floorplan check, before any func
       padding that the new constraints add.
     - moderate
     - The specification budgets the partition's area by contributor (logic,
       spares, func and shift hold buffers by stage) with a target for the
       hold area. Hold repair may take the kit's hold buffers (HB cells),
       which give more delay per area, and a trial hold repair on the placed
       partition comes before both levels are laid out again.
     - ``make area-budget`` on the final partition, and the floorplan
       check's utilization on the final layout
