Release 2.0: the layouts and the budget loop
============================================

Release 2.0 lays both levels out again with the 1.1 holds in the RTL, spare groups at both
levels and the top's clock latency at the partition's pins. These are the three rounds that
made the release layouts, all built with 8 threads in one build folder, and the flat timing of
each. Figures are the flow's own timing on the ECO stage unless they say flat.

Rounds
------

Round 1 took the 1.0 budgets and the clock latency measured on the 1.1 top. Flat timing failed
func setup at SS by 168 ps on three chains: a lockup latch of the top on ck_qtr fed a
partition's first SI pin on ck_dfi, and the top's exceptions named only the top's own SI pins.
Read flat, the chains now get the same bound through the partitions' ``scan_in`` pins. The
next worst were the PHY reads into ``u_chan3``::

    0.569 ch3_phy_dfi_rddata[68] -> u_chan3/u_read_path.capture_data[68]$_DFF_P_/D
      hold21657/Y (BUFx2_ASAP7_75t_R)  29.2
      hold27681/Y (BUFx2_ASAP7_75t_R)  28.5
      hold30568/Y (BUFx2_ASAP7_75t_L)  22.2

Each read input carried some 80 ps of the top's hold buffers at SS. The top's repair at FF,
timed one corner at a time as sign-off times it, read +55.6 ps of hold on that input with
them. They came from the tree and global-route stages, which load both corners. Those stages
now leave the DFI inputs' hold to the ECO round at FF, and the top's hold buffers fell from
8,603 to 2,544. The partition's budgets then carry the lower least arrival, and the partition
pads its own capture.

Round 2 read the budgets and latency that ``make chan-budgets`` measured on round 1's
partition and the rebuilt top. Flat func setup at SS rose to +14.2 ps, and the read capture
left the worst paths. Flat hold at FF was +4.2 ps in func (a ck_dfi to ck_qtr link in
``u_chan0``) and -1.8 ps in shift, on a chain link from a ck_dfi register to a ck_qtr register
in ``u_chan0``. The partition alone read that link at +12.3 ps with the latency in its
constraints, so 14 ps of the flat gap lie beyond the model. The partition's ECO rounds at FF
now aim hold at 5 ps, with the trees apart in func, and the shift round at 20 ps. The top's
shift round aims at 6 ps.

Round 3 read round 2's measurement and made the release layouts.

=======  ==================  ===================  =====================  ========================
round    partition (ps)      top (ps)             flat (ps)              generated files moved
=======  ==================  ===================  =====================  ========================
1        +4.4 SS, +8.6 FF    +0.6 SS, +2.4 FF     -167.9 func SS setup   (first measurement)
         shift hold          shift hold           (chains), +2.4 shift
                                                  hold FF
2        +8.2 SS, +15.7 FF   +42.5 SS, +2.4 FF    +14.2 / +4.2 / -1.8    budgets up to 39.1,
         shift hold          shift hold           (func SS setup, func   latency up to 5.9
                                                  FF hold, shift FF
                                                  hold)
3        +28.6 SS, +16.6 FF  +34.0 SS, +15.0 FF   +9.1 / +4.8 / +7.6     budgets up to 11.1,
         shift hold          shift hold                                  latency up to 5.2
=======  ==================  ===================  =====================  ========================

The budgets move most in ``rst_n`` (least 81.5, 42.4, 50.4 ps) and in the controller inputs'
greatest arrival (331.0, 299.4, 306.4 ps), because every round lays both levels out again and
the top's hold repair of those paths moves with them. The loop did not settle under 1 ps, and
``signoff/pending`` lists it. The committed files are those of round 2, which make the release
layouts; round 3's measurement, which would feed a round 4, is not committed.

Flat timing, 1.1 against 2.0
----------------------------

The round figures above were read in the working build, where the flat sessions of rounds 2
and 3 read parasitics that were not all remade after the layouts (the record run's flat timing
on the same layouts, byte for byte in DEF, reads differently). The figures below are those of
the record run of release 2.0 (run record r18) against release 1.1 (run record r16):

=====================  ========  ========
flat (ps)              1.1       2.0
=====================  ========  ========
setup func SS          +2.8      +20.1
setup func FF          +103.4    +99.8
hold func SS           +26.0     +18.0
hold func FF           +5.1      +4.0
hold shift SS          +20.1     +47.3
hold shift FF          +0.1      +13.5
shift setup, flops SS  n/a       +2028.6
shift setup, flops FF  n/a       +2351.1
latch room SS / FF     n/a       4426.1 / 4562.4
=====================  ========  ========

Flat hold at FF in func misses the 2.0 bar by 1.0 ps, at ``u_chan0``'s PHY command outputs
(``ch0_phy_dfi_row[23]``). The top repairs these ports as sign-off times them, which reads
them kinder than flat timing's reference, and sign-off's own hold at the top is +11.8 ps at
FF. It stays open in ``signoff/pending``.

Spare cells
-----------

``make check-spares`` on the release layouts:

=========================  ================  ================
figure                     jannu_chan        jannu_mbist
=========================  ================  ================
groups, all complete       46                64
cells                      690               960
worst reach                18.8 of 20 um     27.4 of 30 um
spare area                 89.9 um2          125.0 um2
share of rows              0.57%             0.80%
=========================  ================  ================

The partition's worst reach is a PRBS register, the top's a port buffer (``input1933``).

Utilization
-----------

The partition grew to 123.228 um for the spares' 90 um2, but its final utilization reads
69.9%, over the 69% bound, because the hold padding for flat timing's +5 ps grew too: 2,611
shift hold buffers in the tree stage and 1,166 in the shift ECO round, against 1,681 and none
in 1.1, and the controller inputs' padding that moved in from the top. Widening it to 68.6%
would take it past the die-area goal. It stays open in ``signoff/pending``.

Not checked here: sign-off of these layouts, which is in the release record.
