Release 2.2: RTL defects seen at the ports, and one new layout
==============================================================

Testing the top at its ports against the interface found six RTL defects, three of which
lose or corrupt memory test work. Release 2.2 mends them, adds a test for each to the
project's testbenches, and lays both levels out again. This record gives the tests and what
they showed before and after the mends, the layouts on the way to the one that stands, and
that layout's sign-off.

Defects, mends and tests
------------------------

Each test was run on the RTL of commit 89a5b8a (the last before the mends) and on the
mended RTL, with ``ENGINES`` at 1 (the design's setting) and at 2 (``make
bench-engines2``), in four-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 12 12

   * - defect
     - mend
     - test (run, part)
     - 89a5b8a, ENGINES 1 / 2
     - mended
   * - a channel that copied an odd number of tags signals its next element done at once
     - a running engine's done tag is taken only when its busy falls
     - top ``rejoin``, parts ``tag_skip_bypass`` and ``tag_skip_disabled``
     - fail / fail
     - pass / pass
   * - an engine disabled during an element with refresh stops refreshing
     - the live enable acts only between elements; a running pass keeps its own refresh
       setting
     - partition ``mode_abandon``, part ``disable_refresh``
     - fail / fail
     - pass / pass
   * - CLEAR[3] (and PRBS_SEED) during a PRBS element acts at once
     - the control half decides the start state when the element starts, and a clear only
       clears its flag; the seed is taken with the element
     - top ``march_prbs``, parts ``prbs_clear_pass`` and ``prbs_clear_chain``
     - fail / fail (``prbs_clear_pass`` passes at 2, as its case needs one engine)
     - pass / pass
   * - the hand-over into test breaks tWR, tRTP and other bank rules of the controller's
       last commands
     - the drain D keeps every bank rule from the last accepted command as if it were a WR,
       an RD, an ACT and a REF at once
     - partition ``mode_switch``, parts ``handover_write``, ``handover_read`` and
       ``handover_rows``
     - fail / fail
     - pass / pass
   * - wrdata_en off by 32 cycles for WL outside 4 to 35, rddata_en late for RL below 2
     - a launch delay of one ck_half cycle, a 32-entry write data queue with a due time per
       write, and a 256-stage read enable line; the command generator holds back a column
       command while 30 entries are outstanding
     - partition ``turnaround``, part ``latency_range`` (WL 0 to 255, RL 0 to 255)
     - fail / fail
     - pass / pass
   * - the configuration endpoint answers log and LANE_CLASS reads during lane analysis, and
       0x180 to 0x1ff as LANE_CLASS
     - the log is busy while the sequencer or lane analysis runs, LANE_CLASS while lane
       analysis runs, and bit 7 of a LANE_CLASS address is checked
     - top ``config``, part ``cfg_codes``
     - fail / fail
     - pass / pass

Some of the failing lines on 89a5b8a (four-state simulation, ENGINES 1)::

    channel 2 STATUS 00000005 (busy 1): done tags 0 while element 0 of tag 0 has 125 accesses to go
    pc0 memory cycle 1041: refresh: no REF for 101 cycles, tREFI 24 ck_half and the REF bound allow 100
    channel 3 pc 1: 32 of 32 addresses hold other data than the model's PRBS beats
    tWR: PREA 18 cycles after the last write data cycle of bank 0, tWR 13 asks 26
    tRTP: PREA 48 cycles after RD of bank 0, tRTP 119 asks 238
    WL 0: wrdata_en low in the first data cycle of the WR in cycle 242
    READ of 000100 while lane analysis runs answered code 0 (OK) with 1 data words; the map and code table give code 2 (busy) with 0

The partition bench's ``config`` run already failed at ENGINES 2 on 89a5b8a ("busy 10
after done"), from the first defect; nothing ran the benches at 2 before ``make
bench-engines2``. The tests were first written as ten runs of their own, and sign-off's
design check refuses more than 12 runs a bench, so they were folded into the runs of their
subject as parts that each start from a reset. The top bench's runs take 61 s in
sign-off's simulator, over the 40 s it asks for, which only slows its gate simulation and
mutant checks.

The mends cost the partition 599 synthesized cells (59,199 against the 58,600 recorded
for 2.0.1) and
leave the read rate full while RL plus the PHY's return is at most 45 cycles (47 before,
one ck_half cycle of launch delay more), and the write rate full while WL is at most 54.
The workload run gives gaps of 2 cycles at those limits and of 4 one cycle past them.

Mutant draw
-----------

The new RTL gives sign-off's mutant check a new draw. Both levels pass its bars, with
seven survivors in the partition and five at the top. ``make mutant-tests`` now answers
that draw: six are caught by runs of the mutant benches (one new run, ``column_rate``,
catches partition survivor 25, a column gap of 4), four are argued in the specification to
change no output, and partition survivors 8 and 98 stay open. The old draw's patches that
no longer apply (the write data delay line of top survivors 10 and 109) are retired.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 14 36 11 11 22

   * - layout
     - sources
     - change
     - partition func SS (flow)
     - top func SS (flow)
     - what it showed
   * - 1
     - b9e78bd
     - the mended RTL
     - +33.8
     - +10.1
     - partition sign-off: rst_n has no port buffer (electrical), scan_in into
       ``u_reset_pipe.half_q/SI`` is an unbounded crossing (constrained); flat setup at SS
       -1.9 ps on u_chan3's PHY outputs
   * - 2
     - 2e81237
     - the net from every buffered input to its port buffer kept from placement
     - +11.8
     - -9.5
     - the DFI read inputs' port buffers became the slow hold cells (255 of 288 HB2xp67
       against 122), and the top's sign-off missed by 5.9 ps at the PHY read inputs
   * - 3
     - 0b102cc
     - as 2 for the column-facing inputs only, and scan_in bounded
     - +3.4
     - -17.6
     - the partition's view moved its setup at ``phy_dfi_rddata[68]`` by 55 ps (-136 to
       -81 ps)
   * - 4
     - trial
     - rst_n's buffer put back in the last ECO round, scan_in bounded
     - -27.5
     - -34.7
     - the bound on scan_in, read before the tree, changed the tree stage, and everything
       after it
   * - 5
     - trial
     - rst_n's buffer put back in the last ECO round, scan_in as in 1
     - +0.2
     - +2.3
     - the layouts through detailed routing are those of layout 1
   * - 6
     - 4779178
     - as 5, with scan_in bounded in sessions that start after the tree
     - +0.2
     - +10.8
     - layouts through detailed routing equal to layout 1; sign-off's slack and
       electrical checks pass at both levels

Two findings decided the layout that stands. First, the partition's PHY read window
moves by tens of picoseconds between layouts that differ in small ways, because the hold
padding of the PHY read inputs (phy_in's least budget) lands in the port buffer and a few
hold cells after it: alone, the partition read +91.8 ps of setup at
``capture_data[87]`` in layout 1 and +19.6 ps on layout 4's routes, and the top read
+10.1 ps and -34.7 ps. The loop between the top and the partition's budgets (``signoff/pending``)
is what should hold this window, and it does not converge. Second, the tree builder spends
skew on the slack that it sees, so a bound on scan_in, which no flop captures in func,
steered it when it was read before the tree. The bound now applies where the tree is built
before the constraints are read: in sign-off, the views and the routed stages. The rst_n
buffer, which timing repair took out at placement, goes back in the last ECO round with
every other cell locked, and its two nets route clean.

Measurement of the budget loop
------------------------------

``make chan-budgets`` on layout 1 (the same layouts through detailed routing as the one
that stands; its files were put back afterwards) measured outside the committed files at
the PHY outputs' greatest (565.3 ps against 544.2, three hold buffers of the top on
u_chan3's PHY outputs), rst_n's greatest (419.1 against 396.2), mc_out's greatest (363.2
against 356.0), phy_in's greatest (466.1 against 464.7) and ck_qtr's late offset at SS
(37.6 against 34.9). Flat func hold at FF, which 2.1 missed at +3.6 ps, reads +10.4 ps.

Record runs
-----------

A clean clone of commit 4779178 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` in 86 minutes, with CI's run on the same commit beside it for its
first 27 minutes. The partition gave SIGNOFF PASS (27 checks). The top failed three::

    FAIL  rebuilt      0 of 16 items passed
          fail views/jannu_mbist_func_ss.sdc: differs from build/handoff/views/jannu_mbist_func_ss.sdc
    FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_7_top (ck_cfg) to u_chan0.scan_in[7] (ck_dfi)
    ERROR faults       4 of 5 items passed
          error damaged_timing_model: the command fails without the fault

The committed views were those of release 2.1's layouts, and are now those of this run
(``make views``). The crossing is a scan link that the chains stitched by clock tree
brought: the top's last segment of chain 7 ends on the ck_cfg tree and hands its bit through
a lockup latch to ``u_chan0``'s chain on ck_dfi; it is listed with its reason. The fault's
clean run failed in both flat sessions of the model check in sign-off's copy of the project;
the same command on a copy holding exactly the files that the fault lists passed (72 rows
within 5 ps), as did the check itself in the run's own scripts. Of the project's checks,
flat timing failed on setup at SS (+0.1 ps against +5 ps), the die trial on setup at SS at
channel 0's PHY outputs (-0.1 ps at the block's pins), and the hand-off SDC selftest
stopped, since release 2.1, on the partition's shift SDC, which sources the budget file:
its copy is now written with that file and passes on this run's build. Every other check
passed, among them both layout checks, both equivalence proofs, the scan flush, the timing
model (72 rows within 5.0 ps of flat timing), the hand-off SDCs (154 rows, largest
difference 0.000 ps), the floorplan and spare checks and the mutant tests.

With the views committed and the crossing listed, a clean clone of commit 21791f7 ran
``make signoff SIGNOFF_FLAGS=--record`` again in 76 minutes, with nothing else beside it
after its first minutes. Its layouts,
views and figures are byte-equal to the first run's (``runs/signoff.csv`` identical). The
partition gave SIGNOFF PASS (27 checks), and the top passed 30 checks and failed one::

    SIGNOFF PASS jannu_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    ERROR faults       4 of 5 items passed, 1034 s
          error damaged_timing_model: the command fails without the fault
    SIGNOFF FAIL jannu_mbist (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, record

The fault's clean run failed as in the first run, in the two flat sessions, and it is now
listed in ``signoff/pending`` with that evidence. Sign-off's copy keeps no session log, and
a clean and a damaged run that shared the copy's ``build/handoff/timing_model``, which each
run empties first, would explain it, but that was not shown. The project's checks came out
as in the first run: flat timing, the die trial and the hand-off SDC selftest (mended after
this run, in 01a18a9) failed, and every other check passed. CI on a clean clone of 4779178 with an empty HOME passed in 26.5
minutes, beside the first record run, and on a clean clone of 943e429, which records the run,
in 19.3 minutes, alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 2.0.1 (r19)
     - 2.1 layouts (r20)
     - 2.2 (this record)
   * - partition utilization
     - 69.9%
     - 68.0%
     - 68.8%
   * - partition hold buffers
     - 7,653
     - 4,363
     - 4,383 (297.6 um2)
   * - partition setup at SS (sign-off)
     - +30.1 ps
     - not run
     - +0.4 ps (rst_n into the reset pipe)
   * - top setup at SS (sign-off)
     - +37.6 ps
     - not run
     - +14.7 ps
   * - flat func setup SS / FF
     - +16.0 / +95.6
     - +10.0 / +81.2
     - **+0.1** / +77.0
   * - flat func hold SS / FF
     - +25.5 / +10.8
     - +12.3 / **+3.6**
     - +26.8 / +11.9
   * - flat shift hold SS / FF
     - +42.4 / +9.0
     - +30.3 / +12.6
     - +29.9 / +12.1
   * - 60 ps rule, worst copy
     - 22.3 ps
     - 26.1 ps
     - 33.0 ps
   * - partition power at TT
     - 46.23 mW
     - not run
     - 46.99 mW

Not run: the release run (``--release``), because items stay open. The top's drop still
counts each partition at 46.23 mW, 0.8 mW under what the partition now draws.
