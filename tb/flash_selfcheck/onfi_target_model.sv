// ONFI target model for the channel self-check

module onfi_target_model #(
  parameter int  LUNS        = 4,
  parameter int  BLOCKS      = 16,
  parameter int  PAGES       = 4,
  parameter real T_PROG      = 20000.0,
  parameter real T_DBSY      = 500.0,
  parameter real T_BERS      = 30000.0,
  parameter real T_R         = 3000.0,
  parameter real T_RST       = 5000.0,
  parameter real T_RST_LUN   = 4000.0,
  parameter real T_FEAT      = 1000.0
) (
  input  logic       we_n,
  input  logic       re_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       ce_n,
  input  logic [7:0] dq_in,
  input  logic       host_drives,
  output logic [7:0] dq_out,
  output logic       dq_oe,
  output logic       rb_n
);

  // Timing mode 0 and 5 minimums in ns
  real t_wp, t_wh, t_wc, t_ds, t_dh, t_cls, t_clh, t_ch, t_rp, t_reh, t_rc;
  int  mode;

  task automatic set_mode(input int value);
    mode = value;
    if (value == 5) begin
      t_wp = 10; t_wh = 7; t_wc = 20; t_ds = 7; t_dh = 5; t_cls = 10; t_clh = 5; t_ch = 5; t_rp = 10; t_reh = 7;
      t_rc = 20;
    end else begin
      t_wp = 50; t_wh = 30; t_wc = 100; t_ds = 40; t_dh = 20; t_cls = 50; t_clh = 20; t_ch = 20; t_rp = 50;
      t_reh = 30; t_rc = 100;
    end
  endtask

  int errors;
  int commands_seen [256];

  function automatic void fault(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL onfi model at %0.1f ns: %s", $realtime, text);
  endfunction

  // Array contents, keyed by row and column; a written page keeps its bytes, an erased one reads 0xFF
  byte unsigned array_data [longint];
  bit           page_programmed [int];
  bit           block_erased [int];
  bit           bad_block [int];
  int           programs_done;
  int           erases_done;
  int           reads_done;

  // Injected read errors, bit positions per row applied once on the next read of that row
  int           flips [int][$];

  // LUN state
  real          busy_until [LUNS];
  real          pin_busy_from [LUNS];
  bit           fail_plane [LUNS][2];
  byte unsigned page_register [LUNS][2][int];
  int           register_row [LUNS][2];
  bit           queued [LUNS][2];
  int           queued_row [LUNS][2];
  int           erase_queue [LUNS][$];

  // What each LUN does, and the rows of its last program or the blocks of its last erase
  typedef enum { LUN_NOTHING, LUN_PROGRAM, LUN_ERASE, LUN_READ, LUN_RESET } lun_operation_t;
  lun_operation_t lun_operation [LUNS];
  int           operation_rows [LUNS][$];

  // RESET LUN cycles seen, as row bytes, and the operations they aborted
  string        reset_lun_log [$];
  int           programs_aborted;
  int           erases_aborted;
  int           reads_aborted;

  function automatic bit lun_busy(input int lun);
    return $realtime < busy_until[lun];
  endfunction

  function automatic bit running(input int lun, input string operation);
    return lun_busy(lun) && lun_operation[lun].name() == operation;
  endfunction

  // Start a busy time; R/B# falls as late as tWB allows (200 ns in mode 0, 100 ns in mode 5), less 1 ns
  task automatic start_busy(input int lun, input real duration);
    if (!lun_busy(lun))
      lun_operation[lun] = LUN_NOTHING;
    busy_until[lun]    = $realtime + duration;
    pin_busy_from[lun] = $realtime + ((mode == 5) ? 99.0 : 199.0);
  endtask

  // R/B# is low while any LUN is busy, from the end of its tWB
  always begin
    #1;
    rb_n = 1'b1;
    for (int l = 0; l < LUNS; l++)
      if (lun_busy(l) && $realtime >= pin_busy_from[l])
        rb_n = 1'b0;
  end

  // Command decoding state
  typedef enum { EXPECT_NONE, EXPECT_ADDRESS, EXPECT_DATA, EXPECT_FEATURE_DATA } expect_t;
  expect_t   expecting;
  byte unsigned command;
  int        address_bytes_needed;
  byte unsigned address [5];
  int        address_count;
  int        data_lun;
  int        data_plane;
  int        data_column;
  int        feature_count;
  byte unsigned feature_address;
  byte unsigned features [4];

  byte unsigned command_previous;
  int        address_count_previous;
  bit        first_data;

  // Output selection
  bit        output_status;
  int        output_lun;
  int        output_plane;
  int        output_column;
  int        output_row;

  real we_fall_time, we_rise_time, re_fall_time, re_rise_time;
  real cle_change_time, ale_change_time, dq_change_time;
  real last_address_time, column_confirm_time;
  bit  read_since_write;
  bit  column_confirm_pending;

  initial begin
    set_mode(0);
    errors = 0;
    programs_aborted = 0;
    erases_aborted = 0;
    reads_aborted = 0;
    expecting = EXPECT_NONE;
    dq_oe = 1'b0;
    dq_out = 8'h00;
    output_status = 1'b0;
    we_fall_time = -1000; we_rise_time = -1000; re_fall_time = -1000; re_rise_time = -1000;
    cle_change_time = -1000; ale_change_time = -1000; dq_change_time = -1000;
    last_address_time = -1000; column_confirm_time = -1000;
    read_since_write = 1'b0;
    column_confirm_pending = 1'b0;
    for (int l = 0; l < LUNS; l++) begin
      busy_until[l] = 0;
      pin_busy_from[l] = 0;
      lun_operation[l] = LUN_NOTHING;
      fail_plane[l][0] = 0;
      fail_plane[l][1] = 0;
    end
  end

  function automatic int row_of(input int first);
    return {address[first+2], address[first+1], address[first]} & 32'h1F_FFFF;
  endfunction

  function automatic int lun_of(input int row);
    return (row >> 19) & 3;
  endfunction

  function automatic int block_of(input int row);
    return (row >> 8) & 11'h7FF;
  endfunction

  function automatic int page_of(input int row);
    return row & 8'hFF;
  endfunction

  function automatic int key(input int lun, input int block);
    return lun * 4096 + block;
  endfunction

  // Signal changes for setup and hold checks
  always @(cle) begin
    if ($realtime - we_rise_time < t_clh && we_rise_time > 0)
      fault($sformatf("tCLH %0.2f ns", $realtime - we_rise_time));
    cle_change_time = $realtime;
  end

  always @(ale) begin
    if ($realtime - we_rise_time < t_clh && we_rise_time > 0)
      fault($sformatf("tALH %0.2f ns", $realtime - we_rise_time));
    ale_change_time = $realtime;
  end

  always @(dq_in) begin
    if (host_drives) begin
      if ($realtime - we_rise_time < t_dh && we_rise_time > 0)
        fault($sformatf("tDH %0.2f ns", $realtime - we_rise_time));
      dq_change_time = $realtime;
    end
  end

  // The host releasing DQ ends the data hold as well
  always @(negedge host_drives)
    if ($realtime - we_rise_time < t_dh && we_rise_time > 0)
      fault($sformatf("tDH %0.2f ns, DQ released", $realtime - we_rise_time));

  // CE# rises only with both strobes high, and tCH after the last WE# edge
  always @(posedge ce_n) begin
    if (!we_n || !re_n)
      fault("CE# high while a strobe is low");
    if ($realtime - we_rise_time < t_ch && we_rise_time > 0)
      fault($sformatf("tCH %0.2f ns", $realtime - we_rise_time));
  end

  always @(negedge we_n) begin
    if (ce_n)
      fault("WE# low with CE# high");
    if (!re_n)
      fault("WE# low while RE# is low");
    if ($realtime - we_rise_time < t_wh)
      fault($sformatf("tWH %0.2f ns", $realtime - we_rise_time));
    if ($realtime - we_fall_time < t_wc - 0.01)
      fault($sformatf("tWC %0.2f ns", $realtime - we_fall_time));
    if (read_since_write && $realtime - re_rise_time < 100.0)
      fault($sformatf("tRHW %0.2f ns", $realtime - re_rise_time));
    read_since_write = 1'b0;
    we_fall_time = $realtime;
  end

  always @(negedge re_n) begin
    if (ce_n)
      fault("RE# low with CE# high");
    if ($realtime - re_rise_time < t_reh)
      fault($sformatf("tREH %0.2f ns", $realtime - re_rise_time));
    if ($realtime - re_fall_time < t_rc - 0.01)
      fault($sformatf("tRC %0.2f ns", $realtime - re_fall_time));
    if (!read_since_write && $realtime - we_rise_time < 80.0)
      fault($sformatf("tWHR %0.2f ns", $realtime - we_rise_time));
    if (column_confirm_pending && $realtime - column_confirm_time < 500.0)
      fault($sformatf("tCCS %0.2f ns", $realtime - column_confirm_time));
    if (cle || ale)
      fault("RE# low with CLE or ALE high");
    if (mode != 5)
      fault("RE# used before timing mode 5");
    column_confirm_pending = 1'b0;
    read_since_write = 1'b1;
    if ($test$plusargs("pins"))
      $display("pins %0.1f RE# fall", $realtime);
    re_fall_time = $realtime;
    drive_output();
  end

  always @(posedge re_n) begin
    if ($realtime - re_fall_time < t_rp)
      fault($sformatf("tRP %0.2f ns", $realtime - re_fall_time));
    re_rise_time = $realtime;
    release_output();
  end

  // Output timing, the previous byte held tRLOH after RE# falls and the new one valid tREA after it
  task automatic drive_output();
    byte unsigned value;
    value = next_output();
    #5.0;
    dq_out = 8'h5A;
    dq_oe  = 1'b1;
    if (host_drives)
      fault("bus contention: target drives while the host drives");
    #11.0;
    dq_out = value;
  endtask

  task automatic release_output();
    #15.0;
    if (re_n)
      dq_oe = 1'b0;
  endtask

  function automatic byte unsigned next_output();
    byte unsigned value;
    if (output_status) begin
      value = 8'h80;
      if (!lun_busy(output_lun))
        value = value | 8'h60;
      if (fail_plane[output_lun][output_plane])
        value = value | 8'h01;
      return value;
    end
    if (lun_busy(output_lun))
      fault("data output from a busy LUN");
    if (page_register[output_lun][output_plane].exists(output_column))
      value = page_register[output_lun][output_plane][output_column];
    else
      value = 8'hFF;
    output_column++;
    return value;
  endfunction

  // Latch on the rising edge of WE#
  always @(posedge we_n) begin
    if ($realtime - we_fall_time < t_wp)
      fault($sformatf("tWP %0.2f ns", $realtime - we_fall_time));
    if ($realtime - dq_change_time < t_ds)
      fault($sformatf("tDS %0.2f ns", $realtime - dq_change_time));
    if ($realtime - cle_change_time < t_cls)
      fault($sformatf("tCLS %0.2f ns", $realtime - cle_change_time));
    if ($realtime - ale_change_time < t_cls)
      fault($sformatf("tALS %0.2f ns", $realtime - ale_change_time));
    we_rise_time = $realtime;
    if (cycles_logged.size() < 8)
      cycles_logged.push_back($sformatf("%s %02h", cle ? "C" : ale ? "A" : "D", dq_in));
    if ($test$plusargs("pins"))
      $display("pins %0.1f WE# rise cle %0d ale %0d dq %02h", $realtime, cle, ale, dq_in);
    if (cle && ale)
      fault("CLE and ALE both high");
    else if (cle)
      take_command(dq_in);
    else if (ale)
      take_address(dq_in);
    else
      take_data(dq_in);
  end

  bit trace;
  initial trace = $test$plusargs("trace");

  // First bus cycles after power-up, as command (C), address (A) or data (D) with the byte
  string cycles_logged [$];

  task automatic take_command(input byte unsigned value);
    if (trace)
      $display("onfi model %0.1f ns: command %02h", $realtime, value);
    commands_seen[value]++;
    // RESET is taken in any state, so it may also cut an address phase short
    if (value != 8'hFF && expecting == EXPECT_ADDRESS && address_count < address_bytes_needed)
      fault($sformatf("command %02h after %0d of the %0d address cycles of %02h", value, address_count,
                      address_bytes_needed, command));
    command = value;
    address_count = 0;
    unique case (value)
      8'hFF: begin
        for (int l = 0; l < LUNS; l++) begin
          start_busy(l, T_RST);
          lun_operation[l] = LUN_RESET;
          fail_plane[l][0] = 0;
          fail_plane[l][1] = 0;
          queued[l][0] = 0;
          queued[l][1] = 0;
          erase_queue[l].delete();
        end
        set_mode(0);
        expecting = EXPECT_NONE;
        output_status = 1'b0;
      end
      8'hEF: begin
        expecting = EXPECT_ADDRESS;
        address_bytes_needed = 1;
      end
      8'h80, 8'h81, 8'h00, 8'h06: begin
        expecting = EXPECT_ADDRESS;
        address_bytes_needed = 5;
      end
      8'h60, 8'h78, 8'hFA: begin
        expecting = EXPECT_ADDRESS;
        address_bytes_needed = 3;
      end
      8'h11, 8'h10: confirm_program(value == 8'h10);
      8'hD0: confirm_erase();
      8'h30: confirm_read();
      8'hE0: begin
        if (command_previous != 8'h06 || address_count_previous != 5)
          fault("E0h without 06h and five addresses");
        output_status = 1'b0;
        column_confirm_time = $realtime;
        column_confirm_pending = 1'b1;
      end
      default: fault($sformatf("unexpected command %02h", value));
    endcase
    command_previous = value;
  endtask

  task automatic take_address(input byte unsigned value);
    if (expecting != EXPECT_ADDRESS || address_count >= address_bytes_needed) begin
      fault($sformatf("unexpected address byte after %02h", command));
      return;
    end
    address[address_count] = value;
    address_count++;
    address_count_previous = address_count;
    last_address_time = $realtime;
    if (address_count == address_bytes_needed)
      address_done();
  endtask

  task automatic address_done();
    int row;
    int lun;
    if (trace)
      $display("onfi model %0.1f ns: address %02h %02h %02h %02h %02h", $realtime, address[0], address[1], address[2],
               address[3], address[4]);
    unique case (command)
      8'hEF: begin
        feature_address = address[0];
        feature_count = 0;
        expecting = EXPECT_FEATURE_DATA;
      end
      8'h80, 8'h81: begin
        row = row_of(2);
        lun = lun_of(row);
        if (lun_busy(lun))
          fault("program to a busy LUN");
        data_lun = lun;
        data_plane = block_of(row) & 1;
        data_column = {address[1], address[0]};
        register_row[lun][data_plane] = row;
        page_register[lun][data_plane].delete();
        expecting = EXPECT_DATA;
        first_data = 1'b1;
      end
      8'h00: begin
        row = row_of(2);
        output_row = row;
        output_lun = lun_of(row);
        output_plane = block_of(row) & 1;
        output_column = {address[1], address[0]};
        if (lun_busy(output_lun))
          fault("read to a busy LUN");
        expecting = EXPECT_NONE;
      end
      8'h06: begin
        row = row_of(2);
        output_lun = lun_of(row);
        output_plane = block_of(row) & 1;
        output_column = {address[1], address[0]};
        if (register_row[output_lun][output_plane] != row)
          fault("06h row differs from the row read");
        expecting = EXPECT_NONE;
      end
      8'h60: begin
        row = row_of(0);
        lun = lun_of(row);
        if (lun_busy(lun))
          fault("erase to a busy LUN");
        erase_queue[lun].push_back(row);
        data_lun = lun;
        expecting = EXPECT_NONE;
      end
      8'h78: begin
        row = row_of(0);
        output_lun = lun_of(row);
        output_plane = block_of(row) & 1;
        output_status = 1'b1;
        expecting = EXPECT_NONE;
      end
      8'hFA: begin
        reset_lun_log.push_back($sformatf("%02h %02h %02h", address[0], address[1], address[2]));
        if (address[2] > 8'h1F)
          fault($sformatf("RESET LUN row byte 3 is %02h", address[2]));
        reset_lun(lun_of(row_of(0)));
        expecting = EXPECT_NONE;
      end
      default: ;
    endcase
  endtask

  task automatic take_data(input byte unsigned value);
    if (first_data && $realtime - last_address_time < 400.0)
      fault($sformatf("tADL %0.2f ns", $realtime - last_address_time));
    first_data = 1'b0;
    if (expecting == EXPECT_FEATURE_DATA) begin
      features[feature_count] = value;
      feature_count++;
      if (feature_count == 4) begin
        if (feature_address == 8'h01)
          set_mode(features[0]);
        for (int l = 0; l < LUNS; l++)
          start_busy(l, T_FEAT);
        expecting = EXPECT_NONE;
      end
    end else if (expecting == EXPECT_DATA) begin
      page_register[data_lun][data_plane][data_column] = value;
      data_column++;
    end else if (expecting == EXPECT_ADDRESS) begin
      fault($sformatf("data cycle after %0d of the %0d address cycles of %02h", address_count, address_bytes_needed,
                      command));
    end else begin
      fault("unexpected data byte");
    end
  endtask

  task automatic confirm_program(input bit final_plane);
    int lun;
    lun = data_lun;
    if (expecting != EXPECT_DATA)
      fault("program confirm without data");
    queued[lun][data_plane] = 1;
    queued_row[lun][data_plane] = register_row[lun][data_plane];
    expecting = EXPECT_NONE;
    if (!final_plane) begin
      start_busy(lun, T_DBSY);
      return;
    end
    operation_rows[lun].delete();
    for (int p = 0; p < 2; p++) begin
      fail_plane[lun][p] = 0;
      if (queued[lun][p]) begin
        int row;
        row = queued_row[lun][p];
        operation_rows[lun].push_back(row);
        if (bad_block.exists(key(lun, block_of(row)))) begin
          fail_plane[lun][p] = 1;
        end else begin
          if (!block_erased.exists(key(lun, block_of(row))))
            fault($sformatf("program of LUN %0d block %0d, which is not erased", lun, block_of(row)));
          if (page_programmed.exists(row))
            fault($sformatf("second program of row %06h", row));
          page_programmed[row] = 1;
          foreach (page_register[lun][p][column])
            array_data[(longint'(row) << 16) | column] = page_register[lun][p][column];
          programs_done++;
        end
        queued[lun][p] = 0;
      end
    end
    if (queued[lun][0] || queued[lun][1])
      fault("planes left queued");
    start_busy(lun, T_PROG);
    lun_operation[lun] = LUN_PROGRAM;
  endtask

  // RESET LUN aborts the operation of one LUN: a program leaves its pages undefined, an erase leaves its blocks
  // needing another erase, and a read leaves no page to output
  task automatic reset_lun(input int lun);
    if (trace)
      $display("onfi model %0.1f ns: RESET LUN %0d, busy %0d", $realtime, lun, lun_busy(lun));
    if (lun_busy(lun) && lun_operation[lun] == LUN_PROGRAM) begin
      foreach (operation_rows[lun][i])
        for (int column = 0; column < 18336; column++)
          array_data[(longint'(operation_rows[lun][i]) << 16) | column] = 8'(column * 7 + 3);
      programs_aborted++;
    end
    if (lun_busy(lun) && lun_operation[lun] == LUN_ERASE) begin
      foreach (operation_rows[lun][i])
        block_erased.delete(key(lun, block_of(operation_rows[lun][i])));
      erases_aborted++;
    end
    if (lun_busy(lun) && lun_operation[lun] == LUN_READ) begin
      page_register[lun][0].delete();
      page_register[lun][1].delete();
      register_row[lun][0] = -1;
      register_row[lun][1] = -1;
      reads_aborted++;
    end
    fail_plane[lun][0] = 0;
    fail_plane[lun][1] = 0;
    queued[lun][0] = 0;
    queued[lun][1] = 0;
    erase_queue[lun].delete();
    busy_until[lun] = $realtime;
    start_busy(lun, T_RST_LUN);
    lun_operation[lun] = LUN_RESET;
  endtask

  task automatic confirm_erase();
    int lun;
    lun = data_lun;
    fail_plane[lun][0] = 0;
    fail_plane[lun][1] = 0;
    if (erase_queue[lun].size() != 2)
      fault($sformatf("erase with %0d blocks queued", erase_queue[lun].size()));
    operation_rows[lun].delete();
    while (erase_queue[lun].size() != 0) begin
      int row;
      int block;
      row = erase_queue[lun].pop_front();
      operation_rows[lun].push_back(row);
      block = block_of(row);
      if (bad_block.exists(key(lun, block))) begin
        fail_plane[lun][block & 1] = 1;
      end else begin
        block_erased[key(lun, block)] = 1;
        for (int page = 0; page < 256; page++) begin
          int erased_row;
          erased_row = (lun << 19) | (block << 8) | page;
          if (page_programmed.exists(erased_row))
            page_programmed.delete(erased_row);
        end
        erases_done++;
      end
    end
    start_busy(lun, T_BERS);
    lun_operation[lun] = LUN_ERASE;
  endtask

  task automatic confirm_read();
    int lun;
    int plane;
    int row;
    row = output_row;
    lun = output_lun;
    plane = output_plane;
    if (command_previous != 8'h00 || address_count_previous != 5)
      fault("30h without 00h and five address cycles");
    page_register[lun][plane].delete();
    register_row[lun][plane] = row;
    for (int column = 0; column < 18336; column++)
      if (array_data.exists((longint'(row) << 16) | column))
        page_register[lun][plane][column] = array_data[(longint'(row) << 16) | column];
    if (flips.exists(row)) begin
      foreach (flips[row][i]) begin
        int bit_position;
        bit_position = flips[row][i];
        if (!page_register[lun][plane].exists(bit_position / 8))
          page_register[lun][plane][bit_position / 8] = 8'hFF;
        page_register[lun][plane][bit_position / 8] ^= 8'(1 << (7 - bit_position % 8));
      end
      flips.delete(row);
    end
    reads_done++;
    output_status = 1'b0;
    start_busy(lun, T_R);
    lun_operation[lun] = LUN_READ;
  endtask

endmodule
