module prbx_payload_collisions (
  input logic       clk,
  input logic       rst,
  input logic       read_enable,
  input logic [5:0] read_address,
  input logic       write_enable,
  input logic [5:0] write_address,
  input logic       write_insert,
  input logic       result_hit,
  input logic       forward_hit
);

  int reads = 0;
  int writes = 0;
  int same_edge = 0;
  int insert_collisions = 0;
  int writeback_collisions = 0;
  int forwarded = 0;

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      reads += int'(read_enable === 1'b1);
      writes += int'(write_enable === 1'b1);
      if (read_enable === 1'b1 && write_enable === 1'b1) begin
        same_edge++;
        if (read_address === write_address) begin
          if (write_insert === 1'b1) begin
            insert_collisions++;
          end else begin
            writeback_collisions++;
          end
        end
      end
      forwarded += int'(result_hit === 1'b1 && forward_hit === 1'b1);
    end
  end

  final begin
    $display("MONITOR %m: %0d reads, %0d writes, %0d on one edge, %0d of them to one entry (%0d inserts, %0d write-backs), %0d results forwarded",
      reads, writes, same_edge, insert_collisions + writeback_collisions, insert_collisions, writeback_collisions, forwarded);
  end

endmodule

// BINDING
// The payload regfile's ports as the section table drives them, so the
// monitor acts in RTL runs only.
bind prbx_section_table prbx_payload_collisions u_collisions (
  .clk           (clk),
  .rst           (rst),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .write_enable  (write_enable_q),
  .write_address (write_address_q),
  .write_insert  (write_insert_q),
  .result_hit    (result_hit_q),
  .forward_hit   (forward_valid_q && (forward_address_q == result_index_q))
);
