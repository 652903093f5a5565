// SDRAM ring port

module sdram_ring_port #(
  parameter bit FULL_RATE_WRITE = 1'b1,
  parameter bit FULL_RATE_READ  = 1'b1,
  parameter int ORDER_DEPTH  = 4,
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // Requester
  input  logic             request_valid,
  output logic             request_ready,
  input  logic             request_write,
  input  logic [17:0]      request_burst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [31:0]      write_data,
  output logic             write_done,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [31:0]      read_data,
  output logic             read_last,

  // Lane heads, one per device
  output logic [1:0]       lane_valid,
  output logic [1:0]       lane_write,
  output logic [1:0][16:0] lane_address,
  input  logic [1:0]       lane_take,

  // Write words towards the write buffer as {device, slot, index, data}. The buffer counts the pushed words,
  // and a popped word is shown in the cycle after its pop is reported back, with zero in every other cycle.
  output logic             word_push,
  input  logic             word_popped,
  output logic [39:0]      popped_word,
  input  logic [1:0]       burst_done,

  // Read requests towards the read buffer, which keeps the read order and the credits of this port
  output logic             read_push,
  output logic             read_push_device,
  output logic             read_taken,
  input  logic             read_word_valid,
  input  logic [31:0]      read_word_data,
  input  logic             read_word_last
);

  localparam int OW   = $clog2(ORDER_DEPTH);
  localparam int SKID = FULL_RATE_WRITE ? 4 : 1;
  localparam int SW   = (SKID > 1) ? $clog2(SKID) : 1;

  // Ready flags are registered from the next state, so that a requester sees them straight from flip-flops
  logic request_open;
  logic accept;
  logic write_open;
  logic write_accept;

  assign request_ready = !rst && request_open;
  assign accept        = request_valid && request_ready;
  assign write_ready   = !rst && write_open;
  assign write_accept  = write_valid && write_ready;

  // Hold an accepted request until the lane of its device is free
  logic        held_valid;
  logic        held_write;
  logic [17:0] held_burst;
  logic        forward;

  assign forward = held_valid && !lane_valid[held_burst[0]];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid   <= 1'b0;
      held_write   <= 1'b0;
      held_burst   <= '0;
      lane_valid   <= '0;
      lane_write   <= '0;
      lane_address <= '0;
    end else begin
      if (accept)
        held_valid <= 1'b1;
      else if (forward)
        held_valid <= 1'b0;
      if (accept) begin
        held_write <= request_write;
        held_burst <= request_burst;
      end

      for (int d = 0; d < 2; d++) begin
        if (forward && held_burst[0] == 1'(d)) begin
          lane_valid[d]   <= 1'b1;
          lane_write[d]   <= held_write;
          lane_address[d] <= held_burst[17:1];
        end else if (lane_take[d]) begin
          lane_valid[d] <= 1'b0;
        end
      end
    end
  end

  // Write order: the device of every write request, a pointer to the write whose words are expected and a head
  // for the completions
  logic [ORDER_DEPTH-1:0] write_order_device;
  logic [OW:0]            write_order_tail;
  logic [OW:0]            write_order_data;
  logic [OW:0]            write_order_head;
  logic                   write_device;
  logic                   write_slot;
  logic [5:0]             write_index;
  logic [1:0]             slot_next;
  logic [1:0][1:0]        slots_used;
  logic [SW:0]            skid_count;
  logic [1:0][OW:0]       done_pending;
  logic                   done_device;
  logic                   done_pop;
  logic [OW:0]            reads_outstanding;

  assign done_device = write_order_device[write_order_head[OW-1:0]];
  assign done_pop    = write_order_head != write_order_data && done_pending[done_device] != '0;

  // Next state of the write order and the write slots
  logic [ORDER_DEPTH-1:0] write_order_device_next;
  logic [OW:0]            write_order_tail_next;
  logic [OW:0]            write_order_data_next;
  logic                   burst_end;
  logic [5:0]             write_index_next;
  logic [1:0]             slot_next_next;
  logic [1:0][1:0]        slots_used_next;
  logic [SW:0]            skid_count_next;
  logic                   write_device_next;

  always_comb begin
    write_order_device_next = write_order_device;
    write_order_tail_next   = write_order_tail;
    if (accept && request_write) begin
      write_order_device_next[write_order_tail[OW-1:0]] = request_burst[0];
      write_order_tail_next = write_order_tail + 1'b1;
    end

    burst_end             = write_accept && write_index == 6'd63;
    write_index_next      = write_index + 6'(write_accept);
    write_order_data_next = write_order_data + (OW + 1)'(burst_end);

    slot_next_next = slot_next;
    if (burst_end)
      slot_next_next[write_device] = FULL_RATE_WRITE && !slot_next[write_device];
    for (int d = 0; d < 2; d++)
      slots_used_next[d] = slots_used[d] + 2'(write_accept && write_index == '0 && write_device == 1'(d))
                         - 2'(burst_done[d]);

    skid_count_next   = skid_count + (SW + 1)'(write_accept) - (SW + 1)'(word_popped);
    write_device_next = write_order_device_next[write_order_data_next[OW-1:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_open       <= 1'b1;
      write_order_device <= '0;
      write_order_tail   <= '0;
      write_order_data   <= '0;
      write_order_head   <= '0;
      write_open         <= 1'b0;
      write_device       <= 1'b0;
      write_slot         <= 1'b0;
      write_index        <= '0;
      slot_next          <= '0;
      slots_used         <= '0;
      skid_count         <= '0;
      done_pending       <= '0;
      write_done         <= 1'b0;
      reads_outstanding  <= '0;
    end else begin
      // The order queues are checked before this cycle's completions, which delays a freed entry by one cycle but
      // keeps them out of this path. An accepted request closes the port for one cycle anyway.
      request_open <= !accept && (forward || !held_valid) &&
                      (write_order_tail - write_order_head) != (OW + 1)'(ORDER_DEPTH) &&
                      reads_outstanding != (OW + 1)'(ORDER_DEPTH);

      write_order_device <= write_order_device_next;
      write_order_tail   <= write_order_tail_next;
      write_order_data   <= write_order_data_next;
      write_index        <= write_index_next;
      slot_next          <= slot_next_next;
      slots_used         <= slots_used_next;
      skid_count         <= skid_count_next;
      write_device       <= write_device_next;
      write_slot         <= slot_next_next[write_device_next];

      // A write word takes a slot of its device's write buffer at the first word of each burst. The port closes
      // for one cycle after the last word of a burst and while no write waits for its words, so that only
      // registered device values are needed here.
      write_open <= !burst_end && write_order_data != write_order_tail && skid_count_next != (SW + 1)'(SKID) &&
                    (write_index_next != '0 || slots_used_next[write_device] != (FULL_RATE_WRITE ? 2'd2 : 2'd1));

      // Write completions in request order
      for (int d = 0; d < 2; d++)
        done_pending[d] <= done_pending[d] + (OW + 1)'(burst_done[d])
                         - (OW + 1)'(done_pop && done_device == 1'(d));
      if (done_pop)
        write_order_head <= write_order_head + 1'b1;
      write_done <= done_pop;

      // Reads count from their request to their last word
      reads_outstanding <= reads_outstanding + (OW + 1)'(accept && !request_write)
                         - (OW + 1)'(read_word_valid && read_word_last);
    end
  end

  // Skid buffer towards the write buffer
  logic [39:0]   skid_entry [SKID];
  logic [SW-1:0] skid_read;
  logic [SW-1:0] skid_write;

  function automatic logic [SW-1:0] skid_step(input logic [SW-1:0] position);
    return (position == SW'(SKID - 1)) ? '0 : position + 1'b1;
  endfunction


  always_ff @(posedge clk) begin
    if (write_accept)
      skid_entry[skid_write] <= {write_device, write_slot, write_index, write_data};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      skid_read  <= '0;
      skid_write <= '0;
      word_push  <= 1'b0;
    end else begin
      if (write_accept)
        skid_write <= skid_step(skid_write);
      if (word_popped)
        skid_read <= skid_step(skid_read);
      word_push <= write_accept;
    end
  end

  // Show the popped word for one cycle and zero otherwise, so that the write buffer selects it with a plain OR.
  // The register has a synchronous clear and no reset, so it needs no gate.
  always_ff @(posedge clk) begin
    if (!word_popped)
      popped_word <= '0;
    else
      popped_word <= skid_entry[skid_read];
  end

  // Read requests and taken words, reported to the read buffer one cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_push        <= 1'b0;
      read_push_device <= 1'b0;
      read_taken       <= 1'b0;
    end else begin
      read_push        <= accept && !request_write;
      read_push_device <= request_burst[0];
      read_taken       <= read_valid && read_ready;
    end
  end

  // Output queue, sized by the credits that the read buffer keeps for this port
  logic        output_ready;
  logic [32:0] output_word;

  assign output_word = {read_word_last, read_word_data};

  if (FULL_RATE_READ) begin : full_output
    // The credits already count the entries, so the queue's own count is not needed
    // verilator lint_off PINCONNECTEMPTY
    sync_fifo #(.WIDTH(33), .DEPTH(OUTPUT_DEPTH)) output_queue (
      .clk(clk),
      .rst(rst),
      .write_valid(read_word_valid),
      .write_ready(output_ready),
      .write_data(output_word),
      .read_valid(read_valid),
      .read_ready(read_ready),
      .read_data({read_last, read_data}),
      .count()
    );
    // verilator lint_on PINCONNECTEMPTY
  end else begin : single_output
    assign output_ready = !read_valid;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        read_valid <= 1'b0;
        read_last  <= 1'b0;
        read_data  <= '0;
      end else if (read_word_valid) begin
        read_valid             <= 1'b1;
        {read_last, read_data} <= output_word;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && read_word_valid && !output_ready)
      $error("read word arrived without credit");
  end
`endif

endmodule
