SDRAM subsystem
===============

``sdram_subsystem`` runs both 256 Mbit x32 SDR SDRAMs of the ring (4 banks, 4,096 rows, 512 columns each) at
125 MHz on sys_clk and serves the 11 ring ports of "SDRAM subsystem" in the interface specification. Every request
moves one 256-byte burst (64 words) that lies in one row of one device. This page describes what you see at the ring
ports and at the SDRAM pins, the command sequences and timing the controllers use, and the measured efficiency.

Structure
---------

Each ring port keeps the order of its own requests. Write words pass a small skid buffer into a write buffer with
one RAM per device, and read words come back through a read buffer, also with one RAM per device, which hands them
out in request order. Each of the four RAMs takes two block RAMs. Per device, an arbiter picks the next burst and a controller turns it into SDRAM commands, with
the I/O cells of the device's pins behind it.

=====================  ==============================================================================================
Module                 Job
=====================  ==============================================================================================
sdram_subsystem        Top: ring ports, buffers, two devices
sdram_ring_port        Request register, write and read order, write-done order, skid buffer, output queue
sdram_write_buffer     Collects write words of all ports (one word per cycle) into the write RAM of their device
sdram_read_buffer      Read RAMs of both devices, read order and credits per port, hands out one word per cycle
sdram_device           Arbiter, controller and I/O cells of one device
sdram_arbiter          Visits the requesters in turn and grants one burst at a time
sdram_controller       Initialization, refresh, bank state, command decision, data strobes, status counters
sdram_phy              Output, tristate and input registers in the I/O cells, forwarded clock
sdram_round_robin      One-hot round-robin pick used by both buffers
=====================  ==============================================================================================

Ring ports
----------

The signals are those of the interface specification. Requester r drives and sees index r of every array.

Address mapping
~~~~~~~~~~~~~~~

``ring_request_burst`` holds ring byte address bits [25:8]. Bit 0 of it (ring address bit 8) selects the device,
0 for SDRAM A and 1 for SDRAM B. The remaining 17 bits are the burst number within the device:

==========================  ==================  =========================================
Burst bits                  Ring address bits   Device field
==========================  ==================  =========================================
ring_request_burst[17:6]    [25:14]             Row (equal to the ring page slot)
ring_request_burst[5:4]     [13:12]             Bank
ring_request_burst[3:1]     [11:9]              Column bits [8:6]
(word of the burst)         [7:2]               Column bits [5:0]
==========================  ==================  =========================================

Word i of a burst (i = 0..63) is ring byte address 4i + {burst, 8'h00} and column {burst[3:1], i}. The bytes of a
word map to DQ as in the interface specification, byte j on DQ[8j+7:8j], and DQM is never used to mask bytes.

Handshakes
~~~~~~~~~~

* ``ring_request_ready`` is high in the first cycle after reset. After each accepted request it is low for one
  cycle, so a port takes at most one request every second cycle. It also stays low while four writes of the port wait
  for their ``ring_write_done``, while four reads of the port wait for their last word, or while the held request
  waits for its device (see below).
* Write data is accepted from the second cycle after its write request was accepted, as 64 words per write request
  in request order. ``ring_write_ready`` is low for one cycle after the 64th word of every burst. A port must present
  the request before the data of that request, and must deliver the data of every accepted write without waiting for
  read data.
* ``ring_write_done`` pulses once per write, in write request order, after the burst's last word has left the I/O
  register towards the SDRAM.
* Read data returns as 64 words per read, in read request order, with ``ring_read_last`` on the 64th word.
  ``ring_read_valid`` never depends on ``ring_read_ready``.

The relative order of write-done pulses and read data of one port is free. Requests of one port to one device are
executed in request order, so a read of a burst that the same port wrote earlier returns the written data even
before the write's done pulse. Across ports, a read that is granted after the ``ring_write_done`` of a write to the
same burst returns the written data.

Each port holds one accepted request in a register and passes it on to a one-entry lane of its device when that lane
is free. A port can therefore have one request per device waiting for the arbiter and a third one held, while
earlier bursts are still being written or read.

Port rates
~~~~~~~~~~

The log writer (requester 8) writes at full rate and the log reader (requester 9) reads at full rate, each with two
buffer slots per device in its own direction. Every other direction of every port has one slot per device and
smaller queues, which is enough for the channel movers and the bridge, and also serves the writer's reads and the
reader's writes, which the log datapath never makes.

============================  ===========================================  ==========================================
Item                          Full rate (writes of 8, reads of 9)          All other ports and directions
============================  ===========================================  ==========================================
Slots per device              2 bursts                                     1 burst
Write words                   1 per cycle, skid of 4 entries               1 every 4 cycles (125 MB/s), skid of 1
                                                                           entry
Read words                    1 per cycle, 8-entry queue                   1 every 7 cycles (71 MB/s), output
                                                                           register
============================  ===========================================  ==========================================

A full-rate port loses one cycle at the end of every burst and a little more to the other ports, which gives the
rates measured below.

All ports together deliver at most one read word and take at most one write word per cycle, because one collector
fills both write RAMs and one distributor empties both read RAMs. Both pick the next port in round-robin order every
cycle. The picked word or read address is held for one cycle in a register of its own port or lane, which shows zero
in every other cycle, so that both select it with a plain OR of the eleven registers instead of a multiplexer.

Buffers and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

A write burst becomes eligible for its device's arbiter only when all 64 words are in the write buffer, so the SDRAM
never waits for write data. The first word of a write burst takes a slot of the device, and the slot is free again
once the burst is written to the SDRAM.

A read burst becomes eligible only when the port's read slots of that device have room, so read data never needs
back-pressure on the SDRAM side. A slot is freed when its last word has been handed to the port. The distributor hands
a word to a port only against a credit, one per free entry of the port's output queue (8 at full rate, 1 otherwise).
It starts on a burst as soon as the first word is in the read RAM, because the RAM fills at one word per cycle and the
distributor never reads faster.

Arbitration
-----------

Each device has its own arbiter. A requester's oldest request on that device is eligible when it is a write whose
64 words are buffered or a read whose slot has room. The arbiter visits the requesters in the order 0, 1, ..., 10,
0, ... and stops at the first eligible one until the controller takes the grant, then moves on to the next index.
Eligibility is only withdrawn by the grant itself.

Rule and bound: once a request is eligible, at most one burst of every other requester, that is at most 10 grants of
the device, is granted before it, so it is granted within 11 grants of that device. Refreshes are not grants. With at
most 75 cycles per burst and one refresh, this is about 850 cycles (6.8 us) at 125 MHz. The time a request waits for
its own data or for room in its own slots is not part of the bound.

Controller
----------

Mode register and burst
~~~~~~~~~~~~~~~~~~~~~~~

The mode register is loaded with 0x033: burst length 8, sequential, CAS latency 3, programmed burst length for writes.
A 64-word burst is eight READ or eight WRITE commands to columns {burst[3:1], k, 3'b000} for k = 0..7, exactly eight
cycles apart, so the data on DQ is seamless. Auto precharge is never used (A10 is low on READ and WRITE), and DQM is
low from the end of initialization on.

Timing parameters
~~~~~~~~~~~~~~~~~

The part figures are assumed for a typical -6 or -7 x32 SDR SDRAM at 125 MHz (8 ns cycle).

======================  ===============  =================  ==========================================
Parameter               Assumed          Cycles used        Rule in the controller
======================  ===============  =================  ==========================================
tRCD                    18 ns            3                  ACTIVE to READ or WRITE
tRP                     18 ns            3                  PRECHARGE to ACTIVE or AUTO REFRESH
tRAS                    42 ns            6                  ACTIVE to PRECHARGE
tRC                     60 ns            8                  ACTIVE to ACTIVE, same bank
tRFC                    60 ns            8                  AUTO REFRESH to any command
tRRD                    12 ns            2                  ACTIVE to ACTIVE, other bank
tWR                     2 cycles         2                  last write word to PRECHARGE (WRITE + 9)
tMRD                    2 cycles         2                  LOAD MODE REGISTER to any command
CAS latency             3                3                  READ to first data
Read to PRECHARGE       (BL)             8                  READ + 8, so no read word is cut
Read to WRITE           (bus turn)       12                 READ + 12, one free DQ cycle
Write to READ           (BL)             8                  WRITE + 8
Refresh                 4,096 / 64 ms    1,800              one AUTO REFRESH requested every 14.4 us
Initialization wait     100 us           25,000             200 us of NOP with CKE high
======================  ===============  =================  ==========================================

Command sequences
~~~~~~~~~~~~~~~~~

The table gives the commands of typical cases in SDRAM clock cycles, counted from the first command.

=====================================================  =========================================================
Case                                                   Commands
=====================================================  =========================================================
Read burst, bank idle                                  ACTIVE 0, READ 3, 11, ..., 59, data on cycles 6 to 69
Write burst, bank idle                                 ACTIVE 0, WRITE 3, 11, ..., 59, data on cycles 3 to 66
Read after read, same row or bank already open         next READ 8 cycles after the last one, no gap on DQ
Write after read                                       first WRITE 12 cycles after the last READ
Other row of the same bank after a write               PRECHARGE 9, ACTIVE 12, first column command 15 cycles
                                                       after the last WRITE
Refresh                                                PRECHARGE ALL, AUTO REFRESH 3 cycles later, next ACTIVE
                                                       at least 8 cycles after AUTO REFRESH
=====================================================  =========================================================

Bank policy
~~~~~~~~~~~

Rows stay open after a burst (open-row policy). The controller holds two bursts: the current one issues its column
commands, and meanwhile the next one gets its bank ready, by PRECHARGE and ACTIVE on its own bank when that bank is
not the current one's. The current burst's commands always come first, then a pending refresh, then the row of the
current burst, then the row of the next burst. One command is issued per cycle. A burst in the same row as the
previous one follows it without a gap. A burst to another bank follows without a gap once its row is open. A burst
to the same bank but another row costs about 6 cycles, and a write after a read 4 cycles.

Refresh scheduling
~~~~~~~~~~~~~~~~~~

A refresh is requested every 1,800 cycles (14.4 us). A burst whose column commands have started is finished first,
no new burst starts, then PRECHARGE ALL is issued once every open bank may be precharged, and AUTO REFRESH follows
tRP later. A request therefore waits for at most one burst and its precharge, less than 100 cycles, so two refreshes
are less than 1,900 cycles (15.2 us) apart, below the 15.6 us that 4,096 refreshes per 64 ms allow. On average
4,444 refreshes are issued per 64 ms. Rows closed by the refresh are opened again by the normal bank preparation.

Initialization
~~~~~~~~~~~~~~

While ``sys_rst`` is asserted, CKE is low, CS# is high (deselect), DQM is high and DQ is released. After reset the
controller drives CKE high and NOP for ``INIT_WAIT_CYCLES`` cycles, then issues PRECHARGE ALL, AUTO REFRESH,
AUTO REFRESH and LOAD MODE REGISTER, separated by tRP, tRFC and tRFC. ``init_done`` rises when both devices have
issued LOAD MODE REGISTER, and the first ACTIVE follows it by at least tMRD. Requests accepted earlier wait until
then.

A reset in mid-traffic starts this sequence again. No refresh is issued during the initialization wait, so the
contents of both SDRAMs are undefined after a reset, and a burst that was being written when the reset came may be
partly written.

I/O cells and timing
--------------------

Every output (CKE, CS#, RAS#, CAS#, WE#, BA, A, DQM and DQ) leaves through an ODDRX1F with D0 = D1 clocked by
sys_clk. The tristate of each DQ pin comes from its own register in the I/O cell, which holds the inverted output
enable. Each DQ pin is captured by an IDDRX1F on sys_clk. The SDRAM clock is ``sdram_clk`` forwarded through an
ODDRX1F with D0 = 1 and D1 = 0.

A command is decided in cycle n, passes three registers in the fabric and is launched by the I/O register at sys_clk
edge n + 4. The write words of a WRITE are launched with it and on the seven following edges. The read word that
answers a READ launched at edge L is sampled on the rising edge L + 4, that is four cycles after the READ leaves its
register, and reaches the read buffer at edge L + 6. ``READ_CAPTURE_HALF_CYCLES`` (default 8) gives this sample instant
in half cycles after the launch edge. An odd value takes the falling-edge sample of IDDRX1F instead.

The phase of ``sdram_clk`` (168.75 degrees, 3.75 ns after sys_clk) and the setup and hold margins of commands, write
data and read data are derived in the budgets chapter, section "SDRAM interface timing", from its assumed figures.

The controller keeps the DQ bus free between directions. On a WRITE after a READ (12 cycles apart), the SDRAM
releases DQ at latest 94.7 ns after the READ's launch edge at the FPGA pins, taking tHZ as 5.4 ns (assumed) and the
slow corner of the budget, and the FPGA drives the first write word from 98.4 ns on at its fast corner, so 3.6 ns
apart. On a READ after a WRITE (8 cycles apart), the FPGA releases DQ more than 15 ns before the SDRAM drives it.

For simulation with the behavioural I/O cells of sim/ecp5, delay the clock, commands and write data from the FPGA pins
to the SDRAM model by one figure and the read data back by another, as the budget's corners give them (4.6 ns and
0.6 ns at the slow corner, 2.7 ns and 0.3 ns at the fast one), with ``sdram_clk`` 3.75 ns after sys_clk and the model
driving a read word tAC (5.4 ns) after its clock edge and holding it tOH (2.5 ns) after the next one.

Status counters
---------------

``busy_cycles[d]`` and ``data_cycles[d]`` (d = 0 for A, 1 for B) are 32-bit counters that start at zero after reset
and wrap. A busy cycle is one after initialization in which the device has a grant offered or a burst waiting or
transferring. A data cycle is one of the eight DQ cycles of a column command, counted when the command is decided.
The efficiency of a device over an interval is the increase of ``data_cycles`` divided by the increase of
``busy_cycles``, and its load is the increase of ``data_cycles`` divided by the cycles elapsed.

Measured efficiency
-------------------

Measured in the unit's self-check with both SDRAM models, ``sdram_clk`` 3.75 ns after sys_clk, 3.4 ns from the FPGA to
the SDRAMs and 1.5 ns back, and full-size parameters. Bursts are 256 bytes throughout. In the same runs no eligible request waited for more than 10 grants of other requesters, and
two refreshes were at most 1,862 cycles apart.

=================================================================  ===========  ======  ==========================
Traffic                                                            Efficiency   Load    Requester rate
=================================================================  ===========  ======  ==========================
Log writer alone, sequential bursts alternating the devices        96.4 %       49 %    491.7 MB/s
Log reader alone, sequential bursts                                96.3 %       49 %    484.6 MB/s
Writer, with 8 channel movers reading about 40 MB/s each           95.9 %       53 %    writer 474.4 MB/s
Reader, with 8 channel movers writing about 40 MB/s each           95.9 %       54 %    reader 476.8 MB/s
Writer and reader streaming at once                                91.6 %       92 %    457.9 MB/s each
All 11 ports, random reads and writes on shared rows, stalls       95.5 %       83 %    831 MB/s in total
=================================================================  ===========  ======  ==========================

Parameters
----------

=========================  ========  ===========================================================================
Parameter                  Default   Meaning
=========================  ========  ===========================================================================
INIT_WAIT_CYCLES           25,000    NOP cycles after reset before PRECHARGE ALL (200 us)
REFRESH_INTERVAL           1,800     Cycles between refresh requests (14.4 us)
READ_CAPTURE_HALF_CYCLES   8         Read sample instant after the READ's launch edge, in half cycles
USE_IO_PRIMITIVES          1         0 replaces the I/O cells by fabric registers, for out-of-context timing
REQUESTERS                 11        Number of ring ports, from recorder_pkg
=========================  ========  ===========================================================================

Synthesis notes
---------------

Synthesize the unit with ``synth_ecp5 -iopad``, so that every DQ pin gets its own tristate register in the I/O cell.
Without it the tristate enable passes through an inverter and nextpnr stops with an error about the ``syn_useioff``
register. The I/O cells need pin-constrained ports, so the out-of-context run uses ``USE_IO_PRIMITIVES`` = 0.

The unit never reads a RAM address in the cycle in which it is written. The shared ``ram_sdp`` does not tell
synthesis so, which therefore adds a read-during-write bypass behind each block RAM and keeps the block RAM output
register unused.
