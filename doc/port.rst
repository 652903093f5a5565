Capture and replay port
=======================

Each of the four RGMII ports is one ``capture_port``. Its receive MAC runs on the PHY's own receive clock (RXC,
called rx_clk inside the port), checks every frame, stamps it at its start frame delimiter and writes it into a
dual-clock receive FIFO. The port mover takes whole frames from that FIFO on sys_clk. For replay the port mover
fills a transmit FIFO on sys_clk, and the transmit MAC sends each frame when the time base reaches the frame's
due time. The time base (``time_base``) is a single instance shared by the four ports and is described at the
end of this chapter.

The port's streams and event outputs are listed in "Capture port" and "Event counters" of the interface
chapter. This chapter gives the behaviour behind them, with every number a testbench needs.

Parameters
----------

=================  =======  ==========================================================================
Parameter          Default  Meaning
=================  =======  ==========================================================================
RX_DELAY_TAPS      36       DELAYG taps on RXD and RX_CTL, about 25 ps each (see "Receive timing")
RX_FIFO_WORDS      2048     Receive FIFO size in 32-bit words, a power of two (8 KB, four block RAMs)
TX_FIFO_WORDS      2048     Transmit FIFO size in 32-bit words, a power of two (8 KB, four block RAMs)
=================  =======  ==========================================================================

You can build a testbench with smaller FIFOs to reach the full and drop cases quickly. A receive FIFO must hold
at least one maximum frame (384 words), and a transmit FIFO at least the largest frame you send plus 3 words.

Receive path
------------

RGMII input
~~~~~~~~~~~

RXC enters on a clock-capable pin and clocks the receive side directly. RXD[3:0] and RX_CTL each pass through a
DELAYG and an IDDRX1F. The nibble sampled on the rising edge of RXC is bits [3:0] of the byte, and the nibble
sampled on the following falling edge is bits [7:4]. RX_CTL on the rising edge is RX_DV, and on the falling edge
it is RX_DV xor RX_ER. Only the 1000 Mb/s mode (one byte per RXC cycle) is supported.

Frame reception
~~~~~~~~~~~~~~~

The MAC waits for RX_DV low before it looks for a frame, so a frame that is already in progress when the
receive side leaves reset is ignored. While RX_DV is high it skips bytes equal to 0x55 and takes the first 0xD5
as the start frame delimiter. Any other byte before the delimiter makes it ignore the rest of that RX_DV
period. The frame is the bytes after the delimiter up to the cycle in which RX_DV falls, and its length counts
them, FCS included. A frame is at most 16,383 bytes long: when RX_DV is still high after the 16,383rd byte, the
frame ends there (131 us after its delimiter), and the MAC ignores the rest of that RX_DV period, so that a PHY
that holds RX_DV high can neither hold a stop nor fill the log.

``record_enable`` reaches rx_clk through two flip-flops. The port takes frames once the synchronized level has
been high for 32 RXC cycles, and stops as soon as it is low. A frame is taken only if its delimiter comes in
such a cycle, so a rise of ``record_enable`` applies to delimiters from about 35 RXC cycles later and a fall to
delimiters from about three cycles later. The wait lets the time base's delayed epoch follow a set made in idle
mode (see "Time stamp"). A frame that has been taken is always completed, whatever
``record_enable`` does afterwards. Frames that are not taken raise no event.

The FCS is checked with the IEEE 802.3 CRC-32, eight bits per cycle, over every byte of the frame including
the FCS. The frame's FCS error flag is set when the remainder differs from the expected residue, or when RX_ER
was signalled in any byte of the frame (RX_DV high, RX_ER high).

A taken frame has exactly one of these outcomes:

=====================================  ==========================================================================
Frame                                  Outcome
=====================================  ==========================================================================
Shorter than 64 bytes                  Discarded, EVENT_RUNTS raised
64 to 1,522 bytes, fits in the FIFO    Committed with its length, FCS error flag as checked
Longer than 1,522 bytes, fits          Committed with length 1,522 and the truncated flag; the bytes after 1,522
                                       are not stored, but the FCS check covers the whole frame
Cut at 16,383 bytes, fits              Committed with length 1,522, the truncated flag and the FCS error flag
Does not fit in the FIFO               Dropped whole, EVENT_DROPS raised and the pending drop count + 1
Cut by a receive clock loss            Lost without any event (see "Resets")
=====================================  ==========================================================================

Receive timing
~~~~~~~~~~~~~~

The PHY is assumed to drive RXD and RX_CTL without any internal clock delay, so data and RXC change together at
the pins. RXC reaches the IDDRX1F cells through the global clock network, which delays it more than the data
pins' direct path. The data is therefore delayed just enough that the sampling edge falls in the middle of each
4 ns nibble. The budget for one nibble is:

=================================================  =============  ==================================================
Item                                               Value          Source
=================================================  =============  ==================================================
PHY output skew between RXC and data (TskewT)      +/- 0.5 ns     RGMII v2.0, assumed PHY figure
RXC duty cycle                                     45 to 55 %     RGMII v2.0, assumed PHY figure
Board skew between RXC and data traces             +/- 0.1 ns     assumed
LVCMOS25 input buffer, clock and data pins         0.83-0.88 ns   device timing data (cancels between clock and data)
IDDRX1F setup / hold                               0.305 / 0.197  device timing data, speed grade 8
Clock network, RXC input buffer to IDDRX1F         2.75 ns        assumed nominal
DELAYG step                                        25 ps          assumed nominal
=================================================  =============  ==================================================

Measured from the RXC edge that launches a nibble, the sampling edge arrives after the clock network delay
minus the data delay. The next nibble is launched at least 3.6 ns later (half of 8 ns at 45 % duty cycle).
Setup needs the sampling edge at least 0.5 + 0.1 + 0.305 = 0.905 ns after the launching edge, and hold needs it
no later than 3.6 - 0.5 - 0.1 - 0.197 = 2.803 ns, so the centre is 1.85 ns. With the nominal clock network
delay that gives (2.75 - 1.85) / 0.025 = 36 taps (0.90 ns), and every clock network delay from 1.8 to 3.7 ns
meets setup and hold. nextpnr does not model the delay of the global clock network (it reports 0 ns), so the
2.75 ns is not checked by the routed design. It must be confirmed on the board, and RX_DELAY_TAPS is a
parameter so that the top level can change it.

Time stamp
----------

The stamp is the time base value at the RXC rising edge that samples the first (low) nibble of the start frame
delimiter, as that edge reaches the IDDRX1F cells.

Only the low four bits of the count cross to rx_clk through a synchronizer. ``time_gray`` is the Gray code of
time_now[6:3] and equals it in every sys_clk cycle (see "Time base"). The port passes it through two flip-flops
on rx_clk, converts it to binary and subtracts the latency constant below, modulo 16. The result is the stamp's
low count, and it is held when the delimiter is recognized.

The upper 57 bits of the stamp (the epoch, bits [63:7]) are taken once per stamp from ``time_epoch_delayed`` of the
time base. This is the epoch of the count eight counts (64 ns) earlier, and it changes only when the low four bits
of the count become 8. The port loads it into the stamp's epoch register without a synchronizer, at an edge that
depends on the held low count:

==================  ================  ===========================================================================
Held low count      Epoch loaded at   Time base count at the load
==================  ================  ===========================================================================
0 to 7              edge k + 12       12 to 20 counts past the start of the stamp's epoch
8 to 15             edge k + 4        12 to 20 counts past the start of the stamp's epoch
==================  ================  ===========================================================================

In both cases the count eight counts earlier lies in the stamp's own epoch, so the loaded value is the stamp's
epoch. The load falls 4 to 12 counts after ``time_epoch_delayed`` last changed, so its bits have been stable for at
least four sys_clk periods before the loading edge and stay so for at least three after it. This margin holds as
long as every route from ``time_epoch_delayed`` to an epoch register is shorter than one sys_clk period (8 ns). The
routed check SKEW-ROUTED bounds these routes at 8 ns and the Gray routes at 7 ns. The port keeps no copy of the epoch between stamps, so a stopped or paused RXC
cannot leave a stale epoch behind.

Call the RXC edge that samples the delimiter's low nibble edge k. The IDDRX1F presents the byte at edge k + 1,
the port registers it at edge k + 2, and the MAC recognizes the delimiter and holds the corrected low count at
edge k + 3. The synchronizer's output used there was taken by its first flip-flop at edge k + 1, one RXC cycle
after edge k, so the latency constant is one count.

=========================  ==========================================================================
Item                       Value
=========================  ==========================================================================
Latency constant           1 count (8 ns), LATENCY_COUNTS of rx_stamp
Stamp                      {epoch, held low count} x 8, the low count being (Gray-to-binary of the
                           synchronizer output - 1) modulo 16
Valid                      From edge k + 13 until the next delimiter is taken. The receive FIFO reads it
                           at the end of the frame, at least 64 RXC cycles later
Accuracy                   Within one count (8 ns) of the time_now value current at edge k
=========================  ==========================================================================

The subtraction uses whole counts because RXC and sys_clk differ by no more than a few hundred ppm, so one RXC
cycle equals 8 ns to within a few picoseconds. Because only one bit of the Gray code changes per count, a
sample taken while the count changes is either the old or the new value, never a mixture. Two ports whose
delimiters reach their IDDRX1F cells at the same instant therefore get stamps that differ by at most one count.
The clock network delay of the previous section (the same nominal value on every port) is not subtracted.

The stamp needs RXC to run without a pause from edge k to edge k + 12, that is, through the delimiter and the
first 12 bytes of the frame. A pause there can make the low count late or move the epoch load out of its window,
and the frame can then be stored with a wrong stamp. A pause that ends before edge k leaves the stamp right at
every phase, because the low count and the epoch are both sampled after edge k. A pause long enough to set the
hold (see "Clock monitor") discards the frame instead.

``time_epoch_delayed`` follows a set of the time base at the next count whose low four bits are 8, which is at most
16 cycles later. A delimiter taken in that time can get a wrong epoch. Sets are refused outside idle mode, where
``record_enable`` is low, and the port takes no frame until 32 cycles after the synchronized ``record_enable``
rises, so no stamp carries a stale epoch.

Receive FIFO
------------

Storage and capacity
~~~~~~~~~~~~~~~~~~~~

The receive FIFO is one block RAM buffer of RX_FIFO_WORDS 32-bit words, written on rx_clk and read on sys_clk.
Every frame takes three header words followed by its data words:

=====  =================================================================================
Word   Contents
=====  =================================================================================
0      Stamp [31:0]
1      Stamp [63:32]
2      Length in bits [13:0], FCS error in bit 14, truncated in bit 15, dropped count in [31:16]
3..    Frame bytes, byte 4i + j in bits [8j+7:8j] of data word i, unused bytes of the last word zero
=====  =================================================================================

A frame of n stored bytes therefore takes 3 + ceil(n / 4) words. At the default size the FIFO holds 5 frames of
1,522 bytes, or 107 frames of 64 bytes, so the descriptor storage grows with the number of frames and never
limits it.

Commit and drops
~~~~~~~~~~~~~~~~

The write side stages a frame behind the last committed frame while it arrives. Before each data word it checks
that the word fits behind the read side's pointer (synchronized to rx_clk), and from the first word that does
not fit it writes nothing more of that frame. When RX_DV falls and the frame is to be kept, the write side
writes the three header words and then commits the frame in one step, by advancing its committed pointer and a
Gray-coded count of committed frames. A frame that did not fit is dropped whole at that point and never becomes
visible. A runt is discarded the same way.

The pending drop count holds the frames of this port dropped since the previous committed frame, saturating at
65,535. It is written into the header of the next committed frame, which presents it as ``rx_frame_dropped``,
and it is then cleared. It is also cleared in the last cycle of the 32-cycle wait after the synchronized
``record_enable`` rises. A frame that was taken before ``record_enable`` fell therefore still carries the drops
before it, and drops at the end of one recording are never reported in the next.

Read side
~~~~~~~~~

The read side compares the synchronized count of committed frames with the frames it has started. Both counts
are kept modulo the power of two above RX_FIFO_WORDS / 19, the most frames the FIFO can hold, which is 128 at the
default size. For each committed frame the read side reads the three header words into the descriptor registers
and then reads the data words into a four-word output buffer in LUT RAM. Every word passes through one register
beside the block RAM first, because the RAM's 4.3 ns clock-to-output delay leaves no time to reach registers
further away. The descriptor (``rx_frame_valid``) is presented in the cycle in which the frame's first data word
enters the buffer, so once you see a descriptor, its data words are valid without gaps for as long as you take
them. You can take the descriptor and the data words in any order or in the same cycle. The next descriptor is
presented only after the previous one has been taken, and the data words of different
frames follow each other in frame order. The read side can deliver one data word per sys_clk cycle.

With the read side idle and 125 MHz clocks, a descriptor appears about 160 ns after RX_DV falls at the pins (at
most 8 RXC cycles and 14 sys_clk cycles).

Stop
~~~~

``rx_stopped`` tells the log datapath when a recording's last frame of this port has been presented. On rx_clk
the write side sets a stopped flag while the synchronized ``record_enable`` is low, the port takes no delimiter,
and no frame is in reception, writing its header or committing. The flag crosses to sys_clk through two
flip-flops and is delayed by two more cycles, so that the count of committed frames it follows has arrived
first. ``rx_stopped`` is high while that flag is set and the read side has started every committed frame and
presented its descriptor. The port completes a frame in reception first, so with a frame of 1,522 bytes
arriving it rises about 12.5 us after ``record_enable`` falls, and for a longer frame at most about 132 us after,
because a frame ends at the latest 16,383 bytes after its delimiter (see "Frame reception").

The flag falls as soon as the synchronized ``record_enable`` is high, 32 RXC cycles before a frame can be taken,
so a flag that sys_clk still sees high from before a short recording never belongs to a port that has taken a
frame. A receive clock loss sets the flag through the hold (see "Resets"), because the staging logic then holds
no frame, so a stop never waits for a port without a clock for longer than the hold takes to set.

Clock monitor
-------------

The port divides rx_clk by eight and passes the resulting square wave to sys_clk through two flip-flops. A
change of that level (a toggle edge) stands for four RXC cycles. On sys_clk the monitor does the following:

================================================  ======================================================
Condition                                         Action
================================================  ======================================================
125 consecutive sys_clk cycles without an edge    hold set: port_in_reset high, link_up low
Hold set, an edge arrives within 8 cycles          clean edge count + 1
Hold set, 8 or more cycles without an edge         clean edge count cleared
250th clean edge                                  hold cleared: port_in_reset low
================================================  ======================================================

``link_up`` is high while toggle edges keep arriving (less than 125 cycles apart), so it reports a present
clock even while the port is still held. ``port_in_reset`` is the hold. The hold is set between 0.99 and
1.04 us after the last RXC edge. It is cleared 1,000 to 1,010 RXC cycles after the first edge of the returned
clock, and the receive side takes frames three RXC cycles after that. A clock that stops and returns is seen
again only at the next toggle edge, so the monitor sees a gap of the pause plus four RXC cycles. A pause of up to
0.96 us therefore never sets the hold, while one of about 0.98 us does. An RXC slower than 62.5 MHz never
produces clean edges, so a PHY that links at 10 or 100 Mb/s shows ``link_up`` high with the port held. The
hold of one port has no effect on any other port.

After ``sys_rst`` the hold is set and ``link_up`` is low, so every port first waits for 1,000 clean RXC cycles.

Resets
------

The port has one sys_clk reset and two resets on rx_clk, all asserted asynchronously and released through
synchronizers.

==============  ====================================  ==========================================================
Reset           Asserted by                           Clears
==============  ====================================  ==========================================================
sys_rst         the system                            The whole sys_clk side: receive FIFO read side, event
                                                      outputs, transmit FIFO and MAC. It also sets the hold
rx_rst          sys_rst                               The committed state of the receive FIFO (committed pointer,
                                                      commit count, pending drop count), the clock divider, the
                                                      event crossings, the record_enable synchronizer and its
                                                      32-cycle wait, and the time stamp logic
rx_stage_rst    the hold (clock loss, or sys_rst)     The I/O cells, the MAC and the FIFO's staging logic, and it
                                                      sets the stopped flag
==============  ====================================  ==========================================================

A reset of the receive side alone (a clock loss) therefore discards only the frame that was being received or
whose header was still being written, and every committed frame stays readable. The read side keeps delivering
committed frames during the hold. Both sides of the receive FIFO restart together only on ``sys_rst``, which
clears every committed frame that was not yet read. While sys_rst is asserted ``rx_frame_valid``,
``rx_data_valid``, ``tx_frame_ready`` and ``tx_data_ready`` are low, TX_CTL is low, and every port accepts a
transfer in the first cycle after sys_rst falls.

Transmit path
-------------

Transmit FIFO
~~~~~~~~~~~~~

The transmit FIFO is a single-clock block RAM FIFO of TX_FIFO_WORDS words with one tag bit. ``tx_frame_ready`` is
high when the write side waits for a descriptor. It takes the descriptor and writes it as three header words
(due [31:0], due [63:32], length). ``tx_data_ready`` is then high while the FIFO has room, until the word with
``tx_data_last`` has been written. The port never takes a data word before its descriptor, so you must not hold
back the descriptor until a data word has been taken. A frame must fit in the FIFO as a whole (at most
8,180 bytes at the default size), or the port stops taking words for ever.

Start time
~~~~~~~~~~

A frame's first preamble nibble leaves the ODDRX1F at the sys_clk rising edge at which ``time_now`` first reaches
due - 64 (the preamble and delimiter take 64 ns, so the first byte after the delimiter starts at about ``due``). The
frame must be ready by then: all its words must be in the FIFO, and TX_CTL must have been low for eight cycles after
the previous frame. When the transmitter is idle, the earliest edge for the first nibble is the eighth sys_clk edge
after the edge at which the frame's last data word is taken. If the frame is not ready by its edge, it starts at the
first edge at which it is ready, and it is late. In terms of the value E that ``time_now`` takes at the edge of the
first preamble nibble, a frame is on time if (E - (due - 64)) modulo 2^64 is below 8, and late otherwise.

Times are compared modulo 2^64, so a replay can run while the time base passes 2^64. ``time_now`` has reached a
time t when (time_now - t) modulo 2^64 is below 2^63. The port therefore waits for a due time that lies up to
2^63 ns (about 292 years) ahead and sends a frame with any other due time at once, as a late frame. The compare
uses all 64 bits of the difference, because a recording can hold a gap of any length between two frames, so a
queued frame can be due any time ahead.

Frame and gap
~~~~~~~~~~~~~

The port sends seven bytes of 0x55, one byte of 0xD5 and then the frame bytes exactly as given, with no FCS of
its own, one byte per sys_clk cycle. It sends ``tx_frame_length`` bytes. If the word with ``tx_data_last`` comes
before that many bytes, the frame ends after the last byte of that word, and words after the length up to the
one with ``tx_data_last`` are discarded. TX_CTL stays low for at least eight cycles between two frames, and for
exactly eight when the second frame is already due.

Transmit I/O
~~~~~~~~~~~~

TXD[3:0] and TX_CTL leave through ODDRX1F cells on sys_clk: the rising-edge half carries bits [3:0] and TX_EN,
and the falling-edge half bits [7:4] and TX_EN again (TX_ER is never driven). TXC comes from an ODDRX1F on
txc_clk with D0 = 1 and D1 = 0, so it is txc_clk delayed like the data and leaves 2 ns (90 degrees) after the
data. The PHY is assumed to need 1.0 ns of setup and hold (RGMII v2.0 figures, no internal delay in the PHY),
which leaves about 1 ns on each side less the skew between the sys_clk and txc_clk networks and between the
output pins.

Events
------

The port reports events on ``port_events`` as one-cycle sys_clk pulses, and the register file counts them. The
bits are numbered by the EVENT constants of recorder_pkg. Every bit is registered and low while sys_rst is
asserted.

=======================  ===========================================================================
Bit                      Raised
=======================  ===========================================================================
EVENT_FRAMES (0)         The cycle after a descriptor is taken (rx_frame_valid and rx_frame_ready high)
EVENT_FCS_ERRORS (1)     Together with EVENT_FRAMES when the descriptor has the FCS error flag
EVENT_RUNTS (2)          A few cycles after a taken frame shorter than 64 bytes ends
EVENT_DROPS (3)          A few cycles after a frame that did not fit in the receive FIFO ends
EVENT_SENT (4)           After the last byte of a sent frame
EVENT_LATE (5)           At the start of a frame that starts late
=======================  ===========================================================================

Runts and drops happen on rx_clk and reach sys_clk through toggle crossings (``pulse_sync``). Frames that
follow the standard preamble and gap keep every bit at least 16 sys_clk cycles apart: a descriptor takes at least
19 reads, a runt with its preamble and gap takes 21 RXC cycles, and a sent frame at least 16 cycles of preamble
and gap. A PHY that sends runts closer than that can raise EVENT_RUNTS sooner, and two runts that end within
about three sys_clk cycles of each other raise it only once.

Time base
---------

``time_base`` keeps a 64-bit nanosecond count in sys_clk that adds 8 in every cycle, so bits [2:0] are always
zero.

==================  ===========================================================================================
Signal              Behaviour
==================  ===========================================================================================
time_now            The count, registered
time_gray           Gray code of time_now[6:3] (4 bits), registered from the same next value, so it always
                    equals the Gray code of the time_now[6:3] of the same cycle
time_epoch_delayed  (time_now - 64)[63:7] (57 bits), the epoch of the count eight counts earlier. It is
                    loaded with the new epoch when the low four bits of the count become 8 and changes at no
                    other time. It is all ones after sys_rst, and after a set it is right from the next count
                    whose low four bits are 8
set_valid           With set_enable high, loads {set_value[63:3], 000} at the clock edge; the count then
                    goes on from there
set_refused         High for one cycle, the cycle after set_valid, when set_valid came with set_enable low
pps_time            The count at the last rising PPS edge
==================  ===========================================================================================

A set changes several Gray bits at once, and ``time_epoch_delayed`` needs up to 16 cycles to follow it, so a port
that takes a delimiter in that time can record a wrong stamp. That is why sets are refused outside idle mode.

The PPS input passes through two flip-flops and a filter that accepts a new level only after three consecutive
synchronized samples agree. A pulse or gap shorter than 16 ns is always ignored, and one longer than 24 ns is
always seen. On a rising filtered edge ``pps_time`` is loaded with the count minus 32 ns, which is the count
that was current when the PPS edge reached the first synchronizer flip-flop, or one count more if that flip-flop
resolved late.

Clock crossings
---------------

=================================  =============  =============  ======================================================
Signal                             From           To             Method
=================================  =============  =============  ======================================================
time_gray                          sys_clk        rx_clk         Gray code, two flip-flops
time_epoch_delayed                 sys_clk        rx_clk         Loaded once per stamp while stable, at an edge chosen
                                                                 from the stamp's synchronized low count
record_enable                      sys_clk        rx_clk         Two flip-flops
Committed frame count              rx_clk         sys_clk        Gray code, two flip-flops
Stopped flag                       rx_clk         sys_clk        Two flip-flops, level, read two cycles after the count
Read pointer                       sys_clk        rx_clk         Gray code, two flip-flops
Frame words                        rx_clk         sys_clk        Dual-clock block RAM, read only after the commit count
Runt and drop events               rx_clk         sys_clk        Toggle and two flip-flops (pulse_sync)
Clock activity                     rx_clk         sys_clk        Divided toggle, two flip-flops
Hold, sys_rst                      sys_clk        rx_clk         Asynchronous assertion, synchronized release
=================================  =============  =============  ======================================================

Each Gray-coded value changes by at most one step per source clock cycle: the read pointer advances by one word
per read, and the committed frame count by one per commit, so the destination always sees a valid value.

Self-check
----------

``make port-check`` builds a Verilator testbench (``tb/port/port_selfcheck_tb.sv``) with a drifting RXC and a
byte-level PHY model. It checks every frame's bytes, flags and stamp, and counts the event pulses as the register
file does, with a check that no bit is raised twice within 16 cycles. Its steps are the time base set and PPS
capture, normal, errored, runt, oversize and disabled frames, the 32-cycle wait after ``record_enable`` rises,
FIFO-full drops with large frames and with 120 frames of 64 bytes, a fall of ``record_enable`` in mid-frame with
drops pending (the frame must carry them, and ``rx_stopped`` must wait for its descriptor), a clock loss in mid-frame
with committed frames waiting, line rate with 12-byte gaps, stamps at all 16 low counts across a carry into time_now bit 40, RXC pauses
ahead of a delimiter, a reset in mid-traffic, and transmit timing, gaps and late frames. The pause step delays one
RXC edge by 40, 100, 250, 500, 750 or 960 ns, lets the clock restart at each of the 16 low counts, and puts the
delimiter after a two-byte preamble at restart edges 0 to 8 (864 frames). It checks every stamp against time_now
at the sampling edge and that the hold is never set. It is a quick check for the designer, and the unit
tests are separate.

The other targets are:

==================  =============================================================================================
Target              Runs
==================  =============================================================================================
make port-lint      Verilator lint of capture_port and time_base
make port-synth     Synthesis of one port with the image flow's options, cell counts
make port-area      Synthesis with the hierarchy kept, LUT positions and flip-flops per module
make ooc-port       Place and route of the timing harness (``flow/ooc/port``) on the port 0 balls, seeds
                    PORT_OOC_SEEDS (1 and 2 unless set)
==================  =============================================================================================
