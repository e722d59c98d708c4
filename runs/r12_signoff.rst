Whole sign-off of both levels on the new outline
================================================

``signoff run signoff/jannu_chan.toml --record`` and then ``signoff run
signoff/jannu_mbist.toml --record`` on the layouts of c31e7f6, with the top bench and
its faults of 6c71d6f, the committed hand-off views and the bump feed points of the new
die.

Partition: SIGNOFF PASS
-----------------------

All 27 checks that apply passed (frozen, macros, antenna, rebuilt, levels, faults and record
have nothing to judge at this level; record wrote the figures). 24 minutes.

=====================================  ===================
figure                                 jannu_chan
=====================================  ===================
setup func SS / FF                     +26.0 / +67.4 ps
hold func SS / FF                      +31.3 / +15.8 ps
setup shift SS, hold shift FF          +2441.8 / +12.9 ps
clock skew, port skew, clock slew      30.2 ps, 23.2 ps, 36.5 ps
static drop VDD / VSS                  0.41% / 0.42% (at most 1%)
power (TT)                             45.72 mW
utilization                            68.6%
synthesized cells                      58,877
mutants, control mutants               26 of 30, 17 of 20
coverage lines, branches               100% / 99.7%
=====================================  ===================

Top: one failure
----------------

Thirty checks passed, among them slack (36 items), clocks, electrical, ir, mutants (26 of
30 and 17 of 20), coverage, faults (the two bench faults and the damaged timing model),
rebuilt (8 views), levels and goals (both die areas). One failed::

    FAIL  sdc          23 of 24 items passed, 1503 s
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no
            [[timing.port]] gives output_ns (the SDC has [0.3302, 0.3302] ns against the
            mean clock arrival at SS)

The false path to ``scan_out`` in func had been removed (run record r11's exception table),
which made scan_out a timed port, and the specification gives it no budget in func. The false
path is back, with its reason in the SDC and in the exception table, and the integration
notes ask the die to ignore scan_out while scan_mode is low. The top was rebuilt (dc861b5),
which moved its func setup at SS in the flow from +0.4 to +2.9 ps, and flat timing passed
again (setup func SS +2.8 ps, hold func FF +5.1 ps, hold shift FF +0.1 ps). The release run
(run record r13) judges that layout.

=====================================  ===================
figure (c31e7f6)                       jannu_mbist
=====================================  ===================
setup func SS / FF                     +7.5 / +110.3 ps
hold func SS / FF                      +39.4 / +14.9 ps
setup shift, hold shift FF             0 (latches borrow) / +3.4 ps
clock skew, port skew, clock slew      28.6 ps, 21.7 ps, 28.8 ps
static drop VDD / VSS                  1.33% / 1.68% (at most 2%)
power (TT)                             233.8 mW
die                                    663.07 x 132.84 um, 88,082 um2
mutants, control mutants               26 of 30, 17 of 20
coverage lines, branches               97.3% / 94.8%
top bench, all runs                    46.4 s under load
=====================================  ===================

The top bench's eleven runs took 46.4 s together while a CI run shared the machine, over the
40 s that sign-off's bench guidance asks; sign-off printed a note and did not fail. The drop
at the new die's bump feed points stays within the top's 2% share, with the partition's
0.42% inside its own 1%.
