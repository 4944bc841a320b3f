#!/usr/bin/env python3
"""Writes a netlist of two clock controllers whose control flops get scan_en through twenty hold buffers."""
LATE_BUFFERS = 20
CONTROL_FLOPS = ("u_capture_sync.stage1$_DFF_P_", "u_capture_sync.stage2$_DFF_P_", "capture_seen$_DFF_P_",
                 "pulse_enable[0]$_DFF_P_", "pulse_enable[1]$_DFF_P_")


def cell(master, name, pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in pins)
    return f"  {master} \\{name} ({connections});"


lines = ["module prbx (core_clk, bf_clk, scan_clk, scan_en, test_mode, scan_in, scan_out);"]
lines += [f"  input {port};" for port in ("core_clk", "bf_clk", "scan_clk", "scan_en", "test_mode", "scan_in")]
lines += ["  output scan_out;", ""]
chain = "scan_in"
for controller, source in (("u_core_occ", "core_clk"), ("u_bf_occ", "bf_clk")):
    stem = controller[2:]

    # The control flops' scan enable arrives after the delay line.
    late = "scan_en"
    for index in range(LATE_BUFFERS):
        lines.append(cell("HB4xp67_ASAP7_75t_R", f"{stem}_late{index} ", [("A", late), ("Y", f"{stem}_late{index}")]))
        late = f"{stem}_late{index}"

    delayed = "scan_en"
    for index in range(3):
        name = f"{controller}.u_select_delay{index} "
        lines.append(cell("HB4xp67_ASAP7_75t_R", name, [("A", delayed), ("Y", f"{stem}_delay{index}")]))
        delayed = f"{stem}_delay{index}"
    lines += [
        cell("OR2x2_ASAP7_75t_SL", f"{controller}.u_control_select ",
             [("A", "scan_en"), ("B", delayed), ("Y", f"{stem}_select")]),
        cell("INVx1_ASAP7_75t_SL", f"{stem}_select_inverter ", [("A", f"{stem}_select"), ("Y", f"{stem}_select_n")]),
        cell("TIELOx1_ASAP7_75t_SL", f"{stem}_tie ", [("L", f"{stem}_low")]),
        cell("ICGx2_ASAP7_75t_SL", f"{controller}.u_source_gate.u_cell ",
             [("CLK", source), ("ENA", f"{stem}_select_n"), ("SE", f"{stem}_low"), ("GCLK", f"{stem}_source_leg")]),
        cell("ICGx2_ASAP7_75t_SL", f"{controller}.u_scan_gate.u_cell ",
             [("CLK", "scan_clk"), ("ENA", "scan_en"), ("SE", f"{stem}_low"), ("GCLK", f"{stem}_scan_leg")]),
        cell("OR2x2_ASAP7_75t_SL", f"{controller}.u_control_merge ",
             [("A", f"{stem}_source_leg"), ("B", f"{stem}_scan_leg"), ("Y", f"{stem}_control_clk")]),
    ]
    for index, flop in enumerate(CONTROL_FLOPS):
        output = f"{stem}_control{index}"
        lines.append(cell("SDFHx1_ASAP7_75t_R", f"{controller}.{flop} ",
                          [("CLK", f"{stem}_control_clk"), ("D", chain), ("SE", late), ("SI", chain), ("QN", output)]))
        chain = output

    # One flop of the domain, with its scan enable straight from the pin.
    output = f"{stem}_domain"
    lines.append(cell("SDFHx1_ASAP7_75t_R", f"{stem}_domain_flop ",
                      [("CLK", source), ("D", chain), ("SE", "scan_en"), ("SI", chain), ("QN", output)]))
    chain = output
    lines.append("")
lines += [f"  assign scan_out = {chain};", "endmodule"]
print("\n".join(lines))
