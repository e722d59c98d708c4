ECO 1 on the released top's layout
==================================

Level ``jannu_mbist_eco1`` (commit faae6c5) holds 82 outputs of the top while scan_mode is high (the PHY command
ops and enables, the controller read valids, ``cfg_in_ready`` and ``cfg_out_valid``) and
``scan_out`` while it is low. The change was made on the released routed database
(``build/jannu_mbist/eco/jannu_mbist.odb``), which ``make eco1-final`` takes through three
stages: ``holds`` puts an AND2 ahead of each held port's buffer, ``eco`` runs the four repair
rounds of the released top with the level's constraints, and ``final`` writes the DEF, netlist
and GDS. A clean build of the three took 1 min 54 s on 4 threads and gave the same DEF and
netlist twice.

Held outputs on the released layout
-----------------------------------

Each held port was timed as sign-off times port budgets, one corner a session, under the
released constraints (``make eco1-released-timing``). ``scan_out`` is a false path in func, so
it is judged in shift.

===========  =====  ==============  ============  ==========================  ==================
group        ports  setup SS (ps)   hold FF (ps)  top's path                  port buffer
===========  =====  ==============  ============  ==========================  ==================
PHY ops      48     64.6 to 78.2    33.2 to 37.3  pin, hold buffer, 3-6 um    BUFx4 SL, 31-32 ps
PHY enables  16     64.7 to 76.8    34.2 to 37.2  pin, hold buffer, 3-5 um    BUFx4 SL, 31-32 ps
MC valids    8      233.3 to 246.1  61.4 to 64.3  pin, 2-3 um                 BUFx4 SL, 30-31 ps
cfg          2      1576.6, 1596.4  72.7, 76.3    endpoint logic, 59-72 um    BUFx4 SL, 32-42 ps
scan_out     8      2042 to 2191    5162 to 5178  lockup, 6-7 repeaters       BUFx2 R, 45-50 ps
===========  =====  ==============  ============  ==========================  ==================

Every PHY op and enable has exactly one hold buffer (BUFx4_ASAP7_75t_R, 39.5 to 40.2 ps at SS,
15.3 to 15.6 ps at FF) between the partition pin and the port buffer. The timing model's table
gave these ports about 21 ps of setup; the routed layout shows 64.6 ps at least.

All gates are AND2x2_ASAP7_75t_R. At the PHY ports the gate takes the hold buffer's place and
net, so we expected about 9 ps of setup back and 2 to 3 ps of hold lost. Elsewhere it is a new
cell in series (28 to 36 ps expected), which the slack above covers, so no port buffer was
resized and no SLVT gate was needed.

scan_mode branches
------------------

The gates hang on ten branch drivers (an INVx3 per south edge, an INVx2 per north edge and for
the column, a BUFx2 for ``scan_out``), which hang on one new buffer beside scan_mode's port
buffer; the released net gains that one load. With the case on scan_mode lifted, round 1 found
the branches' root over its slew limit and repaired it with every other net and cell held::

    eco1_scan_mode_drive_south3/A         320.00  778.00 -458.00 (VIOLATED)

The repair put 19 buffers into five nets of the tree.

The repaired tree has 1,293 um of wire and no limit missed (``scan_mode_1_repaired.rpt``).
A first try let repair reach the whole design, and it also changed the threshold of 20 released
repeaters over the partitions; the hold on other nets was added for that.

After the ECO
-------------

======================  ================  ==============  =================  ==============
group                   setup SS (ps)     hold FF (ps)    change, setup      change, hold
======================  ================  ==============  =================  ==============
PHY ops                 74.3 to 88.3      30.5 to 34.8    +9.0 to +10.2      -2.8 to -2.3
PHY enables             74.1 to 86.9      31.4 to 34.9    +8.8 to +10.1      -2.8 to -2.2
MC valids               187.0 to 207.0    75.2 to 84.4    -51.3 to -29.3     +13.3 to +21.6
cfg                     1551.7, 1568.0    84.7, 89.5      -24.9, -28.4       +12.0, +13.2
scan_out (shift)        2013 to 2161      5174 to 5190    -31.5 to -28.0     +11.3 to +12.9
======================  ================  ==============  =================  ==============

The held outputs read as constant 0 in shift, and ``scan_out`` as constant 0 in func. The MC
valid[0] gates of ``u_chan0``, ``u_chan2`` and ``u_chan3`` found no free site near their port
buffers and stand 8 to 12 um away along the strip, which costs them about 15 ps more
than the others.

=============  ==========  ==========  ==========  ==========
worst slack    func SS     func FF     shift SS    shift FF
=============  ==========  ==========  ==========  ==========
released       2.9, 42.8   118.7, 14.6 0.0, 28.5   0.0, 2.8
ECO 1          2.9, 42.8   118.7, 14.6 0.0, 29.3   0.0, 3.0
=============  ==========  ==========  ==========  ==========

Setup is given first, then hold. Shift setup is 0.0 at both because the lockup latches borrow,
as released. Rounds 2 to 4 changed nothing.

Against the released layout, fill left out: 112 cells added (82 AND2x2 R, 4 INVx3 R, 5 INVx2 R,
12 BUFx2 R, 3 BUFx2 L, 1 BUFx2 SL, 3 BUFx3 R, 1 BUFx8 R, 1 BUFx16f SL), 64 removed (the hold
buffers, in ``holds/removed_hold_buffers.rpt``, which the frozen check's except list must name),
none resized and none moved. Released cells were locked through each legalization, and
``final/changes.rpt`` compares every released cell's master, place and orientation with the
final database. The router left 0 violations, ``check_wiring`` 0 faults and ``check_antennas``
none. The column's utilization stays at 61.9%.

Flat timing of the ECO layout
-----------------------------

Flat timing (``make flat-timing`` on the ECO level) gives the held outputs' groups beside the
released top's:

==============  ======================  ======================
group           func setup SS (ps)      func hold FF (ps)
==============  ======================  ======================
PHY ops         24.0 -> 33.7            10.0 -> 7.2
PHY enables     24.1 -> 33.5            11.0 -> 8.2
MC valids       192.7 -> 146.7          38.2 -> 52.0
cfg handshake   1570.9 -> 1546.0        69.2 -> 81.2
==============  ======================  ======================

In shift the case on scan_mode reads all 74 held outputs as constant 0, and in func
``scan_out``. The two thin margins of 1.0 are unchanged: shift hold at FF +0.109 ps on the
chain link in ``u_chan0``, func setup at SS +2.810 ps on ``ch3_phy_dfi_rddata[284]``.

Sign-off's frozen check passes on the final layout (7 of 7 items, the 64 hold buffers excepted),
as do its structure, electrical, sdc, constrained and exceptions checks, and the equivalence of
the final netlist with the resynthesized patched RTL with only scan_en held. The same proof
refuses the released top's netlist, which has no holds. About 1,400 fill cells in the changed
rows were laid again under new names; the frozen check does not count fill.
