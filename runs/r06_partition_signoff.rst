Partition whole sign-off, twice
===============================

The whole ``signoff run signoff/jannu_chan.toml`` ran on the routed partition of commit
6a25f0f (``build/signoff/chan_full2``) and again, with ``--record``, on the layout of
commit 494784e (``build/signoff/chan_full3``). Both took about 21 minutes on the machine
with the flow at rest.

First run
---------

Twenty-three checks passed, among them bench (9 runs), coverage, gatesim, equiv, drc, lvs,
ir (0.49% at the partition's M5 pins) and clocks. It failed on these:

- electrical: 13 pins at 0.328 ns against 0.32 ns, all on the loads of one INVx1 that
  setup repair had left driving a dozen rebuffers.
- mutants: 24 of 30 drawn mutants caught (at least 26). The control-logic draw passed.
- rtl: 1,224 registers of the PRBS lanes differed from the RTL.

The rtl failure came down to names. ``seed_zero`` and ``low_zero`` were declared as
two-dimensional arrays of single bits, which the check's front end stores as a 36-bit word
with lane k at bit 35 - k, while synthesis names lane k as bit k. Every register was
paired with the wrong lane, and the write and expected states differed only through them.
Declaring both as packed words per pseudo-channel fixed it without a change in behaviour.

Second run
----------

Fixed in between: slew repair after setup repair on the global-route wires, hold repair
with 10 ps of margin (flat timing at the top had read up to 6 ps worse hold inside a copy),
the PRBS declarations, four RTL faults found by new bench runs (refresh during a pass-end
close, an element finishing before its last record was accepted, data phases of commands
dropped during an abandoned mode change on both sides), and sharper tests for the
surviving mutants.

============================  ================  ================
item                          first run         second run
============================  ================  ================
setup, worst, SS              +32.9 ps          +28.3 ps
hold, worst (FF)              +7.0 ps           +10.5 ps
bench runs                    9 of 9            11 of 11
mutants, all / control        24 / 30, 17 / 20  pass, pass
rtl                           1,224 differ      pass
electrical                    13 pins over      13 pins over
synthesized cells             58,235            58,198
power at TT                   44.6 mW           45.5 mW
============================  ================  ================

The second run still failed electrical on 13 pins at 0.3206 ns. These loads hang on the
scan_en tree, whose case analysis hid the slew from the flow's repair while sign-off checks
it. The global-route stage now lifts that case for its slew repair. It also failed
``constrained`` and ``sdc`` on a trial change that cut only hold from ``scan_in`` in func,
which was reverted. The record check wrote the partition's first row to
``runs/signoff.csv``.

Third run
---------

With the scan_en slew repair and 20 ps of shift hold margin (flat timing at the top had
read -6.4 ps of shift hold inside the copies), the whole run on the layout of commit
97a4f20 gave SIGNOFF PASS: setup +19.9 ps at SS, hold +17.5 ps at FF, clock skew 25.9 ps,
port skew 18.2 ps, clock slew 35.9 ps at TT, drop 0.67%, utilization 70.8%, 58,198
synthesized cells, mutants 26 of 30 and 17 of 20, coverage 100% of lines and 99.7% of
branches. It wrote the partition's row in ``runs/signoff.csv``.
