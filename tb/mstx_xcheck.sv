`timescale 1ns/1ps

module mstx_xcheck;

  // SETTINGS
  localparam real CORE_HALF_NS  = 3.75;
  localparam real FAB_HALF_NS   = 5.0;
  localparam real RESET_NS      = 40.0;         // minimum length of both resets
  localparam      SETTLE        = 2;            // cycles after release before checking
  localparam      CORE_CYCLES   = 200;
  localparam      FAB_CYCLES    = 150;          // same span as the core cycles
  localparam      REPORT_LIMIT  = 40;
  localparam      READY_LIMIT   = 32;           // fabric cycles an AHB read may wait

  localparam [11:0] R_ID     = 12'h000;
  localparam [11:0] R_STATUS = 12'h004;
  localparam [31:0] ID_VALUE = 32'h4D535458;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg fab_clk  = 1'b0;
  reg core_rst_n = 1'b0;
  reg fab_rst_n  = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FAB_HALF_NS)  fab_clk  = ~fab_clk;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
  end

  // PORTS
  wire [9:0]  qm_ready;
  wire        key_ready;
  wire [4:0]  mac_e_valid, mac_e_last, mac_e_keep;
  wire [4:0]  mac_p_valid, mac_p_last, mac_p_keep;
  wire [15:0] mac_e_data [0:4];
  wire [15:0] mac_p_data [0:4];
  wire [8:0]  scan_out;

  reg  [11:0] ahb_haddr  = 12'h000;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hsel   = 1'b0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize  = 3'd2;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mstx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),

    .qm_valid      (1'b0),
    .qm_ready      (qm_ready),
    .qm_data       (64'd0),
    .qm_sof        (1'b0),
    .qm_eof        (1'b0),
    .qm_bytes      (3'd0),
    .qm_port       (3'd0),
    .qm_express    (1'b0),
    .qm_sa         (4'd0),
    .qm_len        (11'd0),

    .key_valid     (1'b0),
    .key_ready     (key_ready),
    .key_data      (32'd0),
    .key_sa        (4'd0),
    .key_last      (1'b0),

    .mac0_e_valid  (mac_e_valid[0]),
    .mac0_e_ready  (1'b1),
    .mac0_e_data   (mac_e_data[0]),
    .mac0_e_last   (mac_e_last[0]),
    .mac0_e_keep   (mac_e_keep[0]),
    .mac0_p_valid  (mac_p_valid[0]),
    .mac0_p_ready  (1'b1),
    .mac0_p_data   (mac_p_data[0]),
    .mac0_p_last   (mac_p_last[0]),
    .mac0_p_keep   (mac_p_keep[0]),
    .mac1_e_valid  (mac_e_valid[1]),
    .mac1_e_ready  (1'b1),
    .mac1_e_data   (mac_e_data[1]),
    .mac1_e_last   (mac_e_last[1]),
    .mac1_e_keep   (mac_e_keep[1]),
    .mac1_p_valid  (mac_p_valid[1]),
    .mac1_p_ready  (1'b1),
    .mac1_p_data   (mac_p_data[1]),
    .mac1_p_last   (mac_p_last[1]),
    .mac1_p_keep   (mac_p_keep[1]),
    .mac2_e_valid  (mac_e_valid[2]),
    .mac2_e_ready  (1'b1),
    .mac2_e_data   (mac_e_data[2]),
    .mac2_e_last   (mac_e_last[2]),
    .mac2_e_keep   (mac_e_keep[2]),
    .mac2_p_valid  (mac_p_valid[2]),
    .mac2_p_ready  (1'b1),
    .mac2_p_data   (mac_p_data[2]),
    .mac2_p_last   (mac_p_last[2]),
    .mac2_p_keep   (mac_p_keep[2]),
    .mac3_e_valid  (mac_e_valid[3]),
    .mac3_e_ready  (1'b1),
    .mac3_e_data   (mac_e_data[3]),
    .mac3_e_last   (mac_e_last[3]),
    .mac3_e_keep   (mac_e_keep[3]),
    .mac3_p_valid  (mac_p_valid[3]),
    .mac3_p_ready  (1'b1),
    .mac3_p_data   (mac_p_data[3]),
    .mac3_p_last   (mac_p_last[3]),
    .mac3_p_keep   (mac_p_keep[3]),
    .mac4_e_valid  (mac_e_valid[4]),
    .mac4_e_ready  (1'b1),
    .mac4_e_data   (mac_e_data[4]),
    .mac4_e_last   (mac_e_last[4]),
    .mac4_e_keep   (mac_e_keep[4]),
    .mac4_p_valid  (mac_p_valid[4]),
    .mac4_p_ready  (1'b1),
    .mac4_p_data   (mac_p_data[4]),
    .mac4_p_last   (mac_p_last[4]),
    .mac4_p_keep   (mac_p_keep[4]),

    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),

    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in_0     (1'b0),
    .scan_in_1     (1'b0),
    .scan_in_2     (1'b0),
    .scan_in_3     (1'b0),
    .scan_in_4     (1'b0),
    .scan_in_5     (1'b0),
    .scan_in_6     (1'b0),
    .scan_in_7     (1'b0),
    .scan_in_8     (1'b0),
    .scan_out_0    (scan_out[0]),
    .scan_out_1    (scan_out[1]),
    .scan_out_2    (scan_out[2]),
    .scan_out_3    (scan_out[3]),
    .scan_out_4    (scan_out[4]),
    .scan_out_5    (scan_out[5]),
    .scan_out_6    (scan_out[6]),
    .scan_out_7    (scan_out[7]),
    .scan_out_8    (scan_out[8])
  );

  // BOOKKEEPING
  integer errors      = 0;
  integer core_checks = 0;
  integer fab_checks  = 0;
  integer read_checks = 0;
  integer core_seen   = 0;
  integer fab_seen    = 0;
  integer mac_data_unknown   = 0;
  integer ahb_rdata_unknown  = 0;
  reg     core_done   = 1'b0;
  reg     fab_done    = 1'b0;
  reg     bus_done    = 1'b0;

  task expect_known;
    input [8*16-1:0] name;
    input [31:0]     value;
    begin
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
          $display("XCHECK ERROR %0.2f ns: %0s = %0b", $realtime, name, value);
      end
    end
  endtask

  // CORE DOMAIN OUTPUTS
  // Sampled on the falling edge, away from the flops' updates.
  integer n;
  always @(negedge core_clk) begin
    if (core_rst_n && !core_done) begin
      core_seen = core_seen + 1;
      if (core_seen > SETTLE) begin
        expect_known("qm_ready", qm_ready);
        expect_known("key_ready", key_ready);
        expect_known("mac_e_valid", mac_e_valid);
        expect_known("mac_e_last", mac_e_last);
        expect_known("mac_e_keep", mac_e_keep);
        expect_known("mac_p_valid", mac_p_valid);
        expect_known("mac_p_last", mac_p_last);
        expect_known("mac_p_keep", mac_p_keep);
        expect_known("scan_out", scan_out);
        for (n = 0; n < 5; n = n + 1)
          if (^{mac_e_data[n], mac_p_data[n]} === 1'bx) mac_data_unknown = mac_data_unknown + 1;
        core_checks = core_checks + 1;
        if (core_checks == CORE_CYCLES) core_done = 1'b1;
      end
    end
  end

  // FABRIC DOMAIN OUTPUTS
  always @(negedge fab_clk) begin
    if (fab_rst_n && !fab_done) begin
      fab_seen = fab_seen + 1;
      if (fab_seen > SETTLE) begin
        expect_known("ahb_hreadyout", ahb_hreadyout);
        expect_known("ahb_hresp", ahb_hresp);
        expect_known("irq", irq);
        if (^ahb_hrdata === 1'bx) ahb_rdata_unknown = ahb_rdata_unknown + 1;
        fab_checks = fab_checks + 1;
        if (fab_checks == FAB_CYCLES) fab_done = 1'b1;
      end
    end
  end

  // AHB READS
  // The wait for hready is bounded, so that a stuck or unknown hreadyout still ends in a verdict.
  task wait_ready;
    integer cycles;
    begin
      cycles = 0;
      while (ahb_hready !== 1'b1 && cycles < READY_LIMIT) begin
        @(posedge fab_clk);
        cycles = cycles + 1;
      end
      if (ahb_hready !== 1'b1) begin
        errors = errors + 1;
        $display("XCHECK ERROR %0.2f ns: ahb_hready = %b for %0d cycles", $realtime, ahb_hready, READY_LIMIT);
      end
    end
  endtask

  task ahb_read;
    input  [11:0] address;
    output [31:0] data;
    output        response;
    begin
      @(posedge fab_clk);
      wait_ready;
      #1;
      ahb_hsel   = 1'b1;
      ahb_haddr  = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'd2;
      @(posedge fab_clk);
      #1;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr  = 12'h000;
      @(posedge fab_clk);
      wait_ready;
      data     = ahb_hrdata;
      response = ahb_hresp;
    end
  endtask

  reg [31:0] read_data;
  reg        read_response;

  initial begin
    @(posedge fab_rst_n);
    repeat (SETTLE + 3) @(posedge fab_clk);

    ahb_read(R_ID, read_data, read_response);
    $display("XCHECK read ID     = %h, hresp %b", read_data, read_response);
    expect_known("ahb_hrdata", read_data);
    if (read_data !== ID_VALUE || read_response !== 1'b0) begin
      errors = errors + 1;
      $display("XCHECK ERROR ID read gave %h, hresp %b, expected %h OKAY", read_data, read_response, ID_VALUE);
    end
    read_checks = read_checks + 1;

    // the core reset synchronizers have released by now
    repeat (10) @(posedge fab_clk);
    ahb_read(R_STATUS, read_data, read_response);
    $display("XCHECK read STATUS = %h, hresp %b", read_data, read_response);
    expect_known("ahb_hrdata", read_data);
    expect_known("ahb_hresp", read_response);
    read_checks = read_checks + 1;

    bus_done = 1'b1;
  end

  // VERDICT
  initial begin
    wait (core_done && fab_done && bus_done);
    $display("XCHECK checked %0d core cycles, %0d fabric cycles, %0d register reads", core_checks, fab_checks, read_checks);
    // data outputs are reported, not checked
    $display("XCHECK note: macN_x_data unknown in %0d port-cycles of %0d", mac_data_unknown, 5 * core_checks);
    $display("XCHECK note: ahb_hrdata unknown in %0d cycles of %0d", ahb_rdata_unknown, fab_checks);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish_and_return(0);
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
      $finish_and_return(1);
    end
  end

  initial begin
    #20000;
    $display("XCHECK FAIL timeout: core %0d, fabric %0d, reads %0d", core_checks, fab_checks, read_checks);
    $finish_and_return(2);
  end

endmodule
