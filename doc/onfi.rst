ONFI controller
===============

Each flash channel has one ONFI controller (``onfi_controller``) on onfi_clk. It drives one target on one CE#, with
four LUNs of two planes each, through the asynchronous SDR interface at timing mode 5. The controller takes operation
descriptors from the channel mover, moves page data between the target and the two page buffers, and reports every
finished operation. It holds no allocation state. The mover side of the channel is described in "Flash channel and
decoder pool".

The controller is built from a scheduler, a bus engine that turns each step of a command sequence into one or more
20 ns bus cycles, and the pin cells (``onfi_io``). All figures of the flash device are the assumed ones of the chapter
Budgets.

Bus cycles
----------

A bus cycle is two onfi_clk cycles (20 ns at 100 MHz). Times below are measured from the onfi_clk edge that starts
the cycle, at the registers, without I/O and board delays.

=============================  ===============================================================================
Time                           Event
=============================  ===============================================================================
0 ns                           The strobe toggle of a WE# or RE# cycle changes (onfi_clk)
8.5 ns                         WE# or RE# falls (onfi_strobe_clk, 306°)
10 ns                          DQ (written byte), CLE, ALE and CE# change (second onfi_clk edge of the cycle)
20 ns                          WE# or RE# rises (onfi_clk), and the next bus cycle starts
35 ns                          The read byte of an RE# cycle is captured in the I/O cell (onfi_capture_clk, 180°)
50 ns                          The captured byte is in the onfi_clk register ``dq_sampled``
=============================  ===============================================================================

In timing mode 5 a strobe is therefore low for 11.5 ns and high for at least 8.5 ns, with a 20 ns period when cycles
follow each other. Until SET FEATURES has selected timing mode 5 after a reset, the controller writes in timing mode 0:
each WE# cycle takes five bus cycles, WE# is low from 8.5 ns to 60 ns (51.5 ns) and high for 48.5 ns, and DQ holds
its byte for the whole 100 ns. The controller reads nothing in timing mode 0.

The following rules hold for every sequence:

* CLE and ALE change only in a bus cycle without a strobe, so a command that follows an address or data, and an
  address that follows a command, costs one extra bus cycle. Consecutive address cycles and consecutive data cycles
  follow each other without a gap.
* CE# is driven low in the first bus cycle after reset and stays low while the controller is out of reset. The first
  strobe comes at least two bus cycles after CE# falls.
* The controller drives DQ from 10 ns into every WE# cycle until 10 ns into the second bus cycle after it, and
  releases DQ otherwise.
* Between the last WE# cycle and the first RE# cycle there are at least four bus cycles without a strobe, so RE# falls
  at least 88.5 ns after WE# rises (tWHR). Between the last RE# cycle and the next WE# cycle there are at least five,
  so WE# falls at least 108.5 ns after RE# rises (tRHW).
* Data input starts 20 bus cycles after the last address cycle (the first data WE# edge rises 420 ns after the last
  address WE# edge, tADL). Data output after E0h starts after 25 bus cycles (the first RE# falls 508.5 ns after the
  E0h WE# edge, tCCS).
* R/B# passes two flip-flops and is looked at only after RESET and SET FEATURES, once a wait of 12 bus cycles has run
  out on the bus. The wait starts two bus cycles after the WE# edge that started the busy time, so the first
  flip-flop samples R/B# 250 ns after that edge leaves its register. This covers tWB (200 ns in timing mode 0) with
  the strobe output delay and the R/B# input delay.

A data phase can pause for any number of bus cycles. A write data cycle waits for a byte in the program page buffer,
with WE# high and DQ released after one bus cycle, and a read cycle waits for room in the read page buffer, with RE#
high.

Command sequences
-----------------

Column addresses are two cycles of 00h, because every page is written and read from column 0. Row addresses are three
cycles, R1 = page, R2 = block bits [7:0], R3 = {000b, LUN, block bits [10:8]}. For a block pair, the plane 0 row has
block 2b and the plane 1 row block 2b + 1, at the same page. Bytes written in data cycles are marked D.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Bus sequence
   * - Reset (after every reset, timing mode 0)
     - FFh; 12 bus cycles; wait for R/B# high; EFh, 01h; 20 bus cycles; D 05h, D 00h, D 00h, D 00h; 12 bus cycles;
       wait for R/B# high. Timing mode 5 is used from then on.
   * - Program, ``OP_PROGRAM`` and ``OP_PROGRAM_INDEX``
     - 80h, 00h, 00h, R1, R2, R3; 20 bus cycles; D × 17,056; 10h
   * - Two-plane program, ``OP_PROGRAM_PAIR``
     - 80h, 00h, 00h, plane 0 row; 20 bus cycles; D × 17,056 (page g); 11h; READ STATUS ENHANCED on the plane 0 row
       until SR[6] is set; 80h, 00h, 00h, plane 1 row; 20 bus cycles; D × 17,056 (page g + 8); 10h
   * - Two-plane erase, ``OP_ERASE_PAIR``
     - 60h, plane 0 row; 60h, plane 1 row; D0h
   * - Read, ``OP_READ``
     - 00h, 00h, 00h, R1, R2, R3; 30h. Once the LUN is ready: 06h, 00h, 00h, R1, R2, R3; E0h; 25 bus cycles;
       17,056 RE# cycles
   * - READ STATUS ENHANCED
     - 78h, R1, R2, R3; 4 bus cycles; one RE# cycle
   * - Status of a LUN, ``OP_READ_STATUS``
     - READ STATUS ENHANCED on the command's row
   * - Reset of a LUN, ``OP_RESET_LUN``
     - FAh, R1, R2, R3 of the command's row

The second plane of a two-plane program uses the command byte of parameter ``PLANE1_PROGRAM``, 80h by default, which
you set to 81h for a target that expects it. The controller never issues READ STATUS (70h), because more than one
LUN can be busy. It reads two bits of the status byte: SR[6] (RDY) and SR[0] (FAIL).

Operations and LUN interleave
-----------------------------

Every LUN runs at most one operation. The controller takes the descriptor at the head of its FIFO only when that LUN
is idle, or at once for ``OP_RESET_LUN`` (see RESET LUN), so descriptors start in the order in which they arrive.
While some LUNs are in tPROG, tR or tBERS, the controller uses the bus for the others.

When the bus is free, the controller does the first of these that it can:

1. Start the descriptor at the head of the FIFO. A program starts only when 1,066 bytes of its data are in the program
   page buffer (``PROGRAM_START_BYTES``), or the whole page if it is shorter.
2. Output a read page whose LUN has reported ready, when the read page buffer has room for 12 bytes.
3. Poll a busy LUN with READ STATUS ENHANCED, when the report FIFO has room for two reports.

Each busy LUN is polled at most once per poll interval (``POLL_INTERVAL``, 100 onfi_clk cycles, 1 µs), and the first
poll of an operation comes at the end of the interval in which it started. A poll occupies the bus for 11 bus cycles.
LUNs that wait for the same service are served in turn. The sequence of a two-plane program keeps the bus from its
first 80h to its 10h, and polls its LUN without a pause during tDBSY.

When a poll finds SR[6] set, the operation ends:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Operation
     - End
   * - Program
     - one report, failed = SR[0]
   * - Two-plane program
     - SR[0] of the poll is the FAIL bit of plane 0. One more READ STATUS ENHANCED on the plane 1 row gives the FAIL
       bit of plane 1. Two reports follow, page g with the plane 0 row first, then page g + 8 with the plane 1 row.
   * - Two-plane erase
     - the same two status reads, then one report with the plane 0 row, failed if either plane failed
   * - Read
     - the LUN waits for its data output, which ends the operation with an internal report that frees the LUN
   * - Status of a LUN
     - one report, failed = SR[0]
   * - RESET LUN
     - one report, failed clear

Reports are written in the order in which the operations end on the bus, which differs from the descriptor order
across LUNs. Operation code 7 is handled like ``OP_READ_STATUS``.

The descriptor FIFO carries only the op and the LUN of each descriptor. The whole descriptor waits in the descriptor
table, a block RAM with one entry per LUN and one per LUN for RESET LUN, which the mover writes before the token
enters the FIFO and the controller reads two onfi_clk cycles after it picks a job. An entry is written only while no
job of its kind runs on its LUN. A report carries the LUN, the entry, a flag for the plane 1 page of a two-plane
program and the FAIL bit, and the mover takes the other fields of the completion from its own copy of the table.

RESET LUN
---------

``OP_RESET_LUN`` aborts the operation of one LUN, which the manager needs at power fail to end a running erase. Its
descriptor starts as soon as it is at the head of the FIFO and the bus is free, whatever the state of its LUN, so FAh
and the three row cycles of the command's row are the next sequence on the bus. The manager sends the row
{LUN, 0, 0}, which gives the row bytes 00h, 00h and LUN × 8. The reset then takes the place of the LUN's operation.
The LUN is busy with the reset and is polled with READ STATUS ENHANCED like any other operation, and the first poll
that finds SR[6] set ends the reset with its report.

An operation of that LUN that has not been reported when FAh is sent is dropped and never reported. This holds for a
program, an erase or a status request that is still being polled, and for a read whose page has not been output yet.
An operation that ended before is reported as usual, ahead of the reset.

FAh waits for the sequence that holds the bus, which for a two-plane program that has just started on another LUN is
up to 0.684 ms (two data inputs of 17,056 bytes and tDBSY). It also waits for a program descriptor ahead of it in the
FIFO that has not yet got its first codeword (``PROGRAM_START_BYTES``).

Read pages
----------

Before the 17,056 bytes of a read page, the controller writes nine bytes of page information into the read page
buffer, with bit 8 of each buffer word set. They carry, least significant byte first, the global page number (32
bits), the row (21 bits), the attempt (4 bits) and the ring slot (12 bits), padded with zeros to 72 bits. The
information travels with the data to the decoder side and to the mover, so a page that has passed the read page buffer
before a reset of onfi_clk is still written to its slot and completed.

The read byte of an RE# cycle is taken from ``dq_sampled`` six onfi_clk cycles after the cycle started. A target
model must therefore delay RE# as the FPGA does: with tREA of 16 ns and tRLOH of 5 ns, the capture at 35.0 ns lies
inside the data window for an RE# output delay between 2.0 and 9.5 ns (1.0 ns setup and 0.5 ns hold at the I/O
cell, no board delay). A model without delay misses the data. The self-check models use 5.0 ns for WE# and RE# and
3.5 ns for DQ, CLE, ALE and CE#.

Clock phases and crossings
--------------------------

The phases are those of the chapter Budgets: onfi_strobe_clk at 306° (8.5 ns) and onfi_capture_clk at 180° (5.0 ns)
after onfi_clk, all from PLL C. WE# and RE# are each made of two registers and one gate: a pull register on
onfi_strobe_clk copies a toggle register on onfi_clk, a release register on onfi_clk copies the same toggle one bus
cycle later, and the pin is the inverted XOR of pull and release. The falling edge therefore comes from the pull
register alone and the rising edge from the release register alone.

An ECP5 I/O cell has one clock for the input and output registers of its pin, so the DQ pins cannot hold an output
register on onfi_clk and a capture register on onfi_capture_clk. The capture registers stay in the I/O cells
(IDDRX1F, first half Q0), and DQ leaves fabric registers (``dq_launch``) on onfi_clk. CLE, ALE and CE# leave
ODDRX1F I/O-cell registers on onfi_clk.

Every path between onfi_clk and its two phase clocks is a plain register-to-register transfer with no logic. nextpnr
times each clock on its own, so these paths must be checked from the routed delays (register clock-to-output, route
and setup for the maximum, clock-to-output and route for the minimum):

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - From
     - To
     - Relation
     - Limit
   * - ``io.we_toggle``, ``io.re_toggle`` (onfi_clk)
     - ``io.we_pull``, ``io.re_pull``, D (onfi_strobe_clk)
     - setup 8.5 ns, hold −1.5 ns
     - maximum 8.1 ns, minimum at least the hold time − 1.1 ns
   * - ``io.dq_inputs[i].dq_capture_register``, Q0 (onfi_capture_clk, IDDRX1F)
     - ``io.dq_sampled`` bit i (onfi_clk)
     - setup 5.0 ns, hold −5.0 ns
     - maximum 4.6 ns, minimum at least the hold time − 4.6 ns

No other path starts at a register on onfi_strobe_clk or ends at one on onfi_capture_clk. The pull registers, the
capture cells and ``dq_sampled`` take no enable and no reset.

The pin paths are limited as well. S is the routed path from ``io.we_pull`` or ``io.we_release`` through the gate to
the WE# pad (likewise for RE#), and X the routed path from a ``dq_launch`` register to its DQ pad, both slow figures,
with fast figures of 0.6 times the slow ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Limit
   * - WE# and RE# strobe paths, S
     - 3.0 to 6.8 ns (Budgets), with the pull and release paths of one strobe within ±0.7 ns of each other
   * - DQ output paths, X, for tDS of 7 ns
     - X ≤ 2.4 + 0.6 S
   * - DQ output paths, X, for tDH of 5 ns
     - X ≥ (S − 4.4) / 0.6

The two DQ lines follow from the budget's tDS and tDH rows with X in place of the I/O-cell figure A1: tDS is
(20 + 0.6 S) − (10 + X) − 0.6 and tDH is (30 + 0.6 X) − (20 + S) − 0.6, where 0.6 ns covers board skew, the skew
between the two output cells and jitter. For S = 5.0 ns, X must lie between 1.0 and 5.4 ns. S in the two DQ lines
is the path of the WE# release register, because tDS and tDH are measured to the WE# rising edge, which that register
alone makes.

The registers keep their names through synthesis. In the image, the cells of channel c are
``channels[c].flash.controller.io.<register>_TRELLIS_FF_Q`` (``_Q_1`` to ``_Q_7`` for the other bits of a bus, whose
bit is found from the pad that the register drives), and the capture cells are
``channels[c].flash.controller.io.dq_inputs[i].dq_capture_register``. The registers are ``we_toggle``,
``re_toggle``, ``we_release``, ``re_release``, ``we_pull``, ``re_pull``, ``dq_launch`` and ``dq_sampled``.

``make phase-check`` sums each pin path of the routed image from the delay dump of the run. A path is the slice
register's clock-to-output, the routed delay of each net, the input-to-output delay of the gate LUT for S, and the
output buffer of the pad. The register and LUT figures are nextpnr's own, taken from steps of the run's timing
report (0.395 ns and 0.180 ns at speed grade 8). nextpnr adds nothing at a pad, so the buffer is the slow LVCMOS33
figure of the Trellis timing database (PADDO to PAD, 2.193 ns). The gate must be the only cell on its register's
output and must drive the channel's own WE# or RE# pad, and the launch registers of a channel must drive its eight
DQ pads.

Resets
------

The controller is held in reset while onfi_clk, ecc_clk or sys_clk of its channel is in reset, so that no descriptor
or page data from before the reset is used after it. The bus engine (``onfi_bus``) and the pin cells take no reset,
because a reset in the middle of a bus cycle would cut a strobe or a hold time short. They start from configuration
with WE#, RE# and CE# high, CLE and ALE low and DQ released. When a reset asserts, at any time:

* No bus cycle starts after the reset. A reset that meets the onfi_clk edge that starts a WE# or RE# cycle leaves that
  cycle started or not, and a started cycle runs in full.
* A WE# or RE# cycle in progress ends as it would without the reset. The strobe is low for 11.5 ns in timing mode 5
  and 51.5 ns in timing mode 0, and it rises at its usual edge.
* DQ keeps the byte of the last WE# cycle and is released at its usual time, 10 ns into the second bus cycle after a
  mode 5 cycle and 50 ns after WE# rises in a mode 0 cycle.
* CLE and ALE keep their levels and CE# stays low until the bus is parked.
* The bus is parked at the first bus cycle edge at which the last WE# cycle started four bus cycles or more before
  and the last RE# cycle one or more. CE# goes high and CLE and ALE go low 10 ns after that edge, which is at most
  130 ns after the reset asserts. tCH, tCLH and tALH hold in both timing modes.
* If the reset ends before the bus is parked, CE# stays low.

After the reset, a parked bus gets CE# low again, and the first WE# cycle comes two bus cycles later at the earliest.
The spacing rules of the section Bus cycles, tWHR and tRHW included, hold across the reset, because the cycle
counters of the bus engine keep running. The controller then runs the reset sequence in timing mode 0, takes every
LUN as idle, and takes descriptors. The target therefore sees a command sequence cut at a bus cycle boundary and
then RESET (FFh), which it accepts in any state. An operation that the reset cut short is not reported. Reports
written before a reset of ecc_clk alone stay in the report FIFO and reach the mover.

The channel self-check resets one domain at a time, 1 ns apart over a mode 5 WE# data cycle, RE# cycle and command or
address cycle and their holds, and 4 ns apart over the mode 0 cycles of SET FEATURES, 104 resets in all, and its
target model checks every edge against the timing mode 5 or mode 0 minimums, tCH and the hold of DQ included.

Parameters
----------

=========================  ==========  =========================================================================
Parameter                  Default     Meaning
=========================  ==========  =========================================================================
``PAGE_SECTORS``           16          codewords per flash page, reduced to shorten simulations
``POLL_INTERVAL``          100         onfi_clk cycles between two polls of one LUN
``PROGRAM_START_BYTES``    1,066       program data in the program page buffer before a program starts
``PLANE1_PROGRAM``         80h         first command byte of the second plane of a two-plane program
=========================  ==========  =========================================================================

Measured rates
--------------

The channel self-check (``make flash-check-full``) runs one channel against an ONFI target model with tPROG, tR and
tBERS scaled to 20 µs, 3 µs and 30 µs, and a ring model that stalls 20% of the time.

==============================================================  ================================================
Case                                                            Result
==============================================================  ================================================
16 pages in 8 two-plane programs over four LUNs                 5,534 µs, 49.3 MB/s on the bus, no data pause
8 page reads over four LUNs, the other channel of the decoder   3,895 µs, 35.0 MB/s on the bus
sending codewords without a pause
Timing checks of the target model (mode 0 and mode 5)           no violation
104 resets of one domain at every phase of a strobe             no violation, bus parked within 130 ns
==============================================================  ================================================

The reads are limited by the shared decoder. Two channels that both read at the full bus rate need a codeword every
10.7 µs from their decoder, which takes one every 15.9 µs (1,427 ecc_clk cycles) when every sector is in error.
