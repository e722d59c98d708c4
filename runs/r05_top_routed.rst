Top routed on the partition's views
===================================

``make top-final`` with the partition's routed views (``make chan-views``), on the flow
of commit 52d88e6. Die 626.13 x 136.08 um, column 146.04 um.

The first detailed route left 926 violations, all at the partitions' DFI pins: the
abstract's bloated obstructions ran 23 nm past the outline over the pin ends, so the
router dropped onto the pins from M6 and broke M5 and V6 spacing. With the obstructions
clipped to the outline when the view is written, detailed routing ends with 0 violations
and the GDS merge takes the partition's layout.

The trunk from the divider gates reaches the four partitions' ck_dfi pins at 226.1 to
228.6 ps at SS (136.5 to 146.8 at FF). With the partition's internal 222.7 ps, the top's
own ck_dfi sinks were padded to 452.1 to 452.4 ps.

=====================  ===========  ===========
flow timing, routed    SS           FF
=====================  ===========  ===========
ck_dfi setup           +7.8 ps      +95.9 ps
ck_dfi hold            +35.6 ps     +6.0 ps
ck_half setup          +84.0 ps     +364.8 ps
ck_cfg setup           +1160.6 ps   +1534.3 ps
=====================  ===========  ===========

ck_qtr and scan_clk read 0.0 at 32 endpoints: the lockup latches at the partitions'
chain ends borrow time, which the flow's summary counts as zero slack.

Sign-off, ``--only slack,electrical,clocks`` (``build/signoff/top_timing``):

- slack fails on one endpoint: hold in shift at FF, -7.5 ps, ``scan_in[0]`` to the SI pin
  of ``u_bcast_arb.answer_data[6]``.
- clocks fails on clock slew at TT: 110.6 ps against 60 at 36 clock pins of the
  configuration endpoint's output FIFO (``u_cfg_endpoint.u_out_fifo.storage``), which
  sit on a ck_cfg branch with no tree buffer near them.
- electrical passes. The partitions are timed by their Liberty views, not flat.

Not run at the top: the whole sign-off, flat timing, IR drop, equivalence.
