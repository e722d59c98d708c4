The flow's timing against sign-off's
====================================

On the routed partition of r06 the flow's own timing read -1.7 ps of hold at FF where
sign-off read +17.5 ps. The same gap, measured again on the first layout of the new outline
(63938a4), stood at 8 ps in hold and 16 ps in setup, both pessimistic. Sign-off was run with
``--only timing`` at each level and its paths compared stage by stage with the flow's.

Cause 1: the reference register of the port budgets
---------------------------------------------------

The SDCs count the DFI budgets from a register near the mean clock arrival
(``-reference_pin``). Sign-off's timer takes that pin's arrival on the side of the check, late
for setup and early for hold, with no credit for the clock path it shares with the
capturing register. The layout tool takes the other side and adds the credit. The flow also
read the SDC before its parasitics, so it chose its reference pin on bare wires, 11 ps from
the true mean at FF. Worst FF hold endpoint of the partition, ``phy_dfi_wrdata[122]``:

==============  ======================  ==============  ======  ========  =======
timing          reference pin           its latency     credit  required  slack
==============  ======================  ==============  ======  ========  =======
flow, before    ``mc_dfi_rddata[110]``  168.5 (late)    -4.4    187.1     6.6
sign-off        ``seed_zero[1][3]``     146.3 (early)   0.0     169.3     23.9
flow, after     (clock edge)            0.0             0.0     168.2     23.0
==============  ======================  ==============  ======  ========  =======

The flow's timing now reads its parasitics first and sets each budget that has a reference
pin from the ideal clock edge, with the pin's own arrival on the check's side added in
(``time_port_delays_as_signoff`` in ``flow/common/timing.tcl``). That works only with one
corner loaded, so the ECO stage now repairs in rounds of one corner each. The earlier stages
still repair with both corners loaded and the tool's own reading, which is pessimistic on
port paths; their hold margins stand in for it.

Cause 2: extraction
-------------------

With its default reach the layout tool's extraction read 10% more wire capacitance than
sign-off's (20% on M2 and M3 alone), which cost the long setup paths 5 to 7 ps at SS.
Neighbours one layer up and down and two tracks aside brought it to 3% (``extraction_args``
in each level's settings). This reach was chosen from six tried on this one layout, and is a
fit, not a derivation.

Results on the routed stage (ps)
--------------------------------

===========  =====  ======  ============  ===========  ========  ===========  ==========  ========
level        mode   corner  setup before  setup after  sign-off  hold before  hold after  sign-off
===========  =====  ======  ============  ===========  ========  ===========  ==========  ========
jannu_chan   func   SS      8.7           22.3         25.0      40.0         42.6        42.9
jannu_chan   func   FF      98.3          113.6        114.0     6.6          13.9        14.6
jannu_chan   shift  SS      2445.0        2480.4       2482.5    31.4         43.2        42.9
jannu_chan   shift  FF      2577.0        2598.2       2599.1    6.7          10.9        11.7
jannu_mbist  func   SS      0.1           0.8          6.9       40.1         46.7        47.4
jannu_mbist  func   FF      87.9          112.7        101.4     5.9          14.8        15.3
jannu_mbist  shift  SS      0.0           0.0          0.0       48.5         48.5        48.2
jannu_mbist  shift  FF      0.0           0.0          0.0       18.1         17.9        17.9
===========  =====  ======  ============  ===========  ========  ===========  ==========  ========

The partition is within 3 ps on all eight figures. The top is within 3 ps on six. Its func
setup reads 6.1 ps worse at SS and 11.4 ps better at FF than sign-off, from one wire: the
trunk over the inner partitions to the outer partitions' leaf buffers. Total capacitance and
resistance agree, but sign-off's parasitics put the long straight segment's capacitance at its
far end, and the layout tool spreads it along the wire, so the outer partitions' clock
arrives about 14 ps earlier in the flow. No option of the layout tool's extraction that was
tried reproduced it, and it stays open (signoff/pending). Shift setup is 0.0 in both timers
because the lockup latches borrow.

The ECO stage then ran on the layouts of c31e7f6 and found nothing that missed at either
corner in either mode, at either level, so it changed nothing (``build/*/eco/changes_*.rpt``:
0 cells added, removed or resized).
