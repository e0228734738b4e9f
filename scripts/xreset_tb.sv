// Four-state reset check: no control output of ortho_engine is unknown after reset.
`timescale 1ns/1ps
module xreset_tb;

  logic clk_core = 1'b0;
  logic clk_hk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hk_n = 1'b0;

  // Data inputs stay unknown throughout; valids and requests are low
  logic [63:0] fill_tdata = 'x;
  logic [63:0] dem_tdata = 'x;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_we = 1'bx;

  logic        fill_tready;
  logic [15:0] lreq_data;
  logic        lreq_valid;
  logic        dem_tready;
  logic [15:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  int          failures = 0;

  always #3.5714 clk_core = ~clk_core;
  always #10.0 clk_hk = ~clk_hk;

  ortho_engine dut (
    .clk_core    (clk_core),
    .clk_hk      (clk_hk),
    .rst_core_n  (rst_core_n),
    .rst_hk_n    (rst_hk_n),
    .fill_tdata  (fill_tdata),
    .fill_tvalid (1'b0),
    .fill_tlast  (1'bx),
    .fill_tready (fill_tready),
    .lreq_data   (lreq_data),
    .lreq_valid  (lreq_valid),
    .lreq_ready  (1'b0),
    .dem_tdata   (dem_tdata),
    .dem_tvalid  (1'b0),
    .dem_tlast   (1'bx),
    .dem_tready  (dem_tready),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tready  (1'b0),
    .reg_req     (1'b0),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      $display("XRESET unknown %s at %0t", name, $time);
    end
  endtask

  initial begin
    // Minimum lengths of the specification, both resets together
    repeat (12) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_hk);
    rst_hk_n = 1'b1;

    // Two edges for each reset synchronizer, then watch for a while
    repeat (4) @(posedge clk_hk);
    repeat (200) begin
      @(negedge clk_core);
      check_known("fill_tready", fill_tready);
      check_known("lreq_valid", lreq_valid);
      check_known("dem_tready", dem_tready);
      check_known("pix_tvalid", pix_tvalid);
      check_known("reg_ack", reg_ack);
      for (int chain = 0; chain < 8; chain++) begin
        check_known("scan_out", scan_out[chain]);
      end
    end

    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
