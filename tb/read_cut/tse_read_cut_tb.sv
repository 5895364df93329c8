`timescale 1ns/1ps

module tse_read_cut_tb;

  localparam int STATIONS = 4;
  localparam int KINDS = 6;
  localparam int OFFSETS = 40;
  localparam int PHASES = 3;
  localparam int APB_TIMEOUT = 100;
  localparam int STATUS_POLLS = 20;
  localparam int REPORT_LIMIT = 3;

  localparam real CLK_START = 0.5;
  localparam real PCLK_START = 3.217;
  localparam real PCLK_HALF = 5.0;
  localparam real OFFSET_STEP = 2.5;
  localparam real RESET_NS = 40.0;
  localparam real RELEASE_PHASE = 0.3;
  localparam real WATCHDOG_NS = 1000000.0;

  // kinds of read
  localparam int KIND_THRESHOLD = 0;
  localparam int KIND_PITCH = 1;
  localparam int KIND_CANCEL = 2;
  localparam int KIND_ALIGN = 3;
  localparam int KIND_EXTRAP_LOW = 4;
  localparam int KIND_EXTRAP_HIGH = 5;

  // register map
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CANCEL = 16'h0010;
  localparam logic [31:0] THRESHOLD_MASK = 32'h0000_07FF;
  localparam logic [31:0] PITCH_MASK = 32'h0000_1FFF;
  localparam logic [31:0] CANCEL_MASK = 32'h0000_7FFF;
  localparam logic [31:0] THRESHOLD_RESET = 32'd256;
  localparam logic [31:0] PITCH_RESET = 32'd8000;
  localparam logic [31:0] CANCEL_RESET = 32'd64;

  // design ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] segment = '0;
  logic [63:0] exchange_in = '0;
  logic [9:0] scan_in = '0;

  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [1:0] trk_valid;
  wire [47:0] trk_data0;
  wire [47:0] trk_data1;
  wire [63:0] xch_w_out;
  wire [63:0] xch_e_out;
  wire [9:0] scan_out;

  tse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .seg_frame   (1'b0),
    .seg_mb1_0   (segment),
    .seg_mb1_1   (segment),
    .seg_mb2_0   (segment),
    .seg_mb2_1   (segment),
    .seg_mb3_0   (segment),
    .seg_mb3_1   (segment),
    .seg_mb4_0   (segment),
    .seg_mb4_1   (segment),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .trk_valid   (trk_valid),
    .trk_data0   (trk_data0),
    .trk_data1   (trk_data1),
    .xch_w_in    (exchange_in),
    .xch_w_out   (xch_w_out),
    .xch_e_in    (exchange_in),
    .xch_e_out   (xch_e_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real clk_period = 0.891;
  real clk_high = 0.445;

  // APB master results
  logic transfer_error = 1'b0;
  logic [31:0] transfer_data = '0;
  real response_time = 0.0;

  // sweep state
  logic [31:0] random_state = 32'h1;
  logic [31:0] last_value [0:KINDS-1];
  int reads [0:KINDS-1];
  int with_error [0:KINDS-1];
  int cut_without_error [0:KINDS-1];
  int done_before_cut [0:KINDS-1];
  int wrong_data [0:KINDS-1];
  int wrong_total = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $fatal(1, "%s", message);
  endtask

  // clk from +period_ns
  initial begin : clock_core
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.891;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_period = period_ps / 1000.0;
    clk_high = (period_ps / 2) / 1000.0;
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_period - clk_high);
    end
  end

  // pclk at 10 ns, at an odd offset to clk
  initial begin : clock_apb
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the sweep did not finish");
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // the first time from a moment on that lies a fraction of a clk period past a rising clk edge
  function automatic real at_clk_phase(input real moment, input real fraction);
    real phase;
    real delay;
    phase = moment - CLK_START - $floor((moment - CLK_START) / clk_period) * clk_period;
    delay = fraction * clk_period - phase;
    if (delay < 0.0)
      delay = delay + clk_period;
    return moment + delay;
  endfunction

  function automatic real phase_fraction(input int index);
    case (index)
      0: return 0.15;
      1: return 0.4;
      default: return 0.7;
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_THRESHOLD: return "ANGLE_THRESHOLD";
      KIND_PITCH: return "SECTOR_PITCH";
      KIND_CANCEL: return "CANCEL_DISTANCE";
      KIND_ALIGN: return "alignment entry";
      KIND_EXTRAP_LOW: return "extrapolation low half";
      default: return "extrapolation high half";
    endcase
  endfunction

  // addresses
  function automatic logic [15:0] station_register(input int station, input int index);
    return 16'h0100 + 16'h0010 * station + 16'h0004 * index;
  endfunction

  function automatic logic [15:0] align_address(input int station, input int copy, input int entry);
    return 16'h1000 + 16'h0800 * station + 16'h0400 * copy + 16'h0004 * entry;
  endfunction

  function automatic logic [15:0] extrap_address(input int station, input int copy, input int entry, input int half);
    return 16'h4000 + 16'h1000 * station + 16'h0800 * copy + 16'h0008 * entry + 16'h0004 * half;
  endfunction

  // a value that differs from zero, the reset value and the last one of its kind
  function automatic logic [31:0] fresh_value(input int kind, input logic [31:0] mask,
                                              input logic [31:0] reset_value);
    logic [31:0] value;
    value = next_random() & mask;
    while (value == 32'h0 || value == reset_value || value == last_value[kind])
      value = next_random() & mask;
    last_value[kind] = value;
    return value;
  endfunction

  // APB4 master, starting at a falling pclk edge with its setup phase
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("pready %b in a transfer to %h", apb_pready, address));
      @(negedge pclk);
      cycles = cycles + 1;
      if (cycles > APB_TIMEOUT)
        fail($sformatf("no pready after %0d pclk cycles in a transfer to %h", cycles, address));
    end
    response_time = $realtime - PCLK_HALF;
    transfer_error = apb_pslverr;
    transfer_data = apb_prdata;
    if ((^{apb_pslverr, apb_prdata}) === 1'bx)
      fail($sformatf("transfer to %h completed with unknown pslverr %b or prdata %h", address, apb_pslverr,
                     apb_prdata));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (transfer_error !== 1'b0)
      fail($sformatf("write of %h to %h completed with pslverr", data, address));
  endtask

  // core domain out of reset and the previous handshake back to idle
  task automatic wait_core_ready();
    int polls;
    polls = 0;
    do begin
      if (polls == STATUS_POLLS)
        fail($sformatf("STATUS still reads %h after %0d reads", transfer_data, STATUS_POLLS));
      apb_transfer(1'b0, ADDR_STATUS, 32'h0);
      if (transfer_error !== 1'b0)
        fail("read of STATUS completed with pslverr");
      polls = polls + 1;
    end while (transfer_data[0] !== 1'b0);
  endtask

  // rst_n low for at least the minimum length, both edges off the clk edges
  task automatic core_reset_at(input real fall_time);
    #(fall_time - $realtime);
    rst_n = 1'b0;
    #(at_clk_phase($realtime + RESET_NS, RELEASE_PHASE) - $realtime);
    rst_n = 1'b1;
  endtask

  // fresh contents and the address to read
  task automatic prepare_read(input int kind, input int number, output logic [15:0] address,
                              output logic [31:0] expected);
    int station;
    int entry;
    int copy;
    logic [31:0] low;
    logic [31:0] high;
    station = number % STATIONS;
    entry = next_random() % 256;
    copy = next_random() % 2;
    case (kind)
      KIND_THRESHOLD: begin
        address = station_register(station, 1);
        expected = fresh_value(kind, THRESHOLD_MASK, THRESHOLD_RESET);
        write_ok(address, expected);
      end
      KIND_PITCH: begin
        address = station_register(station, 0);
        expected = fresh_value(kind, PITCH_MASK, PITCH_RESET);
        write_ok(address, expected);
      end
      KIND_CANCEL: begin
        address = ADDR_CANCEL;
        expected = fresh_value(kind, CANCEL_MASK, CANCEL_RESET);
        write_ok(address, expected);
      end
      KIND_ALIGN: begin
        address = align_address(station, copy, entry);
        expected = fresh_value(kind, 32'hFFFF_FFFF, 32'h0);
        write_ok(align_address(station, next_random() % 2, entry), expected);
      end
      default: begin
        low = fresh_value(KIND_EXTRAP_LOW, 32'hFFFF_FFFF, 32'h0);
        high = fresh_value(KIND_EXTRAP_HIGH, 32'hFFFF_FFFF, 32'h0);
        write_ok(extrap_address(station, next_random() % 2, entry, 0), low);
        write_ok(extrap_address(station, next_random() % 2, entry, 1), high);
        address = extrap_address(station, copy, entry, kind == KIND_EXTRAP_HIGH);
        expected = kind == KIND_EXTRAP_HIGH ? high : low;
      end
    endcase
  endtask

  // one read with rst_n falling offset ns after its setup edge, moved to a clk phase
  task automatic cut_read(input int kind, input int offset_index, input int phase_index);
    logic [15:0] address;
    logic [31:0] expected;
    real setup_edge;
    real fall_time;
    real offset;
    wait_core_ready();
    prepare_read(kind, reads[kind], address, expected);
    reads[kind] = reads[kind] + 1;

    @(negedge pclk);
    setup_edge = $realtime + PCLK_HALF;
    fall_time = at_clk_phase(setup_edge + offset_index * OFFSET_STEP, phase_fraction(phase_index));
    offset = fall_time - setup_edge;
    fork
      apb_transfer(1'b0, address, 32'h0);
      core_reset_at(fall_time);
    join

    if (transfer_error === 1'b1) begin
      with_error[kind] = with_error[kind] + 1;
    end else begin
      if (fall_time < response_time)
        cut_without_error[kind] = cut_without_error[kind] + 1;
      else
        done_before_cut[kind] = done_before_cut[kind] + 1;
      if (transfer_data !== expected) begin
        wrong_data[kind] = wrong_data[kind] + 1;
        wrong_total = wrong_total + 1;
        if (wrong_data[kind] <= REPORT_LIMIT)
          $display("read of %h cut by rst_n %0.3f ns after setup: no pslverr, prdata %h, expected %h",
                   address, offset, transfer_data, expected);
      end
    end
  endtask

  // run
  initial begin : sweep
    int seed;
    int kind;
    int offset_index;
    int phase_index;
    int unmet;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ seed;
    for (kind = 0; kind < KINDS; kind = kind + 1) begin
      last_value[kind] = '0;
      reads[kind] = 0;
      with_error[kind] = 0;
      cut_without_error[kind] = 0;
      done_before_cut[kind] = 0;
      wrong_data[kind] = 0;
    end

    // both resets, the core side released first
    rst_n = 1'b0;
    presetn = 1'b0;
    #(at_clk_phase(RESET_NS, RELEASE_PHASE));
    rst_n = 1'b1;
    #(PCLK_HALF);
    presetn = 1'b1;
    repeat (6) @(negedge pclk);

    for (offset_index = 0; offset_index < OFFSETS; offset_index = offset_index + 1)
      for (phase_index = 0; phase_index < PHASES; phase_index = phase_index + 1)
        for (kind = 0; kind < KINDS; kind = kind + 1)
          cut_read(kind, offset_index, phase_index);

    // summary
    unmet = 0;
    for (kind = 0; kind < KINDS; kind = kind + 1) begin
      $display("%s: %0d reads, %0d with pslverr, %0d cut without pslverr, %0d done before the cut, %0d wrong",
               kind_name(kind), reads[kind], with_error[kind], cut_without_error[kind], done_before_cut[kind],
               wrong_data[kind]);
      if (cut_without_error[kind] == 0 || with_error[kind] == 0 || done_before_cut[kind] == 0)
        unmet = unmet + 1;
    end
    if (wrong_total > 0)
      fail($sformatf("%0d reads completed without pslverr and with data other than written", wrong_total));
    if (unmet > 0)
      fail($sformatf("%0d kinds of read did not meet every outcome of the sweep", unmet));
    $display("BENCH PASS");
    $finish;
  end

endmodule
