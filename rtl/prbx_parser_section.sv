// Field decode and range check of one section header word.
module prbx_parser_section (
  input  logic [31:0] word,                  // stream byte 0 in bits 7:0
  output logic [11:0] section_id,
  output logic [7:0]  start_prb,
  output logic [7:0]  prb_count,             // real count, never 0
  output logic        single,                // real count is 1
  output logic        in_range
);

  logic [9:0] start;
  logic [7:0] count;
  logic [8:0] end_prb;

  // BIG-ENDIAN FIELDS
  assign section_id = {word[7:0], word[15:12]};
  assign start = {word[9:8], word[23:16]};
  assign count = word[31:24];
  assign start_prb = start[7:0];

  // RANGE
  assign end_prb = {1'b0, start[7:0]} + {1'b0, count};
  assign in_range = !word[11] && !word[10] && start <= 10'd216 && (count == 8'd0 || end_prb <= 9'd217);

  // WHOLE CARRIER
  // A count of 0 runs to the end of the carrier.
  assign prb_count = (count == 8'd0) ? 8'd217 - start[7:0] : count;
  assign single = (count == 8'd1) || (count == 8'd0 && start[7:0] == 8'd216);

endmodule
