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

  initial begin
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      bench_note($sformatf("watchdog at %0.0f us", watchdog_us));
    #(watchdog_us * 1us);
    bench_error($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    end_requested = 1;
  end

  always @(posedge clk_core)
    if (error_count >= error_limit || end_requested) begin
      if (error_count >= error_limit)
        $display("stopping after %0d errors", error_count);
      finish_run();
    end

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
    if (!(test_name inside {"lane_cal_fail", "cl_change", "inject_core_reset", "twr_zero"})) begin
      bench_error($sformatf("unknown test '%s'", test_name));
      end_requested = 1;
    end else begin
      lane1_floating = (test_name == "lane_cal_fail");
      release_resets();
      case (test_name)
        "lane_cal_fail":     test_lane_cal_fail();
        "cl_change":         test_cl_change();
        "inject_core_reset": test_inject_core_reset();
        default:             test_twr_zero();
      endcase
      end_requested = 1;
    end
  end

endmodule
