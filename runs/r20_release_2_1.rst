Release 2.1: area recovery in the partition
===========================================

Release 2.0.1 left the partition at 69.9% utilization with 7,653 hold buffers, 3,777 of
them for shift. Release 2.1 stitches the chains by clock tree, puts the top's trunk offsets
on the partition's own ck_half and ck_qtr clocks, keeps the top's DFI input and controller
output paths as placed so that the budget loop can settle, and lets hold repair use the
kit's hold buffers. Both levels were laid out nine times on the way. This record gives the
trial, each round, what it showed and what followed, then the release figures.

Trial hold repair
-----------------

The first build with the new chains and constraints was taken to the tree stage alone
(``make clock``), as a trial of the hold repair on the placed partition. The chains changed
tree twice in all (chain 6 from ck_dfi to ck_half, chain 7 from ck_half to ck_qtr), and
the tree stage inserted::

    [INFO RSZ-0032] Inserted 1945 hold buffers.     (func, both corners)
    [INFO RSZ-0032] Inserted 19 hold buffers.       (shift)

against 2,611 shift hold buffers in the tree stage of 2.0.1. The repair took 729 HB1xp67,
453 HB2xp67, 514 HB3xp67, 256 HB4xp67 and 18 BUFx2. The layout went on from there.

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 6 12 30 8 9 8 9 9 9 9 13

   * - round
     - sources
     - change
     - util.
     - hold buffers
     - shift ECO
     - func SS alone (flow)
     - flat setup func SS
     - flat hold func FF
     - flat hold shift FF
     - measurement against the files
   * - 1
     - 9d6f2cd
     - chains by tree, HB cells, offsets on the clocks, fixed DFI paths
     - 67.8%
     - not counted
     - 892
     - +17.5
     - not run
     - not run
     - not run
     - first measurement
   * - 2
     - 035abde
     - chain links bounded, D hold in shift
     - 68.1%
     - 4,800
     - 1,199
     - +7.5
     - +16.8
     - -3.8
     - +10.7
     - outside at 10 figures
   * - 3
     - 95ee2b0, 12fe158
     - guard bands, a delay cell on each PHY write-data output
     - 68.2%
     - 4,464
     - 1,196
     - +16.1
     - +11.9
     - -9.1
     - +7.0
     - outside at 3
   * - 4
     - 95ee2b0, c31755b
     - a delay cell on every ungated PHY output (top only)
     - 68.2%
     - 4,464
     - 1,196
     - +16.1
     - not run
     - not run
     - not run
     - inside at every figure
   * - 5
     - f6e8788
     - files written again, PHY output band 2 ps
     - 67.9%
     - 4,345
     - 1,216
     - +4.2
     - +8.9
     - +10.1
     - +8.4
     - outside at 3
   * - 6
     - 0cf7717
     - SLVT SDFHx4 PHY launch registers, kept
     - 67.9%
     - 4,342
     - 1,210
     - +5.0
     - -8.3
     - +8.6
     - +8.5
     - not measured
   * - 7
     - 942f6d0
     - PHY outputs padded by the top; their shift least budget
     - 68.0%
     - 4,348
     - 1,213
     - +1.6
     - +2.7
     - +11.7
     - +12.2
     - not measured
   * - 8
     - aa001a2
     - HB1xp67 alone, scan_in buffers kept
     - 68.6%
     - 6,366
     - 1,219
     - -12.2
     - -22.7
     - +11.6
     - not read
     - not measured
   * - 9
     - ec9f854
     - every HB cell, rst_n's shift least budget
     - 68.0%
     - 4,386
     - 1,213
     - +16.4
     - +3.4
     - +12.1
     - +13.2
     - not measured
   * - 10
     - 02a294a
     - scan_in 85 ps early in shift
     - 68.0%
     - 4,363
     - 1,208
     - +21.5
     - +10.0
     - +3.6
     - +12.6
     - outside at 4
   * - 11
     - 7ab614b
     - guard bands of 12 ps on the DFI inputs
     - 68.3%
     - 4,575
     - 1,257
     - +5.5
     - not run (the top missed setup at SS by 41.5 ps)
     - not run
     - not run
     - not measured

The hold buffers are the partition's (``make area-budget``); "func SS alone" is the flow's
own setup of the routed partition at SS; the flat figures read sign-off's extraction. Round
10's sources stand (commit a6ba9c6 builds the same layouts byte for byte).

Round 1 read -40.6 ps of func setup at SS on ``rst_n`` into ``u_reset_pipe.half_q``: the
shift ECO round had padded ``rst_n`` with 170 ps of HB cells at SS for 11 ps of hold at FF,
and no setup round came after it. The kit's flops check D in shift as well, so taking the
functional inputs out of the shift repair left -13.7 ps of shift hold at FF on ``rst_n``
(round 2). The ECO rounds now end with a setup round at SS, and since round 9 the shift SDC
gives ``rst_n`` func's least budget early, which is the top's real path, where it had 0.
Round 8 still missed func setup at SS by 12.3 ps on the reset pipe without that.

With ck_half and ck_qtr as clocks of their own, sign-off's constrained check read six chain
links of the 2.0.1 layout as unbounded crossings (run below). The func SDC gives the SI pins
the top's bound of one ck_dfi period with hold cut, which moved the chain links' hold from
the func repair into the shift repair.

The top's DFI port paths were first kept as placed in both directions. Without the top's
hold buffers the PHY outputs failed flat hold at FF (-3.8 ps on the write data in round 2,
-9.1 ps on the address bits in round 3), because the partition can't pad them. A fixed
BUFx2 on each ungated PHY output fixed hold (round 4, whose measurement lay inside the
committed files) but not for every path: in round 6 one cell left -6.4 ps on the write data,
and where the repair had also padded the cell's driver-side net three cells cost -8.3 ps of
flat setup at SS. From round 7 the top's hold repair pads the PHY outputs path by path, as in
2.0.1, and only the DFI inputs and the controller outputs stay fixed. The PHY launch
registers had meanwhile shown 20 SDFHx1 with an LVT INVx2 that the later repairs had left
(-9.8 ps of setup at SS in the partition alone on sign-off's extraction), so since round 6
every PHY launch register is an SLVT SDFHx4 with an SLVT INVx3, kept from the tree stage on.

Round 7 failed flat setup at SS by a bound: the top's one-period bound on the scan link into
``u_chan0/scan_in[3]`` kept 2.7 ps, because hold repair had turned the scan_in buffer into
HB2xp67 (104.6 ps on its long wire at SS) and padded behind it with HB3xp67 and HB2xp67. The
scan_in buffers keep their cell since round 8. Round 8 also took HB1xp67 alone, which needed
2,000 more hold cells (68.6%), so round 9 takes every HB cell again.

The budget loop
---------------

The loop was measured after rounds 1, 2, 3, 4, 5 and 10 (``make chan-budgets``, each naming
the commit of the layouts it measured). The top's DFI port paths no longer carry the top's
hold buffers, but each layout of the top moves its own ck_dfi reference registers, which sit
on a padded branch of about 16 BUFx2, against the copies' clock pins, and so every budget of
an interface moves together. From round 2 to round 3, for example::

    budget    least 2 -> 3      greatest 2 -> 3
    phy_in    56.6 -> 71.1      467.4 -> 478.7
    mc_in    -13.4 ->  1.0      298.2 -> 309.0
    mc_out    22.3 -> 10.7      347.6 -> 331.7
    rst_n     65.7 -> 52.1      346.0 -> 279.9

Round 4's measurement lay inside the committed files at every pin and corner::

    chan-budgets: every figure lies inside the committed budgets and clock offsets; files left as they are

but those files gave the PHY outputs a least budget 22.5 ps below the measurement, which
asked the partition alone for hold that it can't pad (``phy_dfi_wrdata[0]`` at FF: -0.1 ps
on sign-off's extraction), so they were written again with a 2 ps band there. From then on
the layouts measured outside again. Round 10's measurement against its files::

    budget(phy_in,min) measured 43.2, committed 47.9
    budget(phy_out,max) measured 560.4, committed 544.2
    budget(mc_in,min) measured -26.9, committed -24.2
    clock_offset(FF,ck_qtr,early) measured -19.0, committed -18.9

Round 11 widened the DFI inputs' bands to 12 ps, as the motion asks. The partition then
padded the PHY read inputs for 17 ps more hold at FF, and the top missed setup at SS by
41.5 ps at those inputs (337 endpoints). The PHY read window can't take a band as wide as
the motion, so the loop stays open in ``signoff/pending`` with round 10's figures, and so
does round 10's one flat miss: func hold at FF reads +3.6 ps against +5 ps on
``ch0_phy_dfi_rddata[1]`` into ``u_chan0/u_read_path.capture_data[1]``, the 4.7 ps by which
that top delivers the PHY read data earlier than the committed least budget allows for.

Sign-off's checks of the new clocks
-----------------------------------

Before any layout, the partition's func SDC with ck_half and ck_qtr as clocks of their own,
their offsets as source latency on the clock and ``related_clocks`` in the configuration
was run through sign-off 1.6d on the 2.0.1 partition (``--only sdc,constrained,logic,slack``,
its own ``--out``)::

    PASS  crossings    2 of 2 items passed
            note: declared related, and left to timing where the SDC times them together: ck_dfi, ck_half, ck_qtr
    PASS  sdc          22 of 22 items passed
    FAIL  constrained  18 of 19 items passed
            fail crossings/func: ck_dfi to ck_qtr: no bound on the paths to ...u_fifo.rec_data[190]$_DFFE_PP_/SI, u_record_link.fr_data[14]$_DFFE_PP_/SI and 4 more
    FAIL  slack        29 of 30 items passed
            fail hold/func/TT: -0.00247 ns, bc_op[16] to u_regs.bc_op_q[16]$_DFF_P_/D

The sdc check accepts the clock form, so the 'tool:' row of 2.0.1 leaves
``signoff/pending``. The crossing came from the 2.0.1 chains, which hop between trees, and
the func SDC now bounds the SI pins as the top's does. The TT miss came from the first
offset file, which gave TT the envelope of SS and FF; each corner now has its own pair. A
whole sign-off of the 2.1 layouts has not been run.

The layouts that stand
----------------------

Commit a6ba9c6 builds the layouts of round 10 byte for byte (the partition's final DEF has
the same checksum). Their figures, from the flow, flat timing on sign-off's extraction and
the project's checks, against 2.0.1's release run (r19):

==============================  ==========================  ==========================
figure                          2.0.1                       2.1 (a6ba9c6)
==============================  ==========================  ==========================
partition utilization           69.9%                       68.0%
partition hold buffers          7,653 (624.8 um^2)          4,363 (294.9 um^2)
column utilization              62.2%                       62.1%
top hold buffers                2,883                       3,850
flat setup func SS / FF         +16.0 / +95.6               +10.0 / +81.2
flat hold func SS / FF          +25.5 / +10.8               +12.3 / +3.6 (miss)
flat hold shift SS / FF         +42.4 / +9.0                +30.3 / +12.6
flat shift setup, flops         +2014.8 / +2339.0           +2028.7 / +2332.5
latch room SS / FF              4420.1 / 4556.3             4412.3 / 4537.6
partition alone func SS / FF    +30.1 / +19.1 (sign-off)    +20.9 / +7.7 (hand-off check)
partition alone shift FF hold   +17.9 (sign-off)            +8.3 (hand-off check)
60 ps rule                      22.3                        26.1
skew ck_dfi / ck_half / ck_qtr  32.1 / 17.1 / 65.9          33.4 / 22.4 / 45.9
insertion                       452.1 / 463.0 / 463.5       470.9 / 452.8 / 470.7
SLVT partition / top / block    2.6 / 16.4 / 4.1%           4.5 / 16.3 / 5.8%
==============================  ==========================  ==========================

Global routing ended with 6 gcell edges short of tracks in the partition and 62 at the
top (none in 2.0.1), which detailed routing resolved with no violation. The top holds 967
more hold buffers than in 2.0.1, most of them on the PHY outputs, whose
SLVT launch registers now reach the pin sooner. The partition-alone figures of 2.1 come from
``make check-handoff-sdc``, which times each
level with the project's SDC on sign-off's extraction; sign-off itself was not run. The
flat func hold miss is the PHY read input ``ch0_phy_dfi_rddata[1]``::

    FAIL hold func FF: worst slack 3.6 ps (at least 5)
    checks: 73 passed, 1 failed

The hand-off checks passed on these layouts (``PASS hand-off SDCs: 8 cases agree``, ``PASS
timing model: 72 rows within 5.0 ps of flat timing``, ``PASS die trial: 36 interface
groups within their budgets``), as did the clock targets (16 of 16) and the SLVT share.

The partition alone against flat timing (``make port-compare``), in ps:

==================  =====  ======  =====  =======  =======  =======  =======
pin                 check  corner  alone  u_chan0  u_chan1  u_chan2  u_chan3
==================  =====  ======  =====  =======  =======  =======  =======
phy_dfi_rddata[0]   setup  SS      +84.5  +69.3    +56.3    +57.9    +69.0
phy_dfi_rddata[0]   hold   FF      +29.2  +13.8    +35.1    +34.3    +15.6
phy_dfi_wrdata[0]   setup  SS      +22.6  +31.1    +28.3    +42.8    +31.0
phy_dfi_wrdata[0]   hold   FF      +15.0  +31.9    +18.7    +13.2    +30.2
mc_dfi_wrdata[0]    setup  SS      +84.1  +68.3    +55.3    +56.9    +68.0
mc_dfi_wrdata[0]    hold   FF      +26.2  +12.7    +34.0    +33.2    +14.5
==================  =====  ======  =====  =======  =======  =======  =======

They do not agree within 2 ps. The inputs' setup at SS reads 28 ps worse flat, since the
budgets take the midpoint of early and late arrivals and drop the spread of the unshared
clock paths, and their hold at FF reads 13 to 15 ps worse flat at the outer copies, where
the committed least budget also comes from another layout of the top (the loop). The
specification gives both causes.

Other work of the release
-------------------------

- Mutant tests (``make mutant-tests``): seven of the fourteen survivors of the 2.0.1
  sign-off are caught by a test of their own (partition 9, 29, 93, 99; top 10, 28, 91), six
  have a written argument that they change no output (partition 8, 13; top 14, 15, 96,
  109), and partition survivor 96 stays open: it delays done by one ck_qtr cycle within the
  specification's freedom.
- The scan flush traces each chain's clock trees in the final netlists. The 2.0.1 netlists
  fail it (898 changes of tree without a latch in the partition, 3,664 across the top); the
  2.1 netlists pass, with two changes of tree in each level's chains.
- The hand-off carries sign-off's extraction at SS, TT and FF, with the references and the
  top's model measured on it; the model check failed (8 of 72 rows past 5 ps) until the
  partition views inside the model were written from the same extraction.
- ``make check-spares`` writes a report per level, and the layout check's spare exemption,
  which never applied because every spare flop input is tied, is gone; its selftest wires a
  spare flop's D to logic and needs the check to fail.

CI (``.ci/run`` on a clean clone of commit b0d4ff9, with an empty HOME) passed in 26
minutes: the lock, design and bench checks, the flow at full size through GDS at both
levels, the layout checks, both equivalence proofs, the early sign-off of each placed level,
the floorplan and spare checks, the scan flush with the new chain check, and every selftest.

Not run: a whole sign-off of either level of 2.1, the record run and the release run.
