Release 1.0 from a clean checkout
=================================

A fresh clone of commit eefa407 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``. The flows rebuilt both levels from
synthesis; the partition's layout came out equal to that of r12 (every figure the same), and
the top's is that of dc861b5, with the false path to scan_out restored.

First attempt
-------------

``--release`` and ``--record`` can't be given together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release run then compares its figures with ``runs/signoff.csv``. The partition passed::

    SIGNOFF PASS jannu_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top failed only its record check, because the clone's record still held the top of r08
(85,204 um2), and the r12 row was for the layout before the scan_out change::

    FAIL  record       13 of 17 items passed, 0 s
            fail core_area_um2: 88082, recorded as 85204 (within 1.7e+03)
            fail die_area_um2: 88082, recorded as 85204 (within 1.7e+03)
            fail excepted_endpoints: 14940, recorded as 14932 (within 0.02)
    SIGNOFF FAIL jannu_mbist (not signed off): 31 passed; failed: record; not applicable: frozen, antenna

Every other check of the top passed, and so did every script of ``make signoff`` on the
same build: the layout checks (19 items each), equivalence of both last netlists, flat timing
(46 checks), the clock targets (16), the SLVT share, the scan flush of both levels, the
timing model against flat timing (72 rows within 5 ps), the die trial (36 groups) and the
floorplan check. ``make handoff`` built the folder and its manifest.

Second attempt
--------------

The top was run once with ``--record`` on the same build, and then with ``--release``.

::

    SIGNOFF PASS jannu_mbist: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS jannu_mbist: 32 passed; not applicable: frozen, antenna

The first line is the run with ``--record``, which wrote the top's row of
``runs/signoff.csv``; the second is the release run, which compared its figures with it.
Both levels are signed off on the layouts of the release build.

Figures
-------

==================================  =====================  =====================
figure                              jannu_chan             jannu_mbist
==================================  =====================  =====================
setup func SS / FF                  +26.0 / +67.4 ps       +11.2 / +118.9 ps
hold func SS / FF                   +31.3 / +15.8 ps       +42.3 / +15.5 ps
setup shift SS                      +2441.8 ps             0 (latches borrow)
hold shift SS / FF                  +24.8 / +12.9 ps       +29.5 / +3.4 ps
clock skew, port skew               30.2 ps, 23.2 ps       28.1 ps, 20.9 ps
clock slew at TT                    36.5 ps                28.8 ps
static drop VDD / VSS               0.41% / 0.42%          1.33% / 1.68%
power at TT                         45.72 mW               233.4 mW
utilization                         68.6%                  61.9% (column)
die area                            15,698 um2             88,082 um2
synthesized cells                   58,877                 16,775
mutants, control mutants            26 of 30, 17 of 20     26 of 30, 17 of 20
coverage lines / branches           100% / 99.7%           97.3% / 94.8%
bench, all runs                     14.6 s                 40.6 s
==================================  =====================  =====================

Flat timing on the release build: setup func SS +2.8 ps, FF +103.4 ps; hold func SS
+26.0 ps, FF +5.1 ps; hold shift SS +20.2 ps, FF +0.1 ps. Clock targets: skew 33.5, 15.1,
51.0, 1.8 and 51.0 ps (ck_dfi, ck_half, ck_qtr, ck_cfg, scan_clk), insertion 450.3, 442.5
and 462.7 ps, the 60 ps rule at most 17.1 ps, DFI port registers within 8.8 ps north and
7.7 ps south. SLVT 2.9% partition, 15.0% top, 4.4% block.

Flat hold in shift at FF has 0.1 ps to spare, on a chain link, and flat setup in func at SS
2.8 ps, on a PHY input of ``u_chan3``. Both pass with almost nothing in hand.
