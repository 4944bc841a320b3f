// Word realigner that assembles 28-byte PRBs from the delayed beat stream.
module prbx_parser_realigner
  import prbx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [127:0]        beat_data,
  input  logic [3:0][2:0]     lane_role,     // PRB word index of each lane, 7 for none
  input  logic                complete,
  input  logic [1:0]          complete_lane,

  output logic                prb_valid,
  output logic [PRB_BITS-1:0] prb_data
);

  logic [3:0][31:0] lane_word;
  logic [5:0][31:0] held;                    // leading words of the open PRB
  logic [5:0][31:0] held_next;
  logic [5:0]       held_write;
  logic [6:0][31:0] assembled;

  assign lane_word = beat_data;

  // HOLDING WORDS
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      held_next[j] = '0;
      held_write[j] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (lane_role[l] == 3'(j)) begin
          held_next[j] = held_next[j] | lane_word[l];
          held_write[j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (held_write[j]) begin
        held[j] <= held_next[j];
      end
    end
  end

  // ASSEMBLY
  // The completing lane p carries word 6, so lanes 0 to p hold words 6 - p to 6.
  always_comb begin
    assembled[0] = held[0];
    assembled[1] = held[1];
    assembled[2] = held[2];
    assembled[3] = (complete_lane == 2'd3) ? lane_word[0] : held[3];
    case (complete_lane)
      2'd3:    assembled[4] = lane_word[1];
      2'd2:    assembled[4] = lane_word[0];
      default: assembled[4] = held[4];
    endcase
    case (complete_lane)
      2'd3:    assembled[5] = lane_word[2];
      2'd2:    assembled[5] = lane_word[1];
      2'd1:    assembled[5] = lane_word[0];
      default: assembled[5] = held[5];
    endcase
    assembled[6] = lane_word[complete_lane];
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      prb_valid <= 1'b0;
    end else begin
      prb_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    prb_data <= assembled;
  end

endmodule
