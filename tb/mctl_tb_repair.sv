// =============================================================================
// mctl_tb_repair.sv : port-level tests of the release 2.3 repairs
// =============================================================================

module mctl_tb_repair;

  timeunit 1ns;
  timeprecision 1ps;

  import mctl_tb_ref_pkg::*;
  import mctl_tb_memory_pkg::*;
  import mctl_tb_score_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core   = 1'b0;
  logic clk_mem    = 1'b0;
  logic hclk       = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n  = 1'b0;
  logic hresetn    = 1'b0;

  real core_half_ns = 3.125;

  // The resets rise for 1 ps before any clock edge and fall again, so that
  // every flop takes its asynchronous reset even where the simulator starts
  // it in two states with the reset already low
  initial begin
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    hresetn    = 1'b1;
    #1ps;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    hresetn    = 1'b0;
  end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half_ns = period / 2.0;
    #1.1ns;
    forever #(core_half_ns * 1ns) clk_core = ~clk_core;
  end

  initial begin
    #2.7ns;
    forever #5ns clk_mem = ~clk_mem;
  end

  initial begin
    #4.3ns;
    forever #10ns hclk = ~hclk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [3:0]  axi_awid;
  logic [27:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [27:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        ahb_irq;

  logic        rck0;
  logic        rck1;
  logic        rck2;
  logic [31:0] lane0_dq_i;
  logic [31:0] lane1_dq_i;
  logic [31:0] lane2_dq_i;
  logic [31:0] lane0_dq_o;
  logic [31:0] lane1_dq_o;
  logic [31:0] lane2_dq_o;
  logic [3:0]  lane0_dq_oe;
  logic [3:0]  lane1_dq_oe;
  logic [3:0]  lane2_dq_oe;
  logic [3:0]  lane0_dqm;
  logic [3:0]  lane1_dqm;
  logic [3:0]  lane2_dqm;
  logic        lane0_ck;
  logic        lane1_ck;
  logic        lane2_ck;

  logic        sd_cke;
  logic        sd_cs_n;
  logic        sd_ras_n;
  logic        sd_cas_n;
  logic        sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  mctl dut (.*);

  // ===========================================================================
  // Board, masters and drivers
  // ===========================================================================

  // Lane 1's board word, of which devices 5 to 7 may float
  logic [31:0] lane1_board_dq;
  logic [23:0] floating_bytes = '0;
  bit          lane1_floating = 0;

  // A floating input picks up a new level whenever the bus around it moves
  always @(lane1_board_dq)
    floating_bytes = 24'($urandom);

  assign lane1_dq_i = lane1_floating ? {floating_bytes, lane1_board_dq[7:0]} : lane1_board_dq;

  mctl_tb_board u_board0 (
    .lane    (0),
    .lane_ck (lane0_ck),
    .cke     (sd_cke),
    .cs_n    (sd_cs_n),
    .ras_n   (sd_ras_n),
    .cas_n   (sd_cas_n),
    .we_n    (sd_we_n),
    .ba      (sd_ba),
    .a       (sd_a),
    .dq_o    (lane0_dq_o),
    .dq_oe   (lane0_dq_oe),
    .dqm     (lane0_dqm),
    .rck     (rck0),
    .dq_i    (lane0_dq_i)
  );

  mctl_tb_board u_board1 (
    .lane    (1),
    .lane_ck (lane1_ck),
    .cke     (sd_cke),
    .cs_n    (sd_cs_n),
    .ras_n   (sd_ras_n),
    .cas_n   (sd_cas_n),
    .we_n    (sd_we_n),
    .ba      (sd_ba),
    .a       (sd_a),
    .dq_o    (lane1_dq_o),
    .dq_oe   (lane1_dq_oe),
    .dqm     (lane1_dqm),
    .rck     (rck1),
    .dq_i    (lane1_board_dq)
  );

  mctl_tb_board u_board2 (
    .lane    (2),
    .lane_ck (lane2_ck),
    .cke     (sd_cke),
    .cs_n    (sd_cs_n),
    .ras_n   (sd_ras_n),
    .cas_n   (sd_cas_n),
    .we_n    (sd_we_n),
    .ba      (sd_ba),
    .a       (sd_a),
    .dq_o    (lane2_dq_o),
    .dq_oe   (lane2_dq_oe),
    .dqm     (lane2_dqm),
    .rck     (rck2),
    .dq_i    (lane2_dq_i)
  );

  mctl_tb_axi u_axi (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .*
  );

  mctl_tb_ahb u_ahb (.*);

  // ===========================================================================
  // Settings of the run
  // ===========================================================================

  string       test_name   = "";
  int unsigned seed        = 1;
  real         watchdog_us = 600.0;
  int          error_limit = 20;

  int cas_latency  = 2;
  int t_rcd        = 2;
  int t_rp         = 2;
  int t_wr         = 2;
  int t_ras        = 5;
  int t_rc         = 7;
  int t_mrd        = 2;
  int t_rfc        = 7;
  int refresh_core = 1040;
  int refresh_mem  = 780;
  int power_up     = 500;
  int age_cap      = 4;
  int fill_lines   = 64;

  function automatic logic [31:0] timing0_value();
    return {2'b00, 4'(t_mrd), 5'(t_rc), 5'(t_ras), 4'(t_wr), 4'(t_rp), 4'(t_rcd), 2'b00, 2'(cas_latency)};
  endfunction

  function automatic logic [31:0] timing1_value();
    return {8'h00, 16'(refresh_core), 8'(t_rfc)};
  endfunction

  function automatic logic [31:0] timing2_value();
    return {16'(refresh_mem), 16'(power_up)};
  endfunction

  // A timing field of 0 acts as 1
  function automatic int field(int value);
    return (value == 0) ? 1 : value;
  endfunction

  // ===========================================================================
  // SDRAM pins: commands, WRITE bursts and the distance to each PRECHARGE
  // ===========================================================================

  // Edges of the forwarded clock, at which the devices sample
  longint      memory_edge   = 0;
  bit          monitor_cke   = 0;
  logic [12:0] monitor_row [4];
  int          write_bursts  = 0;
  int          read_commands = 0;

  // Last WRITE of each bank, while no PRECHARGE has closed it since
  longint      bank_write_edge [4];
  bit          bank_written [4] = '{0, 0, 0, 0};

  // PRECHARGEs that follow a WRITE to their bank, by part of the run
  // (0 start-up with calibration and fill, 1 RUN)
  int          run_part                 = 0;
  int          precharges_after_write [2] = '{0, 0};
  int          precharges_close [2]       = '{0, 0};
  int          shortest_distance [2]      = '{1000, 1000};
  int          distance_errors [2]        = '{0, 0};
  string       part_name [2]              = '{"FILL", "RUN"};

  // A PRECHARGE within one burst of its least distance is close
  localparam int CLOSE_SLACK = 8;

  // WRITE burst under way, and the last one of the watched line
  bit          burst_active = 0;
  longint      burst_start;
  logic [21:0] burst_line;
  logic [95:0] burst_word [8];
  logic [11:0] burst_enable [8];
  logic [11:0] burst_mask [8];

  logic [21:0] watch_line;
  bit          watching       = 0;
  realtime     watch_command  = 0.0;
  bit          watch_complete = 0;
  int          watch_bursts   = 0;
  logic [95:0] watch_word [8];
  logic [11:0] watch_enable [8];
  logic [11:0] watch_mask [8];
  int          reset_offset   = -1;

  function automatic int least_distance();
    return field(t_wr) + 7;
  endfunction

  function automatic void precharge_bank(int bank, string command);
    int distance;
    if (!bank_written[bank])
      return;
    bank_written[bank] = 0;
    distance = int'(memory_edge - bank_write_edge[bank]);
    precharges_after_write[run_part]++;
    if (distance <= least_distance() + CLOSE_SLACK)
      precharges_close[run_part]++;
    if (distance < shortest_distance[run_part])
      shortest_distance[run_part] = distance;
    if (distance < least_distance()) begin
      distance_errors[run_part]++;
      if (distance_errors[run_part] <= 3)
        bench_error($sformatf("%s, %s: %s %0d cycles after the WRITE to bank %0d, at least tWR + 7 = %0d expected (TIMING0 %08h)",
                              test_name, part_name[run_part], command, distance, bank,
                              least_distance(), timing0_value()));
    end
  endfunction

  function automatic void collect_beat(int beat);
    burst_word[beat]   = {lane2_dq_o, lane1_dq_o, lane0_dq_o};
    burst_enable[beat] = {lane2_dq_oe, lane1_dq_oe, lane0_dq_oe};
    burst_mask[beat]   = {lane2_dqm, lane1_dqm, lane0_dqm};
  endfunction

  always @(posedge lane0_ck) begin
    memory_edge++;

    if (burst_active) begin
      collect_beat(int'(memory_edge - burst_start));
      if (memory_edge == burst_start + 7) begin
        burst_active = 0;
        write_bursts++;
        if (watching && burst_line == watch_line) begin
          watch_word     = burst_word;
          watch_enable   = burst_enable;
          watch_mask     = burst_mask;
          watch_complete = 1;
        end
      end
    end

    if (monitor_cke && sd_cs_n === 1'b0)
      case ({sd_ras_n, sd_cas_n, sd_we_n})
        3'b011:
          monitor_row[sd_ba] = sd_a;
        3'b101:
          read_commands++;
        3'b100: begin
          bank_write_edge[sd_ba] = memory_edge;
          bank_written[sd_ba]    = 1;
          burst_active = 1;
          burst_start  = memory_edge;
          burst_line   = line_of_location(sd_ba, monitor_row[sd_ba], sd_a[9:0]);
          collect_beat(0);
          if (watching && burst_line == watch_line) begin
            watch_bursts++;
            watch_command = $realtime;
            if (reset_offset >= 0)
              fork
                core_reset_after(reset_offset);
              join_none
          end
        end
        3'b010:
          if (sd_a[10] === 1'b1)
            for (int bank = 0; bank < 4; bank++)
              precharge_bank(bank, "PRECHARGE ALL");
          else
            precharge_bank(int'(sd_ba), "PRECHARGE");
        default: ;
      endcase
    monitor_cke = (sd_cke === 1'b1);
  end

  // A core reset placed from the devices' sampling edge of the WRITE command
  task automatic core_reset_after(int offset);
    #(offset * 10ns + 1ns);
    rst_core_n = 1'b0;
    #200ns;
    rst_core_n = 1'b1;
  endtask

  function automatic void watch_write(logic [21:0] line, int offset);
    watch_line     = line;
    watch_command  = 0.0;
    watch_complete = 0;
    watch_bursts   = 0;
    reset_offset   = offset;
    watching       = 1;
  endfunction

  // ===========================================================================
  // Errors and the end of a run
  // ===========================================================================

  bit end_requested = 0;

  task automatic finish_run();
    int command_errors;
    command_errors = u_board0.command_errors() + u_board1.command_errors() + u_board2.command_errors();
    if (command_errors != 0)
      bench_error($sformatf("%0d SDRAM rule violations seen by the device models", command_errors));
    $display("SUMMARY test %s seed %0d: %0d write bursts, %0d READ commands, %0d errors, %0.1f us", test_name, seed,
             write_bursts, read_commands, error_count, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
      $finish;
    end
  endtask

  // A long test may move the watchdog later once it has started
  initial begin
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      bench_note($sformatf("watchdog at %0.0f us", watchdog_us));
    #(watchdog_us * 1us);
    while ($realtime < watchdog_us * 1us)
      #(watchdog_us * 1us - $realtime);
    bench_error($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    end_requested = 1;
  end

  always @(posedge clk_core)
    if (error_count >= error_limit || end_requested) begin
      if (error_count >= error_limit)
        $display("stopping after %0d errors", error_count);
      finish_run();
    end

  // A test longer than the default watchdog sets its own, unless one is given
  function automatic void extend_watchdog(real limit_us);
    if (!$test$plusargs("watchdog_us="))
      watchdog_us = limit_us;
  endfunction

  // A test that cannot go on stops the run here
  task automatic stop_run();
    end_requested = 1;
    forever
      @(posedge clk_core);
  endtask

  // ===========================================================================
  // Registers and start-up
  // ===========================================================================

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    u_ahb.write_register(address, value);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    u_ahb.read_register(address, value);
  endtask

  // The device models print their rule hits, except in twr_zero, where the
  // pin monitor names every short distance and the models' hits are counted
  task automatic configure_devices();
    bit report;
    report = (test_name != "twr_zero");
    u_board0.configure(cas_latency, t_rcd, t_rp, t_ras, t_rc, field(t_wr), t_rfc, t_mrd, 10.0 * power_up, report, 1);
    u_board1.configure(cas_latency, t_rcd, t_rp, t_ras, t_rc, field(t_wr), t_rfc, t_mrd, 10.0 * power_up, report, 1);
    u_board2.configure(cas_latency, t_rcd, t_rp, t_ras, t_rc, field(t_wr), t_rfc, t_mrd, 10.0 * power_up, report, 1);
  endtask

  task automatic write_settings();
    reg_write(REG_TIMING0, timing0_value());
    reg_write(REG_TIMING1, timing1_value());
    reg_write(REG_TIMING2, timing2_value());
    reg_write(REG_SCHED, 32'(age_cap));
    reg_write(REG_FILL_LINES, 32'(fill_lines));
  endtask

  // Polls STATUS until all bits of the mask are set
  task automatic wait_status(logic [31:0] bits, real limit_us, string what);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    do begin
      repeat (10)
        @(posedge hclk);
      reg_read(REG_STATUS, status);
      if ((status & bits) != bits && $realtime - start > limit_us * 1000.0) begin
        bench_error($sformatf("%s: STATUS %08h, bits %08h not set within %0.0f us", what, status, bits, limit_us));
        stop_run();
      end
    end while ((status & bits) != bits);
  endtask

  task automatic start_controller(logic [31:0] control, bit cold, string what);
    configure_devices();
    write_settings();
    reg_write(REG_CTRL, control | CTRL_ENABLE | (cold ? CTRL_COLD : 32'h0));
    wait_status(32'(1 << STATUS_READY), cold ? 300.0 : 100.0, what);
  endtask

  task automatic expect_calibration_passed(string what);
    logic [31:0] status;
    logic [31:0] result;
    reg_read(REG_STATUS, status);
    reg_read(REG_CAL_RESULT, result);
    if (!status[STATUS_CAL_DONE] || status[STATUS_CAL_FAIL] || result[11:9] != 3'b000) begin
      bench_error($sformatf("%s: STATUS %08h, CAL_RESULT %08h, a passed calibration expected", what, status, result));
      stop_run();
    end
    bench_note($sformatf("%s: CAL_RESULT %08h, lane delays %0d %0d %0d", what, result, result[1:0], result[3:2],
                         result[5:4]));
  endtask

  task automatic release_resets();
    #(random_range(40, 90) * 1ns);
    hresetn = 1'b1;
    #(random_range(3, 30) * 1ns);
    rst_mem_n = 1'b1;
    #(random_range(3, 30) * 1ns);
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge hclk);
  endtask

  // ===========================================================================
  // AXI transactions
  // ===========================================================================

  // The tests judge every response themselves, so the scoreboard only records
  function automatic mctl_tb_transaction line_write(logic [3:0] id, logic [21:0] line, logic [511:0] data);
    mctl_tb_transaction transaction;
    transaction             = new();
    transaction.write       = 1;
    transaction.id          = id;
    transaction.address     = address_of_line(line);
    transaction.expect_kind = EXPECT_ANY;
    for (int beat = 0; beat < 8; beat++) begin
      transaction.data.push_back(data[64 * beat +: 64]);
      transaction.strobe.push_back(8'hFF);
    end
    return transaction;
  endfunction

  function automatic mctl_tb_transaction line_read(logic [3:0] id, logic [21:0] line);
    mctl_tb_transaction transaction;
    transaction             = new();
    transaction.write       = 0;
    transaction.id          = id;
    transaction.address     = address_of_line(line);
    transaction.expect_kind = EXPECT_ANY;
    return transaction;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int beat = 0; beat < 8; beat++)
      data[64 * beat +: 64] = random64();
    return data;
  endfunction

  // Waits for every given transaction, and stops the run on a hang
  task automatic wait_all(mctl_tb_transaction transactions [$], real limit_us, string what);
    realtime start;
    int      open;
    start = $realtime;
    do begin
      @(posedge clk_core);
      open = 0;
      foreach (transactions[index])
        if (!transactions[index].done)
          open++;
      if (open > 0 && $realtime - start > limit_us * 1000.0) begin
        bench_error($sformatf("%s: %0d of %0d AXI transactions not ended within %0.0f us", what, open,
                              transactions.size(), limit_us));
        stop_run();
      end
    end while (open > 0);
  endtask

  // Full-line writes of the given lines, every B OKAY
  task automatic write_lines(logic [21:0] lines [$], ref logic [511:0] data [logic [21:0]], input string what);
    mctl_tb_transaction writes [$];
    foreach (lines[index]) begin
      data[lines[index]] = random_line();
      writes.push_back(line_write(4'(index % 4), lines[index], data[lines[index]]));
      u_axi.issue(writes[$]);
    end
    wait_all(writes, 20.0, what);
    foreach (writes[index])
      if (writes[index].bresp !== RESP_OKAY)
        bench_error($sformatf("%s: B response %0d for the full-line write of line %06h, OKAY expected", what,
                              writes[index].bresp, lines[index]));
  endtask

  // ===========================================================================
  // Test lane_cal_fail: three devices of lane 1 float from power-up
  // ===========================================================================

  // A read that needs a dead lane ends within 10 us of its AR handshake
  localparam real READ_BOUND_NS = 10000.0;

  // Lane 1 keeps device 4 alone, so no delay of the lane has two matching
  // devices and calibration fails it while its rck runs
  task automatic test_lane_cal_fail();
    string              what;
    logic [31:0]        status;
    logic [31:0]        result;
    logic [21:0]        lines [$];
    logic [511:0]       data [logic [21:0]];
    mctl_tb_transaction reads [$];
    int                 okay_written;
    int                 okay_wrong;
    int                 shown;

    what = "lane_cal_fail";
    start_controller(CTRL_FILL, 1, what);
    reg_read(REG_STATUS, status);
    reg_read(REG_CAL_RESULT, result);
    bench_note($sformatf("%s: STATUS %08h, CAL_RESULT %08h after start-up", what, status, result));
    if (!status[STATUS_CAL_DONE] || !status[STATUS_CAL_FAIL] || result[11:9] != 3'b010) begin
      bench_error($sformatf("%s: STATUS %08h, CAL_RESULT %08h, CAL_FAIL with the fail bit of lane 1 alone expected",
                            what, status, result));
      stop_run();
    end

    for (int index = 0; index < 16; index++)
      lines.push_back(22'(96 + 5 * index));
    write_lines(lines, data, what);

    foreach (lines[index]) begin
      reads.push_back(line_read(4'(index % 4), lines[index]));
      u_axi.issue(reads[$]);
    end
    wait_all(reads, 20.0, what);
    foreach (reads[index])
      if (real'(reads[index].done_cycle - reads[index].accept_cycle) * 2.0 * core_half_ns > READ_BOUND_NS)
        bench_error($sformatf("%s: read of line %06h ended %0.0f ns after its AR handshake, within %0.0f ns expected",
                              what, lines[index],
                              real'(reads[index].done_cycle - reads[index].accept_cycle) * 2.0 * core_half_ns,
                              READ_BOUND_NS));

    // every beat needs lane 1
    okay_written = 0;
    okay_wrong   = 0;
    shown        = 0;
    foreach (reads[index])
      for (int beat = 0; beat < 8; beat++)
        if (reads[index].rresp[beat] === RESP_OKAY) begin
          if (reads[index].rdata[beat] === data[lines[index]][64 * beat +: 64])
            okay_written++;
          else
            okay_wrong++;
          if (shown < 8)
            bench_note($sformatf("%s: line %06h beat %0d OKAY with %016h, written %016h", what, lines[index], beat,
                                 reads[index].rdata[beat], data[lines[index]][64 * beat +: 64]));
          shown++;
        end
    if (okay_wrong > 0)
      bench_error($sformatf("%s: %0d of 128 read beats OKAY with data that was never written, SLVERR expected", what,
                            okay_wrong));
    if (okay_written > 0)
      bench_error($sformatf("%s: %0d of 128 read beats OKAY through a lane that failed calibration, SLVERR expected",
                            what, okay_written));

    reg_read(REG_STATUS, status);
    bench_note($sformatf("%s: %0d of 128 read beats OKAY, STATUS %08h after the reads", what, okay_written + okay_wrong,
                         status));
    if (status[9:7] !== 3'b010 || !status[STATUS_READY])
      bench_error($sformatf("%s: STATUS %08h after the reads, LANE_DEAD bit 8 (lane 1) alone and READY expected", what,
                            status));
    reg_read(REG_IRQ_STATUS, status);
    if (!status[IRQ_CAL_FAIL])
      bench_error($sformatf("%s: IRQ_STATUS %08h after the reads, CAL_FAIL expected", what, status));
  endtask

  // ===========================================================================
  // Test cl_change: CL 2 to 3 and back over a warm enable
  // ===========================================================================

  // Writes eight lines, changes CL while the launcher idles, and reads them back
  task automatic change_latency(logic [21:0] first, int latency, string label);
    string              what;
    logic [21:0]        lines [$];
    logic [511:0]       data [logic [21:0]];
    mctl_tb_transaction reads [$];
    logic [31:0]        result;
    int                 wrong;
    int                 first_wrong;

    what = $sformatf("cl_change, CL %0d to %0d%s", cas_latency, latency, label);
    for (int index = 0; index < 8; index++)
      lines.push_back(first + 22'(3 * index));
    write_lines(lines, data, what);

    reg_write(REG_CTRL, 32'h0);
    wait_status(32'(1 << STATUS_IDLE), 20.0, what);
    cas_latency = latency;
    configure_devices();
    reg_write(REG_TIMING0, timing0_value());
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait_status(32'(1 << STATUS_READY), 100.0, what);
    reg_read(REG_CAL_RESULT, result);
    bench_note($sformatf("%s: CAL_RESULT %08h after the warm enable", what, result));

    foreach (lines[index]) begin
      reads.push_back(line_read(4'(index % 4), lines[index]));
      u_axi.issue(reads[$]);
    end
    wait_all(reads, 20.0, what);
    foreach (reads[index]) begin
      wrong = 0;
      first_wrong = -1;
      for (int beat = 0; beat < 8; beat++)
        if (reads[index].rresp[beat] !== RESP_OKAY || reads[index].rdata[beat] !== data[lines[index]][64 * beat +: 64]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = beat;
        end
      if (wrong > 0)
        bench_error($sformatf("%s: line %06h, %0d of 8 beats wrong, beat %0d response %0d data %016h, OKAY with %016h written expected",
                              what, lines[index], wrong, first_wrong, reads[index].rresp[first_wrong],
                              reads[index].rdata[first_wrong], data[lines[index]][64 * first_wrong +: 64]));
    end
  endtask

  // Round trips with the token in the middle of its phase window, short
  // enough for CL 3 (specification, section 12.7). Going back to CL 2 after
  // the change from CL 2 finds the delays of CL 2's calibration, so the way
  // from CL 3 is also taken after a core reset that calibrates at CL 3.
  task automatic test_cl_change();
    u_board0.set_delay(1250);
    u_board1.set_delay(8750);
    u_board2.set_delay(16250);
    start_controller(32'h0, 1, "cl_change");
    expect_calibration_passed("cl_change, CL 2");
    change_latency(22'd64, 3, "");
    change_latency(22'd65, 2, " after CL 2 to 3");

    #1ns;
    rst_core_n = 1'b0;
    repeat (4)
      @(posedge clk_core);
    #1ns;
    rst_core_n = 1'b1;
    repeat (40)
      @(posedge clk_mem);
    cas_latency = 3;
    start_controller(32'h0, 0, "cl_change, start at CL 3");
    expect_calibration_passed("cl_change, CL 3");
    change_latency(22'd66, 2, " from a start at CL 3");
  endtask

  // ===========================================================================
  // Test inject_core_reset: a core reset early in an armed WRITE burst
  // ===========================================================================

  task automatic inject_case(int offset, int device, logic [3:0] xor_a, logic [3:0] xor_b);
    string              what;
    logic [21:0]        line;
    logic [511:0]       data;
    logic [31:0]        inject;
    logic [95:0]        clean;
    logic [95:0]        expected;
    mctl_tb_transaction write;
    realtime            start;
    int                 injected;

    what   = $sformatf("inject_core_reset, reset %0d clk_mem cycles after the WRITE", offset);
    line   = 22'(160 + 9 * offset);
    data   = random_line();
    inject = {4'h0, 8'hFF, xor_b, xor_a, 12'(1 << device)};
    reg_write(REG_INJECT, inject);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_INJ_ARM);

    watch_write(line, offset);
    write = line_write(4'(offset), line, data);
    u_axi.issue(write);
    start = $realtime;
    while (!watch_complete) begin
      @(posedge clk_mem);
      if ($realtime - start > 20000.0) begin
        bench_error($sformatf("%s: no whole WRITE burst of line %06h within 20 us", what, line));
        stop_run();
      end
    end
    watching     = 0;
    reset_offset = -1;
    while (rst_core_n !== 1'b1)
      @(posedge clk_mem);

    // every beat of the burst with the pattern on the device
    injected = 0;
    if (watch_bursts != 1)
      bench_error($sformatf("%s: %0d WRITE bursts of line %06h, one expected", what, watch_bursts, line));
    for (int beat = 0; beat < 8; beat++) begin
      clean    = encode_beat(data[64 * beat +: 64]);
      expected = clean;
      expected[8 * device +: 8] ^= {xor_b, xor_a};
      if (watch_enable[beat] !== 12'hFFF || watch_mask[beat] !== 12'h000)
        bench_error($sformatf("%s: beat %0d of line %06h with dq_oe %03h and dqm %03h, the whole burst expected", what,
                              beat, line, watch_enable[beat], watch_mask[beat]));
      else if (watch_word[beat] === expected)
        injected++;
      else
        bench_error($sformatf("%s: beat %0d of line %06h not injected, device %0d drives %02h, %02h expected (clean %02h, INJECT %08h)",
                              what, beat, line, device, watch_word[beat][8 * device +: 8], expected[8 * device +: 8],
                              clean[8 * device +: 8], inject));
    end
    bench_note($sformatf("%s: %0d of 8 beats injected on device %0d", what, injected, device));

    // the next case starts from a warm enable with calibration
    repeat (40)
      @(posedge clk_mem);
    write_settings();
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait_status(32'(1 << STATUS_READY), 100.0, $sformatf("%s, restart", what));
    expect_calibration_passed($sformatf("%s, restart", what));
  endtask

  task automatic test_inject_core_reset();
    start_controller(32'h0, 1, "inject_core_reset");
    expect_calibration_passed("inject_core_reset");
    inject_case(0, 2, 4'h5, 4'hA);
    inject_case(1, 5, 4'h1, 4'hF);
    inject_case(2, 9, 4'hC, 4'h3);
    inject_case(3, 11, 4'h8, 4'h6);
  endtask

  // ===========================================================================
  // Test twr_zero: the tWR field of 0 in FILL and in RUN
  // ===========================================================================

  localparam logic [31:0] TIMING0_TWR_ZERO = 32'h08E5_0222;
  localparam int          CLOSE_NEEDED     = 8;

  // Refresh comes every 100 clk_mem cycles in FILL and every 160 clk_core
  // cycles in RUN, each with PRECHARGE ALL, and the writes in RUN alternate
  // between two rows of one bank, so a PRECHARGE follows most WRITEs closely
  task automatic test_twr_zero();
    string        what;
    logic [31:0]  status;
    logic [21:0]  lines [$];
    logic [511:0] data [logic [21:0]];

    what         = "twr_zero";
    t_wr         = 0;
    refresh_mem  = 100;
    refresh_core = 160;
    fill_lines   = 512;
    age_cap      = 0;
    if (timing0_value() != TIMING0_TWR_ZERO) begin
      bench_error($sformatf("%s: TIMING0 %08h built, %08h expected", what, timing0_value(), TIMING0_TWR_ZERO));
      stop_run();
    end
    run_part = 0;
    start_controller(CTRL_FILL, 1, what);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_FILL_DONE])
      bench_error($sformatf("%s: STATUS %08h after start-up, FILL_DONE expected", what, status));

    run_part = 1;
    for (int index = 0; index < 48; index++)
      lines.push_back(22'(index / 2 + 512 * (index % 2)));
    write_lines(lines, data, what);
    repeat (400)
      @(posedge clk_mem);

    for (int part = 0; part < 2; part++) begin
      bench_note($sformatf("%s, %s: %0d PRECHARGEs after a WRITE to their bank, %0d within %0d cycles, shortest %0d cycles",
                           what, part_name[part], precharges_after_write[part], precharges_close[part],
                           least_distance() + CLOSE_SLACK, shortest_distance[part]));
      if (distance_errors[part] > 0)
        bench_error($sformatf("%s, %s: %0d PRECHARGEs closer than %0d cycles to the WRITE to their bank, shortest %0d cycles",
                              what, part_name[part], distance_errors[part], least_distance(), shortest_distance[part]));
      if (precharges_close[part] < CLOSE_NEEDED)
        bench_error($sformatf("%s, %s: %0d PRECHARGEs within %0d cycles of a WRITE to their bank, at least %0d needed to test tWR",
                              what, part_name[part], precharges_close[part], least_distance() + CLOSE_SLACK,
                              CLOSE_NEEDED));
    end
  endtask

  // The review tests read the operation FIFO's ports, the hold synchroniser and
  // the register strobes inside the block, so a netlist bench leaves them out
`ifndef MCTL_TB_PORTS_ONLY

  // ===========================================================================
  // Test opfifo_core_reset: core resets under traffic with the hold one edge late
  // ===========================================================================

  // Operation words as the launcher takes them from its FIFO
  localparam int OPERATION_BITS = 29;

  function automatic string operation_text(logic [OPERATION_BITS-1:0] word);
    logic [21:0] line;
    line = line_of_location(word[26:25], word[24:12], {word[11:5], 3'b000});
    case (word[28:27])
      2'd0:    return $sformatf("READ of line %06h", line);
      2'd1:    return $sformatf("WRITE of line %06h from buffer line %0d", line, word[4:0]);
      2'd2:    return "REFRESH";
      default: return $sformatf("operation of kind 3 (%08h)", word);
    endcase
  endfunction

  // Every word that the launcher pops must be the oldest word pushed since the
  // FIFO was last cleared. While the read side is held in reset it restarts at
  // pointer zero, so of the words pushed it can still see only the last ones,
  // as many as the write pointer counts from zero.
  logic [OPERATION_BITS-1:0] fifo_words [$];
  int                        fifo_pushes   = 0;
  int                        fifo_pops     = 0;
  int                        pops_total    = 0;
  bit                        fifo_checking = 0;
  string                     fifo_case     = "opfifo_core_reset, before the first reset";
  string                     fifo_detail   = "";

  always @(posedge clk_core)
    if (fifo_checking && dut.u_launch.u_op_fifo.wr_rst_n === 1'b1 && dut.u_launch.u_op_fifo.wr_en === 1'b1
        && dut.u_launch.u_op_fifo.wr_full === 1'b0) begin
      fifo_words.push_back(dut.u_launch.u_op_fifo.wr_data);
      fifo_pushes++;
    end

  always @(posedge clk_mem)
    if (fifo_checking) begin
      if (dut.u_launch.u_op_fifo.rd_rst_n !== 1'b1) begin
        while (fifo_words.size() > int'(dut.u_launch.u_op_fifo.wr_pointer))
          void'(fifo_words.pop_front());
        fifo_pushes = fifo_words.size();
        fifo_pops   = 0;
      end else if (dut.u_launch.u_op_fifo.rd_en === 1'b1 && dut.u_launch.u_op_fifo.rd_empty === 1'b0) begin
        fifo_pops++;
        pops_total++;
        if (fifo_words.size() == 0)
          bench_error($sformatf("%s: pop %0d since the FIFO was cleared with %0d pushes, %s never pushed (%s)",
                                fifo_case, fifo_pops, fifo_pushes, operation_text(dut.u_launch.u_op_fifo.rd_data),
                                fifo_detail));
        else begin
          if (dut.u_launch.u_op_fifo.rd_data !== fifo_words[0])
            bench_error($sformatf("%s: pop %0d since the FIFO was cleared took %s, %s pushed (%s)", fifo_case,
                                  fifo_pops, operation_text(dut.u_launch.u_op_fifo.rd_data),
                                  operation_text(fifo_words[0]), fifo_detail));
          void'(fifo_words.pop_front());
        end
      end
    end

  // READ and WRITE commands at the pins, each against a read or write issued
  // on AXI for its line. Calibration uses the reserved line.
  int          reads_open [logic [21:0]];
  int          writes_open [logic [21:0]];
  bit          pin_checking = 0;
  bit          pin_cke      = 0;
  logic [12:0] pin_row [4];

  always @(posedge lane0_ck) begin
    logic [21:0] line;
    if (pin_checking && pin_cke && sd_cs_n === 1'b0)
      case ({sd_ras_n, sd_cas_n, sd_we_n})
        3'b011:
          pin_row[sd_ba] = sd_a;
        3'b101: begin
          line = line_of_location(sd_ba, pin_row[sd_ba], sd_a[9:0]);
          if (line != CALIBRATION_LINE) begin
            if (!reads_open.exists(line) || reads_open[line] == 0)
              bench_error($sformatf("%s: READ of line %06h at the pins with no read of it issued (%s)", fifo_case,
                                    line, fifo_detail));
            else
              reads_open[line]--;
          end
        end
        3'b100: begin
          line = line_of_location(sd_ba, pin_row[sd_ba], sd_a[9:0]);
          if (line != CALIBRATION_LINE) begin
            if (!writes_open.exists(line) || writes_open[line] == 0)
              bench_error($sformatf("%s: WRITE of line %06h at the pins with no write of it issued (%s)", fifo_case,
                                    line, fifo_detail));
            else
              writes_open[line]--;
          end
        end
        default: ;
      endcase
    pin_cke = (sd_cke === 1'b1);
  end

  function automatic void issue_checked(mctl_tb_transaction transaction);
    logic [21:0] line;
    line = line_of(transaction.address);
    if (transaction.write)
      writes_open[line] = writes_open.exists(line) ? writes_open[line] + 1 : 1;
    else
      reads_open[line] = reads_open.exists(line) ? reads_open[line] + 1 : 1;
  endfunction

  // The hold synchroniser's first stage keeps its old value at the first
  // clk_mem edge after the reset falls, as a metastable flop may resolve,
  // while the write pointer's synchroniser takes the new value at once
  logic hold_stage_old;

  task automatic core_reset_hold_late();
    hold_stage_old = dut.u_launch.u_hold_sync.sync_stage1;
    force dut.u_launch.u_hold_sync.sync_stage1 = hold_stage_old;
    rst_core_n = 1'b0;
    @(posedge clk_mem);
    #1ns;
    release dut.u_launch.u_hold_sync.sync_stage1;
  endtask

  localparam int OPFIFO_LINES     = 24;
  localparam int OPFIFO_CASE_OPS  = 6;
  localparam int OPFIFO_CYCLES    = 8;
  localparam int OPFIFO_OFFSETS   = 5;
  localparam int OPFIFO_OFFSET_PS = 2000;
  localparam int OPFIFO_WATCHDOG  = 3000;

  logic [21:0]  opfifo_lines [$];
  logic [511:0] opfifo_data [logic [21:0]];
  int           late_pops_cases = 0;

  // Three full-line writes and three reads of other lines per case, so that
  // the read pointer is not back at zero when the reset falls. The reset
  // falls some clk_mem cycles after the case's third pop, with operations
  // still queued, or after its sixth, as the FIFO drains and the launcher
  // comes free.
  task automatic opfifo_case(int index, int reference, int cycles, int offset_ps);
    string              what;
    logic [21:0]        line;
    logic [511:0]       new_data [logic [21:0]];
    mctl_tb_transaction traffic [$];
    mctl_tb_transaction reads [$];
    int                 first_pop;
    int                 pops_at_reset;
    realtime            start;
    bit                 old_content;
    bit                 new_content;

    what        = $sformatf("opfifo_core_reset, reset %0d ps after a clk_mem edge", offset_ps);
    fifo_case   = what;
    fifo_detail = $sformatf("case %0d, %0d cycles after its pop %0d", index, cycles, reference);

    first_pop = pops_total;
    for (int operation = 0; operation < OPFIFO_CASE_OPS; operation++) begin
      line = opfifo_lines[(7 * index + 3 * operation) % OPFIFO_LINES];
      if (operation % 2 == 0) begin
        new_data[line] = random_line();
        traffic.push_back(line_write(4'(operation), line, new_data[line]));
      end else
        traffic.push_back(line_read(4'(operation), line));
      issue_checked(traffic[$]);
      u_axi.issue(traffic[$]);
    end

    start = $realtime;
    while (pops_total < first_pop + reference) begin
      @(posedge clk_mem);
      if ($realtime - start > 20000.0) begin
        bench_error($sformatf("%s: %0d of %0d operations popped within 20 us (%s)", what, pops_total - first_pop,
                              reference, fifo_detail));
        stop_run();
      end
    end
    repeat (cycles)
      @(posedge clk_mem);
    #(offset_ps * 1ps);
    pops_at_reset = pops_total;
    core_reset_hold_late();
    #199ns;
    if (pops_total != pops_at_reset)
      late_pops_cases++;
    rst_core_n = 1'b1;
    reads_open.delete();
    writes_open.delete();

    // recovery: settings, warm enable with calibration
    repeat (40)
      @(posedge clk_mem);
    write_settings();
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait_status(32'(1 << STATUS_READY), 100.0, $sformatf("%s, restart", what));
    expect_calibration_passed($sformatf("%s, restart", what));

    // every line holds its old or, if written in this case, its new content
    foreach (opfifo_lines[index_line]) begin
      reads.push_back(line_read(4'(index_line % 4), opfifo_lines[index_line]));
      issue_checked(reads[$]);
      u_axi.issue(reads[$]);
    end
    wait_all(reads, 20.0, $sformatf("%s, read back", what));
    foreach (reads[index_read]) begin
      logic [511:0] data;
      bit           okay;
      line = opfifo_lines[index_read];
      okay = 1;
      for (int beat = 0; beat < 8; beat++) begin
        data[64 * beat +: 64] = reads[index_read].rdata[beat];
        if (reads[index_read].rresp[beat] !== RESP_OKAY)
          okay = 0;
      end
      old_content = okay && data === opfifo_data[line];
      new_content = okay && new_data.exists(line) && data === new_data[line];
      if (new_content)
        opfifo_data[line] = new_data[line];
      else if (!old_content)
        bench_error($sformatf("%s: line %06h read back %s after recovery, its %s expected (%s)", what, line,
                              okay ? "with other data" : "with an error response",
                              new_data.exists(line) ? "old or new content" : "old content", fifo_detail));
    end
  endtask

  task automatic test_opfifo_core_reset();
    int      index;
    int      bursts;
    realtime start;

    extend_watchdog(OPFIFO_WATCHDOG);
    fifo_checking = 1;
    pin_checking  = 1;
    start_controller(32'h0, 1, "opfifo_core_reset");
    expect_calibration_passed("opfifo_core_reset");
    for (int line = 0; line < OPFIFO_LINES; line++)
      opfifo_lines.push_back(22'(1024 + 97 * line));
    foreach (opfifo_lines[line])
      writes_open[opfifo_lines[line]] = 1;
    bursts = write_bursts;
    write_lines(opfifo_lines, opfifo_data, "opfifo_core_reset, lines before the resets");

    // B comes before the burst, and a core reset loses a write not yet driven
    start = $realtime;
    while (write_bursts < bursts + OPFIFO_LINES) begin
      @(posedge clk_mem);
      if ($realtime - start > 20000.0) begin
        bench_error($sformatf("opfifo_core_reset: %0d of %0d WRITE bursts driven within 20 us",
                              write_bursts - bursts, OPFIFO_LINES));
        stop_run();
      end
    end

    index = 0;
    for (int reference = OPFIFO_CASE_OPS / 2; reference <= OPFIFO_CASE_OPS; reference += OPFIFO_CASE_OPS / 2)
      for (int cycles = 0; cycles < OPFIFO_CYCLES; cycles++)
        for (int offset = 0; offset < OPFIFO_OFFSETS; offset++) begin
          opfifo_case(index, reference, cycles, 1000 + OPFIFO_OFFSET_PS * offset);
          index++;
        end
    bench_note($sformatf("opfifo_core_reset: %0d resets, %0d with a pop after the reset fell, %0d pops in all",
                         index, late_pops_cases, pops_total));
  endtask

  // ===========================================================================
  // Test ahb_short_core_reset: a core reset pulse of 3 ns across AHB accesses
  // ===========================================================================

  localparam real         CORE_PULSE_NS    = 3.0;
  localparam int          PULSE_WATCHDOG   = 2500;
  localparam int          PULSE_STEPS      = 160;
  localparam int          PULSE_STEP_PS    = 1000;
  localparam int          HCLK_PHASES      = 5;
  localparam logic [31:0] FILL_LINES_RESET = 32'h003F_FFFF;
  localparam logic [31:0] SCHED_RESET      = 32'h0000_0004;
  localparam logic [31:0] SCHED_SET        = 32'h0000_0009;

  // The register file's access strobes, with the time of the last one
  bit      strobe_watch  = 0;
  int      write_strobes = 0;
  int      read_strobes  = 0;
  realtime write_strobe_time;
  realtime read_strobe_time;
  longint  hclk_edges    = 0;

  always @(posedge hclk)
    hclk_edges++;

  always @(posedge clk_core)
    if (strobe_watch) begin
      if (dut.u_regs.access_write === 1'b1) begin
        write_strobes++;
        write_strobe_time = $realtime;
      end
      if (dut.u_regs.access_read === 1'b1) begin
        read_strobes++;
        read_strobe_time = $realtime;
      end
    end

  // Outcomes over the sweep: write and read, OKAY and ERROR, taken or not
  int outcome_count [2][2][2];

  // Failures by rule, the first few of each in full
  localparam int PULSE_RULES      = 4;
  localparam int PULSE_RULE_SHOWN = 3;

  int    rule_failures [PULSE_RULES] = '{0, 0, 0, 0};
  string rule_text [PULSE_RULES]     = '{"ended OKAY without the core taking them",
                                         "ended OKAY with the wrong register value",
                                         "ended ERROR with a lasting effect",
                                         "broke the response form or the reset"};

  function automatic void pulse_error(int rule, string message);
    rule_failures[rule]++;
    if (rule_failures[rule] <= PULSE_RULE_SHOWN)
      bench_error(message);
  endfunction

  // One access to FILL_LINES driven at the pins, with the pulse placed from
  // the edge that takes its address phase
  task automatic cut_access(bit write, logic [31:0] value, int pulse_ps, output bit error,
                            output logic [31:0] read_data, output realtime pulse_fall, output bit form_bad);
    int waited;
    bit error_first;
    bit pulse_done;

    #2ns;
    u_ahb.ahb_sel   = 1'b1;
    u_ahb.ahb_trans = 2'b10;
    u_ahb.ahb_addr  = REG_FILL_LINES;
    u_ahb.ahb_write = write;
    u_ahb.ahb_size  = 3'd2;
    @(posedge hclk);
    while (ahb_readyout !== 1'b1)
      @(posedge hclk);

    pulse_fall = $realtime + pulse_ps * 1ps;
    pulse_done = 0;
    fork
      begin
        #(pulse_ps * 1ps);
        rst_core_n = 1'b0;
        #(CORE_PULSE_NS * 1ns);
        rst_core_n = 1'b1;
        pulse_done = 1;
      end
    join_none

    #2ns;
    u_ahb.ahb_sel   = 1'b0;
    u_ahb.ahb_trans = 2'b00;
    if (write)
      u_ahb.ahb_wdata = value;
    waited      = 0;
    error_first = 0;
    @(posedge hclk);
    while (ahb_readyout !== 1'b1 && waited < 200) begin
      if (ahb_resp === 1'b1)
        error_first = 1;
      waited++;
      @(posedge hclk);
    end
    if (waited >= 200) begin
      bench_error($sformatf("ahb_short_core_reset, pulse at %0d ps: access to FILL_LINES never completed", pulse_ps));
      stop_run();
    end
    error     = (ahb_resp === 1'b1);
    read_data = ahb_rdata;
    form_bad  = (error != error_first);
    wait (pulse_done);
  endtask

  task automatic short_pulse_case(bit write, int phase, int pulse_ps);
    string       what;
    string       after_text;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [31:0] sched;
    realtime     pulse_fall;
    realtime     strobe_time;
    int          strobes;
    bit          error;
    bit          form_bad;
    bit          taken_before;

    what     = $sformatf("ahb_short_core_reset, pulse at %0d ps", pulse_ps);
    previous = 32'h0011_0000 | 32'(pulse_ps / PULSE_STEP_PS);
    value    = 32'h0022_0000 | 32'(pulse_ps / PULSE_STEP_PS);
    reg_write(REG_SCHED, SCHED_SET);
    reg_write(REG_FILL_LINES, previous);

    // the access starts at an hclk edge of the given phase against clk_core
    do begin
      @(posedge hclk);
      #1ns;
    end while (hclk_edges % HCLK_PHASES != phase);
    write_strobes = 0;
    read_strobes  = 0;
    strobe_watch  = 1;
    cut_access(write, value, pulse_ps, error, read_data, pulse_fall, form_bad);
    repeat (4)
      @(posedge hclk);
    strobe_watch = 0;

    strobes      = write ? write_strobes : read_strobes;
    strobe_time  = write ? write_strobe_time : read_strobe_time;
    taken_before = (strobes > 0 && strobe_time < pulse_fall);
    outcome_count[write][error][strobes > 0]++;
    what       = $sformatf("%s: %s of FILL_LINES", what, write ? "write" : "read");
    after_text = $sformatf("after the %s of FILL_LINES", write ? "write" : "read");
    if (form_bad)
      pulse_error(3, $sformatf("%s ended %s without the two-cycle form (phase %0d)", what, error ? "ERROR" : "OKAY",
                               phase));
    if (strobes > 1)
      pulse_error(3, $sformatf("%s taken %0d times by the core (phase %0d)", what, strobes, phase));

    // the core is out of reset with its registers at their reset values
    reg_read(REG_SCHED, sched);
    reg_read(REG_FILL_LINES, after);
    if (sched !== SCHED_RESET)
      pulse_error(3, $sformatf("ahb_short_core_reset, pulse at %0d ps: SCHED %08h %s, reset value %08h expected (phase %0d)",
                               pulse_ps, sched, after_text, SCHED_RESET, phase));

    if (write) begin
      if (!error && strobes == 0)
        pulse_error(0, $sformatf("%s ended OKAY, but the core never took it and FILL_LINES reads %08h (phase %0d)", what,
                                 after, phase));
      else if (!error && !taken_before && after !== value)
        pulse_error(1, $sformatf("%s ended OKAY and was taken after the pulse, but FILL_LINES reads %08h, %08h expected (phase %0d)",
                                 what, after, value, phase));
      else if (!error && taken_before && after !== FILL_LINES_RESET)
        pulse_error(1, $sformatf("%s ended OKAY and was taken before the pulse, but FILL_LINES reads %08h, reset value expected (phase %0d)",
                                 what, after, phase));
      else if (error && after !== FILL_LINES_RESET)
        pulse_error(2, $sformatf("%s ended ERROR, but FILL_LINES reads %08h after the pulse, reset value %08h expected (%s, phase %0d)",
                                 what, after, FILL_LINES_RESET,
                                 strobes > 0 ? $sformatf("taken %0.3f ns after the pulse fell", (strobe_time - pulse_fall) / 1ns)
                                             : "never taken", phase));
    end else begin
      if (!error && strobes == 0)
        pulse_error(0, $sformatf("%s ended OKAY with %08h, but the core never took it (phase %0d)", what, read_data,
                                 phase));
      else if (!error && taken_before && read_data !== previous)
        pulse_error(1, $sformatf("%s ended OKAY with %08h, taken before the pulse, %08h expected (phase %0d)", what,
                                 read_data, previous, phase));
      else if (!error && !taken_before && read_data !== FILL_LINES_RESET)
        pulse_error(1, $sformatf("%s ended OKAY with %08h, taken after the pulse, reset value %08h expected (phase %0d)",
                                 what, read_data, FILL_LINES_RESET, phase));
      if (after !== FILL_LINES_RESET)
        pulse_error(3, $sformatf("ahb_short_core_reset, pulse at %0d ps: FILL_LINES reads %08h %s, reset value %08h expected (phase %0d)",
                                 pulse_ps, after, after_text, FILL_LINES_RESET, phase));
    end
  endtask

  // The sweep covers the whole data phase at every hclk phase against
  // clk_core, then the controller starts and serves AXI
  task automatic test_ahb_short_core_reset();
    logic [21:0]        lines [$];
    logic [511:0]       data [logic [21:0]];
    mctl_tb_transaction reads [$];
    string              kind [2] = '{"read", "write"};

    extend_watchdog(PULSE_WATCHDOG);
    for (int write = 1; write >= 0; write--)
      for (int phase = 0; phase < HCLK_PHASES; phase++)
        for (int step = 0; step < PULSE_STEPS; step++)
          short_pulse_case(write[0], phase, step * PULSE_STEP_PS);
    for (int rule = 0; rule < PULSE_RULES; rule++)
      if (rule_failures[rule] > PULSE_RULE_SHOWN)
        bench_note($sformatf("ahb_short_core_reset: %0d accesses %s, the first %0d shown", rule_failures[rule],
                             rule_text[rule], PULSE_RULE_SHOWN));
    for (int write = 0; write < 2; write++)
      bench_note($sformatf("ahb_short_core_reset, %ss: %0d OKAY and taken, %0d ERROR and never taken, %0d ERROR and taken, %0d OKAY and never taken",
                           kind[write], outcome_count[write][0][1], outcome_count[write][1][0],
                           outcome_count[write][1][1], outcome_count[write][0][0]));

    start_controller(32'h0, 1, "ahb_short_core_reset, start after the pulses");
    expect_calibration_passed("ahb_short_core_reset, start after the pulses");
    for (int index = 0; index < 8; index++)
      lines.push_back(22'(300 + 11 * index));
    write_lines(lines, data, "ahb_short_core_reset, start after the pulses");
    foreach (lines[index]) begin
      reads.push_back(line_read(4'(index % 4), lines[index]));
      u_axi.issue(reads[$]);
    end
    wait_all(reads, 20.0, "ahb_short_core_reset, start after the pulses");
    foreach (reads[index])
      for (int beat = 0; beat < 8; beat++)
        if (reads[index].rresp[beat] !== RESP_OKAY || reads[index].rdata[beat] !== data[lines[index]][64 * beat +: 64])
          bench_error($sformatf("ahb_short_core_reset, start after the pulses: line %06h beat %0d response %0d data %016h, OKAY with %016h expected",
                                lines[index], beat, reads[index].rresp[beat], reads[index].rdata[beat],
                                data[lines[index]][64 * beat +: 64]));
  endtask

`endif

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    $display("test %s seed %0d", test_name, seed);
    if (!(test_name inside {"lane_cal_fail", "cl_change", "inject_core_reset", "twr_zero", "opfifo_core_reset",
                            "ahb_short_core_reset"})) begin
      bench_error($sformatf("unknown test '%s'", test_name));
      end_requested = 1;
    end else begin
      lane1_floating = (test_name == "lane_cal_fail");
      release_resets();
      case (test_name)
        "lane_cal_fail":        test_lane_cal_fail();
        "cl_change":            test_cl_change();
        "inject_core_reset":    test_inject_core_reset();
`ifndef MCTL_TB_PORTS_ONLY
        "opfifo_core_reset":    test_opfifo_core_reset();
        "ahb_short_core_reset": test_ahb_short_core_reset();
`else
        "opfifo_core_reset", "ahb_short_core_reset":
          bench_error($sformatf("test '%s' needs the RTL's hierarchy", test_name));
`endif
        default:                test_twr_zero();
      endcase
      end_requested = 1;
    end
  end

endmodule
