Clocks and resets
=================

The recorder runs on one 25 MHz oscillator, three PLLs, the four PHYs' receive clocks and the bridge's CLKOUT. Every
clock domain has its own active-high reset, asserted asynchronously and released through a two-flip-flop synchronizer in
that domain. No clock is divided in logic. The divided toggles of the clock monitors are data, not clocks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 22 34

   * - Clock
     - Frequency
     - Phase
     - Source
     - Drives
   * - ref_clk
     - 25 MHz
     -
     - oscillator on LLC_GPLL0T_IN (ball AD1, bank 6)
     - PLL A directly, PLLs B and C through the primary clock network
   * - sys_clk
     - 125 MHz
     - 0°
     - PLL A CLKOP
     - RGMII transmit, time base, movers, manager, SDRAM controllers, bridge register side
   * - sdram_clk
     - 125 MHz
     - 168.75° (3.75 ns)
     - PLL A CLKOS
     - both SDRAM CLK pins through ODDRX1F
   * - txc_clk
     - 125 MHz
     - 90° (2.0 ns)
     - PLL A CLKOS2
     - the four RGMII TXC pins through ODDRX1F
   * - ecc_clk
     - 90 MHz
     -
     - PLL B CLKOP
     - encoders, decoders
   * - onfi_clk
     - 100 MHz
     - 0°
     - PLL C CLKOP
     - ONFI controllers, DQ, CLE, ALE, CE#, the rising edge of WE# and RE#
   * - onfi_strobe_clk
     - 100 MHz
     - 306° (8.5 ns)
     - PLL C CLKOS
     - the falling edge of WE# and RE#
   * - onfi_capture_clk
     - 100 MHz
     - 180° (5.0 ns)
     - PLL C CLKOS2
     - read data capture registers in the I/O cells
   * - rx_clk[0..3]
     - 125 MHz
     - each PHY's own
     - RXC on PCLKT7_0 (P6), PCLKT7_1 (N6), GR_PCLK7_0 (L7), GR_PCLK7_1 (N3)
     - MAC receive, receive FIFO write side
   * - usb_clk
     - 60 MHz
     - the bridge's own
     - bridge CLKOUT on a bank 4 pin, through general routing
     - bridge FIFO interface

The phases are derived in the budgets chapter (ONFI, SDRAM and RGMII interface timing).

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Input divider
     - PFD
     - Feedback divider
     - VCO
     - Outputs (divider, phase)
   * - A
     - 1
     - 25 MHz
     - 5 (from CLKOP)
     - 500 MHz
     - CLKOP 4, 0°; CLKOS 4, 168.75° (15 steps); CLKOS2 4, 90° (8 steps)
   * - B
     - 5
     - 5 MHz
     - 18 (from CLKOP)
     - 720 MHz
     - CLKOP 8, 0°
   * - C
     - 1
     - 25 MHz
     - 4 (from CLKOP)
     - 500 MHz
     - CLKOP 5, 0°; CLKOS 5, 306° (34 steps); CLKOS2 5, 180° (20 steps)

A phase is set in steps of one eighth of the VCO period, 0.25 ns at 500 MHz, and the steps above count from 0°. The
fourth PLL of the device is unused.

The outputs of one PLL are synchronous to each other, and paths between them are timed at their programmed phases. Paths
between PLL A, PLL B and PLL C are treated as asynchronous, although all three lock to ref_clk. rx_clk[n] and usb_clk
are asynchronous to everything.

Crossings
---------

Every signal that passes between two clocks is in this table. The bound is the routed-delay limit that the named check
applies. A Gray pointer's bits stay within one period of each other when every bit's path is shorter than the period of
the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 15 15 22 28 20

   * - From
     - To
     - Signals
     - Method
     - Bound (check)
   * - rx_clk[n]
     - sys_clk
     - frames with stamp and status
     - receive FIFO in dual-clock block RAM, Gray pointers, commit at frame end
     - 8 ns (CDC-ROUTED)
   * - sys_clk
     - rx_clk[n]
     - time base bits [6:3]
     - Gray-coded count, two flip-flops, fixed latency corrected
     - sampling spread 4 ns (SKEW-ROUTED)
   * - sys_clk
     - rx_clk[n]
     - time base bits [63:7] of the count 64 ns earlier (``time_epoch_delayed``)
     - taken once per stamp while stable, 4 or 12 RXC cycles after the start frame delimiter by the held low count
     - route 8 ns (SKEW-ROUTED)
   * - rx_clk[n]
     - sys_clk
     - clock activity
     - toggle divided by 8, two flip-flops, counted in sys_clk
     - 8 ns (CDC-ROUTED)
   * - sys_clk
     - ecc_clk
     - page data to encoders
     - dual-clock FIFO
     - 8 ns (CDC-ROUTED)
   * - ecc_clk
     - onfi_clk
     - encoded sectors
     - dual-clock page buffer
     - 10 ns (CDC-ROUTED)
   * - onfi_clk
     - ecc_clk
     - read sectors to decoders
     - dual-clock page buffer
     - 10 ns (CDC-ROUTED)
   * - ecc_clk
     - sys_clk
     - corrected sectors and flags
     - dual-clock FIFO
     - 8 ns (CDC-ROUTED)
   * - sys_clk, onfi_clk
     - onfi_clk, sys_clk
     - operation descriptors, completions
     - small dual-clock FIFOs
     - 8 ns (CDC-ROUTED)
   * - sys_clk, usb_clk
     - usb_clk, sys_clk
     - register requests, responses, offload data
     - dual-clock FIFOs
     - 8 ns (CDC-ROUTED)
   * - usb_clk
     - sys_clk
     - clock activity
     - toggle divided by 8, two flip-flops, counted in sys_clk
     - 8 ns (CDC-ROUTED)
   * - pins
     - sys_clk
     - power_fail_n, pps
     - two flip-flops and a glitch filter
     -
   * - pins
     - sys_clk
     - phy_mdio input
     - two flip-flops
     -
   * - pins
     - onfi_clk
     - onfi_rb_n[7:0]
     - two flip-flops
     -
   * - onfi_clk
     - onfi_strobe_clk
     - WE# and RE# fall control, reset release
     - synchronous, 8.5 ns setup and −1.5 ns hold relation
     - 8.1 ns maximum (ONFI-PHASE-ROUTED)
   * - onfi_capture_clk
     - onfi_clk
     - read data
     - synchronous, 5.0 ns setup and −5.0 ns hold relation
     - 4.6 ns maximum (ONFI-PHASE-ROUTED)
   * - any domain
     - any domain
     - reset requests
     - asynchronous assertion, release through two flip-flops of the receiving clock
     - (CDC-ROUTED)

nextpnr times each clock on its own. The paths in this table are bounded only by the checks named in it, which read the
routed delays (see the test plan).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Domain
     - Reset requested by
     - Registers covered
   * - sys_clk
     - PLL A not locked
     - everything on sys_clk
   * - rx_clk[n]
     - receive clock monitor n, PLL A not locked
     - MAC receive of port n, write side of its receive FIFO
   * - ecc_clk
     - PLL B not locked
     - encoders, decoders
   * - onfi_clk
     - PLL C not locked
     - ONFI controllers, the onfi_strobe_clk registers (through the synchronous crossing)
   * - usb_clk
     - bridge clock monitor, PLL A not locked
     - bridge FIFO interface

The onfi_capture_clk registers hold data only and have no reset. The testbench can drive each domain's reset request on
its own.

Each unit takes its domain reset through a copy of its own (``reset_copy``), one register that asserts with the domain
reset and releases one cycle after it. Every unit of a domain therefore still leaves reset in the same cycle, and no
reset net spans the die from one driver: with a single sys_clk reset driving 17,478 flip-flops, the routing around
its driver could not be resolved. Synthesis keeps every copy and every synchronizer as a cell of its own.

No port accepts a transfer while the logic behind it is in reset, so every ready and valid output of that logic is low.
The first transfer offered after the reset ends is accepted normally, in the first cycle if there is room or data. While
its domain is in reset, a pin holds its idle level: SDRAM CS# high, RGMII TX_CTL low, onfi_wp_n low, and the bridge's
RD#, WR#, OE# and SIWU# high with its data bus not driven. An ONFI bus cycle in progress at a reset runs in full, and
the bus is parked (CE#, WE# and RE# high, DQ released) at most 130 ns after the reset asserts (see the ONFI chapter).

Dual-clock FIFOs
^^^^^^^^^^^^^^^^

A dual-clock FIFO restarts only when both sides enter reset before either side leaves it. The generic FIFOs do this by
ORing the two sides' reset requests asynchronously and releasing each side through its own synchronizer. Both sides
therefore enter reset at once, and each leaves two or three of its own clock cycles after the last request ends. A side
whose clock has stopped stays in reset until its clock returns. The logic on either side treats a restart as the end of
every transfer through the FIFO. It drops the unit in flight, whether a sector, a page or an operation, and starts the
next one cleanly.

The receive FIFO differs on its write side (DR-1). A reset of rx_clk[n] alone does not restart it. The write side drops
the frame it has not committed and starts again at the committed pointer, which sys_clk holds unchanged during the
reset. Every committed frame stays readable, and the port mover takes only whole frames. A reset of the read side
restarts the FIFO on both sides as above.

Reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Domain
     - During the reset
     - After the reset ends
   * - rx_clk[n]
     - Port n drops the frame it is receiving. Its committed frames are logged as usual. The other ports, the log and
       replay are not affected.
     - A frame whose preamble starts in the first rx_clk cycle is received, stamped and committed.
   * - sys_clk
     - Every FIFO on sys_clk restarts on both sides. The time base, the manager's state and the ring are lost. The
       SDRAMs are deselected and not refreshed. The controllers, encoders and decoders drop their work in flight, and
       each ONFI controller sends RESET (FFh).
     - The recorder is in idle mode with the time base at zero. The manager runs the power-up scan, which rebuilds the
       interrupted recording from its page headers. A PPS edge in the first cycle is captured, and the first register
       request is answered.
   * - ecc_clk
     - Every sector in an encoder or decoder is dropped. The FIFOs and page buffers to sys_clk and onfi_clk restart.
       Every ONFI controller abandons its operation and sends RESET (FFh).
     - A sector offered in the first cycle is taken. The manager reissues every unacknowledged page to fresh pages,
       erases again a block whose erase was cut short, and reissues every outstanding read.
   * - onfi_clk
     - Every controller stops, and the pins go idle with WP# asserted. The FIFOs and page buffers to sys_clk and ecc_clk
       restart.
     - Each controller sends RESET (FFh), waits for R/B#, and sets timing mode 5 again before it executes a descriptor.
       A descriptor written in the first cycle is accepted. The manager recovers as after an ecc_clk reset.
   * - usb_clk
     - The bridge stops reading and writing the host FIFO. Its FIFOs to sys_clk restart, so a register request or an
       offload block in flight is lost. Recording and replay go on.
     - A byte that the host offers in the first usb_clk cycle is read. The host repeats a lost request and restarts an
       offload from the position it asks for.

Completions carry the global page number and an attempt number, and the manager ignores a completion of an earlier
attempt. Which pages are reissued, and in what order, is specified in the chapter Log protocol.

Clock monitors
^^^^^^^^^^^^^^

Each receive clock has a monitor in sys_clk. A toggle flip-flop in rx_clk[n] divides RXC by 8. It is outside the port's
reset and starts from its configuration value, so the monitor sees the clock return while the port is held. The toggle
passes two flip-flops, and sys_clk counts the cycles between its edges, nominally 8. The bridge clock has a monitor of
the same kind, whose edges come every 16.7 sys_clk cycles.

.. list-table::
   :header-rows: 1

   * - Rule
     - Receive clock (125 MHz)
     - Bridge clock (60 MHz)
   * - Clock stopped, reset asserted
     - no toggle edge for 125 sys_clk cycles (1 µs)
     - no toggle edge for 125 sys_clk cycles (1 µs)
   * - Clean interval between toggle edges
     - 6 to 10 sys_clk cycles
     - 14 to 19 sys_clk cycles
   * - Reset released
     - after 125 clean intervals in a row (1,000 RXC cycles)
     - after 125 clean intervals in a row (1,000 CLKOUT cycles)

A PHY that links at 100 or 10 Mb/s gives a 25 or 2.5 MHz RXC, which is never clean, so its port stays in reset. The
bridge clock runs only while a host has the bridge in synchronous FIFO mode, so the usb_clk domain is held in reset
whenever the host has it off.

Power-on sequence
-----------------

1. Configuration ends with every reset synchronizer in its asserted state, so every domain starts in reset.
2. ref_clk runs and the PLLs lock. Each lock output releases the domains of its PLL: sys_clk after PLL A, ecc_clk after
   PLL B, onfi_clk after PLL C. A lock that drops later asserts those resets again.
3. With sys_clk running, the monitors count RXC and CLKOUT. Each rx_clk[n] and the usb_clk domain leave reset after
   1,000 clean cycles of their clock.
4. The SDRAM controllers initialize their SDRAMs and hold their request ports not ready until the mode register is set.
5. Each ONFI controller sends RESET (FFh) to its target, waits for R/B#, and sets timing mode 5 with SET FEATURES. It
   uses timing mode 0 cycles until then.
6. The manager reads the index blocks, rebuilds any recording without a closing index from its page headers, and enters
   idle mode.
