Release 2.3: the read rate and the refresh at the least tREFI, and one new layout
==================================================================================

Testing the top at its ports on release 2.2 confirmed its six mends and found two more
defects in the engine's command generator. Release 2.3 mends them, adds a test for each to
the partition's testbench, corrects the hand-over PREA's window in the interface, and lays
both levels out again. This record gives the tests, the new layout and the one flow change
that it needed, and the sign-off of that layout.

Defects, mends and tests
------------------------

Each test was run on the RTL of commit 34e0963 (release 2.2, before the mends) and on the
mended RTL, with ``ENGINES`` at 1 and at 2, in four-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 12 12

   * - defect
     - mend
     - test (run, part)
     - 34e0963, ENGINES 1 / 2
     - mended
   * - a bank-fast read element at RL 30 or 31, with the PHY's longest return, falls from
       gaps of 2 to gaps of 4 after some 45 reads
     - a read may take the tag queue's 32nd entry (b56b857): the credit allows 31 outstanding
       reads, where it allowed 30, so 32 reads span the 64 cycles of the read loop again
     - partition ``workload``, part ``long_read_latency`` (RL 29 to 31, w0 r0 w1 r1 over 16
       banks, every burst returned 16 cycles late)
     - fail / fail
     - pass / pass
   * - at the least tREFI with a long tRC, an element with refresh loses every access to the
       refresh and never finishes
     - an ACT goes only if tRCD from it ends by the next due point (0078039), so no ACT is
       closed unused for want of tRCD and its tRC no longer holds the next one past its room
     - partition ``mode_abandon``, part ``least_refresh_interval`` (seven cases at
       ``max(19, tRFC + tRP + tRCD + 2)``, each to finish within a bound from the REF bound)
     - fail / fail
     - pass / pass

The failing lines on 34e0963::

    RL 31, ascending r0: pc 0 longest column gap 4 over 144 pairs, expected 2 over at least 144
    base: tREFI 19, not done in 14832 cycles, 246 REFs on pc 0

On 34e0963 the first gap of 4 came after 46 reads, at RL 30 and 31, and RL 29 passed. Of
the seven refresh cases, three never finished (the case of the report, tRFC 40 with tRC 72,
and a box of 2 x 8 x 4 over two stack IDs); the others finished, one of them 2.7 times
slower, and the bound is not tight enough to fail that one. With the mends the read gaps
are 2 at RL + R = 47 and 4 at 48, for R of 1, 8 and 16 (34e0963: 4 and 6). The other runs
of the partition bench pass at both settings, and ``make bench-engines2`` passes its 23
runs. The tests were written from the interface and the specification, which now state the
mended behaviour (3d8ca01), and the specification's read-loop paragraph gives the new
credit (d657ddc).

The interface's window of the hand-over PREA, ``P + D + 16`` to ``P + D + 19``, was the
window before release 2.2's launch delay; it is ``P + D + 18`` to ``P + D + 21`` (bda165b).
The hand-over parts of the partition bench, with a print added in a scratch copy, gave
offsets of 18, 20 and 21 from ``P + D``. No run checks the latest cycle, which the
specification lists.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 12 12 22

   * - layout
     - sources
     - change
     - flow setup SS, partition / top
     - flat setup SS / hold FF
     - what it showed
   * - 1
     - d657ddc
     - the mended RTL
     - +14.5 / +6.3
     - **-1.2** / +11.2
     - flat setup fails at ``ch0_phy_dfi_wrdata_en[1]``, behind two BUFx2 hold buffers of
       30 ps each at SS, with 36 ps of flat hold to spare at FF
   * - 2
     - 995eab3
     - the top's ECO rounds 5 and 6 take surplus hold buffers off the PHY outputs
     - +14.5 / +6.3
     - +6.7 / +5.8
     - every bar of flat timing passes; 536 buffers came off, the router is clean

The partition's layout is the same in both. Its worst path in the flow is ``rst_n`` into
the reset pipe at +14.5 ps, where release 2.2's was +0.4 ps. The first top read flat setup
at SS of -1.2 ps, worse than release 2.2's +0.1 ps, on channel 0's PHY outputs::

    -1.152 u_chan0/u_write_path.phy_dfi_wrdata_en[1]$_SDFF_PP0_/QN -> ch0_phy_dfi_wrdata_en[1]
     0.925 u_chan0/u_write_path.phy_dfi_col[47]$_SDFF_PP0_/QN -> ch0_phy_dfi_col[47]
     1.981 u_chan0/u_write_path.phy_dfi_row[47]$_SDFF_PP0_/QN -> ch0_phy_dfi_row[47]
     2.710 u_chan0/u_write_path.phy_dfi_col[36]$_DFF_P_/QN -> ch0_phy_dfi_col[36]

Each of these paths carries two hold buffers of the top between the partition pin and the
port buffer, 60 to 80 ps at SS, while flat timing gave the same outputs 33 to 36 ps of
hold at FF. The top's flow saw them with +58 ps of setup, because it times the port
budgets as sign-off does (the reference's late arrival for setup), and flat timing takes the
capture side, as OpenSTA does. So no ECO round of the flow saw a miss. The hold buffers came
from the tree and route stages, which pad with margins and estimated wires; on the routed
layout they were surplus.

Two ECO rounds of the top now take that surplus out (995eab3, specification section Release
2.1, The budget loop). Round 5, at SS, writes each PHY output's setup slack, and round 6,
at FF, takes hold buffers off every output under 25 ps of setup while its hold keeps 3 ps,
and routes the joined nets with every other cell locked. Both rounds time the budgets as
flat timing does. Compared port by port on layout 1, that session read setup 1.9 to 16.7
ps above flat timing and hold 2.6 to 13.6 ps below it (13.1 ps on channel 0, 3.3 to
6.6 ps on the others), which sets the two bounds. A buffer that drives a port buffer can
only come off with the port buffer's ``dont_touch`` released, which the round does for the
removal alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - flat timing
     - layout 1
     - layout 2
   * - func setup SS / FF
     - **-1.2** / +79.0
     - +6.7 / +81.8
   * - func hold SS / FF
     - +21.5 / +11.2
     - +21.5 / +5.8
   * - PHY outputs, setup SS (op, enables)
     - +0.9 / **-1.2**
     - +15.5 / +16.0
   * - PHY outputs, hold FF (op, enables)
     - +14.6 / +11.4
     - +8.2 / +8.6
   * - shift hold SS / FF
     - +27.4 / +12.3
     - +27.4 / +12.3

The die trial from the hand-off folder passes its 36 groups (channel 0's PHY outputs at SS:
+7.6 ps of setup at the block's pins, where release 2.2 read -0.1 ps), and the timing model
lies within 5.0 ps of flat timing on all 72 rows.

Measurement of the budget loop
------------------------------

``make chan-budgets`` on layout 2 (its files were put back afterwards) measured outside the
committed files at phy_in's greatest (478.5 ps against 464.7), the PHY outputs' greatest
(561.6 against 544.2), mc_in's greatest (308.5 against 297.0), mc_out's least and greatest
(11.4 and 372.1 against 12.3 and 356.0), and six clock offsets, by up to 8.3 ps (ck_half's
late offset at TT, 31.8 against 23.5). The loop stays open.

Record run
----------

Three record runs were started on this layout. The first two, on 995eab3 and 2358a5a, were
stopped: the first before the views of the new layout were committed, which its rebuilt
check would have failed, and the second once its faults check had shown why the damaged
timing model fault's clean run fails in sign-off's copy of the project. The model check
now prints the end of the log of a session that leaves no report (cbec987), and the two
flat sessions ended::

    [ERROR STA-1640] cannot read build/parasitics/jannu_mbist/parasitics/SS.spef: No such file or directory (os error 2)

Sign-off's copy leaves out the parasitics folders of its own runs, though the fault lists
the files. The check now reads the copies that ``make handoff`` keeps in ``build/handoff``,
which the fault lists instead (7ebbeb7), and ``signoff/pending`` drops the fault's row.
That run's clone also lay where sign-off finds no lock folder beside it, so its lock check
was not applicable; the run that stands was made from a clone beside it.

A clean clone of commit 3c4f29f, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` in 97 minutes, alone. Its layouts are byte-equal to layout 2::

    SIGNOFF PASS jannu_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jannu_mbist: 31 passed; not applicable: frozen, antenna, record

Every check of the project's own passed: both layout checks, both equivalence proofs, flat
timing in both modes at SS and FF (74 checks), the clock targets, the SLVT share, the scan
flush of both levels, the timing model (72 rows within 5.0 ps of flat timing), the die trial
(36 groups), the hand-off SDCs (154 rows, largest difference 0.000 ps), the floorplan checks
(69.0% in the partition, 62.0% in the column), the spare checks, the area budget, the port
comparison and the mutant tests, with each selftest failing its bad input. The mutant draw
of the new RTL leaves five survivors in the partition (8, 14, 93, 98, 101), where release
2.2's left seven, and the same five at the top; all are answered by ``make mutant-tests`` or
the specification as before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 2.2 (r21)
     - 2.3 (this record)
   * - partition synthesized cells
     - 59,199
     - 59,677
   * - partition utilization
     - 68.8%
     - 69.0%
   * - partition hold buffers
     - 4,383
     - 4,703 (317.1 um2)
   * - top hold buffers
     - 4,016
     - 4,281
   * - partition setup at SS (sign-off)
     - +0.4 ps
     - +13.2 ps
   * - top setup at SS (sign-off)
     - +14.7 ps
     - +10.1 ps
   * - partition / top hold at FF (sign-off, func)
     - +7.1 / +15.1 ps
     - +6.4 / +11.2 ps
   * - flat func setup SS / FF
     - **+0.1** / +77.0
     - +6.7 / +81.8
   * - flat func hold SS / FF
     - +26.8 / +11.9
     - +21.5 / +5.8
   * - flat shift hold SS / FF
     - +29.9 / +12.1
     - +27.4 / +12.3
   * - die trial, channel 0 PHY outputs, setup SS
     - **-0.1** ps
     - +7.6 ps
   * - 60 ps rule, worst copy
     - 33.0 ps
     - 23.6 ps
   * - partition power at TT
     - 46.99 mW
     - 46.30 mW

The top's drop counts each partition at 46.99 mW, release 2.2's figure, 0.7 mW over what
the partition now draws. Not run: the release run (``--release``). CI on a clean clone of
94ac11b, which records the run, with an empty HOME passed in 23.9 minutes, alone; a first
try ended 15 minutes in with no result and no error in its log, after being started
without detaching it from its shell, and was run again detached.
