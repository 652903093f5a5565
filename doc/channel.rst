Flash channel and decoder pool
==============================

A flash channel (``flash_channel``, eight in the image) moves pages between its ring slots in the SDRAM and its ONFI
target. It contains the channel mover on sys_clk, the encoder and the decoder side on ecc_clk, and the ONFI controller
on onfi_clk (chapter "ONFI controller"), joined by dual-clock FIFOs. The four BCH decoders sit outside the channels in
the decoder pool (``decoder_pool``, ecc_clk), where channels 2k and 2k + 1 share decoder k. Formats, the manager's
types and the ring port are those of the interface specification.

============================  ==========  ============================================================================
Part                          Clock       Job
============================  ==========  ============================================================================
``channel_mover``             sys_clk     commands, LUN occupancy, ring bursts, completions, counters
``ring_page_reader``          sys_clk     reads a page from its slot for a program, or builds a closing index page
``ring_page_writer``          sys_clk     writes a corrected page into its slot and completes the read
``encode_path``               ecc_clk     splits page words into bytes for the BCH encoder
``decode_path``               ecc_clk     offers codewords to the pool, takes corrected sectors back
``onfi_controller``           onfi_clk    command sequences, LUN interleave, page buffers to and from the pins
``decoder_pool``              ecc_clk     four decoders shared by channel pairs
============================  ==========  ============================================================================

Commands
--------

The manager offers one ``channel_command_t`` at a time. ``command_ready`` is high when all of these hold:

* the channel is up and its reset notice is not in this cycle (see Resets),
* the descriptor FIFO has room,
* no command was taken in the cycle before,
* the LUN of ``command.row`` has no RESET LUN in flight, and for every op but ``OP_RESET_LUN`` it is free,
* for ``OP_PROGRAM``, ``OP_PROGRAM_PAIR`` and ``OP_PROGRAM_INDEX``, the page reader has finished the previous
  program's pages.

``command_ready`` depends on ``command.row.lun`` and ``command.op``, and no other command field. A LUN is held from
the cycle after its command is taken until the controller frees it: at the last report of a program, an erase or a
status request, and for a read when its page has left the target, which is before the page reaches the ring. At most
one operation runs on a LUN, and up to four run on the channel.

``OP_RESET_LUN`` is taken whenever the channel is up, also while its LUN is busy, so that the manager can abort a
running erase at power fail. It holds the LUN a second time, and the LUN takes no other command until the reset
completes. That completion frees the LUN from the aborted operation as well. The aborted operation completes only if
the controller reported it before it sent FAh, and otherwise it never completes. A read whose page left the target
before FAh still completes once its page is in the ring, which can be after the RESET LUN completion. The chapter
ONFI controller gives the bus sequence and the cases.

The mover writes the descriptor into the descriptor table, and its op and LUN reach the ONFI controller through the
descriptor FIFO. Descriptors start in the order in which they are taken, each as soon as its LUN is idle in the controller and, for a program, its first codeword is buffered. A
RESET LUN starts without waiting for its LUN.

Program path
------------

For a program, the page reader streams the ring slot unchanged, header included, because the log writer has already
written the page header and its CRC into bytes 0..63 of the slot. It reads the 64 bursts of the slot (burst addresses
slot × 64 to slot × 64 + 63) and writes every word into the page data FIFO. A two-plane program streams page g from
``slot`` and then page g + 8 from ``slot_pair``.

For ``OP_PROGRAM_INDEX`` the reader reads nothing from the ring. It builds the header of the closing index page from
``page_number``, ``recording`` and ``index_records`` of the command as the interface specification gives it (magic
0x52445353, version 1, flags 0x0002, first record 0xFFFF, used bytes 64, ``index_records`` in bytes 24..27 and zero
elsewhere), ends it with the CRC-32 over bytes 0..59 in bytes 60..63, and then writes a zero data area. It computes the
CRC one bit per cycle, so the header takes about 520 sys_clk cycles (4.2 µs at 125 MHz), which a page written once per
recording can afford.

The reader makes a ring request only while the page data FIFO has room for every word still due, the new burst
included, plus three bursts, because the room is judged from figures up to four cycles old. It therefore takes read
data without stalling the ring port. The encoder side splits each word into bytes, byte 0 first, and the BCH encoder
appends 42 parity bytes to every 1,024 data bytes. The codewords go into the program page buffer, and the controller
programs 16 of them (17,056 bytes) per page.

Read path
---------

The controller writes nine bytes of page information (page number, row, attempt and slot) and then the 17,056 bytes
of the page into the read page buffer. The decoder side offers a codeword to the pool only when all 1,066 of its bytes
are in the buffer, and it keeps ``decode_in_valid`` high until the last byte is taken, so a decoder never waits for a
channel inside a codeword. At most four codewords of one channel are in a decoder at once.

The decoder side takes every corrected byte at once. Its ``decode_out_ready`` is a register that is high whenever the
corrected data FIFO has room for three words, which holds in steady state, because the mover empties it faster than
a decoder fills it. It packs four bytes into a word, byte 0 in bits [7:0]. The corrected data FIFO carries one
stream of three kinds of word, told apart by bits [33:32]:

* the nine bytes of page information, one per word in bits [31:24], in front of the first sector of a page,
* the 256 words of each sector,
* after them the state of the sector, with its uncorrectable flag and error count.

A sector that a restart cut short leaves only its state, and the mover then gives up the page. The page information
bytes keep their place in decoder order by passing the decoder side's record FIFO (16 entries of 10 bits) beside one
record per codeword, so the page information needs no wide storage on the ecc_clk side.

The page writer takes the information words into a register before the page starts. It writes each sector as four
bursts to slot × 64 + 4 × sector + b, b = 0..3, and requests a burst only when its 64 words are in the corrected data
FIFO. It then takes the state of the sector. After the 16th sector it completes the read once ``ring_write_done`` has
arrived for every burst of the page. An uncorrectable sector is written as the decoder passed it on, and its bit is
set in the completion.

Completions
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 20 18

   * - ``op``
     - ``page_number``
     - ``row``
     - ``failed``
     - ``uncorrectable``, ``corrected``
   * - ``OP_PROGRAM``, ``OP_PROGRAM_INDEX``
     - ``page_number``
     - command row
     - SR[0]
     - 0, 0
   * - ``OP_PROGRAM_PAIR``
     - ``page_number``, then ``page_number`` + 8
     - command row, then the same row with block + 1
     - FAIL of plane 0, then of plane 1
     - 0, 0
   * - ``OP_ERASE_PAIR``
     - ``page_number``
     - command row
     - FAIL of either plane
     - 0, 0
   * - ``OP_READ``
     - ``page_number``
     - command row
     - 0
     - one bit per sector, corrected bits of the page
   * - ``OP_READ_STATUS``
     - ``page_number``
     - command row
     - SR[0]
     - 0, 0
   * - ``OP_RESET_LUN``
     - ``page_number``
     - command row
     - 0
     - 0, 0

Every completion carries the command's attempt. A two-plane program gives two completions, plane 0 first, in
consecutive transfers unless a read completion comes between them. Program, erase, status and RESET LUN completions
come in the order in which the operations end on the bus. A read completes when its page is in the ring, so it can
come after operations that ended later on the bus. When a read completion and a controller completion are ready in one
cycle, the controller's goes first.

The counters count completions that the manager has taken, at most three sys_clk cycles later. They wrap and are
cleared only by a sys_clk reset.

=========================  ====================================================================
Counter                    Counts
=========================  ====================================================================
``programs``               program completions without ``failed``, one per page, index pages included
``fails``                  program and erase completions with ``failed``
``erases``                 erase completions without ``failed``
``reads``                  read completions
``uncorrectable_sectors``  bits set in ``uncorrectable``
``corrected_bits``         the ``corrected`` fields
=========================  ====================================================================

Crossings
---------

================================  ============  ==============  ==========  ====================================
FIFO                              From, to      Words           Memory      Restarted by a reset of
================================  ============  ==============  ==========  ====================================
Descriptor FIFO                   sys, onfi     5 bits × 8      LUT RAM     sys_clk, ecc_clk, onfi_clk
Report FIFO                       onfi, sys     7 bits × 8      LUT RAM     sys_clk, onfi_clk
Page data FIFO                    sys, ecc      32 bits × 512   block RAM   sys_clk, ecc_clk, onfi_clk
Program page buffer               ecc, onfi     8 bits × 2,048  block RAM   sys_clk, ecc_clk, onfi_clk
Read page buffer                  onfi, ecc     9 bits × 2,048  block RAM   sys_clk, ecc_clk, onfi_clk
Corrected data FIFO               ecc, sys      34 bits × 512   block RAM   sys_clk, ecc_clk
================================  ============  ==============  ==========  ====================================

All of them are the generic ``async_fifo``. A reset that a FIFO does not see reaches the logic on its far side
through that side's own reset: the encoder and the controller are reset by any of the three domains, and the decoder
side by ecc_clk alone, because it serves the decoder pool.

The descriptor FIFO carries the op and LUN of each command, and the report FIFO the LUN, the kind of entry, a flag for
the plane 1 page of a pair and the FAIL bit. The rest of each descriptor is kept in two tables of eight entries, one
per LUN and one per LUN for RESET LUN, which the mover writes with each command. The descriptor table (72 bits) is
read by the controller on onfi_clk, and the report table (60 bits, without the slot) by the mover for its
completions. Each takes two block RAMs, because it is given the depth of a block RAM to keep it out of LUT RAM. The
tables need no reset. An entry is read only for a token or a report that follows its write, and it is written again
only when its LUN is free of that kind of operation and no report of it can still come.

The sizes follow from the rates. The bus takes 50 MB/s. A ring request waits at most 11 grants of its SDRAM, about 6.2
µs, in which the bus takes about 310 bytes, so the reader keeps up to five bursts in flight, which the page data FIFO
of 512 words holds beside the margin of three bursts. The page data FIFO and the program page buffer together hold
about 4 KB, 80 µs of bus time, and a program starts with one codeword buffered and the next one on its way. The read
page buffer holds one whole codeword waiting for its turn at the decoder while the next one fills. A decoder takes a
codeword in 1,427 ecc_clk cycles (15.9 µs) when every sector is in error, and the bus fills one in 21.3 µs, so the bus
goes on for up to 973 bytes, 19.5 µs, while the other channel of the pair holds the decoder. The corrected data FIFO
holds two sectors, one being written to the ring and one arriving.

Resets
------

The channel is down while any sys_clk side of its FIFOs is in reset, and ``command_ready`` is low then. It comes up
when every side is out of reset and the reports from before the reset have been taken from the report FIFO, so that
no old report can free the LUN of a new command. When the channel comes up after a reset of ecc_clk or onfi_clk,
``channel_reset`` is high for one sys_clk cycle, and ``command_ready`` can rise in the next cycle. It does not pulse
when the channel comes up after a sys_clk reset, including power-up, because the manager was reset as well.

=================  ==============================================================================================
Reset alone        Effect on the channel
=================  ==============================================================================================
ecc_clk            The encoder, the decoder side and the controller drop their work. The page reader gives up
                   its page and takes the words still due for its ring requests. The page writer completes a
                   burst it has started with filler words and gives up the page. The controller sends RESET
                   (FFh). Completions already in the report FIFO are delivered.
onfi_clk           The controller and the encoder drop their work, and the controller sends RESET (FFh). The
                   page reader gives up its page as above. A read page whose codewords have all left the read
                   page buffer is still written to its slot and completed. A codeword cut short in the decoder
                   side is completed with zero bytes and dropped with the rest of its page.
sys_clk            The mover's state is lost, and the encoder and the controller drop their work. The controller
                   sends RESET (FFh). The decoder side discards sectors until the first sector of a page.
=================  ==============================================================================================

At each of the three resets a bus cycle in progress on the ONFI pins is finished and the bus is then parked, as the
chapter ONFI controller describes under Resets. A page that is given up is not completed, and the manager reissues
it. Part of a read page can have been written to
its slot before it was given up. Any of the three resets cuts a running program, erase or read short on the flash.

Decoder pool
------------

Decoder k serves channels 2k and 2k + 1, and its tag is the channel within the pair. When the decoder is free of an
input codeword, it takes the next codeword from the channel whose ``decode_in_valid`` is high. When both are, it takes
the channel that did not send the previous codeword. A grant costs one ecc_clk cycle, and the decoder then takes the
1,066 bytes as fast as it accepts them. Corrected bytes go to the channel named by the tag, with that channel's
``decode_out_ready``, and each channel gets its sectors in the order it sent them. ``decode_out_uncorrectable`` and
``decode_out_error_count`` are valid with ``decode_out_last``. An ecc_clk reset empties every decoder.

Parameters
----------

=========================  ==========  =========================================================================
Parameter                  Default     Meaning
=========================  ==========  =========================================================================
``CHANNEL``                0           channel number, on which the logic does not depend
``PAGE_SECTORS``           16          sectors per page, reduced to shorten simulations
``POLL_INTERVAL``          100         passed to the ONFI controller
``PROGRAM_START_BYTES``    1,066       passed to the ONFI controller
``PLANE1_PROGRAM``         80h         passed to the ONFI controller
=========================  ==========  =========================================================================

With ``PAGE_SECTORS`` below 16 a page is that many sectors of its slot, the header included, and the completion mask
uses that many bits.

Self-check
----------

``make flash-check`` builds one channel with its decoder, an ONFI target model (four LUNs, two planes, mode 0 and
mode 5 timing checks, bad blocks and injected bit errors) and a ring model with random stalls, and runs it with two
sectors per page. The target model pulls R/B# low as late as tWB allows, and it checks the command sequences: every
command and data cycle must follow the whole address of the command before it, 30h must follow 00h and five address
cycles, and the first seven bus cycles after power-up must be FFh, EFh, address 01h and the four parameters 05h, 00h,
00h, 00h. ``make flash-check-full`` runs the same at full size and adds the throughput cases of the chapter ONFI
controller, during whose reads a generator on the other channel of the decoder sends codewords with up to 24 errors
and checks every corrected sector it gets back.

The self-check covers erase, program, two-plane program, the closing index page (flash contents and its read-back),
read with corrected and uncorrectable sectors, status, a failed erase, a program that fails on plane 1, a reset
of each clock domain alone during traffic, and RESET LUN. RESET LUN is sent to an idle LUN, during an erase, during a
two-plane program and during the tR of a read. Each must be taken within 100 ns and send its row bytes. On a busy LUN the target model
must see the running operation aborted, the reset must complete within 15 µs of being taken, and the aborted operation
must not complete. The LUN is then used again, with an erase and a program after the aborted erase, a program and a
read after the aborted program, and the same read after the aborted one. The self-check also counts controller steps that end in their first cycle and reads
and writes of one address in one cycle of the RAM of any single-clock FIFO in the channel, which must both stay zero.
The self-check also resets one domain at a time at every phase of a strobe, 104 resets in all, as the chapter ONFI
controller describes under Resets. Its target model fails a WE# or RE# pulse shorter than the minimum, CE# rising
while a strobe is low or within tCH of WE# rising, and DQ released or changed within tDH, and the self-check requires
the bus to be parked 130 ns after the start of each reset that lasts 400 ns.
``make flash-check-plant`` runs it with a wrong byte in the reference pages and requires it to fail. It is a
development check. The unit tests are written separately from this chapter and the chapter ONFI controller.

==========================  =====================  ==============
Run                         Result                 Simulated time
==========================  =====================  ==============
``make flash-check``        253 passed, 0 failed   3.1 ms
``make flash-check-full``   321 passed, 0 failed   20.0 ms
==========================  =====================  ==============
