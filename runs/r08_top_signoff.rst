Top whole sign-off and flat timing
==================================

The top was rebuilt on the views of the signed-off partition (run record r06, second run
at commit 97a4f20) and went through its first whole ``signoff run
signoff/jannu_mbist.toml --record`` (``build/signoff/jannu_mbist``), with the project's flat
timing, clock-target, SLVT and scan-flush checks beside it. The fixes that followed were
judged by ``--only`` runs.

First whole run
---------------

Twenty-three checks passed, among them slack (36 items), clocks, electrical, sdc,
constrained, exceptions, bench, coverage, gatesim, lvs, drc, routing, power and levels.
The failures and what followed:

- rtl and equiv stopped on an ``[[inserted]]`` entry that named the partitions' scan_in
  pins as ports. The chains are led through those pins while the RTL ties them low, so
  the comparison now holds ``jannu_chan/scan_in`` at 0, which the partition's own rtl and
  equiv checks show to be unread while scan_en is low. ``--only equiv`` then passed.
- structure: the 40 lockup latches of the top's chains are now listed under ``[[allow]]``.
- crossings: the configuration endpoint's crossings (Gray pointers, both resets, the two
  FIFOs' storage) had no entries. They are listed with their schemes, and
  ``--only crossings`` passed.
- ir: VSS 2.40% against 2%, at the middle row of ``u_chan0``. The 1.152 um M6 pair of r07
  had broken M6's 0.64 um width limit and was split into three pairs of 0.576 um straps
  (2.03%), and the M8 and M9 straps were widened from 1.6 to 1.9 um (VDD 1.03%, VSS
  1.88%). Halving the M7 pitch instead had also passed the drop, but took routing from
  the reset nets to the outer partitions and failed setup by 41 ps, so it was dropped.
- slack failed at first on the scan links from each partition's last lockup latch into
  the top's (-36 ps at SS in func); those are now bounded, not timed at the clock relation.
- mutants: 18 of 30 drawn mutants caught at first (60%, at least 85%), then 24 of 30 with
  sharper top-bench checks (high rows, the CLEAR decode, lane analysis on a later pass,
  write-to-read in every bank group, a stuck-at-1 map bit, maps after CLEAR, the hand-over
  time of a mode switch). The six left are a lost reset of one delay-line stage (twice), a
  status decode that no legal access reaches, an always-on clock gate, one synchronizer
  stage fewer and the ck_qtr phase, none visible at the ports within the interface.
  Before the first figure, the check had stopped because the RTL as its front end writes it back failed test=lanes:
  two variable part-select writes in lane analysis came back at a negative offset, which
  the simulator misread. The writes now decode constant indices, and the baseline passes.

Flat timing
-----------

Flat timing reads both levels' netlists with every copy's own SPEF, one session per mode
and corner. The scan links and the top's lockup latches are bounded in func by one ck_dfi
period, with hold cut, instead of being timed at the clock relation. That took func setup
from -33.6 ps (a partition lockup latch into a top lockup latch) to +3.1 ps. The
partition's shift hold margin went to 20 ps, which took flat shift hold at FF from -6.4 ps
to +3.6 ps.

=================================  ======================  ======================
figure                             before                  after
=================================  ======================  ======================
flat setup, func, SS               -33.6 ps                +6.1 ps
flat hold, shift, FF               -6.4 ps                 +2.0 ps
flat hold, func, FF                -6.4 ps                 -6.0 ps
skew ck_dfi, ck_half, ck_qtr       29.1, 18.1, 58.9 ps     28.5, 13.7, 49.0 ps
insertion ck_dfi, ck_half, ck_qtr  453.3, 447.0, 455.2 ps  453.0, 446.7, 462.5 ps
60 ps rule, worst copy             15.8 ps                 9.0 ps
DFI port registers, north, south   6.8, 6.2 ps             7.0, 5.5 ps
SLVT, partition, top, block        3.0, 14.7, 4.5%         2.5, 15.1, 4.1%
=================================  ======================  ======================

The "after" column is the final layout of commit a547e9f. The func hold miss at FF lies at
the PHY outputs of ``u_chan2``. The SDC's helper picks the port-budget reference register
over every register of the flat block (272.1 ps), while the specification and sign-off
count from the top's own nine ck_dfi registers (261.2 ps). Counted from those, the same
paths keep about 5 ps. The miss stays listed in ``signoff/pending``.

Final whole run
---------------

The second whole run, on commit a547e9f's layout with the final bench, is in
``build/signoff/jannu_mbist`` and ``runs/signoff.csv``. Its figures:

===============================  ==================================
figure                           final run
===============================  ==================================
setup, func, SS                  +26.2 ps (shift 0, latch borrowing)
hold, func and shift, FF         +13.1 ps, +18.7 ps
clock skew, port skew            44.0 ps, 17.2 ps
clock slew at TT                 28.5 ps
static drop                      1.03% VDD, 1.88% VSS (estimate)
power at TT                      229.2 mW (estimate)
router, DRC, LVS                 0, 0, pass
mutants, all and control         25 of 30, 16 of 20
die                              626.13 x 136.08 um
===============================  ==================================

Twenty-seven checks passed. Mutants stay open at 25 of 30 (26 needed); the five left are
the ones named above less the hand-over time, which the last batch caught. Coverage had
failed in that run: the new mode-switch check tried four MODE write offsets to catch a
read in flight, and none landed in the coverage build, whose packet timing differs. With
ten offsets, ``--only coverage`` passed (97.3% of lines, 94.6% of branches). The drop and
power figures rest on the partitions' own power and fakeram's typical view, so both are
estimates.

