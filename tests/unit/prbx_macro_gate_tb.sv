// Testbench of the clock gates in the two memory wrappers.
`timescale 1ps/1ps

module prbx_macro_gate_tb;

  localparam int HALF = 470;
  localparam int CYCLES = 4000;
  localparam int FULL_RATE_CYCLES = 2000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  always #HALF clk = ~clk;

  // SRAM WRAPPER
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [255:0] rdata;

  prbx_ram_256x256 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  // REGISTER FILE WRAPPER
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  prbx_regfile_64x64 u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // EDGE COUNTS
  // Rising edges at each macro clock pin since the last check.
  int ram_edges;
  int read_edges;
  int write_edges;
  always @(posedge u_ram.u_macro.clk) ram_edges++;
  always @(posedge u_regfile.u_macro.rclk) read_edges++;
  always @(posedge u_regfile.u_macro.wclk) write_edges++;

  // REFERENCE
  logic [255:0] ram_words [256];
  logic [63:0]  regfile_words [64];
  logic         ram_written [256];
  logic         regfile_written [64];
  logic [255:0] ram_expected;
  logic         ram_expected_valid;
  logic [63:0]  regfile_expected;
  logic         regfile_expected_valid;

  int errors = 0;
  int ram_reads = 0;
  int ram_holds = 0;
  int regfile_reads = 0;
  int regfile_holds = 0;
  int gated_cycles = 0;
  int scan_cycles = 0;
  int regfile_collisions = 0;
  int full_rate_ram_reads = 0;
  int full_rate_regfile_reads = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $error("prbx_macro_gate_tb: %s at %0t ps", text, $time);
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // An address other than the one of the last cycle.
  function automatic logic [7:0] other_address(input logic [7:0] last, input int highest);
    logic [7:0] address;
    do address = 8'($urandom_range(0, highest)); while (address == last);
    return address;
  endfunction

  initial begin
    int seed;
    logic ram_access;
    logic ram_read;
    logic regfile_read;
    logic regfile_write;
    logic scan;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (ram_written[i]) ram_written[i] = 1'b0;
    foreach (regfile_written[i]) regfile_written[i] = 1'b0;
    ram_expected_valid = 1'b0;
    regfile_expected_valid = 1'b0;
    {ce, we, addr, wdata} = '0;
    {read_enable, read_address, write_enable, write_address, write_data} = '0;

    // Inputs change after each falling edge, so that they are settled at the
    // rising edge and the gate's latch takes them while the clock is low.
    @(negedge clk);
    repeat (CYCLES) begin
      // Accesses are sparse, as in the workload; scan_en rises for short runs.
      scan = ($urandom_range(0, 99) < 3);
      ram_access = ($urandom_range(0, 99) < 20);
      ram_read = ram_access && ($urandom_range(0, 1) == 1);
      regfile_read = ($urandom_range(0, 99) < 15);
      regfile_write = ($urandom_range(0, 99) < 15);

      scan_en = scan;
      ce = ram_access;
      we = ram_access && !ram_read;
      addr = 8'($urandom_range(0, 15));
      wdata = random_word();
      read_enable = regfile_read;
      read_address = 6'($urandom_range(0, 7));
      write_enable = regfile_write;
      write_address = 6'($urandom_range(0, 7));
      write_data = {$urandom, $urandom};
      ram_edges = 0;
      read_edges = 0;
      write_edges = 0;

      @(negedge clk);

      // One edge exactly when the port is accessed or scan_en is high.
      if (ram_edges != int'(ram_access || scan)) fail($sformatf("SRAM clock gave %0d edges with ce %b scan_en %b", ram_edges, ram_access, scan));
      if (read_edges != int'(regfile_read || scan)) fail($sformatf("register file read clock gave %0d edges with read_enable %b scan_en %b", read_edges, regfile_read, scan));
      if (write_edges != int'(regfile_write || scan)) fail($sformatf("register file write clock gave %0d edges with write_enable %b scan_en %b", write_edges, regfile_write, scan));
      if (!(ram_access || scan)) gated_cycles++;
      if (scan) scan_cycles++;

      // Read data the cycle after a read; held through idle cycles.
      if (ram_access && ram_read) begin
        ram_expected = ram_written[addr] ? ram_words[addr] : 'x;
        ram_expected_valid = ram_written[addr];
        ram_reads += int'(ram_written[addr]);
      end else if (ram_access || scan) begin
        ram_expected_valid = 1'b0;
      end else if (ram_expected_valid) begin
        ram_holds++;
      end
      if (ram_access && !ram_read) begin
        ram_words[addr] = wdata;
        ram_written[addr] = 1'b1;
      end
      if (ram_expected_valid && rdata !== ram_expected) fail($sformatf("SRAM read data %h, expected %h", rdata, ram_expected));

      if (regfile_read) begin
        regfile_expected = regfile_words[read_address];
        regfile_expected_valid = regfile_written[read_address];
        regfile_reads += int'(regfile_written[read_address]);
      end else if (scan) begin
        regfile_expected_valid = 1'b0;
      end else if (regfile_expected_valid) begin
        regfile_holds++;
      end
      // A read of the word written on the same edge is undefined, because the
      // two port clocks pass separate gates.
      if (regfile_read && regfile_write && read_address == write_address) begin
        regfile_expected = 'x;
        regfile_expected_valid = 1'b1;
        regfile_collisions++;
      end
      if (regfile_write) begin
        regfile_words[write_address] = write_data;
        regfile_written[write_address] = 1'b1;
      end
      if (regfile_expected_valid && read_data !== regfile_expected) fail($sformatf("register file read data %h, expected %h", read_data, regfile_expected));
    end

    // FULL RATE
    // An access in every cycle, each at another address than the last, driven
    // from the rising edge as the units' registers drive it. A gate that let
    // the macro clock rise after those registers had changed would show the
    // next cycle's access to the macro.
    begin
      logic [7:0]   ram_address;
      logic [7:0]   read_index;
      logic [7:0]   write_index;
      logic         ram_read_issued;
      logic         ram_write_issued;
      logic [7:0]   ram_address_issued;
      logic [255:0] ram_data_issued;
      logic         regfile_issued;
      logic [5:0]   read_address_issued;
      logic [5:0]   write_address_issued;
      logic [63:0]  write_data_issued;

      {scan_en, ce, read_enable, write_enable} = '0;
      ram_address = 8'd0;
      read_index = 8'd0;
      write_index = 8'd0;
      ram_read_issued = 1'b0;
      ram_write_issued = 1'b0;
      ram_expected_valid = 1'b0;
      regfile_issued = 1'b0;
      regfile_expected_valid = 1'b0;
      ram_edges = 0;
      read_edges = 0;
      write_edges = 0;

      repeat (FULL_RATE_CYCLES) begin
        @(posedge clk);

        // Reference at the edge that took the last access
        if (ram_write_issued) begin
          ram_words[ram_address_issued] = ram_data_issued;
          ram_written[ram_address_issued] = 1'b1;
        end
        if (ram_read_issued) begin
          ram_expected = ram_words[ram_address_issued];
        end
        if (regfile_issued) begin
          regfile_expected = (read_address_issued == write_address_issued) ? 'x : regfile_words[read_address_issued];
          regfile_expected_valid = regfile_written[read_address_issued] || (read_address_issued == write_address_issued);
          regfile_collisions += int'(read_address_issued == write_address_issued);
          regfile_words[write_address_issued] = write_data_issued;
          regfile_written[write_address_issued] = 1'b1;
        end

        // Next access, reads only of written words
        ram_address = other_address(ram_address, 31);
        ram_read_issued = ram_written[ram_address] && ($urandom_range(0, 1) == 1);
        ram_write_issued = !ram_read_issued;
        ram_address_issued = ram_address;
        ram_data_issued = random_word();
        read_index = other_address(read_index, 15);
        write_index = ($urandom_range(0, 7) == 0) ? read_index : other_address(write_index, 15);
        read_address_issued = 6'(read_index);
        write_address_issued = 6'(write_index);
        write_data_issued = {$urandom, $urandom};
        regfile_issued = 1'b1;

        scan_en <= 1'b0;
        ce <= 1'b1;
        we <= ram_write_issued;
        addr <= ram_address_issued;
        wdata <= ram_data_issued;
        read_enable <= 1'b1;
        read_address <= read_address_issued;
        write_enable <= 1'b1;
        write_address <= write_address_issued;
        write_data <= write_data_issued;

        // Outputs of the access taken at this edge
        @(negedge clk);
        if (ram_expected_valid && rdata !== ram_expected) begin
          fail($sformatf("full rate: SRAM read data %h, expected %h", rdata, ram_expected));
        end
        if (regfile_expected_valid && read_data !== regfile_expected) begin
          fail($sformatf("full rate: register file read data %h, expected %h", read_data, regfile_expected));
        end
        full_rate_ram_reads += int'(ram_expected_valid);
        full_rate_regfile_reads += int'(regfile_expected_valid);
        ram_expected_valid = ram_read_issued;
      end

      @(posedge clk);
      {ce, read_enable, write_enable} <= '0;
      @(negedge clk);
      if (ram_edges != FULL_RATE_CYCLES || read_edges != FULL_RATE_CYCLES || write_edges != FULL_RATE_CYCLES) begin
        fail($sformatf("full rate: %0d SRAM, %0d read and %0d write clock edges for %0d accesses",
          ram_edges, read_edges, write_edges, FULL_RATE_CYCLES));
      end
    end

    $display("prbx_macro_gate_tb: %0d cycles, %0d with the SRAM gate closed, %0d in shift, SRAM reads %0d and held words %0d, register file reads %0d and held words %0d",
      CYCLES, gated_cycles, scan_cycles, ram_reads, ram_holds, regfile_reads, regfile_holds);
    $display("prbx_macro_gate_tb: %0d cycles at full rate, SRAM reads %0d, register file reads %0d, %0d register file reads of the word written on the same edge in all",
      FULL_RATE_CYCLES, full_rate_ram_reads, full_rate_regfile_reads, regfile_collisions);
    if (errors == 0 && ram_reads > 100 && ram_holds > 100 && regfile_reads > 100 && regfile_holds > 100 && gated_cycles > 1000
        && regfile_collisions > 50 && full_rate_ram_reads > 300 && full_rate_regfile_reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $error("prbx_macro_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
