Partition routed and signed off in part
=======================================

The partition was taken from placement through the clock trees, scan stitching, global
and detailed routing, fill and the GDS merge (``make final``, 8 threads, about four
minutes from synthesis), on the flow and RTL of commit 586f21d before the refresh fix of
ea59104. Sign-off ran on that layout twice: ``--only slack,electrical,clocks`` and then
the whole check list (``build/signoff/jannu_chan_full``).

The outline is 115.02 x 131.76 um, narrowed from 120 um so that the routed layout lands
at 68% (placement 66.2%). The three trees were built with a skew bound of 12 ps, then
ck_half and ck_qtr were padded at their roots to meet ck_dfi's latency.

==========================  =========================  ==========================
item                        figure                     sign-off
==========================  =========================  ==========================
setup, func, SS             +21.5 ps                   slack pass
hold, func and shift, SS    +23.9 ps                   slack pass
hold, func and shift, FF    +5.3 ps                    slack pass
latency at SS               ck_dfi 244, ck_half 253,   clocks pass
                            ck_qtr 254 ps
clock skew, port skew       32.8 ps, 24.0 ps
clock slew at TT            30.7 ps (limit 60)
utilization                 68.7%                      placement pass
router, DRC, LVS            0 violations               routing, drc, lvs pass
cells placed                66,583 (57,580 synthesized)
==========================  =========================  ==========================

The whole run failed on these, each now listed or fixed:

- bench, coverage, mutants, gatesim, power and ir: the testbench did not build under the
  sign-off tool (a package used before the one it imports). Fixed in 52d88e6; not rerun.
- rtl: 1,224 registers of the expected-side PRBS state (``u_prbs.expect_state``) do not
  match the RTL by the tool's proof and random runs. Not diagnosed yet.
- structure: the eight lockup latches and the reserved broadcast bits 39 to 32, now listed
  under ``[[allow]]`` with reasons.
- sdc: the column-facing port budgets and the shift budgets; the constraints and the
  configuration now agree (the early check passes).
- record: no row in ``runs/signoff.csv`` yet.

The first routed layout had 388 of 678 DFI outputs with a hold buffer in front of their
output inverter (FF output hold with 4 ps margin). The port-register script now holds both
nets of each output, and every DFI output again leaves through exactly one inverter.
