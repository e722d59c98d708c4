Jannu-MBIST integration
=======================

Jannu-MBIST is delivered to the base die as one hard block, ``jannu_mbist``, 667.386 um
wide and 132.84 um high (492 rows). It holds the four channel partitions, each 123.228 um
by 128.52 um (476 rows), the 154.56 um SRAM column between ``u_chan1`` and ``u_chan2``,
and all the shared logic, and it is placed as a macro with its own supply grid up to M9.
The die connects its DFI, configuration, clock, reset and scan ports at the north and
south edges, lands its supply grid on the block's M8 and M9 straps, and times the
interfaces with the block's Liberty model.

This is release 2.3. The block holds its control outputs idle while ``scan_mode`` is
high, and ``scan_out`` at 0 while it is low (see Scan), as releases 1.1 and 2.0 did. Both
levels carry spare cells for metal-only changes (see Spare cells and metal-only changes).
Release 2.1 laid out both levels again with the scan chains stitched by clock tree and less
hold padding in the partitions, and release 2.2 lays them out once more with six RTL
defects mended (done tags, enables and CLEAR[3] during an element, the hand-over drain,
every WL and RL, and the configuration endpoint's codes). Release 2.3 mends the engines'
read rate at long RL and their refresh at the least tREFI, and lays both levels out again.
Of these changes, only the hand-over into test bears on the memory controller's traffic: it
waits the drain that the Jannu-MBIST interface gives under Mode changes, and its PREA comes
in the window given there. The outline, the ports and their pin positions are those of 2.0, and the SDCs,
models and parasitics of the hand-off are new.

Everything the die needs is in ``build/handoff/`` after ``make handoff``, which takes the
top from ``build/jannu_mbist/final``, its SDCs from ``constraints/jannu_mbist`` and the
parasitics of both levels from sign-off's own extraction (see Parasitics). Its file
``manifest.txt`` names the commit that the hand-off was built at, the level and layout that
the top comes from, the file that each SPEF was copied from, and each file with its level,
kind, corner, mode, size and checksum. The pin positions, supplies and scan figures below
were measured on the release 2.0 build (run record r18). The references, the model's
figures and the die trial come from the hand-off of the release 2.0.1 build, whose layouts
are those of 2.0, rebuilt on sign-off's extraction, through its checks (``make
check-timing-model``, ``make integration-trial`` and ``make check-handoff-sdc``).

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``jannu_mbist.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9, obstructions on M1 to M7
   * - ``jannu_mbist_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the block in mode ``func``, one corner a file
   * - ``jannu_mbist_references.txt``
     - the clock arrivals that the port budgets count from, per corner (see Clocks)
   * - ``jannu_mbist.gds``, ``jannu_chan.gds``
     - layouts; the top's GDS holds the partitions' layout and the SRAMs as abstracts
   * - ``jannu_mbist.v``, ``jannu_chan.v``
     - final netlists of both levels
   * - ``jannu_mbist_{ss,tt,ff}.spef``, ``jannu_chan_{ss,tt,ff}.spef``
     - parasitics of each level from sign-off's extraction (see Parasitics); the top's
       treats the partitions as macros
   * - ``jannu_mbist_{func,shift}_{ss,tt,ff}.sdc``, ``jannu_chan_{func,shift}_{ss,tt,ff}.sdc``
     - the constraints that each level is signed off with, one file for each mode and
       corner
   * - ``jannu_mbist_sdc_references.txt``
     - the register that each of these SDCs counts its port budgets from, per clock
   * - ``jannu_chan_spares.txt``, ``jannu_mbist_spares.txt``
     - the spare cells of each level (see Spare cells and metal-only changes)
   * - ``manifest.txt``
     - the commit, the level that the top comes from, and a line for each file above

The SDCs are given for a sign-off of the block itself (see Constraints of the block). The
die does not read them and needs only the abstract, the models and the references.

Parasitics
----------

Every SPEF in the hand-off is sign-off's own extraction of that level's final layout, from
a run of its parasitics group alone (``signoff run signoff/<level>.toml --only
parasitics``), copied from ``build/parasitics/<level>/parasitics/<corner>.spef``. The
block is signed off on this extraction, and flat timing, the clock targets and ``make
chan-budgets`` read it too. The flow's own extraction reads the top's clock trunk to the
outer partitions up to 9.6 ps earlier at their clock pins (run record r19), and the
partition's own clock tree earlier as well, so a die that timed the block on it would see
other clock arrivals than those it was signed off with. The SDC references, the top's
model and its references are measured on the same extraction (see Clocks and Constraints
of the block).

Sign-off's run writes SS, TT and FF, so every corner comes from it and none from the
flow. Should a run leave a corner out, ``make handoff`` stops at that copy rather than
hand off the flow's file in its place. ASAP7 has one set of extraction rules, so the three files of a level are the same
byte for byte, and each carries a corner's name only to go with that corner's libraries
and SDCs.

The files are IEEE 1481-1999 SPEF in ns, pF and ohm, with the names of the hand-off's
netlists. They are larger than the flow's (129 MB for the partition against 82 MB, 62 MB
for the top against 42 MB), mainly because they hold about 2.8 times as many coupling
capacitors and name the filler and tap cells too. Read in OpenSTA with the hand-off's
netlists, every loaded net is annotated. The partition's file read alone leaves 609
drivers without parasitics: the 598 outputs of its spare cells, the unused carry outputs
of three full adders, and the inputs ``bc_op[39:32]``, which nothing inside the partition
reads. In the whole block the top's file covers those inputs, and the same 3,236 drivers
stay unannotated as with the flow's files.

Outline and pins
----------------

The block is placed in R0 with its origin on the die's placement grid (0.054 um by
0.27 um). Mirrored placements were not tried. Every signal pin is a 0.032 um by 0.2 um
M7 shape on the north or south edge, on the M7 track grid (0.064 um pitch). Pins never
lie on the east or west edges.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 12 24

   * - edge
     - ports
     - x (um)
     - count
     - order
   * - north
     - ``ch0_mc_dfi_*``
     - 1.040 to 122.384
     - 678
     - bit order west to east
   * - north
     - ``ch1_mc_dfi_*``
     - 134.224 to 255.376
     - 678
     - bit order west to east
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``scan_clk``, ``ck_cfg``,
       ``rst_n``, ``cfg_rst_n``, ``cfg_in_*``, ``cfg_out_*``
     - 328.720 to 351.504
     - 90
     - as listed, west to east
   * - north
     - ``ch2_mc_dfi_*``
     - 411.984 to 533.200
     - 678
     - bit order east to west
   * - north
     - ``ch3_mc_dfi_*``
     - 545.168 to 666.384
     - 678
     - bit order east to west
   * - south
     - ``ch0_phy_dfi_*``, ``ch1_phy_dfi_*``
     - as ``ch0_mc``, ``ch1_mc``
     - 678 each
     - bit order west to east
   * - south
     - ``ck_dfi``
     - 333.712
     - 1
     -
   * - south
     - ``ch2_phy_dfi_*``, ``ch3_phy_dfi_*``
     - as ``ch2_mc``, ``ch3_mc``
     - 678 each
     - bit order east to west

Within a channel the data buses are interleaved, ``wrdata[i]`` beside ``rddata[i]``, with
the command and enable bits among them where the partition has its pins. Channels 2 and 3
run east to west because their partitions are mirrored. A DFI pin sits on the first free
M7 track east of its partition pin, so the pitch follows the partition's pins, 0.179 um
on average in every channel and one track (0.064 um) at the least. The configuration,
clock, reset and scan ports are four tracks (0.256 um) apart, except where an M7 strap of
the top's grid has pushed a run of them east and they close up to one track. The
positions above are read from the hand-off's LEF of run record r18, which gives the exact
place of every pin.

Routing over and around the block
---------------------------------

The abstract closes M1 to M7 over the whole outline, so no die wire may cross the block
below M8. M8 and M9 above the block carry the block's own supply straps, which are its
supply pins. The gaps between them (1.45 um in every 6.25 um) are not meant for die
signals, because the bumps land on these straps. Die wires reach the pins from outside the
outline on M7, or on M6 and a via, and the die should keep about 30 um free of other logic
along the north and south edges for them. The die trial of run record r18 placed the block
in a 720 um by 200 um die, 28.5 um from its west edge and about 33.5 um from its north and
south edges, buffered each of the 5,515 signal ports at the die's pin, and found a global
route on M2 to M7 for all 11,030 signal nets.

The pins face the PHY on the south and the controller on the north. A die port buffer
placed next to each pin keeps the block's load at the budgets' 5 fF (see Interface
timing).

Supplies
--------

The block has one supply, VDD at 0.63 V (SS), with ground VSS. Its grid runs from M1 and
M2 rails through M5 to M9 straps over the whole outline, and its supply pins are the M8
and M9 straps, as the hand-off's LEF of run record r18 gives them below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 20 30

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first VSS, VDD (um)
     - pins
   * - M8
     - horizontal
     - 1.9
     - 6.25
     - y = 2.05, 4.95
     - 21 VDD, 21 VSS, the full width
   * - M9
     - vertical
     - 1.9
     - 6.25
     - x = 2.05, 4.95
     - 106 VDD, 107 VSS, the full height

In each pitch a VSS and a VDD strap stand 1.0 um apart. The die continues these straps on
the same tracks, or lands its own M9 grid on them with a pitch that is a multiple of 6.25
um. The die trial of run record r18 continued every strap across the die (127 of VDD and
128 of VSS), M9 to the north and south edges and M8 to the east and west edges, and found
no strap of one net crossing a pin of the other.

Bumps stand on a 50 um grid per rail on M9, with VSS half a pitch east of VDD, in rows
centred on the block's height. Each 16 um pad is moved to the nearest point midway
between two M9 straps of its net, so it spans two of them. For this outline that is 13
columns of each rail in 3 rows. ``make top-bumps`` writes the feed points for sign-off
from the routed grid.

The static drop limit of 3% per rail (18.9 mV) is shared between the levels, 1% (6.3 mV)
inside a partition and 2% (12.6 mV) in the top, and each level is signed off against its
own share. The die's grid and bumps must therefore bring the supply to the block's M9
straps with no more drop than the bump model above gives. For the drop measured on the
current outline, see the README, section Status.

Clocks
------

``ck_dfi`` enters on the south edge at x = 333.712 um, below the clock unit at the
column's centre. ``ck_cfg`` and ``scan_clk`` enter on the north edge beside the
configuration ports. The block builds its own trees, and the divided clocks ``ck_half``
and ``ck_qtr`` never leave it.

The DFI budgets count from one reference, defined in the Jannu-MBIST specification,
section Clock latency budget. It is the mean ``ck_dfi`` arrival, taken midway between the
early and late arrival, at the top's own ``ck_dfi`` registers. These are the nine
registers of the clock unit (the divider counter, the reset synchronizer, the core reset
register and the stretch counter), on a branch padded to the partitions' port register
latency. The register nearest that mean is the reference pin. On sign-off's extraction of
the 2.0.1 build it is ``u_clock_unit.div_count[0]$_DFF_P_/CLK`` at every corner. The top's
sign-off sees the partitions as macros and so measures these nine registers only, and flat
timing names the same register at SS and FF (``build/checks/reference_func_SS.tcl`` and
``_FF.tcl``). The configuration budgets count in the same way from the mean ``ck_cfg``
arrival at the configuration endpoint's 295 registers.

The table gives the reference's latency after the rising edge at the block's clock pin,
with 5% derates, on sign-off's extraction of the release 2.0.1 build. The reference pin
lies within 0.1 ps of the mean at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ck_dfi, views (ps)
     - ck_dfi, flat (ps)
     - ck_cfg, views (ps)
     - ck_cfg, flat (ps)
   * - SS
     - 431.9
     - 440.6
     - 448.9
     - 458.0
   * - TT
     - 319.2
     -
     - 334.5
     -
   * - FF
     - 256.0
     - 260.0
     - 270.0
     - 274.2

The views columns are measured by the session that writes the model
(``flow/handoff/views.tcl`` in ``make handoff``), and ``jannu_mbist_references.txt`` holds
them with the latency of each of the nine registers. The flat columns are the same
registers in flat timing with every partition's parasitics (``make flat-timing``, section
port references of ``build/checks/flat_func_SS.rpt`` and ``_FF.rpt``), which has no TT
corner. The two differ by 8.7 ps at SS and 4.0 ps at FF on ck_dfi (9.1 and 4.2 ps on
ck_cfg). Flat timing and the top's sign-off drive the clock port with the budgets'
BUFx4_ASAP7_75t_R, while the model's session leaves the port without a driver, so the
driver's delay is left to the die. The top's sign-off, a session of the top alone with the
partitions as their views and the driver on, puts the mean of the nine registers at 440.7
ps at SS in the release run of run record r19 (``build/signoff/jannu_mbist/report.json``),
0.1 ps from flat timing. On the flow's extraction the views column read 1.2 ps earlier at
SS and 0.9 ps at FF (430.7 and 255.1 ps in run record r18). The views columns go with the
model, which also leaves the driver to the die, and they are what the die trial uses.

The PHY's and the controller's clocks must reach their DFI registers at the reference,
which is 431.9 ps at SS, 319.2 ps at TT and 256.0 ps at FF after the edge reaches the
block's ``ck_dfi`` pin, with their own latency also taken midway between early and late.
The DFI budgets of the specification then hold at the block's pins. A PHY or controller
clock that arrives later than the reference takes the difference from the setup of the
block's inputs and from the hold of its outputs, and one that arrives earlier takes it
from the hold of the inputs and the setup of the outputs. The test controller's clock must
reach its registers at the ck_cfg reference in the same way.

The die adds its own clock path up to the block's pin. In the die trial the edge at the
die's ``ck_dfi`` pin reached the block's pin 46.8 ps early and 53.5 ps late at SS, and
24.6 and 28.0 ps at FF, so the PHY and controller clocks were set 478.7 to 485.4 ps after
the die's pin at SS and 280.6 to 284.1 ps at FF. The trial credits the die's wire up to
the block's pin as common to both sides, so the reference takes the pin's late arrival
where the block's side is late and its early arrival where it is early.

Interface timing
----------------

The budgets are those of the Jannu-MBIST specification, section Port budgets. They count
from the references under Clocks and hold at the block's pins with a BUFx4_ASAP7_75t_R
driver and a 5 fF load, in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - delay max (ps)
     - delay min (ps)
     - clock
   * - PHY inputs (``ch*_phy_dfi_rddata*``)
     - 441
     - 70
     - ck_dfi
   * - PHY outputs
     - 441
     - -30
     - ck_dfi
   * - controller inputs and outputs
     - 271
     - 0
     - ck_dfi
   * - configuration stream
     - 2000
     - 0
     - ck_cfg

Setup uncertainty is 3% of the period (20.34 ps on ck_dfi, 120 ps on ck_cfg), hold
uncertainty 8 ps, and the derate 5% early and late. A die port buffer and the die's wire
between the block's pin and the PHY or controller come out of the outer side of each
budget.

The model gives each port's own timing from the clock edge at the block's clock pin. The
table lists the worst port of each group over the four channels, from flat timing on
sign-off's extraction in ``make check-timing-model``
(``build/handoff/timing_model/flat_SS.txt`` and ``flat_FF.txt``). Setup is how long before
the edge an input must arrive (negative: after it), hold how long after it the input must
stay, and clock to output the latest and earliest change of an output. The model agrees
with flat timing within 0.9 ps on every DFI port and within 1.2 ps on every configuration
output. The hold of the configuration inputs differs more, by up to 2.2 ps on
``cfg_in_data``, 3.9 ps on ``cfg_in_valid`` and 3.9 ps on ``cfg_out_ready`` at SS (1.9,
2.3 and 2.1 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 22 19 15 15 15 14

   * - group
     - figure
     - SS (ps)
     - FF (ps)
     - slack SS (ps)
     - slack FF (ps)
   * - PHY inputs
     - setup, hold
     - -299.3, 439.1
     - -200.3, 276.1
     - 74.8, 57.3
     - 156.9, 41.3
   * - PHY outputs
     - clock to output
     - 634.3, 510.9
     - 375.7, 314.1
     - 15.7, 26.4
     - 98.2, 12.4
   * - controller inputs
     - setup, hold
     - -149.5, 332.9
     - -132.7, 218.9
     - 95.0, 88.5
     - 259.2, 28.4
   * - controller outputs
     - clock to output
     - 664.3, 514.7
     - 383.2, 309.5
     - 157.9, 61.3
     - 261.4, 37.6
   * - configuration inputs
     - setup, hold
     - 2.1, 380.7
     - -42.0, 237.3
     - 1428.3, 55.1
     - 1650.5, 21.4
   * - configuration outputs
     - clock to output
     - 1168.8, 627.3
     - 623.1, 356.0
     - 1168.0, 154.6
     - 1529.1, 70.2

The slack columns are setup and hold against the budgets at the block's pins in the die
trial (``make integration-trial`` on the same hand-off,
``build/integration/trial/result.txt``), with die port buffers and the PHY and controller
clocked at the views' reference. The PHY outputs have the least margin, 15.7 ps of setup
at SS and 12.4 ps of hold at FF, so they leave little room for a load beyond the budget's
5 fF. In the trial the die's buffer and wire took up to 60.7 ps at SS on the DFI ports
beyond the block's pins (72.7 ps on the configuration ports), and this comes out of the
PHY's and the controller's share of each budget. Counted at the die's own pins, the PHY
outputs miss setup at SS by up to 42.9 ps (channel 2), so with a die path like the trial's
the PHY itself gets that much less than the budget. The PHY inputs keep at least 19.2 ps
there.

The hold gates are in the model and in both checks, and the held ports are inside their
groups' figures above. In 2.0 the gates are synthesized with the rest of the top and placed
with it. ``ch1_mc_dfi_rddata_valid[1]`` is the latest controller output at SS (664.3 ps)
and ``ch3_mc_dfi_rddata_valid[1]`` at FF (383.2 ps), and ``cfg_out_valid`` the earliest
configuration output (627.3 ps at SS, 356.0 ps at FF).

``cfg_out_data`` is also read from the configuration endpoint's response FIFO, which is
written on ``ck_qtr``, so the model has arcs from ``ck_dfi`` to it as well. That crossing
is qualified by the FIFO's synchronized write pointer, and the die times the configuration
ports against ``ck_cfg`` only, with ``ck_dfi`` and ``ck_cfg`` in asynchronous clock
groups.

The model's setup and hold checks carry the block's own 5% derate, and its delay arcs
carry none. A die that derates its cells by 5% early and late derates the model's arcs
too, as the check against flat timing does. The model has early and late clock to output
(the early ones in the groups with an ``sdf_cond``), and it covers mode ``func`` only.
Scan ports and shift timing are not in it.

Resets
------

Both resets are active low and asynchronous to every clock, and each enters through
two-flop synchronizers inside the block. They need no timing from the die beyond the
block's own bound of one ck_qtr period (2711.86 ps) from the pin to the first
synchronizer stage.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low
     - release
   * - ``rst_n``
     - 12 ns
     - the partitions take DFI traffic again at most 79 ck_dfi cycles after ``rst_n``
       rises; 80 cycles (54.2 ns) may be counted on
   * - ``cfg_rst_n``
     - 12 ns
     - the first word accepted on ``cfg_in`` afterwards is a header

12 ns is three ck_cfg periods, so at least one of the two ck_cfg edges that sample a low
pulse is clean. The resets may be asserted and released in any order and overlap. The
DFI outputs are idle from the sixth ck_dfi edge after ``rst_n`` falls, and ``st_rvalid``,
``fr_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` stay low while the logic behind them
is in reset. Every register resets synchronously, so the clocks must run during reset.
Leaving scan test mode takes the resets in a set order, given under Scan.

Scan
----

The block has full scan with 8 chains. Chain ``i`` runs from ``scan_in[i]`` through the
top's own segment ``i``, then chain ``i`` of ``u_chan0``, ``u_chan1``, ``u_chan2`` and
``u_chan3``, and through its hold gate to ``scan_out[i]``
(``build/jannu_mbist/chains/chains.rpt``). In the top's netlist a lockup latch
(``scan_lockup_<i>_<segment>``) ends each of the five segments, 40 in all, and each
partition ends its own chain ``i`` with one more (``scan_lockup_<i>``), 8 in a copy and 32
in the four. The scan flush reports the chains in
``build/scan_flush/jannu_mbist/sim.log``, and in run record r18 it found 71,723 scan flops
and 72 lockup latches (40 of the top and 32 of the partitions) on them. The spare flops
are in no chain (see Spare cells and metal-only changes).

The release 2.1 layouts stitch each chain one clock tree at a time, with a lockup latch
(``scan_lockup_<i>_tree_<k>``) wherever a chain passes from one tree to the next, as the
Jannu-MBIST specification gives in section Test. The scan flush of the release 2.1 layouts
(``build/scan_flush/jannu_mbist/chains.rpt``) found the same 71,723 scan flops, 543 or 544
of each chain in the top's segment, and 82 lockup latches: the top's 40 at its segment
ends and 2 where its segments 0 and 7 change tree, and in each partition copy 8 at its
chain ends and 2 where its chains 6 and 7 change tree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 8, ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - length
     - 8,963 to 8,968 flops a chain (544 or 539 in the top's segment, 2,105 or 2,106 in
       each partition's), and 9 lockup latches (the top's 5 and the one that ends each
       partition's chain)
   * - shift clock
     - ``scan_clk``, 10 ns (100 MHz), 300 ps setup uncertainty
   * - scan port budgets
     - 2 ns of input and output delay in ``shift``, BUFx4 driver, 5 fF load
   * - inversion
     - the partitions' chains 0, 2, 4 and 6 invert (SDFH has QN only), and from
       ``scan_in`` to ``scan_out`` only chain 7 inverts

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_clk``
     - 0
     - 100 MHz
   * - ``ck_dfi``, ``ck_cfg``
     - running
     - 0

In ``shift`` the root muxes pass ``scan_clk`` to all three divided clocks, whose gates
``scan_mode`` holds open, and every other clock gate is held open by ``scan_en``.

Held outputs
~~~~~~~~~~~~

The port registers are scan flops, so while the chains shift every DFI and configuration
output would change on each scan_clk edge. The block therefore holds the outputs that the
PHY, the controller and the test controller act on at their idle value while ``scan_mode``
is high, and holds ``scan_out`` at 0 while ``scan_mode`` is low. Each hold is a gate
ahead of the port buffer, so it follows ``scan_mode`` at once, whatever state the block is
in. The Jannu-MBIST interface, section Scan test mode, defines the holds.

.. list-table::
   :header-rows: 1
   :widths: 48 10 22 20

   * - outputs
     - count
     - held while
     - held value
   * - op field of each word of ``ch*_phy_dfi_row`` and ``ch*_phy_dfi_col`` (bits 23:21
       and 47:45)
     - 48
     - ``scan_mode`` high
     - 0 (NOP)
   * - ``ch*_phy_dfi_wrdata_en``, ``ch*_phy_dfi_rddata_en``
     - 16
     - ``scan_mode`` high
     - 0
   * - ``ch*_mc_dfi_rddata_valid``
     - 8
     - ``scan_mode`` high
     - 0
   * - ``cfg_in_ready``, ``cfg_out_valid``
     - 2
     - ``scan_mode`` high
     - 0
   * - ``scan_out``
     - 8
     - ``scan_mode`` low
     - 0

The scan flush of the top samples the 74 outputs held in shift in every shift and capture
cycle, and checks ``scan_out`` at 0 with ``scan_mode`` low, with the chain ends at 1 and
at 0 (``build/scan_flush/jannu_mbist/sim.log``). In run record r18 it never found a held
output away from 0 in 82,986 shift and capture cycles (165,972 samples). Flat timing reads
the held outputs as constant 0 in ``shift``, and ``scan_out`` as constant 0 in ``func``
(``build/checks/flat_timing.txt``).

The write and read data (``ch*_phy_dfi_wrdata``, ``ch*_mc_dfi_rddata``), the address and
other fields below the op in each command word (bits 20:0 and 44:24 of
``ch*_phy_dfi_row`` and ``ch*_phy_dfi_col``) and ``cfg_out_data`` are not held. They still
show chain data while ``scan_mode`` is high, and the die may ignore them. The PHY reads the
command fields only with a command in the op field and the write data only with
``wrdata_en``, the controller takes read data only with ``rddata_valid``, and the test
controller takes ``cfg_out_data`` only with ``cfg_out_valid``. All of these are held at 0.

Leaving test mode
~~~~~~~~~~~~~~~~~

The holds end when ``scan_mode`` falls, but the port registers still hold the last
shifted or captured data then, and they clear only through the reset pipelines. A port
register left with a write command and its enable would send the PHY a write as soon as
``scan_mode`` falls. The die's test controller must therefore leave test mode in this
order:

1. With ``scan_mode`` still high and ``scan_en`` low, assert ``rst_n`` and ``cfg_rst_n``,
   then give at least 5 pulses on ``scan_clk``.
2. With ``scan_clk`` low and both resets still asserted, lower ``scan_mode``.
3. Start ``ck_dfi`` and ``ck_cfg``.
4. Release the resets as under Resets.

Every domain runs on scan_clk during the pulses, and 5 edges carry the asserted resets
through the synchronizers and the reset pipelines into every held port register. The
ck_dfi side needs all 5, and the ck_cfg side (``cfg_in_ready`` and ``cfg_out_valid``) is
clear after 3. The Jannu-MBIST interface derives the count in section Scan test mode, under Leaving test
mode. The held outputs then stay idle from the fall of ``scan_mode`` until the block
drives its first command or valid after the release. With fewer pulses, some port
registers still hold chain data when ``scan_mode`` falls, and the PHY, the controller or
the test controller sees it as traffic.

Constraints of the block
------------------------

The twelve SDCs are those that each level is signed off with, for a flat or hierarchical
sign-off of the block. There is one for each level, mode and corner, named
``<level>_<mode>_<corner>.sdc`` (``jannu_chan_func_ss.sdc``, ``jannu_mbist_shift_ff.sdc``).
They source no file and need nothing of our sign-off installation. Besides SDC commands
they use only ``set``, ``expr``, ``if`` and ``llength``, so any timer that reads Tcl SDC
reads them as they are.

The port budgets count from the mean clock arrival at the level's own registers, as under
Clocks, and every ``set_input_delay`` and ``set_output_delay`` names the register nearest
that mean as ``-clock ck_dfi -reference_pin [get_pins {...}]``. Our own constraints find
that register on the routed layout with a helper of the sign-off installation. The hand-off
has it written out instead, and because the register is not the same at every corner, each
corner has a file of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - SDCs
     - clocks with a reference
     - registers measured
   * - ``jannu_mbist_func_*``
     - ``ck_dfi``, ``ck_cfg``
     - the top's own, with the partitions as their timing views
   * - ``jannu_mbist_shift_*``
     - ``scan_clk``
     - the top's own, with the partitions as their timing views
   * - ``jannu_chan_func_*``
     - ``ck_dfi``, ``ck_qtr``
     - the partition's, on the partition alone
   * - ``jannu_chan_shift_*``
     - ``scan_clk``
     - the partition's, on the partition alone

``jannu_mbist_sdc_references.txt`` has one line for each level, mode, corner and clock
with the reference pin, and the SDCs take their pins from it. Each pin is measured in a
session of its own for that level, mode and corner, on the final layout with its clock
trees and sign-off's extraction of the same corner, the SPEF that the hand-off carries.
The top's ``ck_cfg``, for example, counts from
``u_cfg_endpoint.u_in_fifo.storage[5][13]$_DFFE_PP_/CLK`` at SS, ``storage[0][15]`` at TT
and ``write_gray[0]`` at FF. The registers near a mean arrive within a fraction of a
picosecond of each other, so the choice moves with the extraction. On the flow's
extraction the top's ``ck_cfg`` counted from ``storage[0][3]``, ``storage[4][20]`` and
``storage[6][15]``, and 16 of the 18 pins differ between the two. The top's func pins are
also those of ``jannu_mbist_references.txt``, and ``make handoff`` stops if the two files
disagree. A flat session of the whole block reads the top's SDC as it is, and so counts
from the registers that the top alone chose. A mean over the flat block would move with
the partitions' registers.

Each SDC also makes every clock propagated, since the references were measured on the
built trees. A session reads the netlists and the parasitics of one corner, then the SDC
of that corner, and must not mix corners.

The partition's DFI budgets are written into its func SDCs as the ``budget`` array
(``set budget(phy_in,max) 464.7`` and so on). They are derived from the routed top by
``make chan-budgets``. Each is the top's budget at the block's pin, plus the greatest delay
(for a least budget, the least) of the top's DFI port path over the four copies, plus the
offset between the top's reference and the partition's own mean ``ck_dfi`` arrival (minus
for outputs), with 6 ps kept in hand on the least budgets for hold read flat, and widened
by the interface's guard band. The top's DFI input and controller output paths hold just
the port buffer and the wire, kept as placed, so that no hold repair of the top moves them.
The top's hold repair pads the PHY outputs, which the partition can't pad, path by path.
The header of
``constraints/jannu_chan/budgets.tcl`` names the commit of the routed top that the values
in the hand-off were derived from.

In ``func`` the partition's ``ck_half`` and ``ck_qtr`` are clocks of their own on its
ports, of a fixed phase to ``ck_dfi``, and each carries as source latency the offset of the
top's trunk to that pin against the ``ck_dfi`` trunk at the same copy, early and late, at
the corner that the session names (``clock_latency.tcl``). ``ck_dfi`` carries none. A
timer of the partition alone then sees the paths between the three clocks as the block
gives them. In ``shift`` one ``scan_clk`` stands on the three pins without an offset,
since every chain link between trees ends at a lockup latch.

Every exception keeps its written reason as a comment, as in our own constraints. Only the
references, the budgets, the propagated clocks and the generator's header line differ from
them.

The top's SDCs come from ``constraints/jannu_mbist``. In ``func`` the case on
``scan_mode`` at 0 holds every ``scan_out`` gate at 0, so ``scan_out`` is constant and has
no false path. In ``shift`` the case on ``scan_mode`` at 1 holds
the other 74 gates at 0, and only the outputs that are not held keep a false path, for the
reason given under Scan.

``make check-handoff-sdc`` times each level in both modes at SS and FF twice: once on the
final layout with our own SDC and the helper (the top flat, counting from the references
of the top alone), and once from the hand-off folder and the kit's libraries alone with
the hand-off's SDC. Both read sign-off's extraction, the first from ``build/parasitics``
and the second through the hand-off's copy. The second session refuses a ``source`` of any
file outside the hand-off folder and any command that is neither an SDC command nor one of
a few plain Tcl commands (such as ``set``, ``expr`` and ``if``). The check compares the
worst setup and hold slack of the whole block, of every clock and of every port group, and
each reference pin by name. It passes only when every slack agrees within 1 ps and every
pin is the same, because the registers near the mean arrive within a fraction of a
picosecond of each other and a wrong one would hardly move a slack.

Models inside the block
-----------------------

The 13 SRAMs are ``fakeram_256x64`` of the kit, which has a typical view only. Their
paths are timed with a 10% derate at every corner, so figures that rest on them are
estimates. Their layout is not in the kit, and the top's GDS holds them as abstracts.

Each partition is placed four times from one layout (``u_chan2`` and ``u_chan3``
mirrored). Its timing views at SS, TT and FF come from its own flow
(``build/jannu_chan/views/``) on the flow's extraction, and the top's flow and sign-off
read them. The top's model is not written with these. ``make handoff`` writes the
partition's views again from sign-off's extraction of the partition
(``flow/handoff/chan_views.tcl``, into ``build/handoff/work/``), each corner in a session
of its own and from an SDC without ``set_driving_cell``, and writes the top's model with
them. With the flow's views the model sat 2.9 to 5.7 ps early against flat timing at every
DFI port, because the flow's extraction reads the partition's clock tree early.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a logic fix can be made later in the metal
and via layers alone. Every group holds the same 15 RVT cells:

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 30

   * - kind
     - master
     - count
     - inputs
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 2
     - tied low
   * - ``nand``
     - NAND2x1_ASAP7_75t_R
     - 2
     - tied high
   * - ``nor``
     - NOR2x1_ASAP7_75t_R
     - 2
     - tied low
   * - ``aoi``
     - AOI22x1_ASAP7_75t_R
     - 1
     - tied high
   * - ``oai``
     - OAI22x1_ASAP7_75t_R
     - 1
     - tied low
   * - ``xor``
     - XOR2x1_ASAP7_75t_R
     - 1
     - tied low
   * - ``buf``
     - BUFx4_ASAP7_75t_R
     - 2
     - tied low
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 2
     - CLK, D, SI and SE tied low
   * - ``tielo``, ``tiehi``
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - drive the group's tie nets

The outputs of the gates and flops are unconnected. A cell is named
``spare_<group>_<kind><n>`` (``spare_7_nor1``), and its group's tie nets are
``spare_<group>_low`` and ``spare_<group>_high``. Inside the block the partitions' spares
carry their copy's name in front (``u_chan2/spare_7_nor1``). The spare flops are in no
scan chain.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - partition (each copy)
     - top
   * - where the groups stand
     - a checkerboard lattice over the core, and along the inner edges of the north and
       south DFI port-register bands
     - a checkerboard lattice over the column and the repeater channels, the north and
       south edge strips, and beside the sequencer, the fail logger and the configuration
       endpoint
   * - lattice pitch
     - 16 um
     - 24 um
   * - reach (Manhattan, from any register or port cell to a group's centre)
     - at most 20 um
     - at most 30 um
   * - groups, run record r18
     - 46 (690 cells), worst reach 18.8 um
     - 64 (960 cells), worst reach 27.4 um
   * - spare list
     - ``build/handoff/jannu_chan_spares.txt``
     - ``build/handoff/jannu_mbist_spares.txt``

The four partition copies hold 184 groups in all in run record r18. Each list has a
line for every spare cell with its instance, group, kind and master, and ``make
check-spares`` holds the final layouts to the lists.

A metal-only change uses the spares as follows:

1. Take from the list the nearest group whose cells are all still unused, so that the new
   wires stay short.
2. Disconnect the inputs that the new logic drives from their tie net and connect them to
   the new logic's signals. An input that the new function does not use stays on its tie
   net.
3. Connect the cell's output to its loads.
4. Route the changed nets only, and extract and time the level again.

A spare flop also needs its CLK connected to a leaf of its clock domain's tree. Its SI and
SE stay tied low unless it is to join a chain, in which case the chain is restitched and the
scan flush run again. Every used cell is removed from the spare list, because the list
exempts the spare flops from flat timing, the layout check and the scan flush, and the spare
check would otherwise find a listed cell that is not a spare.

The base layers (cells, placement, wells and implants) stay as they are, and the sign-off
configuration of a release made this way would keep them in its frozen table.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - what it does
   * - ``make handoff``
     - copies layouts, netlists, sign-off's parasitics and spare lists into
       ``build/handoff/``, measures the SDCs' references
       (``flow/handoff/sdc_references.tcl``) and writes the SDCs of each level, mode and
       corner (``scripts/handoff_sdc.py``), writes the partition's views on sign-off's
       extraction (``flow/handoff/chan_views.tcl``), the abstract and the models from the
       final top (``flow/handoff/views.tcl``,
       ``flow/handoff/abstract.tcl``), the references and the manifest, and a headed copy
       of each view in ``build/handoff/views/``
   * - ``make views``
     - copies the headed views and SDCs to ``views/``, to be committed
   * - ``make check-timing-model``
     - times every DFI and configuration port on the flat layout and on the model at SS
       and FF, and prints a table that ends in PASS or FAIL
   * - ``make integration-trial``
     - places the block in a 720 um by 200 um die from ``build/handoff/`` and the kit,
       continues its supplies, places and buffers the die's pins, routes globally and
       times the interfaces against the budgets
   * - ``make check-handoff-sdc``
     - times both levels in both modes at SS and FF with our own SDCs and with the
       hand-off's, and prints a table that ends in PASS or FAIL
   * - ``make chan-budgets``
     - derives the partition's DFI budgets from the routed top into
       ``constraints/jannu_chan/budgets.tcl``, and the source latency of its ck_half and
       ck_qtr clocks at each corner into ``constraints/jannu_chan/clock_latency.tcl``, and
       leaves both alone when the routed top lies inside them
   * - ``make check-timing-model-selftest``, ``make integration-trial-selftest``
     - run both checks on a damaged model and on an abstract with a pin removed, and
       pass only if the checks fail
   * - ``make check-handoff-sdc-selftest``
     - runs the SDC check on copies of the partition's SDCs that source or call the
       sign-off helper or name another corner's register, and passes only if each is
       refused or fails

``make handoff`` rebuilds from the final layouts of both levels and asks for them first,
so a changed layout is carried through. Each committed view begins with one header line. It names the view's generator
(``scripts/handoff_sdc.py`` for the SDCs, ``flow/handoff/views.tcl`` for the abstract and
the models), the level whose layout the view comes from (``jannu_chan`` for the partition's
SDCs) and the last commit of the layouts' sources (``rtl``, ``constraints``, ``flow``,
``tools``, ``Makefile``, ``design.json``). Sign-off compares
the committed LEF and SDCs with the rebuilt ones as text, header included, and the Liberty
files entry by entry.

The check against flat timing allows 5 ps a port. The model and flat timing read the same
extracted layout, so what remains is the interpolation of the model's tables and of the
partitions' views, 3.9 ps at the most on the hand-off of the 2.0.1 build, and 5 ps is a
third of the 15 ps within which every DFI port register is held. Both read sign-off's
extraction, and the model is written with partition views made from it (see Models inside
the block).