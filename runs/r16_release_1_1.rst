Release 1.1: the ECO level from a clean checkout
================================================

Release 1.1 is the first functional ECO of the block, level ``jannu_mbist_eco1``: the held
outputs of run record r15, on the routed top of release 1.0.

Record of the new level
-----------------------

A fresh clone of commit 7a5cb47 with an empty build folder built both levels and the ECO, ran
the partition's sign-off (for the ECO level's levels check) and then the ECO level's whole
sign-off with ``--record``, which wrote its 15 figures into ``runs/signoff.csv`` (commit
4650049)::

    PASS  frozen       7 of 7 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 419 s
    PASS  mutants      2 of 2 items passed, 1714 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 922 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jannu_mbist_eco1: 32 passed; not applicable: antenna, record

Release run
-----------

A fresh clone of commit 324911a with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``. The record commit 4650049, which changes
``runs/signoff.csv`` alone, was pulled into the clone before the ECO level's run began, so
the checkout ended clean at 4650049.

::

    SIGNOFF PASS jannu_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jannu_mbist: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS jannu_mbist_eco1: 33 passed; not applicable: antenna

The released top's rebuilt check is not applicable now, because the hand-off and its views
come from the ECO level, whose run compares them (16 of 16) and its record (15 figures).

The layouts of all three levels are those of the record run, byte for byte in DEF and netlist.

Figures
-------

==================================  ==================  ==================  ==================
figure                              jannu_chan          jannu_mbist         jannu_mbist_eco1
==================================  ==================  ==================  ==================
setup func SS / FF                  +26.0 / +67.4 ps    +11.2 / +118.9 ps   +11.2 / +118.9 ps
hold func SS / FF                   +31.3 / +15.8 ps    +42.3 / +15.5 ps    +42.3 / +15.5 ps
setup shift SS                      +2441.8 ps          0 (latches borrow)  0 (latches borrow)
hold shift SS / FF                  +24.8 / +12.9 ps    +29.5 / +3.4 ps     +30.7 / +3.9 ps
clock skew, port skew               30.2, 23.2 ps       28.1, 20.9 ps       28.4, 20.9 ps
static drop (worst rail)            0.42%               1.68%               1.68%
power at TT                         45.72 mW            233.4 mW            233.4 mW
coverage lines / branches           100% / 99.7%        97.3% / 94.8%       97.4% / 95.0%
mutants, control mutants            26/30, 17/20        26/30, 17/20        26/30, 17/20
cells added, removed                n/a                 n/a                 112, 64
cells moved, resized, nets rerouted n/a                 n/a                 0, 0, 196
==================================  ==================  ==================  ==================

Flat timing of the ECO layout: setup func SS +2.8 ps, FF +103.4 ps; hold func SS +26.0 ps,
FF +5.1 ps; hold shift SS +20.1 ps, FF +0.1 ps. Clock targets as in 1.0 (skew at most
51.0 ps, insertion at most 462.6 ps, the 60 ps rule at most 17.1 ps, DFI port registers
within 8.8 ps). SLVT 15.0% at the top, 4.4% over the block. The timing model agrees with
flat timing of the ECO layout on 72 rows within 5 ps, the die trial passes 36 groups, and the
hand-off SDCs agree with the project's within 0.000 ps over 152 rows.

Held outputs
------------

Flat timing of the ECO layout, worst of each group over the four channels, against the
released top (``make flat-timing``):

==============  ======================  ======================
group           func setup SS (ps)      func hold FF (ps)
==============  ======================  ======================
PHY ops         24.0 -> 33.7            10.0 -> 7.2
PHY enables     24.1 -> 33.5            11.0 -> 8.2
MC valids       192.7 -> 146.7          38.2 -> 52.0
cfg handshake   1570.9 -> 1546.0        69.2 -> 81.2
==============  ======================  ======================

In shift the case on scan_mode makes the 74 held outputs constant 0, and the scan flush of
the ECO netlist saw them at 0 in both phases of all 38,129 shift cycles; its chains equal the
released top's. In func ``scan_out`` is constant 0.

Thin margins
------------

=====================================  ===========  ===========
flat margin                            1.0          1.1
=====================================  ===========  ===========
shift hold at FF, chain link u_chan0   +0.109 ps    +0.109 ps
func setup at SS, ch3 PHY input        +2.810 ps    +2.810 ps
=====================================  ===========  ===========

The ECO touches neither path. The first rests on the top's ck_qtr trunk reaching ``u_chan0``
22 ps after its ck_dfi trunk at FF in shift, the second on the top's 71 ps of hold buffers on
that input (run record r14).

Not checked
-----------

The top bench's twelve runs took 44 s, over the 40 s that sign-off's bench guidance gives;
sign-off notes it and does not fail. The README's picture is of the released top, from which
the ECO differs by 112 cells.
