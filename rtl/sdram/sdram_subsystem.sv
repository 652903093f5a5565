// SDRAM subsystem

module sdram_subsystem #(
  parameter int INIT_WAIT_CYCLES         = 25000,
  parameter int REFRESH_INTERVAL         = 1800,
  parameter int READ_CAPTURE_HALF_CYCLES = 8,
  parameter bit USE_IO_PRIMITIVES        = 1'b1,
  parameter int REQUESTERS               = recorder_pkg::REQUESTERS
) (
  input  logic                        sys_clk,
  input  logic                        sys_rst,
  input  logic                        sdram_clk,

  // Ring ports
  input  logic [REQUESTERS-1:0]       ring_request_valid,
  output logic [REQUESTERS-1:0]       ring_request_ready,
  input  logic [REQUESTERS-1:0]       ring_request_write,
  input  logic [REQUESTERS-1:0][17:0] ring_request_burst,
  input  logic [REQUESTERS-1:0]       ring_write_valid,
  output logic [REQUESTERS-1:0]       ring_write_ready,
  input  logic [REQUESTERS-1:0][31:0] ring_write_data,
  output logic [REQUESTERS-1:0]       ring_write_done,
  output logic [REQUESTERS-1:0]       ring_read_valid,
  input  logic [REQUESTERS-1:0]       ring_read_ready,
  output logic [REQUESTERS-1:0][31:0] ring_read_data,
  output logic [REQUESTERS-1:0]       ring_read_last,

  // Status, index 0 for SDRAM A and 1 for SDRAM B
  output logic                        init_done,
  output logic [1:0][31:0]            busy_cycles,
  output logic [1:0][31:0]            data_cycles,

  // SDRAM A
  output logic                        sdram_a_clk,
  output logic                        sdram_a_cke,
  output logic                        sdram_a_cs_n,
  output logic                        sdram_a_ras_n,
  output logic                        sdram_a_cas_n,
  output logic                        sdram_a_we_n,
  output logic [1:0]                  sdram_a_ba,
  output logic [11:0]                 sdram_a_addr,
  output logic [3:0]                  sdram_a_dqm,
  inout  wire  [31:0]                 sdram_a_dq,

  // SDRAM B
  output logic                        sdram_b_clk,
  output logic                        sdram_b_cke,
  output logic                        sdram_b_cs_n,
  output logic                        sdram_b_ras_n,
  output logic                        sdram_b_cas_n,
  output logic                        sdram_b_we_n,
  output logic [1:0]                  sdram_b_ba,
  output logic [11:0]                 sdram_b_addr,
  output logic [3:0]                  sdram_b_dqm,
  inout  wire  [31:0]                 sdram_b_dq
);

  localparam int LW = $clog2(REQUESTERS);

  // The log writer writes and the log reader reads one word per cycle, so each keeps two bursts per device in
  // the buffers of its own direction. Every other port keeps one burst per device in each direction.
  localparam logic [REQUESTERS-1:0] FULL_RATE_WRITE = (REQUESTERS)'(1) << recorder_pkg::REQUESTER_WRITER;
  localparam logic [REQUESTERS-1:0] FULL_RATE_READ  = (REQUESTERS)'(1) << recorder_pkg::REQUESTER_READER;

  // Ring port signals, with the per-device ones indexed [device][requester]
  logic [1:0][REQUESTERS-1:0]       lane_valid;
  logic [1:0][REQUESTERS-1:0]       lane_write;
  logic [1:0][REQUESTERS-1:0][16:0] lane_address;
  logic [1:0][REQUESTERS-1:0]       lane_take;
  logic [REQUESTERS-1:0]            word_push;
  logic [REQUESTERS-1:0]            word_popped;
  logic [REQUESTERS-1:0][39:0]      popped_word;
  logic [1:0][REQUESTERS-1:0]       burst_done;
  logic [REQUESTERS-1:0]            read_push;
  logic [REQUESTERS-1:0]            read_push_device;
  logic [REQUESTERS-1:0]            read_taken;
  logic [REQUESTERS-1:0]            read_word_valid;
  logic [31:0]                      read_word_data;
  logic                             read_word_last;

  // Ring ports
  for (genvar r = 0; r < REQUESTERS; r++) begin : port
    sdram_ring_port #(.FULL_RATE_WRITE(FULL_RATE_WRITE[r]), .FULL_RATE_READ(FULL_RATE_READ[r])) ring_port (
      .clk(sys_clk),
      .rst(sys_rst),
      .request_valid(ring_request_valid[r]),
      .request_ready(ring_request_ready[r]),
      .request_write(ring_request_write[r]),
      .request_burst(ring_request_burst[r]),
      .write_valid(ring_write_valid[r]),
      .write_ready(ring_write_ready[r]),
      .write_data(ring_write_data[r]),
      .write_done(ring_write_done[r]),
      .read_valid(ring_read_valid[r]),
      .read_ready(ring_read_ready[r]),
      .read_data(ring_read_data[r]),
      .read_last(ring_read_last[r]),
      .lane_valid({lane_valid[1][r], lane_valid[0][r]}),
      .lane_write({lane_write[1][r], lane_write[0][r]}),
      .lane_address({lane_address[1][r], lane_address[0][r]}),
      .lane_take({lane_take[1][r], lane_take[0][r]}),
      .word_push(word_push[r]),
      .word_popped(word_popped[r]),
      .popped_word(popped_word[r]),
      .burst_done({burst_done[1][r], burst_done[0][r]}),
      .read_push(read_push[r]),
      .read_push_device(read_push_device[r]),
      .read_taken(read_taken[r]),
      .read_word_valid(read_word_valid[r]),
      .read_word_data(read_word_data),
      .read_word_last(read_word_last)
    );
  end

  // Buffers of both devices
  logic [1:0][REQUESTERS-1:0] write_burst_ready;
  logic [1:0][REQUESTERS-1:0] read_burst_room;
  logic [1:0][REQUESTERS-1:0] read_burst_slot;
  logic [1:0]                 write_grant;
  logic [1:0]                 read_grant;
  logic [1:0][LW-1:0]         grant_lane;
  logic [1:0]                 fetch;
  logic [1:0][LW-1:0]         fetch_lane;
  logic [1:0][5:0]            fetch_index;
  logic [1:0][31:0]           fetch_data;
  logic [1:0]                 store;
  logic [1:0][LW-1:0]         store_lane;
  logic [1:0]                 store_slot;
  logic [1:0][5:0]            store_index;
  logic [1:0][31:0]           store_data;

  sdram_write_buffer #(.LANES(REQUESTERS), .DOUBLE_SLOTS(FULL_RATE_WRITE)) write_buffer (
    .clk(sys_clk),
    .rst(sys_rst),
    .word_push(word_push),
    .word_popped(word_popped),
    .popped_word(popped_word),
    .burst_ready(write_burst_ready),
    .grant(write_grant),
    .grant_lane(grant_lane),
    .fetch(fetch),
    .fetch_lane(fetch_lane),
    .fetch_index(fetch_index),
    .fetch_data(fetch_data)
  );

  sdram_read_buffer #(.LANES(REQUESTERS), .DOUBLE_SLOTS(FULL_RATE_READ)) read_buffer (
    .clk(sys_clk),
    .rst(sys_rst),
    .burst_room(read_burst_room),
    .burst_slot(read_burst_slot),
    .grant(read_grant),
    .grant_lane(grant_lane),
    .store(store),
    .store_lane(store_lane),
    .store_slot(store_slot),
    .store_index(store_index),
    .store_data(store_data),
    .read_push(read_push),
    .read_push_device(read_push_device),
    .read_taken(read_taken),
    .word_valid(read_word_valid),
    .word_data(read_word_data),
    .word_last(read_word_last)
  );

  // Devices
  logic [1:0] device_init_done;

  sdram_device #(
    .LANES(REQUESTERS),
    .INIT_WAIT_CYCLES(INIT_WAIT_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .READ_CAPTURE_HALF_CYCLES(READ_CAPTURE_HALF_CYCLES),
    .USE_IO_PRIMITIVES(USE_IO_PRIMITIVES)
  ) device_a (
    .sys_clk(sys_clk),
    .sys_rst(sys_rst),
    .sdram_clk(sdram_clk),
    .lane_valid(lane_valid[0]),
    .lane_write(lane_write[0]),
    .lane_address(lane_address[0]),
    .lane_take(lane_take[0]),
    .write_burst_ready(write_burst_ready[0]),
    .read_burst_room(read_burst_room[0]),
    .read_burst_slot(read_burst_slot[0]),
    .write_grant(write_grant[0]),
    .read_grant(read_grant[0]),
    .grant_lane(grant_lane[0]),
    .fetch(fetch[0]),
    .fetch_lane(fetch_lane[0]),
    .fetch_index(fetch_index[0]),
    .fetch_data(fetch_data[0]),
    .burst_done(burst_done[0]),
    .store(store[0]),
    .store_lane(store_lane[0]),
    .store_slot(store_slot[0]),
    .store_index(store_index[0]),
    .store_data(store_data[0]),
    .init_done(device_init_done[0]),
    .busy_cycles(busy_cycles[0]),
    .data_cycles(data_cycles[0]),
    .sdram_clk_pin(sdram_a_clk),
    .sdram_cke(sdram_a_cke),
    .sdram_cs_n(sdram_a_cs_n),
    .sdram_ras_n(sdram_a_ras_n),
    .sdram_cas_n(sdram_a_cas_n),
    .sdram_we_n(sdram_a_we_n),
    .sdram_ba(sdram_a_ba),
    .sdram_addr(sdram_a_addr),
    .sdram_dqm(sdram_a_dqm),
    .sdram_dq(sdram_a_dq)
  );

  sdram_device #(
    .LANES(REQUESTERS),
    .INIT_WAIT_CYCLES(INIT_WAIT_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .READ_CAPTURE_HALF_CYCLES(READ_CAPTURE_HALF_CYCLES),
    .USE_IO_PRIMITIVES(USE_IO_PRIMITIVES)
  ) device_b (
    .sys_clk(sys_clk),
    .sys_rst(sys_rst),
    .sdram_clk(sdram_clk),
    .lane_valid(lane_valid[1]),
    .lane_write(lane_write[1]),
    .lane_address(lane_address[1]),
    .lane_take(lane_take[1]),
    .write_burst_ready(write_burst_ready[1]),
    .read_burst_room(read_burst_room[1]),
    .read_burst_slot(read_burst_slot[1]),
    .write_grant(write_grant[1]),
    .read_grant(read_grant[1]),
    .grant_lane(grant_lane[1]),
    .fetch(fetch[1]),
    .fetch_lane(fetch_lane[1]),
    .fetch_index(fetch_index[1]),
    .fetch_data(fetch_data[1]),
    .burst_done(burst_done[1]),
    .store(store[1]),
    .store_lane(store_lane[1]),
    .store_slot(store_slot[1]),
    .store_index(store_index[1]),
    .store_data(store_data[1]),
    .init_done(device_init_done[1]),
    .busy_cycles(busy_cycles[1]),
    .data_cycles(data_cycles[1]),
    .sdram_clk_pin(sdram_b_clk),
    .sdram_cke(sdram_b_cke),
    .sdram_cs_n(sdram_b_cs_n),
    .sdram_ras_n(sdram_b_ras_n),
    .sdram_cas_n(sdram_b_cas_n),
    .sdram_we_n(sdram_b_we_n),
    .sdram_ba(sdram_b_ba),
    .sdram_addr(sdram_b_addr),
    .sdram_dqm(sdram_b_dqm),
    .sdram_dq(sdram_b_dq)
  );

  assign init_done = &device_init_done;

endmodule
