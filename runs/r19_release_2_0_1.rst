Release 2.0.1: flat timing on sign-off's extraction
===================================================

Release 2.0 shipped with flat func hold at FF at +4.0 ps against the +5 ps bar, on
``ch0_phy_dfi_row[23]``. Release 2.0.1 keeps the 2.0 layouts byte for byte and changes how
the project's checks read them.

Cause of the +4.0 ps
--------------------

The top alone, with the partition's FF view, reads the same +4.0 ps on that port with the
flow's parasitics, so the partition's view was not at fault. With sign-off's own extraction
of the same top it reads +7.9 ps. The difference is one wire, from ``ck_dfi_trunk_west`` to
the leaf buffer of ``u_chan0``, which the flow's extraction makes 2.7 ps faster at FF::

    flow's parasitics       82.8  ck_dfi_trunk_west/Y    107.8  ck_dfi_leaf_u_chan0/Y
    sign-off's parasitics   84.7  ck_dfi_trunk_west/Y    112.4  ck_dfi_leaf_u_chan0/Y

The launch of the PHY command register comes later by that much, and its hold grows. This
is the wire that ``signoff/pending`` already lists under ``flow_correlation_jannu_mbist``. At
the pins of the outer partitions the two extractions differ by up to 9.6 ps (``u_chan3``,
``ck_qtr``, shift at FF).

Fix: flat timing, the clock targets and ``make chan-budgets`` now read sign-off's extraction
of both final layouts, from ``signoff run --only parasitics`` (about 4 minutes for the
partition and 2 for the top). The hand-off keeps the flow's parasitics, and its model and
SDC checks time both sides on those.

Flat timing of the 2.0 layouts, in ps:

==========================  ======================  =========================
figure                      flow's parasitics (r18)  sign-off's parasitics
==========================  ======================  =========================
setup func SS               +20.1                   +16.0
setup func FF               +99.8                   +95.6
hold func SS                +18.0                   +25.5
hold func FF                +4.0                    +10.8
hold shift SS               +47.3                   +42.4
hold shift FF               +13.5                   +9.0
shift setup, flop ends      +2028.6 / +2351.1       +2014.8 / +2339.0
latch room, shift SS / FF   4426.1 / 4562.4         4420.1 / 4556.3
==========================  ======================  =========================

The worst hold in shift at FF is now a chain link in ``u_chan3``, from a ck_dfi register to
one on the ck_qtr tree (``u_regs.seed[5]``), whose pin sign-off's extraction puts 9.6 ps
later than the flow's. Clock targets on sign-off's extraction: skew 32.1, 17.1 and 65.9 ps,
insertion 452.1, 463.0 and 463.5 ps, the 60 ps rule at most 22.3 ps, port registers 11.2
and 9.0 ps from their mean, 16 of 16 passed.

The partition's clock latency model
-----------------------------------

Reading one chain link in the partition alone showed that the timer keys a source latency
by the early or late side of the clock path only. ``read_constraints`` sets four figures per
pin, and the session used two of them: the hold figure early and the setup figure late.
In shift at FF, ``u_regs.seed[5]`` on ``ck_qtr`` was captured with +6.9 ps of source
latency, the setup figure, where the hold figure is +26.1 ps::

    clock source latency    6.9    6.9   (capture, hold check)
    report_clock_latency    min -20.00  max 6.90

That explains most of the 14 ps by which the 2.0 links of the outer copies read worse flat
than alone, for which the shift ECO round aimed at 20 ps. A corrected model was tried: one
pair a session (the hold pair in shift and in the func ECO round at FF, the setup pair
elsewhere), the hold pair brought in by the spread of the root that the three trees share up
to the divider gates (7.7 to 16.5 ps by mode and corner), which flat timing credits back, and
the shift ECO round at 10 ps. The loop was run on sign-off's extraction.

================================  ============  ============  ============
partition figure                  2.0 (r18)     round 1       round 2
================================  ============  ============  ============
shift hold buffers, tree stage    2,611         3,819         2,964
shift ECO round, added            1,166         783           784
hold cells in all                 7,653         8,241         8,133
utilization                       69.9%         70.3%         not measured
ECO func setup SS                 +28.9         +22.1         +17.7
flat setup func SS                +16.0         -112.1        +11.6
flat hold func FF                 +10.8         +13.9         +9.4
flat hold shift FF                +9.0          +10.5         +7.2
================================  ============  ============  ============

Round 1 still had the 2.0 latency file, without the shared root's credit; its flat func
setup failed on the bound through ``u_chan0/scan_in[7]``, which the partition had padded
with five hold buffers for a first flop that the model now saw later. Round 2 passed every
flat check, but with thinner margins, a fuller partition, and budgets that still moved by
up to 30.7 ps (``rst_n`` greatest) against round 1. The corrected model was therefore not
taken, and the 2.0 layouts stand. The model's limit is written in the plan, and the two
layout items stay in ``signoff/pending``.

The 'tool:' row, tried again
----------------------------

Sign-off 1.6d was given the partition's func SDC with the latency as source latency on the
``ck_half`` port and, in a second run, on the clock ``ck_half`` itself. Both were refused::

    fail read/func: ck_half: set a source latency on the clock, not on a pin or port
    fail no_help/func: ck_half: a source latency on a generated clock replaces the measured one

Shift has one ``scan_clk`` on three pins, which only the pin form could serve. The row stays.

After the release run it was tried once more on the release build, still sign-off 1.6d, in
three forms: on the ``ck_half`` port with ``-clock ck_half``, on the port without it, and on
the clock. The two port forms gave the first refusal above and the clock form the second, so
the row stays as it is.

Timing views by corner
----------------------

A partition view written with several corners loaded takes the slow corner's
clock-to-output into the fast view, which hides hold misses at the top. The flow writes each
corner's view in a session of its own, from the func SDC less its ``set_driving_cell`` lines.
On the release run's views, the first delay of ``phy_dfi_wrdata[0]`` reads 295.3 ps at SS,
223.5 ps at TT and 183.8 ps at FF, so the FF view carries the fast corner's delays.

Record run
----------

A fresh clone of commit c349cf7 with an empty build folder ran ``make signoff`` with
``--record`` in 95 minutes, and then ``make handoff``. The layouts came out byte-equal to
2.0's (the DEFs and netlists of both levels)::

    SIGNOFF PASS jannu_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jannu_mbist: 31 passed; not applicable: frozen, antenna, record

Every project check passed, the partition's utilization (69.9%) as a listed miss, and
``make signoff`` ended with exit 0: the layout checks, both equivalence proofs and the
top's refusal of the copy with the holds opened, flat timing (74 of 74), the clock targets
(16 of 16), the SLVT share, the scan flush of both levels with its selftests, the timing
model against flat timing, the die trial and the hand-off SDC check with their selftests,
the floorplan checks and the spare check with its selftest. ``make handoff`` passed, with
the two spare lists in the folder.

The sign-off figures are 2.0's, setup and hold in ps: partition func SS +30.1 / +32.3, FF
+75.0 / +19.1, shift SS +2516.2 / +50.3, FF +2621.4 / +17.9; top func SS +37.6 / +33.5,
FF +121.6 / +11.8, shift 0 (latches) / +49.3 and 0 / +14.6. The top now counts each
partition at 46.23 mW, so its power reads 233.1 mW (231.0 in 2.0) and its IR drop 1.69%
(1.67%); that is the only line of ``runs/signoff.csv`` that moved.

CI (``.ci/run`` on a clean clone of c349cf7, with an empty HOME) passed in 28.4 minutes
beside the record run's sign-off, with the RTL simulations run beside the flow. In 2.0 it
took 58.7 minutes one after the other.

Release run
-----------

The first release run, on a fresh clone of the record commit fc2b2e5 with an empty build
folder, gave SIGNOFF PASS at ``jannu_chan`` (28 checks), but the top's sign-off was stopped
by the kernel's out-of-memory killer after its coverage step::

    PASS  coverage     3 of 3 items passed, 493 s
    Killed
    Out of memory: Killed process 20834 (python3) total-vm:14523400kB, anon-rss:9276484kB

Three partition sign-off runs of the sdc check alone, for the 'tool:' row, had been started
beside it, and together they needed more memory than the machine has. That run does not
count. Its project checks had all passed.

The second release run, on another fresh clone of fc2b2e5 with an empty build folder,
nothing pulled in, and nothing else running beside it, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 121 minutes and then ``make handoff``::

    SIGNOFF PASS jannu_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jannu_mbist: 32 passed; not applicable: frozen, antenna

Both records compared (16 and 17 of their figures), the committed views equal the rebuilt
ones (16 of 16), and the top's 5 faults failed as they must. The DEFs and netlists of both
levels are byte-equal between the two release runs, and their GDS files differ only in the
time stamps of the library and cell records. ``make signoff`` ended with exit 0: every
project check passed with the figures of the record run, the partition's utilization
(69.9%) as a listed miss. ``make handoff`` passed.

CI (``.ci/run`` on a clean clone of fc2b2e5, with an empty HOME) passed in 35.5 minutes
beside the first release run's sign-off.
