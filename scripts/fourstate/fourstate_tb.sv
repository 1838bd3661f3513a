`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF_NS = 3.75;
  localparam real HCLK_HALF_NS = 5.0;
  localparam int ROWS = 2;
  localparam int FRAME_BEATS = 256 * ROWS;
  localparam int CYCLE_LIMIT = 100000;
`ifdef DDN_MBIST
  localparam int MBIST_CYCLE_LIMIT = 4000;
`endif

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  logic [79:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  wire  [15:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  wire         m_axis_tuser;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;

`ifdef DDN_MBIST
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;
`endif

  ddn_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
`ifdef DDN_MBIST
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
`endif
    .irq(irq)
  );

  logic        clocks_running = 1'b0;
  logic        scramble_stream = 1'b0;
  logic        scramble_bus = 1'b0;
  logic        compute_released = 1'b0;
  logic        fabric_released = 1'b0;
  int unsigned cycle = 0;
  int unsigned edges_checked = 0;
  int unsigned output_beats = 0;
  logic        irq_seen = 1'b0;
`ifdef DDN_MBIST
  int unsigned tests_done = 0;
`endif

  task automatic fail(input string message);
    $display("FOURSTATE FAIL %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // clocks
  initial begin
    wait (clocks_running);
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    wait (clocks_running);
    #(1.3);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // control outputs at every edge of either clock, once their own reset has been released
  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    if (compute_released) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        fail($sformatf("unknown stream control: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      end
`ifdef DDN_MBIST
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail($sformatf("unknown memory test status: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
      end
`endif
    end
    if (fabric_released) begin
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail($sformatf("unknown bus control: hreadyout %b, hresp %b, irq %b", hreadyout, hresp, irq));
      end
      irq_seen = irq_seen | (irq === 1'b1);
    end
    if (compute_released || fabric_released) begin
      edges_checked++;
    end
  end

  // Random inputs while the resets are low. scan_en stays low, as in functional operation: a shift
  // during reset loads the reset values of the chain into flops that have no reset of their own and
  // hides them from the netlist's check.
  always @(negedge clk) begin
    if (scramble_stream) begin
      test_mode = $urandom_range(1);
      scan_in = $urandom;
      s_axis_tvalid = $urandom_range(1);
      s_axis_tdata = {$urandom, $urandom, $urandom};
      s_axis_tlast = $urandom_range(1);
      s_axis_tuser = $urandom_range(1);
      m_axis_tready = $urandom_range(1);
`ifdef DDN_MBIST
      mbist_start = $urandom_range(1);
`endif
    end
  end

  always @(negedge hclk) begin
    if (scramble_bus) begin
      hsel = $urandom_range(1);
      haddr = $urandom;
      htrans = $urandom;
      hwrite = $urandom_range(1);
      hsize = $urandom;
      hwdata = $urandom;
    end
  end

  // sink with random backpressure
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d output beats after %0d cycles", output_beats, cycle));
    end
    if (compute_released && !scramble_stream) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_beats++;
      end
      m_axis_tready <= $urandom_range(99) < 70;
    end
  end

  // AHB-Lite, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic commit_rows();
    logic [31:0] status;
    ahb_write(12'h00C, ROWS);
    ahb_write(12'h008, 32'h1);
    do begin
      ahb_transfer(1'b0, 12'h004, 32'h0, status);
    end while (status[1] !== 1'b0 || status[2] !== 1'b1);
  endtask

  // one beat, offered until taken
  task automatic send_beat(input logic first, input logic last);
    @(negedge clk);
    while ($urandom_range(99) < 20) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {$urandom, $urandom, $urandom};
    s_axis_tuser = first;
    s_axis_tlast = last;
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame(input int beats);
    for (int i = 0; i < beats; i++) begin
      send_beat(i == 0, i % 256 == 255);
    end
  endtask

  task automatic wait_beats(input int beats);
    while (output_beats < beats) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
  endtask

`ifdef DDN_MBIST
  // A start from the port is synchronized into clk by two flops, so the pulse lasts several cycles.
  // The kit's SRAM model holds no fault, so the test must end with mbist_fail low.
  task automatic port_test();
    int unsigned waited = 0;
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (4) @(negedge clk);
    mbist_start = 1'b0;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > MBIST_CYCLE_LIMIT) begin
        fail($sformatf("mbist_done low %0d cycles after a start from the port", waited));
      end
    end
    if (mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_fail %b after a test of fault-free memories", mbist_fail));
    end
    tests_done++;
  endtask
`endif

  task automatic pulse_compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
  endtask

  initial begin
`ifdef DDN_MBIST
    logic [31:0] status;
`endif

    // both resets fall with the clocks still, rst_n through the synchronizer's test bypass
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    test_mode = 1'b0;
    #1;
    scramble_stream = 1'b1;
    scramble_bus = 1'b1;
    clocks_running = 1'b1;

    // minimum lengths, with random inputs until each release
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        scramble_stream = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        s_axis_tvalid = 1'b0;
`ifdef DDN_MBIST
        mbist_start = 1'b0;
`endif
        @(posedge clk);
        #(1.0);
        rst_n = 1'b1;
        compute_released = 1'b1;
      end
      begin
        repeat (7) @(posedge hclk);
        @(negedge hclk);
        scramble_bus = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
        fabric_released = 1'b1;
      end
    join

    // two frames with a mismatch between them, which raises irq
    ahb_write(12'h000, 32'h1);
    commit_rows();
    send_frame(FRAME_BEATS);
    send_beat(1'b0, 1'b0);
    send_beat(1'b0, 1'b1);
    send_frame(FRAME_BEATS);
    wait_beats(2 * FRAME_BEATS);

`ifdef DDN_MBIST
    // a test from the port on the drained pipeline, then one from MBIST_CTRL ended by rst_n
    port_test();
    ahb_write(12'h030, 32'h1);
    repeat (500) @(posedge clk);
    ahb_transfer(1'b0, 12'h034, 32'h0, status);
    if (status[0] !== 1'b1 || status[3] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS %h: the test from MBIST_CTRL is not running", status));
    end
    pulse_compute_reset();
    repeat (10) @(posedge clk);
    if (mbist_done !== 1'b0) begin
      fail($sformatf("mbist_done %b after rst_n ended a test", mbist_done));
    end
    port_test();
`endif

    // each reset alone in mid-traffic, then a frame on a new commit
    fork
      send_frame(FRAME_BEATS / 2);
      begin
        repeat (100) @(posedge clk);
        pulse_compute_reset();
      end
    join
    pulse_fabric_reset();
    commit_rows();
    output_beats = 0;
    send_frame(FRAME_BEATS);
    wait_beats(FRAME_BEATS);

`ifdef DDN_MBIST
    $display("%0d clock edges checked, %0d output beats in the last frame, irq %s, %0d memory tests passed",
             edges_checked, output_beats, irq_seen ? "seen high" : "never high", tests_done);
`else
    $display("%0d clock edges checked, %0d output beats in the last frame, irq %s", edges_checked, output_beats,
             irq_seen ? "seen high" : "never high");
`endif
    if (!irq_seen) begin
      fail("irq never rose");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
