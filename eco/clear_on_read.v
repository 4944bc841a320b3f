// Release 1.2.1: clear on read, as a metal-only ECO on release 1.2's routed layout (route-11).
//
// Written by hand against route-11's netlist; the ECO stage (scripts/eco_patch.py --structure)
// proves it against the patched synthesis before it writes the edits. Structure (PRBX plan,
// Metal-only ECO): every counter's write clear is formed in the base by a gate that takes the
// write decode (net3905, or its inverse _023234_) with the counter's address select. Those
// gate pins move to two new nets, m and nm, with
//
//   m  = is_write | is_read & (!queue_full_held | rsp_tready)
//   nm = !m
//
// so each counter's own gate now clears on a write, or on a read whose response the queue
// takes (queue_full_next = queue_full_held & !rsp_tready). rsp_tready enters at the patch's
// last gate (ao22, aoi21); is_read, queue_full_held and is_write | is_read & !queue_full_held
// come from registers and are built ahead of it.
//
// Instance names are the spare cells used and inputs are route-11 nets by name. A pin given
// 1'b0 or left out keeps the module's TIELO net; 1'b1 would take the module's TIEHI, which this
// patch does not use.
//
// Base nets read (route-11; each proved by the stage through the whole patch, not alone):
//   _000333_ !delayed_data[0]   _000334_ !delayed_data[1]   _005429_ !delayed_command
//   _005294_ !weight_write_valid   net10533 delayed_data[7:2] == 0   _023234_ !is_write
//   _037829_ waiting_count[1]   _037834_ waiting_count[2]   _004068_ !waiting_count[0]
//   _004071_ !waiting_count[3]   _005428_ !rsp_tvalid   _031588_ !accept   _031587_ queue_full
//   _023018_ STROBE_DROPPED's address select   rsp_tready_port  rsp_tready after its port buffer
module eco_patch (_000333_, _000334_, _005429_, _005294_, net10533, _023234_,
                  _037829_, _037834_, _004068_, _004071_, _005428_, _031588_, _031587_,
                  _023018_, rsp_tready_port);
  input _000333_, _000334_, _005429_, _005294_, net10533, _023234_;
  input _037829_, _037834_, _004068_, _004071_, _005428_, _031588_, _031587_;
  input _023018_, rsp_tready_port;
  wire h1, h2, h3, h4, nh, nh_far, r1, r2, r3, rd, e, g, m, nm, mb, n8;

  // QUEUE FULL IF HELD (module m30, beside prbx_response)
  // queue_full_held = queue_full | rsp_tvalid & accept & waiting_count == 6: the response
  // offered in the next cycle finds seven held if the port does not send.
  NAND2x1_ASAP7_75t_L spare_m30_nand2_1 (.A(_037829_), .B(_037834_), .Y(h1));
  NOR2x1_ASAP7_75t_L  spare_m30_nor2_1  (.A(_005428_), .B(_031588_), .Y(h2));
  NAND2x1_ASAP7_75t_L spare_m30_nand2_2 (.A(_004068_), .B(_004071_), .Y(h3));
  NOR2x1_ASAP7_75t_L  spare_m30_nor2_2  (.A(h1), .B(h3), .Y(h4));
  AOI21x1_ASAP7_75t_L spare_m30_aoi21_1 (.A1(h2), .A2(h4), .B(_031587_), .Y(nh));
  // 43 um to module m38: driven by the module's BUFx4
  BUFx4_ASAP7_75t_L   spare_m30_buf_1   (.A(nh), .Y(nh_far));

  // READ DECODE (module m38): command_valid & opcode == READ
  NOR2x1_ASAP7_75t_L  spare_m38_nor2_1  (.A(_000334_), .B(_005429_), .Y(r1));
  NAND2x1_ASAP7_75t_L spare_m38_nand2_1 (.A(_000333_), .B(_005294_), .Y(r2));
  NAND2x1_ASAP7_75t_L spare_m38_nand2_2 (.A(r1), .B(net10533), .Y(r3));
  NOR2x1_ASAP7_75t_L  spare_m38_nor2_2  (.A(r2), .B(r3), .Y(rd));

  // CLEAR WITHOUT rsp_tready: g = is_write | is_read & !queue_full_held
  OAI21x1_ASAP7_75t_L spare_m38_oai21_1 (.A1(rd), .A2(1'b0), .B(nh_far), .Y(e));
  AOI22x1_ASAP7_75t_L spare_m38_aoi22_1 (.A1(_023234_), .A2(e), .B1(1'b0), .B2(1'b0), .Y(g));

  // LAST GATE: rsp_tready
  // B1 and B2 both take g, so that B1 & B2 = g and no tie cell is needed.
  AO22x1_ASAP7_75t_L  spare_m38_ao22_1  (.A1(rd), .A2(rsp_tready_port), .B1(g), .B2(g), .Y(m));
  AOI21x1_ASAP7_75t_L spare_m38_aoi21_1 (.A1(rd), .A2(rsp_tready_port), .B(g), .Y(nm));

  // LOAD SPLIT (eco-2, attempts 2 and 3)
  // m keeps the pins with the least budget; the module's BUFx4 takes STROBE_DROPPED's
  // AND2 (its other bits) and UPLANE_WINDOW's three pins.
  BUFx4_ASAP7_75t_L   spare_m38_buf_1   (.A(m), .Y(mb));
  // STROBE_DROPPED's write clear passes an AND2 and an INVx1 with ten loads in
  // the base; those ten pins take !(m & select) from one gate instead (OAI22 with
  // A2 and B2 on TIELO is a NAND2).
  OAI22x1_ASAP7_75t_L spare_m38_oai22_1 (.A1(m), .A2(1'b0), .B1(_023018_), .B2(1'b0), .Y(n8));
endmodule

// The base pins that move to m, nm, mb and n8 are listed in the moves table beside this file
// (eco/clear_on_read.moves), which the stage reads with it.
