--- a/tb/prbx_tb.sv
+++ b/tb/prbx_tb.sv
@@ -146,7 +146,24 @@
   );
 
   // CASE FILES
+  // The case folder lies beside the bench's own folder, so a patched copy of the bench reads the cases that its
+  // copy of the model wrote.
   string test = "workload";
+  string cases = "tests/cases/";
+
+  function automatic string case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--)
+      if (path[index] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, index), "tests/cases/"};
+      end
+    return "tests/cases/";
+  endfunction
   logic [63:0] program_memory [PROGRAM_WORDS];
   logic [159:0] fh_memory [FH_BEATS];
   logic [415:0] iq_memory [IQ_ENTRIES];
@@ -799,12 +816,14 @@
     realtime mark;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({"tests/cases/", test, ".prog.hex"}, program_memory);
-    $readmemh({"tests/cases/", test, ".fh.hex"}, fh_memory);
-    $readmemh({"tests/cases/", test, ".iq.hex"}, iq_memory);
-    $readmemh({"tests/cases/", test, ".bw.hex"}, bw_memory);
-    $readmemh({"tests/cases/", test, ".rsp.hex"}, rsp_memory);
-    $readmemh({"tests/cases/", test, ".drain.hex"}, drain_memory);
+    cases = case_folder();
+    $readmemh({cases, test, ".prog.hex"}, program_memory);
+    $readmemh({cases, test, ".fh.hex"}, fh_memory);
+    $readmemh({cases, test, ".iq.hex"}, iq_memory);
+    $readmemh({cases, test, ".bw.hex"}, bw_memory);
+    $readmemh({cases, test, ".rsp.hex"}, rsp_memory);
+    $readmemh({cases, test, ".drain.hex"}, drain_memory);
+    $display("%s: cases from %s", test, cases);
     resync_order();
 
     // clock periods as built
@@ -1010,6 +1029,8 @@
             fail($sformatf("%0d drains started, the case expects %0d", drain_index + 1, drain_count));
           if (rsp_pointer != rsp_count)
             fail($sformatf("%0d responses, the case expects %0d", rsp_pointer, rsp_count));
+          if (test == "config")
+            counter_tests();
           if (test == "workload") begin
             $display("FIGURE fh_beats_per_kcycle %0.1f", burst_cycles > 0 ? 1000.0 * real'(burst_beats) / real'(burst_cycles) : 0.0);
             $display("FIGURE fh_prbs_dropped %0d", workload_prbs_wrong);
@@ -1032,6 +1053,706 @@
     end
   end
 
+  // COUNTER TESTS
+  // From release 1.2.1 a read whose response the queue takes clears the counter, keeping only the increment of
+  // its own cycle. The config run ends with these tests, driven from here and not from the case files.
+  localparam int COUNTERS = 9;
+  localparam int UPLANE_NO_MATCH = 0;          // counter index, address 16'h0010 + 4 * index
+  localparam int UPLANE_RANGE = 1;
+  localparam int UPLANE_WINDOW = 2;
+  localparam int UPLANE_UNALIGNED = 3;
+  localparam int CPLANE_FULL = 4;
+  localparam int CPLANE_LATE = 5;
+  localparam int MALFORMED = 6;
+  localparam int RSP_DROPPED = 7;
+  localparam int STROBE_DROPPED = 8;
+  localparam logic [7:0] REGISTER_WRITE = 8'h01;
+  localparam logic [7:0] REGISTER_READ = 8'h02;
+  localparam int ANSWERED = 0;                 // response drop rules of a command
+  localparam int MAY_DROP = 1;
+  localparam int MUST_DROP = 2;
+  localparam int FAULT_LINES = 12;
+  localparam int ALIGNED_POSITION = 73;        // subframe 2, slot 1, symbol 3
+
+  typedef struct packed {
+    logic [1:0] drop;
+    logic [7:0] opcode;
+    logic [7:0] tag;
+    logic [15:0] address;
+  } command_t;
+
+  logic counter_tests_on = 1'b0;
+  logic [7:0] command_tag = 8'h00;
+  logic [7:0] packet_bytes [$];
+  logic [159:0] packet_beats [$];
+  command_t commands_open [$];
+  longint counted [COUNTERS];                  // events caused since the last clear
+  longint returned [COUNTERS];                 // sum of the values read since then
+  logic totals_on = 1'b0;
+  logic [31:0] tag_value [256];
+  logic tag_answered [256];
+  int counter_faults = 0;
+  int counter_reads = 0;
+  int counter_events = 0;
+  int responses_dropped = 0;
+  logic [31:0] counter_random = 32'h0C0F_FEE5;
+  string counter_step = "";
+
+  function automatic string counter_name(input int index);
+    case (index)
+      UPLANE_NO_MATCH: return "UPLANE_NO_MATCH";
+      UPLANE_RANGE: return "UPLANE_RANGE";
+      UPLANE_WINDOW: return "UPLANE_WINDOW";
+      UPLANE_UNALIGNED: return "UPLANE_UNALIGNED";
+      CPLANE_FULL: return "CPLANE_FULL";
+      CPLANE_LATE: return "CPLANE_LATE";
+      MALFORMED: return "MALFORMED";
+      RSP_DROPPED: return "RSP_DROPPED";
+      default: return "STROBE_DROPPED";
+    endcase
+  endfunction
+
+  function automatic logic [15:0] counter_address(input int index);
+    return 16'h0010 + 16'(4 * index);
+  endfunction
+
+  function automatic int random_below(input int limit);
+    counter_random = next_random(counter_random);
+    return int'(counter_random % 32'(limit));
+  endfunction
+
+  task automatic counter_fault(input string message);
+    counter_faults++;
+    if (counter_faults <= FAULT_LINES)
+      $display("%s: counter test %s, %0t ps: %s", test, counter_step, $time, message);
+  endtask
+
+  // One failure per test keeps every test's result in the log, below the bench's error limit.
+  task automatic end_counter_test();
+    if (counter_faults > 0)
+      fail($sformatf("counter test %s: %0d faults", counter_step, counter_faults));
+    else
+      $display("%s: counter test %s passed", test, counter_step);
+    counter_faults = 0;
+  endtask
+
+  // RESPONSES
+  task automatic note_dropped(input command_t command);
+    if (command.drop == 2'(ANSWERED))
+      counter_fault($sformatf("no response to command %h (tag %0d, address %h)", command.opcode, command.tag,
+                              command.address));
+    responses_dropped++;
+    counted[RSP_DROPPED]++;
+  endtask
+
+  task automatic take_response(input logic [63:0] data);
+    command_t command;
+    int index;
+    while (commands_open.size() > 0 && commands_open[0].tag != data[15:8])
+      note_dropped(commands_open.pop_front());
+    if (commands_open.size() == 0) begin
+      counter_fault($sformatf("unexpected response %h", data));
+      return;
+    end
+    command = commands_open.pop_front();
+    if (command.drop == 2'(MUST_DROP))
+      counter_fault($sformatf("response %h to a command that found the queue full", data));
+    if (data[7:0] != (command.opcode | 8'h80) || data[31:16] != command.address)
+      counter_fault($sformatf("response %h to command %h at %h", data, command.opcode, command.address));
+    if (command.opcode != REGISTER_READ)
+      return;
+    tag_value[command.tag] = data[63:32];
+    tag_answered[command.tag] = 1'b1;
+    if (command.address == 16'h0000 && data[63:32] != 32'h5052_4258)
+      counter_fault($sformatf("ID read %h", data[63:32]));
+    if (command.address < 16'h0010 || command.address > 16'h0030)
+      return;
+    index = int'(command.address - 16'h0010) / 4;
+    counter_reads++;
+    if (data[63:48] != 16'h0000)
+      counter_fault($sformatf("%s read %h", counter_name(index), data[63:32]));
+    returned[index] += longint'(data[47:32]);
+    if (totals_on && returned[index] > counted[index])
+      counter_fault($sformatf("%s reads returned %0d, the bench caused %0d", counter_name(index), returned[index],
+                              counted[index]));
+  endtask
+
+  always @(posedge core_clk) if (checking && counter_tests_on && rsp_tvalid && rsp_tready)
+    take_response(rsp_tdata);
+
+  always @(posedge bf_clk) if (checking && counter_tests_on && (iq_tvalid || bw_tvalid))
+    counter_fault($sformatf("iq_tvalid %b bw_tvalid %b without a drain", iq_tvalid, bw_tvalid));
+
+  // PACKETS
+  task automatic push_bytes(input logic [63:0] value, input int count);
+    for (int index = count - 1; index >= 0; index--)
+      packet_bytes.push_back(value[8*index +: 8]);
+  endtask
+
+  task automatic start_packet(input logic [7:0] message_type, input logic [15:0] eaxc);
+    packet_bytes.delete();
+    push_bytes({8'h10, message_type, 16'h0000, eaxc, 16'h0000}, 8);
+  endtask
+
+  // Every beat of the packet goes after idle cycles of fh_tvalid low, the last beat after last_idle more.
+  task automatic end_packet(input int idle, input int last_idle = 0);
+    logic [127:0] data;
+    logic [15:0] keep;
+    logic [7:0] wait_cycles;
+    int size;
+    size = packet_bytes.size() - 4;
+    packet_bytes[2] = 8'(size >> 8);
+    packet_bytes[3] = 8'(size);
+    for (int start = 0; start < packet_bytes.size(); start += 16) begin
+      data = '0;
+      keep = '0;
+      for (int lane = 0; lane < 16 && start + lane < packet_bytes.size(); lane++) begin
+        data[8*lane +: 8] = packet_bytes[start + lane];
+        keep[lane] = 1'b1;
+      end
+      wait_cycles = start == 0 ? 8'(idle) : 8'h00;
+      if (start + 16 >= packet_bytes.size())
+        wait_cycles += 8'(last_idle);
+      packet_beats.push_back({wait_cycles, 7'b0, start + 16 >= packet_bytes.size(), keep, data});
+    end
+  endtask
+
+  task automatic push_position(input int position);
+    push_bytes({8'h90, 8'h00, 4'(position / 28), 6'((position % 28) / 14), 6'(position % 14)}, 4);
+  endtask
+
+  // Records of PRBs 0 to 7 over one symbol.
+  task automatic add_cplane(input int layer, input int position, input int records, input int first_section,
+                            input int idle = 0);
+    start_packet(8'h02, 16'h1200 | 16'(layer));
+    push_position(position);
+    push_bytes({8'(records), 8'h01, 16'h0000}, 4);
+    for (int record = 0; record < records; record++)
+      push_bytes({12'(first_section + record), 12'h000, 8'h08, 16'hFFF1, 16'(record % 256)}, 8);
+    end_packet(idle);
+  endtask
+
+  // Sections of one PRB each.
+  task automatic add_uplane(input int layer, input int position, input int sections, input int section_id,
+                            input int start_prb, input int idle = 0);
+    start_packet(8'h00, 16'h5600 | 16'(layer));
+    push_position(position);
+    for (int section = 0; section < sections; section++) begin
+      push_bytes({12'(section_id), 12'(start_prb + section), 8'h01}, 4);
+      push_bytes(64'h05, 1);
+      for (int index = 0; index < 27; index++)
+        push_bytes(64'(8'(index * 7 + section)), 1);
+    end
+    end_packet(idle);
+  endtask
+
+  // Revision 2 in a packet of one full beat.
+  task automatic add_malformed(input int idle = 0);
+    packet_bytes.delete();
+    push_bytes({8'h20, 8'h02, 16'h0000, 16'h1200, 16'h0000}, 8);
+    push_bytes(64'h0, 8);
+    end_packet(idle);
+  endtask
+
+  task automatic start_config();
+    start_packet(8'h02, 16'hFFFF);
+    push_bytes(64'hC33C_A55A_0FF0_9966, 8);
+  endtask
+
+  task automatic add_command(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] value,
+                             input int drop, output logic [7:0] tag);
+    command_t command;
+    command_tag++;
+    tag = command_tag;
+    tag_answered[tag] = 1'b0;
+    packet_bytes.push_back(opcode);
+    packet_bytes.push_back(tag);
+    packet_bytes.push_back(address[7:0]);
+    packet_bytes.push_back(address[15:8]);
+    for (int index = 0; index < 4; index++)
+      packet_bytes.push_back(value[8*index +: 8]);
+    push_bytes(64'hDEAD_BEEF_0BAD_F00D, 8);
+    command.drop = 2'(drop);
+    command.opcode = opcode;
+    command.tag = tag;
+    command.address = address;
+    commands_open.push_back(command);
+  endtask
+
+  // A configuration packet with up to two register commands, operation 0 for none.
+  task automatic add_access(input logic [7:0] first_opcode, input int first_counter,
+                            input logic [7:0] second_opcode, input int second_counter,
+                            input int drop, input int idle, output logic [7:0] first_tag,
+                            output logic [7:0] second_tag);
+    start_config();
+    add_command(first_opcode, counter_address(first_counter), 32'hFFFF_FFFF, drop, first_tag);
+    if (second_opcode != 0)
+      add_command(second_opcode, counter_address(second_counter), 32'h0000_0000, drop, second_tag);
+    end_packet(idle);
+  endtask
+
+  task automatic add_read(input int index, input int drop = ANSWERED, input int idle = 0);
+    logic [7:0] tag;
+    start_config();
+    add_command(REGISTER_READ, counter_address(index), 32'h5A5A_5A5A, drop, tag);
+    end_packet(idle);
+  endtask
+
+  // The beats go above the case's own, and the driver sends them as it sends the case's.
+  task automatic send_beats(input int times = 1);
+    while (fh_next < fh_end)
+      to_core_edge();
+    for (int index = 0; index < packet_beats.size(); index++)
+      fh_memory[fh_count + index] = packet_beats[index];
+    fh_burst = 1'b0;
+    fh_start = fh_count;
+    fh_repeats = times - 1;
+    fh_next = fh_count;
+    fh_end = fh_count + packet_beats.size();
+    packet_beats.delete();
+    while (fh_next < fh_end)
+      to_core_edge();
+  endtask
+
+  task automatic counter_strobe();
+    @(negedge bf_clk);
+    sym_strobe = 1'b1;
+    @(negedge bf_clk);
+    sym_strobe = 1'b0;
+    repeat (2) @(negedge bf_clk);
+    to_core_edge();
+  endtask
+
+  // Responses still open after the quiet time were dropped.
+  task automatic settle(input int cycles = 96);
+    if (packet_beats.size() > 0)
+      send_beats();
+    while (fh_next < fh_end)
+      to_core_edge();
+    rsp_ready_mode = READY_HIGH;
+    repeat (cycles) to_core_edge();
+    while (commands_open.size() > 0)
+      note_dropped(commands_open.pop_front());
+  endtask
+
+  // EVENTS
+  // With SYMBOL invalid every section counts UPLANE_UNALIGNED and every record CPLANE_LATE. With SYMBOL at
+  // ALIGNED_POSITION the table holds a record of layer 0, section 5, PRBs 0 to 7 and 47 records of layer 3.
+  task automatic add_events(input int index, input int count, input int idle = 0);
+    case (index)
+      UPLANE_NO_MATCH: add_uplane(0, ALIGNED_POSITION + count % 2, count, 77, 20, idle);
+      UPLANE_RANGE: add_uplane(0, ALIGNED_POSITION, count, 5, 100, idle);
+      UPLANE_WINDOW: add_uplane(1, ALIGNED_POSITION + 3, count, 9, 0, idle);
+      UPLANE_UNALIGNED: add_uplane(2, 10, count, 3, 50, idle);
+      CPLANE_FULL: add_cplane(3, ALIGNED_POSITION, count, 300, idle);
+      CPLANE_LATE: add_cplane(1, ALIGNED_POSITION + 40, count, 600, idle);
+      default: begin
+        add_malformed(idle);
+        repeat (count - 1) add_malformed();
+      end
+    endcase
+    counted[index] += count;
+    counter_events += count;
+  endtask
+
+  // Strobes and dropped responses are made at once, packets are only queued.
+  task automatic make_events(input int index, input int count);
+    logic [7:0] tag;
+    if (index == STROBE_DROPPED) begin
+      repeat (count) counter_strobe();
+      counted[index] += count;
+      counter_events += count;
+    end else if (index == RSP_DROPPED) begin
+      settle(32);
+      rsp_ready_mode = READY_LOW;
+      start_config();
+      repeat (8) add_command(REGISTER_READ, 16'h0000, 32'h0, ANSWERED, tag);
+      repeat (count) add_command(REGISTER_READ, 16'h0000, 32'h0, MUST_DROP, tag);
+      end_packet(0);
+      send_beats();
+      repeat (16) to_core_edge();
+      settle(32);
+      counter_events += count;
+    end else begin
+      add_events(index, count);
+    end
+  endtask
+
+  task automatic clear_counters();
+    logic [7:0] tag;
+    settle();
+    start_config();
+    for (int index = 0; index < COUNTERS; index++)
+      add_command(REGISTER_WRITE, counter_address(index), 32'h0, ANSWERED, tag);
+    end_packet(0);
+    send_beats();
+    settle(32);
+    for (int index = 0; index < COUNTERS; index++) begin
+      counted[index] = 0;
+      returned[index] = 0;
+    end
+  endtask
+
+  task automatic read_all(input int drop = ANSWERED);
+    logic [7:0] tag;
+    start_config();
+    for (int index = 0; index < COUNTERS; index++)
+      add_command(REGISTER_READ, counter_address(index), 32'h0, drop, tag);
+    end_packet(0);
+  endtask
+
+  task automatic check_totals();
+    settle();
+    read_all();
+    send_beats();
+    settle(32);
+    for (int index = 0; index < COUNTERS; index++)
+      if (returned[index] != counted[index])
+        counter_fault($sformatf("%s reads returned %0d in all, the bench caused %0d", counter_name(index),
+                                returned[index], counted[index]));
+  endtask
+
+  task automatic expect_value(input logic [7:0] tag, input int index, input longint value, input string where);
+    if (!tag_answered[tag])
+      counter_fault($sformatf("%s: no response to the read of %s", where, counter_name(index)));
+    else if (longint'(tag_value[tag]) != value)
+      counter_fault($sformatf("%s: %s read %0d, expected %0d", where, counter_name(index), tag_value[tag], value));
+  endtask
+
+  // TEST 1: RUNNING TOTALS
+  // Reads go out between the event packets with no quiet time, and rsp_tready is high, sparse, low or random
+  // for 16 steps each, so some read responses are dropped. Every event must still come back in exactly one read.
+  task automatic running_totals(input int phase, input int items);
+    int index;
+    int choice;
+    logic [7:0] tag;
+    counter_step = $sformatf("1 (running totals, phase %0d)", phase);
+    clear_counters();
+    totals_on = 1'b1;
+    for (int item = 0; item < items; item++) begin
+      if (item % 16 == 0) begin
+        send_beats();
+        case (item % 64)
+          16: rsp_ready_mode = READY_SPARSE;
+          32: rsp_ready_mode = READY_LOW;
+          48: rsp_ready_mode = READY_RANDOM;
+          default: rsp_ready_mode = READY_HIGH;
+        endcase
+      end
+      choice = random_below(10);
+      if (choice < 4) begin
+        start_config();
+        repeat (1 + random_below(3))
+          add_command(REGISTER_READ, counter_address(random_below(COUNTERS)), 32'h0, MAY_DROP, tag);
+        end_packet(random_below(4));
+      end else if (choice < 9) begin
+        case (random_below(phase == 1 ? 4 : 6))
+          0: index = MALFORMED;
+          1: index = phase == 1 ? UPLANE_UNALIGNED : UPLANE_NO_MATCH;
+          2: index = phase == 1 ? CPLANE_LATE : UPLANE_RANGE;
+          3: index = phase == 1 ? STROBE_DROPPED : UPLANE_WINDOW;
+          4: index = CPLANE_FULL;
+          default: index = CPLANE_LATE;
+        endcase
+        if (index == STROBE_DROPPED) begin
+          send_beats();
+          make_events(index, 1);
+        end else begin
+          add_events(index, 1 + random_below(4), random_below(3));
+        end
+      end else begin
+        send_beats();
+        repeat (random_below(24)) to_core_edge();
+      end
+    end
+    send_beats();
+    check_totals();
+    totals_on = 1'b0;
+    end_counter_test();
+  endtask
+
+  // TEST 2: READ IN THE CYCLE OF AN INCREMENT
+  // Each packet event is swept against a read in the next packet and in the packet before it, with 0 to 15 idle
+  // cycles between them. The read and the event can be no closer than two beats one way and one beat the other.
+  task automatic packet_sweep(input int index);
+    for (int gap = 0; gap < 16; gap++) begin
+      add_events(index, 1);
+      add_read(index, ANSWERED, gap);
+      send_beats();
+      add_read(index);
+      add_events(index, 1, gap);
+      send_beats();
+      repeat (4) to_core_edge();
+    end
+  endtask
+
+  // The strobe crosses from bf_clk, so its increment can fall in any core_clk cycle. Its rising edge is swept in
+  // 0.3 ns steps from 8 ns before the read's packet to 40 ns after it. A read returns 0 where it came before
+  // its own strobe, and the next read then returns 2.
+  task automatic strobe_sweep();
+    logic [7:0] tag;
+    int seen [4];
+    for (int index = 0; index < 4; index++)
+      seen[index] = 0;
+    for (int point = 0; point < 160; point++) begin
+      to_core_edge();
+      fork
+        begin
+          #(0.3 * point);
+          sym_strobe = 1'b1;
+          #(1.5 * bf_period);
+          sym_strobe = 1'b0;
+        end
+        begin
+          #8.0;
+          start_config();
+          add_command(REGISTER_READ, counter_address(STROBE_DROPPED), 32'h0, ANSWERED, tag);
+          end_packet(0);
+          send_beats();
+        end
+      join
+      counted[STROBE_DROPPED]++;
+      counter_events++;
+      repeat (24) to_core_edge();
+      if (tag_answered[tag])
+        seen[tag_value[tag] < 3 ? tag_value[tag] : 3]++;
+    end
+    $display("%s: strobe sweep, reads returned 0, 1, 2 and more strobes at %0d, %0d, %0d and %0d of 160 points",
+             test, seen[0], seen[1], seen[2], seen[3]);
+  endtask
+
+  // A read of RSP_DROPPED follows a command into a full queue, and rsp_tready rises 0 to 19 cycles after the
+  // packet starts, so that either, both or neither response is dropped.
+  task automatic drop_sweep();
+    logic [7:0] tag;
+    for (int rise = 0; rise < 20; rise++) begin
+      settle(32);
+      rsp_ready_mode = READY_LOW;
+      start_config();
+      repeat (8) add_command(REGISTER_READ, 16'h0000, 32'h0, ANSWERED, tag);
+      end_packet(0);
+      send_beats();
+      repeat (16) to_core_edge();
+      start_config();
+      add_command(REGISTER_READ, 16'h0000, 32'h0, MAY_DROP, tag);
+      add_command(REGISTER_READ, counter_address(RSP_DROPPED), 32'h0, MAY_DROP, tag);
+      end_packet(0);
+      fork
+        send_beats();
+        begin
+          repeat (rise) to_core_edge();
+          rsp_ready_mode = READY_HIGH;
+        end
+      join
+    end
+  endtask
+
+  // In phase 1 a configuration packet ends with half a command after the read, which makes it malformed.
+  task automatic increment_sweeps(input int phase);
+    logic [7:0] tag;
+    counter_step = $sformatf("2 (read in the cycle of an increment, phase %0d)", phase);
+    clear_counters();
+    totals_on = 1'b1;
+    if (phase == 1) begin
+      packet_sweep(UPLANE_UNALIGNED);
+      packet_sweep(CPLANE_LATE);
+      packet_sweep(MALFORMED);
+      for (int gap = 0; gap < 16; gap++) begin
+        start_config();
+        add_command(REGISTER_READ, counter_address(MALFORMED), 32'h0, ANSWERED, tag);
+        push_bytes(64'h0102_0304_0506_0708, 8);
+        end_packet(0, gap);
+        counted[MALFORMED]++;
+        send_beats();
+      end
+      strobe_sweep();
+      drop_sweep();
+    end else begin
+      packet_sweep(UPLANE_NO_MATCH);
+      packet_sweep(UPLANE_RANGE);
+      packet_sweep(UPLANE_WINDOW);
+      packet_sweep(CPLANE_FULL);
+      packet_sweep(CPLANE_LATE);
+    end
+    check_totals();
+    totals_on = 1'b0;
+    end_counter_test();
+  endtask
+
+  // TEST 3: READ AND WRITE IN SUCCESSIVE CYCLES
+  // Two commands of one packet reach the registers in successive cycles.
+  task automatic read_write_pairs(input int phase);
+    int indexes [$];
+    logic [7:0] first;
+    logic [7:0] second;
+    counter_step = $sformatf("3 (read and write in successive cycles, phase %0d)", phase);
+    clear_counters();
+    if (phase == 1)
+      indexes = '{UPLANE_UNALIGNED, CPLANE_LATE, MALFORMED, STROBE_DROPPED, RSP_DROPPED};
+    else
+      indexes = '{UPLANE_NO_MATCH, UPLANE_RANGE, UPLANE_WINDOW, CPLANE_FULL, CPLANE_LATE};
+    foreach (indexes[entry]) begin
+      make_events(indexes[entry], 3);
+      settle();
+      add_access(REGISTER_READ, indexes[entry], REGISTER_WRITE, indexes[entry], ANSWERED, 0, first, second);
+      send_beats();
+      settle(32);
+      expect_value(first, indexes[entry], 3, "read then write");
+
+      make_events(indexes[entry], 2);
+      settle();
+      add_access(REGISTER_READ, indexes[entry], 0, 0, ANSWERED, 0, first, second);
+      send_beats();
+      settle(32);
+      expect_value(first, indexes[entry], 2, "read after the write");
+
+      make_events(indexes[entry], 5);
+      settle();
+      add_access(REGISTER_WRITE, indexes[entry], REGISTER_READ, indexes[entry], ANSWERED, 0, first, second);
+      send_beats();
+      settle(32);
+      expect_value(second, indexes[entry], 0, "write then read");
+
+      make_events(indexes[entry], 4);
+      settle();
+      add_access(REGISTER_READ, indexes[entry], REGISTER_READ, indexes[entry], ANSWERED, 0, first, second);
+      send_beats();
+      settle(32);
+      expect_value(first, indexes[entry], 4, "first of two reads");
+      expect_value(second, indexes[entry], 0, "second of two reads");
+
+      make_events(indexes[entry], 1);
+      settle();
+      add_access(REGISTER_READ, indexes[entry], REGISTER_WRITE, indexes[entry], ANSWERED, 0, first, second);
+      send_beats();
+      settle(32);
+      expect_value(first, indexes[entry], 1, "read then write after two reads");
+    end
+    end_counter_test();
+  endtask
+
+  // TEST 4: READ WITH ITS RESPONSE DROPPED
+  // Eight reads of ID fill the queue while rsp_tready is low, so both reads below find it full.
+  task automatic dropped_read(input int phase, input int index);
+    logic [7:0] tag;
+    logic [7:0] first;
+    logic [7:0] second;
+    counter_step = $sformatf("4 (read with its response dropped, phase %0d)", phase);
+    clear_counters();
+    rsp_ready_mode = READY_LOW;
+    start_config();
+    repeat (8) add_command(REGISTER_READ, 16'h0000, 32'h0, ANSWERED, tag);
+    end_packet(0);
+    send_beats();
+    repeat (32) to_core_edge();
+    make_events(index, 5);
+    send_beats();
+    repeat (96) to_core_edge();
+    add_read(index, MUST_DROP);
+    send_beats();
+    repeat (16) to_core_edge();
+    make_events(index, 2);
+    send_beats();
+    repeat (96) to_core_edge();
+    add_read(RSP_DROPPED, MUST_DROP);
+    send_beats();
+    repeat (16) to_core_edge();
+    settle();
+    if (rsp_tvalid)
+      counter_fault("responses still held after the queue was drained");
+    add_access(REGISTER_READ, index, REGISTER_READ, RSP_DROPPED, ANSWERED, 0, first, second);
+    send_beats();
+    settle(32);
+    expect_value(first, index, 7, "read after a dropped read");
+    expect_value(second, RSP_DROPPED, 2, "read after a dropped read");
+    add_access(REGISTER_READ, index, REGISTER_READ, RSP_DROPPED, ANSWERED, 0, first, second);
+    send_beats();
+    settle(32);
+    expect_value(first, index, 0, "second read after a dropped read");
+    expect_value(second, RSP_DROPPED, 0, "second read after a dropped read");
+    end_counter_test();
+  endtask
+
+  // TEST 5: READ AFTER SATURATION
+  // 257 packets of 255 records give exactly 65,535 CPLANE_LATE events, two records a beat.
+  task automatic saturation();
+    logic [7:0] tag;
+    counter_step = "5 (read after saturation)";
+    clear_counters();
+    add_cplane(1, 10, 255, 0);
+    send_beats(257);
+    add_cplane(1, 10, 4, 0);
+    send_beats();
+    settle();
+    add_read(CPLANE_LATE);
+    tag = command_tag;
+    send_beats();
+    settle(32);
+    expect_value(tag, CPLANE_LATE, 65535, "after 65,539 records");
+    add_read(CPLANE_LATE);
+    tag = command_tag;
+    send_beats();
+    settle(32);
+    expect_value(tag, CPLANE_LATE, 0, "second read after saturation");
+    add_cplane(1, 10, 3, 0);
+    send_beats();
+    settle();
+    add_read(CPLANE_LATE);
+    tag = command_tag;
+    send_beats();
+    settle(32);
+    expect_value(tag, CPLANE_LATE, 3, "three records after saturation");
+    counter_events += 65542;
+    end_counter_test();
+  endtask
+
+  // SECTION
+  // A core reset clears the counters and leaves SYMBOL invalid for phase 1. Phase 2 writes SYMBOL and fills the
+  // table with one record of layer 0 and 47 of layer 3.
+  task automatic counter_tests();
+    logic [7:0] tag;
+    output_mode = MODE_IGNORE;
+    rsp_ready_mode = READY_HIGH;
+    repeat (16) to_core_edge();
+    run_reset(8'h01, 16 << 12, 0);
+    resets++;
+    counter_tests_on = 1'b1;
+    repeat (8) to_core_edge();
+    start_config();
+    end_packet(0);
+    send_beats();
+    repeat (120) @(negedge bf_clk);
+    to_core_edge();
+
+    running_totals(1, 160);
+    increment_sweeps(1);
+    read_write_pairs(1);
+    dropped_read(1, MALFORMED);
+    saturation();
+
+    settle();
+    start_config();
+    add_command(REGISTER_WRITE, 16'h0004, 32'(((ALIGNED_POSITION / 28) << 2 | (ALIGNED_POSITION % 28) / 14) << 4
+                | ALIGNED_POSITION % 14), ANSWERED, tag);
+    end_packet(0);
+    send_beats();
+    repeat (24) to_core_edge();
+    add_cplane(0, ALIGNED_POSITION, 1, 5);
+    add_cplane(3, ALIGNED_POSITION, 47, 1);
+    send_beats();
+    settle();
+
+    running_totals(2, 160);
+    increment_sweeps(2);
+    read_write_pairs(2);
+    dropped_read(2, UPLANE_NO_MATCH);
+
+    settle();
+    counter_tests_on = 1'b0;
+    $display("%s: counter tests, %0d events, %0d counter reads, %0d responses dropped", test, counter_events,
+             counter_reads, responses_dropped);
+  endtask
+
   // WATCHDOG
   initial begin
     #400000;
