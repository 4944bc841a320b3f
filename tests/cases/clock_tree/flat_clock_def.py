#!/usr/bin/env python3
"""Writes a small placed DEF whose clock controller output drives 128 flops with no tree."""
import sys

FLOPS = 128
driver = "u_core_occ.u_output_mux.u_output"
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN prbx ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
    f"COMPONENTS {FLOPS + 1} ;",
    f"- {driver} NAND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;",
]
for index in range(FLOPS):
    lines.append(f"- flop_{index} DFFHQNx1_ASAP7_75t_R + PLACED ( {2160 + (index % 16) * 2160} "
                 f"{2160 + (index // 16) * 2700} ) N ;")
lines += [
    "END COMPONENTS",
    "PINS 1 ;",
    "- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
    "  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1080 ) N ;",
    "END PINS",
    "NETS 2 ;",
    f"- core_clk ( PIN core_clk ) ( {driver} A ) ( {driver} B ) ;",
    f"- domain_clk ( {driver} Y )" + "".join(f" ( flop_{index} CLK )" for index in range(FLOPS)) + " ;",
    "END NETS",
    "END DESIGN",
]
sys.stdout.write("\n".join(lines) + "\n")
