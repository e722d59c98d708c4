Jannu-MBIST interface
=====================

Jannu-MBIST sits on the DFI of four HBM channels, between the memory
controller and the PHY. Each channel passes through a partition,
``jannu_chan``, which either registers the controller's traffic through to the
PHY (bypass) or drives traffic from its engines and compares all the data
that comes back (test). The top level, ``jannu_mbist``, holds the four
partitions, the microcode sequencer, the fail log, lane analysis and the
configuration endpoint through which the die's test controller runs
everything.

This document gives what can be seen at the ports of both levels and in the
registers. Formats, widths and functions come from the package ``jannu_pkg``,
which the RTL, the reference model and the testbenches all import. Clocking,
resets and the floorplan are in the Jannu-MBIST specification.

Ports
-----

Top level
~~~~~~~~~

Each channel ``c`` (0 to 3) has a set of DFI ports with the prefix
``ch<c>_``. The controller side is on the north edge and the PHY side on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 38 8 14 12

   * - port
     - dir
     - width
     - clock
   * - ``ch<c>_mc_dfi_row``, ``ch<c>_mc_dfi_col``
     - in
     - 48 each
     - ck_dfi
   * - ``ch<c>_mc_dfi_wrdata``
     - in
     - 288
     - ck_dfi
   * - ``ch<c>_mc_dfi_wrdata_en``, ``ch<c>_mc_dfi_rddata_en``
     - in
     - 2 each
     - ck_dfi
   * - ``ch<c>_mc_dfi_rddata``, ``ch<c>_mc_dfi_rddata_valid``
     - out
     - 288, 2
     - ck_dfi
   * - ``ch<c>_phy_dfi_row``, ``ch<c>_phy_dfi_col``
     - out
     - 48 each
     - ck_dfi
   * - ``ch<c>_phy_dfi_wrdata``
     - out
     - 288
     - ck_dfi
   * - ``ch<c>_phy_dfi_wrdata_en``, ``ch<c>_phy_dfi_rddata_en``
     - out
     - 2 each
     - ck_dfi
   * - ``ch<c>_phy_dfi_rddata``, ``ch<c>_phy_dfi_rddata_valid``
     - in
     - 288, 2
     - ck_dfi
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - in, in, out
     - 32, 1, 1
     - ck_cfg
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - out, out, in
     - 32, 1, 1
     - ck_cfg
   * - ``ck_dfi``, ``ck_cfg``, ``scan_clk``
     - in
     - 1 each
     - clocks
   * - ``rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     - asynchronous, active low
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk

The top adds no register stage between its DFI ports and the partition's, so
the cycle relations given below for a partition also holds at the
``ch<c>_`` ports.

Partition
~~~~~~~~~

The partition's DFI ports have the same names without the ``ch<c>_`` prefix.
Its other ports are all on ck_qtr except where noted.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - port
     - dir
     - width
     - meaning
   * - ``ck_dfi``, ``ck_half``, ``ck_qtr``
     - in
     - 1 each
     - the three clocks from the top's divider
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to all three clocks
   * - ``chan_id``
     - in
     - 2
     - channel number, tied at the top
   * - ``bc_valid``, ``bc_op``
     - in
     - 1, 64
     - broadcast operation
   * - ``st_done_tag``
     - out
     - ENGINES
     - tag of the last element each engine finished (reset 0)
   * - ``st_busy``
     - out
     - ENGINES
     - engine is running an element
   * - ``st_fail``
     - out
     - ENGINES
     - engine has seen a compare fail since its fail map was cleared
   * - ``st_rdata``, ``st_rvalid``
     - out
     - 32, 1
     - register read answer
   * - ``fr_valid``, ``fr_data``, ``fr_ready``
     - out, out, in
     - 1, 192, 1
     - fail records
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan, on scan_clk (which arrives on the three clock pins in shift)

``ENGINES`` is a constant of ``jannu_pkg`` (2 as planned, 1 at the low end of
its range). With 2, engine ``e`` serves pseudo-channel ``e``. With 1, the one
engine serves both pseudo-channels in turn. Where a field below is given per
engine, the bits of engine 1 read 0 when ``ENGINES`` is 1, except in MODE.

DFI
---

Commands
~~~~~~~~

Each of ``*_dfi_row`` and ``*_dfi_col`` carries one 24-bit word per
pseudo-channel. Bits ``24*pc+23`` to ``24*pc`` belong to pseudo-channel
``pc``. A command is valid for one ck_dfi cycle, and op code 0 (NOP) is idle.

.. list-table:: Row command word (``row_cmd_t``)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - values
   * - 23:21
     - op
     - 0 NOP, 1 ACT, 2 PRE, 3 PREA, 4 REF
   * - 20:19
     - sid
     - stack ID
   * - 18:15
     - bank
     - bank (its bank group is bank[1:0])
   * - 14:0
     - row
     - row, used by ACT

.. list-table:: Column command word (``col_cmd_t``)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - values
   * - 23:21
     - op
     - 0 NOP, 1 RD, 2 WR
   * - 20:19
     - sid
     - stack ID
   * - 18:15
     - bank
     - bank
   * - 14:6
     - reserved
     - 0
   * - 5:0
     - col
     - column

PRE closes one bank of one stack ID. PREA and REF act on all banks of all
stack IDs of the pseudo-channel, and the engines drive their other fields as 0.
Op codes 5 to 7 of the row word and 3 to 7 of the column word are not sent
by the engines. In bypass any word is passed unchanged.

Data and lanes
~~~~~~~~~~~~~~

A channel has 72 lanes (64 DQ and 8 ECC), and each lane carries four UI
(phases) per ck_dfi cycle. Bit ``72*p + l`` of ``*_dfi_wrdata`` and
``*_dfi_rddata`` is lane ``l`` in phase ``p``. Each pseudo-channel owns 36
lanes, numbered ``k`` from 0 to 35 inside it, and the package function
``pc_lane(pc, k)`` maps them onto the DFI lanes:

========= ================= ===================
pc lane   pseudo-channel 0  pseudo-channel 1
========= ================= ===================
0 to 31   DQ 0 to 31        DQ 32 to 63
          (lanes 0 to 31)   (lanes 32 to 63)
32 to 35  ECC 0 to 3        ECC 4 to 7
          (lanes 64 to 67)  (lanes 68 to 71)
========= ================= ===================

A BL8 burst takes two ck_dfi cycles. Beat ``b`` of a lane is carried in phase
``b mod 4``, in the first cycle for beats 0 to 3 and in the second for beats 4
to 7. For example, beat 5 of pc lane 33 of pseudo-channel 1 (ECC 5, DFI lane
69) is bit ``72*1 + 69 = 141`` of the second cycle.

Write and read timing
~~~~~~~~~~~~~~~~~~~~~

WL and RL are given in ck_dfi cycles by register TIMING3 (reset values 8 and
20). The controller uses the same values in bypass.

- A WR on pseudo-channel ``pc`` in cycle ``t`` is followed by
  ``wrdata_en[pc]`` high in cycles ``t+WL`` and ``t+WL+1``, with beats 0 to 3
  in the first cycle and 4 to 7 in the second.
- An RD in cycle ``t`` is followed by ``rddata_en[pc]`` high in cycles
  ``t+RL`` and ``t+RL+1``.
- The PHY returns each burst later, in order per pseudo-channel, as two
  consecutive cycles with ``rddata_valid[pc]`` high (beats 0 to 3, then 4 to
  7). The first of them comes 1 to 16 ck_dfi cycles after the second
  ``rddata_en`` cycle. The latency is not fixed, and the design does not rely
  on it.

Bank timing
~~~~~~~~~~~

The engines obey the timing registers at the PHY pins, and the testbench's
memory model checks these rules. A value ``T`` is in ck_half cycles, so the
later event comes at least ``2*T`` ck_dfi cycles after the earlier one. All
rules are per pseudo-channel. "Same bank" means same stack ID and bank, and
"same group" means equal bank[1:0].

========== ================================ =======================================
parameter  from                             to
========== ================================ =======================================
tRCD       ACT                              RD or WR to that bank
tRP        PRE                              ACT to that bank
tRP        PREA                             any ACT, or REF
tRAS       ACT                              PRE of that bank, or PREA
tRC        ACT                              ACT to the same bank
tWR        last ``wrdata_en`` cycle of a WR PRE of that bank, or PREA
tRTP       RD                               PRE of that bank, or PREA
tRRD       ACT                              ACT to another bank
tFAW       first of four ACTs               a fifth ACT
tCCD_S     RD or WR                         RD or WR in another group
tCCD_L     RD or WR                         RD or WR in the same group
tWTR_S     last ``wrdata_en`` cycle of a WR RD in another group
tWTR_L     last ``wrdata_en`` cycle of a WR RD in the same group
tRTW       RD                               WR (any bank)
tRFC       REF                              ACT or REF
========== ================================ =======================================

In addition, an engine issues at most one column command per ck_half cycle, so
two column commands of one pseudo-channel are at least 2 ck_dfi cycles apart.
RD and WR go only to an open bank at its open row, and ACT only to a closed
bank. The engines keep rows open between accesses (open-page policy). The
sustained rate is one BL8 column access every 2 ck_dfi cycles per engine, in a
bank-fast element of one direction with its rows open and no fails, while WL is
at most 54 and RL plus the PHY's return latency is at most 47 ck_dfi cycles
(RL up to 31 with the PHY at its longest return). These are the latencies that
the engine's 32-entry write data queue and 32-entry read tag queue cover at
that rate. With a longer WL or RL the engine holds back its next column command
until the queue has room, which lowers the rate but keeps the relations under
Write and read timing.

Bypass
------

In bypass the partition registers all controller signals through
three ck_dfi stages in each direction. A value on ``mc_dfi_row``,
``mc_dfi_col``, ``mc_dfi_wrdata``, ``mc_dfi_wrdata_en`` or ``mc_dfi_rddata_en``
in cycle ``t`` appears on the matching ``phy_dfi_*`` port in cycle ``t+3``.
A value on ``phy_dfi_rddata`` or ``phy_dfi_rddata_valid`` in cycle ``t``
appears on ``mc_dfi_rddata`` and ``mc_dfi_rddata_valid`` in cycle ``t+3``.
All 288, 48 and 2 bits of each bus take this path, and nothing is checked or
changed. ``mc_dfi_rddata`` is meaningful only in cycles where
``mc_dfi_rddata_valid`` is high.

The engines are idle, and may have their clocks gated, while their channel is
in bypass.
Broadcast elements are echoed and refresh requests are only kept (see the
section Broadcast bus), so a channel in bypass does not hold up the sequencer.

Test mode
---------

While a channel is in test, its engines drive the PHY side. The PHY outputs
carry NOP and low enables whenever no engine is issuing, and each returning
burst that an engine asked for goes to that engine's compare.

On the controller side the partition takes no new work:

- Each controller command word that is not NOP is dropped and counted in
  DROP_CMD (each non-NOP word counts one, so a cycle can add up to four).
- Each controller ``wrdata_en`` bit that is high is dropped and counted in
  DROP_WR, except the data cycles of writes accepted before the change (see
  Mode changes below).
- Controller ``rddata_en`` cycles are ignored, except those of reads accepted
  before the change.
- ``mc_dfi_rddata_valid`` is low except for bursts that the controller asked
  for before the change.

Read owners
~~~~~~~~~~~

Each pseudo-channel has a read owner queue. One entry is pushed for every
burst whose ``rddata_en`` goes out to the PHY, with its owner (controller or
engine), and each returning burst pops one entry. The data goes to the owner
that was queued, whatever the mode is by the time it returns. A controller
burst goes to ``mc_dfi_rddata`` with ``rddata_valid`` and the bypass latency.
An engine burst goes to the compare only and does not appear as valid on the
controller side.

Mode changes
~~~~~~~~~~~~

MODE[0] asks for test (1) or bypass (0), and STATUS.test_active shows which
one is in force. STATUS.changing is high while the two differ. A change only
takes effect at a quiet point, because commands and data already in flight
must reach their owners and the memory's banks must be left in a known state.

A write that changes MODE[0] while either engine of the channel is busy is
refused. MODE keeps its whole old value and STATUS.refused is set. A MODE write
that leaves MODE[0] as it is, or that arrives while no engine is busy, is
accepted. If MODE[0] is changed back before the quiet point is reached, the
change is abandoned and the channel stays as it was.

Into test
  From the cycle after the MODE write takes effect, controller commands are no
  longer accepted. Data phases of commands accepted before that still pass.
  Write data passes in the cycles up to ``Tw + WL + 1``, where ``Tw`` is the
  cycle of the last accepted WR of that pseudo-channel, and read enables pass
  up to ``Tr + RL + 1``, where ``Tr`` is that of the last accepted RD. The
  partition then waits until no controller read is outstanding (each accepted
  RD has had its burst returned to the controller) and until ``D`` ck_dfi
  cycles have passed since the last accepted controller command of either
  pseudo-channel, where ``D = max(WL + 1 + 2*max(tWR, tWTR_S, tWTR_L),
  2*max(tRAS, tRC, tRRD, tFAW, tRTP, tCCD_S, tCCD_L, tRTW, tRFC))``. The
  partition can't tell which kind of command came last, so ``D`` takes every
  rule of the section Bank timing from that command as if it were a WR
  (with its last data cycle WL + 1 later), an RD, an ACT and a REF at once,
  and the hand-over PREA and every engine command after it keep those rules.
  If that command reached the PHY in cycle ``P``, the hand-over PREA reaches
  the PHY no earlier than cycle ``P + D``. Where neither an outstanding read
  nor the MODE write itself holds it later, it comes in one of cycles
  ``P + D + 18`` to ``P + D + 21``, depending on the ck_qtr phase. For
  example, with WL 33, tWR 13 and every other timing value 1, ``D`` is
  33 + 1 + 26 = 60. A last WR at the PHY in cycle 2163 has its data in
  cycles 2196 and 2197, and the PREA comes in one of cycles 2241 to 2244. It then
  hands the PHY side to the engines and raises STATUS.test_active. At the
  hand-over each enabled engine issues PREA on its pseudo-channels and waits
  tRP before its first ACT. An engine enabled later does the same before its
  first ACT.

Into bypass
  The partition waits until every engine is idle, no engine read is
  outstanding, the engines have closed all banks they opened, and tRP and tRFC
  have passed since their last PREA and REF. It then passes the controller's
  traffic again from the next cycle and lowers STATUS.test_active. The first
  controller command accepted reaches the PHY three cycles later, as in
  bypass. The controller must issue PREA before its first ACT after the change,
  because the banks it left open may or may not have been closed.

Controller data phases follow the command they belong to, not the mode in
force when they arrive. A wrdata_en or rddata_en cycle passes to the PHY
exactly when its WR or RD (WL or RL cycles earlier, one more for the second
cycle of a burst) was passed, and is dropped when that command was dropped.
This also holds when a change into test is abandoned, and when a new change
starts while data of an earlier attempt is still due. Dropped write data
cycles are counted in DROP_WR. A dropped rddata_en cycle is not counted and
queues no read owner, so the controller sees no rddata_valid for a dropped RD.
The rule needs the controller to pair its enables with its commands as
described under write and read timing.

MODE[2:1] enables engine 0 and engine 1 (reset 1 for both). An engine runs an
element only if the channel is in test and the engine is enabled when the
element arrives. A change of MODE[2:1] during an element applies from the next
element.

Broadcast bus
-------------

The top sends one operation per ck_qtr cycle to all four partitions on
``bc_valid`` and ``bc_op``. An operation is taken only in a cycle with
``bc_valid`` high. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - kind (63:60)
     - bits
     - field
   * - 1 ELEMENT
     - 59:41
     - the element (``element_t``, see Elements below)
   * -
     - 15
     - tag
   * -
     - 7:0
     - element index, copied into the element's records
   * - 2 REG_WRITE
     - 59:58
     - channel
   * -
     - 57
     - all channels (the channel field is ignored)
   * -
     - 47:40
     - register address
   * -
     - 31:0
     - data
   * - 3 REG_READ
     - 59:58
     - channel
   * -
     - 47:40
     - register address
   * - 4 REFRESH
     - 59
     - refresh while no element runs (retention pauses)

Kind 0 is idle and kinds 5 to 15 are ignored.

Elements and done tags
~~~~~~~~~~~~~~~~~~~~~~

All partitions take each ELEMENT. Each engine that is enabled, in a channel
in test, starts the element, raises ``st_busy`` and, when the element has
finished, copies the element's tag to its ``st_done_tag`` bit and lowers
``st_busy`` in the same cycle. An engine that does not run the element
(STATUS.test_active is low, or the engine is disabled) copies the tag to
its ``st_done_tag`` bit in the cycle after the ELEMENT is received. The
sequencer moves on only when all ``st_done_tag`` bits of all channels equal
the tag it sent.

An element has finished when all its commands have been issued,
the data of its last write has gone to the PHY, its last read has returned and
been compared, and its last record has been accepted by the log
(``fr_valid`` and ``fr_ready`` both high). Refresh that falls inside the
element is part of it.

Register access
~~~~~~~~~~~~~~~

A REG_WRITE is taken by the channel it names, or by all channels when bit 57
is set. It takes effect in the cycle after it is received. Writes to read-only
or unused addresses are ignored.

A REG_READ is answered by the named channel only. It drives ``st_rdata`` with
the register's value and ``st_rvalid`` high for one ck_qtr cycle, 2
ck_qtr cycles after the ``bc_valid`` cycle of the read (a read in cycle ``n``
is answered in cycle ``n+2``). The answer reflects all operations received
before the read. The top sends at most one REG_READ every three ck_qtr cycles,
so only one answer is in flight at a time.

REFRESH sets the refresh-while-idle state of all engines to bit 59. It resets
to 0 and holds until the next REFRESH. Every channel keeps the state, and its
engines refresh only while the channel is in test.

Partition registers
-------------------

Registers have an 8-bit address and 32 bits of data, on ck_qtr. Unused bits
and unused addresses read 0. Timing values are in ck_half cycles except WL
and RL, which are in ck_dfi cycles. Each timing field of TIMING0 to TIMING3 and
REFRESH may take any value of its width, except a tREFI below the least value
given under Refresh.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 52 20

   * - addr
     - name
     - access
     - fields
     - reset
   * - 0x00
     - MODE
     - RW
     - [0] test request, [1] engine 0 enable, [2] engine 1 enable. With
       ``ENGINES`` at 1, MODE[2] is kept and read back but has no effect
     - 0x0000_0006
   * - 0x01
     - STATUS
     - RO
     - [0] test_active, [1] changing, [3:2] busy per engine, [5:4] fail per
       engine (sticky), [6] refused (sticky), [8:7] done tag per engine
     - 0
   * - 0x02
     - CLEAR
     - W
     - [0] clear fail maps and fail bits, [1] clear STATUS.refused, [2] clear
       DROP_CMD, DROP_WR, RECORDS and the record sequence numbers, [3] clear
       PRBS end states
     - reads 0
   * - 0x05
     - ROW_RANGE
     - RW
     - [14:0] row_lo, [30:16] row_hi
     - 0x7FFF_0000
   * - 0x06
     - COL_RANGE
     - RW
     - [5:0] col_lo, [13:8] col_hi
     - 0x0000_3F00
   * - 0x07
     - BANK_RANGE
     - RW
     - [3:0] bank_lo, [7:4] bank_hi, [9:8] sid_lo, [11:10] sid_hi
     - 0x0000_0CF0
   * - 0x08
     - TIMING0
     - RW
     - [7:0] tRCD, [15:8] tRP, [23:16] tRAS, [31:24] tRC
     - 7, 7, 17, 24 (0x1811_0707)
   * - 0x09
     - TIMING1
     - RW
     - [7:0] tWR, [15:8] tRTP, [23:16] tRRD, [31:24] tFAW
     - 8, 4, 2, 8 (0x0802_0408)
   * - 0x0a
     - TIMING2
     - RW
     - [7:0] tCCD_S, [15:8] tCCD_L, [23:16] tWTR_S, [31:24] tWTR_L
     - 1, 2, 3, 5 (0x0503_0201)
   * - 0x0b
     - TIMING3
     - RW
     - [7:0] tRTW, [15:8] RL, [23:16] WL
     - 8, 20, 8 (0x0008_1408)
   * - 0x0c
     - REFRESH
     - RW
     - [15:0] tREFI, [25:16] tRFC, [31] refresh enable during elements
     - 2600, 180, 1 (0x80B4_0A28)
   * - 0x0d
     - PRBS_SEED
     - RW
     - [31:0] seed
     - 0
   * - 0x0e
     - GEOMETRY
     - RW
     - [3:0] row address bits used (1 to 15), [6:4] column address bits used
       (1 to 6)
     - 15, 6 (0x0000_006F)
   * - 0x10
     - DROP_CMD
     - RO
     - controller command words dropped in test, wraps at 2^32
     - 0
   * - 0x11
     - DROP_WR
     - RO
     - controller write data cycles dropped in test, wraps at 2^32
     - 0
   * - 0x12
     - RECORDS
     - RO
     - [15:0] records produced by engine 0, [31:16] by engine 1, each wraps
     - 0
   * - 0x40 + 16e + w
     - FAILMAP
     - RO
     - fail map word ``w`` of engine ``e`` (see Fail maps)
     - 0

Range, timing, seed and geometry registers are read by an engine when it
starts an element, so a write during an element is used from the next element
on. A register write that comes before an ELEMENT on the broadcast bus is
always seen by that element. The CLEAR bits act in the cycle after the write
is received. A clear during an element is allowed, but which of the element's
results remain after it is not specified, and tests must not depend on it.
CLEAR[3] during an element takes effect when the element has finished.

Elements
--------

An element is a sweep over an address box with up to four operations at each
address. The sequencer sends it as the 19-bit ``element_t``, which occupies
bits 59:41 of both the instruction and the broadcast word.

.. list-table:: Element (``element_t``), as placed in the instruction and the broadcast word
   :header-rows: 1
   :widths: 12 12 18 58

   * - word bits
     - element bits
     - field
     - meaning
   * - 59:58
     - 18:17
     - order
     - 0 ROW_FAST, 1 COL_FAST, 2 BANK_FAST (3 is reserved)
   * - 57
     - 16
     - descending
     - run the address sequence backwards
   * - 56
     - 15
     - complement
     - invert the row and column bits of the issued addresses
   * - 55:53
     - 14:12
     - background
     - 0 SOLID, 1 CHECKER, 2 ROW_STRIPE, 3 COL_STRIPE, 4 PRBS (5 to 7 reserved)
   * - 52
     - 11
     - butterfly
     - butterfly element (non-March)
   * - 51:50
     - 10:9
     - op_count_m1
     - number of operations less one
   * - 49:48
     - 8:7
     - ops[3]
     - [1] write, [0] value
   * - 47:46
     - 6:5
     - ops[2]
     - [1] write, [0] value
   * - 45:44
     - 4:3
     - ops[1]
     - [1] write, [0] value
   * - 43:42
     - 2:1
     - ops[0]
     - [1] write, [0] value
   * - 41
     - 0
     - refresh
     - refresh during this element

Reserved codes must not be used, and the sequencer does not check for
them.

Address sequence
~~~~~~~~~~~~~~~~

The box is rows ``row_lo`` to ``row_hi``, columns ``col_lo`` to ``col_hi``,
banks ``bank_lo`` to ``bank_hi`` and stack IDs ``sid_lo`` to ``sid_hi``, all
inclusive. The order gives the nesting, fastest first. The stack ID is always
the outermost.

=========== =============================
order       fastest to slowest
=========== =============================
ROW_FAST    row, column, bank, stack ID
COL_FAST    column, row, bank, stack ID
BANK_FAST   bank, column, row, stack ID
=========== =============================

Ascending starts at the low corner. Descending runs the same sequence
in reverse, starting at the high corner. For example, a ROW_FAST box of rows 0
to 1 and columns 4 to 5 in one bank runs (row 0, col 4), (1, 4), (0, 5),
(1, 5) ascending, and (1, 5), (0, 5), (1, 4), (0, 4) descending.

With complement set, each issued address has its low GEOMETRY row bits and
low GEOMETRY column bits inverted, so with GEOMETRY at 15 and 6 row 5 column 2
is issued as row 0x7FFA column 0x3D. The box and the order are unchanged.
Backgrounds, records and fail maps use the address as issued.

Operations
~~~~~~~~~~

At each address of a March element the engine performs ``ops[0]`` to
``ops[op_count_m1]`` in order. Each is a write or a read of ``value`` over the
background. A written bit is ``background ^ value`` and a read expects
``background ^ value``. So ``ops = {w0, r0, w1, r1}`` with a solid background
writes all zeros, reads them back, writes all ones and reads them back.

A butterfly element visits each base address of the box in the element's
order and performs ``ops[0]`` at the base, then, if ``op_count_m1`` is at
least 1, ``ops[1]`` at each of its neighbours row-1, row+1, col-1 and col+1 (in
that order, skipping any that fall outside the box), then ``ops[2]`` and
``ops[3]`` at the base if ``op_count_m1`` includes them. Neighbours are taken
in box coordinates and then complemented like the other addresses.

Backgrounds
~~~~~~~~~~~

The background bit of DFI lane ``l`` at beat ``b`` of the burst at issued
address ``a`` is given by the package function ``pattern_bit``:

============ ==========================================================
background   bit
============ ==========================================================
SOLID        0
CHECKER      ``a.row[0] ^ a.col[0] ^ b[0] ^ l[0]``
ROW_STRIPE   ``a.row[0]``
COL_STRIPE   ``b[0]``
PRBS         bit ``b`` of ``prbs_burst(S)``, where ``S`` is lane ``l``'s
             state at this address
============ ==========================================================

The lane number ``l`` here and in the PRBS seed is the DFI lane (0 to 71).
Because each pseudo-channel boundary falls on an even lane, ``l[0]`` equals
the pc lane's bit 0.

PRBS
~~~~

Each lane has a 15-bit LFSR for the polynomial x^15 + x^14 + 1. One step
forward is ``{s[13:0], s[14]^s[13]}`` (``prbs_fwd1``) and one step back is
``{s[0]^s[14], s[14:1]}`` (``prbs_back1``). Beat ``b`` of the burst from state
``S`` is bit 0 of ``S`` stepped forward ``b+1`` times (``prbs_burst``). Lane
``l`` starts from ``prbs_seed(seed, l)``, which is
``seed[14:0] ^ ((l+1)*15'h2f1b)[14:0] ^ seed[29:15]``, replaced by 1 if it
comes out 0.

The state advances by eight steps once per address, so all operations at one
address uses the same burst. If ``S0`` is the start state, the ``n``-th
address of the ascending sequence (counting from 0) uses
``prbs_burst(fwd8^n(S0))``, and the state after the last of ``N`` addresses
is ``fwd8^N(S0)``.

For a descending element to read what an ascending one wrote, each engine
keeps two saved states per lane, LOW (the state at the first address in
ascending order) and HIGH (the state after the last address).

- The first PRBS element after a reset, a CLEAR[3] or any non-PRBS element must
  be ascending. It starts from the seed states. When it has finished, LOW holds
  the seed states and HIGH the end states.
- Every later ascending PRBS element starts from LOW.
- Every later descending PRBS element starts from HIGH. It steps each state
  back eight steps before each address and uses the burst from the stepped
  state, so its first address (the last in ascending order) uses
  ``fwd8^(N-1)(S0)``, as the writing element did.

For example, March C- with a PRBS background, ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1)
⇓(r1,w0) ⇑(r0), runs all six elements on the same cells with the same burst
per address, and a fault-free memory gives no fails.

We call the PRBS elements from one that starts from the seed up to the next
reset, CLEAR[3] or non-PRBS element a chain. The sequencer refuses, as an
illegal instruction, a PRBS element that is a butterfly, a descending PRBS
element that would start a chain, and a PRBS element inside a chain whose
order or complement differs from the previous one's, or that follows a write
to ROW_RANGE, COL_RANGE or BANK_RANGE since the previous PRBS element. Writes
and clears to any channel count. A channel that skipped the first element of a
chain (in bypass, or with its engine disabled) has no valid LOW and HIGH, and
its results for the rest of that chain are not specified, so channels change
mode only between chains.

Refresh
~~~~~~~

During an element refresh runs when both the element's refresh bit and
REFRESH[31] are 1. Between elements it runs when the last REFRESH operation on
the broadcast bus set it. An engine that is disabled does not refresh, also in
a pause. While it runs, a refresh falls due every tREFI
ck_half cycles, counted from when refresh was enabled and then from each REF.
Refresh that stays on from an element into a pause, or back, keeps its count.
At the due point the engine stops issuing new accesses, lets the accesses in
progress finish, issues PREA as soon as the bank timings allow, waits tRP,
issues REF and waits tRFC before its next ACT. The REF therefore follows its
due point by at most ``max(tRAS, tRTP, tWR + ceil((WL+2)/2)) + tRP + 2``
ck_half cycles. With ``ENGINES`` at 1, the engine refreshes both
pseudo-channels at each due point.

An engine issues an ACT only if tRCD from it ends by the next due point. A row
opened later would be closed unused by the refresh, and its tRC would hold back
the next ACT to the bank. The rule weighs tRCD alone: a row whose column
command other timings (tRTW, tWTR, tCCD, the read credit) hold past the due
point is still opened, and the refresh closes it unused.

The bound needs room for an access between refreshes, so tREFI must be at least
``max(19, tRFC + tRP + tRCD + 2)`` ck_half cycles. Then tRCD from an ACT that
comes tRFC after a REF ends before the next due point, and the other timings
that hold a column command run down across refreshes, so every element
finishes. With a shorter tREFI the engine can spend every interval on PREA and
REF, so an element may never finish and the bound is not kept.

Element boundaries and passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every element ends with a PREA on each pseudo-channel it used, once the last
access allows, so each element starts with all banks closed. With
``ENGINES`` at 1, the engine runs the element on pseudo-channel 0 and then on
pseudo-channel 1 (two passes, each ending with PREA), and keeps PRBS states
and fail maps per pseudo-channel.

Fail records
------------

Each read burst is compared in full (288 bits). A read with at least one wrong
bit produces one 192-bit record (``record_t``), and passing reads produce
none. Records leave the partition on ``fr_valid`` and ``fr_data``, and a
record moves in a ck_qtr cycle in which ``fr_valid`` and ``fr_ready`` are both
high. The partition alternates between its engines' fail FIFOs, so records of
one engine keep their order and the order between engines is free.

.. list-table:: Fail record (``record_t``)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 5:0
     - col
     - column as issued
   * - 20:6
     - row
     - row as issued
   * - 24:21
     - bank
     - bank
   * - 26:25
     - sid
     - stack ID
   * - 27
     - pc
     - pseudo-channel
   * - 29:28
     - op_index
     - index of the failing operation in ``ops``
   * - 30
     - value
     - the operation's value
   * - 31
     - engine
     - engine that produced the record
   * - 39:32
     - element_index
     - element index from the broadcast
   * - 47:40
     - sequence_number
     - records of this engine, modulo 256, from 0 after reset or CLEAR[2]
   * - 63:48
     - reserved
     - 0
   * - 99:64
     - lane_fail_lo
     - bit ``k`` set if pc lane ``k`` failed in any of beats 0 to 3
   * - 135:100
     - lane_fail_hi
     - bit ``k`` set if pc lane ``k`` failed in any of beats 4 to 7
   * - 143:136
     - beat_fail
     - bit ``b`` set if any lane failed in beat ``b``
   * - 191:144
     - reserved
     - 0

In a butterfly element a failing read at a neighbour carries the neighbour's
address and op_index 1.

No record is ever lost. When an engine's fail FIFO (eight records) is full,
its reads wait for retirement in its read tag queue and the engine stops
issuing reads until there is room, which pauses the element.

Fail maps
---------

Each engine keeps a sticky map for each pseudo-channel it serves, with three
bits per stack ID and pc lane.

===== =============== ==============================================
kind  name            set when a read of that lane and stack ID
===== =============== ==============================================
0     fail            had at least one wrong bit
1     read-0-right    returned 0 in a beat that expected 0
2     read-1-right    returned 1 in a beat that expected 1
===== =============== ==============================================

For the ``j``-th pseudo-channel that engine ``e`` serves (``j`` is 0 when
``ENGINES`` is 2, and the pseudo-channel number when it is 1), the bit of stack
ID ``sid``, kind ``kind`` and pc lane ``k`` has index
``j*432 + (sid*3 + kind)*36 + k``. Bit ``i`` is bit ``i mod 32`` of FAILMAP
word ``i/32`` at register ``0x40 + 16e + i/32``. For example, read-1-right of
pc lane 5 in stack ID 2 on engine 0 is bit 293, which is word 9 bit 5 at
register 0x49.

With ``ENGINES`` at 2, each engine has words 0 to 13 (0x40 to 0x4d and 0x50 to
0x5d), and bits 16 to 31 of word 13 read 0. With ``ENGINES`` at 1, the engine
has words 0 to 27 (0x40 to 0x5b), the second map starts at bit 16 of word 13,
and word 27 reads 0. CLEAR[0] and reset clear the maps and ``st_fail``.

Sequencer
---------

The sequencer runs 64-bit instructions from the microcode store (256 words,
one instruction per word). The instruction address wraps from 255 to 0.
Writing CTRL[0] starts it at the address in UCODE_START. Starting a run clears
the log counts, the element counter and the loop counter.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - op (63:60)
     - fields and action
   * - 0 END
     - stop, with TOP_STATUS.done set and TOP_STATUS.pc giving its address
   * - 1 ELEMENT
     - [59:41] element. Broadcast it with the next tag and the element
       counter, then wait until all ``st_done_tag`` bits of all channels
       equal the tag
   * - 2 PAUSE
     - [59] refresh during the pause, [31:0] length in ck_qtr cycles.
       Broadcast REFRESH with bit 59, wait the length, then broadcast REFRESH
       with 0
   * - 3 LOOP
     - [59:52] target address, [47:32] repeat count. Jump to the target
       ``count`` times, then fall through
   * - 4 WRITE
     - [59:58] channel, [57] all channels, [47:40] register, [31:0] data.
       Broadcast it as a REG_WRITE
   * - 5 to 15
     - illegal

The tag toggles before each ELEMENT broadcast. It resets to 0, so the first
element after reset carries tag 1, and it is not reset at the start of a run.
The element counter counts ELEMENT instructions executed in the run, from 0,
modulo 256, and a loop's body counts again on each pass. There is one loop
counter, so loops cannot nest, and a LOOP inside another loop's body gives a
result that is not specified.

An illegal instruction (an unknown op, or a PRBS element that breaks a rule of
the section PRBS) stops the sequencer before anything is broadcast for it, with
TOP_STATUS.illegal set and TOP_STATUS.pc giving its address.

CTRL[1] aborts a run. A pause ends at once, an element already broadcast is
allowed to finish (the sequencer still waits for its tags), and the sequencer
then stops with done and illegal both 0 and pc giving the next instruction's
address.

Fail log
--------

The fail logger keeps 256 records per channel in three 256 x 64 SRAMs per
channel (record bits 63:0, 127:64 and 191:128), all written in the same
cycle at address equal to the channel's record count. It accepts one record
per channel in each ck_qtr cycle, so ``fr_ready`` is high whenever the top is
out of reset. From the 257th record of a run on, records are accepted,
discarded and counted. LOG_COUNT gives both counts, and records 0 to count-1 of
a channel are its first records in the order the partition sent them.

Lane analysis
-------------

CTRL[2] starts lane analysis, which classes each DFI lane of each stack ID
of each channel from the channel's fail maps (read with REG_READ) and its log.

===== =========== ==============================================================
class name        rule
===== =========== ==============================================================
0     no fail     the lane's fail bit is 0
1     cell fault  fail, read-0-right and read-1-right all set, and the log holds
                  records failing this lane at fewer than TSV_ROWS rows
2     TSV fault   fail set and either read-0-right or read-1-right missing, or
                  the log holds records failing this lane at TSV_ROWS or more
                  rows
===== =========== ==============================================================

A record fails a lane when its pc and sid match and the lane's bit is set in
``lane_fail_lo`` or ``lane_fail_hi``. Rows are counted as distinct values of
the record's row field. The sticky read-0-right and read-1-right bits keep the
distinction sound after the log has filled, because a lane that is stuck
through its TSV never reads one of the two values correctly. The class of
stack ID ``sid`` and lane ``l`` is entry ``sid*72 + l`` of the channel's
LANE_CLASS words, two bits per entry, entry ``i`` at bits ``2*(i mod 16)+1``
to ``2*(i mod 16)`` of word ``i/16``.

Configuration packets
---------------------

The test controller reaches everything through a stream of 32-bit words on
``cfg_in`` and gets answers on ``cfg_out``, both valid/ready on ck_cfg. A word
moves on a rising ck_cfg edge with valid and ready both high. Once valid is
high it stays high, with the data unchanged, until the word moves. This holds
on both streams.

A packet starts with a header. Packets are handled one at a time, in order, and
responses come back in the same order. ``cfg_in_ready`` may stay low while a
response is waiting for ``cfg_out_ready``.

=========== ===============================================================
header bits field
=========== ===============================================================
31:28       op, 1 WRITE or 2 READ
27:24       length less one (1 to 16 words)
23:0        first word address (incremented for each further word)
=========== ===============================================================

- WRITE is the header followed by ``length`` data words. The response is one
  status word, sent after the last data word.
- READ is the header alone. The response is a status word, followed by
  ``length`` data words only when the status is OK.

The status word has 0xA in bits 31:28, the header's op in bits 27:24, the code
in bits 3:0 and 0 elsewhere.

===== =========== ===========================================================
code  name        meaning
===== =========== ===========================================================
0     OK          all words were written or read
1     bad address some address of the packet is not in the map, or a WRITE
                  reaches a read-only address of the top
2     busy        the packet reaches the microcode or the log while the
                  sequencer runs, or the log or LANE_CLASS while lane analysis
                  runs
3     bad op      the header's op is neither 1 nor 2
===== =========== ===========================================================

The whole address range of a packet is checked at its header. Where words of
one packet get different codes, the first failing word in address order
decides. A packet that gets code 1 or 2 writes and reads nothing, but the
data words of a WRITE are still taken. A WRITE that starts at CTRL and runs on
into TOP_STATUS is therefore refused whole, and its CTRL word starts and aborts
nothing. A header with a bad op is answered at once, and the next word is
taken as a header.

A one-word READ sent to an idle endpoint (both sides out of reset, every
earlier packet answered and ``cfg_out`` empty) has its status word written on
the fifth ck_qtr edge after the ck_cfg edge on which its header moved. Two of
these edges are the FIFO's synchronizer, and one each takes the header, checks
the address and writes the status. ``cfg_out_valid`` then rises on the second
ck_cfg edge after that ck_qtr edge. A header with a bad op skips the check, so
its status is written on the fourth ck_qtr edge. Where a ck_qtr edge and a
ck_cfg edge fall at the same instant, either order may be seen.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 8 48

   * - address
     - name
     - access
     - fields
   * - 0x000000
     - CTRL
     - W
     - [0] start the sequencer, [1] abort, [2] start lane analysis. Reads 0
   * - 0x000001
     - UCODE_START
     - RW
     - [7:0] first instruction address (reset 0)
   * - 0x000002
     - TOP_STATUS
     - RO
     - [0] sequencer busy, [1] done, [2] illegal, [10:3] pc at stop, [11]
       analysis busy, [12] analysis done
   * - 0x000003
     - TSV_ROWS
     - RW
     - [7:0] row count for the TSV rule (reset 8)
   * - 0x000004 + c
     - LOG_COUNT
     - RO
     - channel ``c``: [8:0] records stored (0 to 256), [31:16] records
       discarded (wraps)
   * - 0x000100 + 32c + w
     - LANE_CLASS
     - RO
     - channel ``c``, word ``w`` (0 to 17)
   * - 0x010000 + 2i + h
     - microcode
     - RW
     - instruction ``i``, half ``h`` (0 is bits 31:0, 1 is bits 63:32)
   * - 0x020000 + 4096c + 8r + w
     - log
     - RO
     - channel ``c``, record ``r``, word ``w`` (0 to 5, bits 32w+31 to 32w)
   * - 0x100000 + 256c + a
     - channel register
     - as the register
     - partition register ``a`` of channel ``c``, reached through the
       broadcast bus

Every address of the channel register window is in the map, and the partition
handles unused and read-only registers as its register map says. CTRL[0] and CTRL[2]
are ignored while the sequencer or lane analysis is busy, and must not be set in the
same write. The done and illegal bits are cleared when a run starts, and analysis done
when analysis starts.

A microcode word must be written half 0 first, then half 1, and the word is
complete once half 1 is written. A 16-word WRITE from ``0x010000 + 2i``
loads eight instructions. Log words of records beyond the record count hold
whatever the SRAM holds.

Contention and ordering
-----------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - configuration access to the microcode store while the sequencer runs
     - answered busy, the sequencer keeps the store
   * - configuration read of the log while the sequencer or lane analysis runs
     - answered busy. The SRAMs are single-port, the logger keeps the port
       whenever a record can arrive, and lane analysis keeps it while it
       reads
   * - sequencer, lane analysis and configuration on the broadcast bus
     - one operation per cycle in the priority sequencer, lane analysis,
       configuration. A waiting operation is delayed, never lost
   * - two writes to one register in one cycle from different requesters
     - the sequencer's goes first, so the later configuration write is the one
       that remains
   * - register write during an element
     - applies from the next element. A MODE write that changes MODE[0] while
       an engine is busy is refused
   * - REG_READ against its answer
     - one REG_READ in flight, answered 2 ck_qtr cycles later
   * - FAILMAP or STATUS read while an engine runs
     - returns the value at the time of the read. Bits that the element is
       setting may or may not be included
   * - refresh due against an access
     - accesses in progress finish, then PREA, then REF
   * - controller and engine reads returning on one pseudo-channel
     - each burst goes to the owner queued when its ``rddata_en`` went out
   * - records of two engines on one record link
     - alternated, order between engines free, order within an engine kept
   * - CTRL start while the sequencer or lane analysis is busy
     - ignored (the packet still gets OK)

Resets
------

Reset lengths, what each reset does alone and together, and what the first
access after each reset sees are given in the Jannu-MBIST specification,
section Resets. At the ports, the DFI outputs are idle and ``st_rvalid``,
``fr_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` are low while the logic
behind them is in reset.

Scan test mode
--------------

While ``scan_mode`` is high, the port registers are scan flops that shift and
capture chain data on scan_clk, so the DFI and configuration outputs change on
every scan_clk edge. From release 1.1 on, the top holds the outputs that the
PHY, the controller and the test controller act on at their idle value while
``scan_mode`` is high, and holds ``scan_out`` at 0 while ``scan_mode`` is low.
Release 1.0 holds none of them and asks the die to ignore its outputs instead,
as the integration notes say under Scan.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - output
     - held while
     - held value
   * - ``ch<c>_phy_dfi_row``, ``ch<c>_phy_dfi_col``, op field of each
       pseudo-channel's word (bits 23:21 and 47:45)
     - ``scan_mode`` high
     - 0 (NOP)
   * - ``ch<c>_phy_dfi_wrdata_en``, ``ch<c>_phy_dfi_rddata_en``
     - ``scan_mode`` high
     - 0
   * - ``ch<c>_mc_dfi_rddata_valid``
     - ``scan_mode`` high
     - 0
   * - ``cfg_in_ready``, ``cfg_out_valid``
     - ``scan_mode`` high
     - 0
   * - ``scan_out``
     - ``scan_mode`` low
     - 0

That is 4 x (6 + 6 + 2 + 2 + 2) + 2 + 8 = 82 held outputs, 64 of them on the
PHY side. The write and read data, the other fields of the command words and
``cfg_out_data`` are not held and still show scan data while ``scan_mode`` is
high. They need no hold, because the DFI reads data and command fields only
with a command, an enable or a valid, and the stream takes a word only with
``cfg_out_valid``, all of which are held. Each hold is a gate at the port, so
it follows ``scan_mode`` at once, in any state of the block. While
``scan_mode`` is low, the block behaves as in 1.0: every other port, the
three-cycle bypass latency and all functions are unchanged.

Leaving test mode
~~~~~~~~~~~~~~~~~

The holds alone do not make the outputs idle after a test. When ``scan_mode``
falls, the port registers still hold the last shifted or captured data, and
they clear only through the synchronous reset pipelines. For example, if after
the last shift the launch registers of ``u_chan2`` hold ``col[47:45]`` = 2
(WR) and ``wrdata_en[1]`` = 1, the PHY of channel 2 sees a WR with its write
enable high as soon as ``scan_mode`` falls, and again on each ck_dfi edge
until the reset reaches those registers, up to five edges once ck_dfi starts.

The die's test controller must therefore leave test mode in this order:

1. With ``scan_mode`` still high and ``scan_en`` low, assert ``rst_n`` and
   ``cfg_rst_n`` and give at least 5 pulses on ``scan_clk``. Every domain runs
   on scan_clk then, because the root muxes select it and ``scan_mode`` holds
   the divider gates open.
2. With ``scan_clk`` low and both resets still asserted, lower ``scan_mode``.
3. Start ``ck_dfi`` and ``ck_cfg``.
4. Release the resets as after any other reset, with the lengths given in the
   Jannu-MBIST specification, section Resets.

The held outputs then stay idle from the fall of ``scan_mode`` until the block
drives its first command or valid after the release. The pulse count is the
longer of the two reset paths to the held outputs, counted in scan_clk edges:

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - domain
     - registers between the reset port and the held outputs
     - edges
   * - ck_dfi
     - the clock unit's two-flop synchronizer on ``rst_n`` (2), ``core_rst_n``
       (1), the ck_dfi copy in the partition's reset pipeline (1, because an
       asserting reset passes its last flop directly) and the port registers
       (1)
     - 5
   * - ck_cfg
     - the two-flop synchronizers on ``cfg_rst_n`` (in the clock unit) and on
       ``rst_n`` (in the endpoint), side by side (2), and the endpoint's
       release counter (1)
     - 3

The resets are asserted before the first pulse, so each synchronizer takes
exactly two edges. This is why 5 pulses suffice where the specification counts
up to six ck_dfi edges for a reset that falls at any time. Fewer pulses leave
scan data in some port registers, which the PHY, the controller or the test
controller then sees as traffic when ``scan_mode`` falls.

The ck_cfg side is shorter because no register stands between the release
counter and its outputs. ``cfg_in_ready`` and ``cfg_out_valid`` are the FIFOs'
ready and valid, each gated by the endpoint's active flag, which is decoded
from the release counter. Edge by edge, with both resets asserted:

1. The first flop of each synchronizer takes the asserted reset.
2. The second flop follows, so ``cfg_side_rst_n`` and the endpoint's copy of
   ``rst_n`` are low.
3. The release counter is cleared, the active flag falls, and ``cfg_in_ready``
   and ``cfg_out_valid`` are low from this edge on.

The FIFO pointers are cleared on the fourth edge, but no held output waits for
them. The exit's 5 pulses are therefore set by the ck_dfi side alone, with two
edges to spare on ck_cfg. ``make check-scan-exit`` runs the exit on the RTL
from bypass traffic with a response waiting, and checks that the ck_cfg side
clears on the third edge and the ck_dfi side on the fifth.
