Jannu-MBIST specification
=========================

Jannu-MBIST is the memory BIST subsystem for four HBM channels of an HBM4-class
base die, built in ASAP7 and closed at 1.475 GHz (SS, 0.63 V, 100 C). Each
channel's DFI, between the memory controller and the PHY, runs through a
channel partition, ``jannu_chan``. In bypass the partition registers the
controller's traffic through a fixed three-cycle pipeline. In test its engines
drive March and non-March traffic to the PHY and compare all the data
that returns. The top level, ``jannu_mbist``, holds the four partitions, the
microcode sequencer, the fail logger with its SRAMs, lane analysis, the
configuration endpoint and the clock divider.

What is seen at the ports and in the registers is given in the Jannu-MBIST
interface. This document covers the structure, clocking, resets,
timing budgets, floorplan, test and verification. The tools directory
(``tools/``) lists which tool runs synthesis, placement and routing,
simulation and equivalence checking.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 14 22 11 11

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
     - signal layers
     - supply layers
   * - partition
     - ``jannu_chan``
     - ``u_chan0`` to ``u_chan3``
     - 68,000
     - none
     - M1 to M5
     - M1, M2, M5
   * - top
     - ``jannu_mbist``
     - 1
     - 31,000 of its own
     - 13 ``fakeram_256x64``, 4 ``jannu_chan``
     - M1 to M7
     - M1 to M9

The whole block is about 4 x 68,000 + 31,000 = 303,000 cells. The partition is
hardened once and placed four times. ``u_chan2`` and ``u_chan3`` are mirrored
about the vertical axis (MY), so that each partition faces the column with the
same edge.

ENGINES
~~~~~~~

The sizing parameter is ``ENGINES``, the number of engines per partition,
from 1 to 2 (planned 2). It is one constant of ``jannu_pkg`` and is not
overridden on any instance. With 2, engine ``e`` serves pseudo-channel ``e``.
With 1, a single engine runs each element on pseudo-channel 0 and then on
pseudo-channel 1, so each pseudo-channel gets half the test rate. The column
rate target is per engine and holds at either setting.

The first synthesis counted the partition at both settings: 57,580 cells at 1
and 93,844 at 2 (run record r01). One is the nearer to 68,000, so ``ENGINES``
is 1. At 2 the cells alone would have filled 99% of the planned core.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 52

   * - unit
     - clock
     - count
     - function
   * - write path
     - ck_dfi
     - 1
     - controller to PHY, with the test mux
   * - read path
     - ck_dfi
     - 1
     - PHY to controller, with the read owner queues
   * - engine control
     - ck_half, ck_dfi
     - per engine
     - address generator, command generator with bank table and timers,
       refresh, element sequencing, command launch, read enable delay line
   * - engine data
     - ck_dfi
     - per engine
     - write data and expected data generators, compare, fail maps, read tag
       queue, fail FIFO write side
   * - record link
     - ck_qtr
     - 1
     - round robin over the engines' fail FIFOs, one record per cycle
   * - broadcast receiver and registers
     - ck_qtr
     - 1
     - decodes the broadcast bus, holds the channel registers, answers reads,
       echoes done tags
   * - mode control
     - ck_qtr, ck_dfi
     - 1
     - drop counters, drain and quiet point, hand-over of the PHY side
   * - reset pipeline
     - all three
     - 1
     - local copies of ``rst_n`` for each domain

Write and read paths
~~~~~~~~~~~~~~~~~~~~

The write path has three ck_dfi stages. The north capture register sits at the
controller pins, a middle stage sits halfway across the partition, and the
south launch register sits at the PHY pins. The test mux is placed in front of
the south launch register, so that in test the launch register takes the
engines' already registered outputs. Each launch register drives its pin
through at most one buffer.

The read path is the mirror image. The 288 read bits are captured by flops at
their south pins, pass a middle stage and leave from the north launch
register. The south capture flops also feed the engines' compare, one cycle
later. So the PHY's read window, 677.97 - 441 = 237 ps at the top's pins, only
has to carry the wire from the pin to its flop, and the fanout to the compare
and the bypass path is taken in the next cycle.

Three stages are enough to cross the 128.52 um partition height at 677.97 ps,
and the fixed bypass latency of three cycles allows no more. The middle stage
splits the crossing so that neither half carries the tight pin windows and a
long wire together.

Each pseudo-channel has a read owner queue (ck_dfi). An entry is pushed when a
burst's ``rddata_en`` leaves the south launch register and popped when the
burst returns. A burst is in flight for at most 2 + 16 + 2 = 20 ck_dfi cycles
(the enable, the PHY's longest return and the data), and a pseudo-channel
carries at most one burst every 2 cycles, so the queue needs at least 10
entries.

Engine
~~~~~~

An engine is split into a control half and a data half. The control half runs
the address generator and the command generator on ck_half. It keeps a bank
table for all 4 stack IDs by 16 banks of each pseudo-channel it serves (open
row and timers), enforces the rules of the Jannu-MBIST interface, section
Bank timing, and issues at most one column command per ck_half cycle. Its ck_dfi launch stage
holds each command for one more ck_half cycle (the launch delay), then puts it
on the engine's outputs for one ck_dfi cycle, using the phase flag described
under Clocks, and raises ``rddata_en`` RL cycles after each RD. At the PHY pins
an engine's command therefore changes only on a ck_dfi edge that is also a
ck_half edge. The launch delay moves every command alike, so the bank timing
is kept.
The data half drives ``wrdata_en`` and the write data WL cycles after each
write command. It sees each command three ck_dfi cycles before the command
leaves the engine, which is as long as its write pipeline takes, so WL may be
0. The shell adds its south launch register to all engine outputs alike, so
WL and RL hold at the pins.

Every event and pass mark enters the data half's write data queue (32 entries)
in order. A write leaves the queue WL cycles after its event, when the
write-side PRBS state steps and its burst is taken, and reads and marks leave
as soon as they reach the head. The control half counts the entries it has
sent against those the queue has passed on and issues a column command only
while at most 29 are outstanding, so that the two marks that it never holds
back still find room. An entry is counted for about WL + 6 ck_dfi cycles, so
at one access every 2 cycles the full rate holds for WL up to 2 x 30 - 6 = 54.
The workload run gives gaps of 2 cycles at WL 54 and of 4 at WL 55.

The control half tells the data half about each column command as it enters
the launch delay, with the address, operation, value, element index and the
flags that mark the first and last operation and read at an address. The data
half uses these flags to step its PRBS states. Which state an element starts
from (the seed, LOW or HIGH) is decided by the control half alone, when the
element starts, from a flag that says whether the current chain has saved LOW
and HIGH. CLEAR[3] only clears that flag, so the element in progress keeps the
states it started with on both passes, and the next PRBS element starts from
the seed and saves again. The seed comes from the control half's copy of the
configuration, taken with the element. For each read, the control half
also writes an entry into the read tag queue (32 entries, written on ck_half,
read on ck_dfi). An entry holds the address, pseudo-channel, operation index,
value, element index and a PRBS advance flag.

When a burst returns, the data half pops its tag, the expected data generator
produces the expected burst from a separate copy of the PRBS states, and the
compare checks all 288 bits (144 per cycle for two cycles). The per-lane
results update the fail map, and the entry retires into the fail FIFO, as a
record if it failed and silently if not. The fail FIFO holds eight 192-bit
records, written on ck_dfi and read on ck_qtr by the record link.

We size the tag queue from the read loop. Take R as the PHY's return latency
after the second ``rddata_en`` cycle (1 to 16). A burst retires RL + R + 12
ck_dfi cycles after the ck_half edge that issues its RD: 4 cycles of launch
delay and launch stages to the PHY pins, RL, one more for the second enable,
R, one for the second data cycle and 6 to capture, compare and retire it. The
ck_half sample of the retired count, the read credit register and the next
issue add 5 more, so a read holds its credit for RL + R + 17 cycles, rounded
up to whole ck_half cycles. The control half issues a read while at most 31
are outstanding, so the 32nd read takes the queue's last entry. The retired
count that it reads lags the queue and never shows more room than there is.
32 reads at one every 2 cycles span 64 cycles, so the full read rate holds
while RL + R is at most 47, which is RL up to 31 at the PHY's longest return.
The workload run's part long_read_latency, with R of 1, 8 and 16, gives gaps
of 2 cycles at RL + R = 47 and of 4 at 48. Beyond that the reads wait for
credit, and the gaps between them grow with RL.

The fail FIFO pauses the engine when it is full. Retirement then stops, the
results wait in the tag queue, and the control half stops issuing reads when
the queue is full. No record is lost, and the pause costs nothing while fails
are sparse.

Record link and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The record link alternates between the engines' fail FIFOs and sends one record
per ck_qtr cycle from a register at the pins. The broadcast receiver registers
``bc_valid`` and ``bc_op`` at the pins, decodes them in the next cycle and
writes the register file, so a write takes effect in the cycle after it is
received. A read answer leaves from a register two cycles after the read
arrives. The echo of a skipped element's tag is also done here, on ck_qtr,
which keeps running while the engines are gated off. An engine that runs the
element hands its tag over only in the cycle its busy falls, so a channel that
echoed tags while the engine was idle keeps showing the last echoed tag until
the engine has finished.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - unit
     - clock
     - function
   * - clock unit
     - ck_dfi, ck_cfg
     - root muxes, divider counter and gates, reset synchronizers, core reset
       release
   * - sequencer
     - ck_qtr
     - fetches instructions from the microcode SRAM, runs elements, pauses,
       loops and register writes
   * - broadcast arbiter
     - ck_qtr
     - one operation per cycle in the priority sequencer, lane analysis,
       configuration, and collects read answers
   * - fail logger
     - ck_qtr
     - three SRAMs per channel, one record per channel per cycle, counts
   * - lane analysis
     - ck_qtr
     - classes each lane of each stack ID as no fail, cell fault or TSV fault
   * - configuration endpoint
     - ck_cfg, ck_qtr
     - packet stream, two asynchronous FIFOs, address decode, responses

The sequencer reads one instruction per fetch from the microcode SRAM, whose
read data comes one cycle after the address. It decodes the instruction and
hands its broadcast to the arbiter, which drives ``bc_valid`` and ``bc_op``
from a register to all four partitions. The arbiter keeps REG_READs at least
three cycles apart and captures the addressed channel's ``st_rdata`` two cycles
after each read. The logger registers each channel's ``fr_data`` and writes it
into the channel's three SRAMs in the next cycle. Lane analysis reads the fail
maps through the arbiter and the log through the SRAM read ports. The
configuration endpoint registers ``cfg_in`` and ``cfg_out`` on ck_cfg and
carries the words through an asynchronous FIFO in each direction to its packet
engine on ck_qtr. The FIFOs have Gray pointers and a power-of-two depth.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 18 18

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
     - logic
   * - ck_dfi
     - top port ``ck_dfi``, south edge of the column
     - 677.97
     - 20.34
     - DFI pipelines, engine data half, command launch
   * - ck_half
     - divider gate, 2:1
     - 1355.93
     - 40.68
     - address and command generators, bank timers
   * - ck_qtr
     - divider gate, 4:1
     - 2711.86
     - 81.36
     - sequencer, broadcast, registers, record link, logger, lane analysis
   * - ck_cfg
     - top port ``ck_cfg``, asynchronous
     - 4000
     - 120
     - configuration endpoint, outer side
   * - scan_clk
     - top port ``scan_clk``, shift only
     - 10000
     - 300
     - every scan flop

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps on all
clocks. Derates are 5% early and late on cells and nets, and 10% on the SRAMs,
whose timing view is typical only. Figures that rest on the SRAM view are
estimates.

Divider
~~~~~~~

The divider sits at the centre of the column, at mid-height. A clock mux
(``jannu_clk_mux``) selects ``scan_clk`` when ``scan_mode`` is high, and its
output feeds three clock gates (``jannu_clk_gate``) of one cell type and
drive, placed side by side. The ck_dfi gate has its enable tied high, so
ck_dfi also runs through a reset, because the partitions reset their DFI
pipelines on it.
A 2-bit counter, ``div_count``, runs on ck_dfi. The ck_half gate is enabled when
it sees ``div_count[0]`` at 0 and the ck_qtr gate when it sees ``div_count`` at
0. So ck_half and ck_qtr are trains of ck_dfi pulses. The rising edges of
ck_half fall on every second ck_dfi rising edge and those of ck_qtr on every
fourth, and each ck_qtr edge is also a ck_half edge. They are declared as
generated clocks on the gate outputs with master ck_dfi and edges {1 2 5} and
{1 2 9}. While the synchronized reset is low, the counter is held at 0 and
both gates are held closed, so the divided clocks stop without a short pulse.

Each engine has two more gates of the same cell, one on its ck_half and one on
its ck_dfi clock. The ck_half gate is open while the engine's ck_half reset is
low, while its channel is in test with the engine enabled in MODE, while it is
busy or not quiet, during a PRBS clear, and while reads, writes or records are
pending, and for three more ck_half cycles after the last of these. The ck_dfi
gate is open while the ck_half gate is, and also during its own reset and a
fail map or counter clear, again for three more ck_dfi cycles. In bypass with nothing pending both
gates are closed. After a core reset that leaves a channel in bypass, the
engine's last ck_half edge falls 87 ck_dfi edges after ``rst_n`` rises, and its
last gated ck_dfi edge 91 edges after it.

The counter and the ck_dfi reset synchronizer are clocked from a branch padded
to the common sink latency, about 470 ps from the port, while the gates see
the clock about 110 ps from the port. The counter therefore changes about 360
ps plus its clock-to-output delay (about 410 ps in all) after the gates' rising
edge, in their low phase, and leaves about 270 ps of enable setup before the
next rising edge. These are estimates from the latency budget below.

Phase inside a slow cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

Logic on ck_dfi that needs to know where it stands inside a ck_half cycle
samples a toggle register of the slower domain. ``half_toggle`` flips on each
ck_half edge, a ck_dfi register takes ``half_seen <= half_toggle``, and
``half_first = half_toggle ^ half_seen`` is 1 in the first ck_dfi cycle of each
ck_half cycle. For ck_qtr, ``qtr_toggle`` starts a 2-bit ck_dfi count in the
same way. Logic on ck_dfi does not count ck_dfi cycles freely to track the phase,
because a free count has no way back into step after a reset or a glitch, while
the toggle is an ordinary timed path that is right in each cycle.

A pulse sent from a slower clock to a faster one is seen for 2 or 4 cycles of
the faster clock, so it is sent as a toggle or qualified with the first-cycle
flag. A pulse from a faster clock to a slower one is held as a level, or sent
as a toggle, until the slower domain has sampled it.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - clocks
     - signals
     - handling
   * - ck_half to ck_dfi
     - engine commands and events to the launch stage and the data half
     - single-cycle path, taken once per ck_half cycle with ``half_first``
   * - ck_dfi to ck_half
     - retired tag count, write data queue count, pending flags
     - counts and levels on a single-cycle path
   * - ck_half to ck_dfi
     - read tag queue (written on ck_half, read on ck_dfi)
     - pointers compared directly, single-cycle path
   * - ck_dfi to ck_qtr
     - fail FIFO (written on ck_dfi, read on ck_qtr)
     - pointers compared directly, single-cycle path
   * - ck_qtr to ck_half and ck_dfi
     - element start, configuration, clear pulses, mode
     - start and clears sent as toggles or qualified pulses, the rest held
       from start to done
   * - ck_half and ck_dfi to ck_qtr
     - busy, done, quiet, fail, counters
     - levels held until sampled
   * - ck_cfg and ck_qtr
     - endpoint FIFO pointers and data, reset flags
     - asynchronous, Gray pointers through two-flop ``jannu_sync``
   * - port to ck_dfi, ck_cfg, ck_qtr
     - ``rst_n``, ``cfg_rst_n``
     - two-flop ``jannu_sync`` on each clock that must see them

Each path between ck_dfi, ck_half and ck_qtr is a normal single-cycle path of
one ck_dfi period, which is the edge relation the generated clocks give. So
each crossing has a register at both ends and shallow logic between them.

Timing exceptions
~~~~~~~~~~~~~~~~~

The table below holds every exception of both levels and both modes, with the
reason for it and the check that proves it safe. The generated clocks and the
case analysis are listed too, because the timing of all other paths rests on
their edges and constants. No multicycle path is used, and the constraints
declare no clock groups and disable no timing arcs.

The top's rows are those of the held outputs, which release 2.0 takes over
from the ECO level of release 1.1 (section Release 2.0). The partition's
``clock_latency.tcl`` holds the figures of the source latency that its func
SDC puts on ck_half and ck_qtr, and adds no exception.

.. list-table::
   :header-rows: 1
   :widths: 8 6 17 21 24 24

   * - level
     - mode
     - exception
     - on
     - reason
     - proof
   * - partition
     - func
     - ``create_clock`` ck_half (period 1355.94 ps) and ck_qtr (2711.88 ps),
       both high for the first 338.985 ps, with ``set_clock_latency -source``
       early and late on each from ``clock_latency.tcl``; the three clocks
       are named of a fixed phase (``related_clocks`` in
       ``signoff/jannu_chan.toml``)
     - ports ``ck_half`` and ``ck_qtr``
     - The top's divider gates pass every second and fourth ck_dfi pulse, so
       the rising edges of ck_half and ck_qtr lie on ck_dfi rising edges and
       each path between the three clocks is timed at one ck_dfi period. The
       source latency is the top's trunk offset against ck_dfi (section
       Release 2.1).
     - The divider-phase check of the top bench in each run (sign-off's bench
       check). Flat timing and the 60 ps rule (``make flat-timing``,
       ``make clock-targets``) cover the clocks' arrival at each copy, and
       ``make port-compare`` the partition's figures against flat ones.
   * - partition
     - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - Scan is off, so the scan muxes take D and the clock gates follow their
       enables.
     - The equivalence check (``make check-equivalence``) and sign-off's rtl
       check hold scan_en at 0, so the netlist they prove equal to the RTL is
       the one timed here.
   * - partition
     - func
     - ``set_false_path -from``, only in a session that reads the
       constraints before the clock tree is built
     - ``scan_in`` (input delay on ck_dfi) to the SI pin of each chain's first
       flop, on ck_dfi, ck_half or ck_qtr
     - scan_in reaches only SI pins, and no flop takes SI while scan_en is
       low. Where the tree is built first (sign-off, the views, the routed
       stages), the SI pins' one-period bound and cut hold (the SI row below) cover
       these paths, since sign-off's constrained check needs a bound where the
       first flop is on ck_half or ck_qtr. Before the tree the false path
       stays, so that the tree builder, which spends skew on the slack that it
       sees, is not steered by paths that nothing captures (run record r21).
     - The equivalence check with scan_en at 0. The RTL leaves scan_in unread
       and the netlist leads it into the chains, so the proof shows it unread.
   * - partition
     - func
     - ``set_false_path -to``
     - ``scan_out`` (output delay on ck_dfi) from the lockup latch at each
       chain's end, on ck_dfi or ck_qtr
     - At the top, scan_out feeds only a lockup latch, whose data goes on to
       the next partition's scan_in or to the top's scan_out.
     - As for the top's lockup latches and scan_out below.
   * - partition
     - func
     - ``set_max_delay -ignore_clock_latency 677.97`` and
       ``set_false_path -hold``
     - the SI pin of each scan flop, from the chain links, within one clock
       or, where a chain changes tree, from a lockup latch of one clock to a
       flop of the next
     - The kit's scan flops check SI whatever SE is. While scan_en is low no
       SI value is captured, so hold is cut. Setup keeps one ck_dfi period,
       because sign-off's constrained check needs a bound on a link between
       clocks.
     - The equivalence check with scan_en at 0. The netlist's SI pins are
       wired into the chains and the RTL has none, so the proof shows them
       unread.
   * - partition
     - shift
     - ``create_clock scan_clk``
     - ports ``ck_dfi``, ``ck_half`` and ``ck_qtr``
     - The top's root muxes put scan_clk on all three clock pins and hold the
       divider gates open.
     - The scan flush of the top (``make scan-flush``), which shifts all
       partition chains on scan_clk alone with ck_dfi and ck_cfg held low.
       Flat timing in shift covers the clock's arrival at each copy.
   * - partition
     - shift
     - ``set_case_analysis 1``
     - ``scan_en``
     - The scan muxes take SI and the clock gates are held open by their test
       enables.
     - The scan flush with scan_en high. Each chain shifts its test pattern
       through, and the chain lengths add up to the netlist's scan flops.
   * - top
     - func
     - ``create_generated_clock`` ck_half ``-edges {1 2 5}``, ck_qtr
       ``-edges {1 2 9}``
     - outputs of ``u_gate_half`` and ``u_gate_qtr`` in the clock unit, master
       the ``ck_dfi`` port
     - The gates pass every second and fourth ck_dfi pulse, so the rising
       edges of ck_half and ck_qtr lie on ck_dfi rising edges.
     - The divider-phase check of the top bench in each run (sign-off's bench
       check).
   * - top
     - func
     - ``set_case_analysis 0``
     - ``scan_mode``, ``scan_en``
     - The root muxes pass ck_dfi and ck_cfg, the divider gates follow their
       enables and the scan muxes take D.
     - The top's equivalence check and sign-off's rtl check hold only
       scan_en at 0, so their proof covers both values of scan_mode.
   * - top
     - func
     - ``set_case_analysis 0``
     - ``scan_clk``
     - scan_clk is held low outside scan. With scan_mode low the root muxes
       pass none of its edges anyway.
     - Follows from the case on scan_mode, because the two root muxes are
       scan_clk's only loads.
   * - top
     - func
     - ``set_max_delay -ignore_clock_latency`` of one ck_qtr period (2711.86
       ps) and ``set_false_path -hold``
     - ck_cfg to ck_qtr and ck_qtr to ck_cfg, in the configuration endpoint:
       the Gray pointers into their synchronizers, the FIFO words and
       ``cfg_out_data``
     - The clocks are asynchronous, so a normal check between them has no
       meaning. The bound keeps the skew between the bits of a pointer, and
       between a word and the pointer that exposes it, below one period of
       the faster clock.
     - The endpoint's crossings listed with their schemes (synchronizer for
       the four Gray pointers, qualified for the two FIFOs' storage) and
       checked by sign-off's crossings check. The config and resets runs of
       the top bench start ck_cfg at a random phase.
   * - top
     - func
     - ``set_max_delay -ignore_clock_latency`` of one ck_qtr period and
       ``set_false_path -hold``, behind an input delay of 0 on ck_cfg
     - ``rst_n`` and ``cfg_rst_n`` to the first stage of their synchronizers
       (``rst_n`` on ck_dfi and ck_cfg, ``cfg_rst_n`` on ck_cfg and ck_qtr)
     - Both ports are asynchronous and enter only two-flop synchronizers,
       which have no hold requirement. The bound keeps each reset wire within
       one ck_qtr period.
     - The reset crossings of both ports, listed and checked by sign-off's
       crossings check. The resets run of the top bench applies each reset in
       each cycle of a transfer, with ck_cfg at a random phase.
   * - top
     - func
     - ``set_max_delay -ignore_clock_latency 677.97`` and
       ``set_false_path -hold``
     - the SI pin of each top scan flop, from the chain links and the
       ``scan_in`` ports, mostly within one clock (ck_qtr, ck_cfg or ck_dfi)
     - The kit's scan flops check SI whatever SE is. While scan_en is low no
       SI value is captured, so hold is cut. Setup keeps one ck_dfi period,
       because some links pass between ck_cfg and the other clocks.
     - The equivalence check of the top with scan_en at 0. The
       netlist's SI pins are wired into the chains and the RTL has none, so
       the proof shows them unread.
   * - top
     - func
     - the same two lines
     - D of the top's lockup latches (``scan_lockup_*``), from the partitions'
       scan_out and the last flop of the top's segment, on ck_dfi or ck_qtr
     - The latches carry only scan data, which goes on to a partition's
       scan_in or to scan_out.
     - The partition's equivalence check shows scan_in unread while scan_en is
       low, and the top's check ties the partitions' scan_in low for that
       reason. The way on to scan_out rests on the rows for scan_out below.
   * - top
     - func
     - none, constant by the ``set_case_analysis 0`` on ``scan_mode``
     - ``scan_out`` (output delay on ck_qtr), behind its gates
     - The case on scan_mode at 0 holds each scan_out gate at 0, so scan_out
       is constant and no path reaches it.
     - The top bench checks scan_out at 0 in every func cycle of every run,
       in RTL and in gate simulation, and the scan flush checks it with the
       chain ends at 1 and at 0. Equivalence does not compare scan_out,
       because it is an inserted port.
   * - top
     - shift
     - ``create_clock scan_clk``, the only clock
     - port ``scan_clk``
     - scan_mode puts scan_clk through both root muxes and holds the three
       divider gates open.
     - The scan flush of the top.
   * - top
     - shift
     - ``set_case_analysis 1``
     - ``scan_mode``, ``scan_en``
     - The root muxes select scan_clk, the divider gates are held open and the
       scan muxes take SI.
     - The scan flush, run with both high.
   * - top
     - shift
     - ``set_case_analysis 0``
     - ``ck_dfi``, ``ck_cfg``
     - The functional clocks are stopped while the chains shift, and the root
       muxes pass none of their edges.
     - The scan flush, run with both low.
   * - top
     - shift
     - ``set_false_path -from``
     - the DFI and configuration inputs, ``rst_n`` and ``cfg_rst_n``, to D of
       the top's scan flops and to the partitions' DFI inputs (scan_clk)
     - While scan_en is high the scan muxes take SI, so no flop captures a
       functional input. The partitions' timing views hold only their func
       checks.
     - The scan flush. Each chain shifts its test pattern through and the
       chain lengths add up to all scan flops of both netlists, so no flop
       takes D in shift.
   * - top
     - shift
     - ``set_false_path -to``
     - the outputs that are not held (scan_clk): ``ch*_phy_dfi_wrdata``,
       ``ch*_mc_dfi_rddata``, bits 20:0 and 44:24 of ``ch*_phy_dfi_row`` and
       ``ch*_phy_dfi_col``, and ``cfg_out_data``
     - The DFI reads data and command fields only with a command, an enable
       or a valid, and the stream takes a word only with cfg_out_valid. The
       top holds all of these at 0 while scan_mode is high. cfg_out_data is
       neither DFI data nor an address and has no shift budget, so it keeps
       its false path under the stream rule.
     - ``test=scan_hold`` of the top bench, in RTL and in gate simulation,
       checks every held output at its held value on every edge while
       scan_mode is high, and the scan flush in every shift and capture
       sample. The top's equivalence holds only scan_en, so the hold gates
       are inside its proof.
   * - top
     - shift
     - none, constant by the ``set_case_analysis 1`` on ``scan_mode``
     - the 74 outputs held while scan_mode is high (op fields, DFI enables,
       ``ch*_mc_dfi_rddata_valid``, ``cfg_in_ready``, ``cfg_out_valid``)
     - Each hold gate's output is 0 while scan_mode is 1, so no path reaches
       these ports in shift.
     - As for the row above.

The partition's ``rst_n`` needs no exception. It comes from ``core_rst_n``, a
ck_dfi register of the clock unit, and is timed as an ordinary ck_dfi input.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - segment (SS, with derates)
     - latency (ps)
   * - ``ck_dfi`` port to the divider at the column centre
     - 70
   * - mux and gate
     - 40
   * - top trunk to a partition's clock pins
     - 110
   * - partition tree to its sinks
     - 250
   * - port to sink
     - 470

The insertion limits are 646 ps for ck_dfi and 765 ps for ck_half and ck_qtr,
so the budget leaves 176 ps and 295 ps. The three clocks leave the divider
through identical gates with matched loads, and the trunks are one balanced
structure for all three. The branches to ``u_chan1`` and ``u_chan2`` are padded
to the delay of those to ``u_chan0`` and ``u_chan3``. Each partition builds its
three trees to one common latency at its clock pins, and the top's sinks
(the divider counter and the ck_dfi reset synchronizer included) sit on
branches padded to the same latency.

A sink's latency is taken midway between its early and late arrival at SS with
derates, as sign-off does. Insertion is the largest latency of a clock from
its port, and skew is the spread over all sinks of the clock in the whole
block, with no sink left out. The 60 ps rule compares each ck_half and ck_qtr
sink of a partition with the mean ck_dfi latency of that partition's sinks.
After the mux the three clocks have no cell in common, and about 400 ps of
separate path at 5% early and late derate gives about 40 ps between an early
and a late sink.
The paths between the three clocks are timed with that spread, so we hold the
trees within about 20 ps of each other nominally, and keep the partition trees
short. The partition is closed with the offsets that the top's trunks leave
between its three clock pins (section Release 2.0).

The PHY output window leaves little room for the launch register clocks, so
each DFI port register, in all four partitions, is held within 15 ps of one
mean at SS. The top's budgets are counted from the mean arrival at the top's
ck_dfi registers, which sit on a branch padded to the partitions' port
register latency. Port registers and port buffers may use LVT or SLVT (about
3,000 cells, 1% of the block).

Resets
------

There are two reset ports, both active low and asynchronous to every clock.
ASAP7 scan flops have no asynchronous reset, so all registers reset
synchronously.

Core reset
~~~~~~~~~~

``rst_n`` resets the ck_dfi, ck_half and ck_qtr domains. A two-flop
synchronizer on the padded ck_dfi branch takes it into the clock unit. While
the synchronized reset is low, the divider counter is held at 0 and the
ck_half and ck_qtr gates are closed. The internal reset ``core_rst_n`` is a
ck_dfi register of the clock unit. It falls in the ck_dfi cycle after the
synchronizer output falls. After release the counter runs again, and
``core_rst_n`` rises on a ck_dfi edge that is also a ck_qtr edge, 16 ck_qtr
cycles after the counter restarts, so it is synchronous to all three clocks.
Each partition takes ``core_rst_n`` on its ``rst_n`` port.

When ``rst_n`` changes between two ck_dfi edges, as it does in simulation, the
synchronizer takes exactly two edges. The divided clocks then have no edge
from the third ck_dfi edge after ``rst_n`` falls. After release their first
edges fall together on the third ck_dfi edge after ``rst_n`` rises, with the
counter starting from 0, and from there ck_half has an edge on every second
ck_dfi edge and ck_qtr on every fourth.

Inside the partition the ck_dfi copy of the reset must follow a falling
``rst_n`` on the next ck_dfi edge, because ck_qtr is already stopped. The
release goes through one ck_qtr stage and then into the local copy of each
domain, and all copies rise on the same ck_qtr edge, no later than the second
ck_qtr edge after ``rst_n`` rises at the pin.

Counting from the top's port, the DFI outputs are idle (valid and enable low,
commands NOP) from the sixth ck_dfi edge after ``rst_n`` falls, at the latest
(up to three edges in the synchronizer, one for ``core_rst_n``, one for the
partition's copy and one for the output registers). The ck_half and ck_qtr
logic gets its synchronous reset during the 16 ck_qtr cycles after the clocks
restart. The partitions take their inputs again at most 3 + 64 + 4 + 8 = 79
ck_dfi cycles after ``rst_n`` rises (synchronizer, 16 ck_qtr cycles, the
alignment to a ck_qtr edge and the partition's two stages), so a testbench may
count on 80 ck_dfi cycles (54.2 ns).

Configuration reset and the endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets the ck_cfg domain, which is the outer side of the
configuration endpoint. Whenever either reset is asserted, both asynchronous
FIFOs and all packet and response state on both sides of the endpoint are
cleared. Each side synchronizes the other side's raw reset itself, because the
ck_cfg side cannot rely on ck_qtr, which stops during ``rst_n``. Each side
holds itself in reset while its own reset or the other side's synchronized
reset is asserted, and leaves reset only after it has seen the other side leave
reset. A reader leaves reset only after the writer's cleared pointer has
passed its synchronizer. While either side is in reset, ``cfg_in_ready`` and
``cfg_out_valid`` are low, and the first word accepted afterwards is taken as a
header.

When the resets change between two ck_cfg edges, ``cfg_in_ready`` rises on
exactly the sixth ck_cfg edge after the later of the two resets rises (two
edges in the synchronizer and four in the release count), and
``cfg_out_valid`` stays low at least until then.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must be held low for at least 12 ns, three ck_cfg cycles. The
slowest synchronizer that must see either reset is on ck_cfg (4 ns), and a
pulse of three periods is sampled low by at least two ck_cfg edges whatever its
phase, so at least one of them is clean even when the other falls in the
flop's aperture. The same 12 ns is 17.7 ck_dfi cycles and 4.4 ck_qtr cycles,
which covers the other synchronizers. Everything after that is stretched
inside the design. The core stays in reset for 16 ck_qtr cycles after the
clocks restart, and the endpoint holds each side until it has seen the other.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - reset
     - core (sequencer, engines, registers, log counts)
     - configuration endpoint
     - first access afterwards
   * - ``rst_n`` alone
     - reset. Registers at their reset values, bypass mode, engines idle,
       fail maps, counters and sequence numbers 0, PRBS end states invalid,
       sequencer idle with tag 0, log counts and lane classes 0. Transfers in
       flight on the DFI are cut off. SRAM contents are kept
     - both sides cleared, a packet in progress is lost without a response
     - a controller command is passed with the bypass latency, a register read
       returns the reset value, and the first word accepted on ``cfg_in``
       is a header
   * - ``cfg_rst_n`` alone
     - not disturbed. A running test goes on and its records are logged
     - both sides cleared, a packet in progress is lost without a response.
       Words of a WRITE already applied stay written
     - the first word accepted on ``cfg_in`` is a header
   * - both, in any order and overlap
     - as for ``rst_n`` alone
     - cleared, leaves reset once both resets have been released and each side
       has seen the other
     - as for ``rst_n`` alone

Note that a reset cuts DFI transfers in flight. The memory model in the
testbench must accept a write burst that stops after one cycle and a read
whose data never comes back.

Port budgets
------------

The top's DFI budgets, in ``func``, count from the DFI reference. That is the
mean ck_dfi arrival, each register's taken midway between its early and late
arrival at the corner, of the top's own ck_dfi registers: the clock unit's
divider and stretch counters, its reset synchronizer and the core reset register,
nine in all. The register nearest that mean serves as the reference pin. Sign-off
at the top measures exactly these registers, because the partitions are macros
there, and the flat timing script names the same register, as a session of the
top alone chose it. The configuration stream counts from the mean ck_cfg arrival
at the top's own registers in the same way. The driver is a BUFx4_ASAP7_75t_R and
the load 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports (top)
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

The partition's budgets count from its own mean ck_dfi arrival. Each is the
top's, plus the greatest delay at SS (for the maximum) or the least at SS and FF
(for the minimum) between the die edge and the partition pin over the four
copies, plus the offset between the two references, widened by the interface's
guard band (section Release 2.1, The budget loop). The delay includes the
top's port buffer, its wire and any hold buffer that the top placed there, so
the top keeps the hold of its DFI paths. The offset is the top's reference less
the copy's clock pin arrival and the partition's own mean, and is added for
inputs and subtracted for outputs. The minimum keeps 6 ps in hand, because hold
inside a partition read up to 6 ps worse in flat timing than alone. ``make
chan-budgets`` derives them from the routed top into
``constraints/jannu_chan/budgets.tcl``. Its header names the commit of the
layouts that the set in use was taken from and the pins that set the DFI figures,
and a new layout of the top can write the file again, so the figures are read
there. The set in use comes from the layouts of commit d6f94fb (run record
r20, round 4), where the PHY outputs work out as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - PHY outputs
     - delay max (ps)
     - delay min (ps)
   * - the top's budget
     - 441
     - -30
   * - top path and offset, worst pin (``u_chan1/phy_dfi_col[46]`` for the
       maximum, ``u_chan2/phy_dfi_row[13]`` at FF for the minimum)
     - +101.2
     - +40.8
   * - kept in hand for hold read flat
     -
     - -6
   * - guard band
     - +2
     - -2
   * - partition's budget
     - 544.2
     - 2.8

The maximum leaves 677.97 - 544.2 - 20.34 = 113.4 ps in the cycle, which
carries the launch register's clock to output, one buffer and the pin. At a
PHY input, what the maximum leaves carries the pin to its capture flop and
that flop's setup. Hold at the PHY outputs asks for the data to change no
earlier than the 8 ps uncertainty less the 2.8 ps minimum, 5.2 ps after the
partition's mean clock at FF, and a port register that is clocked early loses
that much of its hold margin, which is why every DFI port register is held
within 15 ps of the mean.

The partition's other ports are on ck_qtr and cross up to about 300 um of the
top's wiring to the column. They get half a ck_qtr period each, 1356 ps of
input or output delay and 0 ps minimum, which leaves the partition
2711.86 - 1356 - 81.36 = 1274.5 ps from pin to register. In ``shift`` the scan
ports of both levels get 2,000 ps of input or output delay, and the partition's
``scan_in`` a least input delay of 85 ps.

Flat timing counts the DFI budgets from the top's reference with every copy's
own parasitics, so any offset that the generated budgets leave shows there.

Floorplan
---------

The die is 667.39 um by 132.84 um, about 5 to 1. From west to east it holds
``u_chan0``, a 10 um channel, ``u_chan1``, the 154.56 um column, ``u_chan2``, a
10 um channel and ``u_chan3``.

::

   north: controller DFI ch0   ch1       cfg, scan, resets      ch2   ch3
   +---------+----+---------+----------------------------+---------+----+---------+
   | u_chan0 | 10 | u_chan1 | SRAM: ch0 log, ucode, ch2  | u_chan2 | 10 | u_chan3 |
   |   R0    | um |   R0    | loggers  sequencer+divider |   MY    | um |   MY    |
   |         |    |         | SRAM: ch1 log,        ch3  |         |    |         |
   +---------+----+---------+----------------------------+---------+----+---------+
   south: PHY DFI ch0          ch1           ck_dfi             ch2   ch3

Sizes
~~~~~

The rows are 0.27 um high. The die has 492 rows, 492 x 0.27 = 132.84 um. Each
partition is 476 rows high, 476 x 0.27 = 128.52 um, which leaves
(492 - 476) / 2 = 8 rows, 2.16 um, at the north and at the south. That strip
holds the top's port buffers.

Utilization counts standard cells (taps included, fill and decap not) and
macros over the core, and the specification's figures are those of the
finished layout. The frozen RTL's signed-off partition held 10,675 um^2 of cells
and taps, so at 68% the partition is 10,675 / 0.68 = 15,699 um^2. Over
128.52 um that is 122.15 um, or 2,262 sites of 0.054 um (122.148 um). The
partition places at about 65% and ends at 68.6% after the trees and repair.
Release 2.0 widens it to 123.228 um (2,282 sites) for its spare cells, as
derived under Release 2.0, Spare cells.

The top's utilization is taken over the column, because the channels and port
strips are sized by the floorplan and hold only repeaters and port buffers.
The 13 SRAMs are 16.72 x 42 um each, 9,129 um^2 in all, and the signed-off
layout placed 3,590 um^2 of the top's cells in the column. At 62% over
132.84 um the column is (3,590 + 9,129) / (0.62 x 132.84) = 154.43 um wide,
more than the 7 x (16.72 + 4) + 1 = 146.04 um that the north SRAM row needs
(seven SRAMs with a 4 um pin channel each and 1 um between the microcode store
and the next log SRAM). With the partitions of release 1.0 the die width added
up as 4 x 122.148 + 2 x 10 + 154.43 = 663.02 um, 663.07 um after rounding to
the site grid. With those of release 2.0 it is 667.386 um, 5.02 to 1. The die
area, 88,656 um^2, and the partition's, 15,837 um^2, lie within the outline
goals of the limits.

SRAMs and the column
~~~~~~~~~~~~~~~~~~~~

The column's 13 SRAMs stand in two rows along its north and south edges,
2.16 um inside the die edge like the partitions. The north row holds, from
west to east, the three log SRAMs of channel 0, the microcode store and the
three of channel 2. The south row holds those of channel 1 and channel 3. The
SRAM pins are on one side edge on M4, so they are placed in back-to-back pairs
(R0 and MY) and each pin edge faces a 4 um pin channel. The north row sets the column's width, as above, and the south row needs
6 x 16.72 + 6 x 4 = 124.3 um of it.

Between the rows, 132.84 - 2 x (2.16 + 42) = 44.52 um, about 164 rows, is the
logic band. The loggers sit beside their SRAMs, the sequencer and the divider
at the centre, lane analysis beside the microcode store and the
configuration endpoint near its north pins.

Pins
~~~~

Each partition has 678 DFI pins on each of its north and south edges, on M5,
in bit order across its width. At three M5 tracks (0.144 um) per pin they take
678 x 0.144 = 97.6 um of the 123.228 um. The clock, reset, broadcast, status,
record and scan pins, 321 in all, are on the edge that faces the column, on
M4, around mid-height, with the three clock pins together at the centre. At
three M4 tracks per pin they take 46 um of the 128.52 um edge.

The top's nets to ``u_chan0`` and ``u_chan3`` cross ``u_chan1`` and ``u_chan2``
on M6 and M7, which the partitions leave free. That is about 330 nets per
partition against 128.52 / 0.064 = 2,008 M6 tracks over its height.

Power
~~~~~

The partitions have M1 and M2 rails and M5 straps, with their supply pins on
M5. The top has M5 straps in the column and over the SRAMs, down to their M4
pins, and M6 to M9 straps over the whole die, with M8 and M9 the main grid.
Sign-off feeds the top at its bump sites, a 50 um grid per rail on M9, with
each SRAM drawing 2 mW.

The static IR drop limit is 3% per rail, 18.9 mV of 0.63 V. Because the drops
of the two levels add, it is divided into 1% (6.3 mV) inside a partition and
2% (12.6 mV) at the top, and each level is signed off against its share.

Test
----

The design has full scan with SDFH flops, stitched after placement. Each
partition has 8 chains. The top has 8 chains at its ports (``scan_in`` and
``scan_out``), and chain ``i`` runs from ``scan_in[i]`` through the top's own
segment ``i``, which starts near the north pins in the column, and then chain
``i`` of ``u_chan0`` to ``u_chan3`` in floorplan order from west to east, to
``scan_out[i]``. A lockup latch is placed at the end of each segment,
because the segments are clocked from different trees whose latencies differ
in shift. No chain ends on the first stage of a synchronizer. In RTL the
partition's ``scan_out`` is tied low, and the stitching fills it in.

In ``shift`` the root muxes select ``scan_clk`` and ``scan_mode`` holds the
divider gates' test enables high, so all three partition clock pins carry
scan_clk. Every other clock gate has its test enable on ``scan_en``. The
functional mode holds ``scan_mode`` and ``scan_en`` at 0 and ``shift`` holds
them at 1, by case analysis in each mode's constraints. The top holds its
commands, enables and valids idle while ``scan_mode`` is high and
``scan_out`` at 0 while it is low, as the Jannu-MBIST interface gives under
Scan test mode. The hold gates come from the RTL, and the ``scan_out`` gates
from the stitching (section Release 2.0). The spare flops of both levels stay
out of the chains.

Clock trees in the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

All clocks carry scan_clk in ``shift``, but each through its own tree, and
the trees' latencies differ. A chain is therefore stitched one clock tree at a
time. A scan flop belongs to the tree that clocks it in shift. In the
partition that is the clock pin its clock traces back to through buffers,
inverters and clock gates (ck_dfi, ck_half or ck_qtr). At the top it is the
trunk behind the root muxes, named by its first cell (the ck_dfi, ck_half or
ck_qtr divider gate), or the ck_cfg root mux itself for the flops right on its
output. A partition's flops belong to the top trunk that drives its clock pin.

Each level fills its chains one tree at a time, in the order ck_dfi, ck_half,
ck_qtr and, at the top, ck_cfg, and every chain takes its share of the flops.
A chain then changes tree only where a tree runs out. Each change goes through
a lockup latch (DLLx1, ``scan_lockup_<chain>_tree_<k>``) clocked by the tree
that the chain leaves, and each segment ends on its own latch as well. The
top's latches after each partition's ``scan_out`` are on the top's ck_qtr
trunk.

Besides simulating every chain, the scan flush (``make scan-flush``) traces
each flop's and latch's clock in the final netlists and fails on any of
these:

- a change of tree between two flops with no lockup latch between them
- a lockup latch on another tree than the flop before it, except the top's
  latch after a partition, which must be on the ck_qtr trunk
- more changes of tree over the 8 chains of a segment than the trees with
  flops in that segment less one, where the top's own segment and each
  partition copy count apart
- chains of one segment more than 2 flops apart in length
- a segment that does not end on a lockup latch or ends on the first stage of
  a synchronizer, and a spare flop on a chain

The scan flush of the release 2.1 layouts found the chains below
(``build/scan_flush/<level>/chains.rpt``). In the partition, chains 0 to 5
hold ck_dfi flops alone, and the two changes of tree fall in chains 6 and 7.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 16 34

   * - partition chain
     - ck_dfi
     - ck_half
     - ck_qtr
     - changes of tree
     - lockup latches
   * - 0, 2, 4
     - 2,105
     - 0
     - 0
     - 0
     - 1 at the end
   * - 1, 3, 5
     - 2,106
     - 0
     - 0
     - 0
     - 1 at the end
   * - 6
     - 1,730
     - 375
     - 0
     - 1
     - 1 inside, 1 at the end
   * - 7
     - 0
     - 1,219
     - 887
     - 1
     - 1 inside, 1 at the end

At the top no flop of its own hangs on the ck_half gate. The top's segments
hold its 4,347 flops, and its two changes of tree fall in chains 0 and 7.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 16 34

   * - top segment
     - ck_dfi gate
     - ck_qtr gate
     - ck_cfg mux
     - changes of tree
     - lockup latches
   * - 0
     - 9
     - 534
     - 0
     - 1
     - 1 inside, 1 at the end
   * - 1, 3, 4, 6
     - 0
     - 543
     - 0
     - 0
     - 1 at the end
   * - 2, 5
     - 0
     - 544
     - 0
     - 0
     - 1 at the end
   * - 7
     - 0
     - 249
     - 295
     - 1
     - 1 inside, 1 at the end

From ``scan_in`` to ``scan_out`` a chain holds 8,963 to 8,968 flops. The 10
changes of tree inside segments are the top's 2 and each partition copy's 2.
The chains change tree 14 more times where one segment joins the next (once
in chains 0 to 5, where the top's ck_qtr flops meet ``u_chan0``'s ck_dfi
flops, and four times in chains 6 and 7), each through the latch that ends
the segment. The top's netlist has 82 lockup latches: its own 40 at segment
ends and 2 at changes of tree, and 10 in each partition copy.

Verification
------------

The interface document and the reference model come before the RTL. The
reference model is a SystemVerilog package of classes, without DPI. It gives
the address sequences, backgrounds and PRBS states, the expected data of each
read, the expected records and fail map bits for injected faults, the lane
classes and the bypass pipeline.

The top-level testbench (``tb/jannu_mbist_tb.sv``) is written from this
specification and tests all four partitions where they stand. It holds a memory
and PHY model per pseudo-channel that checks all bank timing rules and the WL
and RL of the enables, returns bursts after 1 to 16 cycles, and injects stuck
cells and failing lanes. It also holds a controller traffic source for bypass
and a test
controller on the configuration stream. The partition has a bench of its own
(``tb/jannu_chan_tb.sv``) at its ports, with the DFI on both sides, the
broadcast bus in and the status and records out, built from the same models,
so its sign-off level needs no top. The top bench checks in each run that each
ck_half edge falls on a ck_dfi edge and each ck_qtr edge on every fourth, which
the phase flags rely on. The divided clocks are not ports and the bench does
not reach inside the design, so it keeps its own model of the synchronizer and
the counter and checks their phase at the pins: every engine command must
change on a modelled ck_half edge, and each timed configuration response must
follow the modelled ck_qtr edges as the Jannu-MBIST interface gives under
Configuration packets.

.. list-table::
   :header-rows: 1
   :widths: 16 62 11 11

   * - run
     - checks
     - top
     - partition
   * - workload
     - sustained element with no fails (one direction, bank-fast, rows open, so
       tCCD_S binds). Prints ``FIGURE column_gap_cycles N``, the longest gap in
       ck_dfi cycles between consecutive column commands of one engine, of the
       same direction with no row command or refresh between them. Gives the
       activity for power. In the partition, part long_read_latency runs
       bank-fast w0, r0, w1 and r1 elements over 16 banks at RL 29 to 31 with
       every burst returned 16 cycles late, and every same-direction gap must
       be 2. It also prints the longest read gap at RL + R of 47 and 48 for R
       of 1, 8 and 16
     - yes
     - yes
   * - log_rate
     - a failing lane on both pseudo-channels of every channel. Prints
       ``FIGURE log_gap_cycles N``, the longest gap in ck_qtr cycles between
       records that the log accepts from one channel while it has records
       waiting. Checks that no record is lost
     - yes
     - yes (at ``fr_*``)
   * - bypass
     - controller traffic through each partition, latency 3 in each direction,
       data unchanged
     - yes
     - yes
   * - march_prbs
     - March C- with a PRBS background on a fault-free memory (no fails) and
       with stuck cells (exact records), including two descending elements in
       a row. At the top, parts prbs_clear_pass and prbs_clear_chain write
       CLEAR[3] (and a new PRBS_SEED) during a descending PRBS element. The
       element finishes on the states it started with, on both passes of one
       engine, and the next run's descending element starts from HIGH. Every
       address holds the model's beats and the log stays empty
     - yes
     - yes
   * - lanes
     - a stuck DQ and a stuck ECC pin on each pseudo-channel, records and fail
       maps name the right lane and pseudo-channel, lane classes with the log
       full, TSV and cell faults told apart
     - yes
     - maps and records
   * - mode_switch
     - switches in each direction with controller writes and reads in flight,
       open banks and a refresh in progress. Bypass data, engine compares, the
       refused status and the model's bank checks. In the partition, parts
       handover_write, handover_read and handover_rows switch into test right
       behind controller writes, reads, ACTs and REFs at their fastest, with
       small timing values. The model checks the hand-over PREA and the
       engines' first commands against every bank rule from the controller's
       last ones
     - yes
     - yes
   * - mode_abandon
     - MODE[0] set and cleared again in the next cycle, in the write phase of a
       controller transaction. The channel stays in bypass, and a dropped WR
       leaves no data phases at the PHY. Part disable_refresh writes MODE 0x5
       during an element with refresh. REFs keep their bound until the element
       has finished, and the disable acts from the next element. Part
       least_refresh_interval runs a bank-fast w0 r0 element with refresh at
       the least tREFI, max(19, tRFC + tRP + tRCD + 2), for seven sets of
       timing values and boxes. Each element must finish within a bound built
       from the REF bound and tRC, tRRD and tFAW, with the model's checks clean
       and no record
     - no
     - yes
   * - rejoin
     - a channel in bypass for one test and back in test for the next, with a
       failing lane, each element finishing on all channels before the next
       starts. At the top, in parts tag_skip_bypass and tag_skip_disabled, a
       channel that copied an odd number of tags (in bypass, or in test with
       its engine disabled) joins a run with a longer box than the others. Its
       done tags stay at the old tag until its engine has finished, and the
       next element reaches no channel before that
     - yes
     - done tag echo
   * - illegal
     - each refused PRBS combination and an unknown op give the illegal status
       and the address
     - yes
     - no
   * - turnaround
     - a read-write element on one open row, checked by the model for
       turnaround, and write-only elements with refresh due near their end,
       checking that done comes only after the last write's data. In the
       partition, part latency_range sweeps WL from 0 to 255 (RL 20) and RL
       from 0 to 255 (WL 8) over an ascending w0 and a descending r0 w1 r1
       element. Enables at WL and RL, data compared, no record from a
       fault-free memory
     - yes
     - yes
   * - resets
     - each reset alone and both together, in mid-traffic, at the minimum
       length, from a random start state, in each cycle of a transfer between
       clocks, then an access in the first cycle after the reset ends
     - yes
     - yes
   * - config
     - all packet types and status codes, the address map, busy answers while
       the sequencer runs, microcode and log access. In part cfg_codes, reads
       of the log and LANE_CLASS while lane analysis runs get code 2, and
       every address from 0x000 to 0x3ff gets the code of the address map
     - yes
     - no

Sign-off runs both benches at the design's ``ENGINES`` setting. ``make
bench-engines2`` runs every one of their runs again on a build copy of the
package with ``ENGINES`` at 2, and CI runs it too.

Two statements of the interface have no check in either bench. The hand-over
parts hold the hand-over PREA to its earliest cycle ``P + D`` but not to its
latest, ``P + D + 21``. The column gap skips every pair of column commands
with a row command between them, so a gap that a needless ACT or PRE widens
is not measured; part long_read_latency asks for a least number of measured
pairs, which covers this only in part.

The project's own scripts cover what sign-off does not: a scan shift simulation
through each chain, a short four-state simulation in which no control output
is unknown after reset, flat timing across the hierarchy (skew, insertion, the
60 ps rule and each edge's port register spread), and the floorplan check
(``scripts/check_floorplan.py``), which holds the placed design to the
utilizations, keep-outs, pin sides, macro orientations, chains and routing
layers given here. The spare check (``scripts/check_spares.py``) holds each
final layout's spare groups to its spare list.

Mutant tests
~~~~~~~~~~~~

Sign-off's mutant check of the current RTL leaves five survivors in the
partition (8, 14, 93, 98 and 101) and five at the top (13, 14, 28, 91 and
98). Partition survivors 9 and 25 of release 2.2's draw survive no longer,
and their runs stay. The locked benches stay as released, so the
survivors are answered outside sign-off, in ``tests/mutants/``. Each
survivor's mutation is a patch of ``rtl/``. Two mutant benches, written from
this specification and the interface and reusing the locked bench's packages
and models in ``tb/``, test what the locked benches do not reach:
``jannu_chan_mutant_tb`` at the partition's ports and
``jannu_mbist_mutant_tb`` at the top's. ``make mutant-tests``
(``tests/mutants/mutants.mk``) runs each of their runs in four-state
simulation (``sim_four_state``) once on ``rtl/`` and once on a patched copy of
it in ``build/mutants/``, and writes the table
``build/mutants/mutant_tests.rpt``. It fails unless every run passes on
``rtl/`` and fails on its patch, and unless every patch in
``tests/mutants/proved/`` and ``tests/mutants/open/`` still applies. The runs
take a second or two each.

.. list-table::
   :header-rows: 1
   :widths: 16 12 60 12

   * - run
     - level
     - rule
     - catches
   * - ``short_trcd``
     - partition
     - with tRCD 0 and 4 and tREFI at the least the interface allows,
       max(19, tRFC + tRP + tRCD + 2), every element finishes and the memory
       model's bank and refresh checks hold
     - 9
   * - ``column_rate``
     - partition
     - in bank-fast write and read elements with their rows open (one row,
       16 columns, 16 banks), at WL 8 and RL 20 and again at WL 54 and RL 29
       with the PHY's longest return, two column commands of one
       pseudo-channel with no row command between them are at most 2 ck_dfi
       cycles apart
     - 25
   * - ``power_up``
     - partition
     - from power-up, after the first reset the engine runs elements that
       open eight banks per pseudo-channel
     - 93
   * - ``unpaired_write``
     - partition
     - a controller WR without data in bypass, then the switch into test with
       WL 30. A probe command in every cycle shows the block, and the
       controller wrdata_en driven after it, which no accepted WR owns, never
       reaches the PHY and counts in DROP_WR
     - 101
   * - ``refresh_bound``
     - partition
     - with tRP 60 against tRAS, tRTP and tWR of 1 to 4 and tREFI swept, each
       REF inside an element follows the one before by at most tREFI +
       max(tRAS, tRTP, tWR + ceil((WL+2)/2)) + tRP + 2 ck_half cycles, also
       when the refresh falls due in the tRP wait of a pass-end close
     - none
   * - ``out_backpressure``
     - top
     - with cfg_out and cfg_in full, a word taken from cfg_out on ck_cfg edge
       C makes the endpoint write the waiting last word of its response on the
       third ck_qtr edge after C (two synchronizer edges) and take the next
       header on the fourth, so cfg_in_ready rises on the second ck_cfg edge
       after that. The bench models ck_qtr from the rules under Resets and
       runs twelve trials
     - 28
   * - ``unpaired_read``
     - top
     - a controller RD without enables on channel 2 in bypass, then the switch
       into test with RL 30, after which controller rddata_en driven after
       the block never reaches the PHY
     - 91

Survivor 25 inverts bit 5 of ``issued_events``, the command generator's count
of the entries it has sent to the write data queue, at the register's output.
The register reloads from that output in every cycle, so the bit flips on
every ck_half edge and the entry credit drops in every second cycle. Column
commands then come 4 ck_dfi cycles apart instead of 2. The workload run only
prints this gap as a figure, and ``column_rate`` holds it to the sustained
rate of the Jannu-MBIST interface, section Bank timing.

Survivor 93 loses the reset of the tFAW timer ``faw_wait[1]``, so the timer
keeps its power-up value. In four-state simulation that value is unknown and
the engine stalls before its second ACT, and most runs of the partition bench
fail on it there too. Sign-off runs the benches in two states from zeros,
where the timer starts at 0. In two-state terms the mutant only delays the
second ACT after a reset, by what was left in the timer.

``refresh_bound`` answers no survivor. It stays because no other run holds
the REF bound when a refresh falls due in the tRP wait of a pass-end close.
With ``close_state == CLOSE_WAIT_RP`` inverted in ``close_promote``, such a
refresh waits for a close of its own, and every run of both locked benches
still passes.

Survivors 14, 91 and 98 of the top lie in the partition's RTL, and their
patches change every copy of it where sign-off's mutant changed one.

Four survivors change no output under any inputs after the first reset.
Their patches are in ``tests/mutants/proved/``. Every run of both locked
benches and of the mutant bench of each level that holds the patched RTL also
gives port traces equal to the original's in every ck_dfi cycle, which
supports the arguments below without replacing them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - survivor
     - why it changes no output
   * - top 13
     - ``control_write`` becomes true also for target TOP_STATUS, in state
       ACCESS of a WRITE. The check state tests every address of a packet
       before any access, a WRITE to TOP_STATUS is a bad address and goes to
       DRAIN, and ACCESS then walks the same addresses from the same base, so
       a WRITE never reaches ACCESS at TOP_STATUS.
   * - partition 14, top 14, top 98
     - These change only the engine's clock gates. Top 14 holds the ck_half
       gate open, and with it the ck_dfi gate through the ``half_enable``
       term. Partition 14 keeps the ck_half gate open once it has been idle,
       and drops the one edge after three ck_half cycles with
       ``half_wanted`` low. Top 98 takes the three-cycle hold off the ck_dfi
       gate, which then closes on the edge after ``dfi_wanted`` falls, still
       after the ck_dfi edge that follows the last ck_half edge. Each added or
       removed edge comes after at least one cycle with every term of the
       domain's enable low (for partition 14, three), and there the domain is
       at rest. The engine is out of test or disabled, no element starts or
       runs, no clear, read, write or record is pending, the pass sequencer
       is idle, and ``half_settled`` shows every bank and pseudo-channel
       timer at zero, refresh off and no close pending. The control half's
       samples of ck_qtr and ck_dfi signals run on the free ck_half clock, so
       the first gated edge after a term rises finds them as it would without
       the gate. Under an added or removed edge every flag, pointer and timer
       keeps its value. ``half_toggle`` flips, but it is read only against
       ``half_seen``, which follows it on the same ck_dfi edges, and the
       launch stage then puts out NOP words. The write data queue's cycle
       count ``now`` moves, but it is read only against the due cycles of
       entries stamped from it, and the queue is empty. The data and field
       copies that still load (compare pipeline, tag, record, event and
       element fields) are read only with a valid flag, event or mark that
       stays low, and each is loaded again on the edge that raises it. The
       write data register, which drives the PHY pins in test, last changes
       with the last write's second phase, while ``writes_pending`` still
       holds the gate open. For top 98, a CLEAR pulse that begins on the last
       held edge is taken one ck_dfi cycle later, and its result is read only
       on ck_qtr, whose next edge comes after both. Top 98 also never loads
       ``dfi_hold``, which has no reset. In two-state terms it counts down to
       zero within three ck_dfi cycles of power-up, and in four-state
       simulation it stays unknown.

Two survivors stay open, with their patches in ``tests/mutants/open/``.
Neither changes the port traces of any run of either bench.

Survivor 8 of the partition makes pc 1's LOW start states read
``low_mix[0]`` instead of ``low_mix[1]``. They are read only when an element
starts pc 1 from LOW, which the control half asks for only while its chain
flag is set. An element that starts from the seed sets the flag, and a reset,
CLEAR[3] or non-PRBS element clears it. ``low_mix[j]`` is written only at the
end of pass j of an element that started from the seed, and such an element
runs pass 0 and then pass 1 and writes both from the seed of the
configuration copy it took when it started. The chain's later elements write
neither, so as long as each element keeps that copy, a LOW start on pc 1
always finds the two equal. The copy is taken again, though, by every
ELEMENT that reaches the engine, also while it is busy. With a new
PRBS_SEED and a second ELEMENT during the pc 1 pass, pass 1 saves LOW from the
new seed, and the chain's next ascending element then writes other data on
pc 1 than the original does. The sequencer never sends an ELEMENT before all
done tags have come back, and the interface does not say what a busy engine
does with one. So no test written from it can catch this survivor, and it is
no proof either.

Survivor 98 of the partition changes the count of ``drain_wait``, the
command generator's wait for the last write's data, so that from
``write_drain`` of 1 mod 4 it takes two ck_half cycles more and from 3 mod 4
two fewer. The data half's own ``writes_pending`` still holds the element
until its last write data has left, so done never comes early, but where
``drain_wait`` binds done comes later. It binds only behind a short close.
With tWR, tRTP and tRP 0 and tRAS and tRC 1, a one-access write element
reports done one ck_qtr cycle later than the original at WL 11 and 12 and
every eighth WL after them (19, 20, 27, 28 and so on). At the default timing
values the pass-end close outlasts the wait. The interface bounds done only
from below, so no test written from it can catch this survivor, and it is no
proof either.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - measured by
   * - setup and hold, both modes, SS and FF, 5% OCV
     - no negative slack
     - sign-off at each level, flat timing script
   * - SLVT share of cells
     - at most 32%
     - project script, each level and the whole block
   * - skew within each clock, across the hierarchy
     - at most 120 ps
     - flat timing script
   * - insertion delay
     - ck_dfi 646 ps, ck_half and ck_qtr 765 ps
     - flat timing script
   * - ck_half and ck_qtr latency against ck_dfi
     - within 60 ps at each partition's sinks
     - flat timing script
   * - static IR drop
     - 1% partition, 2% top (3% per rail in all)
     - sign-off at each level
   * - column access rate
     - one BL8 access every 2 ck_dfi cycles per engine
     - ``column_gap_cycles`` at most 2
   * - log rate
     - one record per channel per ck_qtr cycle
     - ``log_gap_cycles`` at most 1
   * - floorplan, pins, macros, layers, chains
     - as given in the sections Floorplan and Test
     - floorplan check in CI

These are the specification's limits, and none of them is relaxed. Release
2.0 adds margins in flat timing, given under Release 2.0, Targets of the
revision.

Release 2.0
-----------

Release 1.1 made the holds of the Jannu-MBIST interface, section Scan test
mode, as a functional ECO of the released top, level ``jannu_mbist_eco1``.
Release 2.0 folds them into the RTL and retires that level with its patches,
flow, constraints and sign-off configuration. Release 1.1 can still be built
from its release commit, which the README names. Both levels are laid out
again, with spare cells for metal-only changes, and the partition is closed
with the top's clock latency at its pins.

Sources
~~~~~~~

``rtl/`` and ``tb/`` hold the 1.1 holds directly, and the 74 hold gates are
synthesized from the RTL like any other logic. The 8 ``scan_out`` gates can't
come from the RTL, because the RTL ties ``scan_out`` low and the chains are
stitched only after placement. The top's chain stitching puts them in: an
AND2x2_ASAP7_75t_R of the chain's end and ``scan_mode``, placed ahead of each
``scan_out`` port buffer.

``scan_mode`` is held by case analysis in both modes, which hides its nets
from repair. It now drives 82 gates across the die and switches on every entry
to and exit from test mode, so its tree is repaired with the case lifted, once
in the chain stage and again in the first ECO round on the routed wires.

The top's equivalence holds only ``scan_en``, so the holds lie inside its
proof, and it must refuse a copy of the netlist with the 74 holds opened.
Equivalence does not compare ``scan_out``, which is an inserted port, so the
simulations check it. The checks of 1.1 carry over to ``jannu_mbist``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - what must hold
   * - top bench, ``test=scan_hold``
     - every held output at its held value on every edge while ``scan_mode``
       is high, and idle after the exit sequence until the first command
   * - top bench, every run
     - ``scan_out`` at 0 in every cycle with ``scan_mode`` low
   * - scan flush of the top
     - the held outputs, ``scan_out`` and a full-length load and capture, as
       under Known limits below
   * - fault ``tests/faults/scan_out_gate.patch``
     - stitching that leaves ``scan_out[3]`` ungated fails gate simulation
   * - fault ``tests/faults/no_exit_pulses.patch``
     - an exit sequence without the reset pulses fails the bench

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later logic fix can be made
in the metal layers alone. A group holds 15 RVT cells:

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 34

   * - kind
     - master
     - count
     - inputs tied
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 2
     - low
   * - ``nand``
     - NAND2x1_ASAP7_75t_R
     - 2
     - high
   * - ``nor``
     - NOR2x1_ASAP7_75t_R
     - 2
     - low
   * - ``aoi``
     - AOI22x1_ASAP7_75t_R
     - 1
     - high
   * - ``oai``
     - OAI22x1_ASAP7_75t_R
     - 1
     - low
   * - ``xor``
     - XOR2x1_ASAP7_75t_R
     - 1
     - low
   * - ``buf``
     - BUFx4_ASAP7_75t_R
     - 2
     - low
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 2
     - low (CLK, D, SI and SE)
   * - ``tielo``, ``tiehi``
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - the group's own tie nets

The cells are named ``spare_<group>_<kind><n>`` (``spare_12_nand1``,
``spare_12_tielo0``), and the tie nets ``spare_<group>_low`` and
``spare_<group>_high``. The gates, the ties and the tie nets are dont_touch,
so repair leaves them alone. The flops are not, because the clock tree builder
stops on a dont_touch flop even when its clock pin is tied. The chain
stitching of both levels leaves the spare flops out of the chains.

The place stage adds the groups after global placement. A group is three
stacked rows of its cells, kept 2 um clear of macros, halos, placement
blockages and the level's keep-outs, because legalization moved cells up to
1.5 um. The groups stand on a checkerboard lattice, the points ``(i p, j p)``
of pitch ``p`` with ``i + j`` even. Every point of the core then lies within a
Manhattan distance of ``p`` from a lattice point, so the pitch is the reach
that a group needs, and the rest of the reach is left for legalization. A
lattice point without a free spot within 4 um is dropped.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 50

   * - level
     - pitch
     - reach
     - for legalization
     - further groups
   * - partition
     - 16 um
     - 20 um
     - 4 um
     - along the inner edges of the north and south DFI port-register bands,
       which are kept clear of groups
   * - top
     - 24 um
     - 30 um
     - 6 um
     - in the north and south edge strips every second pitch, and one beside
       each of the sequencer, the fail logger and the configuration endpoint

After repair and legalization, every register or port cell still beyond the
reach of a group gets a group of its own, placed 1 um inside the reach. At the
top the lockup latches at the partitions' ``scan_out`` pins and every row count
too, because the later stages can move a port buffer far (the tree's repair
took a ``scan_in`` buffer 45 um into the column).

The place stage writes the level's spare list, ``build/<level>/place/spares.txt``,
with the instance, group, kind and master of each cell, and the final stage
copies it to ``build/<level>/final/<level>_spares.txt``. The spare flops have
their clock tied, so flat timing would find unclocked register pins and the
scan flush would find flops in no chain. Both exempt exactly the flops on the
list. Only the list exempts them, and no name pattern does, so that a
functional flop can never pass as a spare.

The layout check needs no such exemption. Every input of a spare flop (CLK, D,
SI and SE) is driven by its group's TIELO cell, which the timer reads as a
constant 0. A pin that only a constant reaches neither starts nor ends a path,
so ``check_setup -unconstrained_endpoints`` lists no spare flop pin in either
mode at either level. On the 2.0 layouts all four pins read 0 on each of the 92
spare flops of the partition and the 128 of the top. If a
metal ECO wires a spare flop's D to logic and leaves its clock tied, that D
becomes an unconstrained endpoint and the layout check fails, as it should. An
exemption by the list would have passed it. ``make check-layout-selftest``
wires ``spare_0_flop0/D`` of the routed partition to a functional register and
requires that failure in both modes, and nothing else.

``make check-spares`` holds each final layout to its list. Every listed cell
must be present, of its kind's master, with its inputs tied and its outputs
unconnected, and every such cell in the layout must be listed. No cell may lie
on a macro, halo or blockage, every group must be complete, and every register
and port cell must lie within the reach of a complete group's centre. The
check writes a report for each level (``build/checks/spares_<level>.rpt``).
It gives the cells of each kind against the groups, the number of groups, the
worst reach against the limit, the spares' area and the flops on the list
against the spare flops in the layout, and it ends with the verdict, which is
also the check's exit status.
``make check-spares-selftest`` passes only if the check fails on a copy of the
final partition without its middle group, once against the full list and once
against a list trimmed to match, and on the list with a functional register
added, and each report ends in the failure.

The spares widen the partition. The signed-off partition of release 1.1 held
10,769 um^2 of cells and taps at 68.6%. The spare groups add about 92 um^2,
and keeping 68.6% takes (10,769 + 92) / 0.686 = 15,833 um^2. Over 128.52 um
that is 123.20 um, or 2,282 sites (123.228 um), 20 sites more than before.
The column is sized as under Sizes, so the die is 4 x 123.228 + 2 x 10 +
154.43 = 667.34 um, 667.386 um on the site grid, and 667.386 / 132.84 = 5.02.

The first 2.0 build placed the groups below. The release figures are in the
run record of the release.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - first 2.0 build
     - partition
     - top
   * - groups
     - 47 (32 lattice, 12 band, 3 added for reach)
     - 59
   * - cells
     - 705
     - 885
   * - worst reach
     - 19.0 of 20 um
     - 27.9 of 30 um
   * - area
     - 91.8 um^2 (0.58% of the rows)
     - 115.3 um^2

Clock latency at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 replaced the model below with clock offsets on the partition's own
ck_half and ck_qtr clocks (section Release 2.1), which sign-off accepts. This
section gives release 2.0's model as it was built.

The partition alone sees its three clocks arrive at its pins together. At the
top each clock reaches a copy through its own trunk, and after the divider the
trunks share no cell. In the 1.1 top, ck_qtr reached ``u_chan0`` 22.4 ps later
than ck_dfi in shift at FF (early ck_dfi against late ck_qtr), which the
partition could not see, and flat shift hold at FF read +0.1 ps on a chain link
between the two.

``make chan-budgets`` therefore also measures the routed top, with the
partitions as their views, for each mode and corner. It takes each clock's
rising arrival, early and late, at each copy's ``ck_dfi``, ``ck_half`` and
``ck_qtr`` pins, and writes the offsets of ``ck_half`` and ``ck_qtr`` against
``ck_dfi`` at the same copy into ``constraints/jannu_chan/clock_latency.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - figures
     - early
     - late
   * - setup
     - least offset of the midway arrival against ck_dfi's midway arrival
     - greatest offset of the same
   * - hold
     - least of the early arrival less ck_dfi's late arrival
     - greatest of the late arrival less ck_dfi's early arrival

The least and greatest are taken over the four copies and rounded outwards.
Hold takes the early and late trees apart, because flat timing's credit for
the shared tree ends at the top's gates. A session with both corners loaded
takes SS's setup figures and FF's hold figures.

Sign-off's sdc check refuses a source latency on a port or pin ("set a source
latency on the clock, not on a pin or port") and on a generated clock ("a
source latency on a generated clock replaces the measured one"), so the
partition's SDCs can't carry these figures, although the fix of V4 in the
Jannu-MBIST design review named ``set_clock_latency -source -clock`` on each
port. Both forms were tried again with sign-off 1.6d and were refused again. The
flow's sessions of the partition read the file after the SDC instead
(``read_constraints`` in ``flow/jannu_chan/setup.tcl``), and flat timing judges
the result. Sign-off of the partition alone times without the offsets, and this
stays open in ``signoff/pending``, in a row beginning with ``tool:``.

The timer keys a source latency by the early or late side of the clock path
only, whichever check reads it. The four figures that ``read_constraints`` sets
per pin therefore collapse to two: the early side takes the hold figure and the
late side the setup figure. In shift at FF a chain link captured on ``ck_qtr``
thus sees the pin +6.9 ps late, the setup figure, where the hold figure is
+26.1 ps. This is a known limit of the flow's model, not of the layouts, which
flat timing judges with the trees as they are. A corrected model (one pair per
session, the hold pair less the spread of the root that the trees share up to
the divider gates, 8.1 ps in shift at FF) was laid out twice for release 2.0.1
and gave more hold buffers, a fuller partition and thinner flat margins than
the released layouts, so it was not taken (run record r19).

Shift takes the hold figures for hold. Func takes the midway offsets for hold
too, because with the trees apart the func repair padded about 1,200 more
links (3,140 hold buffers against 1,942) and took the partition past its
utilization, while in 1.1 the func links read +5.1 ps in flat timing without
any offset. From the 1.1 top, the largest hold figure is ck_qtr late, +22.4 ps
in shift at FF at ``u_chan0``, and every midway offset lies within 3.5 ps.

The hold margins stay as V2 of the design review asks, because routing takes
about 7 ps and a copy reads up to 6 ps worse in flat timing than the partition
alone.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - repair
     - hold margin
     - reason
   * - func, tree stage on
     - 10 ps
     - the margin of 1.1; with it flat func hold reads +10.8 ps at FF on the 2.0
       layouts, on sign-off's extraction
   * - shift, tree stage
     - 20 ps
     - routing and the flat gap (about 13 ps) and the 5 ps target
   * - shift, ECO round at FF
     - 20 ps
     - the 5 ps target, the copy's own gap and the model's short late figure

The shift ECO round leaves the DFI inputs to the func rounds. In shift they
reach only chained port registers, whose D no register takes there.

DFI read capture
~~~~~~~~~~~~~~~~

Flat func setup at SS was thinnest in 1.1 on the PHY read inputs of
``u_chan3`` (+2.8 ps on ``ch3_phy_dfi_rddata[284]``), whose capture registers
sit at the east end of the ck_dfi trunk. The top's repair sessions with both
corners loaded padded every PHY read input with about 80 ps (SS) of hold
buffers ahead of the partition pin, and that delay came out of the inputs'
setup. The ECO round at FF, with one corner loaded and timed as sign-off times
it, found the buffers unneeded, and read +55.6 ps of hold with them on the
first 2.0 layout.

In 2.0 the top's sessions with both corners leave the DFI inputs' hold to the
ECO round at FF (``skip_dfi_input_hold`` in ``flow/jannu_mbist/setup.tcl``).
The partition's generated budgets then carry the lower least arrival at its
pins, and the partition pads its own capture where its budget asks, on its own
tree, where the padding costs less setup.

The budgets and the clock latency depend on the top's layout, which is built
on the partition's views. ``make chan-budgets``, the partition and the top are
run in turn until the generated files move by less than 1 ps, and the rounds
are in the run record. For release 2.0 three rounds were run, and the last
still moved the budgets by up to 11.1 ps and the clock latency by up to 5.2 ps,
because each round lays both levels out again; the item stays open in
``signoff/pending``.

Targets of the revision
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - target
     - limit
   * - flat hold, func and shift, SS and FF
     - at least +5 ps
   * - flat func setup, SS and FF
     - at least +5 ps
   * - flat shift setup at flip-flop endpoints
     - at least +5 ps
   * - lockup latches in shift (V1)
     - borrowing at least 5 ps less than the latch may borrow
   * - sign-off at each level
     - no negative slack
   * - every other target
     - as under Targets, and as met in 1.1

Flat timing (``flow/checks/flat_timing.tcl``) lists the flop and latch
endpoints of shift setup apart, and ``scripts/check_targets.py`` judges its
reports. It reads sign-off's own extraction of both final layouts (``signoff run
--only parasitics``), as do the clock targets and ``make chan-budgets``. The
flow's extraction puts the top's clock trunk to the outer partitions' leaf
buffers up to 10 ps earlier at their pins, and on the 2.0 layouts it read flat
func hold at FF at +4.0 ps where sign-off's extraction gives +10.8 ps.

Known limits
~~~~~~~~~~~~

Two limits of the 1.1 checks remain in the top bench, which is locked and
unchanged. The scan flush of the top covers both.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - limit
     - in the bench
     - covered by
   * - ``scan_out`` check
     - A missing ``scan_out`` gate shows only in a cycle in which its chain's
       last flop holds 1 or X. No run makes sure of that for all eight chains.
     - The flush sets every chain end to 1 and then to 0, and checks
       ``scan_out`` at 0 with ``scan_mode`` low each time.
   * - reach of ``test=scan_hold``
     - Its 240 shift cycles come in runs of 8 to 40 between captures, so
       shifted data reaches only about the first 200 flops of each chain.
     - The flush loads random data through the full length of every chain
       before a capture, and checks the held outputs throughout.

The hand-off SDCs name each clock's budget reference as the layout tool's
sessions chose it. Sign-off times in OpenSTA, which ranks the registers on
its own arrivals and can pick another register near the mean.
On the 1.1 hand-off the two choices arrive within 0.08 ps of each other on the
partition's func clocks. With the kit's SEQ Liberty as shipped, OpenSTA picks a
register 0.96 ps away at the partition's shift reference at FF. With the SEQ
Liberty that sign-off reads (the ICG arcs without their when conditions) the
gap is 0.01 ps there, but 0.54 ps (SS) and 0.52 ps (FF) on the top's ck_dfi
reference and 0.27 ps (SS) and 0.25 ps (FF) on its scan_clk reference.
Sign-off's own budgets can therefore lie up to about 1 ps from the hand-off's,
which is the tolerance of the hand-off SDC check. We have no better test. A
check that compared the two choices failed on the kit's SEQ Liberty, whose ICG
arcs keep their when conditions.

Release 2.1
-----------

Release 2.0.1 is signed off at both levels, but its partition reads 69.9%
utilization against the 67% to 69% of the floorplan check. The excess is hold
padding and not logic: 7,653 hold buffers in a partition of 58,600
synthesized cells, 3,777 of them for shift. Release 2.1 removes the two causes
and lays out both levels again. The function, the RTL, the bench, the ports,
the clocks, the modes, the spares and every other target of 2.0.1 stay as
they are.

Chains by clock tree
~~~~~~~~~~~~~~~~~~~~

In 2.0.1 the chains were ordered by location alone and hopped freely between
the flops of the three partition clock trees. In shift the three pins carry
scan_clk through three different trunks of the top, so every link between two
trees saw the trunks' offset and their OCV, which the partition can't credit,
and the shift repair aimed every link at 20 ps. The chains now take one tree
after another, as section Test gives under Clock trees in the chains, and a
change of tree passes through a lockup latch, which gives the link half a
scan_clk period of hold. A link inside one tree sees only the partition's own
tree, with the top's trunk common to both ends.

The shift margins are sized for those links. The tree stage keeps 10 ps for
the routed wires. The shift ECO round aims at 11 ps, which is the gap between
flat timing and the partition alone on same-tree links plus the 5 ps that
flat timing wants. On the layouts of commit 02a294a the partition alone reads
+12.8 ps of shift hold at FF and flat timing +12.6 ps, and the earlier layouts
of 2.1 gave gaps of 1.5 to 4.5 ps (run record r20), so 6 ps covers it.

Clock offsets on the partition's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In func, ck_half and ck_qtr are clocks of their own on the partition's ports
(``create_clock`` with the divided period and the divider's waveform, high for
the first half ck_dfi period), and ``signoff/jannu_chan.toml`` names the three
clocks as related, because the divider fixes their phase. ck_dfi stays the
reference and carries no source latency, so the DFI budgets and their
reference registers are read as in 2.0 and no latency counts twice (W1 of the
Jannu-MBIST design review).

ck_half and ck_qtr carry their trunk's offset against ck_dfi's trunk as source
latency on the clock, early and late. ``make chan-budgets`` measures it on the
routed top with the partitions as their views. Each trunk is timed from the
last cell that the three share, the output of the ck_dfi root mux
(``u_clock_unit.u_mux_dfi.u_mux/Y``) that drives the three divider gates, to
the copy's clock pin, early and late apart. At each copy the early offset is
the trunk's early delay less ck_dfi's late one, and the late offset its late
delay less ck_dfi's early one. That is what a crossing path sees in flat
timing once the shared part up to the mux is credited. Each copy is taken on
its own and only then the least and greatest over the four (W3), widened by
1 ps and rounded outwards. The pair is written per sign-off corner (SS, FF and
TT) into ``constraints/jannu_chan/clock_latency.tcl``, with its per-copy
table, and the func SDC picks the corner that sign-off names. A flow session
with both corners loaded times setup at SS and hold at FF, so there the
setup analysis takes SS's pair and the hold analysis FF's.

One pair serves setup and hold, so the timer's keying of a source latency by
the early or late side is no longer a limit of the model. A path inside one
clock loses the pair's spread to the timer's common-path credit. The timing
views are written without the source latency, because the top's trees supply
it. Shift keeps one ``scan_clk`` on the three pins without any offset, since
every link between trees ends at a lockup latch.

With ck_half and ck_qtr as clocks of their own, sign-off's constrained check
reads a chain link that passes from one tree to another as an unbounded
crossing. The func SDC therefore gives the SI pins the top's bound of one
ck_dfi period, with hold cut (section Timing exceptions).

The budget loop
~~~~~~~~~~~~~~~

The partition's budgets and offsets depend on the routed top, and the top on
the partition's views. In 2.0.1 each round laid out both levels again and the
top's hold repair of the DFI port paths moved with it, so the budgets moved
by up to 11 ps a round and never settled. One hold buffer there is 13 to
15 ps at FF and 24 to 30 ps at SS, wider than the early side of a PHY
output's window (W2).

From the first round of 2.1 on, the top's DFI input paths and controller
output paths keep just their port buffer and wire. The place stage of the top
marks both nets of each, from the port to the buffer and from the buffer to
the partition pin, ``dont_touch``, so no repair of the top pads them, and any
hold padding they need sits inside the partition, where its least budget asks
for it.

The PHY outputs can't be padded inside, because a launch register drives its
pin through one inverter, and their window is narrow at both ends. Without the
top's hold buffers the write data read -3.8 ps of flat hold at FF and the
address bits -9.1 ps. A fixed BUFx2 on each ungated PHY output (1,488 cells)
was tried next: one cell left the write data at -6.4 ps of flat hold at FF,
and on the paths where the repair had also padded the cell's driver-side net,
three cells cost the address bits -8.3 ps of flat setup at SS. No uniform count
fits every path, so the top's hold repair pads each PHY output as its own hold
asks, as in 2.0.1, and those paths stay outside the containment. Their
launch registers are SLVT SDFHx4 with an SLVT INVx3, kept from the tree stage
on, for the setup at SS that the top's padding takes. The partition's shift
SDC gives the PHY outputs func's least budget early, which carries the top's
path, where it had assumed the port buffer alone.

The hold repair of the tree and route stages pads these paths with margins
and estimated wires, and on the routed top part of that padding is surplus.
On the first top of release 2.3 the PHY outputs kept 11 to 36 ps of flat hold
at FF, while ``ch0_phy_dfi_wrdata_en[1]``, behind two BUFx2 hold buffers of
30 ps each at SS, read -1.2 ps of flat setup. Two last ECO rounds of the top
take the surplus out. Round 5, at SS, writes each PHY output's setup slack.
Round 6, at FF, takes hold buffers off every output whose setup slack is under
25 ps, the largest first, as long as the output keeps 3 ps of hold, and routes
only the joined nets again. Both rounds time the port budgets as flat timing
does (the reference pin's arrival on the capture side, with credit for the
shared tree), not as sign-off does. Against flat timing, that session reads
the PHY outputs' setup 2 to 17 ps high and their hold 3 to 14 ps low, by copy,
because the flow's extraction of the trunks to the copies differs from
sign-off's. So a trimmed output keeps at least 5 ps of flat hold, and one that
is left alone has at least 8 ps of flat setup. On that layout 536 buffers came
off, and flat setup at SS rose to +6.7 ps while flat hold at FF fell to
+5.8 ps.

Each budget carries a guard band on both sides, and each clock offset one on
its outer side. ``make chan-budgets`` measures the routed top and compares
every figure with the committed files. If each lies inside, the files are left
as they are and the loop has converged. If any lies outside, both files are
written again from the measurement, widened by the guard bands, and both
levels are laid out again. The generated files name the commit whose layouts
they were measured on, and the target refuses to run with uncommitted changes
in the sources.

The fixed DFI paths did not stop the budgets moving as much as planned. Each
layout of the top also moves its own ck_dfi reference registers, which sit on
a padded branch, against the copies' clock pins, by 10 to 15 ps between
layouts, so whole interfaces move together, and the top's trunks to the outer
copies cross the inner ones on unbuffered wire. The guard bands were set from
the motion of the first two rounds plus 1 to 2 ps, and the PHY outputs' at
2 ps (below).

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - figure
     - guard band
     - window it is held against
   * - phy_in
     - 5 ps
     - the PHY read window: +56.3 ps of flat setup at SS and +13.8 ps of flat hold
       at FF on ``phy_dfi_rddata[0]``, and the top's setup at SS, which 17 ps more
       hold padding inside the partition breaks
   * - phy_out
     - 2 ps
     - the PHY outputs' early window of about 8 ps, which the partition can't pad,
       and the partition's own setup at SS, +5.5 ps on its worst output
   * - mc_in
     - 7 ps
     - the controller inputs, +55.3 ps of flat setup at SS and +12.7 ps of flat hold
       at FF
   * - mc_out
     - 12 ps
     - the controller outputs, whose 271 ps budget leaves over 100 ps in the partition
   * - rst_n
     - 26 ps
     - the reset into the ck_half and ck_qtr registers, +21.5 ps of setup at SS in
       the partition alone
   * - clock offsets
     - 7 ps
     - the crossings between the three clocks, whose flat hold at FF is over
       +10 ps

The fourth layout's measurement lay inside the committed files at every pin and
corner. The PHY outputs' guard band of 8 ps had then asked the partition alone
for more hold than it can give (``phy_dfi_wrdata[0]`` read -0.1 ps at FF on
sign-off's extraction), so it was cut to 2 ps and the files written again from
that measurement. The layouts built from them measure outside the files again,
and each later layout of the top moved the references by up to 10 ps. The
layouts that stand, those of commit 02a294a's sources, measure outside at
phy_in least (-4.7 ps), mc_in least (-2.7 ps), the PHY outputs' greatest
(+16.2 ps, the top's own padding) and ck_qtr's early offset (-0.1 ps). Bands
of 12 ps on the DFI inputs, as the motion asks, had the partition pad the PHY
read inputs for 17 ps more hold at FF, and the top then missed setup at SS by
41.5 ps there. The PHY read window can't take a band as wide as the motion, so
the loop stays open (``signoff/pending``), with one flat miss: func hold at FF
reads +3.6 ps on ``ch0_phy_dfi_rddata[1]``. A top whose reference registers
don't move with each layout, for example on a fixed branch rather than one
padded by steps of a BUFx2 each time, would let the loop settle.

Hold repair and the area budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair takes the kit's hold buffers (HB1xp67 to HB4xp67) besides the
plain buffers, from the tree stage on and in the ECO rounds at FF. HB1xp67 is
0.058 um^2 against 0.073 for BUFx2 and gives more delay, so the repair
reaches its margin with fewer and smaller cells. The HB cells are slow at SS
(HB4xp67 gives about 110 ps there on a light load), so a padded path into a
ck_half or ck_qtr register with little setup room can lose it. The ECO rounds
therefore end with a setup round at SS, after the shift round. The kit's
flops check D in shift too, so the shift repair pads rst_n and the column
inputs as well, and only the DFI inputs are left to the func rounds.

Timing repair may take an input's port buffer out and hang logic on the port
itself (``rst_n``, at placement). The last ECO round
therefore starts by putting a buffer back between each such input and its
loads, with every other cell locked, routes the two nets, and then repairs
setup at SS as usual. Keeping the port nets from placement on instead changed
the DFI inputs' hold padding, and the top then missed setup at the PHY read
inputs (run record r21).

The partition's shift SDC gives three inputs and outputs their real early
arrival instead of the port buffer's alone, because what the shift repair
pads for them costs func setup or the top's bounds. ``rst_n`` comes from the
top's reset register through the same path as in func, so it takes func's
least budget (with 0 the shift repair padded it until func setup at SS
missed by 12.3 ps on the reset pipe). The PHY outputs take func's least
budget too, since the top pads them. Each ``scan_in`` comes from a lockup
latch of the top, which changes only after the falling edge, so it takes the
85 ps that the port limits allow (with 0 the repair put 240 ps of padding at
SS behind the scan_in buffer of ``u_chan0``, and the top's one-period bound on
that link kept 3.4 ps flat). The scan_in buffers also keep their cell, so
that hold repair can't turn them into delay cells on their long wires.

The outline stays at 123.228 x 128.52 um (15,837 um^2 of core), inside the
die-area goal, so 68% is 10,769 um^2 of cells. ``make area-budget`` splits the
final layout's cell area by contributor, from the hold buffers that each stage
leaves (the tree and global-route stages write their lists, the ECO rounds
their change reports).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - contributor
     - 2.0.1 cells
     - 2.0.1 um^2
     - 2.1 cells
     - 2.1 um^2
   * - logic, clock tree, port and repair buffers, taps
     - 66,854
     - 10,355.5
     - 66,716
     - 10,381.6
   * - spare groups
     - 690
     - 89.9
     - 705
     - 91.8
   * - func hold, tree stage and global route
     - 3,876
     - 538.8 (both modes)
     - 2,736
     - 199.9
   * - shift hold, tree stage
     - 2,611
     -
     - 419
     - 24.5
   * - shift hold, ECO round at FF
     - 1,166
     - 86.0
     - 1,208
     - 70.5
   * - func hold, ECO rounds
     - 0
     - 0
     - 0
     - 0
   * - hold buffers in all
     - 7,653
     - 624.8
     - 4,363
     - 294.9
   * - all cells, utilization
     - 75,197
     - 11,070.2 (69.9%)
     - 71,784
     - 10,768.3 (68.0%)

The target for the hold area is 350 um^2 (2.2 points), which keeps the
partition within 68.3% with the logic and spares of 2.1. The layouts of commit
02a294a hold 294.9 um^2 of hold buffers, 1.86 points, against 624.8 um^2 and
3.95 points in 2.0.1 (run record r20). Release 2.0.1 kept no list of its stages' hold buffers,
so its tree and global-route buffers are given together by area and by mode
from the run record's counts. The logic is within 0.2% of 2.0.1's, and the
spare groups came out with one more group (47).

The partition alone against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-compare`` times one PHY read input (``phy_dfi_rddata[0]``), one PHY
write output (``phy_dfi_wrdata[0]``) and one controller input
(``mc_dfi_wrdata[0]``) in the partition alone, with its own func SDC and
sign-off's extraction, and flat through each of the four copies, for setup and
hold at SS and FF. With ck_dfi as the reference and no latency on it, no
latency counts twice, but the figures do not agree within 2 ps either.

At SS the partition alone reads the inputs' setup
some 25 to 30 ps better than flat timing. The budgets count from the midpoint
of each clock's early and late arrival, at the top's reference registers and
at the copy's clock pin, as sign-off counts port budgets from the mean
arrival. Flat timing launches at the top late and captures in the partition
early along clock paths that they don't share past the root mux: the top's
reference registers sit on a padded branch of about 150 ps, and the trunk to a
copy is about 110 ps. With 5% on each side that is some 25 ps at SS and half
of it at FF, which the partition alone doesn't see. Flat timing is the check
of those paths. The figures of the layouts of commit 02a294a, in ps (run
record r20):

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 14 18 20

   * - pin
     - check
     - corner
     - alone
     - flat, worst copy
     - flat less alone
   * - ``phy_dfi_rddata[0]``
     - setup
     - SS
     - +84.5
     - +56.3
     - -28.3
   * - ``phy_dfi_rddata[0]``
     - hold
     - FF
     - +29.2
     - +13.8
     - -15.4
   * - ``phy_dfi_wrdata[0]``
     - setup
     - SS
     - +22.6
     - +28.3
     - +5.8
   * - ``phy_dfi_wrdata[0]``
     - hold
     - FF
     - +15.0
     - +13.2
     - -1.8
   * - ``mc_dfi_wrdata[0]``
     - setup
     - SS
     - +84.1
     - +55.3
     - -28.8
   * - ``mc_dfi_wrdata[0]``
     - hold
     - FF
     - +26.2
     - +12.7
     - -13.5

The PHY output reads better flat than alone at SS because its greatest
budget is the worst copy's, widened by the guard band, and a copy's own top
path is shorter. The inputs' hold at FF reads 13 to 15 ps worse flat than
alone at the outer copies (``u_chan0`` and ``u_chan3``), and within 5 ps at the
inner ones. Two things add up there: the committed least budgets come from the
fourth layout of the top, against which this one delivers the inputs 4.7 ps
earlier (the loop above), and the budgets take the midpoint of the early and
late arrivals, which drops the spread of the outer copies' longer trunks.
