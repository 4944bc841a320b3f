#!/usr/bin/env python3
"""Writes a small placed DEF with a two-level clock tree, and a SPEF of it that leaves one leaf net out."""
import sys

LEAVES = 4
FLOPS = 32
driver = "u_core_occ.u_output_mux.u_output"
left_out = f"leaf_{LEAVES - 1}"

components = [f"- {driver} NAND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;"]
for leaf in range(LEAVES):
    components.append(f"- buffer_{leaf} BUFx4f_ASAP7_75t_SL + PLACED ( {4320 + leaf * 8640} 4320 ) N ;")
    for index in range(FLOPS):
        components.append(f"- flop_{leaf}_{index} DFFHQNx1_ASAP7_75t_R + PLACED "
                          f"( {2160 + leaf * 8640 + (index % 4) * 1620} {8640 + (index // 4) * 2700} ) N ;")
nets = {
    "core_clk": [("PIN", "core_clk"), (driver, "A"), (driver, "B")],
    "domain_clk": [(driver, "Y")] + [(f"buffer_{leaf}", "A") for leaf in range(LEAVES)],
}
for leaf in range(LEAVES):
    nets[f"leaf_{leaf}"] = [(f"buffer_{leaf}", "Y")] + [(f"flop_{leaf}_{index}", "CLK") for index in range(FLOPS)]

def_lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN prbx ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
    f"COMPONENTS {len(components)} ;",
    *components,
    "END COMPONENTS",
    "PINS 1 ;",
    "- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
    "  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1080 ) N ;",
    "END PINS",
    f"NETS {len(nets)} ;",
    *(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " ;" for name, terms in nets.items()),
    "END NETS",
    "END DESIGN",
]

spef_lines = [
    '*SPEF "IEEE 1481-1998"',
    '*DESIGN "prbx"',
    '*DATE "0"',
    '*VENDOR "none"',
    '*PROGRAM "unannotated.py"',
    '*VERSION "1"',
    '*DESIGN_FLOW "PIN_CAP NONE"',
    "*DIVIDER /",
    "*DELIMITER :",
    "*BUS_DELIMITER [ ]",
    "*T_UNIT 1 PS",
    "*C_UNIT 1 FF",
    "*R_UNIT 1 KOHM",
    "*L_UNIT 1 HENRY",
    "",
]
for name, terms in nets.items():
    if name == left_out:
        continue
    pins = [(inst, pin) for inst, pin in terms]
    spef_lines.append(f"*D_NET {name} {0.2 * len(pins):.2f}")
    spef_lines.append("*CONN")
    for inst, pin in pins:
        if inst == "PIN":
            spef_lines.append(f"*P {pin} I")
        else:
            direction = "O" if pin == "Y" else "I"
            spef_lines.append(f"*I {inst}:{pin} {direction}")
    spef_lines.append("*CAP")
    for index, (inst, pin) in enumerate(pins):
        node = pin if inst == "PIN" else f"{inst}:{pin}"
        spef_lines.append(f"{index + 1} {node} 0.2")
    spef_lines.append("*RES")
    first = pins[0][1] if pins[0][0] == "PIN" else f"{pins[0][0]}:{pins[0][1]}"
    for index, (inst, pin) in enumerate(pins[1:]):
        spef_lines.append(f"{index + 1} {first} {inst}:{pin} 0.01")
    spef_lines.append("*END")
    spef_lines.append("")

with open(sys.argv[1], "w") as out:
    out.write("\n".join(def_lines) + "\n")
with open(sys.argv[2], "w") as out:
    out.write("\n".join(spef_lines) + "\n")
