Interface specification
=======================

The recorder takes Ethernet frames from four RGMII ports, stamps each at its start frame delimiter from one time base,
and appends it as a record to a single log. The log is staged in a 64 MB ring held in two SDR SDRAMs, cut into 16 KB
pages, protected by a BCH code (see "BCH code") and programmed across eight ONFI channels. Replay reads the pages back
in log order, corrects them and sends every frame on its own port at its recorded spacing. The USB FIFO bridge carries
the register bus and the offload of a recording. This chapter gives every format, every port and register, and the
outcome wherever two requests can meet on one address or resource. The rules of page dispatch, completion, reissue
and power fail are in "Log protocol", the clocks and resets in "Clocks and resets", the balls in "Pin and bank plan",
and the budgets in "Budgets".

All multi-byte fields are little-endian unless stated otherwise.

Modes
-----

The recorder is in exactly one mode at a time.

=======  =====  ================================================================================
Mode     Value  Behaviour
=======  =====  ================================================================================
Idle     0      Ports discard received frames and send nothing new. The time base can be set.
Record   1      A new recording starts. Frames are logged, pages are programmed.
Replay   2      The recording is read back and every frame is sent on its port at its due time.
Offload  3      The recording is read back and streamed to the host through the bridge.
=======  =====  ================================================================================

A mode change is requested by writing MODE. The recorder changes only between idle and another mode. A request to leave
idle is refused (the write returns an error and MODE is unchanged) unless MODE reads idle with BUSY clear. A write of
idle during record stops the ports from accepting frames at the next frame boundary (a frame already in reception is
completed and logged in this recording), pads and closes the open page, and waits until every page has programmed, after
which MODE reads idle. A write of idle during replay or offload stops issuing page reads, discards the ring contents
after the reads in flight have completed, and then reads idle. A replay whose last frame has been handed to its port
ends in the same way. Frames of a replay that are already in a port's transmit FIFO when MODE reads idle, also after a
write of idle, are sent at their due times. While a mode change is in progress STATUS.BUSY is set and MODE reads the
mode being left. A write of record first erases the flash that the recording needs for its first pages and its
power-fail reserve, which takes 6 ms, the assumed erase time, times the largest number of erases that one LUN makes
(18 ms without a failed erase, flash manager chapter, "Preparation"). Frames are logged only from the instant MODE
reads record. A write of idle or a power fail during that time ends the recording with no page: LAST_PAGE reads
all ones and no closing index is written. After a sys_clk reset MODE reads idle with BUSY set until both SDRAMs are initialised and the bad-block
table is cleared, about 300 us at full size, and every request to leave idle is refused until then.

Record format
-------------

A record is a 12-byte header followed by the frame and padded with zero bytes to a multiple of 4 bytes. Records start
on 4-byte boundaries of the log.

=====  =====  ===========================================================================
Byte   Bits   Field
=====  =====  ===========================================================================
0..7   63:0   Stamp: time base value in nanoseconds at the start frame delimiter
8..9   13:0   Length: frame bytes from the destination address to the FCS inclusive
8..9   15:14  Port (0..3)
10     0      FCS error: the FCS did not match, or the frame was cut at 16,383 bytes
10     1      Truncated: the frame was longer than 1,522 bytes and only 1,522 bytes were kept
10     2      Drop marker: no frame follows, the 4-byte payload counts frames dropped on the port
10     7:3    Zero
11     7:0    Header check: CRC-8 (polynomial 0x07, initial value 0x00, no reflection) over bytes 0..10
=====  =====  ===========================================================================

The frame is stored without preamble and start frame delimiter, with its FCS, exactly as received. A frame shorter
than 64 bytes is discarded and counted as a runt. A 65-byte frame therefore makes an 80-byte record.

A drop marker has length 4 and a payload of one 32-bit count. It is written on a port before the first frame that is
logged after one or more frames of that port were dropped, and its stamp is that frame's stamp.

A record header never straddles a page. When fewer than 12 bytes remain in a page after a record, the remainder is
zero and the next record starts in the next page. A frame body may continue into the next page.

Page format
-----------

A log page is 16,384 bytes. The first 64 bytes are the page header and the remaining 16,320 bytes carry the log.

=======  =====  =====================================================================================
Offset   Size   Field
=======  =====  =====================================================================================
0        4      Magic 0x52445353 ("SSDR" in byte order)
4        2      Format version, 1
6        2      Flags: bit 0 closed early (padded at a stop or power fail), bit 1 index page, bit 2 last page
8        4      Global page number g, counted from 0 in each recording
12       4      Recording number
16       2      Offset in the page of the first record that starts in it, or 0xFFFF if none starts in it
18       2      Used bytes: offset in the page of the end of the log data (16,384 for a full page)
20       2      Number of records that start in the page
22       2      Zero
24       8      Minimum stamp of the records that start in the page
32       8      Maximum stamp of the records that start in the page
40       20     Zero
60       4      CRC-32 (IEEE 802.3 polynomial, as for the Ethernet FCS) over bytes 0..59
=======  =====  =====================================================================================

A page in which no record starts has minimum and maximum stamp equal to those of the record that continues into it.
Drop markers take part in the stamp range.

Stamps, due times, REPLAY_START and the time base are compared modulo 2^64. A time s is earlier than a time t when
(s - t) modulo 2^64 is at least 2^63. Minimum and maximum stamp are the earliest and latest stamp in this order. A
recording and its replay can therefore run while the time base passes 2^64, as long as the stamps of the recording
and REPLAY_START lie within a span of less than 2^63 ns (about 292 years).

The log stream is the concatenation of the data areas (bytes 64..16,383) of pages 0, 1, 2 and so on. The ring slot of
page g is g mod 4,096, at ring byte address slot x 16,384. A slot always holds its page exactly as it is stored in
flash. In record mode the log writer writes the data area and then the 64 header bytes, CRC included, before it closes
the page, and the channel mover programs the slot's 16,384 bytes unchanged. In replay and offload the channel mover
writes the whole corrected page, header included, into the slot.

Closing index page
~~~~~~~~~~~~~~~~~~

The closing index is a page of its own, not a copy of a log page. Its data area is zero and its header differs from
the log page header in these fields:

=======  =====  =====================================================================================
Offset   Size   Field
=======  =====  =====================================================================================
6        2      Flags: 0x0002 (index page)
8        4      Number of pages in the unbroken run of programmed pages from page 0 (L + 1)
16       2      0xFFFF
18       2      64
20       2      Zero
24       8      Number of records whose final byte lies in that run
32       8      Zero
=======  =====  =====================================================================================

Magic, version, recording number and CRC-32 are as in a log page. The channel mover builds the header from the fields
of an ``OP_PROGRAM_INDEX`` command and reads nothing from the ring.

Flash layout
------------

A page is stored as 16 codewords of 1,066 bytes, each 1,024 data bytes followed by 42 parity bytes, so 17,056 bytes
from column 0 of the flash page. The rest of the page and spare area is not written. The factory bad-block marker
is therefore overwritten, and the bad-block table is built before a block is first used (see "Log protocol").

Page g is stored on channel g mod 8. Pages g and g + 8 of one channel form a pair that is programmed as one two-plane
program, g on plane 0 and g + 8 on plane 1, at the same page of a block pair (blocks 2b and 2b + 1) of one LUN. Pair k of
channel c (pages 16k + c and 16k + c + 8) goes to LUN k mod 4. Within a LUN, block pairs are used in increasing order,
each from page 0 to page 255, skipping bad blocks. A single-plane program is used only for the last page of a recording
when its pair page does not exist. Row addresses are {LUN[1:0], block[10:0], page[7:0]} in three address cycles, and
column addresses are two cycles.

Block pair 0 of LUN 0 on channels 0 and 1 holds the index. All figures of the flash device are assumed (see "Budgets").

Top-level ports
---------------

======================  =====  ======  ======  ===================================================
Port                    Dir    Width   Bank    Use
======================  =====  ======  ======  ===================================================
ref_clk                 in     1       6       25 MHz reference for the three PLLs
rgmii_rxc               in     4       7       Receive clock of port n
rgmii_rx_ctl            in     4       7       RX_CTL of port n
rgmii_rxd               in     16      7       RXD of port n in bits [4n+3:4n]
rgmii_txc               out    4       7       Forwarded transmit clock, 90 degrees after the data
rgmii_tx_ctl            out    4       7       TX_CTL of port n
rgmii_txd               out    16      7       TXD of port n in bits [4n+3:4n]
phy_mdc                 out    1       6       Management clock, open drain
phy_mdio                inout  1       6       Management data, open drain
phy_reset_n             out    1       6       PHY reset, open drain. Low while the sys_clk domain is in reset (from
                                               configuration until PLL A locks, and whenever its lock drops), released
                                               otherwise. That pulse can be far shorter than a gigabit PHY's reset, so
                                               the board must hold the PHYs in reset for their own minimum reset width
                                               after power-up.
power_fail_n            in     1       6       Power-fail warning, asserted low
pps                     in     1       6       Pulse per second
sdram_a_*, sdram_b_*    mixed  56 each 0/1, 6  clk, cke, cs_n, ras_n, cas_n, we_n, ba[1:0], addr[11:0], dqm[3:0], dq[31:0]
led                     out    4       0/1     Status LEDs
onfi_dq                 inout  64      2/3/4   Channel c in bits [8c+7:8c]
onfi_cle, onfi_ale      out    8 each  2/3     Bit c is channel c
onfi_we_n, onfi_re_n    out    8 each  2/3
onfi_ce_n               out    8       2/3
onfi_rb_n               in     8       2/3     Ready/busy, open drain with a board pull-up
onfi_wp_n               out    1       2       Write protect, shared by all channels
usb_clk                 in     1       4       Bridge CLKOUT, 60 MHz
usb_data                inout  8       4
usb_rxf_n, usb_txe_n    in     1 each  4
usb_rd_n, usb_wr_n      out    1 each  4
usb_oe_n, usb_siwu_n    out    1 each  4
======================  =====  ======  ======  ===================================================

The LEDs show, from bit 0: PLLs locked, recording, replaying or offloading, and an error (a program failure, an
uncorrectable sector or a dropped frame since the last read of ERRORS).

Internal interfaces
-------------------

All streams use valid and ready, with a transfer in every cycle in which both are high. Data does not change while
valid is high and ready is low. No unit asserts ready or valid while the logic behind that port is in reset. A
transfer offered in the first cycle after the reset ends is handled like any other: it is taken in that cycle when the
logic behind the port can take it, and otherwise held by valid and ready until it is taken, never lost or taken twice.
The flash channel's command port, for example, stays not ready until the channel's crossing FIFOs have restarted. The
SystemVerilog types are in recorder_pkg.

Time base
~~~~~~~~~

The time base (``time_base``, sys_clk) is a 64-bit nanosecond counter that adds 8 every cycle. It is exported in binary
(``time_now``), as the Gray code of bits [6:3] (``time_gray``, 4 bits, registered), and as ``time_epoch_delayed``
(bits [63:7] of the count 64 ns earlier, which change only when bits [6:3] become 8). Each capture port synchronizes
``time_gray`` and takes ``time_epoch_delayed`` once per stamp while it is stable (see the port chapter). A write of
TIME_HIGH in idle with BUSY clear loads {TIME_HIGH, TIME_LOW} with bits [2:0] cleared. On every rising edge of the synchronized PPS input the counter's
value is captured in PPS_TIME.

Capture port
~~~~~~~~~~~~

``capture_port`` holds the RGMII I/O cells, the receive MAC on rx_clk, the receive FIFO and the transmit MAC on
sys_clk. Its streams on sys_clk are:

====================  =====  ==================================================================================
Signal                Dir    Meaning
====================  =====  ==================================================================================
rx_frame_*            out    One descriptor per committed frame: stamp[63:0], length[13:0], fcs_error, truncated,
                             dropped[15:0] (frames of this port dropped since the previous committed frame)
rx_data_*             out    The frame's bytes in 32-bit words, byte 0 in bits [7:0], rx_data_last on the last word
rx_stopped            out    The port takes no frame, and every frame it took has been presented (see the port chapter)
tx_frame_*            in     One descriptor per frame to send: due[63:0], length[13:0]
tx_data_*             in     The frame's bytes in 32-bit words, tx_data_last on the last word
====================  =====  ==================================================================================

A frame descriptor is presented only after the whole frame is committed, so a mover never waits for frame data.
The stamp is the time base value sampled at the RXC edge that carries the start frame delimiter, corrected for the
fixed synchronizer latency so that equal arrival instants give equal stamps on every port. Frames received while the
port is not enabled (any mode but record) are discarded without counting. A port takes frames from 32 RXC cycles after
it sees record mode, so that the time base's delayed epoch has followed any set of the time base made in idle mode.

The transmit side starts the preamble of a frame when ``time_now`` reaches due minus 64 ns (the preamble and start
frame delimiter), or at once if that time has passed, in which case the frame is counted as late. A frame starts only
when all its bytes are in the transmit FIFO. The gap between frames is at least 8 byte times (64 bit times).

Port mover
~~~~~~~~~~

``port_mover`` (one per port, sys_clk) turns every committed frame into a record in its staging buffer, and reports
the completed record (port and length in words) to the log writer. Two port movers that complete records in the same
cycle are logged in increasing port order. In replay the record walker writes records into the staging buffer and the
port mover moves each into the transmit FIFO with its due time, stamp plus the replay offset.

SDRAM subsystem
~~~~~~~~~~~~~~~

``sdram_subsystem`` (sys_clk) contains the two controllers and their arbiters. Each of its 11 requesters has one ring
port that moves whole 256-byte bursts:

=======================  =====  =========================================================================
Signal                   Dir    Meaning
=======================  =====  =========================================================================
ring_request_valid       in     A burst request
ring_request_ready       out
ring_request_write       in     1 for a write
ring_request_burst       in     Ring byte address bits [25:8]; bit 8 selects the SDRAM (0: A, 1: B)
ring_write_valid/ready   in/out 64 words of write data per write request, in request order
ring_write_data          in     32 bits, ring byte 4i + j in bits [8j+7:8j]
ring_write_done          out    One-cycle pulse per write request, in request order, when its data is in the SDRAM
ring_read_valid/ready    out/in 64 words per read request, in request order
ring_read_data, _last    out
=======================  =====  =========================================================================

Requesters 0..7 are the channel movers, 8 the log writer, 9 the log reader and 10 the bridge. A read that is granted
after the ``ring_write_done`` of a write to the same burst returns the written data. The order in which the arbiter
grants requesters of one SDRAM is free, but no requester waits more than 11 grants of that SDRAM. Within one device
address bits map as column = word[8:0], bank = word[10:9], row = word[22:11], where word is the 32-bit word address in
the device.

Flash channel
~~~~~~~~~~~~~

``flash_channel`` (one per channel) contains the channel mover on sys_clk, the BCH encoder on ecc_clk and the ONFI
controller on onfi_clk with their crossing FIFOs and page buffers. It takes ``channel_command_t`` commands from the
manager and returns ``channel_done_t`` completions, both on sys_clk. One command is taken at a time, and a command is
accepted only when the channel can start it. Completions are returned in the order in which the operations end on the
flash, which may differ from command order across LUNs.

For a program, the channel mover reads the whole page, header included, from its ring slot and streams 16,384 bytes
through the encoder, which the ONFI controller programs as 17,056 bytes. ``OP_PROGRAM_INDEX`` programs one closing
index page at the command's row, single-plane, with the header built from ``page_number``, ``recording`` and
``index_records`` of the command and a zero data area. Its completion has op ``OP_PROGRAM_INDEX`` and the command's
``page_number``. For a read, the ONFI controller reads 17,056 bytes, the decoder pool corrects each codeword, and the
channel mover writes the 16,384 corrected bytes into the ring slot, then completes with the uncorrectable mask. An
erase needs no data. OP_RESET_LUN sends RESET LUN (FAh) to one LUN, which aborts a running erase there. The channel
takes OP_RESET_LUN whenever it is up, also while that LUN is busy, and sends FAh as its next bus sequence, after the
sequence in progress (up to 0.684 ms). An operation of that LUN that the controller has reported before FAh completes
as usual, and any other is dropped without a completion. Other commands to the LUN, a second OP_RESET_LUN included,
wait until the reset completes. OP_RESET_LUN completes once the LUN is ready again, with op OP_RESET_LUN and failed
clear. The manager uses it only at power fail, so that a 6 ms erase never holds up the flush.

A reset of the channel's ecc_clk or onfi_clk domain alone aborts the operation in progress, makes the controller send
RESET (FFh) to its target, and raises ``channel_reset`` for one sys_clk cycle once both domains are out of reset. The
manager then recovers as "Log protocol" states. Completions of operations issued before the reset can still arrive
afterwards and carry their old attempt number.

Decoder pool
~~~~~~~~~~~~

``decoder_pool`` (ecc_clk) holds the four decoders. Channels 2k and 2k + 1 share decoder k and take turns at codeword
grain when both have a whole codeword waiting. Each decoder returns codewords in the order it took them, so every
channel gets its sectors back in order.

Manager
~~~~~~~

The manager (sys_clk) holds the log writer, log reader, record walker, flash manager and mode control. The log writer
and the flash manager meet at two points:

=====================  ===========  =========================================================================
Signal                 Direction    Meaning
=====================  ===========  =========================================================================
page_close_*           writer to    One page_header_t per closed page, in page order, after every burst of the
                       flash        page, header burst included, has its write done
ring_tail_page         flash to     Oldest page whose ring slot is still in use; the writer may write page g only
                       writer       if g < ring_tail_page + 4,096
=====================  ===========  =========================================================================

In replay the flash manager issues page reads in page order while ring slots are free and keeps a present bit and an
uncorrectable mask per slot. The log reader asks for page g, waits for its present bit, reads it in bursts, and
releases the slot when the record walker has consumed it.

The record walker checks every record header: header check, length at most 1,522 (4 for a drop marker), stamp within
the page's minimum and maximum stamp for a record that starts in that page, port below 4, and no uncorrectable sector
under the header. A record that fails becomes a drop marker, which is counted and not sent, and the walk resumes at the
first-record offset of the next page. A record whose frame body lies in an uncorrectable sector is sent as read,
counted, and flagged in the replay counters. Records stamped before the replay start time are skipped.

When the hold-off ends, the first record's due time is set to the time base plus REPLAY_LEAD, and every later record is due
at its stamp plus the same offset.

Event counters
~~~~~~~~~~~~~~

The port and channel counters of the register map are kept in one block RAM of the register file, which adds the
events to them in the background. The units only report events on sys_clk:

=====================  =====  ===================================================================================
Signal                 Dir    Meaning
=====================  =====  ===================================================================================
port_events[n][5:0]    in     From capture port n, one-cycle pulses, bit ``EVENT_FRAMES`` (0) frame logged,
                              ``EVENT_FCS_ERRORS`` (1) frame logged with an FCS error, ``EVENT_RUNTS`` (2),
                              ``EVENT_DROPS`` (3), ``EVENT_SENT`` (4), ``EVENT_LATE`` (5)
channel_count_valid    in     From the flash manager, one ``channel_count_t`` of increments for one channel
channel_count          in     channel, programs (0 to 2), fails, erases, reads, uncorrectable (sectors, 0 to 16),
                              corrected (bits), resets
=====================  =====  ===================================================================================

Any bits of ``port_events`` can be raised in one cycle, and each bit of a port is raised at most once in any 16
cycles. The flash manager raises ``channel_count_valid`` at most once in any 4 cycles and at most once per channel in
any 256 cycles. No event is lost at these rates. A register read shows every event raised at least 512 sys_clk cycles
(4.1 µs) before the read request is taken, and may show later ones.

A clear is a one-cycle request that the register file makes when a write of record is accepted (RECORDING
increments), and when MODE leaves idle for replay or offload. Events raised in the cycle of the clear may or may not
be counted, and every later one is. The erases of a recording's preparation are therefore counted with it. A read taken after the clear shows only events counted since then.

Register map
------------

Registers are 32 bits wide at byte addresses. Reserved addresses read zero, and writes to them are refused.

========  ===================  ====  ===============================================================================
Address   Name                 Type  Meaning
========  ===================  ====  ===============================================================================
0x0000    ID                   RO    0x52445353
0x0004    VERSION              RO    Format version in bits [15:0]
0x0008    MODE                 RW    Mode in bits [1:0]; see Modes
0x000C    STATUS               RO    0 BUSY, 1 PLL locked, 2 ring full, 3 replay holding off, 4 power fail seen,
                                     5 closing index written, 6 index valid at power-up, 7 bridge offload active
0x0010    TIME_LOW             RW    Read: low half of a time base snapshot taken when TIME_LOW is read
0x0014    TIME_HIGH            RW    Read: high half of that snapshot. Write: set the time base to
                                     {TIME_HIGH, TIME_LOW}; refused unless idle, BUSY clear
0x0018    PPS_TIME_LOW         RO    Time base at the last PPS edge, low half
0x001C    PPS_TIME_HIGH        RO    High half
0x0020    REPLAY_START_LOW     RW    Replay start time, low half
0x0024    REPLAY_START_HIGH    RW    High half; 0 starts at the first page
0x0028    REPLAY_LEAD          RW    Lead from the end of the hold-off (STATUS bit 3 falling), or from the walker reaching
                                     the first record if later, to the first record's due time, ns (reset value 1,000,000)
0x002C    RECORDING            RO    Current recording number
0x0030    PAGES_CLOSED         RO    Pages closed in this recording
0x0034    PAGES_PROGRAMMED     RO    Pages programmed and released
0x0038    PAGES_READ           RO    Pages read in replay or offload
0x003C    RING_PAGES_USED      RO    Ring slots in use
0x0040    ERRORS               RC    Sticky error bits: 0 program failure, 1 uncorrectable sector, 2 dropped frame,
                                     3 walker drop marker, 4 channel reset, 5 refused write; cleared on read
0x0044    LAST_PAGE            RO    Last page of the recording (from the index or the running recording)
0x0100    PORT_FRAMES(n)       RO    At 0x0100 + 0x20 n: frames logged
0x0104    PORT_FCS_ERRORS(n)   RO    Frames logged with an FCS error
0x0108    PORT_RUNTS(n)        RO    Frames shorter than 64 bytes, discarded
0x010C    PORT_DROPS(n)        RO    Frames dropped because the receive FIFO was full
0x0110    PORT_SENT(n)         RO    Frames sent in replay
0x0114    PORT_LATE(n)         RO    Frames sent after their due time
0x0118    PORT_LINK(n)         RO    Bit 0 receive clock present, bit 1 port held in reset
0x0200    CHANNEL_PROGRAMS(c)  RO    At 0x0200 + 0x20 c: pages programmed
0x0204    CHANNEL_FAILS(c)     RO    Program and erase failures
0x0208    CHANNEL_ERASES(c)    RO    Block pairs erased
0x020C    CHANNEL_READS(c)     RO    Pages read
0x0210    CHANNEL_UNCORR(c)    RO    Uncorrectable sectors
0x0214    CHANNEL_CORRECTED(c) RO    Corrected bits
0x0218    CHANNEL_RESETS(c)    RO    Channel resets seen by the manager
0x0300    WALKER_DROPS         RO    Records turned into drop markers in replay
0x0304    OFFLOAD_START        RW    First page to offload
0x0308    OFFLOAD_COUNT        RW    Pages to offload
========  ===================  ====  ===============================================================================

Counters are 32 bits and wrap. PORT_FRAMES, PORT_FCS_ERRORS, PORT_RUNTS, PORT_DROPS and the channel counters are
cleared when a write of record is accepted. PORT_SENT, PORT_LATE, WALKER_DROPS and PAGES_READ are cleared when replay or offload
starts. A register write during traffic takes effect in the cycle after it is accepted. The
counters are read without locking, so a read can see one counter of a port one event apart from another.

Bridge protocol
---------------

The host talks to the bridge in packets over the FT245-style synchronous FIFO. Every request gets exactly one response,
in request order.

==========  ============================================  =====================================================
Opcode      Request bytes after the opcode                Response
==========  ============================================  =====================================================
0x01 write  address (2), data (4)                         0x81, status (1): 0 done, 1 refused
0x02 read   address (2)                                   0x82, data (4)
0x03 page   page number (4)                               0x83, status (1), then 16,384 page bytes if status is 0
==========  ============================================  =====================================================

An unknown opcode is answered with 0xFF and the opcode, and the bridge then discards bytes until the host's next
request. A page request is served only in offload mode, from the ring, and is refused otherwise.

Where requests meet
-------------------

===========================================================  =====================================================
Case                                                         Outcome
===========================================================  =====================================================
Two ports complete frames in one cycle                       Logged in increasing port order
Two ports see their start frame delimiters at one instant    Stamps differ by at most 16 ns
A completion and a reissue of the same page                  The completion is accepted only if its attempt number
                                                             is the current one for that page; see "Log protocol"
A register write during traffic                              Takes effect the next cycle; TIME_HIGH refused unless
                                                             idle, MODE refused unless idle or writing idle
A mode change with work in flight                            See Modes: in-flight programs and reads complete first
A write and a read of one ring burst                         The read returns the write's data if granted after the
                                                             write's ring_write_done, else the order is free
Two requesters of one SDRAM                                  Grant order is free, bounded to 11 grants
Two channels of one decoder with codewords waiting           Taken in turn
A host request and an offload stream                         Responses keep request order
===========================================================  =====================================================
