// Four-state run from an unknown start: no control output may be unknown once both resets have ended.
`timescale 1ps/1fs

module x_check_tb;

  localparam realtime CORE_HALF = 470.588;
  localparam realtime BF_HALF = 1017.2525;
  localparam realtime CHECK_PS = 4_000_000;

  logic [127:0] fh_tdata;
  logic [15:0]  fh_tkeep;
  logic         fh_tlast;
  logic         fh_tvalid;
  logic [63:0]  rsp_tdata;
  logic [7:0]   rsp_tkeep;
  logic         rsp_tlast;
  logic         rsp_tvalid;
  logic         rsp_tready;
  logic [383:0] iq_tdata;
  logic [3:0]   iq_tuser;
  logic         iq_tlast;
  logic         iq_tvalid;
  logic         iq_tready;
  logic [255:0] bw_tdata;
  logic [1:0]   bw_tuser;
  logic         bw_tlast;
  logic         bw_tvalid;
  logic         bw_tready;
  logic         sym_strobe;
  logic         core_clk = 1'b0;
  logic         bf_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n;
  logic         bf_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

`ifdef PRBX96
  prbx96 dut (.*);
`else
  prbx dut (.*);
`endif

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BF_HALF) bf_clk = ~bf_clk;

  // CONTROL OUTPUTS
  // Every output but the three data buses.
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"rsp_tkeep", "rsp_tlast", "rsp_tvalid", "iq_tuser", "iq_tlast", "iq_tvalid",
                             "bw_tuser", "bw_tlast", "bw_tvalid", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  int samples [OUTPUTS];
  int failures [OUTPUTS];
  realtime first_failure [OUTPUTS];
  logic checking = 1'b0;
  int core_reset_cycles;
  int bf_reset_cycles;

  assign unknown = {$isunknown(scan_out), $isunknown(bw_tvalid), $isunknown(bw_tlast), $isunknown(bw_tuser),
                    $isunknown(iq_tvalid), $isunknown(iq_tlast), $isunknown(iq_tuser),
                    $isunknown(rsp_tvalid), $isunknown(rsp_tlast), $isunknown(rsp_tkeep)};

  // Outputs are sampled in the middle of each half period of either clock.
  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index]++;
      if (unknown[index]) begin
        if (failures[index] == 0) begin
          first_failure[index] = $realtime;
        end
        failures[index]++;
      end
    end
  endtask

  always @(core_clk) begin
    #(CORE_HALF / 2);
    if (checking) sample();
  end

  always @(bf_clk) begin
    #(BF_HALF / 2);
    if (checking) sample();
  end

  // STIMULUS
  // The data inputs stay unknown while their valid is low, and the ready
  // inputs and the strobe change with known values.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      failures[index] = 0;
    end
    fh_tdata = 'x;
    fh_tkeep = 'x;
    fh_tlast = 1'bx;
    fh_tvalid = 1'b0;
    rsp_tready = 1'b1;
    iq_tready = 1'b1;
    bw_tready = 1'b1;
    sym_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    bf_rst_n = 1'b0;

    // POWER-UP
    // Both resets fall at time 0 and each rises after its own number of
    // whole periods, half a period after its last rising edge.
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)
        || !$value$plusargs("bf_reset_cycles=%d", bf_reset_cycles)) begin
      $fatal(1, "XCHECK needs +core_reset_cycles and +bf_reset_cycles");
    end
    #(1);
    $display("XCHECK START unknown %b, core_rst_n low for %0d core_clk cycles, bf_rst_n for %0d bf_clk cycles",
             unknown, core_reset_cycles, bf_reset_cycles);
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #(CORE_HALF);
        core_rst_n = 1'b1;
      end
      begin
        repeat (bf_reset_cycles) @(posedge bf_clk);
        #(BF_HALF);
        bf_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    fork
      repeat (int'(CHECK_PS / (2 * BF_HALF))) begin
        @(negedge bf_clk);
        iq_tready = $urandom_range(0, 1);
        bw_tready = $urandom_range(0, 1);
        sym_strobe = ($urandom_range(0, 255) == 0);
      end
      repeat (int'(CHECK_PS / (2 * CORE_HALF))) begin
        @(negedge core_clk);
        rsp_tready = $urandom_range(0, 1);
      end
    join

    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failures[index] > 0) begin
        $display("XCHECK UNKNOWN %s in %0d of %0d samples, first at %0.3f ns", names[index], failures[index],
                 samples[index], first_failure[index] / 1000.0);
      end else begin
        $display("XCHECK KNOWN %s in %0d samples", names[index], samples[index]);
      end
    end
    $display("XCHECK RESULT outputs %0d unknown %0d", OUTPUTS, count_failing());
    $finish;
  end

  function automatic int count_failing();
    int count = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      count += failures[index] > 0;
    end
    return count;
  endfunction

endmodule
